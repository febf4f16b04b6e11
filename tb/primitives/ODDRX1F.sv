// Behavioral model of the ECP5 ODDRX1F output DDR register.
`timescale 1ps/1fs
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output reg  Q
);

  // D0 and D1 are registered on the rising edge. D0 leaves while SCLK is
  // high and D1 while it is low, so the output is edge-aligned with a clock
  // sent through a second ODDRX1F with D0 = 1 and D1 = 0.
  reg low_data;

  // Configuration clears every register, as the global set/reset does.
  initial begin
    low_data = 1'b0;
    Q        = 1'b0;
  end

  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST === 1'b1) begin
      Q        <= 1'b0;
      low_data <= 1'b0;
    end else if (SCLK === 1'b1) begin
      Q        <= D0;
      low_data <= D1;
    end else begin
      Q        <= low_data;
    end

endmodule
