// Reset at the start, one or two cycles, then released for good
logic [1:0] age = 2'd0;
logic       rst_n;

always @(posedge clk) begin
  if (age != 2'd3) begin
    age <= age + 2'd1;
  end
end

assign rst_n = !(age == 2'd0 || (age == 2'd1 && reset_extra));
