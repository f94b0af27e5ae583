// Release 1.0 error monitor against the working one, on the same inputs
module cfr_monitor_miter #(
  parameter int OFFSET = 0,
  parameter int FILL = 0
) (
  input  logic        clk,
  input  logic        reset_extra,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  input  logic [15:0] out_i,
  input  logic [15:0] out_q,
  input  logic        out_valid,
  input  logic        block_last
);

  `include "miter_reset.svh"

  // Input contract
  // The gain output is its own reference sample times a gain of 0 to 1, rounded
  // to nearest, so each component lies between zero and the reference. This holds
  // in every cycle, reset included, since ref and out come from one sample.
  function automatic logic between(input logic [15:0] reference, input logic [15:0] gained);
    if (reference[15]) begin
      between = $signed(gained) <= 0 && $signed(gained) >= $signed(reference);
    end else begin
      between = $signed(gained) >= 0 && $signed(gained) <= $signed(reference);
    end
  endfunction

  always @* begin
    assume (between(ref_i, out_i));
    assume (between(ref_q, out_q));
  end

  // Copies
  logic        old_block_done;
  logic        new_block_done;
  logic [39:0] old_block_error;
  logic [39:0] new_block_error;
  logic [39:0] old_block_signal;
  logic [39:0] new_block_signal;

  cfr_monitor_r10 u_old (
    .clk          (clk),
    .rst_n        (rst_n),
    .ref_i        (ref_i),
    .ref_q        (ref_q),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_valid    (out_valid),
    .block_last   (block_last),
    .block_done   (old_block_done),
    .block_error  (old_block_error),
    .block_signal (old_block_signal)
  );

  cfr_monitor u_new (
    .clk          (clk),
    .rst_n        (rst_n),
    .ref_i        (ref_i),
    .ref_q        (ref_q),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_valid    (out_valid),
    .block_last   (block_last),
    .block_done   (new_block_done),
    .block_error  (new_block_error),
    .block_signal (new_block_signal)
  );

  // Outputs
  localparam int WIDTH = 1 + 40 + 40;

  logic reached;

  `include "miter_compare.svh"

  assign old_outputs = {old_block_done, old_block_error, old_block_signal};
  assign new_outputs = {new_block_done, new_block_error, new_block_signal};

  // A finished block with some error
  assign reached = old_block_done && old_block_error != 40'd0;

endmodule
