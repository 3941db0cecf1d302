// Project model of the ASAP7 cell BUFx4_ASAP7_75t_L
module BUFx4_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
