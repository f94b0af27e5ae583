// Slot activity inside the design, bound into cfr_top for the make rule that holds the testbench's count to it

module cfr_slot_probe #(
  parameter int SLOT_COUNT = 4
) (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] walking
);

  initial
    if (SLOT_COUNT != 4)
      $error("the probe watches four slots, the design has %0d", SLOT_COUNT);

  // Cycles with every slot walking its window, since the last core reset
  int all_slot_cycles = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      all_slot_cycles <= 0;
    else if (&walking)
      all_slot_cycles <= all_slot_cycles + 1;
  end

  final
    $display("FIGURE probe_all_slot_cycles %0d", all_slot_cycles);

endmodule

bind cfr_top cfr_slot_probe #(.SLOT_COUNT(SLOT_COUNT)) u_slot_probe (
  .clk     (clk_core),
  .rst_n   (rst_core_n),
  .walking ({u_slot[3].walking, u_slot[2].walking, u_slot[1].walking, u_slot[0].walking})
);
