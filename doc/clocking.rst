Clocks and resets
=================

The image runs on eleven clocks: one receive clock per PHY, a transmit clock
and a core clock from one PLL, and the 25 MHz management clock. We treat every
pair of them as asynchronous, including the transmit and core clocks, which
share a VCO. nextpnr times each clock alone and times no path between two
clocks, so every crossing goes through one of the synchronizers below and is
bounded afterwards from the routed delays.

Clocks
------

======  =================  ===========================  ===========  ========  ==================================================
Clock   Net                Source                       Frequency    Period    Logic
======  =================  ===========================  ===========  ========  ==================================================
rx0-7   ``rgmii_rxc[p]``   RXC of PHY p, PCLKT pin      125 MHz      8.0 ns    IDDR capture, receive MAC, clock-alive counter,
                                                                               RX FIFO write side, receive reset synchronizer
tx      ``tx_clk``         PLL CLKOP                    125 MHz      8.0 ns    ODDR outputs, the eight transmit MACs, TX FIFO read
                                                                               sides, transmit outcome source
core    ``core_clk``       PLL CLKOS                    78.125 MHz   12.8 ns   writers, free list, chunk store, engines, egress,
                                                                               port control, core registers, counters, RX FIFO
                                                                               read sides, TX FIFO write sides
mgmt    ``clk_25m``        board oscillator, pin A12    25 MHz       40.0 ns   SPI slave, management registers, MDIO masters,
                                                                               host side of the core handshake
======  =================  ===========================  ===========  ========  ==================================================

The receive clocks are within 100 ppm of 125 MHz. We assume the oscillator is
within 100 ppm as well, since the transmit clock must be for Ethernet, and the
PLL outputs inherit its tolerance. Every bound below uses the shortest period
in the tolerance: 7.9992 ns for rx and tx, 12.7987 ns for core and 39.996 ns
for mgmt. The machine-readable form of this table is ``flow/clocks.csv``.
``constraints/router.lpf`` gives nextpnr each receive clock at 125.0125 MHz and
the oscillator at 25.0025 MHz, the fastest legal rates, so nextpnr times
``tx_clk`` at 125.0125 MHz and ``core_clk`` at 78.1328 MHz. nextpnr keeps each
period in whole picoseconds, cut down, and times 7.999 ns for rx and tx,
12.798 ns for core and 39.996 ns for mgmt. CI checks the constraint file
against the clock list, and the timing summary checks the periods nextpnr
reports.

PLL
~~~

The EHXPLLL in ``clock_reset`` takes the oscillator on CLKI and feeds CLKOP
back.

=================  =======  ======================================
Setting            Value    Result
=================  =======  ======================================
``CLKI_DIV``       1        25 MHz at the phase detector
``FEEDBK_PATH``    CLKOP
``CLKFB_DIV``      5        CLKOP / 5 = 25 MHz, so CLKOP = 125 MHz
VCO                         125 MHz x ``CLKOP_DIV`` = 625 MHz
``CLKOP_DIV``      5        625 / 5 = 125 MHz, ``tx_clk``
``CLKOS_DIV``      8        625 / 8 = 78.125 MHz, ``core_clk``
``CLKOP_CPHASE``   4        ``CLKOP_DIV`` - 1, no phase offset
``CLKOS_CPHASE``   7        ``CLKOS_DIV`` - 1, no phase offset
=================  =======  ======================================

The VCO stays inside the 400 to 800 MHz range of the device. The board reset
holds the PLL in reset. Its lock output is asynchronous: it joins the reset
cause of the core and transmit domains and reaches the management domain
through a two-flop synchronizer.

The transmit and core edges line up every 64 ns (8 transmit and 5 core
cycles). No logic relies on that, and no path between the two clocks is timed.

Global clocks
~~~~~~~~~~~~~

The design uses 11 of the 16 primary clocks, one DCCA each. The eight receive
clocks enter on the PCLKT inputs of the four side banks, two per bank (bank 7:
N6 and K4, bank 6: H2 and H3, bank 2: N21 and K23, bank 3: H25 and H24), so
each reaches the primary network without fabric routing. ``tx_clk`` and
``core_clk`` leave the PLL on its dedicated outputs, and ``clk_25m`` enters
on A12 in bank 0. The five primary clocks left over are spare. Each receive
domain is small and is placed next to its bank.

Resets
------

Each domain has its own reset, asserted at once and released on its own clock
through ``reset_sync`` (three flops).

======  ===================  =========================================  ===================================================
Domain  Reset                Asserted by                                Released
======  ===================  =========================================  ===================================================
mgmt    ``mgmt_reset``       ``board_reset_n`` low                      third ``clk_25m`` edge after ``board_reset_n``
                                                                        rises
core    ``core_reset``       board reset, PLL unlock, ``CONTROL``       third ``core_clk`` edge after every cause has
                             bit 0                                      cleared
tx      ``tx_reset``         the same cause as core                     third ``tx_clk`` edge after every cause has
                                                                        cleared
rx p    ``rx_reset`` of the  port control p: core reset, clock loss,    see below
        MAC, both RX FIFO    ``PORT_CONTROL`` bit p
        sides
======  ===================  =========================================  ===================================================

Each port takes two registered copies of ``tx_reset``, one for its transmit
MAC and one for its TX FIFO read side, one transmit cycle later, so that one
flop does not drive all eight ports across the device. In the same way every
core unit takes its own copy of ``core_reset``, one core cycle later: the free
list, the chunk store, the registers, the counters, the next-hop MAC table and
the crossbar one each, and every port three (receive side and writer, engine,
egress side). All copies are one flop deep and kept apart in synthesis, so
every unit still leaves reset in the same cycle.

``CONTROL`` bit 0 (``soft_reset``) is a management register. It is ORed with
the board reset and the inverted lock in ``clock_reset`` and goes to the
asynchronous set of the core and transmit reset synchronizers. A glitch of
that OR could release the synchronizer for an instant at most, which is too
short for the three flops to let the reset go.

The receive reset of port p is the ``rx_reset`` register of ``port_control``
in the core domain. Port control sets it in the first core cycle of a core
reset, and after ending the open frame through the writer when a clock loss or
a ``PORT_CONTROL`` bit asks for a reset. The register goes to a ``reset_sync``
on ``rgmii_rxc[p]`` for the receive MAC, to the ``reset_sync`` of the RX FIFO
write side on the same clock, and to the one of the read side on
``core_clk``. The two receive-clock synchronizers are identical, and synthesis
merges them into one chain. Port control clears the register when all of
these hold:

* at least 16 core cycles have passed since it was asserted,
* the RX FIFO read side reports that both sides have seen the reset through
  their own synchronizers,
* the ``PORT_CONTROL`` bit is clear,
* the receive clock has not been lost, or has run again for 1024 core cycles.

After a board reset the domains therefore come up in this order:

1. mgmt, three ``clk_25m`` cycles after ``board_reset_n`` rises. The PLL
   leaves reset at the same time and starts to lock.
2. core and tx, three cycles of their own clocks after lock rises. Their
   order within a few nanoseconds is not fixed, and nothing depends on it.
3. rx p, once port control has seen the FIFO reset handshake of port p
   complete, at least 16 core cycles after the core release. The MAC then
   waits for RX_DV low before it takes a frame.
4. Core ready, once the free list has been rebuilt (3072 cycles), the
   counters cleared and the port address copies cleared.

Core ready does not wait for the receive ports, so a port without a clock
stays in reset on its own. Note that port control sets its ``rx_reset``
register on a core clock edge, so after a PLL unlock that stops ``core_clk``
the receive domains stay out of reset until the clock returns.

Clock-domain crossings
----------------------

Every crossing ends in one of five structures:

* ``sync_bit``, two flops, for a level or a toggle that may be sampled late
  by a cycle.
* A Gray pointer of ``async_fifo``, ten bits each through its own
  ``sync_bit``. The pointer register is loaded from a registered successor, so
  exactly one bit changes per step.
* Held data of a handshake, sampled by a plain register while the protocol
  keeps it stable: the transmit outcome word of ``toggle_handshake``, and the
  address, data and read data of the four-phase host handshake.
* ``reset_sync``, whose flops are set at once by the reset input and release
  on their own clock.
* The block RAM of each FIFO, written on one clock and read on the other, and
  kept in order by the Gray pointers. It is not a fabric path.

The list below is read off the RTL. p runs over the eight ports, and a count
is the number of destination flops (RAMs for the FIFO entries) in the whole
design after synthesis. Two counts differ from the RTL: the merged receive
reset synchronizers count once, and address bits 3:0 of a host access are
captured twice, once more as the registered read address of the port address
copy in LUT RAM, so 49 flops in the RTL become 53. The same list is kept in ``flow/crossings.csv``, which the crossing
check reads.

=============================================  ====  ====  ============  =====  =============================
Signal or bus                                  From  To    Synchronizer  Count  Bound
=============================================  ====  ====  ============  =====  =============================
RX FIFO write pointer, ``write_gray``          rx p  core  Gray          80     skew < 7.999 ns
RX FIFO write side reset request               rx p  core  sync_bit      8      delay < 12.799 ns
RX FIFO write side hold answer                 rx p  core  sync_bit      8      delay < 12.799 ns
RX FIFO entries                                rx p  core  block RAM     8      none, ordered by the pointers
clock alive, bit 3 of a never-reset counter    rx p  core  sync_bit      8      delay < 12.799 ns
overflow toggle of the receive MAC             rx p  core  sync_bit      8      delay < 12.799 ns
preamble error toggle of the receive MAC       rx p  core  sync_bit      8      delay < 12.799 ns
SFD error toggle of the receive MAC            rx p  core  sync_bit      8      delay < 12.799 ns
RX FIFO read pointer, ``read_gray``            core  rx p  Gray          80     skew < 7.999 ns
RX FIFO read side reset request                core  rx p  sync_bit      8      delay < 7.999 ns
RX FIFO read side hold answer                  core  rx p  sync_bit      8      delay < 7.999 ns
receive reset to MAC and RX FIFO write side    core  rx p  reset_sync    24     delay < 7.712 ns
TX FIFO write pointer                          core  tx    Gray          80     skew < 7.999 ns
TX FIFO write side reset request               core  tx    sync_bit      8      delay < 7.999 ns
TX FIFO write side hold answer                 core  tx    sync_bit      8      delay < 7.999 ns
TX FIFO entries                                core  tx    block RAM     8      none, ordered by the pointers
transmit outcome acknowledge                   core  tx    sync_bit      8      delay < 7.999 ns
TX FIFO read pointer                           tx    core  Gray          80     skew < 7.999 ns
TX FIFO read side reset request                tx    core  sync_bit      8      delay < 12.799 ns
TX FIFO read side hold answer                  tx    core  sync_bit      8      delay < 12.799 ns
transmit outcome request (toggle)              tx    core  sync_bit      8      delay < 12.799 ns
transmit outcome word, 3 + 11 bits             tx    core  held          112    delay < 25.597 ns
host request                                   mgmt  core  sync_bit      1      delay < 12.799 ns
host write flag, address and write data        mgmt  core  held          53     delay < 25.597 ns
soft reset to the core reset synchronizer      mgmt  core  reset_sync    3      delay < 12.512 ns
soft reset to the transmit reset synchronizer  mgmt  tx    reset_sync    3      delay < 7.712 ns
host acknowledge                               core  mgmt  sync_bit      1      delay < 39.996 ns
core ready                                     core  mgmt  sync_bit      1      delay < 39.996 ns
punt interrupt (level)                         core  mgmt  sync_bit      1      delay < 39.996 ns
host read data                                 core  mgmt  held          32     delay < 92.791 ns
receive delay controls of the DELAYF cells     mgmt  rx p  held          80     delay < 40 ns less setup
=============================================  ====  ====  ============  =====  =============================

Inputs from pins are synchronized as well but are not crossings between our
clocks: ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``phy_irq_n``, both ``mdio``
inputs and the PLL lock reach the management domain through ``sync_bit``, and
``board_reset_n`` and the lock reach the reset synchronizers. Their timing is
part of the interface budgets. The RGMII inputs are captured by IDDR cells on
their own receive clock.

Bounds
~~~~~~

A delay below is the latest arrival at the destination flop input: clock to
output of the launching register, routing and any logic, as nextpnr computes
it. Setup is that of the destination input in the same timing model.

* Gray pointer. The skew of a pointer, the latest arrival over its ten bits
  less the earliest, must stay under the shorter of the two periods less
  setup. The pointer can step once every source cycle, so with a skew under
  the source period at most one bit is in flight when the destination samples,
  and the sample is the old or the new pointer. The destination period is in
  the minimum as well, as the usual constraint has it. For every FIFO here
  the bound is 7.999 ns.
* Two-flop synchronizer. The input must come straight from one register of
  the other clock, with no logic between, since logic could glitch. Its delay
  is reported and must stay under the destination period less setup, so that
  the latency the protocols count on holds.
* Held data. In ``toggle_handshake`` the data register and the request toggle
  change on the same source edge, and the destination samples the data on the
  edge after the request has passed both synchronizer flops, at least two
  destination periods after the request was first captured. In
  ``core_registers`` the access is taken on the edge that sees the
  synchronized request high, again two core periods after it was first
  captured. The host read data is loaded one core cycle before
  ``host_acknowledge`` rises, and ``host_bus`` takes it two management cycles
  after capturing the acknowledge. The bound is hold x destination period +
  lead x source period less setup, with (hold, lead) = (2, 0), (2, 0) and
  (2, 1): 25.597, 25.597 and 92.791 ns.
* Receive delay controls. ``host_bus`` drives ``LOADN`` and ``MOVE`` of
  each port's DELAYF cells from its own registers, ``DIRECTION`` is tied
  low, and the delay line has no clock. nextpnr may still time the IOLOGIC
  pins against the receive clock of the IDDRX1F packed with the delay, and
  the row bounds them so that a rise of ``LOADN`` reaches the pin before
  the ``MOVE`` rise that follows it two management cycles later: hold 0,
  lead 1, so 40 ns less setup. No receive-clock register samples these
  nets, so there is no metastability at them. The data path sees a step as
  a 25 ps move of its data against RXC, and a load as a move to 0 taps,
  which can spoil the frame then arriving (I/O timing note, *DELAYF
  control*). The count is 8 ports x 5 cells x 2 pins.
* Preamble and SFD error toggles. Each can flip every second receive cycle
  (16 ns at 125 MHz, 15.998 ns at 100 ppm fast), more often than the other
  toggles, and still above the core period of 12.8 ns, so every level is
  held over at least one whole core cycle and every flip is seen. The bound
  is that of any ``sync_bit``.
* Reset synchronizer. The assertion is asynchronous. The release must reach
  every flop of the chain within the destination period less the setup of
  the reset input (0.287 ns), so that the domain leaves reset a fixed number
  of its own cycles after the source lets go, give or take one.
* Block RAM. No fabric path crosses. A written entry is read only after its
  write pointer has passed both synchronizer flops and the registered
  ``has_entries`` test, three destination cycles later at least, and the
  DP16KD write-to-read time is far below that.

Checking
~~~~~~~~

``tools/crossing_report.py`` reads the routed netlist (nextpnr ``--write``)
and the SDF that the same run writes (``--sdf``), since nextpnr 0.11.1 puts
the routing but no delays into the JSON. Cell timing comes from the SDF as
well: a checked input is a register input of its clock, an output with an arc
from a clock pin is a register output, and every other arc is combinational.
The tool follows every register input back through logic to the registers
that launch into it, and keeps the paths from another clock. It names each by
its destination: a reset input of a ``reset_sync`` flop, a ``sync_bit`` flop
inside a FIFO's pointer loop (Gray), another ``sync_bit`` flop, a block RAM,
or a plain register, which must be listed as held data. It fails on:

* a crossing that no row of the list matches, or a row that matches nothing,
* a destination count other than the listed one, or a Gray bus of another
  width,
* a crossing that ends in another synchronizer than the listed one,
* logic, or more than one register, before a two-flop or Gray synchronizer,
* a bound exceeded,
* a clock net missing from the clock list,
* a netlist that names no speed grade, or a grade without its clock skew in
  the list,
* a netlist that is placed but not routed, whose SDF holds estimates only,
* an SDF that names a cell the netlist lacks, since the two then come from
  different runs, and a crossing with no routed delay in the SDF,
* any input it cannot read, a missing file, or an SDF line other than the
  header, delay and timing-check records that nextpnr writes.

It also bounds the hold margin of every same-clock path, as described under
Hold below.

The latest arrivals are those of nextpnr's own timing analysis. On the test
block they agree with its detailed net timing report to the picosecond for
every direct crossing. For the earliest arrival we take the minimum of each
SDF arc, which nextpnr itself does not use, so the skews are pessimistic.

``make crossings SEED=n SPEED=g`` routes seed n on grade g with ``--write``
and ``--sdf`` unless that route is already there, runs the check, and
``tools/placement_picture.py`` draws the placement of the same run. Grade 8
routes in ``build/pnr/seedn``, grade 7 in ``build/pnr_grade7/seedn``, from
the netlist of its own grade, so both grades can be routed at once. A route
that misses a clock keeps its outputs, and the check reads them without
routing again.

Limits of the check:

* nextpnr gives no clock network delay (clock arcs are zero in its SDF), so a
  difference in clock arrival between the flops of one bus is not in the skew.
  The smallest Gray bound leaves over 5 ns for it.
* Its slice flops have zero setup on DI and M, and 0.287 ns on LSR at
  speed grade 8. On grade 7 the LSR setup is 0.356 ns, which lowers the two
  reset synchronizer bounds of the table to 7.643 and 12.443 ns.
* One timing corner is checked, the speed grade of the run.

What has been run
~~~~~~~~~~~~~~~~~

The check has been run on the two-clock test block in ``tests/cases``, which
holds one port's MACs, FIFOs, port control and transmit outcome crossing, the
host bus and a cut-down core register file. On four seeds its 27 rows passed,
with the largest Gray skew 0.57 ns against 7.999 ns and the slowest held data
1.38 ns against 25.597 ns.

The full design has been routed once, on seed 1, from the RTL of commit
e5a25d0, before the buffer floorplan, the head stream register and the
per-port transmit reset copies were added. It misses ``core_clk`` (66.36 MHz
against 78.125 MHz), so it is no timing result, but its crossings are those of
the RTL described here, since those changes add none:

=====================================  ====================================
Result                                 Value
=====================================  ====================================
crossing paths found                   662, none unlisted
list rows passing                      27 of 27
largest Gray skew                      0.734 ns (RX FIFO read pointer), bound 7.999 ns
slowest two-flop synchronizer input    1.192 ns, bound 12.799 ns
slowest reset release                  1.838 ns (receive reset), bound 7.712 ns
slowest held data                      1.611 ns (host write), bound 25.597 ns
=====================================  ====================================

On the same route, the check was seen to fail with the row of ``core ready``
taken out of the list (an unlisted crossing) and with a row added that
matches nothing.

The release 1.0 netlist routed on grade 7, seed 1 (``runs/pnr``, on
7addd21), missed core_clk, but its crossings are those of the RTL above. The
check on that route:

=====================================  ====================================
Result                                 Value
=====================================  ====================================
crossing paths found                   662, none unlisted
list rows passing                      27 of 27
largest Gray skew                      0.744 ns (TX FIFO read pointer), bound 7.999 ns
slowest two-flop synchronizer input    1.609 ns (host acknowledge), bound 39.996 ns
slowest reset release                  2.454 ns (soft reset to tx), bound 7.643 ns
slowest held data                      1.968 ns (host write), bound 25.597 ns
=====================================  ====================================

Hold
----

Within one clock, hold is nextpnr's check. After routing it takes every
register input, finds the earliest arrival from each register on the same
clock, or on a clock derived from it through logic, and lists each path whose
hold slack is zero or less as an error. The list appears in the post-route
path report only when it is not empty, and ``report.json`` carries no hold
figures. ``tools/timing_summary.py`` therefore judges hold from that report: a
seed passes only when the report is there, is read to its end without an
unknown line, and holds no hold violation. A hold violation on any seed fails
``make pnr-seeds``, and the summary prints the hold result of every seed,
on grade 7 (``make pnr-seeds SPEED=7``) as on grade 8.

``make hold-check`` shows that the check is active with the options of the
full-design route. ``flow/hold_case`` holds three flops on one clock pin. One
of them takes its clock through a LUT placed in the far corner of the device,
so its clock arrives about 5 ns after that of the flop launching into it.
nextpnr reports a hold slack of -4.68 ns on that path on grade 8 and
-5.34 ns on grade 7 (``make hold-check SPEED=7``, in
``build/hold_case_grade7``), and ``flow/hold_case/run.sh`` passes only when
nextpnr reports it and the timing summary fails on it. With the LUT moved
next to the flops, nextpnr reports no violation on either grade and the
script fails. A release starts the case from CI and from the routes at once,
so runs of one grade wait for each other on a lock.

What nextpnr 0.11.1 checks and what it leaves out:

* Every same-clock register input is checked, including the paths out of the
  IDDRX1F cells and into the ODDRX1F cells.
* Global clock nets have no delay in nextpnr, so each check assumes zero skew.
  All eleven clocks of the design are on the global network (one DCCA each),
  so skew is in none of its hold results.
* The routing delay of a hold path is the one used for setup, the sum of the
  largest pip delays. The least delay in the SDF is about a fifth lower
  (0.358 against 0.458 ns on the data arc of the hold case).
* For a clock derived through logic only the routing of the last net is
  counted, and the logic delay enters with the sign that helps hold when the
  derived clock captures (+0.18 ns in the hold case). The design has no such
  clock.
* Paths between unrelated clocks are not checked. Every one of them is a
  listed crossing. The first flop of a synchronizer samples data that is
  asynchronous to it by design, and the synchronizer resolves a sample taken
  inside the setup and hold window, so no hold bound applies there.
* Pins are not register paths. The hold of the data pins at the IDDRX1F
  inputs, and that of the PHYs on the ODDRX1F outputs, belong to the I/O
  timing budgets.
* IOLOGIC cells have fixed figures in nextpnr on every grade: 0.50 ns from
  clock to the IDDRX1F outputs, and 0.10 ns setup and no hold at the ODDRX1F
  inputs. The Trellis database gives 0.281 ns (grade 8) and 0.318 ns
  (grade 7) for the former and nothing for the latter.
* One timing corner is checked, the speed grade of the run.

Clock skew
~~~~~~~~~~

We bound the skew that nextpnr leaves out with a figure per speed grade: any
two loads of one primary clock, slices or IOLOGIC, see its edge within that
time of each other.

=====  =======  ===============================================================
Grade  Skew     Mark
=====  =======  ===============================================================
8      0.30 ns  assumed
7      0.35 ns  assumed, the grade-8 figure times 1.16, the median ratio of
                grade-7 to grade-8 routing delays in the Trellis timing
                database, since the skew of a buffered network grows with its
                delays
=====  =======  ===============================================================

The ECP5 family data sheet gives the primary clock skew within a device in
its External Switching Characteristics, but we could not find its figures by
speed grade among the sources searched, so both rows stay assumed. They are
the ``skew_grade8_ns`` and ``skew_grade7_ns`` columns of ``flow/clocks.csv``,
and the crossing report takes the column of the grade that the routed netlist
names (``arch.speed``). A grade without a column is an error.

``tools/crossing_report.py`` finds the earliest arrival at every same-clock
register input from the least delays of the SDF (clock to output, logic and
routing) and subtracts the largest hold time of the input. Every such margin
must exceed the skew of the grade, or the check fails. The report groups the
paths in four classes:

* from an IDDRX1F output to the first fabric flop of its receive clock,
* from the fabric into an ODDRX1F input on ``tx_clk``,
* out of every flop of a ``sync_bit`` or ``reset_sync``, and every other flop
  that a crossing enters, into the next flop of the same clock, which takes in
  the synchronizers of the pins as well,
* every other same-clock register input.

The last class was only reported until release 1.0. It is judged now, against
the figure for the whole device, although most of its paths join
neighbouring flops whose skew is smaller. The bound runs in ``make crossings``
on the committed seed and, in a release, on every seed of both grades.

nextpnr models the delayed pad input of an IOLOGIC cell (``INDD``, the output
of the DELAYG) as a register output of the receive clock with a fixed 0.5 ns,
feeding the data input of the same cell. Those 40 paths start at the pins and
belong to the RGMII receive budget, so the report counts them with the other
pin inputs (45 in all) and bounds none of them. In the release 1.0 record they
were taken for the DDR paths and gave the 0.600 ns shown there for both DDR
classes.

A slice flop takes at least 0.329 ns from clock to output on grade 8 and
0.379 ns on grade 7, and has a hold time of at most 0.231 and 0.268 ns on M.
A direct flop-to-flop path therefore keeps 0.098 ns (grade 8) or 0.111 ns
(grade 7) plus its routing at zero skew.

The report of release seed 1 of grade 8 (19057d3), read again with this
check, and of the same netlist on grade 7, seed 1:

==================================  =====  ================  ================
Path                                Paths  Grade 8, margin   Grade 7, margin
==================================  =====  ================  ================
IDDRX1F output to fabric            72     0.976             1.149
fabric to ODDRX1F input             80     1.048             1.112
out of a synchronizer flop          745    0.359             0.394
every other same-clock input        73618  0.359             0.394
skew of the grade                          0.300             0.350
==================================  =====  ================  ================

No path of either route keeps less than the skew of its grade. The thinnest
margins are 0.059 ns on grade 8 and 0.044 ns on grade 7, on direct
flop-to-flop paths with the least routing, such as a counter's event register
and the second stage of a synchronizer, and both rest on the assumed skew. The grade-7
route misses core_clk, so its margins are those of a placement that is not
closed.

The check was seen to fail on the same grade-7 route with the grade-7 skew
raised to 0.40 ns in a copy of the clock list: 158 synchronizer paths and
1149 other paths failed, and the report ended with status 1::

   out of a synchronizer flop           745     158     0.394    0.400  FAIL    clocks.tx_sync.stages_TRELLIS_FF_Q.M (tx)
   any other                          73618    1149     0.394    0.400  FAIL    core.counters.g_counter[107].g_event.lfsr_TRELLIS_FF_Q_3.M (core)

The unit tests plant a path of the last class under the skew, a grade-7
netlist judged against its own column, and a netlist or clock list without a
grade, and each of them must fail.

Floorplan
---------

``flow/floorplan.py`` runs in nextpnr before placement (``--pre-place``). It
constrains the 96 block RAMs of the buffer array to one region, X 0 to 126 and
Y 20 to 48, which holds the two lower block RAM rows (Y 22 and Y 46, 52 blocks
each). The row multiplexer, the SECDED encoder and decoder of every bit slice
then sit in the band between the two rows, and no buffer block lands in the
upper rows (Y 70 and Y 82), where the table copies, the FIFOs and the egress
queues are placed. The script fails when it does not find exactly 96 buffer
blocks. Everything else is placed freely. The region is drawn in the placement
picture of ``runs/pnr``.

The same script serves both speed grades, since the device, the block RAM
rows and the buffer are the same. ``tools/placement_picture.py`` reads the
region from the script and names the grade of the route, and it draws the
region on grade-7 routes as on grade-8 ones.
