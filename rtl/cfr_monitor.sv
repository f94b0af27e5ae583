// Error and signal energy of one band over a block of output samples.
module cfr_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sreset,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  input  logic [15:0] out_i,
  input  logic [15:0] out_q,
  input  logic        out_valid,
  input  logic        block_last,
  output logic        block_done,
  output logic [39:0] block_error,
  output logic [39:0] block_signal
);

  // Error
  // The gain keeps y between zero and x in each component, so x - y fits 16 bits.
  logic [3:0]  valid_delay;
  logic [3:0]  last_delay;
  logic [15:0] component [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      last_delay <= '0;
      for (int index = 0; index < 4; index++) begin
        component[index] <= '0;
      end
    end else begin
      valid_delay <= {valid_delay[2:0], out_valid};
      last_delay <= {last_delay[2:0], block_last && out_valid};
      component[0] <= ref_i - out_i;
      component[1] <= ref_q - out_q;
      component[2] <= ref_i;
      component[3] <= ref_q;
    end
  end

  // Squares and truncated sums
  // Each square is a plain signed product, which synthesis builds smaller than a
  // folded squarer of the magnitude. Two squares of -32768 add up to 2^31, so the
  // sum is taken unsigned.
  logic signed [31:0] square [4];
  logic [31:0]        energy [2];
  logic [23:0]        energy_sum [2];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      square[index] = signed'(component[index]) * signed'(component[index]);
    end
    for (int index = 0; index < 2; index++) begin
      energy[index] = square[2*index] + square[2*index+1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 2; index++) begin
        energy_sum[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 2; index++) begin
        energy_sum[index] <= energy[index][31:8];
      end
    end
  end

  // Delay to the accumulators
  // Two plain register stages, kept so that a block ends five cycles after its last
  // sample leaves the gain.
  logic [23:0] energy_delay [2];
  logic [23:0] error_energy;
  logic [23:0] signal_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 2; index++) begin
        energy_delay[index] <= '0;
      end
      error_energy <= '0;
      signal_energy <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        energy_delay[index] <= energy_sum[index];
      end
      error_energy <= energy_delay[0];
      signal_energy <= energy_delay[1];
    end
  end

  // Accumulators
  // A gap in the stream clears them, since the block count restarts with it.
  // block_done runs the clock of the register file's latched energies, so it is
  // cleared synchronously.
  always_ff @(posedge clk) begin
    if (sreset) begin
      block_done <= 1'b0;
    end else begin
      block_done <= valid_delay[3] && last_delay[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_error <= '0;
      block_signal <= '0;
    end else begin
      if (!valid_delay[3]) begin
        block_error <= '0;
        block_signal <= '0;
      end else if (block_done) begin
        block_error <= 40'(error_energy);
        block_signal <= 40'(signal_energy);
      end else begin
        block_error <= block_error + 40'(error_energy);
        block_signal <= block_signal + 40'(signal_energy);
      end
    end
  end

endmodule
