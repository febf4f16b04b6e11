I/O timing
==========

The image has four external interfaces with timing of their own: RGMII
receive and transmit to the eight PHYs, the two MDIO buses, and the SPI link
to the management controller. The RGMII pins run at 125 MHz on both edges and
leave little room. MDIO and SPI are slow and sampled or generated from the
25 MHz management clock, so their budgets are wide and mainly show that the
cycle counts in the RTL are right.

nextpnr checks none of these paths. It has no input or output constraints
for ECP5, gives global clock nets no delay, and annotates no setup or hold on
the IOLOGIC input registers. Each budget below is therefore worked by hand,
and every figure carries one of these marks:

* **RGMII 2.0**: the Reduced Gigabit Media Independent Interface
  specification, version 2.0, timing table.
* **IEEE 802.3**: IEEE Std 802.3, clause 22, with the subclause given.
* **interface**: a limit of this design's own specification, given in the
  interface note (section SPI timing).
* **design**: a cycle count of the RTL at its clock.
* **routed**: taken from the routed design of seed 1 of release 1.0
  (19057d3) with the command in the last section, plus the I/O buffer delays
  of the Trellis database given there.
* **assumed**: our estimate, with its basis. Figures taken from the Trellis
  speed-8 timing database are marked assumed, because nextpnr does not apply
  them to the I/O cells concerned and no data sheet backs them here.

Derived rows follow from the rows above them.

RGMII receive
-------------

The PHYs run in RGMII-ID mode in both directions:

* PHY to FPGA. The PHY delays RXC by 2 ns inside, so RXD and RX_CTL change
  midway between RXC edges at the pins. The FPGA adds no clock delay.
* FPGA to PHY. The FPGA sends TXC with its edges aligned to the TXD and
  TX_CTL transitions, and the PHY delays TXC by 2 ns on its input.

Each RXC enters on a PCLKT pin, passes a DCCA and reaches the IDDRX1F cells of
its PHY over the primary clock network. The data pins feed their IDDRX1F
directly from the input buffer. The clock therefore arrives at the capture
registers later than the data by the insertion delay of the primary network,
and that shifts the capture edge towards the end of the data window. We call
the clock insertion less the data delay Δ. A positive Δ moves the capture edge
later against the data.

===========================================================  ===================  ===========================================
Figure                                                       Value                Mark
===========================================================  ===================  ===========================================
Data valid before the RXC edge at the PHY (TsetupT)          at least 1.2 ns      RGMII 2.0, integrated delay at transmitter
Data valid after the RXC edge at the PHY (TholdT)            at least 1.2 ns      RGMII 2.0, integrated delay at transmitter
RXC to RXD and RX_CTL board skew                             ±0.10 ns             assumed, lengths matched within 15 mm
Input buffer difference, PCLKT pin against a data pin        ±0.05 ns             assumed, spread of the LVCMOS25 input
                                                                                  buffer (0.826 to 0.876 ns) in the Trellis
                                                                                  database
Primary clock skew and duty distortion across one PHY's      ±0.05 ns             assumed, receive pins within 6 tiles of
receive registers                                                                 RXC by the pin plan
IDDRX1F setup and hold at CLK                                0.305 ns, 0.197 ns   assumed, Trellis database
Insertion delay, PCLKT buffer to IOLOGIC CLK, beyond the     1.0 to 2.0 ns        assumed, not given by the routed design
data pin's own buffer delay
DELAYG tap                                                   25 ps, ±15 %         assumed, 25 ps is the step of the vendor's
                                                                                  DELAYG simulation model
===========================================================  ===================  ===========================================

The three skew rows add to 0.20 ns against each side of the window. Per RXC
edge, rising and falling alike:

* setup slack = 1.2 − 0.20 − 0.305 + Δ = 0.695 + Δ
* hold slack = 1.2 − 0.20 − 0.197 − Δ = 0.803 − Δ

Capture holds while −0.695 ns ≤ Δ ≤ 0.803 ns, a window of 1.498 ns for the
unknown insertion delay and the data delay together. Without a data delay, Δ
is the insertion delay itself, and hold fails for any insertion above
0.80 ns.

We therefore put a DELAYG on every RXD and RX_CTL input in front of its
IDDRX1F. The centre of the window is Δ = 0.054 ns. For the middle of the
assumed insertion range (1.5 ns) that asks for a data delay of 1.446 ns, and
we use 58 taps (1.450 ns nominal). The vendor preset SCLK_CENTERED, which
nextpnr writes as 39 taps (0.975 ns), is shown for comparison.

=========================================  ===============  ===============  ===============
Data delay                                 Insertion 1.0    Insertion 1.5    Insertion 2.0
                                           setup / hold     setup / hold     setup / hold
=========================================  ===============  ===============  ===============
none                                       1.695 / −0.197   2.195 / −0.697   2.695 / −1.197
SCLK_CENTERED, 39 taps, 0.975 ns           0.720 / 0.778    1.220 / 0.278    1.720 / −0.222
58 taps, 1.450 ns                          0.245 / 1.253    0.745 / 0.753    1.245 / 0.253
58 taps at −15 %, 1.233 ns                 0.463 / 1.036    0.963 / 0.536    1.463 / 0.036
58 taps at +15 %, 1.668 ns                 0.028 / 1.471    0.528 / 0.971    1.028 / 0.471
=========================================  ===============  ===============  ===============

All slacks are in ns and derived. With 58 taps the capture window holds over
the whole assumed insertion range, by 0.245 ns at nominal tap delay and by
28 ps in the worst corner of the tap tolerance. SCLK_CENTERED fails hold for
any insertion above 1.78 ns. The delay adds 1.45 ns to the receive latency,
which the latency budget does not notice.

The margin rests on the assumed insertion delay. The ECP5 family data sheet
gives pin-referenced setup and hold for generic DDRX1 inputs centred at the
pins with a PCLK clock input (External Switching Characteristics). Those
figures were not available while this note was written. When they are typed
in, they replace the insertion, skew and IDDRX1F rows above, provided the data
sheet names the data delay it assumes. The tap count is ``RX_DATA_DELAY_TAPS``
in ``rtl/top/router_top.sv``.

RGMII transmit
--------------

TXC, TXD and TX_CTL each leave through an ODDRX1F clocked by ``tx_clk`` on the
primary network, TXC with D0 high and D1 low. The three paths have the same
cells, so the skew at the pins comes from the clock tree, the output buffers
and the board. The PHY adds its clock delay on the TXC input and expects the
edges aligned within the RGMII transmitter skew.

===========================================================  ===================  ===========================================
Figure                                                       Value                Mark
===========================================================  ===================  ===========================================
Data to TXC skew allowed at the FPGA pins (TskewT)           −0.5 to +0.5 ns      RGMII 2.0
ODDRX1F CLK to output, TXC against data                      ±0.004 ns            assumed, 0.739 to 0.743 ns in the Trellis
                                                                                  database
LVCMOS25 output buffer, TXC against data                     ±0.03 ns             assumed, 1.736 to 1.766 ns in the Trellis
                                                                                  database
``tx_clk`` skew across one PHY's transmit registers          ±0.10 ns             assumed, transmit pins of one PHY lie
                                                                                  within 15 tiles of each other
Load and edge rate, TXC against data lines                   ±0.10 ns             assumed, same I/O type and drive
TXC to TXD and TX_CTL board skew                             ±0.10 ns             assumed, lengths matched within 15 mm
Total skew at the PHY                                        ±0.334 ns            derived
Margin against TskewT                                        0.166 ns each side   derived
TXC duty cycle required (Duty_G)                             45 to 55 %           RGMII 2.0
``tx_clk`` duty cycle from CLKOP, divider 5                  45 to 55 %           assumed
===========================================================  ===================  ===========================================

The falling-edge nibble leaves on the same ``tx_clk`` edge as the falling TXC
edge, so the duty cycle does not enter the skew. It does enter the PHY's
Duty_G limit, and that rests on the PLL, which has an odd output divider.

MDIO
----

The MDIO master of each side generates MDC as a data output of the
management domain. One MDC period is eleven management cycles (440 ns,
2.27 MHz). MDC rises at the start of phase 6 and falls at the start of
phase 0, so it is low for six cycles and high for five. MDIO is driven one
cycle after MDC falls. On a read, the pin is taken by a two-flop synchronizer,
and the bit is taken from the synchronizer in phase 6, so the pin is sampled
one cycle before MDC rises. Internal edges are counted from the management
clock at the registers. MDC and MDIO come from the same clock, so its
insertion delay cancels.

===========================================================  ===================  ===========================================
Figure                                                       Value                Mark
===========================================================  ===================  ===========================================
MDC period, high and low, minimum                            400, 160, 160 ns     IEEE 802.3, 22.2.2.11
MDIO setup and hold at the PHY, station driving              10 ns, 10 ns         IEEE 802.3, 22.3.4
MDIO valid after MDC rises, PHY driving                      0 to 300 ns          IEEE 802.3, 22.3.4
Oscillator tolerance                                         ±100 ppm             assumed
MDC period, high and low                                     440, 200, 240 ns     design
MDIO change after MDC falls                                  40 ns                design
Pin sampled after the previous MDC rise                      400 ns               design
MDC against MDIO, register to pin, skew                      1.3 ns               routed, with the output buffer spread
MDC register to pin plus MDIO pin to synchronizer            12.2 ns              routed, with both buffers
Board delay, each way                                        1 ns                 assumed
===========================================================  ===================  ===========================================

* MDC period: 440 × (1 − 100 ppm) − 400 = 39.96 ns of slack. High and low
  keep 40 and 80 ns over their 160 ns minimum.
* Write setup at the PHY: 200 − 1.3 − 1 − 10 = 187.7 ns of slack.
* Write hold at the PHY: 240 − 1.3 − 1 − 10 = 227.7 ns of slack.
* Read setup at the synchronizer: 400 − (12.2 + 1 + 300 + 1) = 85.8 ns of slack.
* Read hold: the PHY holds the bit until the next MDC rise, which comes 40 ns
  after the sample plus the MDC output delay, so at least 40 ns of slack.

The oscillator tolerance scales every design figure by at most 100 ppm,
under 0.05 ns here, which the slacks other than the period ignore.

SPI
---

The management controller is the SPI master. The slave oversamples SCK, CS
and MOSI through two-flop synchronizers at 25 MHz, so its behaviour at the
pins is set by cycle counts, and the interface note states the limits that
follow from them. Here we add the pin and board delays.

===========================================================  ===================  ===========================================
Figure                                                       Value                Mark
===========================================================  ===================  ===========================================
SCK frequency                                                at most 6.25 MHz     interface
SCK high and low                                             at least 80 ns       interface
MISO change after a rising SCK edge, at the registers        80 to 120 ns         design
SCK pin to synchronizer plus MISO register to pin            9.9 ns               routed, with both buffers
SCK against MOSI, pin to synchronizer, skew                  0.6 ns               routed, with the input buffer spread
Synchronizer register setup plus hold                        0.231 ns             routed
Host MISO setup and hold                                     10 ns, 5 ns          assumed
Host MOSI change after the falling SCK edge                  at most 20 ns        assumed
Board delay, each way                                        1 ns                 assumed
Core read, last address bit to data loaded                   420.8 ns             derived in the interface note
===========================================================  ===================  ===========================================

The host samples MISO on the rising edge after the one that launched it.

* MISO setup at the host: 160 − (1 + 120 + 9.9 + 1) − 10 = 18.1 ns of slack.
* MISO hold at the host: 80 − 5 = 75 ns of slack.
* Core read turnaround: 1280 − 420.8 = 859.2 ns of slack at 6.25 MHz.

The slave takes MOSI from the same synchronizer sample in which it first sees
SCK high. That sample lies 0 to 40 ns after the SCK edge, or up to 40 ns plus
the register aperture when the sample before it went metastable and resolved
low. A mode 0 host that changes MOSI on the falling edge holds it for the SCK
high time:

* MOSI setup: 80 − 20 − 1 − 0.6 − 0.231 = 58.2 ns of slack.
* MOSI hold: 80 − (40 + 0.6 + 0.231) = 39.2 ns of slack.

The interface note asks MOSI to be stable up to 40 ns after the rising edge.
That figure is short by the SCK to MOSI skew and the register aperture, up to
0.9 ns with the routed figures, for a host that changes MOSI earlier than
the falling edge.

Routed figures
--------------

The routed figures come from seed 1 of the release run of 19057d3:

.. code-block:: sh

   make pnr SEED=1
   python3 tools/io_paths.py build/pnr/seed1/routed.sdf

``io_paths.py`` lists, for each SPI and MDIO pin, the routed delay from the
pin's I/O cell to the first register, or from the launching register's clock
to the I/O cell, with the register's setup and hold. nextpnr puts no delay on
the I/O buffers, so the LVCMOS33 and LVCMOS25 buffer delays of the Trellis
database are added by hand: 0.921 to 0.970 ns and 1.819 to 2.193 ns for the
bank 0 input and output, 0.826 to 0.876 ns and 1.736 to 1.766 ns for the side
banks. The RGMII paths are inside the I/O tiles and do not change with the
route.

The report of that route, in ns (global clock nets carry no delay):

.. code-block:: text

   port       kind    min ns  max ns  setup   hold
   spi_sck    in       2.450   2.866  0.000  0.231
   spi_cs_n   in       1.167   1.332  0.000  0.231
   spi_mosi   in       2.416   2.804  0.000  0.231
   spi_miso   out      3.199   3.822
   spi_miso   enable   1.853   2.309
   mdc[0]     out      2.460   2.830
   mdio[0]    in       3.238   3.645  0.000  0.231
   mdio[0]    out      2.472   2.841
   mdio[0]    enable   3.034   3.526
   mdc[1]     out      4.518   5.094
   mdio[1]    in       3.507   3.867  0.000  0.231
   mdio[1]    out      4.681   5.287
   mdio[1]    enable   5.080   5.804

The table rows take the worse MDIO bus and the bank 0 buffers, the slower
ones, for every pin. A sum adds the largest fabric delays and the largest
buffer delays, for example 5.094 + 3.867 + 2.193 + 0.970 = 12.12 ns for
MDC out and MDIO in on bus 1, rounded up to 12.2 ns. A skew takes the largest difference of
the two fabric paths and adds the whole spread of the buffer rows, because
the pins may sit in different banks: 0.769 + 0.457 = 1.23 ns for MDC against
MDIO, 0.450 + 0.144 = 0.59 ns for SCK against MOSI. Another route of the
same netlist moves these figures by a few tenths of a nanosecond, against
slacks of tens of nanoseconds.

What was run
------------

* ``make synth`` and ``make pack`` with the DELAYG cells in place. nextpnr
  packed each DELAYG into the IOLOGIC of its pin with the IDDRX1F.
* ``make -C tb primitives`` in Verilator and Icarus, including the DELAYG
  model's tap count, a named mode and a pulse shorter than the delay.
* The short top-level case ``smoke_short`` with the delayed receive data.
* The unit tests of ``io_paths.py`` on ``tests/cases/io_paths.sdf``.
* ``io_paths.py`` on the routed SDF of seed 1 of the release run, which
  found a path for all 13 SPI and MDIO pin bits.
* The host unit testbench, whose PHY model checks the MDC period, high and
  low times scaled to an oscillator 100 ppm fast, answers reads with the
  300 ns output delay and holds each bit only up to the next MDC rise.
  With ten cycles per period it reported the period as 399.96 ns.

Nothing here was measured on a board. Of the routed design, only the SPI
and MDIO paths were read. The insertion delay, the tap tolerance and the ``tx_clk`` duty cycle
remain the assumptions that the receive and transmit margins depend on.
