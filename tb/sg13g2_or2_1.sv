`timescale 1ns/1ps

module sg13g2_or2_1 (
  input  logic A,
  input  logic B,
  output logic X
);

  assign X = A | B;

endmodule
