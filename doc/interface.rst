Interface
=========

Top-level ports
---------------

The top level is ``router_top``. Pins, banks and I/O standards are in the pin
table at the end of this note. The PHYs run in RGMII-ID mode and add the 2 ns clock delay in both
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
``rgmii_tx_ctl``     out    8      TX_EN on the rising edge, TX_EN xor TX_ER on the falling.
                                   TX_ER is never asserted. A bad frame ends with an
                                   inverted FCS.
``rgmii_txd``        out    8x4    transmit data, low nibble on the rising edge
``phy_reset_n``      out    8      PHY reset, low active
``phy_irq_n``        in     8      PHY interrupt, low active
``mdc``              out    2      MDIO clock per side (0 left, 1 right), 2.27 MHz
``mdio``             inout  2      MDIO data per side
===================  =====  =====  ====================================================

The SystemVerilog port types are ``logic [7:0]`` for the per-PHY single pins,
``logic [7:0][3:0]`` for ``rgmii_rxd`` and ``rgmii_txd``, and ``logic [1:0]``
for ``mdc`` and ``mdio``.

Transmit pins in a reset
------------------------

Every core reset (board reset, PLL unlock or ``CONTROL`` bit 0) resets the
transmit MACs too. Each MAC acts on it at the second ``rgmii_txc`` edge after
the reset asserts and ends the frame on its pins by how far the frame has got:

* In the preamble, TX_CTL falls before the SFD, so the PHY passes on no frame.
* After the SFD, four bytes of FCS over the data bytes sent so far follow,
  inverted.
* In the FCS of a good frame, the FCS bytes still to go are sent inverted.
* A frame whose FCS was chosen in full before the MAC acted leaves whole.

The frame therefore leaves with a good FCS only when it is whole, and its
ending has no counter. The rules behind it are in *Specification*,
*Transmit endings*. After the ending TX_CTL stays low until the reset is
released.

A PLL unlock or a board reset stops ``rgmii_txc``, and TX_CTL and TXD hold
their values until it runs again, so TX_CTL can stay high in mid-frame with no
clock. The ending above comes after the clock returns. An unlock can leave a
last ``rgmii_txc`` pulse shorter than the PHY's clock delay, and the byte sent
with it may then be missed or sampled wrongly by the PHY, which spoils that
frame's FCS.

Host protocol
-------------

The management controller reaches a register space of 32-bit words over SPI
mode 0, most significant bit first. SCK must stay at or below 6.25 MHz because
the 25 MHz management clock samples it. Each access is framed by
``spi_cs_n`` low.

=============  ===================================  ==================================
Byte           MOSI                                 MISO
=============  ===================================  ==================================
0              command: 0x02 write, 0x03 read       status byte
1, 2           register address, high byte first    0
3 to 6, write  data, most significant byte first    0
3, read        turnaround, ignored                  0
4 to 7, read   ignored                              data, most significant byte first
=============  ===================================  ==================================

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

The status byte is sampled when ``spi_cs_n`` falls, before the access is
decided, so a refusal shows in the status byte of a later transaction and in
``STATUS``. The refused flag stays set until ``STATUS`` is read.
``REFUSED_COUNT`` wraps at 2^32.

A write is performed after its last data bit, and a read is issued after its
last address bit. A transaction that ends early does no more than it has
issued: a write with fewer than 32 data bits is discarded, and a read already
issued completes in the core (a ``COUNTER_LOW`` read still latches) but its
data is lost. Bytes after the last data byte are ignored and read as zero. A
command other than 0x02 and 0x03 makes the rest of the transaction ignored.
Addresses that no register uses read zero and ignore writes, and they are
refused like core registers when they lie at 0x1000 or above. Writes to R
registers are ignored, and W registers read zero.

Window bursts
~~~~~~~~~~~~~

A read or write whose address lies in ``PUNT_WINDOW`` (0x1400 to 0x15FF) or
``INJECT_WINDOW`` (0x1800 to 0x1BFF) goes on for as long as ``spi_cs_n``
stays low. Every further 4 bytes move the next word, at the address one
higher:

============================  ===================================  ================================
Byte                          MOSI                                 MISO
============================  ===================================  ================================
0                             command: 0x02 write, 0x03 read       status byte
1, 2                          address a, high byte first           0
3 + 4n to 6 + 4n, write       word n for address a + n             0
3, read                       turnaround, ignored                  0
4 + 4n to 7 + 4n, read        ignored                              word n from address a + n
============================  ===================================  ================================

A read burst issues the read of word n + 1 on the first bit of word n, so
every read after the first has 31 bits, 4.96 us at 6.25 MHz, to cross into the
core and back against the 497.6 ns of *SPI timing*. Word 1 is issued 1.44 us
after word 0, and only the first word needs the turnaround byte. A write
burst performs each word after its last data bit, like a single write. Each
word is a core access of its own, decided when it is issued and refused like
any other while the core is not ready. Refusals count per burst word: a
refused write burst of N words adds N to ``REFUSED_COUNT``, and a refused read
burst of N words adds N + 1, because the read of the word after the last has
already been issued, unless the burst reaches the window's end. A burst that
ends inside a word discards a write's partial word and loses a read's issued
word. A burst stops at the last word of its window (0x15FF or 0x1BFF). Bytes after that
word, like the bytes after the data of any other access, are ignored and read
as zero.

Interrupt
~~~~~~~~~

``host_irq_n`` is low while a PHY interrupt enabled in ``IRQ_ENABLE`` is
asserted, or while a punted frame is visible and bit 8 of ``PUNT_CONTROL`` is
set. The pin follows a ``phy_irq_n`` change within 160 ns, four management
cycles for the two synchronizer flops, the output register and a sample
missed at the synchronizer. A write of ``IRQ_ENABLE`` reaches the pin within
240 ns of the last rising SCK edge of the write, six management cycles for
the two SCK synchronizer flops, the command register, the enable register,
the output register and a missed sample. The punt level is a core flop,
which ``host_bus`` takes into the management domain through ``sync_bit`` and
the output register, so the pin follows it within four management cycles
(160 ns). A release reaches the core about 0.2 us after its last data bit, so the line can still be low
for a moment after the transaction, and it may rise for a few cycles between
two frames while the next header word is loaded. The host therefore learns
from ``PUNT_HEAD``, not from the line, whether another frame waits. The punt
part is masked while the core is not ready, and the whole line is high during
the board reset.

SPI timing
----------

The management domain samples ``spi_sck``, ``spi_cs_n`` and ``spi_mosi``
through two-flop synchronizers at 25 MHz. SCK is low whenever ``spi_cs_n``
changes. Data is sampled on the rising SCK edge. The slave drives the next
MISO bit after it has seen the rising edge that samples the previous bit,
which takes two synchronizer samples and one cycle of the output register,
more than 80 ns and at most 120 ns plus 8 ns of output delay.

=============================================  ==================================
Parameter                                      Value
=============================================  ==================================
SCK frequency                                  at most 6.25 MHz
SCK high, SCK low                              at least 80 ns each
``spi_cs_n`` low to the first rising SCK edge  at least 200 ns
last rising SCK edge to ``spi_cs_n`` high      at least 200 ns
``spi_cs_n`` high between transactions         at least 200 ns
MOSI stable around each rising SCK edge        from 40 ns before to 40 ns after
MISO change after a rising SCK edge            more than 80 ns, at most 128 ns
MISO driven after ``spi_cs_n`` low             within 128 ns
MISO released after ``spi_cs_n`` high          within 128 ns
=============================================  ==================================

Two limits set the 6.25 MHz. An SCK level must last two samples, 80 ns, to be
seen for certain, and the host samples a MISO bit at the rising edge after the
one that launched it, which must come after the 128 ns the slave needs. A
160 ns period leaves the host 32 ns of setup, less board delay. A host that
changes MOSI on the falling edge meets the MOSI window at any legal SCK rate.

A read of a core register crosses into the core and back with a four-phase
handshake. Counted from the rising SCK edge of the last address bit:

==============================================================  ========
Step                                                            ns
==============================================================  ========
edge seen and request issued, 3 management cycles               120.0
request synchronized into the core, 3 core cycles               38.4
register or counter read, up to 14 core cycles                  179.2
acknowledge synchronized into the management domain, 3 cycles   120.0
data loaded into the shift register                             40.0
total                                                           497.6
==============================================================  ========

A counter read takes 8 core cycles from the request to the acknowledge, and
6 more when the scan has just taken the same counter, because the read waits
until that drain is written. The first data bit goes out after the rising edge
of the last turnaround bit, 8 x 160 = 1280 ns after the last address bit at
6.25 MHz, so a read has more than 780 ns of margin. Without the turnaround byte the first data bit would be
due 160 ns after the last address bit, before any core read could return.
Management registers need no crossing. A write takes effect in the core within
the same budget, and the next access cannot reach the core for three bytes
(3.84 us), so every access sees the writes before it.

Management registers
--------------------

=========  ===============  ====  ====================================================
Address    Name             Type  Fields
=========  ===============  ====  ====================================================
0x0000     ID               R     0x57435042
0x0001     STATUS           R     [0] PLL locked, [1] core ready, [2] refused (cleared
                                  by this read)
0x0002     CONTROL          RW    [0] core soft reset, held while 1; [15:8] PHY reset
                                  per port, 1 drives ``phy_reset_n`` low; reset 0
0x0003     PHY_IRQ          R     [7:0] PHY interrupt inputs, 1 = asserted
0x0004     IRQ_ENABLE       RW    [7:0] PHY interrupts passed to ``host_irq_n``
0x0005     REFUSED_COUNT    R     refused accesses and burst words since the board
                                  reset
0x0010     MDIO_COMMAND     W     [31] side (0 left, 1 right), [30] 1 read, 0 write,
                                  [25:21] PHY address, [20:16] register, [15:0] data
0x0011     MDIO_STATUS      R     [31] busy, [15:0] read data
0x0020+p   RX_DELAY p       RW    write [6:0] requested taps, 127 taken as 126;
                                  read [6:0] requested, [14:8] applied, [31] busy;
                                  reset ``RX_DATA_DELAY_TAPS``
=========  ===============  ====  ====================================================

Receive delay
-------------

RXD and RX_CTL of port p pass a DELAYF each before their IDDRX1F, and
``RX_DELAY`` p sets the delay of all five in taps of about 25 ps. A write
changes only the requested count. The management domain then moves the five
cells together until the applied count equals the requested one, and busy
stays set until then. Bits of a write above [6:0] are ignored, and a request
of 127 is taken as 126, so a write of 127 reads back 126. A DELAYF that
reaches tap 127 raises CFLAG and ignores every further step until it is
loaded again (I/O timing note, *DELAYF control*).

The cells are only ever stepped up:

* a request above the applied count is reached by single steps up, one tap
  every four management cycles (160 ns),
* a request below the applied count first loads 0 taps into the port's cells
  through the port's own LOADN, which takes four cycles, and then steps up
  from 0.

A move up by n taps therefore takes n x 160 ns, 20.2 us from 0 to 126, and a
move down to n takes (n + 1) x 160 ns and passes through 0 taps on the way.
The eight ports move independently. A write while a port moves sets a new
target. The step or load under way finishes first, and the port then goes on
up, or loads and climbs again if the new count is below the applied one.

The register belongs to the management domain. It is served in every state
of the core, including a core reset and a PLL unlock, and keeps its value
through them. The board reset loads 0 taps into every cell, clears the
applied count and returns the requested count to ``RX_DATA_DELAY_TAPS``
(58 on grade 8, 67 on grade 7). After the reset every port climbs to that
count, which takes 9.3 us on grade 8 and 10.8 us on grade 7, and reads busy
until it gets there.

Frames that arrive while their port's delay moves may be captured wrongly.
They are lost or end with a bad FCS, as a runt, with ``STATUS_PHY_ERROR`` or
as a preamble or SFD error, and are counted like any other bad frame. Note
that a move down passes through 0 taps, which lies outside the capture
window on most boards, so every frame of the port can be lost during it. The
delay of a port never changes while its register reads idle.

Finding the window on a board
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link partner sends a steady stream of frames with good FCS at line rate
while the host sweeps one port at a time, from 0 upwards, so that every move
is a single step up:

#. Write ``RX_DELAY`` p and read it until busy is clear.
#. Wait at least 16 us. A frame that was arriving during the step ends at
   most one maximum frame time (1522 bytes with preamble and SFD, 12.3 us)
   after it, and its count reaches the counter bank within one scan round
   of 274 cycles (3.51 us) and the pipeline.
#. Read ``CNT_RX_FRAMES``, ``CNT_RX_FCS``, ``CNT_RX_PHY_ERROR``,
   ``CNT_RX_RUNT``, ``CNT_RX_GIANT``, ``CNT_RX_PREAMBLE_ERROR`` and
   ``CNT_RX_SFD_ERROR`` of the port, wait 1 ms, and read them again.
#. The good frames of the step are the growth of ``CNT_RX_FRAMES`` less the
   growth of ``CNT_RX_FCS``, ``CNT_RX_PHY_ERROR``, ``CNT_RX_RUNT`` and
   ``CNT_RX_GIANT``. A tap is clean when it has at least 80 good frames and
   none of the six error counts grew. A tap with fewer good frames is
   measured again, because a tap that saw no frames would otherwise look
   clean. At line rate 1 ms holds 81 frames of 1518 bytes or 1488 of
   64 bytes.
#. Write the middle of the longest clean range. Its width, in taps, is the
   capture window left after the board and device skews.

The wait in step 2 keeps a frame damaged by the step out of both readings,
so it is charged neither to the tap before nor to the tap being measured.
A clean range that touches 0 or 126 means that the window lies partly
outside the delay range, and its middle is then not the centre of the
window. A clean range narrower than 29 taps on grade 8 or 34 taps on grade 7
leaves less than the assumed drift of the delays in service on one side
(I/O timing note, *Drift after the sweep*), and the port must be reported.
The setting holds at the temperature and supply of the sweep, and a sweep
at commissioning does not remove the drift that follows it.

Core registers
--------------

=============  ==================  =======  ==================================================
Address        Name                Type     Fields
=============  ==================  =======  ==================================================
0x1000         CORE_STATUS         R        [0] free list built, [1] table valid,
                                            [2] active bank, [15:8] receive clock lost,
                                            set at the loss and clear once the clock
                                            has run again for 1024 core cycles
0x1001         FREE_COUNT          R        [11:0] chunks in the free FIFO
0x1002         RESERVED_COUNT      R        [11:0] chunks reserved by open frames
0x1003         QUEUE_FRACTION      RW       [3:0] queue limit, sixteenths of the free
                                            chunks; reset 8
0x1004         BANK_CONTROL        RW       write [31] activate, [0] bank; read [0] active
                                            bank, [1] table valid
0x1005         BANK_IN_FLIGHT      R        [15:0] frames in flight on bank 0, [31:16]
                                            on bank 1
0x1006         ENDPOINT_COUNT_0    RW       [10:0] endpoints in use in bank 0
0x1007         ENDPOINT_COUNT_1    RW       [10:0] endpoints in use in bank 1
0x1008         STAGE_LOW           RW       staged entry bits 31:0
0x1009         STAGE_HIGH          RW       staged entry bits 63:32
0x100A         TABLE_WRITE         W        [31:30] table (0 endpoint, 1 next hop,
                                            2 DSCP), [16] bank, [9:0] index
0x100B         PORT_CONTROL        RW       [7:0] receive reset per port, held while 1
0x100C         ECC_INJECT          RW       [31] armed, cleared when used; [30] two bits;
                                            [18:16] port; [15:8] second bit;
                                            [7:0] first bit
0x1010 + 2p    PORT_MAC_LOW p      RW       port p address bits 31:0
0x1011 + 2p    PORT_MAC_HIGH p     RW       [15:0] port p address bits 47:32
0x1020         PUNT_CONTROL        RW       [4:0] punt reason enables, bit r for reason r;
                                            [8] punt interrupt enable; reset 0
0x1021         HOST_PATH_STATUS    R, W1C   [0] core reset seen, set by every core reset,
                                            cleared by writing 1; [1] a punted frame is
                                            visible; [2] the last inject descriptor was
                                            refused, cleared when one is accepted
0x1022         PUNT_HEAD           R        header word of the oldest visible frame: [10:0]
                                            length with FCS, [14:12] ingress port, [18:16]
                                            reason, [31] 1; 0 when no frame is visible
0x1023         PUNT_RELEASE        W        any value releases the oldest visible frame
0x1024         INJECT_ROOM         R        [10:0] free inject ring words, 0 to 1024;
                                            [18:16] descriptors waiting, 0 to 4
0x1025         INJECT_DESCRIPTOR   W        [10:0] frame length without FCS, [14:12] egress
                                            port, [16] 1 = high class
0x1030 + 2r    POLICER_RATE r      RW       [23:0] tokens per 1024 core cycles, 8 integer
                                            and 16 fraction bits, reason r = 0 to 4
0x1031 + 2r    POLICER_BURST r     RW       [15:0] bucket ceiling in tokens
0x1400 + i     PUNT_WINDOW         R        i = 0 to 511: word i of the oldest visible frame
0x1800 + i     INJECT_WINDOW       W        i = 0 to 1023: word i of the frame being
                                            written, discarded from i = 380 on
0x4000 + 2n    COUNTER_LOW n       R        bits 31:0; latches all 64 bits of counter n
0x4001 + 2n    COUNTER_HIGH n      R        bits 63:32 of the value latched last
=============  ==================  =======  ==================================================

A MAC address a:b:c:d:e:f has ``a`` in bits 47:40. The punt reason codes
are those of the specification (*Forwarding decision*): 0 ARP, 1 link-local
multicast, 2 local, 3 TTL and 4 no route. A token of ``POLICER_RATE`` and
``POLICER_BURST`` is a byte of punt ring room for reasons 1 to 4 and a frame
for ARP. The use of
the host path registers is given under *Host packet path for the driver*.

Table entries
-------------

A ``TABLE_WRITE`` writes the 64 staged bits into one entry of one bank in a
single cycle.

==========  ===============================================================
Table       Staged bits
==========  ===============================================================
endpoint    [31:0] first address of the range, [39:32] next-hop index,
            [40] 1 = routed, 0 = no route
next hop    [47:0] next-hop MAC address, [50:48] egress port, [51] valid,
            [52] host, the router's own address (punted as local)
DSCP        [0] 1 = high class
==========  ===============================================================

A lookup of address ``a`` in bank ``b`` finds the last endpoint ``i`` below
``ENDPOINT_COUNT_b`` whose first address is at most ``a``. The endpoints of a
bank must be written in strictly increasing order of first address. The frame
has no route if there is no such endpoint, if its bit 40 is clear, or if its
next hop is not valid. It has a host route if the next hop is valid and has
bit 52 set, and the egress port of such a next hop is not used. An
``ENDPOINT_COUNT`` above 1024 acts as 1024.

``TABLE_WRITE`` uses index bits 9:0 for endpoints, bits 7:0 for next hops and
bits 5:0 for the DSCP map, and ignores the other index bits. Table code 3
writes nothing. Staged bits that a table does not use are ignored.

Register reset values
---------------------

The management registers are reset by the board reset alone, so a core reset
leaves them as they are. The core registers are reset by every core reset
(board reset, PLL unlock or ``CONTROL`` bit 0), and are read only once the
core is ready. The contents of the forwarding tables and of the next-hop MAC
table are never reset. The counters are cleared while the free list is
rebuilt after every core reset.

===============================  ========  ====================================================
Register                         Reset by  Value after reset
===============================  ========  ====================================================
``ID``                           none      0x57435042
``STATUS``                       board     [2] 0, [1] and [0] follow the core and the PLL
``CONTROL``                      board     0
``PHY_IRQ``                      none      the inputs
``IRQ_ENABLE``                   board     0
``REFUSED_COUNT``                board     0
``MDIO_STATUS``                  board     0
``RX_DELAY`` p                   board     requested ``RX_DATA_DELAY_TAPS``, applied 0, busy 1
``CORE_STATUS``                  core      [0] 1 once ready, [1] 0, [2] 0, [15:8] as detected
``FREE_COUNT``                   core      3072 once ready
``RESERVED_COUNT``               core      0
``QUEUE_FRACTION``               core      8
``BANK_CONTROL``                 core      active bank 0, table valid 0
``BANK_IN_FLIGHT``               core      0
``ENDPOINT_COUNT_0``, ``_1``     core      0
``STAGE_LOW``, ``STAGE_HIGH``    core      0
``PORT_CONTROL``                 core      0
``ECC_INJECT``                   core      0
``PORT_MAC_LOW``, ``_HIGH``      core      0
``PUNT_CONTROL``                 core      0
``HOST_PATH_STATUS``             core      [0] 1, [1] 0, [2] 0
``PUNT_HEAD``                    core      0, the punt ring is empty
``INJECT_ROOM``                  core      1024 words, no descriptor waiting
``POLICER_RATE``, ``_BURST``     core      0, and every bucket empty
``PUNT_WINDOW``                  core      every word reads 0
counters and the latch           core      0
===============================  ========  ====================================================

Counters
--------

Counter N is read at ``COUNTER_LOW`` 0x4000 + 2N and ``COUNTER_HIGH``
0x4001 + 2N. Counter n of port p is N = 32p + n, so ``CNT_TX_FRAMES`` of port
3 is N = 119, at 0x40EE and 0x40EF. The global counters follow at 256 to
273, and ``CNT_INJECTED`` of egress port p is N = 258 + p. Every counter has
64 bits and wraps. Numbers above 273 read zero. A frame that a transmit reset ends has no counter,
because the transmit domain is reset only with the core and a core reset clears
every counter. A descriptor that meets a full class queue has no counter of its
own either. The chunk limit keeps every class queue below full, and the guard
that remains counts in ``CNT_DROP_QUEUE_LIMIT``. Frames ended with
``STATUS_START_IN_FRAME`` and frames with a bad status discarded before their
first byte have no counter, because neither can occur at the top level.
``CNT_DROP_NO_BUFFER`` cannot count while ``QUEUE_FRACTION`` is 2 or less.
Above that the queue limit does not rule a refusal out, no schedule tried without the
host path has made one, and the counter is kept as a guard (specification,
*Refusal at admission*). The rules behind each counter are in the specification.

=======  ==========================  =======  ==================================================================
Number   Name                        Port     Counts
=======  ==========================  =======  ==================================================================
0        ``CNT_RX_FRAMES``           ingress  frames whose end the writer saw, any status
1        ``CNT_RX_BYTES``            ingress  bytes of those frames, FCS included, at most 1522 each
2        ``CNT_RX_FCS``              ingress  frames ended with ``STATUS_FCS``
3        ``CNT_RX_PHY_ERROR``        ingress  frames ended with ``STATUS_PHY_ERROR``
4        ``CNT_RX_RUNT``             ingress  frames ended with ``STATUS_RUNT``
5        ``CNT_RX_GIANT``            ingress  frames ended with ``STATUS_GIANT``
6        ``CNT_RX_OVERFLOW``         ingress  frames ended with ``STATUS_OVERFLOW``, and frames not written
7        ``CNT_RX_ABORT``            ingress  frames ended with ``STATUS_ABORT``
8        ``CNT_RX_CLOCK_LOSS``       ingress  receive clock declared lost
9        ``CNT_PUNTED``              ingress  frames made visible in the punt ring
10       ``CNT_DROP_NO_BUFFER``      ingress  frames refused at admission
11       ``CNT_DROP_DA``             ingress  destination address is not the port's
12       ``CNT_DROP_NOT_IPV4``       ingress  EtherType is not 0x0800
13       ``CNT_DROP_HEADER``         ingress  IPv4 version, IHL or total length wrong
14       ``CNT_DROP_CHECKSUM``       ingress  IPv4 header checksum wrong
15       ``CNT_DROP_TTL``            ingress  TTL 0 or 1
16       ``CNT_DROP_DEST``           ingress  destination address 0.0.0.0 or not unicast
17       ``CNT_DROP_NO_ROUTE``       ingress  no route or next hop not valid
18       ``CNT_DROP_NO_TABLE``       ingress  no bank active
19       ``CNT_DROP_SHORT``          ingress  frame ended before its header
20       ``CNT_FORWARDED``           ingress  descriptors sent by the engine
21       ``CNT_DROP_QUEUE_LIMIT``    egress   port over its chunk limit, or class queue full
22       ``CNT_PUNT_POLICED``        ingress  punts over the policer of their reason
23       ``CNT_TX_FRAMES``           egress   frames sent with a good FCS
24       ``CNT_TX_BYTES``            egress   bytes of those frames, FCS included
25       ``CNT_TX_UNDERRUN``         egress   frames ended by a TX FIFO underrun
26       ``CNT_TX_BAD_ENDED``        egress   frames with a bad status ended with an inverted FCS
27       ``CNT_PUNT_FULL``           ingress  punts that found no punt queue place or no ring room
28       ``CNT_TX_ECC``              egress   frames ended or discarded for an uncorrectable word
29       ``CNT_RX_PREAMBLE_ERROR``   ingress  bursts given up before their SFD, see below
30       ``CNT_RX_SFD_ERROR``        ingress  bursts that ended without an SFD, see below
31       ``CNT_PUNT_WITHDRAWN``      ingress  punted frames withdrawn for a bad status or an uncorrectable word
256      ``CNT_ECC_CORRECTED``       global   buffer words read with a corrected lane
257      ``CNT_ECC_UNCORRECTABLE``   global   buffer words read with an uncorrectable lane
258 + p  ``CNT_INJECTED``            egress   raw descriptors of egress port p taken by the crossbar
266 + p  ``CNT_INJECT_REFUSED``      egress   inject descriptors for egress port p that were refused
=======  ==========================  =======  ==================================================================

Preamble and SFD errors
~~~~~~~~~~~~~~~~~~~~~~~

The receive MAC hunts for the SFD from the first cycle with RX_DV low after
the previous burst. Each receive cycle gives one byte, RX_DV and RX_ER (the
falling-edge RX_CTL xor the rising-edge one). In the hunt:

* a cycle with RX_DV low waits,
* a cycle with RX_DV high, RX_ER low and byte 0x55 is a preamble byte,
* a cycle with RX_DV high, RX_ER low and byte 0xD5 is the SFD, and the frame
  starts with the next byte,
* any other cycle with RX_DV high (RX_ER high, whatever the byte, or a byte
  that is neither 0x55 nor 0xD5) gives the burst up. It counts once in
  ``CNT_RX_PREAMBLE_ERROR``, and the MAC waits for RX_DV low.

A cycle with RX_DV low that follows a preamble byte in the hunt counts once
in ``CNT_RX_SFD_ERROR``. A burst therefore counts at most once in the two,
an SFD with no preamble before it starts a frame, and RX_DV low with RX_ER
high (false carrier) is a wait. A burst that was already on the line when
the port left a receive reset or the FIFO became active is skipped up to
RX_DV low and not counted. A stream shifted by one nibble reads the byte
that holds the SFD nibble as 0x?D and counts as a preamble error. The two
counts can grow by one every second receive cycle, and a burst that is
counted here writes nothing into the RX FIFO, so it is in no other counter.

Host packet path for the driver
-------------------------------

The rules behind this section are in the specification (*Forwarding
decision*, *Host packet path*).

Setting up
~~~~~~~~~~

After every core reset, once the status byte shows core ready:

#. Load the tables as before, with a /32 host route for each of the router's
   own addresses whose next hop has bit 52 set.
#. Write ``POLICER_RATE`` r and ``POLICER_BURST`` r for every reason in use,
   keeping the rates within the SPI read rate (specification, *Policers*). An
   IPv4 punt is charged 1552 bytes when it is decided and gets back what its
   record does not use when its copy ends, so a byte reason needs a burst of
   at least 1552. An ARP punt is charged one frame.
#. Write ``PUNT_CONTROL`` with the reasons and, for the interrupt, bit 8.
#. Write 1 to bit 0 of ``HOST_PATH_STATUS``. Injects are refused until then.

Reading a punted frame
~~~~~~~~~~~~~~~~~~~~~~

#. When ``host_irq_n`` is low, or when polling, read ``PUNT_HEAD``. With bit
   31 clear no frame is visible.
#. Take the length L from bits 10:0 and read the ceil(L / 4) words of the
   frame from ``PUNT_WINDOW`` (0x1400) in one burst. Word i holds bytes 4i to
   4i + 3, the first in bits 31:24, and the last four bytes of the frame are
   its FCS. Bytes past L read zero.
#. Write any value to ``PUNT_RELEASE``.

A frame stays in the ring until it is released, so a read that is cut short
can be repeated. Release once per frame read, because a second release
drops the next frame unread. The frames come oldest first, in the order in
which their copies ended, which keeps the arrival order of each ingress port.
Only good frames of 64 to 1522 bytes are shown. An ARP frame to the
broadcast address or to ``PORT_MAC`` is punted whenever its target address
is a router address, request or reply, because the opcode, hardware type and
protocol type are not checked, so the host checks them itself. An ARP frame
to any other address is dropped as a frame that is not IPv4.

Injecting a frame
~~~~~~~~~~~~~~~~~

#. Read ``INJECT_ROOM``. The frame of L bytes needs ceil(L / 4) free words,
   and bits 18:16 must be below 4.
#. Write the frame without its FCS, 60 to 1518 bytes, padded by the host when
   shorter, in one burst from ``INJECT_WINDOW`` (0x1800). Word i holds bytes
   4i to 4i + 3, the first in bits 31:24. Each window write of word 0 starts
   the frame's words again. The descriptor is refused unless the writes since
   then were words 0, 1, 2 and on in order, up to at least ceil(L / 4) - 1,
   with none discarded and no descriptor or core reset between.
#. Write ``INJECT_DESCRIPTOR`` with L, the egress port and the class.
#. Read ``HOST_PATH_STATUS``. Bit 2 shows the result of the last descriptor
   written: set when it was refused, clear when it was accepted. Reads do not
   change it.

The frame leaves exactly as written, with its FCS appended, so the host sets
both addresses and every checksum of the frame itself. An accepted frame can
still be dropped at the egress queue limit or end with an inverted FCS on an
uncorrectable buffer word (``CNT_TX_ECC``). A drop at the queue limit shows
only in ``CNT_DROP_QUEUE_LIMIT`` of the egress port, which forwarded frames
share. Frames
injected for one egress port and class leave in the order of their
descriptors.

Status and counters
~~~~~~~~~~~~~~~~~~~

==================================  ===========================================================
Source                              Tells the host
==================================  ===========================================================
``HOST_PATH_STATUS`` bit 0          a core reset came since the host last cleared the bit
``HOST_PATH_STATUS`` bit 1          a punted frame is visible
``HOST_PATH_STATUS`` bit 2          the last descriptor written was refused
``INJECT_ROOM``                     room in the inject ring and descriptors not yet copied
``CNT_PUNTED`` p                    frames of ingress port p that reached the ring
``CNT_PUNT_POLICED`` p              punts of port p over their policer
``CNT_PUNT_FULL`` p                 punts of port p lost for queue places or ring room
``CNT_PUNT_WITHDRAWN`` p            punts of port p that ended bad in the copy
``CNT_INJECTED`` p                  injects handed to egress port p
``CNT_INJECT_REFUSED`` p            refused descriptors for egress port p
==================================  ===========================================================

``CNT_PUNT_FULL`` growing while the host keeps up means that the bursts are
larger than the ring, and while it does not, that the host reads too slowly.

Resets
~~~~~~

===========================  ===========================================  ==========================================
Reset                        The driver sees                              The driver does
===========================  ===========================================  ==========================================
core (``CONTROL`` bit 0,     refused accesses until core ready, then      sets up again and clears bit 0, then
PLL unlock)                  ``HOST_PATH_STATUS`` bit 0 set, both rings   injects again any frame it still wants
                             empty, ``PUNT_CONTROL`` and the policers 0,  sent, since one accepted before the
                             counters 0                                   reset may or may not have left
receive reset or clock loss  the frame of that port in the copy is        nothing
of port p                    withdrawn and counted
board                        as a core reset, with the management         sets up the management registers too
                             registers at their reset values
===========================  ===========================================  ==========================================

Frames that were visible in the ring, or committed for inject and not yet
sent, are lost in a core reset, and an injected frame on the wire ends with
an inverted FCS. The management domain is reset only with the board.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Resource
     - Requests
     - Outcome
   * - Table copy port
     - Host ``TABLE_WRITE`` and an engine read in one cycle
     - The write takes the cycle on port A of every copy. The engine on port A loses the cycle and the engine on port B is held for it, so no port reads an address written on the other. The lookup goes on a cycle later, within its budget.
   * - Active bank
     - ``BANK_CONTROL`` activation while a frame's lookup is in progress
     - The frame keeps the bank it latched when its lookup started. Lookups that start after the activation use the new bank.
   * - Endpoint, next-hop or DSCP entry, ``ENDPOINT_COUNT``
     - Host write to a bank whose ``BANK_IN_FLIGHT`` count is not zero, which is the active bank or the old bank before its count has reached zero
     - The host's error. Each read of the entry returns the old or the new entry whole, and the engine's read and the egress MAC read of one frame may differ. A write to the inactive bank with a zero count is seen by no frame.
   * - Next-hop MAC table
     - Host write and an egress MAC read in one cycle
     - The write goes first and every MAC read waits that cycle.
   * - Counter
     - Event update and a host read of ``COUNTER_LOW``
     - The read takes one slot of the counter scan, which waits a cycle, and events wait in the counter's accumulator. The read returns every change drained before it and none after, at most one scan round (274 cycles, 3.51 us) behind the events, and all 64 bits are latched together.
   * - Counter latch
     - ``COUNTER_LOW`` of one counter, then ``COUNTER_HIGH`` of another
     - ``COUNTER_HIGH`` returns bits 63:32 of the value latched last, whatever its address.
   * - Counter
     - Two events for one counter in one cycle (``CNT_RX_OVERFLOW`` from the MAC and the writer, ``CNT_TX_ECC`` from the egress and the transmit outcome)
     - Both are counted, one possibly a cycle later.
   * - Buffer word
     - Write and read of one word in one cycle
     - Never granted together. The write goes and the read waits.
   * - Buffer write port
     - Several writers
     - One word per cycle, round robin over the port writers. The host writer is granted only in a cycle in which no port write request is captured.
   * - Buffer read port
     - Several readers
     - One word per cycle, first words of frames first, then round robin.
   * - Link entry
     - Link write and link read of one chunk
     - The read is granted only after the cycle of the write, because the chunk stays a writer's current chunk until its link is written.
   * - Link read port
     - Several readers
     - One per cycle, round robin. The two drain readers and the punt follower share one place, in which the follower goes last.
   * - Free list
     - Two or more frees in one cycle
     - One is taken, round robin over the eight egress ports and the drain, and the others wait. The punt follower's free is taken only when no other source has one.
   * - Free list
     - Allocation when the only chunk for it is being freed in the same cycle
     - Admission guarantees the allocation. It waits a cycle for the free, because the free FIFO is never read at the entry being written.
   * - Free list
     - Several allocations, or several admissions, in one cycle
     - One of each per cycle, round robin over the writers.
   * - Free list
     - Host writer and a port writer asking for admission or allocation in one cycle
     - The port writer is served. The host writer is admitted only in a cycle with no port admission candidate and given a chunk only in a cycle with no port allocation request. Its admission is of exactly the chunks of its frame.
   * - Admission
     - Admission and a release, free or allocation in one cycle
     - The decision uses the counts at the start of the cycle. The others count from the next cycle.
   * - Egress port
     - Descriptors from several engines
     - One per cycle, round robin over the engines.
   * - Egress port
     - A raw descriptor of the host writer and an engine's descriptor for one port in one cycle
     - The engine's descriptor is taken. The raw descriptor is offered only in a cycle in which no engine offers one to that port, and ``CNT_INJECTED`` counts when it is taken.
   * - Drain queue
     - Heads from several sources
     - One per cycle, round robin over the seventeen sources (eight engines, eight egress ports and the punt path). A source waits while the queue is full.
   * - Punt path
     - Punts of two or more engines in one cycle
     - One is taken per cycle, round robin over the engines. The others wait, at most one round of the arbiter unless a full drain queue holds back the punt path's drops.
   * - Punt queue
     - An ARP punt and other punts when 2 or fewer places are free
     - An ARP punt is queued while one place is free, any other punt only while 3 are. A punt without a place goes to the drain and counts in ``CNT_PUNT_FULL``, and the tokens it took stay spent.
   * - Policer bucket
     - A punt decision and the bucket's fill in one cycle
     - Order free. The decision sees the bucket before or after the fill.
   * - ``POLICER_RATE``, ``POLICER_BURST``
     - Host write while punts arrive
     - Order free. The new rate counts from the next fill, and a new burst caps the bucket at the next fill, so a bucket above a lowered burst keeps its tokens until then.
   * - ``PUNT_CONTROL``
     - Host write while frames are decided
     - Order free. For each enable bit, a frame whose first byte arrives at the receive pins 1 us or more after the last SCK edge of the write uses the new value, and one whose first byte arrived before its first SCK edge uses the old value.
   * - Chunk store reader 8
     - Punt follower and drain requests in one cycle
     - Taken in turn, request by request, whenever both ask. A captured request keeps the place until it is granted, and the grant goes to its owner, so each waits for at most one request of the other, held or not.
   * - Punt ring line
     - Window read and the follower's write in one cycle
     - Never of one line. A window read reads only lines of the oldest visible frame, which the follower never writes, and a word past that frame is answered with 0 without a ring read.
   * - ``PUNT_WINDOW``
     - Read while a frame is being copied
     - Returns the oldest visible frame. A frame being copied is not visible until its header line is written, and a withdrawn one never is.
   * - ``PUNT_WINDOW``
     - Read with no visible frame, or of a word past the frame's last
     - 0, without reading the ring.
   * - ``PUNT_RELEASE``
     - Write with no visible frame
     - Ignored, also when a frame becomes visible in the same cycle.
   * - ``PUNT_HEAD``, ``HOST_PATH_STATUS``
     - Host read as a frame becomes visible
     - Order free. The read shows the frame or not, and a read after it shows the frame.
   * - ``INJECT_DESCRIPTOR``
     - Write while bit 0 of ``HOST_PATH_STATUS`` is set, with a length outside 60 to 1518, with more words than ``INJECT_ROOM``, with window writes since the last write of word 0 that were not words 0, 1, 2 and on in order up to at least ceil(L / 4) - 1, with none discarded and no descriptor or core reset between, or with 4 descriptors waiting
     - Refused. ``CNT_INJECT_REFUSED`` of the descriptor's egress port counts, and bit 2 of ``HOST_PATH_STATUS`` is set before the next access. An accepted descriptor clears the bit.
   * - ``INJECT_DESCRIPTOR``
     - Write as the host writer frees ring words
     - Order free. The room is taken before or after the frees of that cycle.
   * - ``INJECT_WINDOW``
     - Write of a word at or past the room, or of word 380 or above
     - Discarded. Each window write of word 0 starts the frame's words again. The descriptor is refused unless the writes since then were words 0, 1, 2 and on in order, up to at least ceil(L / 4) - 1, with none discarded and no descriptor or core reset between.
   * - Inject ring word
     - Window write and the host writer's read
     - Never of one word. The room leaves out the words of committed frames, which are the only words that the host writer reads.
   * - Chunk store write port, link table
     - Host writer and a port writer in one cycle
     - The port writer is served. The host writer's word is granted only in a cycle with no captured port write request, and its link entry at the lowest priority.
   * - ``HOST_PATH_STATUS``
     - Write of 1 to bit 0 and a core reset
     - The write is refused and the bit is set by the reset.
   * - Core register
     - Host access and a core reset
     - Refused. An access whose request reached the core before the reset may have been performed, and the host repeats it.
   * - Core register
     - Host access as the core becomes ready
     - Decided when the request is issued after the last address bit: served if the management side sees the core ready then, refused otherwise.
   * - Refused flag
     - ``STATUS`` read and a refusal in one cycle
     - The flag stays set, and ``REFUSED_COUNT`` counts the refusal.
   * - ``ECC_INJECT``
     - Write while an injection is armed
     - The new value replaces the armed one.
   * - ``ECC_INJECT``
     - Armed injection and the end of the port's frame
     - The injection waits for the next word the writer writes, in this frame or a later one.
   * - ``MDIO_COMMAND``
     - Write while ``MDIO_STATUS`` shows busy
     - Ignored.
   * - Receive port
     - ``PORT_CONTROL`` and a clock loss on one port
     - Both hold the port. The open frame ends with the status of the cause that came first, ``STATUS_CLOCK_LOSS`` if both came in one cycle. The port is released when both are clear.
   * - ``PORT_MAC``
     - Host write while frames arrive
     - Order free. A frame whose first byte arrives at the receive pins 1 us or more after the last SCK edge of the write uses the new value, and one whose first byte arrived before its first SCK edge uses the old value. Between the writes of ``PORT_MAC_LOW`` and ``PORT_MAC_HIGH`` the address is mixed.
   * - ``QUEUE_FRACTION``
     - Host write while descriptors arrive
     - Order free. Descriptors checked after the write use the new value.
   * - Status registers
     - Host read of ``FREE_COUNT``, ``RESERVED_COUNT``, ``BANK_IN_FLIGHT`` or ``CORE_STATUS`` and an update in one cycle
     - Order free. The read returns the value of one cycle, with both halves of ``BANK_IN_FLIGHT`` from the same cycle.
   * - Host accesses
     - Two accesses
     - Never meet. Accesses run one at a time, and a write has taken effect before the next access reaches the core, so ``TABLE_WRITE`` never meets a ``STAGE`` or ``BANK_CONTROL`` write.

Pin table
---------

Each PHY's receive clock is on a PCLKT pin of its bank, two PHYs to a side
bank. Banks 2, 3, 6 and 7 run at 2.5 V (LVCMOS25) and bank 0 at 3.3 V
(LVCMOS33). The table is generated with the pin constraints from the Trellis
database, and CI checks the constraints against the top level.

.. include:: pin_table.rst
