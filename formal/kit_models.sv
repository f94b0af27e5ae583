// Kit cells and macros as the unit comparison reads them

// Clock gate
// The enable is latched while CLK is low, so a gated register loads exactly at
// the rising edges whose enable was high in the low phase before them.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Word array with up to two ports
// While reset_released is low the array ignores its pins, and its words and
// read registers follow the undriven initial_content. The comparison ties
// initial_content to the partner macro in the other copy and reset_released to
// its own reset, so both copies leave the reset with the same unknown contents
// whatever the unreset pin registers did meanwhile. The registers start at zero
// only so that the equivalence engines can pair them.
module formal_sram_array #(
  parameter int WORDS = 256,
  parameter int WIDTH = 16,
  parameter int ADDRESS_WIDTH = 8
) (
  input  logic                     clk,
  input  logic                     a_men,
  input  logic                     a_wen,
  input  logic                     a_ren,
  input  logic [ADDRESS_WIDTH-1:0] a_addr,
  input  logic [WIDTH-1:0]         a_din,
  input  logic [WIDTH-1:0]         a_bm,
  output logic [WIDTH-1:0]         a_dout,
  input  logic                     b_men,
  input  logic                     b_wen,
  input  logic                     b_ren,
  input  logic [ADDRESS_WIDTH-1:0] b_addr,
  input  logic [WIDTH-1:0]         b_din,
  input  logic [WIDTH-1:0]         b_bm,
  output logic [WIDTH-1:0]         b_dout
);

  (* keep *) wire [(WORDS + 2) * WIDTH - 1:0] initial_content;
  (* keep *) wire                              reset_released;

  logic                        loading;
  logic [WORDS-1:0][WIDTH-1:0] memory = '0;
  logic [WIDTH-1:0]            a_read = '0;
  logic [WIDTH-1:0]            b_read = '0;
  logic [WORDS-1:0][WIDTH-1:0] current;
  logic [WIDTH-1:0]            a_word;
  logic [WIDTH-1:0]            b_word;
  logic [WIDTH-1:0]            a_merged;
  logic [WIDTH-1:0]            b_merged;

  assign loading = !reset_released;
  assign current = loading ? initial_content[WORDS*WIDTH-1:0] : memory;
  assign a_dout = loading ? initial_content[WORDS*WIDTH +: WIDTH] : a_read;
  assign b_dout = loading ? initial_content[(WORDS+1)*WIDTH +: WIDTH] : b_read;

  assign a_word = current[a_addr];
  assign b_word = current[b_addr];
  assign a_merged = (a_word & ~a_bm) | (a_din & a_bm);
  assign b_merged = (b_word & ~b_bm) | (b_din & b_bm);

  // Writes
  // Port B is written after port A, so it wins when both write one word.
  always_ff @(posedge clk) begin
    for (int index = 0; index < WORDS; index++) begin
      if (loading) begin
        memory[index] <= current[index];
      end else if (b_men && b_wen && b_addr == ADDRESS_WIDTH'(index)) begin
        memory[index] <= b_merged;
      end else if (a_men && a_wen && a_addr == ADDRESS_WIDTH'(index)) begin
        memory[index] <= a_merged;
      end else begin
        memory[index] <= current[index];
      end
    end
  end

  // Reads
  // A read returns the word before this edge's writes, or the merged word when
  // the same port writes it.
  always_ff @(posedge clk) begin
    if (loading) begin
      a_read <= a_dout;
    end else if (a_men && a_wen && a_ren) begin
      a_read <= a_merged;
    end else if (a_men && a_ren) begin
      a_read <= a_word;
    end else begin
      a_read <= a_dout;
    end
    if (loading) begin
      b_read <= b_dout;
    end else if (b_men && b_wen && b_ren) begin
      b_read <= b_merged;
    end else if (b_men && b_ren) begin
      b_read <= b_word;
    end else begin
      b_read <= b_dout;
    end
  end

endmodule

// Single-port macros
// BIST_EN selects the BIST pins, as in the kit's model. Every clock pin is taken
// as A_CLK, since the wrappers tie them all to clk.
module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  formal_sram_array #(
    .WORDS         (256),
    .WIDTH         (16),
    .ADDRESS_WIDTH (8)
  ) u_array (
    .clk    (A_CLK),
    .a_men  (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .a_wen  (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .a_ren  (A_BIST_EN ? A_BIST_REN : A_REN),
    .a_addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .a_din  (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .a_bm   (A_BIST_EN ? A_BIST_BM : A_BM),
    .a_dout (A_DOUT),
    .b_men  (1'b0),
    .b_wen  (1'b0),
    .b_ren  (1'b0),
    .b_addr ('0),
    .b_din  ('0),
    .b_bm   ('0),
    .b_dout ()
  );

endmodule

// Two-port macros
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  formal_sram_array #(
    .WORDS         (256),
    .WIDTH         (32),
    .ADDRESS_WIDTH (8)
  ) u_array (
    .clk    (A_CLK),
    .a_men  (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .a_wen  (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .a_ren  (A_BIST_EN ? A_BIST_REN : A_REN),
    .a_addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .a_din  (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .a_bm   (A_BIST_EN ? A_BIST_BM : A_BM),
    .a_dout (A_DOUT),
    .b_men  (B_BIST_EN ? B_BIST_MEN : B_MEN),
    .b_wen  (B_BIST_EN ? B_BIST_WEN : B_WEN),
    .b_ren  (B_BIST_EN ? B_BIST_REN : B_REN),
    .b_addr (B_BIST_EN ? B_BIST_ADDR : B_ADDR),
    .b_din  (B_BIST_EN ? B_BIST_DIN : B_DIN),
    .b_bm   (B_BIST_EN ? B_BIST_BM : B_BM),
    .b_dout (B_DOUT)
  );

endmodule

module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);

  formal_sram_array #(
    .WORDS         (512),
    .WIDTH         (16),
    .ADDRESS_WIDTH (9)
  ) u_array (
    .clk    (A_CLK),
    .a_men  (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .a_wen  (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .a_ren  (A_BIST_EN ? A_BIST_REN : A_REN),
    .a_addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .a_din  (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .a_bm   (A_BIST_EN ? A_BIST_BM : A_BM),
    .a_dout (A_DOUT),
    .b_men  (B_BIST_EN ? B_BIST_MEN : B_MEN),
    .b_wen  (B_BIST_EN ? B_BIST_WEN : B_WEN),
    .b_ren  (B_BIST_EN ? B_BIST_REN : B_REN),
    .b_addr (B_BIST_EN ? B_BIST_ADDR : B_ADDR),
    .b_din  (B_BIST_EN ? B_BIST_DIN : B_DIN),
    .b_bm   (B_BIST_EN ? B_BIST_BM : B_BM),
    .b_dout (B_DOUT)
  );

endmodule
