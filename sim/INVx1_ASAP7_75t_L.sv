// Project model of the ASAP7 cell INVx1_ASAP7_75t_L
module INVx1_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
