// Largest slot value as the reduction, in a two-stage max tree.
module cfr_combine #(
  parameter int SLOT_COUNT = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [16*SLOT_COUNT-1:0] values,
  output logic [15:0]              reduction
);

  // The tree has room for eight slots. Its unused inputs read as zero, which never wins.
  localparam int TREE_WIDTH = 8;

  logic [16*TREE_WIDTH-1:0] padded;
  logic [15:0] leaf [TREE_WIDTH];
  logic [15:0] pair [TREE_WIDTH/2];
  logic [15:0] half [2];
  logic [15:0] half_q [2];

  assign padded = (16*TREE_WIDTH)'(values);

  always_comb begin
    for (int slot = 0; slot < TREE_WIDTH; slot++) begin
      leaf[slot] = padded[16*slot +: 16];
    end
    for (int index = 0; index < TREE_WIDTH/2; index++) begin
      pair[index] = (leaf[2*index] > leaf[2*index+1]) ? leaf[2*index] : leaf[2*index+1];
    end
    for (int index = 0; index < 2; index++) begin
      half[index] = (pair[2*index] > pair[2*index+1]) ? pair[2*index] : pair[2*index+1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_q[0] <= '0;
      half_q[1] <= '0;
      reduction <= '0;
    end else begin
      half_q[0] <= half[0];
      half_q[1] <= half[1];
      reduction <= (half_q[0] > half_q[1]) ? half_q[0] : half_q[1];
    end
  end

endmodule
