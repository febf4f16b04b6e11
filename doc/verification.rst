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
``host AT waitready``                              poll ``STATUS`` until the core is ready
``host AT counter N``                              read 64-bit counter ``N`` into the trace
``frame PORT AT FLAGS BYTES``                      one frame, from the destination address
                                                   to the last FCS byte
``clock PORT AT stop NS``                          the PHY receive clock stops for ``NS``
``boardreset AT NS``                               board reset pin low for ``NS``
``pll AT unlock NS``                               PLL model loses lock for ``NS``
``end AT``                                         stop sending; drain, final reads, finish
``route BANK A.B.C.D/LEN NEXTHOP``                 model only: a prefix of bank ``BANK``
``nexthop BANK INDEX PORT MAC``                    model only: a valid next hop
``dscp BANK DSCP CLASS``                           model only: class 1 is high
``portmac PORT MAC``                               model only: the port's own address
=================================================  ==========================================

The testbench ignores the lines marked model only. The same tables reach the
design through the host writes that the generator compiles from them, so the
model sees the prefixes and the design sees the endpoints.

Host operations run one after another in file order, each starting at its
``AT`` or when the previous one ends, whichever is later. Frames of one port are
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
=============  ==============================================================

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
``read ADDR VALUE``                            result of a host read
``counter N VALUE``                            result of a counter read
``refused``                                    the status byte showed a refused access
``collisions N``                               block RAM collisions seen in the run
``error TEXT``                                 a check inside the testbench failed
``done T``                                     the run finished at ``T``
=============================================  ==================================================

Reference model
---------------

The model is written from the specification alone. It takes the routes from the ``route``
lines and matches prefixes directly, not through the compiled endpoints. It
learns when a bank becomes active from the host writes to ``BANK_CONTROL``.
