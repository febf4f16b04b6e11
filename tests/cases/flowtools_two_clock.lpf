# CLOCKS
FREQUENCY PORT "clk_25m" 25.0025 MHZ;
FREQUENCY PORT "rx_clk" 125.0125 MHZ;

# PINS
LOCATE COMP "clk_25m" SITE "A12";
IOBUF PORT "clk_25m" IO_TYPE=LVCMOS33;
LOCATE COMP "board_reset_n" SITE "B11";
IOBUF PORT "board_reset_n" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_sck" SITE "C11";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_cs_n" SITE "A11";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_mosi" SITE "A10";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_miso" SITE "B10";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33;
LOCATE COMP "host_irq_n" SITE "C10";
IOBUF PORT "host_irq_n" IO_TYPE=LVCMOS33;
LOCATE COMP "phy_reset_n[0]" SITE "F4";
IOBUF PORT "phy_reset_n[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_reset_n[1]" SITE "D4";
IOBUF PORT "phy_reset_n[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_reset_n[2]" SITE "N3";
IOBUF PORT "phy_reset_n[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_reset_n[3]" SITE "U4";
IOBUF PORT "phy_reset_n[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_reset_n[4]" SITE "F23";
IOBUF PORT "phy_reset_n[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_reset_n[5]" SITE "D23";
IOBUF PORT "phy_reset_n[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_reset_n[6]" SITE "N24";
IOBUF PORT "phy_reset_n[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_reset_n[7]" SITE "U23";
IOBUF PORT "phy_reset_n[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_irq_n[0]" SITE "H5";
IOBUF PORT "phy_irq_n[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_irq_n[1]" SITE "D3";
IOBUF PORT "phy_irq_n[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_irq_n[2]" SITE "N2";
IOBUF PORT "phy_irq_n[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_irq_n[3]" SITE "U6";
IOBUF PORT "phy_irq_n[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_irq_n[4]" SITE "H22";
IOBUF PORT "phy_irq_n[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_irq_n[5]" SITE "D24";
IOBUF PORT "phy_irq_n[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_irq_n[6]" SITE "N25";
IOBUF PORT "phy_irq_n[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_irq_n[7]" SITE "U21";
IOBUF PORT "phy_irq_n[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "mdc[0]" SITE "C2";
IOBUF PORT "mdc[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "mdc[1]" SITE "C25";
IOBUF PORT "mdc[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "mdio[0]" SITE "C1";
IOBUF PORT "mdio[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "mdio[1]" SITE "C26";
IOBUF PORT "mdio[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rx_clk" SITE "N6";
IOBUF PORT "rx_clk" IO_TYPE=LVCMOS25;
LOCATE COMP "rx_ctl" SITE "L4";
IOBUF PORT "rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rxd[0]" SITE "N5";
IOBUF PORT "rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rxd[1]" SITE "M4";
IOBUF PORT "rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rxd[2]" SITE "M6";
IOBUF PORT "rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rxd[3]" SITE "J4";
IOBUF PORT "rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "txc" SITE "K5";
IOBUF PORT "txc" IO_TYPE=LVCMOS25;
LOCATE COMP "tx_ctl" SITE "L5";
IOBUF PORT "tx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "txd[0]" SITE "H4";
IOBUF PORT "txd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "txd[1]" SITE "K6";
IOBUF PORT "txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "txd[2]" SITE "J6";
IOBUF PORT "txd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "txd[3]" SITE "H6";
IOBUF PORT "txd[3]" IO_TYPE=LVCMOS25;
