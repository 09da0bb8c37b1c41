// Behavioral model of the ECP5 bidirectional buffer for simulation only
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
