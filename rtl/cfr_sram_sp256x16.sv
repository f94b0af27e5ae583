// Window table: single-port 256x16 macro with every pin registered
module cfr_sram_sp256x16 (
  input  logic        clk,
  input  logic        sreset,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [15:0] din,
  output logic [15:0] dout_q,
  input  logic        func_off,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [7:0]  addr_q;
  logic [15:0] din_q;
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [7:0]  bist_addr_q;
  logic        bist_data_q;
  logic [15:0] dout;

  // Enables at the pins
  // Under sreset BIST_EN falls one cycle after BIST_MEN, so that a core reset in
  // mid-run still leaves the macro quiet on both sides of the change.
  always_ff @(posedge clk) begin
    if (sreset) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      bist_en_q <= bist_en_q & bist_men_q;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      men_q <= men & ~func_off;
      wen_q <= wen & ~func_off;
      ren_q <= ren & ~func_off;
      bist_en_q <= bist_en;
      // The BIST sweeps 512 addresses, and the upper half would alias onto this macro.
      bist_men_q <= bist_men & ~bist_addr[8];
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
    end
  end

  // Address and data at the pins
  always_ff @(posedge clk) begin
    addr_q <= addr;
    din_q <= din;
    bist_addr_q <= bist_addr[7:0];
    bist_data_q <= bist_data;
  end

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({16{bist_data_q}}),
    .A_BIST_BM   ({16{1'b1}})
  );

  // Read data at the pins
  always_ff @(posedge clk) begin
    dout_q <= dout;
  end

  // Macro quiet around BIST_EN changes
  // The enable flops power up unknown, so the first settling is not a change.
  quiet_around_bist_switch : assert property (
    @(posedge clk)
      $changed(bist_en_q) && !$isunknown($past(bist_en_q)) |-> !men_q && !bist_men_q && $past(!men_q && !bist_men_q)
  );

endmodule
