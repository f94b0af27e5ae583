// Error monitor without its squares, release 1.0 against the working one
module cfr_monitor_rest_miter #(
  parameter int OFFSET = 0,
  parameter int FILL = 0,
  parameter int CUT = 1
) (
  input  logic        clk,
  input  logic        reset_extra,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  input  logic [15:0] out_i,
  input  logic [15:0] out_q,
  input  logic        out_valid,
  input  logic        block_last,
  input  logic [23:0] error_energy,
  input  logic [23:0] signal_energy
);

  `include "miter_reset.svh"

  // Input contract, as in the full miter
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
  // With CUT set, the script has turned the truncated energies of both copies
  // into inputs, and one free value drives both. Without it they are outputs
  // and are compared like the others.
  logic        old_block_done;
  logic        new_block_done;
  logic [39:0] old_block_error;
  logic [39:0] new_block_error;
  logic [39:0] old_block_signal;
  logic [39:0] new_block_signal;
  logic [63:0] old_component;
  logic [63:0] new_component;
  logic [47:0] old_energy;
  logic [47:0] new_energy;

  if (CUT) begin : g_cut
    assign old_energy = {error_energy, signal_energy};
    assign new_energy = {error_energy, signal_energy};

    cfr_monitor_r10 u_old (
      .clk           (clk),
      .rst_n         (rst_n),
      .ref_i         (ref_i),
      .ref_q         (ref_q),
      .out_i         (out_i),
      .out_q         (out_q),
      .out_valid     (out_valid),
      .block_last    (block_last),
      .block_done    (old_block_done),
      .block_error   (old_block_error),
      .block_signal  (old_block_signal),
      .component     (old_component),
      .error_energy  (error_energy),
      .signal_energy (signal_energy)
    );

    cfr_monitor u_new (
      .clk           (clk),
      .rst_n         (rst_n),
      .ref_i         (ref_i),
      .ref_q         (ref_q),
      .out_i         (out_i),
      .out_q         (out_q),
      .out_valid     (out_valid),
      .block_last    (block_last),
      .block_done    (new_block_done),
      .block_error   (new_block_error),
      .block_signal  (new_block_signal),
      .component     (new_component),
      .error_energy  (error_energy),
      .signal_energy (signal_energy)
    );
  end else begin : g_observe
    cfr_monitor_r10 u_old (
      .clk           (clk),
      .rst_n         (rst_n),
      .ref_i         (ref_i),
      .ref_q         (ref_q),
      .out_i         (out_i),
      .out_q         (out_q),
      .out_valid     (out_valid),
      .block_last    (block_last),
      .block_done    (old_block_done),
      .block_error   (old_block_error),
      .block_signal  (old_block_signal),
      .component     (old_component),
      .error_energy  (old_energy[47:24]),
      .signal_energy (old_energy[23:0])
    );

    cfr_monitor u_new (
      .clk           (clk),
      .rst_n         (rst_n),
      .ref_i         (ref_i),
      .ref_q         (ref_q),
      .out_i         (out_i),
      .out_q         (out_q),
      .out_valid     (out_valid),
      .block_last    (block_last),
      .block_done    (new_block_done),
      .block_error   (new_block_error),
      .block_signal  (new_block_signal),
      .component     (new_component),
      .error_energy  (new_energy[47:24]),
      .signal_energy (new_energy[23:0])
    );
  end

  // Outputs
  localparam int WIDTH = 1 + 40 + 40 + 64 + 48;

  logic reached;

  `include "miter_compare.svh"

  assign old_outputs = {old_block_done, old_block_error, old_block_signal, old_component, old_energy};
  assign new_outputs = {new_block_done, new_block_error, new_block_signal, new_component, new_energy};

  // A finished block with some error
  assign reached = old_block_done && old_block_error != 40'd0;

endmodule
