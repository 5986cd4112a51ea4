// Techmap rules that make a mutant of the selected cell.

// LOST RESET
// The register keeps its clock and data and loses the asynchronous load, as the mutant check draws it.
(* techmap_celltype = "$aldff" *)
module drop_reset (CLK, ALOAD, AD, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;
  input CLK;
  input ALOAD;
  input [WIDTH-1:0] AD;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  \$dff #(
    .WIDTH        (WIDTH),
    .CLK_POLARITY (CLK_POLARITY)
  ) _TECHMAP_REPLACE_ (
    .CLK (CLK),
    .D   (D),
    .Q   (Q)
  );
endmodule

// OPERAND STUCK AT 0
(* techmap_celltype = "$or" *)
module or_operand_low (A, B, Y);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;
  input [A_WIDTH-1:0] A;
  input [B_WIDTH-1:0] B;
  output [Y_WIDTH-1:0] Y;

  wire _TECHMAP_FAIL_ = A_WIDTH != 1 || B_WIDTH != 1 || Y_WIDTH != 1;

  assign Y = A;
endmodule

// OPERAND STUCK AT 1
// The build renames the selected $or to this type with chtype first, so that it never competes with the rule
// above for the same cell.
(* techmap_celltype = "$__or_operand_high" *)
module or_operand_high (A, B, Y);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;
  input [A_WIDTH-1:0] A;
  input [B_WIDTH-1:0] B;
  output [Y_WIDTH-1:0] Y;

  wire _TECHMAP_FAIL_ = A_WIDTH != 1 || B_WIDTH != 1 || Y_WIDTH != 1;

  // A constant and not A | 1, since techmap would map that new $or again with the rule above.
  assign Y = 1'b1;
endmodule
