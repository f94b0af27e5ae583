// Alignment delay of one band's I and Q.
// Port A writes every sample at the write pointer, and port B reads the word written
// DELAY_OFFSET + h - 4 cycles earlier, since the wrapper and the output register add
// four. A fill count of the words written since reset or the end of a BIST run
// holds every unwritten word at zero and keeps out_valid low until the line is full.
// Once the stream has started it stays valid, and a longer h reads zeros where the
// line has not been written yet.
module cfr_delay
  import cfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sreset,
  input  logic        restart,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_valid,
  input  logic [7:0]  half_window,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_valid,
  output logic [15:0] ram_i_a_dout,
  output logic [15:0] ram_i_b_dout,
  output logic [15:0] ram_q_a_dout,
  output logic [15:0] ram_q_b_dout,
  input  logic        func_off,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data
);

  localparam int READ_LATENCY = 4;
  localparam logic [8:0] READ_DISTANCE = 9'(DELAY_OFFSET - READ_LATENCY);

  logic [8:0] pointer;
  logic [8:0] fill;
  logic [8:0] distance;
  logic       read_enable;
  logic       started;
  logic [2:0] read_delay;
  logic [2:0] valid_delay;
  logic       valid_q;

  // Write pointer and fill count
  // Writes that find func_off high are lost in the wrapper, so they must not count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      fill <= '0;
    end else begin
      pointer <= pointer + 9'd1;
      if (restart || func_off) begin
        fill <= '0;
      end else if (in_valid && fill != 9'd511) begin
        fill <= fill + 9'd1;
      end
    end
  end

  // Read side
  assign distance = READ_DISTANCE + 9'(half_window);
  assign read_enable = ~func_off & (fill >= distance);

  // Stream start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (restart || func_off) begin
      started <= 1'b0;
    end else if (read_enable) begin
      started <= 1'b1;
    end
  end

  cfr_sram_dp512x16 u_ram_i (
    .clk       (clk),
    .sreset    (sreset),
    .a_men     (in_valid),
    .a_wen     (in_valid),
    .a_addr    (pointer),
    .a_din     (in_i),
    .a_dout_q  (ram_i_a_dout),
    .b_men     (read_enable),
    .b_ren     (read_enable),
    .b_addr    (pointer - distance),
    .b_dout_q  (ram_i_b_dout),
    .func_off  (func_off),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  cfr_sram_dp512x16 u_ram_q (
    .clk       (clk),
    .sreset    (sreset),
    .a_men     (in_valid),
    .a_wen     (in_valid),
    .a_addr    (pointer),
    .a_din     (in_q),
    .a_dout_q  (ram_q_a_dout),
    .b_men     (read_enable),
    .b_ren     (read_enable),
    .b_addr    (pointer - distance),
    .b_dout_q  (ram_q_b_dout),
    .func_off  (func_off),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      valid_delay <= '0;
      valid_q <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      read_delay <= {read_delay[1:0], read_enable};
      valid_delay <= {valid_delay[1:0], read_enable | (started & ~func_off)};
      valid_q <= valid_delay[2];
      out_i <= read_delay[2] ? ram_i_b_dout : '0;
      out_q <= read_delay[2] ? ram_q_b_dout : '0;
    end
  end

  // The line stops at once when BIST takes the macros.
  assign out_valid = valid_q & ~func_off;

endmodule
