// Behavioral model of the ECP5 IDDRX1F input DDR register.
`timescale 1ps/1fs
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  // Q0 holds the bit captured on a rising edge and Q1 the bit captured on
  // the falling edge after it. Both are presented together on the next
  // rising edge.
  reg rise_data;
  reg fall_data;

  // Configuration clears every register, as the global set/reset does.
  initial begin
    rise_data = 1'b0;
    fall_data = 1'b0;
    Q0        = 1'b0;
    Q1        = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1) begin
      rise_data <= 1'b0;
      Q0        <= 1'b0;
      Q1        <= 1'b0;
    end else begin
      Q0        <= rise_data;
      Q1        <= fall_data;
      rise_data <= D;
    end

  always @(negedge SCLK or posedge RST)
    if (RST === 1'b1) fall_data <= 1'b0;
    else              fall_data <= D;

endmodule
