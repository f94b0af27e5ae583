// Reset synchroniser: asynchronous assertion, release on the second rising edge
module cfr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Test mode bypass
  // Written as an OR rather than a multiplexer: the pin clears second
  // asynchronously, so the two agree, and the OR has no select to glitch on.
  assign rst_out_n = second | (test_mode & rst_in_n);

endmodule
