// Behavioral model of the ECP5 DCCA clock buffer with enable.
`timescale 1ps/1fs
module DCCA (
  input  wire CLKI,
  input  wire CE,
  output wire CLKO
);

  // An open CE input counts as enabled.
  assign CLKO = CLKI & (CE !== 1'b0);

endmodule
