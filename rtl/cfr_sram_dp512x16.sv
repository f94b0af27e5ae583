// Alignment delay line: two-port 512x16 macro with every pin registered
module cfr_sram_dp512x16 (
  input  logic        clk,
  input  logic        sreset,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [8:0]  a_addr,
  input  logic [15:0] a_din,
  output logic [15:0] a_dout_q,
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  output logic [15:0] b_dout_q,
  input  logic        func_off,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data
);

  logic        a_men_q;
  logic        a_wen_q;
  logic [8:0]  a_addr_q;
  logic [15:0] a_din_q;
  logic        b_men_q;
  logic        b_ren_q;
  logic [8:0]  b_addr_q;
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic        bist_data_q;
  logic [15:0] a_dout;
  logic [15:0] b_dout;

  // Enables at the pins
  // Under sreset BIST_EN falls one cycle after BIST_MEN, so that a core reset in
  // mid-run still leaves the macro quiet on both sides of the change.
  always_ff @(posedge clk) begin
    if (sreset) begin
      a_men_q <= 1'b0;
      a_wen_q <= 1'b0;
      b_men_q <= 1'b0;
      b_ren_q <= 1'b0;
      bist_en_q <= bist_en_q & bist_men_q;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      a_men_q <= a_men & ~func_off;
      a_wen_q <= a_wen & ~func_off;
      b_men_q <= b_men & ~func_off;
      b_ren_q <= b_ren & ~func_off;
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
    end
  end

  // Address and data at the pins
  always_ff @(posedge clk) begin
    a_addr_q <= a_addr;
    a_din_q <= a_din;
    b_addr_q <= b_addr;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // BIST writes through port A only and reads both ports
  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men_q),
    .A_WEN       (a_wen_q),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr_q),
    .A_DIN       (a_din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({16{bist_data_q}}),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men_q),
    .B_WEN       (1'b0),
    .B_REN       (b_ren_q),
    .B_ADDR      (b_addr_q),
    .B_DIN       ({16{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_q),
    .B_BIST_MEN  (bist_men_q),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_ren_q),
    .B_BIST_ADDR (bist_addr_q),
    .B_BIST_DIN  ({16{bist_data_q}}),
    .B_BIST_BM   ({16{1'b1}})
  );

  // Read data at the pins
  always_ff @(posedge clk) begin
    a_dout_q <= a_dout;
    b_dout_q <= b_dout;
  end

  // Macro quiet around BIST_EN changes
  // The enable flops power up unknown, so the first settling is not a change.
  quiet_around_bist_switch : assert property (
    @(posedge clk)
      $changed(bist_en_q) && !$isunknown($past(bist_en_q)) |-> !a_men_q && !b_men_q && !bist_men_q && $past(!a_men_q && !b_men_q && !bist_men_q)
  );

  // The macro has no collision handling, so the ports must never meet on one word.
  ports_apart : assert property (
    @(posedge clk) disable iff (sreset)
      !bist_en_q && a_men_q && a_wen_q && b_men_q && b_ren_q |-> a_addr_q != b_addr_q
  );

endmodule
