// Behavioral model of the ECP5 DCCA for simulation only
`timescale 1ps/1ps
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  // The enable is not synchronized to the clock here, as the primitive's is, because
  // the pod ties it high.
  assign CLKO = CLKI & CE;

endmodule
