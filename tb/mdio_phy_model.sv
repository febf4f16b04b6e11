// Clause 22 management slave for the four PHYs on one side of the board.
`timescale 1ps/1fs
module mdio_phy_model #(
  parameter int SIDE = 0
) (
  input logic mdc,
  inout wire  mdio
);

  import trace_pkg::*;

  // The PHY address is the port number, so the left bus answers 0 to 3 and
  // the right bus 4 to 7. Registers 2 and 3 hold the identifier.
  localparam logic [15:0] ID_HIGH      = 16'h4d42;
  localparam logic [15:0] ID_LOW_BASE  = 16'h5080;  // plus the port number
  localparam logic [15:0] CONTROL_INIT = 16'h1140;
  localparam logic [15:0] STATUS_INIT  = 16'h796d;
  localparam realtime OUTPUT_DELAY = 100_000.0;  // MDC rising edge to MDIO, within 300 ns
  localparam realtime MIN_PERIOD   = 400_000.0;
  localparam realtime MIN_PULSE    = 160_000.0;
  localparam int PREAMBLE_BITS = 32;

  logic drive_enable = 1'b0;
  logic drive_value  = 1'b0;
  assign mdio = drive_enable ? drive_value : 1'bz;

  logic [15:0] registers [4][32];

  initial
    for (int phy = 0; phy < 4; phy++)
      for (int register = 0; register < 32; register++)
        case (register)
          0:       registers[phy][register] = CONTROL_INIT;
          1:       registers[phy][register] = STATUS_INIT;
          2:       registers[phy][register] = ID_HIGH;
          3:       registers[phy][register] = ID_LOW_BASE + 16'(4 * SIDE + phy);
          default: registers[phy][register] = 16'h0000;
        endcase

  function automatic bit local_address(input logic [4:0] address);
    return address[4:2] == 3'(SIDE);
  endfunction

  // MDC TIMING
  realtime last_rise;
  realtime last_fall;

  always @(posedge mdc) begin
    if (last_rise > 0.0 && $realtime - last_rise < MIN_PERIOD - 1.0)
      trace_error($sformatf("mdio %0d MDC period of %0.1f ns", SIDE, ($realtime - last_rise) / 1000.0));
    if (last_fall > 0.0 && $realtime - last_fall < MIN_PULSE - 1.0)
      trace_error($sformatf("mdio %0d MDC low for %0.1f ns", SIDE, ($realtime - last_fall) / 1000.0));
    last_rise <= $realtime;
  end

  always @(negedge mdc) begin
    if (last_rise > 0.0 && $realtime - last_rise < MIN_PULSE - 1.0)
      trace_error($sformatf("mdio %0d MDC high for %0.1f ns", SIDE, ($realtime - last_rise) / 1000.0));
    last_fall <= $realtime;
  end

  // FRAMES
  // Bits are taken on the rising edge of MDC. A read answer is driven
  // OUTPUT_DELAY after the edge, from the second turnaround bit on.
  initial begin
    int          ones;
    logic        bit_in;
    logic [13:0] header;
    logic [15:0] value;
    logic [1:0]  opcode;
    logic [4:0]  phy;
    logic [4:0]  register;
    ones = 0;
    forever begin
      @(posedge mdc);
      bit_in = mdio === 1'b1;
      if (bit_in) begin
        if (ones < PREAMBLE_BITS) ones++;
        continue;
      end
      if (ones < PREAMBLE_BITS) begin
        ones = 0;
        continue;
      end
      ones = 0;

      // start bit 0 is in hand, then 1, opcode, PHY and register
      header = '0;
      for (int i = 0; i < 13; i++) begin
        @(posedge mdc);
        header = {header[12:0], mdio === 1'b1};
      end
      opcode   = header[11:10];
      phy      = header[9:5];
      register = header[4:0];
      if (header[12] !== 1'b1) begin
        trace_error($sformatf("mdio %0d start bits are not 01", SIDE));
        continue;
      end

      if (opcode == 2'b10) begin
        @(posedge mdc);
        if (!local_address(phy)) continue;
        value = registers[phy[1:0]][register];
        #(OUTPUT_DELAY);
        drive_value  = 1'b0;
        drive_enable = 1'b1;
        for (int i = 15; i >= 0; i--) begin
          @(posedge mdc);
          #(OUTPUT_DELAY);
          drive_value = value[i];
        end
        @(posedge mdc);
        #(OUTPUT_DELAY);
        drive_enable = 1'b0;

      end else if (opcode == 2'b01) begin
        @(posedge mdc);
        if (mdio !== 1'b1) trace_error($sformatf("mdio %0d write turnaround is not 10", SIDE));
        @(posedge mdc);
        for (int i = 15; i >= 0; i--) begin
          @(posedge mdc);
          value[i] = mdio === 1'b1;
        end
        if (local_address(phy) && register != 5'd2 && register != 5'd3)
          registers[phy[1:0]][register] = value;

      end else begin
        trace_error($sformatf("mdio %0d opcode %b", SIDE, opcode));
      end
    end
  end

endmodule
