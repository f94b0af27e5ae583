// Magnitude of one band by pipelined CORDIC vectoring.
// We fold I and Q into the first quadrant, run twelve vectoring iterations with
// two guard bits, one iteration a stage, and scale x by the inverse CORDIC gain in
// a two-stage constant multiplier. Every stage is a register, so the magnitude
// leaves exactly 16 cycles after its sample.
module cfr_mag (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic [15:0] mag
);

  // y shrinks as the vector turns onto the x axis. These widths hold y after each
  // iteration for every input, so the upper bits of each subtraction can be dropped.
  localparam int Y_BITS [1:10] = '{18, 17, 16, 16, 15, 14, 13, 12, 11, 10};

  logic [15:0]        abs_i_q;
  logic [15:0]        abs_q_q;
  logic [16:0]        x_0_q;
  logic signed [16:0] y_0_q;
  logic signed [18:0] y_10;
  logic [18:0]        x_11_q;
  logic [24:0]        high_product_q;
  logic [25:0]        low_product_q;
  logic [16:0]        scaled_q;

  // Fold into the first quadrant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_i_q <= '0;
      abs_q_q <= '0;
    end else begin
      abs_i_q <= in_i[15] ? 16'(-in_i) : in_i;
      abs_q_q <= in_q[15] ? 16'(-in_q) : in_q;
    end
  end

  // Iteration 0
  // y starts non-negative, so the first step always rotates clockwise. Its results
  // are kept without the two guard bits, which are still zero here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_0_q <= '0;
      y_0_q <= '0;
    end else begin
      x_0_q <= 17'(abs_i_q) + 17'(abs_q_q);
      y_0_q <= signed'(17'(abs_q_q) - 17'(abs_i_q));
    end
  end

  // Iterations 1 to 10
  for (genvar step = 1; step <= 10; step++) begin : g_iteration
    logic [18:0]                    x_in;
    logic signed [18:0]             y_in;
    logic [18:0]                    x_next;
    logic signed [Y_BITS[step]-1:0] y_next;
    logic [18:0]                    x_q;
    logic signed [Y_BITS[step]-1:0] y_q;

    if (step == 1) begin : g_guard
      assign x_in = {x_0_q, 2'b00};
      assign y_in = {y_0_q, 2'b00};
    end else begin : g_chain
      assign x_in = g_iteration[step - 1].x_q;
      assign y_in = 19'(g_iteration[step - 1].y_q);
    end

    always_comb begin
      if (!y_in[18]) begin
        x_next = x_in + 19'(y_in >>> step);
        y_next = Y_BITS[step]'(y_in - signed'(19'(x_in >> step)));
      end else begin
        x_next = x_in - 19'(y_in >>> step);
        y_next = Y_BITS[step]'(y_in + signed'(19'(x_in >> step)));
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x_q <= '0;
        y_q <= '0;
      end else begin
        x_q <= x_next;
        y_q <= y_next;
      end
    end
  end

  // Iteration 11, x only
  assign y_10 = 19'(g_iteration[10].y_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_11_q <= '0;
    end else if (!y_10[18]) begin
      x_11_q <= g_iteration[10].x_q + 19'(y_10 >>> 11);
    end else begin
      x_11_q <= g_iteration[10].x_q - 19'(y_10 >>> 11);
    end
  end

  // Gain correction, x * 39797, in two halves of x
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_product_q <= '0;
      low_product_q <= '0;
    end else begin
      high_product_q <= 25'(x_11_q[18:10]) * 25'd39797;
      low_product_q <= 26'(x_11_q[9:0]) * 26'd39797;
    end
  end

  // Rounding
  // (p + 2^17) >> 18 is taken as ((p >> 17) + 1) >> 1, which splits the carry
  // chain over the last two stages.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_q <= '0;
      mag <= '0;
    end else begin
      scaled_q <= 17'(({10'd0, high_product_q} << 10) + 35'(low_product_q) >> 17);
      mag <= 16'((18'(scaled_q) + 18'd1) >> 1);
    end
  end

endmodule
