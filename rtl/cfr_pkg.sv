package cfr_pkg;

  // Pipeline contract between the units, in cycles of clk_core
  localparam int MAG_LATENCY = 16;
  localparam int PEAK_LATENCY = 21;
  localparam int SLOT_LATENCY = 6;
  localparam int COMBINE_LATENCY = 2;
  localparam int SIDE_LATENCY = PEAK_LATENCY + SLOT_LATENCY + COMBINE_LATENCY;
  localparam int DELAY_OFFSET = MAG_LATENCY + SIDE_LATENCY;

  // Macro access latencies through the wrappers
  localparam int TABLE_READ_LATENCY = 3;
  localparam int BIST_READ_LATENCY = 3;

  // Split weights
  localparam int SPLIT_LIMIT = 21;
  localparam int WEIGHT_ONE = 16384;
  localparam int WEIGHT_STEP = 256;

  // Macro order of the BIST status
  localparam int MACRO_SKEW = 0;
  localparam int MACRO_DELAY = 2;
  localparam int MACRO_SLOT = 6;
  localparam int MACRO_BITS = 16;

endpackage
