// Device models: PAD_MODEL is used, IDLE_MODEL is not
module PAD_MODEL (
  input  I,
  input  T,
  inout  B
);

  assign B = T ? 1'bz : I;

endmodule

module IDLE_MODEL (
  input  A,
  output Z
);

  assign Z = A;

endmodule
