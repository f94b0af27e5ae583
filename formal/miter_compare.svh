// Output comparison
// The new outputs are delayed by OFFSET cycles, the latency that the new copy
// saves, and compared from FILL cycles after the first valid delayed value.
localparam int START = OFFSET + FILL;

logic [WIDTH-1:0] old_outputs;
logic [WIDTH-1:0] new_outputs;
logic [WIDTH-1:0] compared;
logic [WIDTH-1:0] new_delay [OFFSET+1];
logic [7:0]       settled = 8'd0;
logic             checking;

assign new_delay[0] = new_outputs;

for (genvar stage = 1; stage <= OFFSET; stage++) begin : g_delay
  always @(posedge clk) begin
    new_delay[stage] <= new_delay[stage - 1];
  end
end

always @(posedge clk) begin
  if (!rst_n) begin
    settled <= 8'd0;
  end else if (settled < START) begin
    settled <= settled + 8'd1;
  end
end

assign checking = rst_n && settled >= START;

always @* begin
  if (checking) begin
    assert ((new_delay[OFFSET] & compared) == (old_outputs & compared));
  end
end

// The environment must let the comparison run and reach the unit's own event
always @* begin
  cover (checking && reached);
end
