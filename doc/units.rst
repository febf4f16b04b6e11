Unit interfaces
===============

This note fixes the ports and the handshakes between the units of the core.
Shared sizes, entry formats, status codes and counter numbers are in
``rtl/common/router_pkg.sv`` and are not repeated here. Every core unit runs on
``core_clk`` with a synchronous, active-high ``core_reset``. A ``valid``/``ready``
pair transfers in every cycle in which both are high, and ``valid`` never
waits for ``ready``.

Block diagram
-------------

.. code-block:: text

   rgmii_rx_mac[p] --RX FIFO--> chunk_writer[p] --head stream--> ipv4_engine[p]
                                     |  word writes, link writes       | descriptor
                                     v                                 v
                               chunk_store  <--reads (9 readers)-- egress_port[e] --TX FIFO--> rgmii_tx_mac[e]
                                     ^                                 | frees, drops
                               free_list (admission, allocation, frees, drain = reader 8 and a link reader)

The host packet path adds two units beside them:

.. code-block:: text

   ipv4_engine[p] --punts--> punt_path --window, head--> core_registers
                                 |  reads on reader 8 beside the drain, frees, drops
                                 v
                           chunk_store, free_list

   core_registers --window, descriptor--> inject_path --admission, chunks, words, links--> free_list, chunk_store
                                              |  raw descriptor
                                              v
                                     descriptor_crossbar --> egress_port[e]

Module list
-----------

=====================  ==================  =====  ==============================================
Module                 Folder              Count  Function
=====================  ==================  =====  ==============================================
``rgmii_rx_mac``       ``rtl/mac``         8      RGMII receive, preamble, FCS check, RX FIFO write
``rgmii_tx_mac``       ``rtl/mac``         8      TX FIFO read, preamble, FCS replace, RGMII send
``async_fifo``         ``rtl/common``      16     Gray-pointer FIFO in one block RAM, 512 x 36
``port_control``       ``rtl/mac``         8      clock-alive detector, receive reset sequencing
``chunk_writer``       ``rtl/writer``      8      gathers words, admission, links, head stream
``free_list``          ``rtl/freelist``    1      free FIFO, reservations, frees, drain reader
``chunk_store``        ``rtl/store``       1      ECC, 96 blocks, links, scoreboard, arbiters
``ipv4_engine``        ``rtl/engine``      8      header checks, range search, descriptor
``table_copy``         ``rtl/engine``      4      two-bank endpoint, next-hop and DSCP tables
``egress_port``        ``rtl/egress``      8      class queues, reader, rewrite, TX FIFO write
``punt_path``          ``rtl/host``        1      punt intake, policers, punt queue, drops
``punt_ring``          ``rtl/host``        1      punt follower, punt ring, host window
``inject_path``        ``rtl/host``        1      inject ring, descriptor FIFO, host writer
``nexthop_mac_table``  ``rtl/egress``      1      two-bank next-hop MAC table, shared read port
``spi_slave``          ``rtl/host``        1      SPI mode 0, command framing
``host_bus``           ``rtl/host``        1      management registers, crossing into the core
``core_registers``     ``rtl/host``        1      core register file, table loading
``counter_bank``       ``rtl/host``        1      64-bit counters in block RAM
``mdio_master``        ``rtl/host``        2      clause 22, one per side
``router_core``        ``rtl/top``         1      core-domain wiring of all of the above
``router_top``         ``rtl/top``         1      pins, PLL, DDR cells, reset synchronizers
=====================  ==================  =====  ==============================================

Block RAM wrappers
------------------

Every block RAM is described through one of three wrappers in ``rtl/common``.

``ram_sdp #(WIDTH, DEPTH)`` has one write port and one read port on one clock:
``write_enable``, ``write_address``, ``write_data``, ``read_enable``,
``read_address`` and ``read_data``. Read data appears in the cycle after
``read_enable``, and holds while ``read_enable`` is low.

``ram_tdp #(WIDTH, DEPTH)`` has two ports, A and B, each with ``enable``,
``write_enable``, ``address``, ``write_data`` and ``read_data``.

``ram_dual_clock #(WIDTH, DEPTH)`` has one write port and one read port on
two unrelated clocks: ``write_enable``, ``write_address`` and ``write_data`` on
``write_clock``, and ``read_enable``, ``read_address``, ``output_enable`` and
``read_data`` on ``read_clock``. A read edge with ``read_enable`` latches the
word, and a later edge with ``output_enable`` moves it into the block's output
register, which drives ``read_data``. Synthesis instantiates one DP16KD in
512 x 36 mode with ``REGMODE_B`` set to ``OUTREG``, so the wrapper takes at
most 512 entries of 36 bits.

In simulation (``SYNTHESIS`` not defined) a read of an address that the other
port writes in the same cycle returns all ones in Verilator and ``'x`` in
Icarus, increments the global ``ram_collisions`` count kept by the wrapper,
and prints an error. The testbench fails when that count is not zero. This is
how DP16KD behaves: the read data is not defined in that case.

RX and TX FIFOs
---------------

``async_fifo`` holds 516 entries of ``fifo_entry_t``: 512 in the block RAM
and four in its read stages. The write side reports ``write_free`` (free
entries in the block RAM, up to 5 cycles stale), the read side
``read_valid``. Both sides have their own reset input, and the FIFO leaves
reset only when both sides have seen it (see *Resets* below).

The read side shows its first entry ahead. An entry moves from the RAM latch
to the block's own output register, and from there to the reader either at
once or through a skid of two fabric registers. ``read_valid`` and
``read_entry`` come from registers: the output register while the skid is
empty, the oldest skid entry otherwise. The skid is bypassed while it is
empty, so it adds no cycle. The read pointer moves when the latch is loaded,
so the latch, the output register and the skid are the four entries beyond
the RAM's 512.

Both block enables are computed from flops alone, so neither ``read_ready``
nor the synchronized write pointer reaches the block through logic:

================  ======  =====================================================
Signal            Pin     High when
================  ======  =====================================================
``ram_read``      CEB     the side is not holding, ``has_entries`` is set, and
                          the latch is empty or loads the output register
``out_load``      OCEB    the latch holds an entry, and the output register is
                          empty or ``out_leaves`` is high
``out_leaves``    none    the output register holds an entry and the skid held
                          fewer than two at the start of the cycle
``has_entries``   none    registered: the synchronized write pointer differs
                          from the read pointer that the current read leaves
================  ======  =====================================================

When ``out_leaves`` is high the output register is emptied, by the reader if
the skid is empty and ``read_ready`` is high, into the skid otherwise. The
reader's ready therefore drives only the skid registers, which sit beside the
reader. Because ``has_entries`` is a register, the read side sees a write one
read cycle after its synchronizer output. An entry written into an empty FIFO
is offered on the fifth read edge after the write edge: two synchronizer
stages, ``has_entries``, the RAM latch and the output register. Later entries
follow one per read cycle while ``read_ready`` stays high. ``read_valid``
falls in the cycle after the side starts to hold for a reset, which clears
the latch, the output register and the skid.

The block's output register gives the next reader the whole cycle, where a
fabric register after the RAM latch waited on the latch's clock-to-output of
about 5 ns on grade 7. With the enables taken from flops, the reader's take
decision and the pointer compare no longer lie on a path into the block.

The receive MAC writes one ``ENTRY_START`` entry, then ``ENTRY_DATA`` entries,
then one ``ENTRY_END`` entry with the status. Every data entry but the last
carries 4 bytes. Entries carry the frame as it arrived from the first byte of
the destination address to the last byte of the FCS. A frame is cut at 1522
bytes with ``STATUS_GIANT``. When ``write_free`` is below 2 the MAC writes no
more data for the frame and ends it with ``STATUS_OVERFLOW`` in the last free
entry. A frame that finds fewer than 3 free entries at its start is not
written at all and is counted by the MAC's own overflow pulse.

The egress unit writes the TX FIFO in the same format. The transmit MAC sends
the preamble when it finds an ``ENTRY_START`` entry, sends the bytes, and
replaces the last 4 bytes before ``ENTRY_END`` with the FCS it computed, which
it inverts when the status is not ``STATUS_GOOD``. It therefore holds back 4
bytes until it knows that more follow. If the FIFO is empty in mid-frame it
ends the frame at once with an inverted FCS, reports an underrun, and discards
the frame's remaining entries up to its ``ENTRY_END``. A frame whose
``ENTRY_END`` with a bad status directly follows its ``ENTRY_START`` is
discarded. Each outcome is reported to the core through ``tx_event``
(below).

Chunk writer to free list
-------------------------

=================  ====  =============================================
Signal             Dir   Meaning
=================  ====  =============================================
``admit_request``  out   a frame's start entry shows, held until ``admit_done``
``admit_done``     in    pulse; ``admit_ok`` is valid with it
``admit_ok``       in    24 chunks are reserved for the frame
``alloc_valid``    out   wants one chunk from its reservation
``alloc_ready``    in    with ``alloc_chunk``; transfer as valid/ready
``alloc_chunk``    in    chunk number
``release_valid``  out   pulse once a frame has all its chunks, or on an abort before its head chunk
``release_count``  out   unused part of the reservation, 0 to 23
=================  ====  =============================================

A frame is admitted only if the free count less all open reservations is at
least 24. The writer asks for a chunk only when the first byte that belongs to
it is in hand or, for a head chunk, at the head of its RX FIFO, so no chunk is
ever taken and left empty.

A closing frame (last words and last link still to write) gives back its unused
reservation once it has all its chunks, before its last link. A start entry
at the FIFO head then gets its admission and its head chunk at once, so one
writer holds at most one reservation and the closing frame holds only
chunks.

Chunk writer to chunk store
---------------------------

=================  ====  =============================================
Signal             Dir   Meaning
=================  ====  =============================================
``start_valid``    out   pulse: the frame's pointer becomes valid, the last link before may be owed
``start_chunk``    out   head chunk
``start_tag``      out   frame tag, counts admitted frames modulo 16
``write_valid``    out   one buffer word
``write_ready``    in
``write_chunk``    out
``write_word``     out   0 or 1
``write_data``     out   256 bits, byte n of the word in bits 8n+7:8n
``write_partial``  out   the last word of a frame, with fewer than 32 bytes
``write_bytes``    out   with ``write_partial``: its bytes less one, 0 to 30
``write_done``     in    pulse: that word has been written to the RAM
``link_valid``     out   link entry for ``link_chunk``
``link_ready``     in    the entry is written in this cycle
``link_chunk``     out
``link_entry``     out   ``link_entry_t``
=================  ====  =============================================

The writer keeps at most one word outstanding. It writes every buffer word
exactly once, when the word is full or at the end of the frame, and a final
word is written with its unused bytes zero. A final word of fewer than 32
bytes is marked ``write_partial`` and carries its byte count on
``write_bytes``. The store commits it in the cycle of its RAM write like a
full word and records the count in the writer's pointer with the commit, so
a reader can fetch it before the last link, which follows a cycle or more
later. The writer writes no word
of a chunk before the link that leads to the chunk has been written. It raises ``link_valid`` for a
chunk only after ``write_done`` for every word of that chunk. A link entry with
``last = 0`` names the next chunk, and is raised once the next chunk has been
allocated. A link entry with ``last = 1`` ends the frame.

The store applies ``start_valid`` to the pointer table in its own cycle. The
chunk store moves the writer's pointer in the cycle in which it writes the
link entry: to the next chunk with no word committed, or to not valid after a
last entry. A pointer therefore names a chunk as current before any link that
leads to it can be read.

The writer gives ``start_valid`` for a frame once the ``write_done`` of the
last word before it has come, and the last link of the frame before may
still be owed then. That link is the writer's next link request, before any
link of the new frame, and the writer gives no further ``start_valid`` until
it is written. The store keeps the chunk that the start leaves (the closing
chunk) beside the new pointer: it holds link reads of it, puts it into the
writer's passed list with its committed words at the start, and moves no
pointer with its last link. A chunk therefore leaves the table, as current
or closing chunk, only once all its words and its link are in the RAMs.
An abort is answered only once that link is written.

Before ``start_valid`` an admitted frame passes the entries of its word 0 on
the head stream, ``ENTRY_START`` first, but no later entry and no
``ENTRY_END``, so that its head chunk is known by its last header entry.

Head stream (writer to engine)
------------------------------

=================  ====  =============================================
Signal             Dir   Meaning
=================  ====  =============================================
``head_valid``     out   one FIFO entry the writer has consumed
``head_ready``     in    the engine can take it
``head_entry``     out   ``fifo_entry_t``
``head_chunk``     out   head chunk of the open frame, from its ``start_valid`` on
``head_tag``       out   frame tag of the open frame
=================  ====  =============================================

Every entry of an admitted frame is passed on, from ``ENTRY_START`` to
``ENTRY_END``, so the engine sees a frame that ends early. The writer may
pass the entries of word 0 before ``start_valid``, while the frame's head
chunk is still being allocated, and passes a later entry or ``ENTRY_END``
only after it. The engine therefore takes ``head_chunk`` with the last header
entry or with an ``ENTRY_END`` that comes first, and ``head_tag`` with
``ENTRY_START``. The writer ends a frame cut by a reset or by a start inside
the frame with an ``ENTRY_END`` of its own.
The engine ignores bytes after the end of the IPv4 header. The writer stalls
its FIFO reads while ``head_ready`` is low. The engine takes one frame at a
time: ``head_ready`` stays low from an ``ENTRY_END`` until the frame's
descriptor or drop has been taken, so a frame that ends before its decision
never meets the next frame's ``ENTRY_START``.

In the core the head stream passes through a two-entry register slice
(``register_slice``, below), so neither side's ready depends on the other
side's logic in the same cycle. An entry reaches the engine one cycle after
the writer gives it.

Register slice
--------------

``register_slice #(WIDTH)`` carries the head stream from each writer to its
engine, with ``{head_entry, head_chunk, head_tag}`` as its data. It runs on
``core_clk`` and takes the engine's copy of ``core_reset``.

=============  ====  =============================================
Signal         Dir   Meaning
=============  ====  =============================================
``in_valid``   in    the writer offers ``in_data``
``in_ready``   out   the slice takes the offered entry in this cycle
``in_data``    in    ``WIDTH`` bits
``out_valid``  out   the slice offers ``out_data``
``out_ready``  in    the engine takes it in this cycle
``out_data``   out   ``WIDTH`` bits
=============  ====  =============================================

The slice holds up to two entries and passes on every entry it takes once, in
order and unchanged. Its outputs follow from the number of entries held at the
start of a cycle:

* ``in_ready`` is high when ``reset`` is low and fewer than two entries are
  held, and low otherwise.
* ``out_valid`` is high when at least one entry is held, and low otherwise.
  ``out_data`` is then the oldest entry, and it stays there until it is taken.
* ``in_ready``, ``out_valid`` and ``out_data`` do not depend on ``in_valid``,
  ``in_data`` or ``out_ready`` in the same cycle. Only ``in_ready`` follows
  ``reset`` directly.

The writer gates its FIFO read with ``head_ready``, and the engine's capture
enables depend on ``head_valid``, so the third rule keeps the writer's FIFO
read and the engine's capture out of one path. It follows from the first two
rules that an entry taken in one cycle is offered from the next, which is the
one cycle of the latency budget, and that the slice does not limit the rate.
While ``out_ready`` stays high the slice takes an entry in every cycle, and
while ``in_valid`` stays high it offers one in every cycle from the second
after reset.

A clock edge with ``reset`` high drops what the slice holds, at most two
entries, and it takes nothing while ``reset`` is high. ``out_valid`` comes
from a flop, so it can still be high in the first cycle of reset. The engine
shares the reset and takes nothing in that cycle, and from the second cycle
on ``out_valid`` is low. In the first cycle after reset the slice is empty and
takes an entry if one is offered.

Engine to egress and drain
--------------------------

Each engine has one descriptor output (``desc_valid``, ``desc_ready``,
``desc`` of type ``descriptor_t``, ``desc_port``) into a crossbar that gives
each egress port a round-robin arbiter over the eight engines. Each engine also
has one drop output (``drop_valid``, ``drop_ready``, ``drop_head``) into the
drain queue and one punt output into the punt path (*Punt path*). A frame
gets exactly one of the three. The valid outputs come straight from flops,
so the crossbar's round robin starts at an engine flop. Each engine takes
the punt reason enables ``punt_enable[4:0]`` from ``PUNT_CONTROL``.

Each engine reads its own port of a ``table_copy``. The host writes all four
copies in the same cycle through port A, which takes that cycle from the
engine on port A and holds the engine on port B for that cycle too, so that
no port reads an address written on the other.

Egress queue admission
----------------------

``egress_port`` takes every descriptor offered. It sends the frame to the
drain (``drop_valid``, ``drop_ready``, ``drop_head``) and counts it in
``CNT_DROP_QUEUE_LIMIT`` when the port's queued chunks exceed
``(free_count * queue_fraction) / 16`` or the class queue is full. A queued
frame counts as 24 chunks until its last
link has been read, and then as the chunks it really holds, less those
already freed.

Readers (egress 0 to 7, drain 8) to chunk store
-----------------------------------------------

Each reader has two requests on the store, the read request and the fetch
request. The egress ports send their link reads on the read request and their
data reads on the fetch request, so that a link read and a data read of one
port can wait at the same time. The drain sends its link reads on the read
request and makes no fetch. The punt follower shares the read request of
reader 8 with the drain (*Punt path*).

=====================  ====  ===================================================
Signal                 Dir   Meaning
=====================  ====  ===================================================
``read_valid``         out   request, held unchanged until ``read_grant`` or
                             ``read_closed``
``read_link``          out   1: link of ``read_chunk``; 0: data word
``read_chunk``         out
``read_word``          out   data only
``read_open``          out   data only: the reader does not know the chunk's link
``read_first``         out   data only: word 0 of a frame, served first
``read_grant``         in    pulse: the request is taken
``read_closed``        in    a data request with ``read_open`` names a chunk that is
                             no current chunk; the reader must read the link first
``fetch_valid``        out   egress readers only: data request, held unchanged
                             until ``fetch_grant`` or ``fetch_closed``
``fetch_chunk``        out
``fetch_word``         out
``fetch_open``         out   the reader does not know that the word is full
``fetch_first``        out   word 0 of a frame, served first
``fetch_ingress``      out   ingress port of the frame, whose writer wrote the chunk
``fetch_grant``        in    pulse: the fetch is taken
``fetch_closed``       in    pulse: the word is not committed in the chunk's present
                             use, for an egress port a word past the frame's end
``return_data_valid``  in    pulse, per reader: a data word returns
``return_link_valid``  in    pulse, per reader: a link returns
``return_valid``       in    pulse, per reader: the OR of the two
``return_data``        in    256 bits, shared by all readers
``return_bytes``       in    shared: frame bytes in the word less one, 31 unless
                             the word was fetched open and is a partial last word
``return_link``        in    ``link_entry_t``, shared
``return_ecc_fail``    in    shared: the word had an uncorrectable error
=====================  ====  ===================================================

A reader never has a data read on both requests at once. The store decides
each request from the pointer table:

* A link read of chunk ``c`` is granted only while ``c`` is no valid
  pointer's current chunk.
* A data read with ``read_open = 1`` is granted only while ``c`` is a
  pointer's current chunk with more than ``read_word`` full words committed.
  The read request returns no byte count, so a partial last word waits there
  for the link. If ``c`` is no current chunk, the store raises
  ``read_closed`` and never grants it.
* A data read with ``read_open = 0`` is granted at once. The reader sets it
  only after it has read the chunk's link and knows the word holds frame data.
* A fetch with ``fetch_open = 1`` is granted once its word is seen committed,
  either in a current chunk or in one of the last three chunks that the
  writer ``fetch_ingress`` closed, which the store judges on the words the
  chunk had committed when its link was written. A fetch seen committed once
  stays eligible until it is granted, even if its chunk closes in between. A
  fetch that finds its chunk neither current nor among those three with the
  word committed is answered with ``fetch_closed``. A partial last word is
  committed like a full one, and the store returns its byte count, as it
  stood at the commit, on ``return_bytes`` with the data.
* A fetch with ``fetch_open = 0`` is granted at once. The reader sets it after
  it has read the chunk's link, and for word 0 of a frame, which is full and
  committed before the copy starts.
* No read is granted for a word address that is written in the same cycle.

The store decides each request in three registered stages. In the cycle
after the reader presents it, the request and the whole pointer table are
captured together. The next cycle compares them (eligible, hold or closed),
and the cycle after that grants the read or raises ``read_closed`` or
``fetch_closed``. A held request is captured again every cycle with the
pointers of that cycle. A grant or a closed answer clears that request's
capture and compare stages, so the next request is never decided on the
previous request's compare. ``read_closed`` ends the request, and the reader
may present the link read in the next cycle. Pointers move only forward within
a frame, but a chunk can be current again in a later frame, so a compare must
never use a pointer value older than the request itself. A chunk that its
writer closes again clears its older entry in that writer's list of closed
chunks in the same cycle, so the list holds each chunk once. The older entry
belongs to an earlier use of the chunk, whose reader returned its last data
read before it freed the chunk, so no fetch on the store needs it. A word
fetched open holds the bytes that ``return_bytes`` gives, and a word read
after the link is known the bytes that the link's byte count gives. Both
counts come from the writer's one byte count, and the egress port checks in
simulation that they agree.
The egress and drain readers read the link of a chunk before the chunk is
freed, and free a chunk only after its last data read has returned.

Data reads of both requests share one arbiter. It gives the first word of a
frame priority over other data reads, then serves readers round robin. Link
reads are served round robin. A data return and a link return of one reader
can fall in the same cycle.

The drain has a second reader on the chunk store that reads links only. It
follows the rules of a link request of reader 8: the request is captured
with the pointer table, compared in the next cycle and granted in the cycle
after, and it is held unchanged until ``drain_grant``. Reader 8 and this
reader share one place in the link round robin, and when that place wins,
the one not served last is granted. The store grants at most one of the two
in a cycle, and each link returns three cycles after its grant on the shared
``return_link``.

====================  ====  ===================================================
Signal                Dir   Meaning
====================  ====  ===================================================
``drain_valid``       out   link request, held unchanged until ``drain_grant``
``drain_chunk``       out
``drain_grant``       in    pulse: the request is taken
``drain_return``      in    pulse: ``return_link`` holds the link
====================  ====  ===================================================

Egress port to next-hop MAC table and TX FIFO
---------------------------------------------

Each egress port asks the shared next-hop MAC table for the entry of its
frame with ``mac_request``, ``mac_bank`` and ``mac_index``, held until
``mac_grant``. The table picks one of the eight ports round robin in one
cycle and grants it and reads its entry in the next, one read per cycle, and
grants no read in the cycle of a host write of a next hop. ``mac_grant`` is a
flop, and the entry follows in the cycle after it with ``mac_valid`` and
``mac_data``. The egress port writes the
TX FIFO only while ``tx_free``, the FIFO's ``write_free``, shows room, so
``tx_valid`` is the FIFO's write enable. It writes exactly the bytes of a
partial last word that ``return_bytes`` or the last link gives, and only the
``ENTRY_END`` with the frame status waits for the last link.

Writer progress for the start threshold
---------------------------------------

The store exports for each writer ``progress_valid``, ``progress_tag`` and
``progress_words`` (words committed in the frame so far, a partial last word
included, 0 to 48) in every cycle. An egress port starts a frame when its
writer no longer holds that frame or when ``progress_words`` is at least
``START_WORDS`` more than the words it has read, and fetches open only while
the writer holds it. While a writer owes the last link of a frame whose next
frame has started, the progress keeps showing the frame before, with all its
words, and shows the new frame from the cycle after that link.

Because tags wrap after 16 frames, the port judges whether the writer holds a
frame from a record per writer rather than from the tag alone:

================  ====  =====================================================
Register          Bits  Contents
================  ====  =====================================================
``record_tag``    4     tag of the newest frame of the writer that the port
                        queued
``record_place``  10    its class and the class queue's write pointer, with
                        the wrap bit
``record_live``   1     set when that frame is queued, cleared in the first
                        cycle in which ``progress_valid`` is low or
                        ``progress_tag`` differs from ``record_tag``
================  ====  =====================================================

A queued descriptor overwrites its writer's record, and a descriptor dropped
at the limit does not. The frame being started or read is held by its writer
only while its class and queue pointer, taken when it leaves its queue, equal
its writer's ``record_place``, ``record_live`` is set, and ``progress_valid``
and ``progress_tag`` show its tag. Every other frame is complete. The rule
relies on a descriptor reaching its port at most three frames behind its
writer and only after the port's progress inputs show its frame
(specification, *Scheduling and order*).

Frees
-----

Each egress port frees chunks through ``free_valid``, ``free_ready`` and
``free_chunk``. The free list takes each port's free into a holding slot of
that port, so ``free_ready`` is the slot's empty flag, a flop, and may be high
without ``free_valid``. Several ports can hand over a free in one cycle. The
slots and the drain are served round robin, one free per cycle, the punt
follower's free only in a cycle in which no other source has one, and a freed
chunk can be allocated two cycles after it was handed over. It exports ``free_count`` (chunks in the free
FIFO) and ``free_ready_all`` (the rebuild after reset is done).

Drain
-----

The drain takes heads from seventeen sources (eight engines, eight egress
ports and the punt path) into one queue, and follows up to four chains at once by link reads
alone. It holds up to two link requests on the store, one as reader 8 and one
on the second drain reader below, and frees each chunk when its link has
returned.

Punt path
---------

``punt_path`` takes the engines' punts, polices them, queues them and hands
the queue's heads to its follower and ring (``punt_ring``), which copy the
frames out of the chunk store and serve the host's window. Directions in the
tables are those of ``punt_path``.

===========================  ====  ==========================================================
Signal                       Dir   Meaning
===========================  ====  ==========================================================
``punt_valid[p]``            in    engine p offers a punt, from a flop
``punt_ready[p]``            out   the punt is taken in this cycle
``punt_head[p]``             in    head chunk of the frame
``punt_reason[p]``           in    ``punt_reason_t``
``punt_cost[p]``             in    11 bits: total length + 18 up to 1522, 1 for ARP; only
                                   the ARP cost is used, an IPv4 punt is charged 1552
``policer_rate[r]``          in    ``POLICER_RATE`` r, 24 bits
``policer_burst[r]``         in    ``POLICER_BURST`` r, 16 bits
``punt_window_read``         in    pulse: read of window word ``punt_window_index``
``punt_window_index``        in    9 bits
``punt_window_valid``        out   pulse, 3 cycles after ``punt_window_read``, with
                                   ``punt_window_data``
``punt_window_data``         out   32 bits, 0 for a word past the frame or with none visible
``punt_release``             in    pulse: release of the oldest visible frame
``punt_head``                out   level: header word of the oldest visible frame, 0 with none
``punt_available``           out   level: a frame is visible
``punted``                   out   8 bits, pulse per ingress port: ``CNT_PUNTED``
``punt_policed``             out   8 bits, pulse per ingress port: ``CNT_PUNT_POLICED``
``punt_full``                out   8 bits, pulse per ingress port: ``CNT_PUNT_FULL``
``punt_withdrawn``           out   8 bits, pulse per ingress port: ``CNT_PUNT_WITHDRAWN``
===========================  ====  ==========================================================

An engine holds its punt until it is taken, like a drop, and takes one off
its bank's in-flight count in the cycle after. A frame gets exactly one of a
descriptor, a drop and a punt. The punt path takes one punt per cycle, round
robin over the engines, and decides its policer and queue place in the next
cycle. The window answers each read with exactly one ``punt_window_valid``,
and answers without a ring read when the word lies past the oldest visible
frame or no frame is visible. A release with no frame visible is ignored.
``core_registers`` forms ``punt_interrupt`` from ``punt_available`` and bit 8
of ``PUNT_CONTROL``, and ``host_bus`` takes it into the management domain
through ``sync_bit``.

To the free list the punt path is a seventeenth drain source and a tenth free
source:

===========================  ====  ==========================================================
Signal                       Dir   Meaning
===========================  ====  ==========================================================
``punt_drop_valid``          out   head of a policed or full punt for the drain
``punt_drop_ready``          in    taken in this cycle
``punt_drop_head``           out   head chunk
``punt_free_valid``          out   a chunk that the follower has read
``punt_free_ready``          in    taken in this cycle, only when no other source frees
``punt_free_chunk``          out   chunk number
===========================  ====  ==========================================================

The follower reads the chunk store on reader place 8, which it shares with
the drain:

===========================  ====  ==========================================================
Signal                       Dir   Meaning
===========================  ====  ==========================================================
``punt_read_valid``          out   request, held unchanged until ``punt_read_grant``
``punt_read_link``           out   1: link of ``punt_read_chunk``; 0: data word, read closed
``punt_read_chunk``          out
``punt_read_word``           out   data only
``punt_read_grant``          in    pulse: the request is taken
``punt_return_data_valid``   in    pulse: a data word on ``return_data``, ``return_bytes`` and
                                   ``return_ecc_fail``, 6 cycles after the grant
``punt_return_link_valid``   in    pulse: a link on ``return_link``, 3 cycles after the grant
===========================  ====  ==========================================================

A lone requester has place 8. When the drain and the follower both ask, the
owner gives the place up after the grant of its own request, or after that
request has been on the place for 12 cycles without one, and a request that
gave way is asked again after one request of the other. The owner of the
request inputs is carried beside each request through the scheduler's capture
and eligibility stages, and every grant, closed answer and return of place 8
goes to the owner of the granted request. A request of the old owner can so
be granted in the first two cycles after a switch, and its requester must hold
it unchanged until then as it does on the place. A data read of the
follower never has ``read_open`` or ``read_first`` set, because the follower
reads a chunk's words only after its link. Its link reads go at the lowest
priority of the drain's place in the link round robin.

Inject path
-----------

``inject_path`` holds the inject ring and a FIFO of 4 descriptors, and its
host writer copies each committed frame into the chunk store and queues a raw
descriptor for it. Directions are those of ``inject_path``.

=============================  ====  ==========================================================
Signal                         Dir   Meaning
=============================  ====  ==========================================================
``inject_window_write``        in    pulse: write of window word ``inject_window_index``
``inject_window_index``        in    10 bits
``inject_window_data``         in    32 bits, frame byte 4i in bits 31:24
``inject_descriptor_write``    in    pulse: write of ``INJECT_DESCRIPTOR``
``inject_descriptor``          in    17 bits: [10:0] length, [14:12] egress port, [16] class
``host_path_reset_seen``       in    level: bit 0 of ``HOST_PATH_STATUS``
``inject_refused``             out   pulse, 1 or 2 cycles after ``inject_descriptor_write``
                                     when the descriptor is refused
``inject_room``                out   11 bits: free ring words, 0 to 1024
``inject_waiting``             out   3 bits: descriptors in the FIFO, 0 to 4
``injected``                   out   8 bits, pulse per egress port: ``CNT_INJECTED``
``inject_refused_port``        out   8 bits, pulse per egress port: ``CNT_INJECT_REFUSED``
=============================  ====  ==========================================================

Each descriptor write gives exactly one outcome, a pulse of ``inject_refused``
or none for an accepted descriptor. The host writer uses the free list, the
chunk store and the crossbar as follows:

=============================  ====  ==========================================================
Signal                         Dir   Meaning
=============================  ====  ==========================================================
``host_admit_request``         out   admission of the next frame, held until ``host_admit_done``
``host_admit_count``           out   5 bits: the frame's chunks, ceil((L + 4) / 64)
``host_admit_done``            in    pulse; ``host_admit_ok`` is valid with it
``host_admit_ok``              in    exactly ``host_admit_count`` chunks are reserved
``host_alloc_valid``           out   wants one chunk of the reservation
``host_alloc_ready``           in    with the chunk on the shared ``alloc_chunk``
``host_write_valid``           out   one buffer word, handshakes as ``write_valid``
``host_write_ready``           in
``host_write_chunk``           out
``host_write_word``            out   0 or 1
``host_write_data``            out   256 bits, byte n in bits 8n+7:8n
``host_write_partial``         out   the last word, with fewer than 32 bytes
``host_write_bytes``           out   with ``host_write_partial``: its bytes less one
``host_write_done``            in    pulse: that word is in the RAM
``host_link_valid``            out   link entry for ``host_link_chunk``
``host_link_ready``            in    the entry is written in this cycle
``host_link_chunk``            out
``host_link_entry``            out   ``link_entry_t``, the last one good with the byte count
``host_desc_valid``            out   raw descriptor for the crossbar
``host_desc_ready``            in    taken in this cycle
``host_desc``                  out   ``descriptor_t`` with ``raw`` set, bank, next hop,
                                     ingress and tag 0
``host_desc_port``             out   3 bits: egress port
=============================  ====  ==========================================================

The free list admits the host writer only in a cycle with no port admission
candidate and allocates to it only in a cycle with no port allocation
request. It raises ``host_admit_request`` for a frame only after the crossbar
has taken the descriptor of the frame before, so it never holds the chunks of
two frames. The chunk store grants its word writes only in a cycle in which no
port write request is captured, and its link writes at the lowest priority.
The crossbar offers its descriptor to an egress port only in a cycle in which
no engine offers one to that port. The host writer has no pointer-table
entry and gives no ``start_valid``, because nothing reads its chain before its
descriptor, which it raises only after its last link is written. It keeps the
frame's ring words until the copy is done.

Counter events
--------------

Each unit reports events to ``counter_bank`` as pulses, one bit per counter
number in ``router_pkg``. Byte counters take an 11-bit amount with their
pulse. A counter takes at most one event per cycle.

Transmit events
---------------

Each ``rgmii_tx_mac`` reports the outcome of each frame (sent good, with its
byte count, underrun, ended bad, discarded, aborted) through a toggle
handshake to the core. The MAC holds the outcome stable until the core
acknowledges it, and a frame takes longer than the round trip.

Resets
------

``port_control`` sequences every receive reset. The core first asks the writer
to end the open frame (``abort_request``, ``abort_status``, answered by
``abort_done``), then asserts the receive reset of the MAC and both sides of
the RX FIFO, and releases it only when both sides have seen it through their
own synchronizers and, after a clock loss, the clock has run for 1024 core
cycles again. The clock-alive toggle runs in the receive domain from a counter
that no reset stops, and the core declares the clock lost after 64 core cycles
without an edge.
