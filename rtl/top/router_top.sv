// Pins, clocks, DDR cells and the management domain of the router image.
module router_top #(
  parameter int RX_DATA_DELAY_TAPS = 58     // DELAYF taps on RXD and RX_CTL after reset, 25 ps each
) (
  input  logic            clk_25m,
  input  logic            board_reset_n,
  input  logic            spi_sck,
  input  logic            spi_cs_n,
  input  logic            spi_mosi,
  output logic            spi_miso,
  output logic            host_irq_n,
  input  logic [7:0]      rgmii_rxc,
  input  logic [7:0]      rgmii_rx_ctl,
  input  logic [7:0][3:0] rgmii_rxd,
  output logic [7:0]      rgmii_txc,
  output logic [7:0]      rgmii_tx_ctl,
  output logic [7:0][3:0] rgmii_txd,
  output logic [7:0]      phy_reset_n,
  input  logic [7:0]      phy_irq_n,
  output logic [1:0]      mdc,
  inout  wire  [1:0]      mdio
);

  // CLOCKS AND RESETS
  logic mgmt_reset;
  logic tx_clk;
  logic tx_reset;
  logic core_clk;
  logic core_reset;
  logic pll_locked;
  logic soft_reset;

  clock_reset clocks (
    .clk_25m,
    .board_reset_n,
    .soft_reset,
    .mgmt_reset,
    .tx_clk,
    .tx_reset,
    .core_clk,
    .core_reset,
    .pll_locked
  );

  // RGMII RECEIVE CAPTURE
  // RXC reaches the IDDRX1F cells through the primary clock network and
  // arrives later than the data. RXD and RX_CTL are delayed by about that
  // insertion delay so the capture edge stays inside the window that the PHY
  // centres on RXC. Every cell loads 0 taps, and the management domain steps
  // each port up to RX_DATA_DELAY_TAPS, which synthesis sets for the speed
  // grade, after the board reset. The host moves it per port through the
  // RX_DELAY registers.
  logic [7:0][3:0] rx_data_delayed;
  logic [7:0]      rx_ctl_delayed;
  logic [7:0][3:0] rx_data_rise;
  logic [7:0][3:0] rx_data_fall;
  logic [7:0]      rx_ctl_rise;
  logic [7:0]      rx_ctl_fall;
  logic [7:0]      rx_delay_load_n;
  logic [7:0]      rx_delay_move;
  logic [7:0]      rx_delay_direction;

  for (genvar port = 0; port < 8; port++) begin : g_rx_pins
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_data
      DELAYF #(
        .DEL_MODE ("USER_DEFINED"),
        .DEL_VALUE(0)
      ) data_delay (
        .A        (rgmii_rxd[port][bit_index]),
        .LOADN    (rx_delay_load_n[port]),
        .MOVE     (rx_delay_move[port]),
        .DIRECTION(rx_delay_direction[port]),
        .Z        (rx_data_delayed[port][bit_index]),
        .CFLAG    ()
      );

      IDDRX1F data_capture (
        .D   (rx_data_delayed[port][bit_index]),
        .SCLK(rgmii_rxc[port]),
        .RST (1'b0),
        .Q0  (rx_data_rise[port][bit_index]),
        .Q1  (rx_data_fall[port][bit_index])
      );
    end

    DELAYF #(
      .DEL_MODE ("USER_DEFINED"),
      .DEL_VALUE(0)
    ) control_delay (
      .A        (rgmii_rx_ctl[port]),
      .LOADN    (rx_delay_load_n[port]),
      .MOVE     (rx_delay_move[port]),
      .DIRECTION(rx_delay_direction[port]),
      .Z        (rx_ctl_delayed[port]),
      .CFLAG    ()
    );

    IDDRX1F control_capture (
      .D   (rx_ctl_delayed[port]),
      .SCLK(rgmii_rxc[port]),
      .RST (1'b0),
      .Q0  (rx_ctl_rise[port]),
      .Q1  (rx_ctl_fall[port])
    );
  end

  // RGMII TRANSMIT
  // The PHYs add the 2 ns clock delay, so clock and data leave edge-aligned.
  logic [7:0][3:0] tx_data_rise;
  logic [7:0][3:0] tx_data_fall;
  logic [7:0]      tx_ctl_rise;
  logic [7:0]      tx_ctl_fall;

  for (genvar port = 0; port < 8; port++) begin : g_tx_pins
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_data
      ODDRX1F data_output (
        .D0  (tx_data_rise[port][bit_index]),
        .D1  (tx_data_fall[port][bit_index]),
        .SCLK(tx_clk),
        .RST (1'b0),
        .Q   (rgmii_txd[port][bit_index])
      );
    end

    ODDRX1F control_output (
      .D0  (tx_ctl_rise[port]),
      .D1  (tx_ctl_fall[port]),
      .SCLK(tx_clk),
      .RST (1'b0),
      .Q   (rgmii_tx_ctl[port])
    );

    ODDRX1F clock_output (
      .D0  (1'b1),
      .D1  (1'b0),
      .SCLK(tx_clk),
      .RST (1'b0),
      .Q   (rgmii_txc[port])
    );
  end

  // MANAGEMENT DOMAIN
  logic        core_request;
  logic        core_write;
  logic [15:0] core_address;
  logic [31:0] core_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        core_ready;
  logic        punt_interrupt;
  logic [1:0]  mdio_out;
  logic [1:0]  mdio_oe;
  logic        miso;
  logic        miso_enable;

  host_bus #(
    .RX_DELAY_RESET  (RX_DATA_DELAY_TAPS)
  ) management (
    .clock           (clk_25m),
    .reset           (mgmt_reset),
    .spi_sck,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso        (miso),
    .spi_miso_oe     (miso_enable),
    .pll_locked,
    .phy_irq_n,
    .phy_reset_n,
    .host_irq_n,
    .core_soft_reset (soft_reset),
    .mdc,
    .mdio_out,
    .mdio_oe,
    .mdio_in         (mdio),
    .core_request,
    .core_write,
    .core_address,
    .core_write_data,
    .core_acknowledge,
    .core_read_data,
    .core_ready,
    .punt_interrupt,
    .rx_delay_load_n,
    .rx_delay_move,
    .rx_delay_direction
  );

  assign spi_miso = miso_enable ? miso : 1'bz;

  for (genvar side = 0; side < 2; side++) begin : g_mdio
    assign mdio[side] = mdio_oe[side] ? mdio_out[side] : 1'bz;
  end

  // CORE
  router_core core (
    .core_clk,
    .core_reset,
    .tx_clk,
    .tx_reset,
    .rx_clk          (rgmii_rxc),
    .rx_data_rise,
    .rx_data_fall,
    .rx_ctl_rise,
    .rx_ctl_fall,
    .tx_data_rise,
    .tx_data_fall,
    .tx_ctl_rise,
    .tx_ctl_fall,
    .host_request    (core_request),
    .host_write      (core_write),
    .host_address    (core_address),
    .host_write_data (core_write_data),
    .host_acknowledge(core_acknowledge),
    .host_read_data  (core_read_data),
    .core_ready,
    .punt_interrupt
  );

endmodule
