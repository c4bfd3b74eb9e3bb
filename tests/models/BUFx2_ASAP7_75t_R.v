// Behavioural model of the ASAP7 buffer BUFx2

module BUFx2_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = A;

endmodule
