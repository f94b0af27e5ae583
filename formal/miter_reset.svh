// Reset at the start for RESET cycles, one more when reset_extra is high, then released for good
logic [2:0] age = 3'd0;
logic       rst_n;

always @(posedge clk) begin
  if (age != 3'd7) begin
    age <= age + 3'd1;
  end
end

assign rst_n = !(age < RESET || (age == RESET && reset_extra));
