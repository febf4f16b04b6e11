Verification
============

A testbench case is a stimulus file. ``tools/make_stimulus.py`` writes it from
a case name and a seed, the top-level testbench plays it at the pins and
writes a trace, and the reference model (``model/judge``) reads both files and
decides the case. The testbench also fails a case on its own for a block RAM
collision, a protocol error seen by a PHY model, or a time-out.

Stimulus file
-------------

One event per line, fields separated by spaces, ``#`` starts a comment. Times
are in nanoseconds from the release of the board reset. Numbers are decimal
unless written with ``0x``. Byte strings are hexadecimal without spaces.

=================================================  ==========================================
Line                                               Meaning
=================================================  ==========================================
``case NAME SEED``                                 first line
``ppm PORT PPM``                                   receive clock offset of PHY ``PORT``
``drift PORT PPM_PER_MS``                          its rate of change, bounded to +-100 ppm
``host AT write ADDR DATA``                        SPI register write
``host AT read ADDR EXPECT``                       SPI read; ``EXPECT`` is a value or ``any``
``host AT exact read|write ...``                   the same, with ``spi_cs_n`` falling at
                                                   exactly ``AT``
``host AT waitready``                              poll ``STATUS`` until the core is ready
``host AT waitbank BANK``                          poll ``BANK_IN_FLIGHT`` until bank ``BANK``
                                                   has no frame in flight
``host AT counter N``                              read 64-bit counter ``N`` into the trace
``host AT waitdelay PORT``                         poll ``RX_DELAY`` of ``PORT`` until it is
                                                   not busy and applies what was asked
``host AT rxcentre PORT LOW HIGH``                 set ``RX_DELAY`` of ``PORT`` to the middle
                                                   of the sweep's clean settings, which must
                                                   lie from ``LOW`` to ``HIGH`` taps
``frame PORT AT FLAGS BYTES``                      one frame, from the destination address
                                                   to the last FCS byte
``clock PORT AT stop NS``                          the PHY receive clock stops for ``NS``
``boardreset AT NS``                               board reset pin low for ``NS``
``pll AT unlock NS``                               PLL model loses lock for ``NS``
``end AT``                                         stop sending; drain, final reads, finish
``route BANK A.B.C.D/LEN NEXTHOP``                 model only: a prefix of bank ``BANK``
``nexthop BANK INDEX PORT MAC [host]``             model only: a valid next hop, with ``host``
                                                   a host next hop (staged bit 52)
``host AT inject PORT CLASS BYTES``                the host writes the frame (1 to 1520 bytes
                                                   without FCS) and its ``INJECT_DESCRIPTOR``
                                                   for egress ``PORT``, class 1 high
``controlplane POLL_NS ANSWER``                    the control plane of *Host packet path
                                                   cases* runs, answering with ``ANSWER`` 1
``routeraddr A.B.C.D PORT``                        a router address on ``PORT``, whose host
                                                   route the tables hold
``dscp BANK DSCP CLASS``                           model only: class 1 is high
``portmac PORT MAC``                               model only: the port's own address
=================================================  ==========================================

The testbench ignores the lines marked model only. The same tables reach the
design through the host writes that the generator compiles from them, so the
model sees the prefixes and the design sees the endpoints.

Host operations run one after another in file order, each starting at its
``AT`` or when the previous one ends, whichever is later. An ``exact`` access
drops ``spi_cs_n`` at its ``AT`` whatever the oscillator phase, with the first
SCK edge 200 ns later, the interface's minimum, and the testbench writes an
``error`` line if the previous operation is still running then. Frames of one port are
sent in file order, each at its ``AT`` or 12 bytes of gap after the previous
one, whichever is later, with 7 preamble bytes and the SFD before the
destination address.

``FLAGS`` is ``-`` or a comma-separated list:

=============  ==============================================================
Flag           Meaning
=============  ==============================================================
``rxer=K``     the PHY asserts RX_ER on byte ``K``
``cut=K``      the receive clock stops after byte ``K`` (the rest is not sent)
``lat``        the frame goes to an idle egress port and must meet the
               first-byte latency bound of 2 us
``hold``       the frame may be dropped by congestion (queue or buffer limit)
``skew=PS``    the PHY sends the frame with its data ``PS`` ps later than RXC
               (-4000 to 4000), see *Receive capture window*
``garble=X``   the frame is captured wrong (``sure``) or may be (``maybe``)
``counted``    a frame captured wrong counts once among the capture counters
=============  ==============================================================

A MAC address is written as six hexadecimal bytes with colons
(``02:52:54:00:10:03``). With ``cut=K`` the receive clock stays stopped for
20 us after byte ``K`` and then runs again. A ``clock`` line stops the clock at
its ``AT`` whatever is on the wire, and frames due during the stop wait for it.

A ``pll`` line takes LOCK away for ``NS``. The PLL model stops its outputs at
their next edge, runs them 2 % fast for the second half of ``NS`` and gives
LOCK back at its end. An unlock in the low half of a clock cycle leaves a runt
pulse of 0.15 periods (1.2 ns for TXC) at the next rising edge. One in the high
half lengthens that half by as much and leaves no runt, so a frame on the wire
then pauses whole, and its ending shows in a ``tx`` line. A ``boardreset``
line also holds the PLL in reset, so its outputs stop without a runt, start
again 10 oscillator cycles after the release and lock after 50 (2 us). The
transmit monitor takes a runt as a cut in the frame on the wire once the
testbench has asked for an unlock (see *Trace file*), and fails on one
otherwise. Host operations must not run into a board reset, since the
management domain ignores SPI while it is in reset.

The table lines of one bank that stand together, with no host, ``boardreset``
or ``pll`` line between them, give that bank's whole contents. They take effect
at the next ``BANK_CONTROL`` activation of the bank, and a later group for the
bank replaces them. A DSCP value without a ``dscp`` line is low class, so the
generator writes an entry for every DSCP value its frames use.

Every frame of the file is sent. The generator places ``end`` after the last
frame, and the host lines after ``end`` run once the testbench has seen the
design drain. They are the final reads: the counters the model needs,
``RESERVED_COUNT``, ``BANK_IN_FLIGHT`` and ``FREE_COUNT``.

Trace file
----------

The testbench writes one line per event, times in picoseconds.

=============================================  ==================================================
Line                                           Meaning
=============================================  ==================================================
``rx PORT INDEX T``                            frame ``INDEX`` (0-based, per port, file order)
                                               put its first destination byte on the pins at ``T``
``tx PORT T FCS BYTES``                        a frame left ``PORT``; its first destination byte
                                               at ``T``; ``FCS`` is ``good`` or ``bad``; bytes
                                               from the destination address to the FCS
``cut PORT T READING FCS BYTES``               a frame on ``PORT`` that ended before its SFD,
                                               or met a TXC runt at ``T``, as a link partner
                                               receives it in one reading (below); ``FCS`` is
                                               ``good``, ``bad`` or ``none`` when the partner
                                               sees no SFD; ``BYTES`` as for ``tx``, ``-``
                                               when there are none
``read ADDR VALUE``                            result of a host read
``counter N VALUE``                            result of a counter read
``refused``                                    the status byte showed a refused access
``collisions N``                               block RAM collisions seen in the run
``error TEXT``                                 a check inside the testbench failed
``done T``                                     the run finished at ``T``
``host INDEX START END``                       host operation ``INDEX`` (0-based over the
                                               ``host`` lines) ran from its first to its last
                                               rising SCK edge
``punt PORT REASON T BYTES``                   the control plane read a frame of ingress
                                               ``PORT`` with punt reason ``REASON`` from the
                                               ring; ``T`` is the first SCK edge of its
                                               ``PUNT_HEAD`` read; bytes with the FCS
``inject PORT CLASS T VERDICT BYTES``          an inject descriptor for ``PORT`` was written
                                               at ``T`` (its last SCK edge); ``VERDICT`` is
                                               ``accepted`` or ``refused``; bytes without FCS
=============================================  ==================================================

The transmit monitor samples the pins 2 ns after each TXC edge, as a PHY with
the RGMII-ID clock delay does. A TXC pulse that has fallen again by then is a
runt. The PLL model leaves one as it loses lock, and the low nibble that its
rising edge launches stays on the pins for only 1.2 ns. Both edges of the
runt reach the pins, so the bytes after it keep their nibble pairing and only
the byte under the runt is in doubt. The monitor follows such a frame to the
end of TX_EN and writes one ``cut`` line for each way a partner can receive
that byte:

===========  ===================================================================
Reading      Byte under the runt
===========  ===================================================================
``sampled``  its high nibble twice, sampled 2 ns after each edge like every
             other byte
``intact``   as sent, by a PHY with less clock delay (or from a wider pulse)
``missed``   not received, by a PHY that does not see so short a pulse
``-``        no runt; the frame ended before its SFD
===========  ===================================================================

In each reading the partner drops the preamble bytes and starts the frame
after the SFD, and when another byte comes first it sees no frame. The line
takes the time of the runt, or of the end of TX_EN for a frame without one.
After the runt the clock stops for half of the unlock, and the monitor, like a
partner that waits for TXC, takes the frame up again when the clock returns. A
partner that takes some other value for the byte under the runt gets a frame
that differs from the ``intact`` reading in that byte alone. CRC-32 detects
every such difference, so that frame has a good FCS only when the ``intact``
one is a good frame with that byte wrong.

There is one ``read`` line for each ``host read`` and one ``counter`` line for
each ``host counter``, in file order. The polls of ``waitready`` and
``waitbank`` give no ``read`` line. A ``refused`` line is written for every
transaction whose status byte shows the refused flag. For ``waitready`` and
``waitbank`` the ``host`` line spans the whole poll and ends with the last SCK
edge of the read that saw core ready or a zero count, and for ``counter`` it
spans both register reads. The model also works without ``host`` lines, but
then it knows only the earliest time at which each host write can start, so a
change of configuration bounds the frames before it and not after.

A ``waitbank`` that still reads a nonzero count after 5 ms stops and writes an
``error`` line. A port queues at most 121 frames (*Specification*, *FIFOs and
queues*), which leave in about 1.5 ms at line rate even at 1522 bytes, so the
bound is over three times the longest drain. Low-class frames can wait longer
behind high-class traffic that keeps coming, so a case that waits for such a
bank must pause that traffic.

Reference model
---------------

The model is written from the specification alone. It takes the routes from the ``route``
lines and matches prefixes directly, not through the compiled endpoints. It
learns when a bank becomes active from the host writes to ``BANK_CONTROL``.

The model (``model/``, built into ``build/model_cc/judge``) runs as
``judge [--verbose] STIMULUS TRACE``. It prints every failed check, a verdict
and the line ``N passed, M failed``, and exits non-zero if a check failed. A
check that cannot run, such as a needed counter that was not read, fails.

Host operations and configuration states
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We replay the host operations in order. Each write that changes what a
decision reads starts a new configuration state: ``CONTROL`` bit 0 (a core
reset clears ``table_valid`` and every ``PORT_MAC``), the ``PORT_MAC``
registers, and a ``BANK_CONTROL`` activation with the bank's table lines.
Following the specification, a frame whose first byte arrives before the first
SCK edge of a write does not see it, and one arriving 1 us after its last SCK
edge does. In between either state is allowed. Without ``host`` lines the
first SCK edge is bounded from below by ``AT`` and by the bits of the earlier
operations at 6.25 MHz, and the last edge is unknown.

The frames of one ingress port must use states that never go back. We take
them in arrival order and give each the earliest allowed state that explains
what was seen. A failure names the frame and the difference.

Good frames
~~~~~~~~~~~

For a frame with no ingress error the model applies the checks of the
specification in order (short, destination address, EtherType, version, IHL
and total length, checksum, TTL, destination address, table valid, route) and
gets either a drop reason or a forward. A forward gives the egress port, the
class from the DSCP map and the expected bytes: the next-hop MAC, the egress
port's MAC, TTL less one, the checksum by RFC 1624 equation 3, checked against
a full recomputation, and a new FCS.

A transmitted frame with a good FCS is matched to its stimulus frame by the
bytes from the EtherType to the FCS, with TTL and checksum masked. It must equal
the expected bytes on the expected port. A frame that is not delivered must be
a drop, must be flagged ``hold``, must fall in a reset or clock-loss window, or
must be the one frame that an armed double-bit ``ECC_INJECT`` may cost its
port. A frame flagged ``lat`` must be delivered with its ``tx`` time at most
2 us after its ``rx`` time. Delivered frames of one ingress port, egress port
and class must leave in arrival order.

Cut frames
~~~~~~~~~~

Every ``cut`` line must fall within a core reset window (below), since only a
transmit reset ends a frame before its SFD and only a PLL unlock leaves a
runt. A reading with a good FCS is a frame that the partner takes as whole, so
it must also equal, byte for byte, the expected bytes of a forward to that
port for a frame found by the key above, in one of the configuration states
the frame may have seen. That frame must have no ingress error, and no ``tx``
line and no other cut may deliver it, although the readings of one cut may
agree. A match does not count as a delivery, because the frame falls in the
reset window, which allows either. Readings with a bad FCS, and those with no
frame, are checked only for their time.

Counters
~~~~~~~~

Each frame adds a range to each counter it may touch: exactly one for what is
certain, zero to one for what depends on timing. Counters are cleared by every
core reset, so only frames after the last one count in full. A counter read
after the end must lie in its range, and a number above 273 must read zero. Drop
reasons, receive errors, congestion drops and ECC counts whose lower bound is
above zero must be read. Where all their terms were read, the two counter
identities of the specification are checked too.

Timing-dependent outcomes are checked by sums:

* the congestion drops (``CNT_DROP_NO_BUFFER`` and ``CNT_DROP_QUEUE_LIMIT``)
  over all ports against the missing ``hold`` frames,
* per egress port, ``CNT_TX_BAD_ENDED`` and ``CNT_TX_UNDERRUN`` against the
  frames with an ingress error that the engine forwarded there,
* per egress port, the ``tx`` lines with a bad FCS against ``CNT_TX_BAD_ENDED``
  and ``CNT_TX_UNDERRUN``, with ``CNT_TX_ECC`` as the only allowed excess.

A frame captured wrong may be counted in ``CNT_RX_FRAMES``, ``CNT_RX_BYTES``
(up to two bytes over its length), any engine drop, ``CNT_FORWARDED`` and the
bad endings of any egress port. Per port, the sum of ``CNT_RX_FCS``,
``CNT_RX_PHY_ERROR``, ``CNT_RX_RUNT``, ``CNT_RX_PREAMBLE_ERROR`` and
``CNT_RX_SFD_ERROR`` is checked as well, where the port has frames flagged
``garble``. Each frame captured wrong adds zero to one to that sum, and
exactly one when it is flagged ``counted``.

Every ``clock`` stop longer than 850 ns counts once in ``CNT_RX_CLOCK_LOSS``
of its port, one shorter than 740 ns never, and one in between either way.
A frame with an ingress error that leaves with a good FCS fails at once.
The transmit counters ``CNT_TX_FRAMES`` and ``CNT_TX_BYTES`` are compared
with the ``tx`` lines themselves.

Windows
~~~~~~~

A frame may be lost, without fixed counts, when it overlaps:

* a receive reset of its port, from the first SCK edge of the write that sets
  the ``PORT_CONTROL`` bit to 2 us after the last edge of the write that clears
  it,
* a clock stop of its port, until 14 us after the clock runs again,
* a core reset, from the first SCK edge of the ``CONTROL`` write, or the start
  of a board reset or PLL unlock, to the end of the ``waitready`` after the
  release, including frames still queued then.

Delivered frames in a window are still judged bit-exactly.

Run checks
~~~~~~~~~~

A case also fails on an unparsed line in either file, an ``error`` line, a
missing or nonzero ``collisions`` line, a missing ``done`` line, a ``read`` or
``counter`` line that answers another address, a read that differs from its
``EXPECT``, a ``FREE_COUNT`` after the drain other than 3072, a missing
``refused`` line when an access was made while ``CONTROL`` bit 0 held the core
in reset, a ``refused`` line when no access could be refused (an access
running into a board reset or PLL unlock, or made while the core rebuilds,
may be refused), and a
``TABLE_WRITE`` or ``ENDPOINT_COUNT`` write to a bank that has been active
since the last core reset with no ``waitbank`` of it since. That write breaks
the host's rule for a table change (*Specification*, *Banks and the flip*),
so frames still queued on the bank may leave with its new next-hop MAC.

What the model does not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The exact frame that a congestion drop, an uncorrectable word or a reset
  window costs. Only the counts are checked.
* The time at which a configuration change takes effect within the window
  above, and anything inside a window when the trace has no ``host`` lines.
* MDIO, PHY resets, interrupts and ``PHY_IRQ``. No case uses them.
* Which frames a transmit reset or a runt cuts, and where. A cut reading with
  a bad FCS or no frame is checked only for its time, so a frame spoiled
  when it could have left whole goes unnoticed.
* First-byte latency of frames not flagged ``lat``, and any rate figure. The
  line-rate cases show the rate by having no drop.
* Counters that were not read. The generator reads what the model needs and,
  at full scale, the receive and transmit totals too.

Test cases
----------

``tools/make_stimulus.py CASE SEED [--out FILE] [--scale full|ci]`` writes a
case. Every case starts with ``waitready``, the port addresses,
``QUEUE_FRACTION``, the tables compiled by ``tools/route_compiler.py`` into a
bank and its activation. Frames are Ethernet II to the port's address, IPv4
with IHL 5 to 15, and a payload that starts with a 32-bit frame id (ingress
port in bits 31:24, sequence in bits 23:0). The FCS and the header checksum are
correct unless the case wants them wrong.

The generator places traffic from its own estimate of the SPI time: 10.5 us a
write, 12 us a read, 24 us a counter, 120 us for the first ``waitready``, 60 us
after a soft reset and 150 us for a ``waitbank``, with 50 us to spare. A
testbench SPI host slower than that makes the first frames meet an unconfigured
core, and the case fails with the frames and counters named.

=========================  ==================================================  =======  =======
Case                       Content                                             Full     ci
=========================  ==================================================  =======  =======
``smoke_short``            all ports, 64 to 200 bytes, FCS and RX_ER errors,   200 us   200 us
                           IHL 5 to 15 with bad checksums, TTL 1, no route,
                           other DA, not IPv4, version 6, multicast and zero
                           destinations, short headers, port 6 reset under
                           traffic, drifting clocks
``linerate_N``             N = 64, 65, 71, 96, 1518 or ``mix``: every port     2 ms     100 us
                           back to back to its own idle port, all ``lat``
``latency_idle_ihlN``      port 0 to idle port 7, ``lat``, IHL N, while        2 ms     100 us
                           ports 1 to 7 send 65-byte frames at line rate
``congestion_3to1``        ports 0, 2 and 3 send 1518 bytes at line rate to    5.5 ms   400 us
                           port 1 (``hold``), port 4 to port 5 is ``lat``
``table_update``           bank 1 loaded and activated under full traffic,     2.8 ms   1.8 ms
                           low-class frames held behind high-class
                           traffic, bank 0 reloaded with the differences
                           once its frames have left, and activated
``port_reset_midframe``    port 3 at 1500 bytes reset for 30 us in             1 ms     150 us
                           mid-frame
``core_reset_midtraffic``  soft reset under traffic, a core read right after   1.8 ms   1.1 ms
                           ready, reconfiguration
``bad_frames``             bad FCS, RX_ER, runts and giants to idle port 1     1 ms     200 us
                           and busy port 3
``spi_read_turnaround``    register reads with known values under traffic,     600 us   250 us
                           counters compared with the model
``ihl_options``            IHL 5 to 15, each with a good and a bad checksum    370 us   190 us
``ecc_single``,            ``ECC_INJECT`` armed for port 2, which alone        200 us   100 us
``ecc_double``             sends
``core_reset_table``       bank 1 active, half of bank 0 written, core         1.6 ms   1.2 ms
                           reset, frames dropped for no table until bank 0
                           is active
``drain_short_drops``      seven ports at line rate with 65-byte frames that   2 ms     100 us
                           have no route, port 7 to idle port 0 ``lat``
``host_access_in_reset``   refused core accesses during and after a soft       1.3 ms   1.3 ms
                           reset, ``STATUS`` and ``REFUSED_COUNT`` read back
``clock_loss_midframe``    port 6 cut at byte 500 of a frame, later a 10 us    500 us   200 us
                           clock stop
=========================  ==================================================  =======  =======

The cases below apply the board reset and the PLL unlock alone, and give the
receive resets and a short unlock their earliest transfer afterwards.

============================  ===============================================  =======  =======
Case                          Content                                          Full     ci
============================  ===============================================  =======  =======
``board_reset_midtraffic``    board reset of 4 us under traffic on every       1.9 ms   1.2 ms
                              port, an ``ID`` read with ``spi_cs_n`` falling
                              200 ns after the release, a refused core read,
                              ``STATUS``, ``REFUSED_COUNT`` and
                              ``IRQ_ENABLE`` read back, reconfiguration
``pll_unlock_midtraffic``     PLL unlock of 20 us under traffic on every       1.9 ms   1.2 ms
                              port, ``STATUS`` read while unlocked and after
                              LOCK returns, a refused core read,
                              reconfiguration
``port_reset_first_frame``    port 2 reset in mid-frame, ports 0, 1 and 3 to   300 us   100 us
                              6 at line rate, then ``lat`` frames to idle
                              port 7 from 2 us after the last SCK edge of
                              the write that clears the port
``clock_loss_first_frame``    port 6 clock stopped for 10 us in mid-frame,     300 us   100 us
                              ports 0 to 5 at line rate, then ``lat`` frames
                              to idle port 7 from 14 us after the restart
``pll_glitch_host_access``    six PLL unlocks of 20 ns, each ending while a    1.8 ms   1.5 ms
                              core read is in flight, each followed by
                              ``waitready`` and a core read, then
                              reconfiguration and traffic
============================  ===============================================  =======  =======

The durations run from the first frame to the last, and in the reset and
table cases they include the reconfiguration. Configuration adds about 0.9 ms
of SPI writes to every case and the final reads about 21 us per counter. At ci scale a case simulates 1.4 ms
(``ihl_options``) to 4.3 ms (``core_reset_table``), and ``smoke_short``
1.6 ms.

The cases below were added to reach RTL lines that the cases above leave
unreached (see *Line coverage*).

==============================  ============================================  =======  =======
Case                            Content                                       Full     ci
==============================  ============================================  =======  =======
``header_checks_every_port``    every header check fails on every port,       140 us   50 us
                                IHL 4 and a total length below 4 x IHL
                                among them, good frames ``lat``
``table_writes_under_load``     300 table writes to the inactive bank while   3.2 ms   240 us
                                every port sends 64-byte frames at line rate
``ecc_single_weight5``          as ``ecc_single``, the flipped bit in a       200 us   100 us
                                weight-5 column
``host_registers``              ``IRQ_ENABLE``, ``PHY_IRQ``, unused           410 us   330 us
                                addresses, MDIO reads and a write on both
                                sides, a counter number past the last
``port_reset_all_repeated``     all eight receive ports reset together 12     630 us   170 us
                                times under 65-byte traffic
``drain_all_ports``             all eight ports at line rate with 65-byte     2 ms     100 us
                                frames that have no route
==============================  ============================================  =======  =======

The next case reads a counter that no case above reads after it has moved.

==============================  ============================================  =======  =======
Case                            Content                                       Full     ci
==============================  ============================================  =======  =======
``rx_overflow_after_reset``     every port at line rate through a soft        1.5 ms   1.1 ms
                                reset and the rebuild after it, so that
                                every RX FIFO overflows, then
                                reconfiguration and ``lat`` traffic
==============================  ============================================  =======  =======

The overflowed frames fall in the core reset window, so the model accepts any
``CNT_RX_OVERFLOW`` from zero up to their number and would not notice a counter
that stopped counting. The counts seen are kept with the top-level run records.

The cases below aim at a partial last word copied on the threshold, trains
of short frames to idle ports and frame tags reused while a frame waits.

===============================  ===========================================  =======  =======
Case                             Content                                      Full     ci
===============================  ===========================================  =======  =======
``partial_word_threshold``       port 0 to idle port 7 ``lat``, 121 to 127,   2 ms     150 us
                                 153, 159, 185, 191, 505, 511, 1503 and
                                 other lengths with 25 to 31 bytes in the
                                 last word, while ports 1 to 7 send two
                                 short frames and one of 96 to 200 bytes to
                                 their own idle ports, placed so that those
                                 copies start as port 0's copy ends
``trains_short_idle``            every port sends 64 to 96-byte frames at     2 ms     100 us
                                 the minimum gap to its own idle port, all
                                 ``lat``
``tag_wrap_congestion``          bursts of high-class 1518-byte frames from   2 ms     300 us
                                 ports 1 to 3 to port 0 (``hold``), and from
                                 ports 4 to 6 low-class frames to port 0
                                 followed by 24 short frames to their own
                                 idle ports, so that their writers reuse the
                                 tags of queued frames
===============================  ===========================================  =======  =======

We ran the three cases with ``bash tb/run_case.sh CASE --sim verilator
--scale ci|full``, seed 1, on the RTL of dfda037. All six runs pass, and no
frame underran:

============================  =====  ======  ==========  =======  =======  ==========
Case                          Scale  Frames  Model       Worst    Mean     Longest
                                             checks      ``lat``  ``lat``  data read
                                                         ns       ns       wait
============================  =====  ======  ==========  =======  =======  ==========
``partial_word_threshold``    ci     335     771         1297     1281     5
``partial_word_threshold``    full   3791    7894        1299     1280     7
``trains_short_idle``         ci     997     3082        1359     1324     5
``trains_short_idle``         full   20000   60115       1440     1365     9
``tag_wrap_congestion``       ci     201     491         none     none     4
``tag_wrap_congestion``       full   1899    3775        none     none     4
============================  =====  ======  ==========  =======  =======  ==========

With the closing chunk (RTL of 245c31f), ``bash tb/run_case.sh
trains_short_idle --scale ci`` passes with 3,098 model checks, the worst
``lat`` frame at 1319 ns, the mean at 1297 ns and a longest data read wait of
7 cycles. The full size was not run on it.

In ``tag_wrap_congestion`` at full size all 123 low-class frames that ports 4
to 6 sent to port 0 left after more than 16 later frames of their own port
had arrived (up to 295), and 15 of 18 at ci scale, so their tags were in use
again while they waited. The 131 frames that did not leave are the counted
``CNT_DROP_QUEUE_LIMIT`` of port 0.

``partial_word_threshold`` does not reach the schedule of *Partial last word
on the threshold*: its longest data read wait is 7 cycles against the 14 of
the unit bench. That schedule needs the other ports' first words and link
reads to be captured in the very cycle of the target's request, with each
round robin standing right after the target. At the pins a frame's timing
reaches the core through its own drifting receive clock, the engine and the
queues, so seven ports cannot be placed to the cycle, and an egress port
that writes 8 TX FIFO entries per word asks for a data word about once in
8 cycles. The case is kept for the path it does cover, a partial last word
copied on the threshold beside traffic on every port.

Host packet path cases
~~~~~~~~~~~~~~~~~~~~~~

``tb/linerate_stimulus.py FILE --case CASE [--seed N] [--scale full|ci]``
writes the cases below, and ``tb/run_case.sh`` takes a case from it when the
name is one of its own. Each case adds to the usual configuration a /32
host route for 192.168.p.1 on every port p (next hop 100 + p, host bit
set), the five policers, ``PUNT_CONTROL`` and a write of 1 to
``HOST_PATH_STATUS``. The short case ``tb_host_path`` runs in CI from
``tests/cases/tb_host_path.stim``, which ``run_case.sh`` first compares with
what the generator writes for seed 1 at ci scale.

An ``inject`` line is one sequence on the bus: a ``STATUS`` read, a burst
write of the frame to ``INJECT_WINDOW`` padded with zeros to whole words,
the ``INJECT_DESCRIPTOR`` write, a ``HOST_PATH_STATUS`` read and a
``STATUS`` read. Its trace line says ``refused`` when bit 2 of
``HOST_PATH_STATUS`` or the refused bit of the second ``STATUS`` read is
set. The first ``STATUS`` read clears a refusal left by earlier accesses.

The control plane starts when a ``waitready`` sees the core ready. It reads
``HOST_PATH_STATUS`` every ``POLL_NS``, and at once again after each frame.
For a visible frame it reads ``PUNT_HEAD``, then the frame and four more
words in one burst, so that the read runs into the ring line after the
frame. It then reads ``STATUS``. A refused access means that a core reset cut
the read short, and the frame is neither traced nor released, so it is read
again if it is still in the ring. Otherwise the control plane writes the
``punt`` line and ``PUNT_RELEASE``. With ``ANSWER`` 1 it answers an ARP
request and an ICMP echo request whose target is a router address, on the
ingress port in class 0:

* the ARP reply is padded to 60 bytes and has the port's ``portmac`` address
  as its source and sender,
* the echo reply has IHL 5, TTL 64, the request's identification and
  payload, and new IPv4 and ICMP checksums.

A host line that is due takes the bus before the control plane does, and
the control plane starts no access within 5 ms of an ``exact`` one. Once
the ports are quiet and every host line before ``end`` has run, it reads the
ring empty, and the final reads wait until its answers have left. The
testbench fails a case on a ``PUNT_HEAD`` length outside 64 to 1522 bytes,
a nonzero byte past the frame in the window or a punted frame with a bad
FCS.

==========================  ==============================================  =======  =======
Case                        Content                                         Full     ci
==========================  ==============================================  =======  =======
``tb_host_path``            ARP requests and pings answered on ports 0      300 us   300 us
                            and 1, ARP for another address, one TTL,
                            one no-route and one link-local punt, injects
                            of 59, 60 and 1518 bytes, ports 2 and 3 to
                            idle ports ``lat``. A window write of word 380
                            comes before the 60-byte inject, and words 0
                            to 5 and word 380 before the 1518-byte one,
                            so both are accepted only because their own
                            word 0 starts the run again
``host_answer_linerate``    every port at line rate to the next, with one   5 ms     500 us
                            ARP request and one ping for its router
                            address among its frames
``host_punt_reasons``       every reason and its overlaps with the          9.1 ms   4.6 ms
                            earlier checks (TTL 0 and 1, no route with
                            TTL 1, link-local with TTL 1 and 255, a group
                            outside 224.0.0.0/24, another multicast
                            address, a ping to the router with TTL 1 or a
                            bad checksum, ARP for other addresses), with
                            every reason enabled, then ARP and local
                            alone, then none, beside ``lat`` flows
``host_punt_flood``         every port at line rate, half punts of every    2 ms     200 us
                            reason far over its policer, half ``lat``
                            frames to the next port; the host reads the
                            ring only after the ports are quiet
``host_arp_policer``        long pings to the router from every port over   6 ms     800 us
                            the local policer, ARP requests for the router
                            within the ARP policer, ARP for other
                            addresses
``host_inject_lengths``     injects of 59 to 64 and 1515 to 1519 bytes      11 ms    4.3 ms
                            (ci: 59, 60, 1518 and 1519) in both classes on
                            ports 0 to 3, ports 4 to 7 sending to them
``host_inject_linerate``    injects on every port under line rate to the    7.6 ms   4.5 ms
                            next port (``hold``), then to port 1 while
                            ports 0, 2 and 3 hold its queue at the limit,
                            port 4 to port 5 ``lat``
``host_table_flip``         bank 1 activated, an inject on every port,      4.5 ms   4.3 ms
                            ``waitbank`` 0, bank 0 reloaded and activated,
                            ``waitbank`` 1, while pings, traceroute probes
                            with TTL 1 to 3 and no-route frames are punted
``host_core_reset``         soft reset while ports 0 to 3 punt at line      3.4 ms   2.6 ms
                            rate, an inject and a ``HOST_PATH_STATUS``
                            read before the configuration again
``host_pll_unlock``         PLL unlock in the window write of a 1518-byte   12.6 ms  12.6 ms
                            inject and in the window read of a 1518-byte
                            ping, each followed by an inject while the
                            reset-seen bit is set and the configuration
``host_burst_past_end``     no-route frames from ports 0 to 3 at random     6 ms     850 us
                            gaps, polled every 2 us, so that a copy often
                            writes behind the frame being read past its
                            end, ports 4 to 7 at line rate
==========================  ==============================================  =======  =======

An SPI byte takes 1.28 us, so a 1518-byte inject or punt read holds the bus
for about 2 ms and ``tb_host_path`` simulates about 10 ms in all. An inject
whose descriptor write is refused on the host bus, because the core is not
ready, never reaches the core and is not counted in ``CNT_INJECT_REFUSED``,
although its trace line says ``refused``.

Receive capture window
----------------------

The IDDRX1F model takes its input at the clock edge and has no setup or hold
time, so in simulation any data delay short of a whole bit time captures
cleanly. The PHY model therefore decides what a capture edge outside the
window sees. A frame with a ``skew`` flag is played with its RXD and RX_CTL
edges moved later against RXC by the skew, and its port keeps this timing from
then on. For each RXC edge the PHY model drives the edge's value only during
the span in which the receive budget of the I/O timing note (*RGMII receive*)
would capture it. A bit that changes from one edge to the next is random
between the two spans. A bit that does not change is never disturbed, so the
idle line and the preamble survive any skew, and a loss comes from the SFD or
the data.

The span is placed with the figures that the I/O timing note marks as assumed:

============================================================  =================
Figure                                                        Value
============================================================  =================
Data valid before and after RXC at the PHY (TsetupT, TholdT)  1.2 ns
Board, input buffer and clock skews, summed                   0.20 ns
IDDRX1F setup and hold                                        0.305, 0.197 ns
Clock insertion delay                                         1.5 ns
============================================================  =================

The simulation has no clock network, so the PHY model moves its data earlier by
the insertion delay instead, the middle of the assumed range of 1.0 to 2.0 ns.
A value is then captured while the insertion delay, less the data delay, less
the skew, lies from -0.695 to 0.803 ns, the window of the note. With the
58 taps of the reset delay the skew window runs from -753 to 745 ps. The tap
and the PHY timing of the models have no spread, so the edges are sharp. The
generator still flags a frame within 50 ps of an edge ``garble=maybe`` and
one further out ``garble=sure``. Near a skew of half a bit time the edge takes
the neighbouring value whole, so the nibbles are shifted and the SFD is never
found in its place. Those frames are lost as well.

A windowed port runs its pins one nominal byte time (8 ns) behind its frame
player, so that a value can be placed before its own clock edge. Its ``rx``
times carry that offset. A port that never sees a ``skew`` flag plays exactly
as before, so no other case changes.

============================  ===============================================  =======  =======
Case                          Content                                          Full     ci
============================  ===============================================  =======  =======
``rx_skew_window``            every port steps its skew from -4 ns to +4 ns    1.2 ms   200 us
                              by 100 ps (250 ps at ci), with steps 60 ps on
                              each side of both edges, 6 frames of 64 to
                              256 bytes a step (2 at ci), then back to the
                              middle, at the reset delay
``rx_delay_window``           ``RX_DELAY`` of every port read at its reset     40 ms    20 ms
                              value, the skew sweep above with every loss
                              ``counted``, then a host sweep with the skew
                              of port p fixed at -900 + 200 p ps: all ports
                              step ``RX_DELAY`` from 0 to 124 taps by 4
                              (by 8 at ci), ``waitdelay``, 4 frames a step
                              (3 at ci) and the five capture counters read,
                              then ``rxcentre`` and line rate at the centre
============================  ===============================================  =======  =======

Both cases check that:

* no frame flagged ``garble=sure`` leaves with a good FCS, and every frame that
  does leave is the forward of its frame, bit for bit,
* every frame without a ``garble`` flag is delivered,
* per port, the capture counters (``CNT_RX_FCS``, ``CNT_RX_PHY_ERROR``,
  ``CNT_RX_RUNT``, ``CNT_RX_PREAMBLE_ERROR`` and ``CNT_RX_SFD_ERROR``) add up
  to at most one count for each frame captured wrong, and to exactly one with
  ``counted``,
* the chunks all return and no bad ending is left uncounted.

``rx_skew_window`` does not ask for a count, because the receive MAC of the
release gives up a burst in its preamble without one. ``rx_delay_window``
needs the ``RX_DELAY`` registers and the two counters of the preamble and the
SFD. Its host sweep places each port's frames after every ``waitdelay`` and
1 us per tap moved, since the rate at which ``RX_DELAY`` steps is not yet
given. The testbench keeps the three capture counts that the stimulus reads
after each setting. ``rxcentre`` takes the longest run of settings in which
they did not move, writes its middle, rounded down, to ``RX_DELAY`` and waits
for it to apply. The sweep reads ``CNT_RX_PHY_ERROR`` and ``CNT_RX_RUNT``
besides the three counts of the preamble, the SFD and the FCS, because a
frame captured wrong at the end of its RX_CTL ends as a PHY error, and one
whose SFD is found late as a runt. With the three counts alone, a setting
whose lost frames all ended that way would look clean. ``rxcentre`` writes an ``error`` line when no setting was clean or when
the middle lies outside ``LOW`` to ``HIGH``. The generator sets that range
from the clean and the uncertain settings of the sweep and makes sure that
every tap count in it captures cleanly, so the line-rate frames after it must
all pass, and they are ``lat``.

Results of ``tb/run_case.sh CASE --scale ci|full`` with the testbench of
41393a5 on the RTL of 2f2dbd5 (Verilator, seed 1):

==================  =====  ======  =========  ===========  ==========  ========
Case                Scale  Frames  Delivered  Lost,        Lost,       Result
                                              counted      uncounted
==================  =====  ======  =========  ===========  ==========  ========
``rx_skew_window``  ci     594     144        54           396         PASS
``rx_skew_window``  full   4056    864        440          2752        PASS
==================  =====  ======  =========  ===========  ==========  ========

Of the frames flagged ``garble=maybe``, 6 of 12 (ci) and 48 of 96 (full) were
delivered. The counted losses are ``CNT_RX_FCS`` (32 and 228) and
``CNT_RX_PHY_ERROR`` (22 and 212). ``CNT_RX_PHY_ERROR`` comes from RX_CTL,
which changes only at the ends of a frame. No lost frame was forwarded.

``rx_delay_window`` failed on 2f2dbd5, which had neither the ``RX_DELAY``
registers nor the two counters: the registers read zero, every setting of the
host sweep captured alike, ``rxcentre`` landed outside its range on seven
ports, and the model found 168 frames flagged ``garble=sure`` delivered whole.
With the registers, the counters and the up-only stepping it passes at ci
scale (2364 checks). The DELAYF model had to pass a change at 0 taps without
a zero delay, which the bench is built to refuse. The full-size result is in
the release run.

Each new check was seen to fail:

=============================================  ==================================================
Planted fault                                  Failure
=============================================  ==================================================
a delivered frame flagged ``garble=sure``      has an ingress error but left port 1 with a good
                                               FCS
every loss of ``rx_skew_window`` flagged       the sum of the capture counters of port 3 is 1,
``counted``                                    expected 56 to 56
a frame of port 3 captured wrong left          was not delivered
unflagged
``CNT_RX_PREAMBLE_ERROR`` of port 3 read as    is 1000, expected 0 to 56
1000
the generator's window 100 ps wider on each    frames 60 ps outside an edge were not delivered
side
the ideal router of the unit tests receives    ``garbled_forwarded`` in ``tests/unit``
a frame captured wrong whole
it loses one without a count                   ``garbled_uncounted`` in ``tests/unit``
the register of 2f2dbd5 (no ``RX_DELAY``)      ``rxcentre`` outside its range, as above
=============================================  ==================================================

The first four took the ci stimulus and trace of ``rx_skew_window`` and changed
one file. The second one shows as well that the receive MAC of the release
counts 1 of the 56 frames that port 3 lost.

Not checked:

* The spread of the tap delay (±15 %) and of the insertion delay. The window
  is simulated at one insertion delay and with exact taps.
* Frames received while ``RX_DELAY`` moves. The cases send none then.
* The rate at which ``RX_DELAY`` steps. The case allows 1 us per tap, and a
  slower design makes the first frames of a setting meet a moving delay.
* Which capture counter a loss goes to. Only their sum is judged.

First-byte latency
------------------

The PHY model writes the ``rx`` time at the receive clock edge that samples
the first destination byte at the pins, and the transmit monitor writes the
``tx`` time at the transmit clock edge that launches it, so a latency runs
from pin to pin. The model fails a ``lat`` frame that leaves more than 2 us
after it arrived and prints the worst and the mean of the case.

``tools/latency_by_length.py STIMULUS TRACE`` splits the ``lat`` frames of a
run by length and IHL. It marks a frame as held when it left exactly one gap
and preamble after the frame before it on its port, because such a frame
waited for a busy transmit MAC and not for the path that the latency budget
counts. It fails on an unparsed line, on a ``lat`` frame without a frame id of
its own and on one that was not delivered, and its tests run with the unit
tests. ``tb/unit/writer/latency_bound.sh`` runs the chunk writer alone against
arbiters that always answer after their longest wait, over 21,856 runs of
clock phase, length and frame before, and passes the results to
``tools/latency_by_length.py --derive``, which gives the worst first byte out
for every length and IHL and fails when one reaches 2000 ns (*Specification*,
*First-byte latency*). It is not part of CI. ``PLANT=extra_wait`` builds a
writer that holds every frame 31 cycles before its ``start_valid`` and must
make it fail.
``tb/unit/writer/latency_alignment.sh`` runs eight writers against the free
list, write path and link table of the RTL with frames on the other seven
ports in step, as trains, or found by a search, and fails when a start point
or a last header entry comes later than the derived one, or when its first
byte out, derived from its own start point, header entry and links, does. It
needs the results of ``latency_bound.sh``, fails without them, and ran in
22 minutes with two jobs on 85f66f7. ``PLANT=lowered`` and ``PLANT=extra_wait``
must make it fail, and ``SEARCHES=0`` leaves out the searches. Neither script
is part of CI.

``tb/unit/writer/latency_bound.sh`` also measures the writer terms of the
underrun margin. Beside the runs of the derivation it runs copies on the
threshold (96 bytes or more) at the longest waits behind trains, at the
shortest waits, and with the shortest waits until the frame's start word
commits and the longest after it, 28,288 runs, and passes them to
``tools/latency_by_length.py --margin``, which gives the least margin of the
commit path, the chunk-boundary link path, the partial last word and the
frame status for every history of the ingress and fails when one is negative
(*Specification*, *Start threshold and underrun margin*). ``MARGIN=0`` leaves
these runs out. The whole script took 363 s with two jobs on fad14f7.

``tb/unit/writer/latency_trains.sh`` derives the bound behind trains of 2 to
16 frames of 65 bytes with the single-writer bench (74,880 runs, every 100 ps
of clock phase) and then runs
the eight writers against the free list, write path and link table of the RTL
with such a train and a timed frame on one port and the same trains, in step
or staggered, on the other seven (11,280 schedules, chosen as *Frames behind
other frames* derives them, none at random). It fails when a measured first
byte out or start point comes later than the derived one for its train,
length and IHL (each with the 0.1 ns phase step of the derivation added),
when a measured first byte out reaches 2 us, and when the derived bound
reaches 2 us. Until commit ddf93ab the derived bound reached 2 us behind two
frames or more and the script failed on ``derived_below_limit``. A bound set
below the measured worst with ``BOUND_NS`` must fail the check
``measured_below_derived``, which ``TRAINS=5-5 BOUND_NS=1700`` did in 376 of
its 752 schedules on 245c31f. ``TRAINS=2-4`` runs fewer trains. On the RTL of
245c31f the script passes every check (*Specification*, *Trains of frames*).
Its derivation took about 7 minutes with one job beside other work, and the
judge of the 11,280 schedules about 15 minutes, so it is not part of
``make unit-writer``, nor of CI.

Underrun margin
---------------

The egress unit testbench (``tb/unit/egress``) runs the eight egress ports
against models of the chunk store, the free list and the transmit MACs. Two of
its tests start every copy on the start threshold behind a writer at line
rate, on all eight ports at once, with the pointer age of 4 cycles that the
margin allows. Both fail on any underrun. The store model takes the ports'
link reads and fetches as two requests of each port, judges an open fetch on
the writer's current chunk and the last three chunks it closed, and checks
that a port never fetches a chunk open again after ``fetch_closed``
(``link_after_closed``).

* ``cut`` refuses a random share of the grants (``+busy=N``, 10 % unless
  set) to stand for the drain and the write guard. Such waits have no bound,
  so one wait can pass the 16 cycles of the specification, while most stay
  short. The test is a stress beyond the specification's load and neither
  confirms nor breaks the margin. It passes at 10 %. The README lists its
  failures at 30 % and more.
* ``bound`` grants every data read exactly 16 cycles after it could first be
  granted, and every first word and every link read exactly 8 cycles after.
  The model answers ``fetch_closed`` at once, puts each writer's links at the
  latest time it allows and takes every free at once, so nothing but the frame
  bytes is random. Each of 19 rounds starts one frame on every port, with
  lengths from 96 to 1522 bytes over the chunk boundaries and the partial last
  words, and every port gets every length. ``tb_bound_wait`` checks the
  model's grants, and a planted extra cycle fails it.

The model gives every port its longest wait whatever the other ports do. The
store, with one data grant a cycle, could not do that for all eight ports at
once, but each port only meets waits that the arbitration allows it, and the
specification bounds each wait without bounding how often a reader meets its
longest.

``bound`` passes. The reader keeps its link read on the store beside its data
read, so a chunk costs two data reads of 19 cycles at the bound and one cycle
to move to the next chunk, 39 cycles against 40 on the wire. We ran it seed 1
with the waits set by ``+data_wait``, ``+first_wait`` and ``+link_wait``. The
lead is how far ahead of the transmit MAC's turn the latest TX FIFO entry
arrived. The bench counts an underrun once the MAC has waited 2.5 cycles for
an entry.

=========================  ===========================  ============
Waits (data, first word,   Copies that underrun,        Least lead,
link), cycles              of 152                       cycles
=========================  ===========================  ============
16, 8, 8 (``bound``)       0                            2.0
16, 8, 0                   0                            6.0
17, 8, 8                   40                           below zero
18, 8, 8                   80                           below zero
16, 8, 16                  72                           below zero
8, 4, 4                    0                            6.5
0, 0, 0                    0                            6.5
=========================  ===========================  ============

From 17 cycles on a chunk takes 2 x (2 + 17 + 1) + 1 = 41 cycles, more than
the wire gives, so long copies fall behind. A link wait of 16 holds back each
frame's partial last word, which waits for its link. These rows lie beyond
the specification, show how little it has to spare, and are not misses.

``bound_short`` runs the same waits with frames of 64 to 95 bytes, which
start only when complete. Each of 64 rounds starts one frame on every port.
Odd rounds offer the descriptor at the writer's start and even rounds 20
cycles after the frame's last link, and every port gets every length both
ways. None of the
512 copies underran on bec627c, with a least lead of 5.6 cycles. A transmit
MAC planted at twice the line rate (``short_underrun``) fails it.

Partial last word on the threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy that starts on the threshold fetches a partial last word only after
the frame's last link, because the store never counts a partial word as
committed (*Unit interfaces*, *Chunk writer to chunk store*). The fetch path
of that word is therefore the writer's last word write, its last link write,
the port's link read and the data read, one after another.
``tb/unit/g20_schedule`` times this path on the RTL. It wires the real units
of one ingress and one egress port, and the bench drives every other
interface of the arbiters:

=================  ======================================================  ==================================
Unit               Connected                                               Bench side
=================  ======================================================  ==================================
``chunk_writer``   ingress 2: RX FIFO read side, admission, allocation,    RX FIFO entries at line rate
                   release, start, write, link, head stream                (receive MAC timing, 4-cycle
                                                                           crossing)
``free_list``      admission, allocation, release, frees, counts           drain reader tied off, no drops
``chunk_store``    every writer, reader and fetch interface, progress      writers 0, 1 and 3 to 7, readers
                                                                           0 to 4, 6 to 8, second drain
                                                                           reader
``egress_port``    egress 5: descriptor, progress, link read, fetch,       descriptor 2 cycles after the
                   returns, frees, next-hop MAC, TX FIFO                   start, MAC entry answered at once
``async_fifo``     TX FIFO of egress 5, core to transmit clock             none
``rgmii_tx_mac``   its read side and outcome                               outcome taken at once
=================  ======================================================  ==================================

The bench requesters stay silent until word 0 of the copy is granted, so the
copy starts on the shortest waits. From then on they answer every request of
the target in the cycle in which it is made, so that both are captured
together and each round robin, left after the target by its previous grant,
serves all the others first:

* seven writers with a buffer word, a link entry and, while they hold a
  reservation, a chunk request,
* eight link readers (reader 8's place taken by the second drain reader) in
  the cycle after the target writer's link write that the port's held link
  read waits for,
* on every target fetch, first words from six egress ports, from the port
  after the target a cycle later, and ordinary words from reader 8 and from
  each port whose first word was granted, until the target is served. Before
  the fetch the port after the target takes one ordinary read, so that its
  first word is granted last and the seven readers after it come before the
  target again.

The TX FIFO entries beyond word 0 are compared with the frame. The lead of a
data entry is the transmit cycle in which the MAC must hold it (the cycle of
byte 4e - 4, since it holds back four bytes, and for the ``ENTRY_END`` the
cycle of the last four bytes) less the cycle in which the FIFO's read side
could first have put it in the MAC's head register. A word's lead is the
least of its entries, in whole transmit cycles. A run fails on a negative
lead, an outcome other than ``TX_SENT``, a byte count other than the
frame's, a bad status or a wrong entry. ``bash tb/unit/g20_schedule/run.sh``
runs 22 lengths at 8 receive phases (1.6 ns apart) and 4 transmit phases
(2 ns apart) with the waits above (``bound``), 10 lengths with the
``rotate`` schedule below, and a transmit MAC planted at twice the rate,
which must fail ``late_word``.

On the RTL of dfda037 ``bound`` passes. The least lead over the phases, and
the waits the target met in that run (cycles from the request; a fetch
counts the 2 cycles of capture and compare):

=======  ==========  ====  ==========  ============  ===========  ===========
Bytes    Least lead  Word  Last fetch  Last link     Write, link  Allocation
         ns                            read after
                                       last link
=======  ==========  ====  ==========  ============  ===========  ===========
96       88          1     16          3             0, 0         0
120      88          1     15          11            8, 8         0
121-122  56          3     16          11            8, 8         0
123-124  40          3     16          11            8, 8         0
125      24          3     16          11            8, 8         0
126-127  16          3     16          11            8, 8         0
128      24          3     16          11            8, 8         0
152-159  16          4     16          11            8, 8         7
185      56          5     16          11            8, 8         7
191      24          5     15          11            8, 8         7
1497     64          46    12          11            8, 8         7
1518     88          1     13          11            8, 8         7
=======  ==========  ====  ==========  ============  ===========  ===========

The specification's review of this path (*Design review*, row G20) puts the
word of a 127-byte frame 9.6 ns late. The bench reaches every wait of that
derivation but two cycles of the data read: the target waits 14 cycles after
its compare against the 16 of *Arbitration and waits*. The cycle lost to a
write of the same word cannot come, because the partial word was written
long before its fetch. The eighth ordinary reader cannot come either: after
seven first words the round robin stands after the port of the last one, so
that port is served after the target, and the drain never makes data reads
at all (reader 8 stands in for it here). Two cycles are 25.6 ns, which turns
the derived 9.6 ns late into the 16 ns of lead measured. The measured lead
contains the TX FIFO crossing at every phase run, and 126 and 127 bytes
again at 64 phases (transmit phases 1 ns apart) also keep 16 ns. Without
the data reads of reader 8 the last fetch waits 13 cycles and the least lead
is 24 ns. The chunk wait stays at 7 of 11, because the bench does not run the
free FIFO's prefetch dry, and the clocks have no ppm offset (at most 0.2 ns
over a 127-byte frame).

``rotate`` keeps one first word per other port, as the specification
assumes, but times them. Ports 1 to 4 read ordinary words, and ports 6, 7
and 0 each ask for a first word in the cycle in which the round robin would
reach the target. A granted first word turns the order back to the port
after it, so ports 1 to 4 come before the target again, and the last word of
the frame waits 19 cycles after its compare. Every length from 121 to 127
and 152 to 159 bytes then underruns, up to 48 ns late (127 and 152 to 159
bytes), while 96 and 128 bytes keep 80 and 192 ns. The 16-cycle wait of the
specification is therefore not a bound of the arbiter as built, since first
words move the round-robin order. The ordinary reads of ``rotate`` come
every 5 cycles per port, faster than an egress port that writes 8 TX FIFO
entries per word can keep up for long, so the schedule lies beyond the
load of the specification. With ``+pace=N`` a port asks
for an ordinary word only N cycles after its grant before last. At
``+pace=8`` the last fetch still waits 19 cycles. At ``+pace=16``, one word
per 8 cycles with two in a burst, a search over 576 timings of the three
first words (``+rotate_at0`` to ``+rotate_at2``) found at most 11. A real
port, with two reads in flight and 8 cycles to write each word, lies between
the two, and we have not modelled it exactly.

With the partial last word committed and the data read order of dfda037,
``bound`` passes and ``rotate`` still underruns 152 to 159 bytes by 48 ns:
their last word is the first of the third chunk and partial, it comes by the
link path, and its fetch waits 21 cycles. Since first-word grants no longer
move the data read order (review row K12), the same schedule cannot turn the
order back. On commit 5d1b824 both schedules pass, ``rotate`` with at most 7
cycles on the last fetch and at least 192 ns of lead, and ``bound`` with at
most 14 cycles and at least 120 ns, the tightest word now word 1. The
planted transmit MAC at 10 % above its rate kept 42 ns of lead there, so the
plant now runs the MAC at twice its rate, which fails ``late_word`` by 32 ns.

``make unit-g20_schedule`` took 85 s from a clean build with two jobs.

Head link and word 0
~~~~~~~~~~~~~~~~~~~~

Since commit bec627c the egress port asks the head link in ``F_START``, as
soon as it takes the frame from its queue, and no longer when the copy
starts. The copy starts with the first fetch. Six checks of the bench follow
the rules of *Specification*, *Arbitration and waits* and *First-byte
latency*, and run in every test:

* ``head_link_ask``: the head link read goes out before word 0 is fetched,
  and at most 4 cycles after an idle port takes the descriptor (class queue
  write, queue read, descriptor fields with the link asked in ``F_START``,
  request register).
* ``head_after_link``: a frame that is complete at its start fetches word 0
  only after the cycle in which its head link returned. A frame shorter than
  96 bytes is always complete at its start. A longer one counts as complete
  when its writer had left it by the cycle its descriptor was taken, or, on an
  idle port, by the cycle of the start decision.
* ``word0_at_start``: an idle port is in ``F_START`` 3 cycles after it takes
  the descriptor and decides in the cycle of the start point, or at once when
  that has passed. A frame that starts on the threshold fetches word 0 in the
  second cycle after the decision, without its head link.
* ``word0_latency``: when every link read is granted exactly at its longest
  wait of 8 cycles, an idle port fetches word 0 of a frame that was complete
  before its descriptor at most 19 cycles after the descriptor. That is the 4
  cycles above and the 15 of a head link read (*First-byte latency*): 2 for
  capture and compare, the wait of 8, 3 to the return, and 2 to take the link
  and present the fetch.
* ``link_single``: a port presents a link read only when none of its own is
  on its way.
* ``link_ahead``: before the copy starts, a port reads only the links of the
  head chunk and of the chunk after it.

The store model fails any link read that it grants before the link is
written (``store_model``). Three tests time the change:

* ``idle`` sends 112 complete frames of 64 to 1522 bytes to idle ports, one
  every 1500 cycles on each port, each descriptor 200 cycles after the
  frame's last link. The store grants every read at its longest wait, as in
  ``bound``.
* ``early`` offers 160 descriptors at idle ports soon after the writer's
  start, so most are taken while the writer is still on the head chunk and
  the store holds the head link read until the chunk closes. Half the frames
  have 64 to 95 bytes and start complete, and the others are longer. A
  quarter of the frames are long ones written at full speed with the
  descriptor up to 40 cycles after the writer's start, so that their
  threshold can come before the head link returns or pass before the
  descriptor. The other descriptors come within 12 cycles. The store refuses
  10 % of the grants at random.
* ``bound_short``, above.

Each test prints, for the copies on idle ports, the worst number of cycles
from the descriptor and from the copy start to the fetch of word 0. For these
figures the copy start is the later of the descriptor's arrival and the
frame's start point, the first cycle in which the port's progress inputs show
``START_WORDS`` committed or the writer gone from the frame. The descriptor
counts as first when the port had it at least 4 cycles before the start
point, so that its head link read was out, and the column First of the table
below says which came first. On bec627c, seed 1:

===============  ==========  =========  ==========  ======  ==========  ==========
Test             Bytes       Start      First       Copies  Descriptor  Copy start
                                                            to word 0   to word 0
===============  ==========  =========  ==========  ======  ==========  ==========
``idle``         64          complete   start       8       19          19
``idle``         65 to 95    complete   start       18      19          19
``idle``         96 to 1522  complete   start       86      19          19
``early``        64          complete   start       3       12          12
``early``        64          complete   descriptor  3       45          6
``early``        65 to 95    complete   start       3       13          13
``early``        65 to 95    complete   descriptor  81      68          2
``early``        96 to 1522  complete   start       11      14          14
``early``        96 to 1522  threshold  start       15      5           5
``early``        96 to 1522  threshold  descriptor  44      65          2
``bound_short``  64          complete   start       8       19          19
``bound_short``  64          complete   descriptor  8       60          14
``bound_short``  65 to 95    complete   start       248     19          19
``bound_short``  65 to 95    complete   descriptor  248     68          2
``bound``        96 to 1522  threshold  descriptor  152     65          2
===============  ==========  =========  ==========  ======  ==========  ==========

Every copy of ``idle`` takes exactly the 19 cycles of the bound, so the check
has no slack. Asked in ``F_CHAIN``, as before bec627c, the head link makes it
20 cycles. The change therefore gains one cycle where the descriptor comes
after the start point. A threshold start fetches word 0 two cycles after the
decision, 5 cycles after a late descriptor. Where the descriptor waits, a
frame of 65 to 95 bytes has its head link back before the end of the frame,
because its head chunk closes one chunk before the last. It fetches word 0 two
cycles after its start point, the least the port can do, and so gains the
whole head link read, up to 15 cycles. A 64-byte frame has one chunk, so its
head link is its last link, written at the end of the frame, and word 0
follows 6 cycles (random waits) to 14 cycles (longest waits) after the start
point. The descriptor figures of ``early``, ``bound_short`` and ``bound`` are
mostly the writer's time to the start point.

The planted faults of these checks are built from copies of
``egress_port.sv``, changed by ``sed`` in ``run.sh``, each into a bench of
its own:

===========================================================  ===============  ===================
Fault                                                        Test             Caught by
===========================================================  ===============  ===================
head link asked only in ``F_CHAIN``                          ``idle``         ``head_link_ask``,
                                                                              ``word0_latency``
word 0 fetched before the link (``head_early`` always set)   ``early``        ``head_after_link``
``link_pending`` ignored, so a second link read goes out     ``basic``        ``link_single``
``head_early`` never set, a threshold start waits for links  ``early``        ``word0_at_start``
start decision waits for the head link                       ``early``        ``word0_at_start``
store grants link reads without the pointer table (bench)    ``early``        ``store_model``
only the head link allowed before the copy (bench)           ``early``        ``link_ahead``
descriptors only after the frame is complete (bench)         ``early``        ``tb_coverage``
===========================================================  ===============  ===================

With ``head_early`` never set, a threshold start still fetches word 0 at once
while the writer's progress allows an open fetch of it, so that fault shows
only where the descriptor comes after the writer has committed five words.

``tb_coverage`` fails ``idle`` and ``early`` when they miss what they are
for: a copy that is not complete at an idle port, a head link asked before
it is written in ``idle``, or in ``early`` no descriptor taken on the head
chunk, no head link held, no threshold start, or no complete copy of 64 or of
65 to 95 bytes with its descriptor first.

The bench's own view of Q, which ``queue_limit`` judges each drop and each
acceptance against, was updated for one port only up to 7d4dea0, because the
loop that refreshes it lacked ``begin`` and ``end``. The check therefore
failed on random seeds 302, 303, 403, 502 and 503 (a frame dropped with Q 0
in the bench's view) and could not fail for most ports elsewhere. With the
loop mended, seeds 101 to 103, 302 to 304, 403, 404, 502 and 503 all pass
with ``queue_limit`` evaluated on every take.

Reused tags
~~~~~~~~~~~

Tags count a writer's frames modulo 16, so a frame that waits in its queue
while its writer admits 16 more sees the writer on a later frame with its own
tag. The port must take such a frame as complete (specification, *Scheduling
and order*). The bench keeps, for every frame, the first cycle in which its
progress inputs no longer show the writer on it, once they have, and two
checks judge every copy against it:

* ``open_while_held``: an open fetch is presented at most one cycle after
  that cycle, which is the port's view register and its request register.
* ``word0_after_left``: a frame whose writer had left it by the cycle in
  which the port asked its head link (the first cycle of ``F_START``) fetches
  word 0 exactly two cycles after the head link returns. It neither waits for
  a later frame's progress nor fetches word 0 before its link.

``head_after_link`` and ``word0_at_start`` no longer leave out frames whose
tag was reused. The rule rests on two properties of the core, and the bench
follows both:

* A writer starts a frame only while at most three of its frames wait for
  their descriptor to be taken, as the engine holds no more. Without this
  the bench could hand a port a descriptor 16 frames behind its writer.
* A descriptor is offered only once the port's progress inputs have shown
  its frame, or once the frame is complete. In the core it follows the
  writer's start by 38 cycles or more. ``early`` and ``bound_short`` offered
  descriptors in the writer's first cycle before, where the progress inputs
  of a 4-cycle pointer age still showed the writer's previous state. On
  bee47f9 that failed ``start_threshold`` in 248 of the 256 copies so
  offered in ``bound_short``, because the live bit cleared before the frame
  showed. These descriptors now come up to 5 cycles later.

The test ``tags`` makes the case in eight rounds, each on its own port. A
100-byte copy is held by a closed TX FIFO, a 300-byte frame waits behind it
in the low or the high class, and its writer then admits 16 or 32 more
frames. The last of them carries the waiting frame's tag and is written
slowly (60 cycles a word), and the FIFO opens once it has committed 0 to 10
words. In two rounds the last frame is queued at the same port in the other
class, and in two it is dropped there at the queue limit. ``tb_coverage``
fails the test unless at least three low and three high frames start after
their tag was reused.

On d2ab9de, ``make unit-egress`` (``JOBS=2``) gave ``83 passed, 0
failed``. In ``tags`` 8 frames of both classes met their tag reused before
their start, and the test evaluated ``word0_after_left`` on 168 copies and
``open_while_held`` on 273 open fetches, and passed. The same bench run against ``egress_port.sv`` of
dfda037, which judges a frame by its tag alone, fails as follows (seed 1 for
``tags``):

==============  ======  ====================  ===================  ===================
Test            Errors  ``word0_after_left``  ``head_after_link``  ``open_while_held``
==============  ======  ====================  ===================  ===================
``tags``        15      7                     5                    3
``random`` 102  3       2                     1                    0
``random`` 201  7       6                     1                    0
``random`` 203  5       3                     1                    1
==============  ======  ====================  ===================  ===================

In ``tags`` every round fails but the one in which the later frame is queued
in the high class at the same port and leaves first. In round 0 the waiting
frame, left by its writer in cycle 583, waited in ``F_START`` on the later
frame's progress and fetched word 0 in cycle 841, not in cycle 701, two
cycles after its head link returned. In round 1 it started at once on the later frame's threshold, fetched word 0
without its head link and word 1 open 292 cycles after its writer had left
it. Two planted faults of the record are built as copies of
``egress_port.sv`` and run ``tags``: ``record_never_cleared`` keeps the live
bit set, and ``record_place_ignored`` takes any frame of the writer for the
recorded one. ``word0_after_left`` catches both.

Line coverage
-------------

``tb/run_coverage.sh`` runs every case at full size in a Verilator build with
line coverage (``make -C tb verilator COVERAGE=1``, in ``build/tb/coverage``),
``JOBS`` cases side by side (4 unless set). Each case is judged as by
``tb/run_case.sh`` and writes its own data, and a case that fails fails the run.
The data is merged, ``build/coverage/annotated`` gets the annotated sources,
and ``tools/coverage_report.py`` writes the figures per RTL file and unit to
``build/coverage/coverage.md``.

The testbench and the primitive models are left out of the build
(``tb/coverage.vlt``). A line counts when Verilator placed a line or branch
point on it, and it is covered when every such point was reached at least once,
in every instance that has its own points (the eight engines do). This is the
rule of ``verilator_coverage --annotate-min 1``, and the script fails when the
two counts differ. The report fails below 90 % of the lines, on missing data, on
an unparsed line of the data, and on data that names an RTL file outside
``flow/rtl_files.f`` or a line past the end of its file.

Boundary checks
---------------

Four modules in ``tb/assertions`` are bound into the Verilator testbench of
the design, like the port-use monitor, and watch the unit boundaries of
*Unit interfaces* through hierarchical names. Icarus has no ``bind``, so its
runs go without them. A failed check writes an ``error`` line into the trace,
so the testbench and the model both fail the case. The checks start once the
core has left its first reset.

A unit is in reset in every cycle whose closing clock edge samples its reset
high. A registered output keeps its value until the first such edge, so the
checks of levels in reset (``valid``, ``ready``, ``acknowledge``,
``request``) start at the second cycle, and a signal still high in the first
is counted and reported at the end of the run. The writer's ``read_ready``,
which the reset gates directly, and every transfer into logic in reset fail
from the first cycle on.

==================================  ==========================  ================================================
Check                               Boundary                    Fails when
==================================  ==========================  ================================================
``rx_mac_idle_in_reset``            receive MAC to RX FIFO      the MAC writes an entry in its reset
``rx_write_lost``                   receive MAC to RX FIFO      the MAC, out of reset, writes while the FIFO
                                                                write side holds
``rx_fifo_transfer_in_reset``       RX FIFO to writer           an entry is taken while the read side is in
                                                                reset or holds
``rx_fifo_valid_in_reset``          RX FIFO to writer           the read side shows an entry in its reset
``rx_fifo_entry_held``              RX FIFO to writer           an entry not taken is withdrawn or changed
``rx_writer_ready_in_reset``        RX FIFO to writer           ``read_ready`` is high in the core reset
``core_idle_in_reset``              every boundary between      a ``valid``, ``ready``, done, grant or return is
                                    core units                  high in the core reset
``admit_protocol``                  writer to free list         ``admit_done`` without ``admit_request``, or
                                                                ``admit_ok`` without ``admit_done``
``admit_request_held``              writer to free list         ``admit_request`` falls before ``admit_done``
``admit_before_rebuild``            writer to free list         a frame is admitted before the rebuild is done
``write_protocol``                  writer to chunk store       ``write_done`` with no word outstanding, or a
                                                                second word taken while one is
``link_ready_unasked``              writer to chunk store       ``link_ready`` without ``link_valid``
``read_request_held``               readers to chunk store      a request or fetch changes or falls before its
                                                                grant or closed answer
``read_protocol``                   readers to chunk store      a grant without a request, a return without a
                                                                grant of its kind since the reset, or a data
                                                                read on both requests of a reader
``data_read_wait``                  readers to chunk store      a data word of an egress reader is granted more
                                                                than 16 cycles after the store could serve it
                                                                (*Read waits* below)
``first_read_wait``                 readers to chunk store      the same for the first word of a frame, more
                                                                than 8 cycles
``tx_write_lost``                   egress to TX FIFO           an entry is written while the write side holds
                                                                or shows no room, out of the core reset
``tx_fifo_transfer_in_reset``       TX FIFO to transmit MAC     an entry is taken while the MAC or the read
                                                                side is in reset
``tx_fifo_valid_in_reset``          TX FIFO to transmit MAC     the read side shows an entry in its reset
``tx_fifo_entry_held``              TX FIFO to transmit MAC     an entry not taken is withdrawn or changed
``acknowledge_in_reset``            host bus to core registers  ``acknowledge`` is high in the core reset
``acknowledge_without_request``     host bus to core registers  ``acknowledge`` rises with no rising edge of
                                                                the ``request`` wire since the core reset
``acknowledge_dropped_early``       host bus to core registers  ``acknowledge`` falls while the core still sees
                                                                ``request`` high
``read_data_held``                  host bus to core registers  the read data changes while ``acknowledge`` is
                                                                high
``request_in_reset``                host bus to core registers  ``request`` is high in the management reset
``request_while_acknowledged``      host bus to core registers  ``request`` rises while the management side
                                                                still sees ``acknowledge`` high
``request_core_unavailable``        host bus to core registers  ``request`` rises while the core is not ready
``request_not_withdrawn``           host bus to core registers  ``request`` stays high a cycle after the core
                                                                stopped being ready
``request_fields_held``             host bus to core registers  address, data or write flag change while
                                                                ``request`` is high
==================================  ==========================  ================================================

The FIFO's own simulation checks already stop the run on a write into a full
FIFO and on a read of an entry not yet written. For every boundary and reset
the run also counts the reset ends and how often a transfer was offered in the
first cycle after one.

Each check has been seen to fail. ``tb/assertions/faults.tsv`` lists a
planted fault for every check, with the case that reaches it, and
``tb/assertions/run_faults.sh`` plants each in its own copy of the committed
tree, runs the case at ci scale and passes only if the named checks fail.
It is not part of ``make ci``. On the release commit 19057d3 it caught all 26
faults (``run_faults: 0 of 26 faults missed``, three at a time, 47 minutes).
The row of the read wait checks came later. ``read_grant_withheld`` keeps
every data read of reader r away from the arbiters while the low three bits
of its chunk equal r, and on de845a8 it was caught by both checks in
``smoke_short`` (``run_faults.sh read_grant_withheld``).

Read waits
~~~~~~~~~~

``read_wait_checks`` holds the data reads of the eight egress readers to the
waits of *Specification*, *Arbitration and waits*: 16 cycles for a data read
and 8 for the first word of a frame (``read_first``). The two figures are the
module's parameters ``DATA_WAIT_LIMIT`` and ``FIRST_WAIT_LIMIT``.

The underrun margin counts one read grant wait for each word, from the time
the store could serve the word to its grant (*Specification*, *Start
threshold and underrun margin*). The check measures the same thing:

* A wait starts in the first cycle in which the reader presents a fetch that
  the store could serve, because its word is committed in a writer's current
  chunk, or was committed when its chunk's link was written however long ago,
  or because the fetch has ``fetch_open = 0``. The store captures the fetch
  with the pointer table of that cycle, and so does the check.
* The wait ends with the ``fetch_grant`` of that word. The store's capture and
  compare stages take two cycles for every word, and they are not counted, so
  a request granted at the earliest has waited 0 cycles.
* A ``fetch_closed`` after the wait has started does not end it. The word is
  still unread until the reader has read the link and fetched it again with
  ``fetch_open = 0``. The word is late by all of that, and the margin has no
  term for it, because the store should never refuse a committed word.
* A fetch that is closed before its word could be served starts its wait
  with the fetch made again. That is a word past the end of the frame, since
  the store commits a partial last word with its byte count.
* Holds on the scoreboard before a word is committed are not waits. The
  margin counts them in its writer terms.

Every case prints one line at its end, whether it passes or fails, with the
longest data wait, the longest first-word wait and the longest wait that did
not cross a ``fetch_closed``, all in cycles, then the number of waits and how
many of them crossed a ``fetch_closed``. A figure of -1 means that the case had
no such wait.

.. code-block:: text

   read waits: data 12 first 0 cycles (without fetch_closed 12), 64621 waits, 0 across fetch_closed, limits 16 and 8

``tb/run_full.sh`` adds the line to its summary and fails a case whose log
lacks it. The figures of every case at full size are in ``runs/sim``.

Resets
------

Each reset has a case that applies it alone in mid-traffic and a check of the
first transfer after it ends. The boundary checks run in every case, so the
first cycle after every reset end is judged. In all runs so far no boundary
inside the core was offered a transfer in that cycle, because the units come
up idle and the FIFOs stay held for their reset handshake, so a directed case
gives each reset the earliest transfer that the interface allows.

==========================  ===========================  ==============================================  ======  ======
Reset                       Alone in mid-traffic         First transfer after it ends                    ci      full
==========================  ===========================  ==============================================  ======  ======
receive port,               ``port_reset_midframe``,     ``port_reset_first_frame``: ``lat`` frame 2 us  pass    pass
``PORT_CONTROL``            ``smoke_short`` (port 6),    after the last SCK edge of the clearing write
                            ``port_reset_all_repeated``
receive clock loss          ``clock_loss_midframe``      ``clock_loss_first_frame``: ``lat`` frame       pass    pass
                                                         14 us after the clock restarts
core, ``CONTROL`` bit 0     ``core_reset_midtraffic``,   core read right after ready; refused and        pass    pass
                            ``core_reset_table``         served accesses of ``host_access_in_reset``
PLL unlock                  ``pll_unlock_midtraffic``    core read right after ready;                    pass    pass
                                                         ``pll_glitch_host_access``: ``request`` still
                                                         high in the first core cycle after 4 of 6
                                                         resets
board reset                 ``board_reset_midtraffic``   ``ID`` read with ``spi_cs_n`` falling 200 ns    pass    pass
                                                         after the release, at the slowest phase of the
                                                         management reset; core read right after ready
==========================  ===========================  ==============================================  ======  ======

The transmit domain is reset only with the core and the management domain only
with the board, so the rows of those resets cover them. The boundary checks
ran in every case of the table, each case at ci and at full scale with seed 1.
In those runs registered outputs of the egress ports (``read_valid``,
``free_valid``, ``tx_valid``), the head stream slices (``head_valid`` towards
the engine) and the engines (``desc_valid``) were seen high in the first cycle
of a core reset. No transfer came of it, because the unit on the other side
was in reset as well.

As the PLL loses lock its model leaves a TXC pulse shorter than the
transmit monitor's 2 ns sample delay. The flops of the transmit MACs take that
edge, but a PHY may miss the byte it launches or sample it wrongly, so every
frame on the wire can be spoiled there. In ``pll_unlock_midtraffic`` at full
scale this was once the SFD of a frame on port 2, and the monitor reported the
next byte as a bad preamble byte. The monitor then skipped the rest of such a
frame, and the model checked only that the cut fell within a core reset, so a
cut frame that left with a good FCS would have passed. The monitor now writes
every cut frame in the readings of *Trace file* and the model judges them as
*Cut frames* says. A planted ``cut`` line after the traffic of
``smoke_short`` fails the model, and so do a good-FCS reading that is a
truncated copy, one marked good against its bytes and one that repeats a
delivered frame (idealized router, *Unit tests*).

``tb/run_cut_faults.sh`` plants each row of ``tb/cut_faults.tsv`` in a copy of
a committed tree (``REVISION``, ``HEAD`` unless set), runs the row's cases
(``SCALE``, full unless set, ``JOBS`` side by side) and passes only if the
model fails every case with the row's text. It is not part of ``make ci``. At
full scale with four jobs it took 8 minutes, build included, and at ci scale
with three 6 minutes. Its row ``reset_ends_good`` makes the transmit MAC end a
frame that its reset finds past the SFD with the FCS over the bytes sent, not
inverted. Like the rows of ``faults.tsv`` it names its
line, so a rewrite of that line needs the row rewritten, and until then the
script fails with the fault not planted. At full scale it gave:

===========================  ====================  ==========================================
Case                         Before, 0311d30       With the cut frames decoded, 2643175
===========================  ====================  ==========================================
``pll_unlock_midtraffic``    passes                fails: 8 ``intact`` readings with a good
                                                   FCS, one on each port
``pll_glitch_host_access``   passes                fails: 9 readings on 8 ports
``board_reset_midtraffic``   fails                 fails: 8 ``tx`` lines, truncated copies
                                                   with a good FCS
``core_reset_midtraffic``    fails                 fails: 8 ``tx`` lines, as above
``core_reset_table``         fails                 fails: 8 ``tx`` lines, as above
``rx_overflow_after_reset``  fails                 fails: 8 ``tx`` lines, as above
``host_access_in_reset``     passes                passes
===========================  ====================  ==========================================

Without a runt no byte is lost, so the soft and board resets already showed
the fault as ``tx`` lines. ``host_access_in_reset`` has no frame on the wire
at its resets, in the unchanged run as well, so it cannot reach the fault and
is not in the row. At ci scale on 2643175 all six cases caught it. There the
unlock of ``pll_unlock_midtraffic`` took the last FCS
byte of a 1518-byte frame on port 7, whose ``intact`` reading left whole and
was matched to its forward, in the unchanged run and with the fault, so that
case failed on the other seven ports.

Unit testbenches
----------------

``make unit`` runs every ``tb/unit/*/run.sh``. Each script ends with the line
``N passed, M failed`` and one ``missed: NAME`` line for each failed check, and
``tools/unit_result.py`` passes the bench only when every missed check is
listed in ``tests/known_misses.txt``.

Register slice
~~~~~~~~~~~~~~

``tb/unit/register_slice`` judges ``register_slice`` against the rules of
*Unit interfaces*, *Register slice*, and was written from those rules and the
module's ports. The testbench drives one cycle at a time. A queue of the
entries that the slice should hold serves as the cycle model and as the
scoreboard, and the outputs are compared with it in every cycle. Within each
cycle the testbench then inverts ``in_valid`` and ``out_ready``, changes
``in_data`` and samples the outputs again, so that any path from one side to
the other within the cycle is seen. Each entry carries a running number in its
low 20 bits and random bits above them.

The testbench runs four phases:

* 1000 cycles with ``in_valid`` and ``out_ready`` high, which must move 1000
  entries in and 999 out.
* Every valid pattern with every ready pattern of one to four cycles, 30 of
  each and so 900 pairs, each repeated for 48 cycles after a reset and
  followed by a drain. The pattern of one high cycle is the source that is
  always valid. The set holds every rotation of a pattern, so every phase of
  one pattern meets every phase of the other.
* 36 directed resets: one to three cycles long, with zero, one or two entries
  held, with an entry offered or not and the consumer ready or not during
  reset, and an entry offered in the first cycle after.
* 200,000 random cycles in segments of 20 to 400 cycles. Each segment draws
  its valid and ready rates (0 to 100 % in steps of 10) and a source that
  either keeps an offer up until it is taken or may withdraw it. A reset of
  one to three cycles falls in one cycle of 400 on average.

The source keeps offering during reset and drives random data while it offers
nothing. The consumer's ready follows its pattern in reset too, but a consumer
in reset takes nothing.

==========================  ======================================================
Check                       Fails when
==========================  ======================================================
``in_ready``                ``in_ready`` differs from its rule for the entries held
``out_valid``               ``out_valid`` differs from its rule for the entries held
``out_data``                ``out_data`` is not the oldest entry held while
                            ``out_valid`` is high
``scoreboard``              an entry leaves that is not the oldest one taken and
                            not yet delivered, or leaves with none outstanding
``output_held``             an entry that was offered and not taken changes or is
                            withdrawn
``ready_registered``        ``in_ready`` changes within a cycle with ``in_valid``,
                            ``in_data`` or ``out_ready``
``output_registered``       ``out_valid`` or ``out_data`` changes within a cycle
                            with those inputs
``full_rate_in``            ``in_ready`` is low although ``out_ready`` has been high
                            in every cycle since reset
``full_rate_out``           ``out_valid`` is low from the second cycle after reset
                            on although ``in_valid`` has been high since reset
``throughput``              the first phase does not move 1000 entries in and 999
                            out
``ready_in_reset``          ``in_ready`` is high in a cycle of reset, the first
                            included
``valid_in_reset``          ``out_valid`` is high after the first cycle of reset
``empty_after_reset``       in the first cycle after reset ``out_valid`` is high or
                            ``in_ready`` low
``first_transfer``          an entry offered in the first cycle after reset is not
                            taken, or not offered in the next cycle
``drop_bound``              one reset drops more than two entries
``drained``                 after a drain an entry is still offered, or an entry
                            taken was neither delivered nor dropped by a reset
``in_ready_known``,         ``in_ready`` is unknown in any cycle, or ``out_valid``
``out_valid_known``         after the first reset edge (Icarus only)
==========================  ======================================================

Two more checks, ``fill`` and ``phase``, guard the testbench itself.
``run.sh`` lints the module with ``-Wall`` at widths 32, 52 and 1, builds the
testbench in Verilator with line coverage (``-j 2``, C++ at ``-O0`` to keep
the build short) and runs it from random flop values, and runs it in Icarus,
whose flops start unknown. The width of 52 bits is that of the head stream.

On commit 6251c38 ``make unit-register_slice`` gave ``27 passed, 0 failed`` in
89 s of wall time on a machine shared with other runs (load above 30):

=================================  =====  =======  ==========================  ===========
Run                                Width  Cycles   Entries delivered           Evaluations
                                                   (dropped by resets)
=================================  =====  =======  ==========================  ===========
Verilator, seed 1, all phases      52     249,640  75,552 (530 in 488 resets)  1,883,025
Verilator, seed 2, 100,000 random  52     149,537  47,203 (298 in 288 resets)  1,126,084
Verilator, first phase only        52     1,005    1,000                       10,041
Icarus, seed 3, 20,000 random      52     69,195   21,745 (75 in 42 resets)    529,255
Icarus, seed 4, 20,000 random      1      69,183   22,006 (86 in 48 resets)    527,444
=================================  =====  =======  ==========================  ===========

No check failed in any run.

Line coverage of the slice is read with ``tools/coverage_report.py`` from the
data of the seed 1 run, with a file list that holds only
``rtl/common/register_slice.sv`` and a minimum of 100 %. All 15 lines that
carry a point are reached, so no line of the slice stays unreached. The spare
entry is lines 32 and 33 (the spare is filled), 39 and 40 (its data is
captured) and the spare side of the output multiplexer on line 38. In the
seed 1 run the spare was filled 20,845 times and the output register was
loaded from it 20,723 times. At the top level the spare entry is not reached,
because no case stalls a head stream while an entry arrives (the coverage
record of the release run). The same report on the first phase alone, which has no back-pressure, reaches
10 of 15 lines, misses 32, 33, 37, 39 and 40 and fails, as ``run.sh``
requires.

``plant_faults.sh`` copies the module, plants each row of ``faults.tsv`` in
its own copy, runs the testbench in Icarus (seed 1, 5000 random cycles) and
requires every check named in the row to fail. The unchanged copy must pass.
``run.sh`` runs it, and on 6251c38 all eight faults were caught:

=========================  ====================================================  ========================
Fault                      Change                                                Checks that must fail
=========================  ====================================================  ========================
``spare_kept``             the spare is not marked empty when it moves on        ``in_ready``,
                                                                                 ``scoreboard``
``valid_ignores_ready``    ``out_valid`` and the spare move on without           ``out_data``,
                           ``out_ready``                                         ``scoreboard``
``wrong_entry``            the output register always loads ``in_data``,         ``out_data``,
                           never the spare                                       ``scoreboard``
``ready_from_output``      ``in_ready`` is also high with ``out_ready`` when     ``ready_registered``
                           the spare is full
``ready_in_reset``         ``in_ready`` is not gated by ``reset``                ``ready_in_reset``
``reset_keeps_spare``      reset does not clear the spare                        ``empty_after_reset``
``valid_kept_in_reset``    reset does not clear ``out_valid``                    ``valid_in_reset``
``ready_only_when_empty``  ``in_ready`` is also low while ``out_valid`` is high  ``full_rate_in``,
                                                                                 ``throughput``
=========================  ====================================================  ========================

The script was also seen to fail: a row whose replacement repeats the line
unchanged gave ``missed (passed)`` and exit 1, and a row whose line is not in
the module gave ``missed (not planted)``. With Debian's Verilator 5.032 first
on the path the testbench still passes, but ``tools/coverage_report.py`` cannot
read that version's coverage data, and ``run.sh`` fails both coverage checks.

Not checked by this testbench:

* Widths other than 1, 32 (lint only) and 52.
* Unknown values on the inputs. Every input is driven to 0 or 1 from the
  first cycle.
* The timing of the slice's paths, which the routed runs of the whole design
  cover.

Clock-crossing FIFO
~~~~~~~~~~~~~~~~~~~

``tb/unit/mac/tb_async_fifo.sv`` drives ``async_fifo`` at its full depth of
512 on two unrelated clocks, and ``tb/unit/mac/run.sh`` (``make unit-mac``)
runs it in Verilator at three clock pairs and in Icarus at the first:

=========================  ============  ===========
Pair                       Write period  Read period
=========================  ============  ===========
receive to core (default)  8.0008 ns     12.8 ns
core to transmit           12.8 ns       7.9992 ns
near clocks                8.0008 ns     7.9992 ns
=========================  ============  ===========

Every entry carries its write session, a running number and a check pattern.
The testbench runs these phases in order:

* 20,000 read cycles of random traffic, 70 % writes against 60 % ready.
* The reader stopped until the FIFO is full, which must take 512 to 516
  entries and leave ``write_free`` at zero, then a drain.
* Six rounds of side resets in mid-traffic, short and long, alone and
  together, then a reset of each side with the FIFO full.
* Back-pressure. ``read_ready`` repeats every pattern of one to four cycles
  that has a high cycle, 26 in all and with every rotation. Under each
  pattern the FIFO first drains with no writes, then meets 500 read cycles of
  write bursts (1 to 48 cycles, gaps of 0 to 63) and 250 read cycles of a
  writer that uses every free entry.
* A final drain, in which every entry of the last session must arrive.

The offer bound follows from the read side in *Unit interfaces*, *RX and TX
FIFOs*: the next entry is offered on the fifth read edge after its write from
an empty read side, and never later whatever ``read_ready`` has done, because
an entry behind the head moves up in the cycle the head is taken. The
testbench keeps the time of each accepted write and of the latest read edges
and checks the bound in both directions. The late half also asks for one
entry per read cycle while ``read_ready`` stays high and entries are waiting,
which the all-high pattern with the writer that uses every free entry
exercises in the receive-to-core pair. The bound is checked in every phase
without resets.

==========================  ========================================================
Check                       Fails when
==========================  ========================================================
order                       an entry is repeated, lost or out of order within its
                            session, or a session does not start at entry 0
late offer                  ``read_valid`` is low while the next entry was accepted
                            five or more read edges before
early offer                 an entry is first offered fewer than five read edges
                            after its write
drain per pattern           the FIFO does not empty within 3000 read cycles under
                            a pattern with no writes
skid use                    the patterns never fill the skid, never deliver from it
                            or past it, or never reach the bound exactly
capacity                    the stopped reader leaves fewer than 512 or more than
                            516 entries in the FIFO, or ``write_free`` above zero
collisions                  the block RAM model counts a collision, after each
                            pattern and at the end
last session                an entry of the last session is missing after the drain
unknown outputs             an output is unknown after the first reset (Icarus)
in reset                    a side is active or shows an entry in its own reset
==========================  ========================================================

The FIFO's own assertions stop the run on a read of an entry not yet written
and on a write over an entry not yet read, using the true pointer of the
other side.

``run.sh`` also synthesizes the FIFO alone with ``synth_ecp5`` and runs
``tools/comb_paths.py`` on the netlist. The tool follows every combinational
path from the named nets through LUTs, carry cells, wide multiplexers and the
read address of LUT RAM, and stops at flops (apart from an asynchronous set
or reset) and block RAMs. It must find no path from ``read_ready`` or
``write_gray_synced`` to CEB or OCEB of the FIFO's DP16KD, and it must find
the path from ``has_entries`` to CEB, which shows that the search sees
through the netlist. Its unit tests (``tests/unit/test_comb_paths.py``, in
``make model-unit``) run small netlists of ``tests/cases`` and the FIFO end to
end, once as it stands and once with the read side of commit 4e65849 taken
from git, where the tool reports ``read_ready`` to CEB and OCEB and the
synchronized pointer to CEB. That test fails when git cannot give the file.

Planted faults, each in its own copy of ``rtl/common/async_fifo.sv`` and run
in Icarus on the back-pressure phase alone (``+patterns_only``) or through
synthesis, were all caught on 08ebb01:

==============================  ==============================================  ================
Fault                           Change                                          Caught by
==============================  ==============================================  ================
``fifo_skid_second_lost``       an entry moving into the skid always lands in   order (lost)
                                the first register
``fifo_output_over_full_skid``  the output register is emptied while the skid   order (lost)
                                is full
``fifo_skid_head_twice``        the skid does not shift when its head is taken  order (repeated)
``fifo_bypass_past_skid_head``  the output register is shown while the skid     order (lost)
                                holds one entry
``fifo_skid_not_bypassed``      every entry passes through the skid             late offer
``fifo_read_every_other``       the RAM is read only while the latch is empty   late offer
``fifo_entries_unregistered``   the RAM read takes the pointer compare          early offer
                                directly, as on 4e65849
``fifo_ready_to_enable``        the output register also leaves on              ``comb_paths``
                                ``read_ready`` with the skid full
``fifo_pointer_to_enable``      as ``fifo_entries_unregistered``                ``comb_paths``
==============================  ==============================================  ================

``fifo_ready_to_enable`` keeps the order and the latency of the FIFO, so
only the structural check sees it. ``fifo_pointer_to_enable`` is the change
of ``fifo_entries_unregistered``, caught by both checks. A bench plant
(``+plant=7``) asks for the offer one edge early and fails the late offer
check.

On 08ebb01 ``make unit-mac`` gave ``74 passed, 0 failed``. The back-pressure
phase gave:

===========================  ==========  ==========  ==========  ========
Run                          Skid full,  Taken from  Taken past  Offered
                             cycles      the skid    the skid    at bound
===========================  ==========  ==========  ==========  ========
Verilator, receive to core   18,191      17,544      2,374       147
Verilator, core to transmit  6,175       4,927       2,424       8,225
Verilator, near clocks       10,923      10,569      1,861       1,981
Icarus, receive to core      18,227      17,298      2,554       149
===========================  ==========  ==========  ==========  ========

Not checked by this testbench:

* Metastability. The synchronizers of the model resolve at once, and on
  silicon a write can be seen one read edge later than the bound.
* Ready patterns longer than four cycles, other than the random phases.
* The structural check covers the FIFO synthesized alone. In the whole design
  the same RTL is flattened into its users, and only the routed timing
  reports of the whole design show the paths there.

Chunk store control
~~~~~~~~~~~~~~~~~~~

``tb/unit/store_control`` runs the store's control (``chunk_store`` with its
write path, pointer table, link table and read scheduler) against behavioural
writers, eight egress readers, the drain's two readers and the ECC host, and
compares every answer with a reference of the pointers, the words committed
and the links written. The checks below were added for the grade-7 store, in
which a write and a link request are captured before their grant, an egress
reader fetches its data words on a fetch request judged against its writer's
current chunk and the last three chunks that writer closed, and the drain has
a second link reader (*Specification*, *Arbitration and waits* and *Drain rate
at the store's latency*). They run in every test of the bench.

=================  ==============================================================
Check              Fails when
=================  ==============================================================
``one_grant``      a grant or a closed answer comes for a request that has not
                   been held since the cycle in which the store captured it, so
                   a request captured again and answered twice fails
``commit_chunk``   the store's pointer counts other words than those committed
                   since it moved onto its chunk, or an open read or fetch is
                   granted a word that is not committed in the chunk's present
                   use, committed before the pointer moved onto the chunk or
                   less than three cycles before the grant, or an open read on
                   the read request is granted a partial word
``commit_bytes``   the pointer's byte count of its newest word differs from the
                   word committed last
``closed_full``    an open fetch of a word past the end of the frame is granted,
                   or a word of the frame, full or partial, is refused with
                   ``fetch_closed`` while its chunk is among the three newest
                   closes of its writer that the store saw at the capture
``partial_bytes``  a returned word carries another byte count than its frame
                   gives: the bytes of a partial last word fetched open, 32 for
                   every other word
``moves``          the store's pointer differs from the reference in any cycle,
                   or a link handshake and a write of its entry into the link
                   RAM do not fall in the same cycle
``passed_unique``  a writer's passed list holds one chunk in two valid entries
=================  ==============================================================

The new test ``fetch_stress`` sends 200 short frames per writer without write
gaps, keeps readers up to 30 cycles behind their writers and lets the writers
take freed chunks again at once in 60 % of the frees. Its run must show grants
of full words from the third newest close, open grants of partial last words,
refusals of words beyond the third close, and fetches answered on a chunk that
its writer closed twice among its last three closes. A
reader in the bench asks for a word without its link whenever it lacks the
link, so unlike the egress port it also fetches chunks older than three
closes, and ``closed_full`` allows exactly those refusals.

Each check fails on a planted RTL fault, built from a copy of ``rtl/store``
with one line changed (``tb/unit/store_control/faults.py``), and run with
seed 1:

======================  ==================================================  ==================  ================
Fault                   Change                                              Test                Check
======================  ==================================================  ==================  ================
``grant_recaptured``    the read capture keeps a request in the cycle of    ``random``          ``one_grant``
                        its answer
``fetch_recaptured``    the fetch capture keeps a fetch in the cycle of     ``fetch``           ``one_grant``
                        its answer
``move_keeps_commits``  a move leaves the committed words of the chunk      ``random``          ``commit_chunk``
                        before
``move_ignored``        the pointer table ignores the move of a link write  ``random``          ``moves``
``link_unwritten``      the link RAM drops the link writes of writer 7      ``random``          ``moves``
``passed_short``        a fetch is judged on two passed chunks, not three   ``fetch_stress``    ``closed_full``
``passed_kept``         a chunk closed again keeps its older entry in the   ``fetch_stress``    ``passed_unique``
                        passed list
``commit_partial``      a partial word is committed as a full word          ``fetch_stress``    ``partial_bytes``
======================  ==================================================  ==================  ================

``commit_partial`` follows the commit line of the write path. It used to commit
the partial word at all and was caught by ``open_full``. Now that the word is
committed, the fault commits it without its count. ``passed_oldest`` (the
oldest passed entry of a chunk decides, not the newest) is kept in
``faults.py`` as equivalent and is not run: with each chunk listed once, at
most one entry hits and the order of the scan decides nothing. The bench's own
plant ``partial_bytes`` (an expected count one byte short) fails
``partial_bytes`` in ``fetch_stress``.

The older check ``closed`` tolerates a refusal from the third newest close and
does not catch ``passed_short``.

Results
^^^^^^^

On the RTL of commit bec627c, ``make unit-store_control`` gave ``59 passed,
1 failed`` and ``unit store_control: 59 passed, 1 failed, of them listed
misses: check passed_unique``. Every test and every planted fault of the
tables passed, and the one miss is ``passed_unique`` (below).
``make unit-store``, whose testbenches cover the buffer array and the SECDED
path and were not changed, gave ``32 passed, 0 failed``. The fetch figures of
the runs with seed 1:

====================================  ===========  ===========  =========  ==========  ==========  ===============
Run                                   Open grants  From third   Partial    Full words  Duplicates  Fetches beside
                                                   close        refused    refused                 a duplicate
====================================  ===========  ===========  =========  ==========  ==========  ===============
``random +fetch``                     1070         42           205        1711        42          29
``stress +fetch``                     441          80           292        368         15          7
``linerate +fetch``                   960          0            228        0           69          69
``fetch_stress``                      599          119          831        1913        19          14
``fetch_stress +reuse=0``             599          119          831        1913        0           0
====================================  ===========  ===========  =========  ==========  ==========  ===============

Every refused full word lay beyond the three newest closes of its writer. A
duplicate is counted each time a chunk enters a passed list that holds it
already. Duplicates arose in every test but ``contention``, the tests without
fetches included.

With the partial last word committed and each chunk listed once (commit
9487e17), ``bash tb/unit/store_control/run.sh`` with ``JOBS=1`` gave ``61
passed, 0 failed``, and ``tools/unit_result.py`` passes it with no listed
miss. The same runs with seed 1:

====================================  ===========  ===========  =========  =========  ==========  ==========  =============
Run                                   Open grants  From third   Partial    Past the   Frame       Duplicates  Fetches on a
                                                   close        granted    end        words                   chunk closed
                                                                           refused    refused                 twice
====================================  ===========  ===========  =========  =========  ==========  ==========  =============
``random +fetch``                     792          72           60         28         2022        0           18
``stress +fetch``                     539          55           152        86         554         0           9
``linerate +fetch``                   1188         0            228        228        0           0           79
``fetch_stress``                      917          120          241        129        2512        0           10
====================================  ===========  ===========  =========  =========  ==========  ==========  =============

In ``linerate +fetch`` the 228 partial words that were refused before are
granted, and the 228 refusals left are of the word past the end that the
reader asks for without its link.

Chunks listed twice
^^^^^^^^^^^^^^^^^^^

On the RTL of bec627c the passed list of a writer held its last three link
writes and was cleared only by a reset. When a reader freed a chunk and the
same writer took it again and closed it within its next two closes, the list
held the chunk twice, the older entry with the words of its earlier use
(``fetch_stress``, seed 1: writer 7 closed chunk 2912 for frame 1400 at cycle
60 and for frame 1401 at cycle 93). No wrong answer followed, because the
compare let the newest entry win, but ``passed_unique`` failed.

The list now clears an older entry of the chunk it adds, in the cycle of the
link write, so a chunk appears at most once in the list. No fetch on the
store loses a word it needs:

* A reader learns a chunk of its frame from the link that names it, written
  in the cycle the pointer moves onto it, or as the head chunk, current from
  ``start_valid``. So no fetch names the chunk in its new use before it is
  current, and while it is current the fetch is judged on the pointer.
* The reader of the earlier use freed the chunk only after its last data read
  returned, so no fetch of that use is on the store when the chunk is closed
  again. The cleared entry could decide no fetch that is still on the store.
* The entry added with the close carries the words of the present use, and
  the pointer moves and the entry appears at the same clock edge, so no cycle
  shows the chunk neither current nor listed.
* A chunk taken again by another writer is judged on that writer's list,
  since ``fetch_ingress`` names the writer of the reader's frame.

The list keeps the last three closes less the cleared one, which is a close
of an earlier use, so the three closes that an open fetch can need (the
specification, *Arbitration and waits*) are still listed. ``fetch_stress``
reaches the case, fetches answered on a chunk closed twice among its writer's
last three closes, and ``closed`` and ``closed_full`` pass on them.

Partial last word
^^^^^^^^^^^^^^^^^

The store commits a partial last word in the cycle of its RAM write and
returns its byte count on ``return_bytes``. The store control testbench
checks the pointer's count (``commit_bytes``), the count returned with every
data word (``partial_bytes``) and that no word of a frame is refused within
the three newest closes (``closed_full``). In the egress testbench the store
model grants an open fetch of a committed partial word with its count, and
the ``partial`` test must see such grants (``partial_open``). The TX FIFO
check of the bench compares every byte written with the frame, and
``partial_link`` compares the count returned with a partial word with the
frame's last link. The port writes the bytes of the store's count and ends
the frame with the link's status, and the two counts come from the writer's
one byte count, so a disagreement is a fault of the store or the writer. The
planted count one byte too long (``partial_count``) fails both ``tx_bytes``
and ``partial_link``. The writer testbench checks ``write_bytes`` of every
partial word (``partial_bytes``, planted ``partial_bytes``).

Two checks of the egress testbench changed with the rule. A frame of 65 to
95 bytes reaches ``START_WORDS`` with the commit of its partial last word,
so its copy starts on the threshold before the last link, and the coverage
of the ``early`` test asks for such copies whose descriptor waited at an
idle port instead of copies of that length started when complete.
``link_after_closed`` (after ``fetch_closed`` the rest of the chunk waits for
its link) can no longer be reached. A correct store answers the port's open
fetches with ``fetch_closed`` only past the end of the frame, and the port
fetches no word of that chunk again, so the planted inversion of the check
is not caught and stays a listed miss.

Drain readers
~~~~~~~~~~~~~

``tb/unit/freelist`` checks the drain against a store model with the store's
grant delay. ``drain_distinct`` fails when reader 8 and the second drain reader
ask for the link of one chunk in the same cycle. The existing ``drain_read``
check compares each request with the next link of its chain only when the
request appears, so two requests for one chunk that both appear before
either is granted pass it. The planted fault ``second_reader_same_chunk`` lets
a chain whose request is held on one reader be asked again, and it fails
``drain_distinct`` in ``drain_rate`` with a grant delay of 2 (4034 cycles,
first ``both drain readers ask for the link of chunk 560``). ``drain_read``
fails there too, on a chain asked again on the same reader after its grant.

That the links return in grant order is checked on both sides: ``drain_read``
in the free-list testbench compares each return with the reader of the oldest
grant, and ``return_timing`` in the store testbench expects each drain return
three cycles after its own grant. ``make unit-freelist`` gave ``29 passed, 0 failed``, the planted fault
included, and ``drain_distinct`` passed 21,402 evaluations in ``random`` and
15,843 in ``drain_rate_grant_delay2``.

``drain_two_live`` measures the drain beside two live chains, with writers 6
and 7 each sending three 24-chunk frames that reach the drain after their
first chunk while six ports drop short frames, and checks the budget of 3
cycles a chunk on the short frames as ``drain_rate`` does beside one. It also
prints how many cycles one or both drain readers waited on a writer. The run
``drain_two_live_grant_delay2`` uses the store's grant delay. The planted store
fault ``slow_store`` (seven grants in ten refused) makes it fail
``drain_rate`` at 4.28 cycles a chunk.

``allocation_order`` checks every chunk grant against a round robin kept in
the testbench, the writers after the previous winner first, and the lowest
asking writer after a reset. It guards the free list's registered order of
writers against the pointer and carry-chain pick that it replaced. With the
tie order inside each side reversed in a copy of the free list (``j < i``
made ``j > i`` in ``order_after``), built by hand, ``random`` with seed 1
failed it from cycle 3120 (``chunk granted to 10000000, requests 10011111,
after 00000000``). The clean unit passes 11,730 evaluations in ``random``.
``make unit-freelist`` gave ``31 passed, 0 failed`` with both checks in.

Copy end
~~~~~~~~

An egress port leaves the last chunk of a frame only when its last fetch has
been granted (``fetch_busy`` is low) and the chunk's link is known, and on the
last chunk it asks for no further link. The chunk is freed after its last
data word has returned, and the port goes back to idle only after that free.
No fetch or link read of the frame is therefore left on the store when the
copy ends, and no answer can reach the next frame. ``copy_end`` in
``tb/unit/egress`` checks this at the free of the last chunk of every copy:
no request of the port and no return on its way names a chunk of the frame.
The planted fault ``finish_with_fetch`` lets the port leave a chunk with a
fetch still held, and must fail ``copy_end`` in ``basic``.

``make unit-egress`` gave ``67 passed, 0 failed``. ``copy_end`` was evaluated
at 96 copy ends in ``basic`` and at 400 in each random run. With the fault,
port 4 freed the last chunk of frame 1 with a read of it on the store at
cycle 640, and ``free_after_data`` and the transmit checks failed as well.

Aborts behind a closing frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chunk writer admits the frame behind and takes its head chunk while the
frame before still writes its last words and link (*Specification*, *Frames
behind other frames*). ``tb/unit/writer`` test ``abort_behind`` sends frames
back to back, a tenth of them refused, and raises an abort (receive reset or
clock loss, as port control does) in one of four windows before the last
link of the frame before: the admission of the frame behind asked for, the
frame behind admitted, its head chunk held, or the frame behind refused. For
the window of the held chunk the store model holds the last link until the
head chunk is granted. The test fails unless every window gets an abort.
Both frames must then end as the other checks require: the frame before with
its own status and whole chain, the frame behind ended as bad with the abort's
status or its reservation given back whole. The new check ``leak`` runs at the
end of every test and fails when the 24 chunks of each admission are not all
allocated or released, or when a chunk taken is not back after its frame's
last link. The planted RTL fault ``behind_forgotten`` drops a frame behind that
was admitted when the abort meets the last link, and fails ``leak``, and the
testbench plant ``leak`` fails it too.
``make unit-writer`` gave ``42 passed, 0 failed``. The aborts of the three
runs of ``abort_behind`` (300 frames each) fell as follows:

====  ======  ========  ===========  =======  ===============  =============
Seed  Asking  Admitted  Chunk held   Refused  Frames written   Released whole
====  ======  ========  ===========  =======  ===============  =============
1     23      12        9            1        226              7
102   17      15        11           2        229              7
103   18      12        9            4        219              11
====  ======  ========  ===========  =======  ===============  =============

Frames not written were refused or lost with the FIFO reset that follows an
abort. Every check passed in the three runs. Before the store model held the
last link for the window of the held chunk, seed 103 reached that window in
none of its aborts, which the window check reported. With
``behind_forgotten`` the run ends with ``4056 chunks reserved, 313 allocated
and 3513 released``, so 230 reserved chunks are never given back, and the
frames behind it fail the chain and admission checks as well.

Closing chunks
~~~~~~~~~~~~~~

A writer starts its next frame while the last link of the frame before is
still owed, and the store keeps that frame's last chunk as the closing chunk
until the link is written (*Specification*, *Buffer*). Both unit testbenches
check the rules this adds.

In ``tb/unit/store_control`` each behavioural writer hands the last link of
half of its frames (``+early=N``, 50 % unless set) to a closing side once the
frame's last word is written, starts its next frame from the next cycle on,
and asks that link before any link of the new frame. The reference keeps the
closing chunk, puts it into the passed list at the start, and shows the
progress of the closing frame until its last link.

=================  ==============================================================
Check              Fails when
=================  ==============================================================
``closing_link``   a link read of a chunk that a start kept as closing is
                   granted before its last link is written
``closing_fetch``  an open fetch of a word of the frame in a closing chunk is
                   refused with ``fetch_closed`` while the chunk is among the
                   three newest passes of its writer that the store saw at the
                   capture
``moves``          also: the store's closing chunk differs from the reference
``progress``       also: the progress shows the new frame while a chunk is
                   closing, or the closing frame after its last link
=================  ==============================================================

The runs report ``early_starts``, ``closing_fetches`` (open fetches of a
closing chunk granted within three cycles of its last link or before it) and
``closing_link_holds`` (link reads of a closing chunk asked before its last
link). Each new check fails on a planted RTL fault:

========================  ==================================================  ================  =================
Fault                     Change                                              Test              Check
========================  ==================================================  ================  =================
``closing_unheld``        an egress link read is not held on the closing      ``fetch_stress``  ``closing_link``
                          chunk
``drain_closing_unheld``  a link read of the second drain reader is not held  ``fetch_stress``  ``closing_link``
                          on the closing chunk
``closing_unpassed``      a start does not put the closing chunk into the     ``fetch_stress``  ``closing_fetch``
                          passed list
========================  ==================================================  ================  =================

In ``tb/unit/writer`` the store model keeps a closing pointer beside the
current one. The new check ``closing`` fails when ``start_valid`` comes with
a word of the writer on its way or with a closing chunk already kept, when a
link other than the closing chunk's last link is written while that link is
owed, when a frame is taken over while another still closes, and when
``abort_done`` comes with a chunk of the writer still in the pointer table.
``start_first`` now allows the entries of word 0 before ``start_valid`` and
fails on a later entry or an ``ENTRY_END`` before it, and ``head_stream``
checks the head chunk from ``start_valid`` on. Two planted RTL faults fail
``closing``: ``start_early`` (``start_valid`` while the last word before it
is on its way, in ``abort_behind``) and ``abort_early`` (an abort answered
while the last link is owed, in ``abort``).

Results on the RTL of 245c31f (seed 1): ``make unit-store_control`` gave
``62 passed, 2 failed``. The two misses were of the bench, not the store, and
were fixed and run again on 6f637cc: the planted RTL fault ``stale_progress``
no longer found its line, which the progress hold had rewritten, and now
follows it, and the bench plant ``leak`` lost a free with probability 1/1000,
which the changed random sequence of the writers no longer drew, and now
loses the 100th free. Every test, every other planted fault and the three new
ones passed, and ``make unit-store_control`` on 3468825 gave ``64 passed, 0
failed``. In ``fetch_stress`` 761 starts kept a closing chunk, 57 link
reads of a closing chunk were asked before its last link and 29 open fetches
of one were granted before it or within three cycles after it, and each test
kept between 12 and 371 closing chunks. The three faults failed at:

* ``closing_unheld``: ``reader 3 link read of closing chunk 1805 granted,
  last link written at -1``,
* ``drain_closing_unheld``: ``reader 9 link read of closing chunk 2128
  granted``,
* ``closing_unpassed``: ``reader 7 fetch_closed on word 0 of closing chunk
  2648, kept at 43``.

``tb/unit/exhaustion`` follows the same protocol: its engine stand-in
hands the frame behind over from the frame before at its first head entry or
its ``start_valid``, checks the head chunk from the start on and allows only
the entries of word 0 before it, attributes the last word and the last link
of the frame before to that frame, and expects the counters of a frame after
its end has passed, before or after its last link.

``make unit-writer`` gave ``45 passed, 0 failed`` on the same RTL. ``closing``
was evaluated 438 times in ``basic`` and ``start_first`` 57,165 times. The
aborts of ``abort_behind`` (300 frames each) fell into the windows of the
frame behind as below. With the close before the last link the window of the
held head chunk is narrow, because the frame behind starts as soon as its
head chunk is held and the last word before it is in the RAM.

====  ======  ========  ===========  =======  ===============  =============
Seed  Asking  Admitted  Chunk held   Refused  Frames written   Released whole
====  ======  ========  ===========  =======  ===============  =============
1     29      11        2            2        201              42
102   21      12        1            4        215              32
103   21      15        1            2        203              34
====  ======  ========  ===========  =======  ===============  =============

Buffer exhaustion
-----------------

No top-level case runs the buffer out (*Specification*, *Refusal at
admission*), so the refusal path is tested on the RTL of the units that carry
it. ``tb/unit/exhaustion`` (part of ``make unit``) wires the eight chunk
writers, the free list with its drain and the chunk store as ``router_core``
does. The bench stands in for the rest:

* each port's MAC writes its frames at line rate into a 512-entry RX FIFO,
  which the writer sees three cycles later, and ends a frame with
  ``STATUS_OVERFLOW`` below 2 free entries, as the receive MAC does,
* an engine stand-in checks every entry of the head stream and sends 15 % of
  the frames to the drain, half of them while they still arrive,
* eight egress stand-ins follow each chain through the store's read port,
  link first and then the words, compare every word and free each chunk.

The buffer is run out twice in ``exhaust``: once with the egress ports held,
so that admitted frames pile up unread, and once with the frees held, so that
the ports read every frame but give nothing back. Each time the traffic runs
until every port has had three frames refused, and then the ports are let go.
Frames are of 1522 bytes (45 %), 64 bytes, 65 to 96 bytes and random lengths.
``in_step`` runs out the buffer once with 1522-byte frames starting in the
same cycle on every port. After the traffic the bench waits until every frame
has been read or drained, and ``exhaust`` ends with a census: 128 frames of
1522 bytes draw all 3072 chunks, one more frame on each port must be refused,
and then all are freed again.

======================  ==================================================================
Check                   Fails when
======================  ==================================================================
``refused_whole``       a refused frame takes a chunk, starts, writes a word or a link,
                        or passes an entry to the engine
``refused_counted``     a refused frame is not counted in ``CNT_RX_FRAMES``,
                        ``CNT_RX_BYTES`` and ``CNT_DROP_NO_BUFFER`` with its bytes
``refusal_justified``   a frame is refused although the counts of its decision cycle
                        leave 24 chunks or more
``admission``           a frame is admitted with fewer than 24 chunks to spare, or behind
                        a frame of its writer that has not returned its reservation
``reserve_cover``       in any cycle the free count is below the open reservations
``counts``              ``reserved_count`` differs from the open reservations plus the
                        releases of the last two cycles
``allocation``          a chunk is handed out while held, or a frame takes more than 24
``words``               a word is written twice, outside its chain, or with wrong data or
                        a wrong partial flag
``chain``               the head chunk, the tag or a link differs from the chunks taken
``release``             a frame returns other than 24 less the chunks it took, returns
                        before its last chunk or twice, or closes without returning
``admitted_whole``      an admitted frame ends short of its bytes, chunks, words or links,
                        or is never read back or drained
``counters``            a frame is counted with other than the bytes written
``head_stream``         an entry passed to the engine differs from the frame
``read_back``           a link or a word read from the store differs
``drain``               the drain reads a chunk that no dropped frame holds, or out of
                        chain order
``frees``               an egress port frees a chunk that no read frame holds
``no_leak``             after the drain the free count is not 3072, the reserved count
                        not 0, or a chunk is still held
``census``              the census does not draw every chunk number exactly once, or
                        leaves a free chunk
``exhausted``           a phase ends without its refusals on every port, no refusal met
                        another writer's open frame, or no frame reached the drain
``rx_fifo``             the MAC stand-in finds an RX FIFO full
``collisions``          a block RAM read meets a write of its address
======================  ==================================================================

``make unit-exhaustion`` on commit 3dd7a50 passed 28 of 28 in 6 min 18 s,
most of it the five Verilator builds at ``-j 2``. The run
reports the figures below, the cycles and the lowest free count over both
phases of ``exhaust``.

=========  ====  ============  ===========  =======  ================  ========  =======  =========
Test       Seed  Cycles to     Lowest free  Refused  Refused beside    Admitted  Dropped  Read back
                 refusals      count                 an open frame
=========  ====  ============  ===========  =======  ================  ========  =======  =========
exhaust    1     19961, 5473   9            77       34                470       52       418
exhaust    102   20683, 6818   2            74       41                492       63       429
exhaust    103   19913, 6181   14           97       56                467       42       425
in_step    1     21227         0            41       9                 143       15       128
=========  ====  ============  ===========  =======  ================  ========  =======  =========

A refusal counts as beside an open frame when another writer had an admitted
frame open at its decision. The refused counts of ``exhaust`` include the 8 of
its census. Every check of the table passed in all four runs.

Each check was also seen to fail. Twenty runs with a wrong expectation
planted in the bench (``+plant=CHECK``) each fail their own check (the
``admitted_whole`` check fails on the RTL faults instead). Four RTL faults,
listed in ``tb/unit/exhaustion/faults.py``, are planted in copies of the free
list or the writer, and each copy is built and run through ``exhaust``, seed 1:

=============================  =================================  ====================  =====================================
Fault                          Change                             Check named           Failed checks of the run
=============================  =================================  ====================  =====================================
``room_without_reservations``  admission compares the free count  ``admitted_whole``    admission, admitted_whole (10),
                               alone with 24                                            reserve_cover, rx_fifo, exhausted
``short_reservation``          an admission reserves 23 chunks    ``admitted_whole``    admission, admitted_whole (16),
                                                                                        counts, reserve_cover, census,
                                                                                        no_leak, rx_fifo, exhausted
``writer_returns_extra``       the writer returns one chunk more  ``counts``            as above, and release
                               than it kept
``drain_frees_lost``           chunks freed by the drain never    ``no_leak``           no_leak, census (2352 of 3072
                               land in the free FIFO                                    chunks drawn)
=============================  =================================  ====================  =====================================

In the first three every admitted frame that failed was cut by an RX FIFO
overflow while its writer waited for a chunk, for example
``frame 257 of 1522 bytes closed with 268 bytes, 5 chunks, 9 words, 5 links,
cut by an RX FIFO overflow``. That is the truncation the requirements forbid.

The bench leaves out the engine's decisions and the egress queue limit, so
its refusals come from held ports and not from the limit. Receive resets and
aborts during exhaustion, the 5-cycle age of the RX FIFO's ``write_free`` and
ECC are not exercised.

``tools/queue_limit_model.py`` prints the floors and schedules of
*Refusal at admission* (``--age``, ``--drain``, ``--tries``). It fails when a
schedule goes below the floor over any order or the drain holds more than the
floors allow, and ``--drain 60`` makes it fail on fractions 0, 1 and 3, where
its drain held 80 chunks. With ``--tries 6`` it ran in about 5 minutes on
3dd7a50 and gave the table of that section.

Unit tests
----------

``bash tests/unit/run.sh`` (also ``make -C model test``) builds the model, runs
its internal tests and the Python tests, and ends with ``N passed, M failed``.
The Python tests need pytest (``tools/requirements.txt``). They cover:

* the model on the small cases ``tests/cases/judge_*``, listed with the
  failure each must give in ``tests/cases/judge_cases.txt``: a correct case
  passes, and one planted fault in each other case must fail,
* the route compiler on nested prefixes, a default route, ``/0``, ``/32``,
  merging, overflow and bad input, and against direct longest-prefix match on
  random addresses,
* the generator: checksums, FCS, frame ids, and that its compiled table writes
  give the same answer as its route lines,
* the latency report on a small trace with one frame held by the busy
  transmitter, and its failures on an unparsed line, on a ``lat`` frame that
  was not delivered and on a case without ``lat`` frames,
* every case at ci scale judged against ``tests/unit/ideal_trace.py``, an
  idealized router that decides from the table writes rather than the route
  lines, with and without ``host`` lines, and twenty planted design faults in
  that router, each of which the model must catch.

``tests/unit/make_judge_cases.py`` rewrites the small cases. The idealized
router writes its trace for a stimulus with
``tests/unit/ideal_trace.py STIMULUS [--no-host-times] [--mutant NAME]``.
