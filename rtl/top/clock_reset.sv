// PLL for the transmit and core clocks, and the reset of each clock domain.
module clock_reset (
  input  logic clk_25m,
  input  logic board_reset_n,
  input  logic soft_reset,          // management domain, held while set
  output logic mgmt_reset,
  output logic tx_clk,
  output logic tx_reset,
  output logic core_clk,
  output logic core_reset,
  output logic pll_locked           // asynchronous
);

  // PLL
  // VCO 625 MHz from 25 MHz: CLKOP 625/5 = 125 MHz feeds back, CLKOS 625/8 = 78.125 MHz
  logic clock_out_primary;
  logic clock_out_secondary;
  logic lock;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "78.125",
     ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
  EHXPLLL #(
    .CLKI_DIV    (1),
    .CLKFB_DIV   (5),
    .CLKOP_DIV   (5),
    .CLKOS_DIV   (8),
    .CLKOP_CPHASE(4),
    .CLKOS_CPHASE(7),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOS_ENABLE("ENABLED"),
    .FEEDBK_PATH ("CLKOP")
  ) pll (
    .CLKI        (clk_25m),
    .CLKFB       (clock_out_primary),
    .RST         (~board_reset_n),
    .STDBY       (1'b0),
    .PHASESEL0   (1'b0),
    .PHASESEL1   (1'b0),
    .PHASEDIR    (1'b0),
    .PHASESTEP   (1'b0),
    .PHASELOADREG(1'b0),
    .PLLWAKESYNC (1'b0),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (clock_out_primary),
    .CLKOS       (clock_out_secondary),
    .CLKOS2      (),
    .CLKOS3      (),
    .LOCK        (lock),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
  );

  assign tx_clk     = clock_out_primary;
  assign core_clk   = clock_out_secondary;
  assign pll_locked = lock;

  // RESETS
  // The core and transmit domains share one cause: board reset, PLL unlock or
  // the host's soft reset. Each is released on its own clock.
  logic domain_reset_cause;

  assign domain_reset_cause = ~board_reset_n | ~lock | soft_reset;

  reset_sync mgmt_sync (.clock(clk_25m),  .reset_in(~board_reset_n),     .reset_out(mgmt_reset));
  reset_sync core_sync (.clock(core_clk), .reset_in(domain_reset_cause), .reset_out(core_reset));
  reset_sync tx_sync   (.clock(tx_clk),   .reset_in(domain_reset_cause), .reset_out(tx_reset));

endmodule
