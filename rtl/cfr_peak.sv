// Envelope peak detector, excess divider and slot allocation.
// We add the two band magnitudes into the composite envelope and flag a local
// maximum above the threshold. Every sample then runs through the split-weighted
// divisor and a restoring divider that resolves two quotient bits a stage, and the
// capped excess waits in a short delay line so that it leaves in cycle E(j) + 21.
// There the peak takes the lowest free slot, or is dropped when every slot is busy.
// Only peaks reach the divider: each stage's clock runs with the valid bit of the
// stage before it, so the stages hold between peaks.
module cfr_peak
  import cfr_pkg::*;
#(
  parameter int SLOT_COUNT = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sreset,
  input  logic                  test_enable,
  input  logic [15:0]           mag0,
  input  logic [15:0]           mag1,
  input  logic [16:0]           threshold,
  input  logic                  enable,
  // verilator lint_off SYMRSVDWORD
  // The linter takes abort for a C++ word, but the name is part of the port list.
  input  logic                  abort,
  // verilator lint_on SYMRSVDWORD
  input  logic                  bist_active,
  input  logic [15:0]           weight0,
  input  logic [15:0]           weight1,
  input  logic signed [5:0]     split_k,
  input  logic [SLOT_COUNT-1:0] slot_busy,
  output logic [SLOT_COUNT-1:0] slot_start,
  output logic [15:0]           excess,
  output logic                  peak_accepted,
  output logic                  peak_dropped,
  output logic                  idle
);

  localparam int DIVIDE_STAGES = 8;
  localparam int DELAY_STAGES = PEAK_LATENCY - DIVIDE_STAGES - 3;

  // Envelope history
  logic [15:0] mag0_q;
  logic [15:0] mag1_q;
  logic [16:0] envelope_current;
  logic [16:0] envelope_previous;
  logic [16:0] envelope_next;
  logic        local_peak;

  assign envelope_next = {1'b0, mag0} + {1'b0, mag1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag0_q <= '0;
      mag1_q <= '0;
      envelope_current <= '0;
      envelope_previous <= '0;
    end else begin
      mag0_q <= mag0;
      mag1_q <= mag1;
      envelope_current <= envelope_next;
      envelope_previous <= envelope_current;
    end
  end

  assign local_peak = enable
                      && (envelope_current > threshold)
                      && (envelope_current > envelope_previous)
                      && (envelope_current >= envelope_next);

  // Peak flag, numerator and divisor partial products
  // The valid bits run on the free clock, so that abort clears them in any cycle.
  logic        valid_product;
  logic [16:0] numerator_product;
  logic [4:0]  cap_index_product;
  logic [24:0] divisor_low;
  logic [24:0] divisor_high;
  logic [4:0]  split_magnitude;
  logic        product_clk;

  assign split_magnitude = split_k[5] ? 5'(-split_k) : split_k[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
    end else begin
      valid_product <= local_peak && !abort;
    end
  end

  cfr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (local_peak),
    .test_enable (test_enable),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator_product <= '0;
      cap_index_product <= '0;
      divisor_low <= '0;
      divisor_high <= '0;
    end else begin
      numerator_product <= envelope_current - threshold;
      cap_index_product <= split_magnitude;
      divisor_low <= weight0 * mag0_q[7:0] + weight1 * mag1_q[7:0];
      divisor_high <= weight0 * mag0_q[15:8] + weight1 * mag1_q[15:8];
    end
  end

  // Divisor sum
  logic        valid_divisor;
  logic [16:0] numerator_divisor;
  logic [4:0]  cap_index_divisor;
  logic [16:0] divisor;
  logic [16:0] divisor_sum;
  logic        divisor_clk;

  assign divisor_sum = 17'(({divisor_high, 8'h00} + 33'(divisor_low)) >> 14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_divisor <= 1'b0;
    end else begin
      valid_divisor <= valid_product && !abort;
    end
  end

  cfr_clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (valid_product),
    .test_enable (test_enable),
    .gclk        (divisor_clk)
  );

  always_ff @(posedge divisor_clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator_divisor <= '0;
      cap_index_divisor <= '0;
      divisor <= '0;
    end else begin
      numerator_divisor <= numerator_product;
      cap_index_divisor <= cap_index_product;
      divisor <= divisor_sum;
    end
  end

  // Restoring divider
  // A numerator at or above the divisor gives a quotient of one, which is flagged
  // here and resolved by the cap, so the divider only ever sees N < Dv.
  logic [DIVIDE_STAGES:0] valid_divide;
  logic [DIVIDE_STAGES:0] saturated_divide;
  logic [4:0]             cap_index_divide [DIVIDE_STAGES+1];
  logic [16:0]            divisor_divide [DIVIDE_STAGES+1];
  logic [16:0]            remainder_divide [DIVIDE_STAGES+1];
  logic [15:0]            quotient_divide [DIVIDE_STAGES+1];

  assign valid_divide[0] = valid_divisor;
  assign saturated_divide[0] = numerator_divisor >= divisor;
  assign cap_index_divide[0] = cap_index_divisor;
  assign divisor_divide[0] = divisor;
  assign remainder_divide[0] = numerator_divisor;
  assign quotient_divide[0] = '0;

  for (genvar stage = 1; stage <= DIVIDE_STAGES; stage++) begin : g_divide
    logic [17:0] first_trial;
    logic [16:0] first_remainder;
    logic [17:0] second_trial;
    logic [16:0] second_remainder;

    assign first_trial = {remainder_divide[stage-1], 1'b0} - {1'b0, divisor_divide[stage-1]};
    assign first_remainder = first_trial[17] ? {remainder_divide[stage-1][15:0], 1'b0} : first_trial[16:0];
    assign second_trial = {first_remainder, 1'b0} - {1'b0, divisor_divide[stage-1]};
    assign second_remainder = second_trial[17] ? {first_remainder[15:0], 1'b0} : second_trial[16:0];

    logic stage_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_divide[stage] <= 1'b0;
      end else begin
        valid_divide[stage] <= valid_divide[stage-1] && !abort;
      end
    end

    cfr_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (valid_divide[stage-1]),
      .test_enable (test_enable),
      .gclk        (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        saturated_divide[stage] <= 1'b0;
        cap_index_divide[stage] <= '0;
        divisor_divide[stage] <= '0;
        remainder_divide[stage] <= '0;
        quotient_divide[stage] <= '0;
      end else begin
        saturated_divide[stage] <= saturated_divide[stage-1];
        cap_index_divide[stage] <= cap_index_divide[stage-1];
        divisor_divide[stage] <= divisor_divide[stage-1];
        remainder_divide[stage] <= second_remainder;
        quotient_divide[stage] <= {quotient_divide[stage-1][13:0], !first_trial[17], !second_trial[17]};
      end
    end
  end

  // Cap at 1 / max(s0, s1), and at 65535 for k = 0
  logic [15:0] cap_limit;
  logic [15:0] quotient;
  logic [15:0] capped_excess;

  always_comb begin
    case (cap_index_divide[DIVIDE_STAGES])
      5'd0: cap_limit = 16'd65535;
      5'd1: cap_limit = 16'd64527;
      5'd2: cap_limit = 16'd63550;
      5'd3: cap_limit = 16'd62601;
      5'd4: cap_limit = 16'd61680;
      5'd5: cap_limit = 16'd60787;
      5'd6: cap_limit = 16'd59918;
      5'd7: cap_limit = 16'd59074;
      5'd8: cap_limit = 16'd58254;
      5'd9: cap_limit = 16'd57456;
      5'd10: cap_limit = 16'd56679;
      5'd11: cap_limit = 16'd55924;
      5'd12: cap_limit = 16'd55188;
      5'd13: cap_limit = 16'd54471;
      5'd14: cap_limit = 16'd53773;
      5'd15: cap_limit = 16'd53092;
      5'd16: cap_limit = 16'd52428;
      5'd17: cap_limit = 16'd51781;
      5'd18: cap_limit = 16'd51150;
      5'd19: cap_limit = 16'd50533;
      5'd20: cap_limit = 16'd49932;
      default: cap_limit = 16'd49344;
    endcase
  end

  assign quotient = quotient_divide[DIVIDE_STAGES];
  assign capped_excess = (saturated_divide[DIVIDE_STAGES] || quotient > cap_limit) ? cap_limit : quotient;

  // Delay to the slot start
  logic [DELAY_STAGES-1:0] valid_delay;
  logic [15:0]             excess_delay [DELAY_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay[0] <= valid_divide[DIVIDE_STAGES] && !abort;
      for (int index = 1; index < DELAY_STAGES; index++) begin
        valid_delay[index] <= valid_delay[index-1] && !abort;
      end
    end
  end

  // Each stage loads with the valid bit that enters it
  logic [DELAY_STAGES-1:0] delay_load;
  logic [15:0]             delay_input [DELAY_STAGES];

  assign delay_load = {valid_delay[DELAY_STAGES-2:0], valid_divide[DIVIDE_STAGES]};

  always_comb begin
    delay_input[0] = capped_excess;
    for (int index = 1; index < DELAY_STAGES; index++) begin
      delay_input[index] = excess_delay[index-1];
    end
  end

  for (genvar index = 0; index < DELAY_STAGES; index++) begin : g_delay
    logic delay_clk;

    cfr_clock_gate u_delay_gate (
      .clk         (clk),
      .enable      (delay_load[index]),
      .test_enable (test_enable),
      .gclk        (delay_clk)
    );

    always_ff @(posedge delay_clk or negedge rst_n) begin
      if (!rst_n) begin
        excess_delay[index] <= '0;
      end else begin
        excess_delay[index] <= delay_input[index];
      end
    end
  end

  // Slot allocation
  // The start is decided from slot_busy in its own cycle, since a slot is busy
  // through S + 2h and must be offered again in S + 2h + 1.
  logic                  peak_ready;
  logic [SLOT_COUNT-1:0] slot_free;
  logic [SLOT_COUNT-1:0] lowest_free;

  assign peak_ready = valid_delay[DELAY_STAGES-1] && !abort;
  assign slot_free = ~slot_busy;
  assign lowest_free = slot_free & (~slot_free + 1'b1);

  assign excess = excess_delay[DELAY_STAGES-1];
  assign slot_start = peak_ready ? lowest_free : '0;
  assign peak_accepted = peak_ready && (|slot_free);
  assign peak_dropped = peak_ready && !(|slot_free);

  // Idle status
  // The register file decides writes on idle, so it is cleared synchronously.
  always_ff @(posedge clk) begin
    if (sreset) begin
      idle <= 1'b0;
    end else begin
      idle <= !enable
              && !bist_active
              && !(|slot_busy)
              && !valid_product
              && !(|valid_divide)
              && !(|valid_delay);
    end
  end

endmodule
