// Release 1.0 split controller against the working one, on the same inputs
module cfr_split_miter #(
  parameter int OFFSET = 0,
  parameter int FILL = 0
) (
  input  logic        clk,
  input  logic        reset_extra,
  input  logic        enable,
  input  logic        sample_valid,
  input  logic [15:0] block_len,
  input  logic [39:0] error0,
  input  logic [39:0] signal0,
  input  logic [39:0] error1,
  input  logic [39:0] signal1,
  input  logic [15:0] limit0,
  input  logic [15:0] limit1
);

  `include "miter_reset.svh"

  // Input contract
  // The register file clamps every write of BLOCK_LEN to 15 or more and resets it to 4095.
  always @* begin
    assume (block_len >= 16'd15);
  end

  // Monitor 0 raises block_done five cycles after the block_last it was given, so
  // block_done follows the split's own block counter. The energies stay free.
  logic [4:0] last_delay;
  logic       block_done;
  logic       old_block_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_delay <= '0;
    end else begin
      last_delay <= {last_delay[3:0], old_block_last};
    end
  end

  assign block_done = last_delay[4];

  // Copies
  logic               new_block_last;
  logic signed [5:0]  old_split_k;
  logic signed [5:0]  new_split_k;
  logic [15:0]        old_weight0;
  logic [15:0]        new_weight0;
  logic [15:0]        old_weight1;
  logic [15:0]        new_weight1;
  logic               old_block_end;
  logic               new_block_end;

  cfr_split_r10 u_old (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable),
    .sample_valid (sample_valid),
    .block_len    (block_len),
    .block_last   (old_block_last),
    .block_done   (block_done),
    .error0       (error0),
    .signal0      (signal0),
    .error1       (error1),
    .signal1      (signal1),
    .limit0       (limit0),
    .limit1       (limit1),
    .split_k      (old_split_k),
    .weight0      (old_weight0),
    .weight1      (old_weight1),
    .block_end    (old_block_end)
  );

  cfr_split u_new (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable),
    .sample_valid (sample_valid),
    .block_len    (block_len),
    .block_last   (new_block_last),
    .block_done   (block_done),
    .error0       (error0),
    .signal0      (signal0),
    .error1       (error1),
    .signal1      (signal1),
    .limit0       (limit0),
    .limit1       (limit1),
    .split_k      (new_split_k),
    .weight0      (new_weight0),
    .weight1      (new_weight1),
    .block_end    (new_block_end)
  );

  // Outputs
  localparam int WIDTH = 1 + 6 + 16 + 16 + 1;

  logic reached;

  `include "miter_compare.svh"

  assign old_outputs = {old_block_last, old_split_k, old_weight0, old_weight1, old_block_end};
  assign new_outputs = {new_block_last, new_split_k, new_weight0, new_weight1, new_block_end};

  // A step of the split
  assign reached = old_split_k != 6'sd0;

endmodule
