// Registers of a balanced pipeline tail as wires, for its combinational function
(* techmap_celltype = "$adff" *)
module transparent_adff #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1,
  parameter ARST_POLARITY = 1,
  parameter ARST_VALUE = 0
) (
  input              CLK,
  input              ARST,
  input  [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);
  assign Q = D;
endmodule

(* techmap_celltype = "$aldff" *)
module transparent_aldff #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1,
  parameter ALOAD_POLARITY = 1
) (
  input              CLK,
  input              ALOAD,
  input  [WIDTH-1:0] AD,
  input  [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);
  assign Q = D;
endmodule

(* techmap_celltype = "$dff" *)
module transparent_dff #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1
) (
  input              CLK,
  input  [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);
  assign Q = D;
endmodule
