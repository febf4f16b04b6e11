Interface
=========

Top-level ports
---------------

The top level is ``router_top``. Pins, banks and I/O standards are in the pin
table below. The PHYs run in RGMII-ID mode and add the 2 ns clock delay in both
directions, so receive data is captured on both edges of ``rgmii_rxc`` as it
arrives, and transmit data leaves edge-aligned with ``rgmii_txc``.

===================  =====  =====  ====================================================
Port                 Dir    Width  Function
===================  =====  =====  ====================================================
``clk_25m``          in     1      board oscillator, 25 MHz
``board_reset_n``    in     1      board reset, low active, asynchronous
``spi_sck``          in     1      host SPI clock, up to 6.25 MHz
``spi_cs_n``         in     1      host SPI chip select
``spi_mosi``         in     1      host SPI data in
``spi_miso``         out    1      host SPI data out, driven while ``spi_cs_n`` is low
``host_irq_n``       out    1      interrupt to the host, low active
``rgmii_rxc``        in     8      receive clock per PHY, 125 MHz
``rgmii_rx_ctl``     in     8      RX_DV on the rising edge, RX_DV xor RX_ER on the falling
``rgmii_rxd``        in     8x4    receive data, low nibble on the rising edge
``rgmii_txc``        out    8      transmit clock per PHY, 125 MHz
``rgmii_tx_ctl``     out    8      TX_EN on the rising edge, TX_EN xor TX_ER on the falling
``rgmii_txd``        out    8x4    transmit data, low nibble on the rising edge
``phy_reset_n``      out    8      PHY reset, low active
``phy_irq_n``        in     8      PHY interrupt, low active
``mdc``              out    2      MDIO clock per side (0 left, 1 right), 2.5 MHz
``mdio``             inout  2      MDIO data per side
===================  =====  =====  ====================================================

The SystemVerilog port types are ``logic [7:0]`` for the per-PHY single pins,
``logic [7:0][3:0]`` for ``rgmii_rxd`` and ``rgmii_txd``, and ``logic [1:0]``
for ``mdc`` and ``mdio``.

Host protocol
-------------

The management controller reaches a register space of 32-bit words over SPI
mode 0, most significant bit first. SCK must stay at or below 6.25 MHz because
the 25 MHz management clock samples it. Each access is framed by
``spi_cs_n`` low.

========  ======================  ==========================================
Byte      MOSI                    MISO
========  ======================  ==========================================
0         command: 0x02 write,    status byte
          0x03 read
1, 2      register address,
          high byte first
3 to 6    write: data
3         read: turnaround
4 to 7    read: data
========  ======================  ==========================================

Status byte:

=====  ==============================================================
Bit    Meaning
=====  ==============================================================
7      core ready: the core is out of reset and its free list is built
6      refused: an access was refused since ``STATUS`` was last read
5      PLL locked
4      0
3:0    0101
=====  ==============================================================

Registers at 0x0000 to 0x00FF live in the management domain and are always
served. Registers from 0x1000 up live in the core. An access to them while the
core is not ready is refused: a write is discarded, a read returns zero, and
the refused flag and ``REFUSED_COUNT`` are set.

Management registers
--------------------

=======  ===============  ====  ====================================================
Address  Name             Type  Fields
=======  ===============  ====  ====================================================
0x0000   ID               R     0x57435042
0x0001   STATUS           R     [0] PLL locked, [1] core ready, [2] refused (cleared
                                by this read)
0x0002   CONTROL          RW    [0] core soft reset, held while 1; [15:8] PHY reset
                                per port, 1 drives ``phy_reset_n`` low; reset 0
0x0003   PHY_IRQ          R     [7:0] PHY interrupt inputs, 1 = asserted
0x0004   IRQ_ENABLE       RW    [7:0] PHY interrupts passed to ``host_irq_n``
0x0005   REFUSED_COUNT    R     refused accesses since the board reset
0x0010   MDIO_COMMAND     W     [31] side (0 left, 1 right), [30] 1 read, 0 write,
                                [25:21] PHY address, [20:16] register, [15:0] data
0x0011   MDIO_STATUS      R     [31] busy, [15:0] read data
=======  ===============  ====  ====================================================

Core registers
--------------

=============  ==================  ====  ==============================================
Address        Name                Type  Fields
=============  ==================  ====  ==============================================
0x1000         CORE_STATUS         R     [0] free list built, [1] table valid,
                                         [2] active bank, [15:8] receive clock lost
0x1001         FREE_COUNT          R     [11:0] chunks in the free FIFO
0x1002         RESERVED_COUNT      R     [11:0] chunks reserved by open frames
0x1003         QUEUE_FRACTION      RW    [3:0] queue limit, sixteenths of the free
                                         chunks; reset 8
0x1004         BANK_CONTROL        RW    write [31] activate, [0] bank; read [0] active
                                         bank, [1] table valid
0x1005         BANK_IN_FLIGHT      R     [15:0] frames in flight on bank 0, [31:16]
                                         on bank 1
0x1006         ENDPOINT_COUNT_0    RW    [10:0] endpoints in use in bank 0
0x1007         ENDPOINT_COUNT_1    RW    [10:0] endpoints in use in bank 1
0x1008         STAGE_LOW           RW    staged entry bits 31:0
0x1009         STAGE_HIGH          RW    staged entry bits 63:32
0x100A         TABLE_WRITE         W     [31:30] table (0 endpoint, 1 next hop,
                                         2 DSCP), [16] bank, [9:0] index
0x100B         PORT_CONTROL        RW    [7:0] receive reset per port, held while 1
0x100C         ECC_INJECT          RW    [31] armed, cleared when used; [30] two bits;
                                         [18:16] port; [15:8] second bit;
                                         [7:0] first bit
0x1010 + 2p    PORT_MAC_LOW p      RW    port p address bits 31:0
0x1011 + 2p    PORT_MAC_HIGH p     RW    [15:0] port p address bits 47:32
0x4000 + 2n    COUNTER_LOW n       R     bits 31:0; latches all 64 bits of counter n
0x4001 + 2n    COUNTER_HIGH n      R     bits 63:32 of the value latched last
=============  ==================  ====  ==============================================

A MAC address a:b:c:d:e:f has ``a`` in bits 47:40.

Table entries
-------------

A ``TABLE_WRITE`` writes the 64 staged bits into one entry of one bank in a
single cycle.

==========  ===============================================================
Table       Staged bits
==========  ===============================================================
endpoint    [31:0] first address of the range, [39:32] next-hop index,
            [40] 1 = routed, 0 = no route
next hop    [47:0] next-hop MAC address, [50:48] egress port, [51] valid
DSCP        [0] 1 = high class
==========  ===============================================================

A lookup of address ``a`` in bank ``b`` finds the last endpoint ``i`` below
``ENDPOINT_COUNT_b`` whose first address is at most ``a``. The endpoints of a
bank must be written in strictly increasing order of first address.
