Specification
=============

The router forwards IPv4 unicast frames between eight gigabit RGMII ports.
Every frame is written into a shared buffer of 64-byte chunks while it
arrives, FCS included, and its header bytes go from the chunk writer to the
forwarding engine of its port while the tail is still on the wire. The engine's
descriptor queues the frame at its egress port, which reads the chain behind
the writer, rewrites the Ethernet and IPv4 header on the way out and hands the
bytes to the transmit MAC. The buffer always holds the frame as it arrived.
Frames for the router itself, and those that the control plane must see,
reach the management controller through the host packet path, which also
sends the controller's own frames out of the ports.

The units and their handshakes are fixed in *Unit interfaces*, the pins,
registers, counters and host protocol in *Interface*, and the testbench files
in *Verification*. Shared sizes, entry formats, status codes and counter
numbers come from the package ``router_pkg``.

We count time with the nominal clocks. A byte takes 8 ns on the wire and a core
cycle takes 12.8 ns (78.125 MHz). A frame of L bytes, counted from the first
byte of the destination address to the last byte of the FCS, occupies L + 20
bytes of wire time with preamble and gap. A 64-byte frame therefore takes
672 ns, or 52.5 core cycles.

Frames
------

Receive
~~~~~~~

The receive MAC starts a frame at the byte after the SFD and ends it when RX_DV
falls. Frames separated by the 12-byte minimum gap are received at any receive
clock within 100 ppm. A frame is good when it has 64 to 1522 bytes, FCS
included, a correct FCS and no RX_ER. The MAC cuts a longer frame at 1522 bytes
and ignores the rest of it.

Every frame ends with one status. The receive MAC ends a frame early with
OVERFLOW or GIANT, whichever comes first. Otherwise it sets the first of
PHY_ERROR, RUNT and FCS that applies. The chunk writer replaces the status when
it ends the frame itself.

====  ==========================  ========  ===============================================  =========================
Code  Status                      Set by    Condition                                        Counted in
====  ==========================  ========  ===============================================  =========================
0     ``STATUS_GOOD``             MAC       none of the below                                none
1     ``STATUS_FCS``              MAC       FCS wrong                                        ``CNT_RX_FCS``
2     ``STATUS_PHY_ERROR``        MAC       RX_ER asserted on any byte                       ``CNT_RX_PHY_ERROR``
3     ``STATUS_RUNT``             MAC       fewer than 64 bytes                              ``CNT_RX_RUNT``
4     ``STATUS_GIANT``            MAC       more than 1522 bytes, cut at 1522                ``CNT_RX_GIANT``
5     ``STATUS_OVERFLOW``         MAC       RX FIFO full in mid-frame                        ``CNT_RX_OVERFLOW``
6     ``STATUS_ABORT``            writer    receive reset through ``PORT_CONTROL``           ``CNT_RX_ABORT``
7     ``STATUS_CLOCK_LOSS``       writer    receive clock declared lost                      ``CNT_RX_CLOCK_LOSS``
8     ``STATUS_START_IN_FRAME``   writer    start entry while a frame is open                none (see below)
9     ``STATUS_ECC``              egress    uncorrectable buffer word, TX FIFO only          ``CNT_TX_ECC``
10    ``STATUS_UNDERRUN``         tx MAC    TX FIFO empty in mid-frame, outcome report only  ``CNT_TX_UNDERRUN``
====  ==========================  ========  ===============================================  =========================

The status counters of the receive side count on the ingress port when the
writer sees the frame's end. A frame that finds fewer than 3 free RX FIFO
entries at its start is not written at all and counts only in
``CNT_RX_OVERFLOW``. ``CNT_RX_CLOCK_LOSS`` is the exception: the port control
counts each loss of the receive clock once, whether or not a frame was open.

``STATUS_START_IN_FRAME`` has no counter of its own, because it cannot occur
at the top level. The receive MAC writes an ``ENTRY_END`` after every
``ENTRY_START`` and its room checks keep a place for it, and every receive
reset starts with the writer ending the open frame. The writer still ends a
frame with this status when it meets a start entry inside it, as a guard.

Admission
~~~~~~~~~

A frame of at most 1522 bytes fills at most 24 chunks (24 x 64 = 1536 bytes).
At the frame's start entry the writer asks the free list for a reservation of
24 chunks. The free list grants it only if the free count less all open
reservations is at least 24, and then adds 24 to the open reservations. Every
chunk the writer takes lowers its reservation by one, and at the frame's end
the writer returns the unused part (0 to 23).

Because the free count never falls below the open reservations, every
allocation of an admitted frame finds a chunk, so an admitted frame is never
truncated. A refused frame is read out of the RX FIFO and discarded whole. It
counts in ``CNT_RX_FRAMES``, ``CNT_RX_BYTES`` and ``CNT_DROP_NO_BUFFER`` of its
ingress port and never reaches the engine.

Forwarding decision
~~~~~~~~~~~~~~~~~~~

The engine receives every entry of an admitted frame from its writer and
captures the header fields as they pass. Once the last byte of the IPv4 header
has arrived, or the frame has ended, it checks the header. The first check
that fails, in the order given below, decides the frame, which goes to the
drain and is counted on the ingress port. A frame that passes every header
check starts its lookup. At that moment the engine samples ``table_valid`` and
the active bank. If the table is valid, it latches the bank for the frame and
adds one to that bank's in-flight count. The lookup result then forwards the
frame, drops it or sends it to the host (a punt).

A punt has one of five reasons, and each reason is enabled by its bit of
``PUNT_CONTROL``:

====  ====================  ==========  ================================================
Code  Reason                Enable bit  Frame
====  ====================  ==========  ================================================
0     ARP                   0           EtherType 0x0806 to the broadcast address or
                                        ``PORT_MAC`` whose target address (bytes 38 to
                                        41) finds a host route
1     link-local multicast  1           IPv4 to 224.0.0.0/24 with destination address
                                        01:00:5E:00:00:xx
2     local                 2           unicast IPv4 whose route is a host route
3     TTL                   3           unicast IPv4 with TTL 0 or 1 and a route that is
                                        not a host route
4     no route              4           unicast IPv4 without a route, whatever its TTL
====  ====================  ==========  ================================================

The router's own addresses are host routes. The host installs a /32 for each
of them whose next hop has the host bit set (*Interface*, *Table entries*). A
lookup finds a host route when it lands on an endpoint with bit 40 set whose
next hop is valid and has the host bit set. The egress port of such a next
hop is not used. A lookup that lands on no endpoint, on one with bit 40
clear, or on an invalid next hop finds no route, and every other lookup finds
a route.

Byte positions count from the first byte of the destination address, and the
frame length includes the FCS. IHL is bits 3:0 of byte 14, taken as 5 when it
is below 5 or the frame has fewer than 15 bytes. The checks use the header
bytes and the length alone, so a frame with a bad status is decided like a
good one and its status is handled at egress or in the punt copy.

Every frame that does not take the ARP or link-local order (below) is checked
in this order:

=====  =========================================================  =========================
Order  Check fails when                                           Counter
=====  =========================================================  =========================
1      the frame has fewer than 14 + 4 x IHL bytes                ``CNT_DROP_SHORT``
2      bytes 0 to 5 differ from ``PORT_MAC`` of the ingress port  ``CNT_DROP_DA``
3      bytes 12 and 13 are not 0x0800                             ``CNT_DROP_NOT_IPV4``
4      the version (byte 14, bits 7:4) is not 4, IHL is below 5,  ``CNT_DROP_HEADER``
       or the total length (bytes 16 and 17) is below 4 x IHL
5      the ones' complement sum of the header words is not        ``CNT_DROP_CHECKSUM``
       0xFFFF
6      TTL (byte 22) is 0 or 1, checked here while the local,     ``CNT_DROP_TTL``
       TTL and no-route reasons are all disabled, and otherwise
       when the frame fails check 7 or 8
7      the destination address (bytes 30 to 33) is 0.0.0.0, or    ``CNT_DROP_DEST``
       224.0.0.0 or above
8      ``table_valid`` is 0 when the lookup starts                ``CNT_DROP_NO_TABLE``
9      the lookup, with the outcomes below                        see below
=====  =========================================================  =========================

=============  ==========  ======================================================
Lookup result  TTL         Outcome
=============  ==========  ======================================================
route          above 1     descriptor, ``CNT_FORWARDED``
route          0 or 1      punt TTL if enabled, else ``CNT_DROP_TTL``
host route     any         punt local if enabled, else ``CNT_DROP_TTL`` for TTL 0
                           or 1 and ``CNT_DROP_NO_ROUTE`` above
no route       any         punt no route if enabled, else ``CNT_DROP_TTL`` for
                           TTL 0 or 1 and ``CNT_DROP_NO_ROUTE`` above
=============  ==========  ======================================================

The TTL check moves behind the lookup only when one of the local, TTL and
no-route reasons is enabled and the frame passes checks 7 and 8, because a
frame to the router itself with TTL 1 must reach the host. A frame with TTL 0
or 1 that fails check 7 or 8 counts in ``CNT_DROP_TTL`` whatever is enabled,
so only the lookup result can turn such a frame into a punt (review row P8).
With all three reasons disabled the check keeps its place, so with every
reason disabled the decision is the one of the router without a host path,
except that a host route is dropped for no route instead of forwarded.

While the ARP reason is enabled, an ARP frame (bytes 12 and 13 are 0x0806)
whose destination address is ff:ff:ff:ff:ff:ff or ``PORT_MAC`` of the
ingress port takes its own order:

=====  =========================================================  =========================
Order  Check fails when                                           Outcome
=====  =========================================================  =========================
1      the frame has fewer than 42 bytes                          ``CNT_DROP_SHORT``
8      ``table_valid`` is 0 when the lookup starts                ``CNT_DROP_NO_TABLE``
9      the lookup of the target address (bytes 38 to 41) finds    ``CNT_DROP_NOT_IPV4``
       no host route
=====  =========================================================  =========================

An ARP frame that passes all three is punted with the ARP reason. Its lookup
latches a bank like any other. The opcode, hardware type and protocol type are
not checked, so every ARP frame whose target is a router address is punted,
and the host checks them. Any other ARP frame, and every ARP frame while the
reason is disabled, is decided in the first order like any frame that is not
IPv4. It counts in ``CNT_DROP_NOT_IPV4`` at check 3 when it passes checks 1
and 2, which includes a link-local multicast destination address while the
link-local reason is enabled, and in ``CNT_DROP_DA`` otherwise.

A frame whose destination address is 01:00:5E:00:00:xx (any xx) meets check 1
as usual and passes check 2 while the link-local reason is enabled. It then
meets checks 3, 4 and 5, and in place of checks 6 to 9 its destination address
must lie in 224.0.0.0/24, or it counts in ``CNT_DROP_DEST``. A frame that
passes is punted with the link-local reason. It has no TTL check, no lookup
and no bank. With the reason disabled such a frame counts in ``CNT_DROP_DA``.

The identification, flags and fragment fields are not checked, and options are
forwarded unchanged. A frame that latched a bank and leaves the engine without
a descriptor, because it is dropped after its lookup or punted, takes one off
that bank's in-flight count when the drain or the punt path takes it.

A punt leaves the engine on its punt output with the head chunk, the reason
and a cost, the total length (bytes 16 and 17) plus 18, at most 1522, for an
IPv4 punt and 1 for ARP. The policers use the cost of ARP alone, because they
charge an IPv4 punt by the ring room of its record (*Policers*). The engine
counts no event for a punt, because the punt path counts its outcome (*Host
packet path*).

The egress sends a forwarded frame with these changes, all within its first
32 bytes:

* the destination address from the next-hop MAC table of the latched bank,
* the source address from ``PORT_MAC`` of the egress port,
* the TTL less one,
* the header checksum (bytes 24 and 25) set to ~(~HC + ~m + m') in 16-bit ones'
  complement arithmetic (RFC 1624, equation 3), where HC is the received
  checksum, m the received 16-bit word of bytes 22 and 23, and m' that word
  with the new TTL.

All other bytes leave as they arrived, and the transmit MAC replaces the last
four bytes with the FCS of what it sent. A frame leaves with the length it
arrived with.

Egress queues
~~~~~~~~~~~~~

Each egress port has a high and a low class queue of 256 descriptors. The class
is the DSCP map entry of the latched bank for DSCP = bits 7:2 of byte 15. A
descriptor that reaches its egress port is dropped and counted in
``CNT_DROP_QUEUE_LIMIT`` when the port's chunk count Q is greater than
floor(free_count x ``QUEUE_FRACTION`` / 16), or when its class queue already
holds 256 descriptors. Otherwise the descriptor is queued and Q grows by 24. Q covers every frame of
the port that is queued or being read. A frame counts 24 chunks until its last
link has been read and from then on the chunks whose frees the port has not
yet posted. The port counts a free once, in the cycle after it posts it, so
Q depends on no signal from the free list. The free list takes each port's
free into a holding slot of that port, and the chunk reaches the free FIFO at
most 11 cycles after it was handed over (holding slot, at most 8 cycles
behind the other sources, arbiter register, landing). A port whose slot is
still full holds its next free, with ``free_valid`` high, until the slot
empties. A one-word last chunk can be freed 8 cycles after the chunk before
it, so a port can have two chunks on their way, one in its slot and one held,
counted in neither Q nor the free count.

The port compares Q with the limit a cycle ahead, with that cycle's enqueue
and without its returns, so a decision sees Q at most one cycle old and can
only drop earlier than a fresh Q would. The free count is the number of chunks
in the free FIFO (``FREE_COUNT``). It reaches the limit register through two
pipelined sums, so the compare uses a free count up to 5 cycles old. A
dropped frame goes to the drain and is counted on the egress port.

With the default ``QUEUE_FRACTION`` of 8, one congested port holds at most
F / 2 + 24 chunks when F chunks are free, plus the two chunks on their way to
the free FIFO. The open frames of the eight writers hold at most
8 x 24 = 192 more, and the eight ports at most 16 chunks on their way, with
2 more in the arbiter register and landing. From
F + F / 2 + 26 + 192 + 18 >= 3072 we get F >= 1891, far above the 24 + 192
that admission needs, so a flow to an idle port is not refused for lack of
buffer while another port is congested. The section below gives the floor
for every fraction.

Refusal at admission
~~~~~~~~~~~~~~~~~~~~

A frame is refused only when V, the free count less the open reservations, is
below 24 when its admission is decided. Here we bound V from below under the
queue limit for every ``QUEUE_FRACTION`` value k from 0 to 15. The free count
seen by the limit is a cycles old. We take a = 6, two cycles more than the age
given above, so that the figures still hold with one more register stage on
each side of the free list. The free count falls by at most one chunk a cycle,
so the count seen is at most a above the present one.

Each writer has at most one open frame, which holds and reserves 24 chunks
together. The writer being decided may still count up to 23 chunks of its
previous frame, because a release reaches the count three cycles after the
frame ends. Every other chunk outside the free FIFO belongs to a closed frame
or is on its way back:

* frames queued or being read at an egress port, at most the port's Q, since a
  frame counts 24 chunks until its last link is read,
* frames that ended before their decision, at most one a port. The decision
  comes within 40 + 7 cycles of the last header byte (byte 73 at IHL 15), so
  such a frame has at most 149 bytes, and U <= 8 x 3 = 24,
* dropped frames that the drain has not freed yet, D,
* freed chunks on their way to the free FIFO, T <= 21 (two a port between the
  egress port and the free arbiter, the staging register and four in the
  drain).

So V >= 3072 - sum(Q) - U - D - T - 7 x 24 - 23, and a refusal needs the
closed frames to hold more than 2857 chunks. A writer asks the admission of
its frame behind in the cycle in which the frame before gives back its
unused reservation (*Frames behind other frames*), so for one cycle the
decision of another writer can see that reservation beside the 24 of the
frame behind, at most 23 chunks more. Every floor below that rules a refusal
out (k from 0 to 2) stays more than 23 chunks above 24.

The drain frees complete chains at the measured one chunk every 3.12 cycles,
3.44 beside a live chain (*Drain rate at the store's latency*). Complete
dropped frames pile up only while all four followers are tied to frames still
arriving, for at most one 1522-byte frame time of 963.8 cycles. Meanwhile the
other four ports deliver at most 4 x 963.8 x 2 / 53.1 = 145 chunks, 65-byte
frames being the densest. The drain then takes them off faster than such
ports can add to them (one chunk every 3.12 cycles against one every 6.6). A
head taken from a backlog of 145 chunks has waited at least 452 cycles, so the
next tie is at most 512 cycles long, and we take D <= 2 x 145 = 290. This
rests on the measured rates and is not proved. The schedules of the model
below never held more than 104 chunks in the drain.

If every port sat at the limit of one count F_a <= F + a, then
Q <= floor(k x F_a / 16) + 24 for each port, and F <= 3072 - sum(Q) + 192,
because the reservations of the open frames that are already queued are still
in the free FIFO. The largest sum(Q) that meets both is H1 in the table.

A port that queued its last frame while the free count was higher keeps that
load after the count has fallen and sheds it only at line rate. We order the
ports by the time of their last queued frame. When port j queued its last
frame, the ports before it already held at least what they hold now, so the
count it saw was at most 3072 + 192 + a - S(j-1), where S(j) is the sum of the
first j loads. Port j therefore holds at most
floor(k x (3072 + 192 + a - S(j-1)) / 16) + 24. This holds for any schedule,
and H8 = S(8) is the second bound. The floors of V are
2546 - H1 and 2546 - H8, with 2546 = 3072 - 24 - 290 - 21 - 168 - 23.

Neither bound knows that earlier ports drain at line rate while the next ones
fill, or that the buffer gains only while some port is idle.
``tools/queue_limit_model.py`` simulates that, cycle by cycle, with all eight
ports sending 1522-byte frames in step, each port's TX FIFO reading up to 512
entries ahead of the wire, and the drain at the measured rate. It tries two
schedules and randomized variants of the second (``--tries 6``): the cascade,
in which every frame of a round goes to one port until that port drops a frame
and then to the next, and the fullest port, in which each descriptor goes to
the fullest port still under its limit. The table gives the least V at any
admission over 40 rounds, with a = 6 (a = 4 gives the same within 2 chunks).

=====  ======  ===============  ======  ===============  ===============  ======================
k      H1      floor of V,      H8      floor of V,      least V in the   refusal
               one count                any order        model
=====  ======  ===============  ======  ===============  ===============  ======================
0      192     2354             192     2354             2830             cannot happen
1      1216    1330             1471    1075             2105             cannot happen
2      1728    818              2270    276              1546             cannot happen
3      2038    508              2750    none             1229             not reached, open
4      2242    304              3028    none             970              not reached, open
5      2390    156              3178    none             820              not reached, open
6      2499    47               3255    none             676              not reached, open
7      2584    none             3291    none             554              not reached, open
8      2654    none             3305    none             434              not reached, open
9      2710    none             3308    none             341              not reached, open
10     2756    none             3306    none             283              not reached, open
11     2795    none             3304    none             219              not reached, open
12     2830    none             3301    none             164              not reached, open
13     2858    none             3299    none             123              not reached, open
14     2884    none             3297    none             83               not reached, open
15     2907    none             3295    none             43               not reached, open
=====  ======  ===============  ======  ===============  ===============  ======================

A floor is shown as none where the bound falls below zero. For k from 0 to 2
the floor over any schedule stays above 24, so ``CNT_DROP_NO_BUFFER`` cannot
count. A drain bound of 62 chunks instead of 290 would add k = 3. If every
port saw one count the floor would stay above 24 up to k = 6, so it is the
loads kept from earlier counts that leave larger fractions open.

From k = 3 on, neither bound rules a refusal out, and the best schedule found
still leaves V above 24. The margin shrinks with k. At the highest value, 15,
the fullest-port schedule comes within 19 chunks of a refusal, which is inside
the model's error (its read-ahead and free timings are estimates), so a
refusal there is not ruled out. A similar schedule at the top level,
``QUEUE_FRACTION`` 15 with 1518-byte frames in step and each round's egress
ports taken from a model of the limit, read ``FREE_COUNT`` down to 261 and
counted no refusal (top-level run record, *Counters that no case moved*). The
counter stays as a guard, and the refusal path is checked on the RTL by the
exhaustion testbench (*Verification*, *Buffer exhaustion*).

The host packet path holds chunks outside the egress queues, which the floors
above do not count:

* the punt queue with the frame being copied, at most 7 frames of 24 chunks,
  168 chunks (a punted frame still arriving is already counted as its
  writer's open frame),
* the host writer's frame, admitted for at most 24 chunks and held until the
  crossbar takes its descriptor. The host writer copies one frame at a time
  and asks admission for the next frame only after the crossbar has taken
  the descriptor before, so it never holds two frames (review row P6),
* chunks that the follower has freed and the free list has not taken yet, at
  most 2,
* an injected frame dropped at the queue limit. The host needs more than
  80 us of SPI time for the shortest inject, so at most one such frame falls
  in the drain's window of 963.8 cycles, and D <= 290 + 24 = 314.

A head that a full ring sends from the punt queue to the drain leaves the
queue as it joins the drain, and we count the two bounds side by side on that
ground, which is as unproved as D itself. Together these lower every floor
by 168 + 24 + 2 + 24 = 218 chunks, to 2328 - H1 and 2328 - H8, with
2328 = 3072 - 24 - 314 - 23 - 168 - 23 - 24 - 168. The model does not know
the host path, so its least V is taken less the same 218 chunks:

=====  ===============  ===============  ================  ==================
k      floor of V,      floor of V,      least V in the    refusal with the
       one count        any order        model, less 218   host path
=====  ===============  ===============  ================  ==================
0      2136             2136             2612              cannot happen
1      1112             857              1887              cannot happen
2      600              58               1328              cannot happen
3      290              none             1011              not reached, open
4      86               none             752               not reached, open
5      none             none             602               not reached, open
6      none             none             458               not reached, open
7      none             none             336               not reached, open
8      none             none             216               not reached, open
9      none             none             123               not reached, open
10     none             none             65                not reached, open
11     none             none             1                 model below 24
12     none             none             none              model below 24
13     none             none             none              model below 24
14     none             none             none              model below 24
15     none             none             none              model below 24
=====  ===============  ===============  ================  ==================

With 8 places the punt path would hold 192 chunks and the floor at k = 2
would be 34, above the 24 of a refusal but not by the 23 chunks that another
writer's handover of its reservation can add for one cycle (above). The punt
queue therefore has 7 places (review row P11). For k = 0 to 2 the floors
stay more than 23 chunks above 24, so ``CNT_DROP_NO_BUFFER`` still cannot
count, and the refusal bound holds as it stands. From k = 11 on, the
schedules of the model come below 24 once the punt path and the host writer
hold their most at the same time, which needs the punt queue full of
1522-byte frames. With every punt reason disabled and no inject, the host
path holds no chunk and the table above without it stands. The default
``QUEUE_FRACTION`` of 8 keeps 216 chunks in the model.

Scheduling and order
~~~~~~~~~~~~~~~~~~~~

When a port has copied the last word of a frame into its TX FIFO it picks the
next frame: the head of the high queue if there is one, otherwise the head of
the low queue. A picked frame is not overtaken by a high-class frame that
arrives later.

The picked frame starts when its writer no longer holds it (below), or when
the writer has committed at least ``START_WORDS`` = 3 words more than the port
has read, which at the start means 3 words or 96 bytes of the frame. The
margin this gives is derived under *Start threshold and underrun margin*.

A frame tag counts its writer's frames modulo 16, so a frame that waits in
its queue can find its writer on a later frame with the same tag, and no tag
width would rule this out under strict priority. Each port therefore keeps a
record for each of the eight writers: the class, queue pointer and tag of the
newest frame of that writer that the port has queued, and a live bit. The bit
is set when the descriptor is queued and cleared in the first cycle in which
the writer's progress shows no frame or another tag. A descriptor dropped at
the queue limit leaves the record as it is. The port takes the picked frame
as held by its writer only while the frame is its writer's recorded frame,
the live bit is set and the progress shows the frame's tag. Every other
frame is complete, and it starts without waiting for progress.

The rule holds because a live bit stays set only while its writer is on the
frame, apart from one cycle before the frame can reach the head:

* The engine holds at most three frames of its writer (output register,
  lookup and capture record) and stops the head stream while a descriptor
  waits, so a descriptor reaches its port at most three frames behind its
  writer, with no later frame of its tag under way. If the writer has already
  left the frame, the bit clears in the cycle after the descriptor is queued,
  two cycles before the frame can reach ``F_START``.
* The descriptor comes at least 29 cycles after its writer's ``start_valid``.
  The writer may take the entries of word 0 before it, but the last IHL 5
  header entry (bytes 32 to 35) comes only after word 0 has gone to the
  store, at least a cycle after ``start_valid``, and the engine needs 28
  cycles or more from that entry to the crossbar register (*First-byte
  latency*, without the host write). The progress shows the frame at most 9
  cycles after its ``start_valid``, once the last link of the frame before
  is written (*Buffer*: that link is asked no later than the start and waits
  at most 1 + 7 cycles). The port's progress inputs are at most 4 cycles
  old, so they already show the frame when its descriptor is queued, and the
  bit cannot clear before the writer has reached the frame.
* The progress of a writer moves to its next frame only after the last link
  of the frame before, so when a newer frame of the writer is queued, in
  either class, the older frames are complete. The new record replaces the
  old one. In a cycle that both queues a frame and clears the bit, the new
  record wins.
* A receive reset, a clock loss and an abort each end the writer's frame
  with a last link, so the bit clears. A core reset clears every bit along
  with the queues.

The queue pointer keeps its wrap bit (9 bits), because a newer frame of the
writer can be queued 256 places behind the frame being read.

Frames from one ingress port to one egress port in one class leave in the
order in which they arrived. Each engine decides in arrival order, the egress
takes each engine's descriptors in order and each class queue is a FIFO. A
high-class frame may overtake a low-class frame, and frames of different
ingress ports have no order among themselves.

Transmit endings
~~~~~~~~~~~~~~~~

The egress copies the ingress status from the frame's last link into the
``ENTRY_END`` entry of the TX FIFO. The transmit MAC reports one outcome per
frame, and the egress port counts it:

===================================  =================  ==================================
Outcome                              Status             Counter
===================================  =================  ==================================
sent with a good FCS                 good               ``CNT_TX_FRAMES``, ``CNT_TX_BYTES``
ended with an inverted FCS           ECC                ``CNT_TX_ECC``
discarded before its first byte      ECC                ``CNT_TX_ECC``
ended with an inverted FCS           other bad status   ``CNT_TX_BAD_ENDED``
underrun                             any                ``CNT_TX_UNDERRUN``
===================================  =================  ==================================

The MAC decides from the entry after ``ENTRY_START`` alone. A frame whose
``ENTRY_END`` directly follows its ``ENTRY_START`` is discarded before its
first byte. Only an uncorrectable word can end a frame there, since the egress
otherwise writes the eight entries of word 0 before any ``ENTRY_END`` and every
forwarded frame has at least 34 bytes. Such a frame carries ``STATUS_ECC`` and
counts in ``CNT_TX_ECC``. Every other frame is sent, and the MAC inverts its
FCS when the ``ENTRY_END`` carries a bad status. On an underrun it ends the
frame at once with an inverted FCS. A frame with a bad ingress status is
therefore never sent with a good FCS.

A frame whose bad ``ENTRY_END`` is already in the TX FIFO when it starts is
not discarded. That would need the MAC to see the frame's end before its first
byte, which the single read port of the TX FIFO does not give. Such a frame is
ended with an inverted FCS, and the link partner drops it by its FCS.

A transmit reset ends the frame on the wire by the MAC state that meets it:

========================================  ==========================================
MAC state                                 Ending on the wire
========================================  ==========================================
idle, or waiting for the entry after      nothing is sent
``ENTRY_START``
preamble, SFD not yet sent                TX_CTL falls in the next cycle, so the link
                                          partner sees preamble bytes and no frame
data, from the cycle after the SFD        four bytes of FCS over the data bytes sent
                                          so far, inverted (``FF FF FF FF`` after
                                          the SFD alone)
FCS of a frame ending good                the FCS bytes not yet sent, inverted
FCS of a frame already ending bad         the inverted FCS goes on unchanged
========================================  ==========================================

No reset ending gives a good FCS. The only frames that leave with a good FCS
in a reset are those whose every byte, FCS included, was chosen before the MAC
acted on it, and they leave whole, as forwarded. A frame that a reset ends on
the wire reports ``TX_ABORTED``, which has no counter (*Resets*).

Every queued frame with a bad ingress status counts in exactly one of
``CNT_TX_BAD_ENDED`` and ``CNT_TX_UNDERRUN`` of its egress port, and which one
depends on timing. The exception is a frame that meets an uncorrectable word,
which counts in ``CNT_TX_ECC`` whatever its status. An underrun needs a writer
that stops in mid-frame, so a frame with a good status can underrun only if
its receive clock stopped while it was leaving. For each egress port a checker
compares the sum of the two counters with the number of queued frames with a
bad status plus the good frames whose receive clock stopped while they were
leaving.

Counter identities
~~~~~~~~~~~~~~~~~~

The counters are cleared by every core reset. From then on, once every queue,
the drain, the punt queue, the punt follower and the host writer are empty:

* for each ingress port, ``CNT_RX_FRAMES`` equals ``CNT_DROP_NO_BUFFER`` plus
  the engine drops (counters 11 to 19) plus ``CNT_FORWARDED`` plus the punt
  outcomes ``CNT_PUNTED``, ``CNT_PUNT_POLICED``, ``CNT_PUNT_FULL`` and
  ``CNT_PUNT_WITHDRAWN`` (counters 9, 22, 27 and 31),
* the sum of ``CNT_FORWARDED`` over all ports plus the sum of
  ``CNT_INJECTED`` over all egress ports equals the sum over all egress ports
  of ``CNT_DROP_QUEUE_LIMIT`` and the transmit outcomes (counters 23, 25, 26
  and 28).

A refused inject counts in ``CNT_INJECT_REFUSED`` of its egress port and in
neither identity, and a punt counts in exactly one of the four punt outcomes.

Forwarding tables
-----------------

Everything a forwarding decision reads is held in two banks. Each of the four
table copies holds, for both banks, the 1024-entry endpoint table, the 256-entry
next-hop table (valid and egress port) and the 64-entry DSCP map. The next-hop
MAC table at egress holds both banks of the 256 next-hop MAC addresses. The
entry formats, the lookup rule and ``TABLE_WRITE`` are in *Interface*, *Table
entries*. A next-hop ``TABLE_WRITE`` writes the valid bit and the port into all
four copies and the MAC address into the MAC table in the same core cycle.

Endpoint compilation
~~~~~~~~~~~~~~~~~~~~

The host compiles its prefix list for a bank into sorted range starts. A
prefix P/len covers the addresses from P to P + 2^(32 - len) - 1, with the
host bits of P taken as zero. The compilation is:

1. Collect the boundaries 0, the first address of every prefix, and the
   address after the last address of every prefix when that is below 2^32.
2. Sort them and remove duplicates.
3. Give each boundary the next hop of the longest prefix that contains it, or
   no route when none does. Every address up to the next boundary is covered
   by the same set of prefixes, so it gets the same result.
4. Remove each boundary whose result equals that of the boundary before it.
5. Write boundary i as endpoint i, with bit 40 set and the next-hop index for a
   route and bit 40 clear for no route, and write the number of endpoints to
   ``ENDPOINT_COUNT`` of the bank.

A nested prefix splits the range of the prefix that contains it into at most
three pieces. For example, 10.0.0.0/8 to next hop 1 and 10.1.0.0/16 to next
hop 2 compile to five endpoints:

===========  ==========
First        Result
===========  ==========
0.0.0.0      no route
10.0.0.0     1
10.1.0.0     2
10.2.0.0     1
11.0.0.0     no route
===========  ==========

Each prefix adds at most two boundaries to the boundary 0, so n prefixes give
at most 2n + 1 endpoints. A bank of 1024 endpoints therefore holds any set of
511 prefixes, and more when prefixes share boundaries. A prefix list that
compiles to more than 1024 endpoints cannot be loaded.

Banks and the flip
~~~~~~~~~~~~~~~~~~

A write of ``BANK_CONTROL`` with bit 31 set makes bank bit 0 active and sets
``table_valid``. A write with bit 31 clear has no effect. Every lookup latches
the active bank at its start, the descriptor carries that bank, and the egress
rewrite reads the next-hop MAC address from it. A frame keeps its bank
whatever the host activates later.

``BANK_IN_FLIGHT`` counts the frames of each bank. A count goes up by one when a
frame latches the bank and down by one when the egress has read that frame's
next-hop MAC address, when the frame leaves the engine without a descriptor
after its lookup (dropped or punted), or when it is dropped by the egress
queue or by an uncorrectable first word. A raw descriptor of the host writer
carries no bank and changes no count. All frames that latched a bank
before the ``BANK_CONTROL`` write completed are in its count when the host
reads it afterwards.

The host changes routes and next hops under traffic as follows:

1. Write the inactive bank: endpoints in strictly increasing order of first
   address, next hops, DSCP map and its ``ENDPOINT_COUNT``.
2. Write ``BANK_CONTROL`` to activate it.
3. Read ``BANK_IN_FLIGHT`` until the old bank's count is zero.
4. The old bank may now be written.

Each frame then uses either the old or the new tables as a whole, and since
the lookups of one ingress port start in arrival order, once a port's frames
use the new bank none later uses the old one. A frame whose first byte arrives
at the receive pins 1 us or more after the last SCK edge of the
``BANK_CONTROL`` write uses the new bank. A frame whose first byte arrived
before the first SCK edge of that write uses the old one, because the write
takes at least 8.96 us on SPI and a lookup starts within 2 us of its frame's
first byte. After a core reset ``table_valid`` is 0, and both banks may be
written before the first activation.

Buffer protection
-----------------

Each 64-bit lane of a buffer word carries 8 check bits of a SECDED code.
Lane k holds bytes 8k to 8k + 7 of the word. The chunk store encodes every word as it is written and decodes every data word it
returns:

* A single-bit error in a lane, data or check bit, is corrected. The word is
  returned corrected and counts once in ``CNT_ECC_CORRECTED``, however many
  lanes were corrected.
* A double-bit error in a lane is detected. The word is returned with
  ``return_ecc_fail`` set and counts once in ``CNT_ECC_UNCORRECTABLE``.

The stored word is not rewritten. Only data reads are decoded, so a word of a
dropped frame, which the drain does not read, is never counted.

When an egress port gets a word with ``return_ecc_fail`` it writes no more data
of that frame. If it has already written entries of the frame into the TX
FIFO, it writes ``ENTRY_END`` with ``STATUS_ECC`` at once, and the transmit MAC
ends the frame with an inverted FCS, or discards it if the end directly
follows its ``ENTRY_START``.
If the bad word is the first word, the egress writes nothing of the frame.
Either way the frame counts once in ``CNT_TX_ECC`` of the egress port, and the
egress follows the rest of the chain and frees it as usual.

The host tests the code through ``ECC_INJECT``. Writing it with bit 31 set arms
an injection for the chunk writer of the port in bits 18:16. The next buffer
word that writer writes is stored with the data bit numbered in bits 7:0
inverted and, when bit 30 is set, also the one numbered in bits 15:8. Bit n of
a word is bit n mod 8 of its byte floor(n / 8). Bit 31 clears when the word
has been written. Two bits in one lane give an uncorrectable word, two bits in
different lanes give a word with two corrected lanes, and equal bit numbers
invert one bit. The check bits cannot be injected.

Host packet path
----------------

The control plane (ARP, ICMP, routing protocols) runs on the management
controller. The host packet path hands it frames from the ports (punt) and
sends its frames out of the ports (inject), both through register windows on
the SPI bus. At a few Mb/s that path carries control traffic only. Every punt
passes a policer, and nothing on the path makes forwarding wait on the host.
The registers, windows and counters are in *Interface*, and the units in
*Unit interfaces*.

Punt intake
~~~~~~~~~~~

The punt path takes one punt per cycle from the eight engines, in round robin,
so a punt waits for one round of the arbiter and the two cycles before each
bucket fill, and longer only while a full drain queue holds back the punt
path's drops. The policer of the punt's
reason then passes it or turns it away (*Policers*). A punt that passes takes
its tokens and goes to the punt queue, which has 7 places. The frame being
copied keeps its place, which is given back when its copy ends or its head
goes to the drain, so the punt path holds at most 7 frames. A non-ARP punt
needs at least 3 free places and an ARP punt one, so 2 places are kept for
ARP. Every punt turned away goes to the drain and counts on its ingress port:

============================================  =======================
Cause                                         Counter
============================================  =======================
bucket of the reason below the punt's cost    ``CNT_PUNT_POLICED``
no queue place for the punt                   ``CNT_PUNT_FULL``
less ring room than a copy needs              ``CNT_PUNT_FULL``
============================================  =======================

A punt that the policer passes keeps its tokens spent when the queue then has
no place for it.

Policers
~~~~~~~~

Each reason r has a token bucket with a rate (``POLICER_RATE`` r) and a burst
(``POLICER_BURST`` r). A token is one byte of punt ring room for reasons 1 to
4 and one frame for ARP. The rate is in tokens per 1024 core cycles
(13.1 us), with 8 integer and 16 fraction bits, so a rate of 1.0 is 76,294
tokens/s and the step is 1.16 tokens/s. The burst is the bucket's ceiling in
whole tokens. Every bucket is empty after a core reset and gains its rate
once every 1024 cycles, capped at its burst. A rate or burst of 0 polices
every punt of its reason, which is the state after a core reset.

An ARP punt passes when its bucket holds at least one whole token, and that
token is taken. An IPv4 punt is decided at its header, before its length is
known, so it needs and is charged 1552 bytes, the largest record (97 lines),
when its head reaches the policer. The charge is corrected when the frame
leaves the follower:

* A frame that becomes visible gets back 1552 - 16 x n bytes, where n is the
  number of lines of its record, 1 + ceil(L / 16).
* A frame that is withdrawn, or whose head goes to the drain for ring full,
  gets back the whole 1552.

A bucket never holds more than its burst, a give-back included, so a burst
below 1552 lets no IPv4 punt through and a byte reason in use needs a burst
of at least 1552.

The policers keep the punts within what the host can read over SPI. To read
one frame the host reads ``PUNT_HEAD``, reads the frame's words in one window
burst and writes ``PUNT_RELEASE`` (*Interface*, *Host packet path for the
driver*). At 6.25 MHz with the shortest chip-select times of *Interface*,
*SPI timing*, a transaction of n bits takes 160n + 440 ns from one falling
edge of ``spi_cs_n`` to the next. A frame of L bytes with its FCS has
w = ceil(L / 4) window words:

======================  ==========  =================  ===================
Transaction             Bits        64 bytes, w = 16   1518 bytes, w = 380
                                    us                 us
======================  ==========  =================  ===================
``PUNT_HEAD`` read      64          10.68              10.68
window burst            32 + 32w    87.48              1951.16
``PUNT_RELEASE`` write  56          9.40               9.40
total                   152 + 32w   107.56             1971.24
======================  ==========  =================  ===================

The host therefore reads at most 9,297 frames of 64 bytes a second (595 kB/s)
or 507 frames of 1518 bytes (770 kB/s), and nothing else in that time. Every
window word after the first has 4.96 us to cross into the core and back
(*Interface*, *Window bursts*), far more than the 0.5 us it needs, so the
burst runs at the full SCK rate. The figures assume that the interrupt tells
the host of a frame. A host that polls ``HOST_PATH_STATUS`` instead spends
10.68 us on every poll.

A visible frame of L bytes is charged the 16 x (1 + ceil(L / 16)) bytes of
its record. A 64-byte frame is charged 80 bytes for 107.56 us of SPI time,
1.345 us a byte, which is the most of any length (1.283 us at 1518 bytes), so
a frame is charged what it costs the host however its sender pads it. An ARP
frame counts one token, and its share of the SPI time is taken at 1552 bytes
a frame, the record of the longest ARP frame. With R_r the value of
``POLICER_RATE`` r, the punts stay within a share s of the SPI time (s at
most 1, less whatever else the host reads and writes) when

    R_1 + R_2 + R_3 + R_4 + 1552 x R_0 <= 9.74 x s

This is the limit for the sum of the rates (743,771 bytes/s at s = 1).
Withdrawn IPv4 punts and IPv4 heads turned away for ring full cost the host
nothing and are charged nothing. An ARP punt's token stays spent when the
frame is withdrawn or turned away for ring full.

The burst decides how much the ring must hold after an idle time. A copy for
a reason other than ARP starts only with 194 free lines and an ARP copy with
97 (*Punt copy*). In an empty ring the records of the byte reasons therefore
always find room while they hold at most 318 lines (5088 bytes), and the 97
lines that such a copy leaves free take one ARP record of any length or 19
of 64 bytes. With B_r the value of ``POLICER_BURST`` r, the bursts of the
byte reasons fit the ring when

    B_1 + B_2 + B_3 + B_4 <= 5088

Three byte reasons at the least burst of 1552 meet it. Larger bursts are
allowed, and a burst that the ring cannot hold loses its last frames as ring
full, counted, with their charge given back. A burst that arrives at line
rate also meets the 7 queue places before the ring, which hold at most 5
frames other than ARP, the one being copied included, and the rest count as
punt full.

Punt copy
~~~~~~~~~

The punt follower takes the heads of the punt queue one at a time. It starts
the copy of an ARP frame only with 97 free lines in the ring, room for a
header line and 96 data lines (1552 bytes), and the copy of a frame of any
other reason only with 194, its own record and one kept for ARP (review row
P4). A head that finds less room goes to the drain and counts in
``CNT_PUNT_FULL``, so a punted frame never holds chunks while the host is
slow or stopped (review row H6).

The follower reads each chunk's link first, then the chunk's data words with
closed reads (``read_open`` 0), writes the words into the ring and frees the
chunk once its link and words are read. The store holds the link read while
the chunk is its writer's current or closing chunk, and the writer writes a
chunk's link only after every word of the chunk, so the follower can follow a
frame still arriving and none of its data reads waits on a word commit. It
reads only the words that hold frame bytes, the last chunk's byte count
coming from the last link.

At the last link the follower knows the frame's length and status:

* A good frame gets its header line, becomes visible behind the frames
  before it and counts in ``CNT_PUNTED`` on its ingress port.
* A frame with a bad status, or one in which the follower met an
  uncorrectable word, is withdrawn. The ring's write pointer goes back to the
  frame's first line, and the frame counts in ``CNT_PUNT_WITHDRAWN``.

The room that the record does not use returns at the end of either. The host
therefore sees only good frames of 64 to 1522 bytes. The words that the
follower reads are decoded and counted in ``CNT_ECC_CORRECTED`` and
``CNT_ECC_UNCORRECTABLE`` as any data read is.

A frame becomes visible when the follower writes its header line, 10 cycles
after its last grant. ``PUNT_HEAD`` shows it 4 cycles later, or up to 3
cycles more while a refund waits for the policer, if no frame is visible
before it, and the punt interrupt flop follows in the next cycle. A chunk
takes the follower three requests on reader place 8 (its link and two data
words) and 15 cycles of its own steps between them, 4 after the link's
grant, 1 after the first word's and 10 after the second's. With the place
to itself and the shortest grants of 2 cycles the follower copies a chunk in
21 cycles and keeps pace with an arriving frame, whose chunk takes 40.

Beside a drain that keeps each of its requests on the place for the full 12
cycles, each follower request waits out the drain's turn first, so a chunk
takes at least 45 cycles and the follower falls behind a frame that is still
arriving. The time to visibility then grows with the frame's length. We
bound it when no frame is visible and the punt queue ahead is empty, the
ring has room and every follower request is decided as *Drain with the punt
follower* accounts it: the drain's turn, 2 + 16 cycles for a data read or
2 + 17 for a link read, and at most one further turn. A chunk then costs 154
cycles. With 14 cycles to a turn (review row P12) a punted frame is visible
at most 36.6 us (2858 core cycles) after its last byte at the receive pins,
reached at 1505 bytes, and 34.7 us with the 13 cycles of *Drain with the punt
follower*. ``host_irq_n`` follows within 173 ns. Frames of 64 bytes are
visible within 2.7 us. Beyond those conditions the turn rules give no bound:
a follower data read that first-word reads keep off the data round robin
can give way again and again, a frame behind a visible one shows in
``PUNT_HEAD`` only after the host has released those, and the punt path
takes no punt while the drain's head queue is full.

The follower shares reader place 8 of the chunk store with the drain. A lone
requester has the place. When both ask, the owner gives it up after the grant
of its own request, or after that request has been on the place for 12 cycles
without a grant, and a request that gave way is asked again after one request
of the other. Every grant and return of the place goes to the owner of the
granted request (review row P1). Its data reads go at place 8 of the
data round robin, which the drain does not use for data, and never take
first-word priority. Its link reads take the drain's place of the link round
robin. Its frees go to the free list as a tenth source at the lowest priority,
and the heads that the punt path turns away reach the drain as a seventeenth
source.

Punt ring
~~~~~~~~~

The ring has 512 lines of 128 bits (8 KiB). A frame of L bytes is stored as a
record of a header line and ceil(L / 16) data lines, in ring order, wrapping
from line 511 to line 0. Byte b of the frame is in data line floor(b / 16),
bits 127 - 8 x (b mod 16) down to 120 - 8 x (b mod 16), so the first byte of a
line is in bits 127:120 and each 32-bit window word has its first byte in bits
31:24. The header line holds the header word that ``PUNT_HEAD`` shows, in bits
127:96. A record takes 5 lines at 64 bytes, 96 at 1518 bytes and 97 at 1522
bytes.

The host reads the oldest visible frame through ``PUNT_WINDOW`` and removes it
with ``PUNT_RELEASE``, which frees its lines. A read of window word i returns
bytes 4i to 4i + 3 of that frame, byte 4i in bits 31:24, with zeros for bytes
past its length. With no visible frame, or for a word past the frame's last (i
at least ceil(L / 4)), the read returns 0 without reading the ring, so a burst
that runs on never reads a line that the follower is writing (review row H8).
The follower writes only behind the newest record and starts only with at
least 97 free lines, so it never writes a line of a visible frame. A frame
leaves the ring only when the host releases it, so an access that the host
cuts short repeats the frame and never skips one.

Inject
~~~~~~

The host writes a frame of 60 to 1518 bytes, without its FCS, into the inject
ring (1024 words of 32 bits, 4 KiB) through ``INJECT_WINDOW``, padding a
shorter frame itself, and commits it by writing ``INJECT_DESCRIPTOR`` with the
length, the egress port and the class. Window word i lands in ring word
(write pointer + i) mod 1024 with byte 4i in bits 31:24. A window write of a
word at or past the room that ``INJECT_ROOM`` shows, or of word 380 or above,
is discarded. Each window write of word 0 starts the frame's words again.
The descriptor is refused when

* its length is outside 60 to 1518 bytes,
* the core-reset bit of ``HOST_PATH_STATUS`` is set (review row H7),
* the frame needs more words, ceil(L / 4), than the room,
* the window writes since the last write of word 0 were not words 0, 1, 2
  and on in order, up to at least ceil(L / 4) - 1, with none discarded and no
  descriptor or core reset between (review row P2), or
* the descriptor FIFO already holds 4 descriptors.

A refused descriptor counts in ``CNT_INJECT_REFUSED`` of its egress port and
sets bit 2 of ``HOST_PATH_STATUS``. An accepted one clears that bit, commits
the frame's words and moves the write pointer on by ceil(L / 4) words. The bit
therefore shows the result of the last descriptor written, and a read does not
change it (review row P7). The length range keeps every injected frame within
64 to 1522 bytes on the wire and within 24 chunks, the count that the egress
queue gives a frame (review row H2).

The host writer copies the committed frames into the chunk buffer one at a
time, in the order of their descriptors:

#. It asks the free list to admit exactly n = ceil((L + 4) / 64) chunks, and
   asks again while it is refused.
#. It allocates the n chunks and writes the frame into buffer words, followed
   by four zero bytes in place of the FCS. The last word is partial with its
   byte count when it holds fewer than 32 bytes.
#. It writes the links, the last one with ``STATUS_GOOD`` and the byte count.
#. It sends a raw descriptor (head chunk, raw set, the class, next hop, bank,
   ingress and tag 0) through the descriptor crossbar to the egress port, and
   counts ``CNT_INJECTED`` of that port when the crossbar takes it.
#. It frees the frame's ring words.

Every request of the host writer is granted only where no port asks:
admission in a cycle with no port admission candidate, allocation in a cycle
with no port allocation request, buffer words in a cycle with no captured
port write, link entries at the lowest priority of the link table, and the
descriptor in a cycle in which no engine offers one to the same egress port.
The writer has no entry in the pointer table, since its chain is read only
after its last link.

The egress port queues a raw descriptor under the queue limit like any other,
counting it 24 chunks until its last link is read, and drops it to the drain
over the limit. Such a frame counts only in ``CNT_DROP_QUEUE_LIMIT`` of the
egress port, beside its ``CNT_INJECTED``. A raw frame is complete when it
is queued, so it starts as soon as it is picked and leaves the writer records
of *Scheduling and order* as they are. It is sent as written, with no
next-hop MAC read, no rewrite and no change of an in-flight count, and the
transmit MAC replaces its last four bytes with the FCS, so it leaves with
L + 4 bytes. Injects for one egress port and class leave in the order of
their descriptors.

Budgets with the host path
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sizes and margins of *Main sizes* are derived again with the punt
follower and the host writer in place, each in its own section:

* The first-byte latency bound holds as it stands (*First-byte latency*).
* The underrun margin holds as it stands (*Start threshold and underrun
  margin*).
* The drain's budget of one chunk every three cycles does not hold while the
  follower keeps reader 8 on a frame still arriving (*Drain*).
* The refusal floors fall by 218 chunks, and a refusal is still ruled out for
  ``QUEUE_FRACTION`` 0 to 2 with a punt queue of 7 places (*Refusal at
  admission*).

Main sizes
----------

Buffer
~~~~~~

The buffer holds 3072 chunks of 64 bytes, 192 KiB, numbered with 12 bits. A
buffer word is 256 data bits in four lanes of 64, each lane with 8 check bits,
so 288 bits. A chunk is two words, so the buffer is 6144 words deep with the
13-bit address {chunk, word}. It is built from DP16KD blocks in 2048 x 9 mode
with one write port and one read port: 288 / 9 = 32 blocks across and
6144 / 2048 = 3 deep, 96 blocks in all. Address bits 12:11 select the row of
blocks, and a 3-to-1 multiplexer selects the read data.

The write side and the read side each move one word per core cycle, which is
256 bits x 78.125 MHz = 20 Gb/s.

Each writer has a pointer in flops with its current chunk, the words
committed in that chunk and in the frame, and the byte count of the newest
committed word. A word is committed in the cycle of its RAM write. The last
word of a frame is committed in the same way when it holds fewer than 32
bytes, and the pointer records its byte count with the commit. The store
returns that count with the word's data to a reader that fetched it before
the last link, and that reader writes exactly those bytes into its TX FIFO.
Only the frame status waits for the last link.

A writer starts its next frame once the last word of the frame before is in
the RAM, while the last link of that frame may still be owed. The pointer
then moves to the new head chunk, and the chunk it leaves (the closing chunk)
is kept beside it until its last link is written:

* A link read of the closing chunk is held as one of a current chunk is. The
  store compares the request with the closing chunk in the cycle in which it
  captures it, against the closing chunk of the same cycle as the pointer
  snapshot, so the compare stage gains one input and no compare. An egress
  reader is compared with the closing chunk of its frame's writer only, since
  it reads only that chain, and the drain with all eight.
* The closing chunk enters the writer's list of passed chunks at the start,
  with the words and byte count it has committed, all of the frame's. An open
  fetch of its words is judged on that entry, and its last link adds no
  second entry.
* The writer's progress keeps showing the closing frame until the last link,
  so an egress port takes that frame as held, and fetches it open, exactly as
  long as before. The new frame shows from the cycle after the link.
* The writer writes the last link before any link of the new frame and starts
  no further frame before it, so a writer has at most one closing chunk. A
  chunk therefore leaves the table, as current or closing chunk, only once
  its link is in the RAM.

We commit the partial word with its count rather than with the last link.
Committed with the link, a word fetched on the threshold was refused and
fetched again after the link, which could put the last word of a good frame
copied on the threshold up to 32.8 ns beyond the underrun margin. The count costs five
flops in each pointer and in each entry of the closed-chunk lists, and a
five-bit field beside the data return. The status follows the data by the
last link's write and read, and it is needed only after the last data bytes
have left.

Port occupancy
~~~~~~~~~~~~~~

Each frame is written as ceil(L / 32) words, each word exactly once, and fills
ceil(L / 64) chunks. Each chunk takes one link write and one link read. The
buffer read side serves only the egress readers, because heads reach the
engines from the writers and the drain reads links alone, and every word of a
forwarded frame is read exactly once.
The read load therefore never exceeds the write load. With all eight ports at
line rate:

============  =====  ======  ===============  =====================  ====================
Frame bytes   Words  Chunks  Cycles a frame   Buffer write and read  Link write and read
============  =====  ======  ===============  =====================  ====================
64            2      1       52.5             30.5 %                 15.2 %
65            3      2       53.1             45.2 %                 30.1 %
71            3      2       56.9             42.2 %                 28.1 %
96            3      2       72.5             33.1 %                 22.1 %
97            4      2       73.1             43.8 %                 21.9 %
1518          48     24      961.3            39.9 %                 20.0 %
1522          48     24      963.8            39.8 %                 19.9 %
============  =====  ======  ===============  =====================  ====================

The load is 8 x words / cycles a frame. Over every length from 64 to 1522
bytes, 65 bytes is the worst case for both the buffer and the link table:
8 x 3 words in 53.1 cycles, 45 % of the slots. 1518-byte frames write
7.9 Gb/s, 40 % of the slots.

The free FIFO gives one chunk and takes one freed chunk per cycle. Allocations
equal the chunks written, at most 16 in 53.1 cycles (30 %), and frees equal
them on average. An egress port frees a full chunk no faster than it writes
its 16 TX FIFO entries, and a frame's one-word last chunk can follow the chunk
before it after about 8 cycles. The drain frees at most one chunk per link
read.
Frees that meet wait their turn, and the free port is never the limit.

Arbitration and waits
~~~~~~~~~~~~~~~~~~~~~

These are the waits the budgets below use:

* Buffer writes: eight writers round robin, each with at most one word
  outstanding. The arbiter serves requests captured in the cycle before, so a
  write waits at most 1 + 7 = 8 cycles.
* Buffer data reads: first words of frames first, then round robin over the
  nine reader interfaces, and no grant for the word written in the same
  cycle. Only a grant of the round-robin class moves the order, so a first
  word never puts a waiting read back at the end of it. A reader has at most
  one data read on the store. A read waits at most 8 cycles for the others in
  turn, 7 cycles for first words of the other ports and 1 cycle for a write,
  16 cycles in all, as long as no port takes two first words within one
  wait, which a frame of two words or more read between them rules out only
  at the read pace of the egress ports. The G20 schedule bench and the read
  wait checks of every top-level case measure the wait. A first word waits
  at most 8.
* A committed word is never refused. The store keeps a fetch eligible once it
  has seen its word committed, and judges a chunk among the last three that
  its writer closed on the words it had committed at its link write. An
  egress reader fetches a word without its link (open) only while the
  writer's progress, at most 5 cycles old at the reader, still shows the
  frame as held (*Scheduling and order*) and no word of the chunk two ahead
  committed. The store compares the fetch at most 8 cycles after that view.
  The writer gathers a word in 8
  cycles at the least, so in that time it can close the chunk one ahead and,
  as the frame's last, the chunk two ahead, but no further, and the fetch
  finds its chunk current or among those three. A closing chunk enters the
  list at the next frame's start rather than at its last link, and that
  frame's chunk 0 leaves the pointer at least 13 cycles after its start, so
  no further chunk enters the list in that time. Other words wait for their
  link, which the reader reads one chunk ahead. A partial last word counts
  as committed, so ``fetch_closed`` answers only a word past the end of the
  frame.
* The read data returns 6 cycles after the grant (the RAM read, the block
  output register, the row multiplexer and two decoder stages), and the
  reader takes it in the next cycle. A link returns 3 cycles after its grant.
* The scoreboard and the writer progress use pointer values at most 4 cycles
  old. The progress of a writer with a closing chunk shows the closing frame
  (*Buffer*).
* Link reads: round robin over nine readers, at most 8 cycles. An egress
  reader keeps one link read on the store beside its data read, and asks for
  the link of a chunk as soon as it knows the chunk, the head chunk in
  ``F_START``. The store holds a link read while its chunk is a writer's
  current or closing chunk and sees the link write 3 cycles late (pointer move,
  snapshot, compare), so a read asked before the link write is granted 3 to
  11 cycles after it, and one asked later 3 to 11 cycles after the ask. A writer asks for the link of a chunk in the cycle after the next
  chunk is granted, and the link arbiter serves requests captured in the
  cycle before, so a link write waits at most 1 + 7 cycles. With the chunk
  wait of 11 (*First-byte latency*) the link of a chunk is written at most
  20 cycles after the writer takes the entry of the next chunk's first
  byte.
* Drain link reads: the drain's two readers share the ninth place of the
  link round robin, so a drain link read waits at most 8 + 1 + 8 = 17 cycles
  when the other drain reader goes first. On reader 8 the follower can add
  13 cycles to that wait for each turn that the drain's request loses
  (*Drain with the punt follower*).
* Allocations, admissions and frees: one per cycle each, round robin.
* Punt follower: its requests go on reader 8 in turn with the drain's, and
  the drain can add 13 cycles to a follower wait for each turn that the
  follower's request loses. Its data reads take place 8 of the
  data round robin, which no other reader uses for data and which the 8
  cycles in turn above already count, and never take first-word priority.
  Its link reads share the drain's place of the link round robin and wait at
  most 17 cycles there as the drain's do. No egress read waits longer for
  them.
* Host writer: admission, allocation, buffer word, link entry and descriptor
  are each granted only in a cycle in which no port request of the same kind
  is present (captured, for the write path and the link table), and it never
  writes a word that a reader reads, since no reader follows its chain before
  its descriptor. No port wait grows, and the host writer's own waits have no
  bound while the ports keep an arbiter busy.

Forwarding engine
~~~~~~~~~~~~~~~~~

An engine has a budget of 40 cycles from the last header byte to its
descriptor, and its steps take 26:

=========================================================  ======
Step                                                       Cycles
=========================================================  ======
header checks and checksum, lookup start                   1
drop reason and probe read of endpoint 511                 1
range search, 10 steps over 1024 endpoints, 2 cycles each  20
next-hop entry read (valid, egress port)                   2
decision into the output register                          1
host table write, at most one per lookup                   1
total                                                      26
=========================================================  ======

A search step reads one endpoint (route bit, next-hop index) in one cycle and
compares it in the next, and the endpoint it lands on is the one found, so no
read follows the last step.

The cycle that takes the header checks it and registers the results, and the
next cycle picks the drop reason by priority together with the probe read.
The probe read therefore goes out for every frame, and a frame that fails a
check ignores it.

The DSCP map is read in parallel, as soon as byte 15 has arrived. A host table
write takes at least one SPI transaction of 7 bytes, 8.96 us or 700 cycles, so
a lookup meets at most one. The descriptor waits in an output register for the
egress crossbar, up to 7 cycles behind the other engines, while the next
lookup runs. The register is loaded only when it is empty, one descriptor per
two cycles at most, far above one per 52 cycles at minimum frame size. The engine holds one complete header while a lookup is in
progress.

The last header bytes of two frames in a row can come as close as 54 bytes
(33.8 cycles), an IHL 15 frame of 74 bytes followed by an IHL 5 frame. The
next last header byte after such a pair comes at least 84 bytes (52.5 cycles)
later. A lookup of 26 cycles ends before the next last header byte even in
the closest pair, so the held header does not wait and the queue of lookups
never grows beyond one. At 26 cycles against 52.5 a frame, a lookup has 26.5
cycles of margin at minimum frame size.

Start threshold and underrun margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once a copy has started, both the writer and the transmit MAC move 32 bytes
every 256 ns, so the lead the copy starts with must cover the spread of delays
between writes and reads. A word can be read only once all of it is committed,
which costs one word of the lead. The preamble gives 64 ns back, and the
transmit MAC's hold-back of 4 bytes takes 32 ns. The fixed delays of the read
pipeline, the rewrite and the crossings apply to the first word and to every
later one alike, so only their spread counts against the lead. The start word
is word 2, whose commit starts the copy, and we count word 0 as granted in the
cycle of that commit. The 6 cycles from the commit to the earliest grant of
word 0 (pointer table, progress register, start decision, then capture and
compare of the fetch) are left out as a reserve.

====================================================================  ========
Lead at the start                                                     ns
====================================================================  ========
``START_WORDS`` = 3 words                                             768
less one word, read only when complete                                -256
preamble and SFD sent before byte 0                                   +64
less the 4-byte hold-back of the transmit MAC                         -32
available                                                             544
====================================================================  ========

The margin below rests on the rule that the writer's partial last word is
committed with its byte count in the cycle of its RAM write, so that an open
fetch of it is granted like a fetch of a full word and only the frame status
waits for the last link (*Arbitration and waits*, review row G20).

Paths to the TX FIFO
^^^^^^^^^^^^^^^^^^^^

A copy that starts on the threshold while words are still to come has a
frame of 96 bytes or more. A frame of 65 to 95 bytes meets the threshold only
when its partial last word commits, and then all its data is in the buffer.
The later words and the ending of a copy reach the TX FIFO by four paths:

* Commit path. A word from the fourth on is fetched open and becomes eligible
  once the store sees it committed, with the pointer values at most 4 cycles
  old.
* Chunk-boundary link path. The first word of chunk j (j at least 2) is
  fetched only after the link of chunk j - 1, which names chunk j, has
  returned. The reader asks for that link one chunk ahead, and the store
  holds the read until the link is written. From the link write it takes
  19 cycles (243.2 ns) to an eligible fetch: 3 for the pointer move, the
  snapshot and the compare, at most 8 of grant wait, 3 of link read and
  return, 1 in which the reader takes the link, 1 in which it leaves chunk
  j - 1 and 3 from the fetch through capture and compare. The first word of
  chunk 1 is the start word, whose chunk comes from the head link asked in
  ``F_START``.
* Partial last word. Under the rule above it takes the commit path. Its
  lag is counted from byte 32n + 31 of the frame as for a full word, although
  its last byte comes earlier, which only favours it.
* Frame status. ``ENTRY_END`` carries the status of the last link, and the
  transmit MAC holds back the last data entry until ``ENTRY_END`` is in its
  head register, so ``ENTRY_END`` is needed when the last data entry would
  start on the wire. From the last link write it reaches the TX FIFO in
  16 cycles (204.8 ns): 3 for the pointer move, the snapshot and the compare,
  at most 8 of grant wait, 3 of link read and return, 1 in which the port
  takes the status and 1 for the TX FIFO write. ``ENTRY_END`` also follows
  the last data entry by one cycle, but the last data entry is needed 32 ns
  earlier, so that order is covered by the data paths.

The spread of a word path against the start word is:

====================================================================  ========
Spread between the start word and a later word                        ns
====================================================================  ========
later word committed after its byte 32n + 31, less the start word     run
committed after byte 95 (start lag)
pointer age at the scoreboard, 4 cycles (commit path)                 51.2
link write to an eligible fetch, 19 cycles (link path, in place of    243.2
the commit and the pointer age)
read grant wait, 16 cycles                                            204.8
egress output register loaded only when empty, 1 cycle                12.8
TX FIFO crossing, one core and one transmit cycle                     20.8
200 ppm between receive and transmit clocks over 1522 bytes           2.4
====================================================================  ========

The margin of a word is 544 ns less its spread. For the status, the copy
start is 760 ns (byte 95) plus the start lag after the first byte at the
receive pins, word 0 reaches the TX FIFO 10 cycles (128.0 ns) later and the
preamble takes 64 ns, so ``ENTRY_END`` must be in the TX FIFO 760 + start lag
+ 192.0 + 32 x (ceil(L / 4) - 1) ns after the first byte. It is there 8 x
(L - 1) + last link lag + 204.8 ns after it, and the output register, the
crossing and the clock terms (12.8 + 20.8 + 2.4 ns) are added to that. The worst lengths are those
that fill their last entry.

Writer terms
^^^^^^^^^^^^

The writer terms are measured on the single-writer bench of *First-byte
latency*, per run: the start lag, the latest lag of a word from the fourth on
(its commit after its byte 32n + 31), the latest link that names a chunk from
chunk 2 on after byte 64j + 31, the lag of the partial last word, and the last
link after the last byte. ``tb/unit/writer/latency_bound.sh`` runs lengths
96 to 130, 160, 192, 256, 1518 and 1522 every 800 ps of clock phase in three
patterns of waits beside the runs of its derivation:

* longest, every arbiter at its longest wait, from an idle ingress, behind a
  frame of 16 lengths and behind trains of 2, 4, 8 and 16 frames of 65 bytes;
* shortest (admission 2, chunk 0, buffer word 1, link 1), from an idle
  ingress and behind a frame of 65 or 1518 bytes;
* mixed, the shortest waits from the frame's ``start_valid`` until its start
  word commits and the longest after it, with the frames before at their
  longest (idle, behind a frame of 65 or 1518 bytes, behind trains of 2, 4,
  8 and 16) or at their shortest (idle and behind a 65-byte frame).

The short frames, where the least start lag and the least margins come from,
run again every 100 ps (96 to 130 bytes at the shortest and, from an idle
ingress, the longest waits, and 128 to 130 and 160 bytes in every mixed
pattern).

Every request made before the start word commits is on the start word's path
(the admission, the head chunk, words 0 to 2, chunk 1, the link of chunk 0
and, behind a frame, the last word and last link of the frame before), and no
request after it is. The mixed pattern therefore gives a frame its least start
lag for its history, and every later word its latest commit, as long as no
event of the writer comes earlier when a wait grows longer. We assume that of
the writer and have not proved it. This is the case that review row G22 left
open: a frame whose first words meet the shortest waits behind a frame that
met the longest.

``tools/latency_by_length.py --margin`` takes the least margin of each path
over the runs of each history, every run with its own start lag. Its last row
pairs the lags of every run from an idle ingress at the longest waits with the
least start lag of any run, as the derivation did before the mixed runs. The
same pairing behind a frame or a train at the longest waits would give a late
writer an early start word, which no pattern of waits gives, so it is not
used. It would be negative.

.. Generated by tools/latency_by_length.py --margin.

=====================  =========  =======  ==========  =========  =====================================
Ingress                Commit ns  Link ns  Partial ns  Status ns  Least at
=====================  =========  =======  ==========  =========  =====================================
idle ingress           124.0      85.6     136.8       232.8      160 bytes, mixed waits, phase 4000
behind one frame       124.0      85.6     136.8       232.8      160 bytes, mixed waits, phase 3200
behind 2 frames        124.0      85.6     136.8       232.8      160 bytes, mixed waits, phase 7200
behind 4 frames        124.0      85.6     136.8       232.8      160 bytes, mixed waits, phase 10400
behind 8 frames        124.0      85.6     136.8       232.8      160 bytes, mixed waits, phase 4000
behind 16 frames       124.0      85.6     136.8       232.8      160 bytes, mixed waits, phase 4000
idle, least start lag  117.6      79.2     124.0       220.0      1518 bytes, longest waits, phase 6400
=====================  =========  =======  ==========  =========  =====================================

The margin is 79.2 ns (6.2 core cycles), on the link path of a 1518-byte
frame from an idle ingress with the lags of the longest waits and the least
start lag of any run (160.0 ns). Every path of every history is positive. The
least with a run's own start lag is 85.6 ns, on the link path of a 160-byte
frame in the mixed pattern, which closes the case of review row G22. Behind
a train the writer keeps pace with the wire, so every history gives the
margins of a frame behind one frame. The status path keeps at least 220.0 ns
and the partial last word 124.0 ns. The writer's progress shows the frame as
held until its last link (*Buffer*), so a partial last word that is fetched
open is granted on the commit path as before, also when the next frame has
started.

The margin does not depend on the IHL, because a copy on the threshold starts
on its start point and a later descriptor only adds lead. The lengths run
cover every ending of a frame (96 to 127 bytes give every length modulo 32)
and the first chunks after the start, where the waits of the head are still
being worked off and the latest lags come. From chunk 3 on every chunk meets
the same waits, so a longer frame repeats them and ends as 1518 and 1522
bytes do. Lengths between 257 and 1517 bytes are therefore left out.

The figures come from ``JOBS=2 bash tb/unit/writer/latency_bound.sh`` on
the RTL of commit 245c31f, in about 460 s with 28,288 margin runs. Frames of 96 to 130 and 160 bytes run every 100 ps of clock phase, the
others every 800 ps, which can miss a narrower window of phase in which a lag
is one core cycle longer. The lags are measured, not proved.

The read grant term holds only while the reader keeps pace with the wire at
the longest waits. Its data reads follow one another: a read is presented,
decided in 2 cycles, granted after at most 16 more, and the next is presented
in the cycle after the grant, 19 cycles a word. With one cycle to move to the
next chunk, a chunk takes 39 cycles against 40 cycles of wire time. The link
read of a chunk runs beside these reads and makes the next chunk known 15
cycles after its link write, as counted above. No term is needed for a
refused fetch, because a committed word is never refused (*Arbitration and
waits*). On the threshold word 0 is fetched at the copy start and word 1 of
the head chunk right after it, both without the head link, so the head chunk
costs no link wait either. A copy that starts two words or more past the
threshold fetches word 1 after the head link, at most 14 cycles into the copy
(15 cycles after the ask in ``F_START``), and its extra lead of 40 cycles
covers that. The clock term is 1522 x 8 ns x 200e-6, since each clock is
within 100 ppm. A frame shorter than 96 bytes starts when it is complete.

The margin holds as it stands with the host path. Every term of the spread
comes from a port writer's commits and links and from an egress reader's
waits, and the host path lengthens none of them (*Arbitration and waits*).
The host writer is granted a buffer word or a link entry only in a cycle with
no port request, so a port's words and links are written as before, and the
follower's reads take only place 8 of the data round robin, already counted
in the read grant wait of 16 cycles, and the drain's place of the link round
robin, already counted in the link grant wait of 8. An injected frame is
complete when its descriptor is queued, so it never starts on the threshold
and cannot underrun.

Drain
~~~~~

The drain takes the heads of dropped frames from the eight engines and the
eight egress ports, and with the host path from the punt path too, into one
queue of 128 heads, follows up to four chains at
once by link reads on two readers of the chunk store, and frees each chunk
when its link has returned. It must free at least one chunk every three
cycles.

The hardest steady case is seven ports receiving 65-byte frames at line rate
that are all dropped, while the eighth port forwards. That is 7 x 2 = 14
chunks in 53.1 cycles, one every 3.79 cycles, so the budget of one every 3
cycles leaves 26 % of margin. A chain's round trip from one link request to
the next is 6 cycles when the link port is free: grant 1, link read 2, return
1, free and next request 2. One chain alone would free one chunk every 6
cycles or more and fall behind. Four chains interleaved need a round trip of
at most 12 cycles for one chunk every 3 cycles, which allows each link read to
wait up to 6 cycles. In this case only one egress port competes for link
reads, so the wait is at most 1 cycle. A 65-byte frame dropped after its
lookup is complete by then, about 926 ns after its first byte, so its chain
never waits on the writer.

A chain that follows a frame still arriving moves at the writer's pace, 40
cycles a chunk, which happens when a frame is dropped early (for its
destination address, say). While all four followers are tied up this way,
heads wait in the queue, and every head taken from the queue later belongs to
a frame that is complete or nearly so and drains at the full rate. The queue
size covers the longest such wait: four followers tied to 1522-byte frames
for 963.8 cycles, while the other four ports deliver at most
4 x 963.8 / 52.5 = 74 heads, plus one more from each tied port. A source that
finds the queue full waits.

Drain rate at the store's latency
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The round trip above takes the link grant one cycle after the request. The
chunk store decides a request in three registered stages (Unit interfaces,
*Readers (egress 0 to 7, drain 8) to chunk store*), so a link read is granted
two cycles after the reader presents it, and the reader's next request can
only follow in the cycle after that grant. One reader therefore gets at most
one link read every three cycles. That is the budget itself, and every grant
lost to another reader puts a single reader above it.

The drain has two readers: reader 8 and a second reader that reads links only
(``drain_valid``, ``drain_chunk``, ``drain_grant``, ``drain_return``). Each
holds at most one request, and a chain asks on whichever reader is free, so
the next request of the drain is decided while the previous one is still in
the store's stages. Both readers share the drain's place in the link round
robin. The store grants at most one link read a cycle and returns the links
in grant order, three cycles after each grant, which is the order the drain
keeps. The two readers never name the same chunk, because a chain has at most
one link read on its way. A reader held by a chain that follows a frame still
arriving leaves the other reader free.

We measured the three attempts with the free-list testbench at the store's
latency (``drain_rate_grant_delay2``, seed 1, one grant in ten refused at
random). The rates are cycles a chunk, and the budget is 3.

===================================  =======  ===================  ======================  ==========
Drain                                Backlog  Beside a live chain  Beside two live chains  Queue test
===================================  =======  ===================  ======================  ==========
one reader, four chains              3.12     3.44                 not run                 passes
one reader, eight chains (not kept)  3.11     3.39                 not run                 fails
two readers, four chains (built)     2.08     2.32                 2.87                    passes
===================================  =======  ===================  ======================  ==========

The backlog is 560 link reads of two-chunk frames. Beside a live chain the
720 chunks of short frames share the link port with the 72 link reads of a
chain that follows three 24-chunk frames still arriving. Beside two live
chains, writers 6 and 7 each send such frames, so the same 720 chunks share
the port with 144 live link reads and both readers can be held at once
(``drain_two_live``, grant delay 2, seed 1, run by ``make unit-freelist`` on
8f34760).

With one reader and four chains, the drain's request was on the store in all
but 7 of the 1686 cycles that the backlog took without refused grants (3.01 a
chunk, from a copy of the testbench with the refusals turned off), so the
limit was the reader itself. Beside the live chain it also shared the port
with the 72 live reads, 3 x 792 / 720 = 3.3 cycles a chunk.

Eight chains on one reader only shortened the start and end of a run and left
a few of the live chain's reads until after the short frames. They also let
the drain take 152 heads while its read port was held, where the queue test
allows 149 (the queue, one head in each of four followers, the sixteen source
slots and the staging register). Out of context they took 1,545 LUT4 against
1,348 and lowered fmax from 130.0 and 128.3 MHz to 116.6 and 108.7 MHz (seeds 1
and 2, grade 8), because the eight-way pick of the next link request became the
longest path.

Two readers reach the budget with a third of a cycle to spare. Four chains
then limit the rate: a chain's round trip is about 8 cycles at the store's
latency (request to grant 2, grant to return 3, free and next request 2, and
one cycle lost when the other reader is granted first), and four chains give
one chunk every 2 cycles before refusals. The one-cycle model of the store
(``drain_rate``) gives 1.84 and 2.08. With both readers held, the queue test
counts 148 heads taken against the 149 allowed, because heads wait only in
the queue, the four chains, the source slots and the staging register.

Beside two live chains the built drain keeps the budget with almost nothing
to spare. Seeds 1 to 5 of ``drain_two_live`` at grant delay 2 give 2.87,
2.92, 2.87, 2.87 and 2.99 cycles a chunk (seeds 2 to 5 run alone with
``+test=drain_two_live +grant_delay=2 +seed=N``). A live chain holds its reader while
the link it asked for waits on its writer, up to 40 cycles, and two of them
held both readers for 200 of the 2069 cycles of seed 1 and 248 of the 2151
cycles of seed 5. No short chain gets a link read in those cycles, and the
144 live reads take port cycles as well. We did not measure three or four
live chains, which would hold both readers more often and could take the
rate above the budget.

The refusal bound of *Refusal at admission* rests on the drain taking a
backlog off faster than four free ports add to it, one chunk every 6.6
cycles. At 2.99 cycles a chunk beside two live chains that still holds, so
D <= 290 and the floors of V stand as derived there.

Drain with the punt follower
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The punt path adds a seventeenth source, the heads that the policers, the
punt queue or the ring turn away. They are frames of the eight ports, which
the drain would otherwise have taken from the engines, except for the heads
that a full ring sends on from the punt queue, at most 7 at a time. The
queue of 128 heads still covers the longest wait with them, 74 heads of the
four free ports, one from each tied port and 7 from the punt queue, 85 in
all.

Reader 8 passes between the drain and the follower request by request. The
scheduler grants a request two or more cycles after it reaches its inputs,
so the owner travels beside the request through the capture and eligibility
stages, and a grant goes to the owner of the granted request. A request
that has been on the place for 12 cycles without a grant gives way to one
request of the other and is then asked again. A request of the old owner
that the scheduler still holds at a switch can be granted in the first two
cycles of the other's turn, and that grant cancels the other's capture of
the same cycle.

A waiting request therefore loses at most 12 + 1 = 13 cycles to each turn
of the other: up to 12 until it is on the place and one for the cancelled
capture. This holds for the drain behind a held follower link read and for
the follower behind held drain link reads alike. A request loses a turn only
when the other has one and it has itself been on the place for 12 cycles
without a grant. A data read of the follower is decided within 2 + 16
cycles of being on the place and a link read of a complete chunk within
2 + 17, so a request that waits longer than 10 cycles for its arbiter also
gives way, and its wait grows by 13 cycles for that turn. A link read of a
chunk that its writer is still filling lasts until the writer writes that
link, up to the chunk's 40 cycles of arrival and its 20 cycles of link wait
(*Arbitration and waits*), and the other reader is served in turns between.
A punted frame is decided at its header, so the follower copies it while it
arrives or just after. While it follows an arriving frame, its link read of
each chunk is held for most of that chunk's 40 cycles, and for most of that
frame's arrival, up to 963.8 cycles at 1522 bytes, the drain has its second
reader and one read on reader 8 in every 12 cycles of the follower's hold.

The built drain has not been measured on one reader. With one reader and four
chains, before the second reader was added, it freed a chunk every 3.12
cycles from a backlog and every 3.44 beside a live chain. That is above the
budget of 3 cycles and below the 3.79 cycles of the hardest steady case, so
while the follower holds reader 8 on an arriving frame the drain keeps up
with seven ports of dropped 65-byte frames with 10 % of margin instead of
26 %, and the budget of one chunk every three cycles does not hold as it
stands. If a live chain of the drain holds the second reader in the same
time, the drain frees chunks only in its turns on reader 8 between the
follower's held reads, one read each, until one of the held links is written.
This is the case of three live chains that the measurements above leave out.

Over time the follower's share is small. It copies one frame at a time, and
its copies are bounded by the policers and the ring. It copies only into ring
room, which only the host's releases and the withdrawn frames give back. At
the read rates of *Policers* it holds reader 8 on arriving frames for about
507 x 12.3 us = 6.2 ms a second with 1518-byte frames. Withdrawn frames give
back their charge and their room, so a port whose punted frames end bad can
keep the follower on arriving frames for as long as it sends them. The
one-reader rate, 3.44 cycles a chunk, still takes a backlog off faster than
four free ports add to it (one chunk every 6.6 cycles), so D <= 314 of
*Refusal at admission* stands. To keep the budget itself, the follower would have to give reader 8
back while its link read is held, for example by asking for a chunk's link
only once its writer's progress shows the next chunk begun.

FIFOs and queues
~~~~~~~~~~~~~~~~

The RX and TX FIFOs are one DP16KD each, 512 entries of 36 bits. An RX FIFO
holds 2048 bytes, or 1280 core cycles of arrival, which covers every stall of
its writer in operation. The writer reads one entry (4 bytes) per cycle, 2.5
times the line rate, so it catches up at once. A core reset gives a longer
wait. A port leaves reset a few cycles after the core, but its writer
waits for admission until the 3072-cycle rebuild ends, so a port receiving at
line rate overflows its RX FIFO in that time and counts the frames in
``CNT_RX_OVERFLOW``. A TX FIFO holds a whole 1522-byte frame (381
data entries and the end entry) with room to spare, so a frame is usually
taken out of the buffer before it has left the port.

Each egress port keeps its two class queues of 256 descriptors in one DP16KD
in 512 x 36 mode. A descriptor is 30 bits with the raw bit. While the chunk limit holds, a
port's queued frames that have not been read count 24 chunks each, and the
limit is at most floor(3072 x 15 / 16) = 2880 chunks, so a port queues at most
2880 / 24 + 1 = 121 frames. The full-queue guard therefore cannot fire while
the limit holds. It stays in to protect the queue RAM, and a frame it drops
counts in ``CNT_DROP_QUEUE_LIMIT``, so no counter is kept for it.

Counters
~~~~~~~~

The 274 counters of 64 bits are kept in two DP16KD blocks. Each counter has a
small accumulator in flip-flops that takes its events (a 6-bit LFSR for an
event counter, 9 bits for an ECC, preamble error or SFD error counter, 14 bits
for a byte counter). A scan visits all 274 counters in turn, one per cycle, and a read-modify-write
pipeline adds each accumulator's change since its last visit to the count in
block RAM. One counter passes through it in seven cycles:

=====  ==========================================================
Cycle  Work
=====  ==========================================================
0      scan slot, accumulator copied to its held register
1      held registers ORed per port, RAM read
2      OR across the ports, RAM word
3      LFSR sample counted, byte and ECC differences
4      event difference modulo 63, delta chosen by kind
5      64-bit add
6      RAM write
=====  ==========================================================

A counter is visited once per round of 274 cycles, so two updates of one
counter never overlap and no bypass is needed. A host read takes a scan slot
only when its counter is in none of cycles 1 to 6, so it returns every change
drained before it, and the RAM never reads and writes one address in one
cycle. The read takes the slot's cycles 0 to 2 and returns its value in
cycle 3. A good forwarded frame causes five events
(``CNT_RX_FRAMES``, ``CNT_RX_BYTES``, ``CNT_FORWARDED``, ``CNT_TX_FRAMES`` and
``CNT_TX_BYTES``). A bad frame causes no more, since it adds a status counter
and replaces the two transmit counters with one outcome. A punted frame
causes three (received frames and bytes and one punt outcome), and an
injected frame at most three (``CNT_INJECTED`` and the transmit counters).
With eight ports at minimum frame size that is 8 x 5 / 52.5 = 0.76 updates
per cycle, plus the rare ECC events and one host read per SPI access. Events
between two visits add up in the accumulator. A round takes 3.51 us, in which
a port at line rate brings at most 6 frames and 439 bytes, against the 62
events and 16,383 bytes that an accumulator holds, so none is lost. A
preamble or SFD error can come every second receive cycle, at most 220 in a
round against the 511 of a 9-bit accumulator.

Block RAM
~~~~~~~~~

==================================================================  ======
Use                                                                 Blocks
==================================================================  ======
buffer                                                              96
RX and TX FIFOs                                                     16
link table, 3072 x 18                                               3
free FIFO, 3072 x 12                                                3
table copies, 4 x (5 endpoint blocks, 1 next-hop and DSCP block)    24
descriptor queues, one per port                                     8
next-hop MAC table, 512 x 48                                        2
counters, 274 x 64                                                  2
punt ring, 512 x 128                                                4
inject ring, 1024 x 32                                              2
total, of 208                                                       160
==================================================================  ======

An endpoint entry has 41 bits, so the 2048 entries of both banks fill five
blocks in 2048 x 9 mode (45 bits). Without the host path the total, 154, is
the DP16KD count of the synthesized design. The six blocks of the two rings
are the host path's own and have not been through synthesis yet.

Logic per unit
~~~~~~~~~~~~~~

We measure every unit by synthesizing it alone with the settings of the flow
(``read_slang -D SYNTHESIS`` with the unit's files and the ECP5 black boxes,
``synth_ecp5 -nowidelut``), and take the whole design from ``make synth``.
The tables below are the output of
``TMPDIR=/tmp python3 tools/unit_sizes.py --jobs 3`` on commit ad70a05, with
the host packet path as line 9 against the plan's estimate of about 2,500
LUTs and 6 block RAMs. They should be generated again whenever the RTL
changes.

LUT4 counts each CCU2C carry cell as its two LUT4 halves. Line is the line of
the requirement's estimates that the unit belongs to. The chunk store holds
the link table of line 4 and all of lines 5 and 6, so those three lines are
compared together. The columns marked "in design" split the flattened whole
design by the instance path in each cell name. A LUT on a unit boundary is
named after the net it drives, which can belong to the neighbouring unit, so
these columns are approximate, while their sums are exact. The row for
``router_core`` and ``router_top`` holds the head stream slices between each
writer and its engine (``register_slice``, 106 flip-flops a port) and the LUTs
named after the head stream nets.

==========================  ======  =====  =========  =======  ===========  ========  ======  ==========  ==============  ============
Unit                        Line    Count  LUT4 each  FF each  DP16KD each  LUT4 all  FF all  DP16KD all  LUT4 in design  FF in design
==========================  ======  =====  =========  =======  ===========  ========  ======  ==========  ==============  ============
``host_bus``                1       1      940        656      0            940       656     0           928             656
``core_registers``          1       1      854        1,046    0            854       1,046   0           689             1,011
``counter_bank``            1       1      1,757      5,399    2            1,757     5,399   2           1,719           5,391
``rgmii_rx_mac``            2       8      244        141      0            1,952     1,128   0           1,871           1,120
``rgmii_tx_mac``            2       8      453        227      0            3,624     1,816   0           3,846           1,816
``async_fifo``              2       16     220        234      1            3,520     3,744   16          2,633           3,716
``port_control``            2       8      49         36       0            392       288     0           581             304
``tx_event_receiver``       2       8      8          49       0            64        392     0           144             392
``chunk_writer``            3       8      585        740      0            4,680     5,920   0           4,882           5,872
``free_list``               4 to 6  1      1,710      878      3            1,710     878     3           1,589           879
``chunk_store``             4 to 6  1      12,703     4,863    99           12,703    4,863   99          12,194          4,782
``ipv4_engine``             7       8      578        433      0            4,624     3,464   0           3,991           3,144
``table_copy``              7       4      34         0        6            136       0       24          235             0
``egress_port``             8       8      981        962      1            7,848     7,696   8           8,422           7,530
``nexthop_mac_table``       8       1      167        33       2            167       33      2           83              25
``descriptor_crossbar``     none    1      1,930      136      0            1,930     136     0           584             128
``punt_path``               9       1      2,315      1,175    4            2,315     1,175   4           2,244           1,191
``inject_path``             9       1      568        496      2            568       496     2           516             480
``counter_merge``           none    8      416        128      0            3,328     1,024   0           1,440           800
``clock_reset``             none    1      2          9        0            2         9       0           2               9
router_core and router_top  none    1                                                                     758             964
==========================  ======  =====  =========  =======  ===========  ========  ======  ==========  ==============  ============

============  =============  =============  ==========  ==============  ========  ======
Line          Estimate LUTs  Estimate RAMs  LUT4 alone  LUT4 in design  FF alone  DP16KD
============  =============  =============  ==========  ==============  ========  ======
1             1,800          2              3,551       3,336           7,101     2
2             14,400         16             9,552       9,075           7,368     16
3             5,600          0              4,680       4,882           5,920     0
4 to 6        11,500         102            14,413      13,783          5,741     102
7             10,400         28             4,760       4,226           3,464     24
8             6,400          4              8,015       8,505           7,729     10
9             2,500          6              2,883       2,760           1,671     6
none          -              -              5,260       2,784           1,169     0
all           52,600         158            53,114      49,351          40,163    160
whole design                                            49,351          40,210    160
============  =============  =============  ==========  ==============  ========  ======

TRELLIS_DPR16X4: 63 in the units alone, 63 in the design. MULT18X18D: 0 alone, 0 in the design.

Nothing has been padded or cut to meet the estimates. The whole design has
49,351 LUT4 (carry cells counted as two), 40,210 flip-flops and 160 block
RAMs, against the estimate of 52,600 LUTs and 158 block RAMs with the host
packet path. Line by line:

* The host bus (line 1) takes 3,551 LUT4 against 1,800, about 97 % over,
  mainly because the counter bank keeps an accumulator for every one of its
  274 counters (1,757 LUT4 and 5,399 flip-flops), the bus steps the 40
  receive delay cells and serves the window bursts (940 LUT4 alone), and the
  core registers gained the host path's registers (854 LUT4).
* The MACs with their FIFOs (line 2) take 1,194 LUT4 a port against 1,800,
  9,552 in all against 14,400.
* A chunk writer (line 3) takes 585 LUT4 against 700, 4,680 in all against
  5,600.
* The free list and the chunk store (lines 4 to 6) take 14,413 LUT4 against
  11,500, about 25 % over, and 13,783 in the design.
* An engine (line 7) takes 578 LUT4 against 1,300, 4,760 in all with the
  table copies against 10,400. The four table copies use 24 block RAMs
  against 28.
* The egress ports and the next-hop MAC table (line 8) take 8,015 LUT4
  against 6,400, about 25 % over, and 8,505 in the design. They use 10 block
  RAMs against 4, a queue block per port and two for the next-hop MAC table.
* The host packet path (line 9) takes 2,883 LUT4 against 2,500, 2,760 in the
  design, and 6 block RAMs, 4 for the punt ring and 2 for the inject ring, as
  planned.
* The descriptor crossbar has no line in the estimates. Alone it takes 1,930
  LUT4. In the design its cell names give about 580, but its multiplexers
  drive the egress inputs, and the egress ports show about 570 more in the
  design than alone.
* The counter merges have no line either. Alone each takes 416 LUT4, while in
  the design the eight take about 1,440, because each source drives only a few
  of its 32 event bits there.

Against 5d1b824 the whole design has grown by 4,828 LUT4 and 3,598
flip-flops, and by 6 block RAMs. The host packet path's own units take 2,760
LUT4 and 1,671 flip-flops of that. The chunk store grew by 1,146 LUT4 for the
host writer, the follower's share of reader place 8 and the scheduler stages
that kept them off the grade-7 loops, the engines by 517 LUT4 for the punt
decision, the counter bank by 147 LUT4 and 748 flip-flops for 16 more
counters and wider byte accumulators, the core registers by 150 LUT4, and
the writers shrank by 482 LUT4 in the train change.

Against dfda037 (release 2.0) the whole design has grown by 3,069 LUT4 and
1,787 flip-flops. The chunk store grew by 1,730 LUT4 and 410 flip-flops for
the byte counts of the partial word, which each fetch picks from its writer's
pointer and passed list, the egress ports by 480 LUT4 and 424 flip-flops for
the record of each writer's newest queued frame (its places in LUT RAM), the
host bus by 453 LUT4 for the receive delay stepping and the counter bank by
198 LUT4 and 528 flip-flops for the two capture counters.

Against commit 947cd8b, measured before release 2.0, the whole design had grown by
8,362 LUT4 and 3,269 flip-flops, with the same 154 block RAMs. The units
that changed by more than 100 LUT4 in all are these:

=======================  ===========  ===========  =======  ========
Unit, all instances      LUT4 at      LUT4 at      Change   FF
                         947cd8b      dfda037               change
=======================  ===========  ===========  =======  ========
``chunk_store``          6,373        10,032       +3,659   +1,103
``chunk_writer``         2,344        5,008        +2,664   +280
``async_fifo``           2,304        3,520        +1,216   +624
``egress_port``          6,512        7,224        +712     +568
``rgmii_tx_mac``         3,512        3,624        +112     0
``descriptor_crossbar``  1,773        1,652        -121     0
``rgmii_rx_mac``         2,032        1,872        -160     -16
``ipv4_engine``          3,928        3,672        -256     +32
=======================  ===========  ===========  =======  ========

* The chunk store now takes data reads of the egress ports as fetches beside
  their link reads. Each of the eight fetches is captured with its own
  writer's pointer and the last three chunks that writer passed, 60 bits
  picked from eight writers, and these lists, the fetch compare stage, the
  second drain reader and the captured write and link requests add the
  flip-flops.
* A chunk writer loads its 256-bit word register lane by lane from the staged
  entry, the gather or zero while the slot is empty, so that a word can go in
  the cycle its last entry is staged. It also takes the admission and head
  chunk of the frame behind while the frame before is closing, and keeps its
  byte-count flags in registers.
* Every FIFO reads through the block RAM's output register and then through a
  skid of two 36-bit fabric registers, with a registered test for entries, so
  each of the sixteen holds one more entry in flops and a choice between the
  skid and the block.
* An egress port issues its fetches beside its link reads and keeps the chunk
  after the current one, the granted fetches and the chunk being retired in
  registers. Its queue-limit compares are made a cycle ahead.
* The transmit and receive MACs were rewritten with one-hot states and forced
  values as masks. The receive MAC lost 20 LUT4 a port and the transmit MAC
  gained 14.
* The engine shrank with its checksum result registered at the hand-off
  instead of the folded sum, and the crossbar with its round robin taken out
  of carry chains.

The free list lost 60 LUT4 and gained 141 flip-flops, mostly the eight free
slots of the egress ports and the second link request of the drain. The
counter bank gained 30 LUT4 and lost 108 flip-flops. The head stream slices,
with the LUTs named after their input nets, put 446 LUT4 and 856 flip-flops
more into the ``router_core`` row.

First-byte latency
~~~~~~~~~~~~~~~~~~

The bound is 2 us from the first destination byte at the receive pins to the
same byte at the transmit pins, for a frame to an idle egress port (no frame
queued ahead of it and the transmit MAC between frames) with the other seven
ports at line rate. The egress starts the copy at the later of two events,
the descriptor reaching the port and the start point of the frame. The start
point is the third word committed (``START_WORDS``) for a frame of 96 bytes or
more, and the last link written for a shorter one.

The copy reaches word 0 by one of two paths:

* On the threshold word 0 is full and committed, so the port fetches it at
  the copy start.
* A frame that is complete when its copy starts fetches word 0 once its head
  link has returned. The port asks for that link in ``F_START``, as soon as
  the frame is taken from its queue, and the store holds the read while the
  head chunk is its writer's current chunk. The copy of a frame shorter than
  96 bytes always takes this path, and a longer one when its last link is
  written at least 3 cycles before the copy could start on its descriptor.

In the worst case the start point decides at IHL 5 from 65 bytes on. At
IHL 15 the head link read that follows the descriptor decides up to the
longest frame that can be complete at its copy start (112 bytes from an idle
ingress and behind a frame), and the start point beyond. A 64-byte frame has
one chunk, so its head link is its last link, and word 0 always waits for the
read of that link.

We count every arbiter wait at its longest and every clock crossing at its
worst phase. A time is the start of the cycle in which the next stage acts, in
ns from the first byte. Cycles are core cycles unless marked rx or tx (8 ns).
The longest waits are:

=====================  ===================================================  ======
Request                Arbiter                                              Cycles
=====================  ===================================================  ======
admission              free list, pick and answer, 7 writers ahead          2 + 7
chunk                  free list, 7 grants and 4 empty cycles               11
buffer word            write path, on captured requests, 7 writers ahead    1 + 7
link entry             link table, on captured requests, 7 writers ahead    1 + 7
head link read         link read round robin, after the link write is seen  3 + 8
=====================  ===================================================  ======

The chunk wait covers the prefetch of the free FIFO running dry (*Allocation
waits* below). The writer's part of the path comes from
``tb/unit/writer/latency_bound.sh``, which runs the writer RTL against
arbiters that always answer after these waits, over the phases of the core
clock, for a frame from an idle ingress and for a frame behind a frame of 64
to 1522 bytes. Its receive FIFO model hands the writer an entry four core
cycles after the first core edge past the entry's write: two synchronizer
flops, the registered test for entries, the RAM read and the block's output
register. From an idle ingress it runs every length from 64 to 130 bytes and
256, 1518 and 1522. Behind frames of 16 lengths from 64 to 1522 bytes it runs
every length from 64 to 100 bytes and 128 and 1518. All of these run every
800 ps of clock phase, and every length up to 100 bytes from an idle ingress
and behind a 65-byte frame, and the worst pairs of each class, again every
100 ps, 21,856 runs in all. Each run gives the start point, the cycle in which
the writer takes each header entry, and the cycles in which the link of chunk
0 and the last link are written. ``tools/latency_by_length.py --derive`` adds
the stages after the writer to every run and keeps the worst for every length
from 64 to 1522 bytes and every IHL from 5 to 15 that fits the frame
(14 + 4 x IHL bytes or fewer). From 96 bytes on the copy starts on word 2,
which needs bytes 0 to 95 only, the last header entry is byte 75 at the
latest, and the head link is that of the same chunk, so every length from 96
bytes on takes the worst run length of 96 bytes or more. At the longest waits
no run of 96 bytes or more is complete at its copy start, but with shorter
waits behind its header a frame can be. The last link comes at the earliest
185.6 ns after the last byte reaches the pins (a run at the shortest waits,
admission 2, chunk 0, buffer word 1, link 1, behind a 1518-byte frame). Up to the
length at which that can come 3 cycles before the latest copy start on the
descriptor, the derivation takes the complete-frame path for every run,
whether or not the run took it.

Writer stages of a frame from an idle ingress, at the worst clock phase of
96 bytes (6300 ps), with a frame of 95 bytes at the same phase for the
shorter class:

=========================================================  ======  ========  ==========
Stage                                                      Cycles  96 bytes  65 to 95
                                                                   or more   bytes
                                                                   ns        ns
=========================================================  ======  ========  ==========
start entry seen by the writer                                     119.9     119.9
admission asked and answered                               1 + 9   247.9     247.9
head chunk asked and granted, word 0 gathered meanwhile    1 + 11  401.5     401.5
``start_valid``                                            2       427.1     427.1
word 0 requested                                           1       439.9     439.9
word 0 granted                                             8       542.3     542.3
word 1 gathered and requested, word 0 done                 6       619.1     619.1
word 1 granted                                             8       721.5     721.5
chunk 1 asked with the entry of byte 64 (at 644.7)         11      785.5     785.5
link of chunk 0 asked and granted                          1 + 8   900.7     900.7
word 2 or the last word requested and granted              1 + 8   1015.9    1015.9
word 2 committed                                           3       1054.3
last link asked and granted                                4 + 8             1169.5
pointer table, progress register, start decision, copy     3       1092.7    1207.9
=========================================================  ======  ========  ==========

Once the frame is admitted, the writer takes the entries of word 0 while its
head chunk is asked for, so word 0 goes to the store in the cycle after
``start_valid``. Each later word waits for the one before. A word is sent in
the cycle in which its last entry is in the stage register, the first word of
a new chunk in the cycle after the link to the chunk is granted, and the last
link is asked for in the fourth cycle after the last word is granted. The
link of chunk 0 is written at 900.7 ns.

Descriptor of a frame, from the last header entry taken by the writer (entry
3 + IHL, bytes 32 to 35 at IHL 5 and 72 to 75 at IHL 15):

=========================================================  ======  ===========
Stage                                                      Cycles  ns after
                                                                   the entry
=========================================================  ======  ===========
head stream slice                                          1       12.8
header capture                                             1       25.6
header checks and checksum, lookup start                   1       38.4
drop reason, probe and 10 search steps of 2 cycles         21      307.2
next-hop read                                              2       332.8
decision into the engine output register                   1       345.6
host table write, at most one per lookup                   1       358.4
descriptor crossbar register                               1       371.2
class queue write and read                                 2       396.8
descriptor fields from the queue (``F_FETCH``)             1       409.6
start decision and head link read asked (``F_START``)      1       422.4
=========================================================  ======  ===========

The copy starts at 422.4 ns after the entry if its start point has passed by
then. The descriptor reaches an idle port without a crossbar wait, because a
descriptor of another engine for the same port would queue a frame ahead of
this one. From an idle ingress the last IHL 5 entry is taken at 439.9 ns and
the last IHL 15 entry at 695.9 ns, so the descriptor could start the copy at
862.3 ns at IHL 5 and 1118.3 ns at IHL 15. The start point of 96 bytes or
more allows the copy from 1092.7 ns, and that of 65 to 95 bytes from
1207.9 ns.

From a copy start on the threshold, which is the fetch of word 0, to the
transmit pins:

=================================================================  ======  =============
Stage                                                              Cycles  ns after the
                                                                           copy start
=================================================================  ======  =============
fetch through capture and compare                                  3       38.4
first-word grant wait, seven other first words                     7       128.0
data read, block RAM with output register, row multiplexer, ECC    6       204.8
landing and output registers                                       2       230.4
rewrite and TX FIFO write                                          2       256.0
TX FIFO crossing, two synchronizer flops, registered test for      5 tx    296.0
entries, RAM, output register
start entry into the head register of the transmit MAC             2 tx    312.0
hold-back until the entry after it is in the register              2 tx    328.0
preamble and SFD                                                   8 tx    392.0
first byte through the output register and DDR                     2 tx    408.0
=================================================================  ======  =============

Word 0 was committed cycles before its fetch, so the cycle that a first word
can lose to a write of its own address (*Arbitration and waits*) does not
apply, and its grant wait is 7. The skid after the TX FIFO's output register
is bypassed while empty and adds no cycle.

A copy that starts on a complete frame fetches word 0 after the head link
has returned:

=================================================================  ======
Stage                                                              Cycles
=================================================================  ======
head link read asked in ``F_START``, or the head link written      0
capture and compare, or pointer move, snapshot and compare         3
link grant wait, eight other readers                               8
link read and return                                               3
link taken, word 0 fetched                                         1
total                                                              15
=================================================================  ======

Word 0 is therefore fetched at the later of the copy start and 192.0 ns
after the later of the ask and the link write, and its first byte reaches
the pins 408.0 ns after the fetch. The ask comes one cycle before the copy
could start on the descriptor, 409.6 ns after the last header entry. From an
idle ingress a 95-byte frame at IHL 5 asks at 849.5 ns, its head link is
written at 900.7 ns, and word 0 could be fetched from 1092.7 ns, so it goes
at the copy start, 1207.9 ns, and out at 1615.9 ns. At IHL 15 (74 bytes or
more) the ask comes at 1105.5 ns, word 0 at 1297.5 ns and the first byte at
1705.5 ns, the same for a frame of 96 bytes, which is complete at the copy
start the derivation counts for it. A 64-byte frame has its head link written
with its last link, so word 0 always waits for that link.

The next-hop MAC address is read while word 0 is fetched. The
MAC table picks one of the eight ports in one cycle and grants and reads its
entry in the next, one cycle later again after a host write of a next hop, so
the address is known at most 11 cycles after the frame is fetched from its
queue. Word 0 reaches the output register at least 13 cycles after the fetch
(fetch, start, then the stages above without waits), so the address is never
waited for, and the egress port still writes no entry of word 0 to the TX
FIFO before it has the address. Entries 0 to 2 of word 0 take the addresses and entries 5
and 6 the registered TTL and checksum, so the rewrite adds no cycle.

The derivation gives the table below, the worst of every class of length
over all IHL values (``JOBS=2 bash tb/unit/writer/latency_bound.sh`` on the
RTL of commit 245c31f, derived with the tool of a54a9e0). The last column names the path by which the worst case
reaches word 0. Every one of the 32,062 combinations of length, IHL and case
is below 2000 ns, the closest 294.4 ns below. The worst is a frame of 75 or
96 bytes at IHL 15 behind a 65-byte frame, 1705.6 ns, where word 0 waits for
the head link that the descriptor asks for. A frame behind two frames or
more is covered under *Trains of frames*.

Release 2.1 (RTL of 5d1b824) has the writer before this change, which starts
the next frame only after the last link of the frame before. On it the same
bench gives 1743.9 ns at most from an idle ingress and 1908.7 ns behind one
frame (74 bytes at IHL 15), and no bound behind two frames or more.

.. Generated by tools/latency_by_length.py --derive from results_dry4.txt.

====================  ==========  ========  =========  ========  =======================  ===========
Frame                 Bytes       IHL 5 ns  IHL 15 ns  Worst ns  At IHL, bytes, previous  Copy starts
====================  ==========  ========  =========  ========  =======================  ===========
from an idle ingress  64          1481.6    -          1609.6    12, 64, -                complete
from an idle ingress  65 to 95    1615.9    1705.5     1705.5    15, 75, -                complete
from an idle ingress  96 to 1522  1500.7    1705.5     1705.5    15, 96, -                complete
behind a frame        64          1481.6    -          1609.6    12, 64, 65               complete
behind a frame        65 to 95    1616.0    1705.6     1705.6    15, 75, 65               complete
behind a frame        96 to 1522  1500.8    1705.6     1705.6    15, 96, 65               complete
====================  ==========  ========  =========  ========  =======================  ===========

The frame length enters through the start point and through the path to word
0. At IHL 5 a frame of 65 to 95 bytes starts when its last link is written,
which waits for the link of chunk 0 and the last partial word, so these
lengths are the worst at that IHL. At a high IHL the head link read that the
late descriptor asks for decides, 89.6 ns later, for every length up to 112
bytes. A frame of 96 bytes or more that starts on the threshold reaches at
most 1500.7 ns from an idle ingress and 1500.8 ns behind a frame. The frame
before no longer adds to the frame behind, because the writer takes the
admission, the head chunk and word 0 of the frame behind while the frame
before closes (*Frames behind other frames*).

On the runs of commit bec627c, the derivation with the receive FIFO crossing
of commit 4e65849 (three core cycles) and every copy reading its head link
after the start with 592.0 ns to the pins, as that commit did, gave 2028.7 ns
behind a frame of 65 to 95 bytes. The head link asked in ``F_START`` and the
TX FIFO cycle together took 132.8 ns off that case, and the later receive
crossing added 12.8 ns.

The bound holds as it stands with the host path, at 1705.6 ns behind one frame
and 1705.7 ns behind a train. Every stage above belongs to a port's writer,
its engine, the crossbar, the store or the egress port, and the host path
lengthens no wait of the table of longest waits:

* The host writer's admission, allocation, word writes and link writes are
  granted only in cycles in which no port asks, and its descriptor only in a
  cycle in which no engine offers one to that egress port. Refused
  allocation cycles stay at least three cycles apart whoever allocates
  (*Allocation waits*), so the chunk wait of 11 stands.
* The follower's data reads are never first words, so the first-word wait of
  7 stands, and its link reads sit in the drain's place of the link round
  robin, which the head link wait of 3 + 8 already counts.
* The engine chooses a punt in the cycles that chose the drop reason and
  hands it on through its own output, so its 26 steps are unchanged. The
  engine unit testbench must show this for the engine as built. A punt waits
  in the output register for one round of the punt arbiter, or for the drain
  as a drop does when the drain's queue is full, and the next decision comes
  at least 26 cycles after it.

A frame queued behind an injected frame does not find its egress port idle
and is outside the bound, as behind any other frame.

Allocation waits
^^^^^^^^^^^^^^^^

The free FIFO hands out chunks from a prefetch of three flops, refilled by
reads of the FIFO RAM, and can refuse an allocation for a cycle while its RAM
still holds chunks. We write the prefetch as (c, p), with c chunks held and p
set while a RAM read is on its way. A RAM read is started only when c + p plus
a chunk landing in the same cycle is below 3, and a landing chunk goes into
the prefetch only when no RAM read is on its way. With chunks in the RAM, an
allocation is refused only in state (0, 1), and:

* (0, 1) is entered only from (1, 0) with an allocation and no landing;
* (1, 0) is entered only from (1, 1) with an allocation and a landing;
* every state goes from (0, 1) to (1, 1) in one cycle.

Two refused cycles are therefore at least three cycles apart. Seven grants to
other writers and the empty cycles between them take at most 11 cycles (empty
in cycles 0, 3, 6 and 9), so every chunk is counted at 7 + 4 cycles.

Over a window the free list guarantees no more than this. It allocates to one
writer in every cycle that is not refused, in round robin over the writers
that ask, and picks one admission a cycle in round robin over the requests
not already picked or answered. A writer that asks therefore waits for at most
one allocation and one admission to each other writer, and in a window of W
cycles the other writers get no more grants than they ask for, with at most
ceil(W / 3) refused cycles among them. Frees and the drain take nothing from
these cycles. For trains of frames this does not bound the waits below the
figures above (*Trains of frames*). This
holds while the FIFO RAM is not empty, which needs all but a few chunks in
use and is outside the case that the bound covers. Without the empty cycles
the worst figure of the table above would be 1844.7 ns behind a frame of 65
to 95 bytes (``DRY=0``, on commit bec627c).

Frames behind other frames
^^^^^^^^^^^^^^^^^^^^^^^^^^

A frame that follows another at the minimum gap on its own ingress port finds
the writer still closing that frame. Once the closing frame has all its
chunks, the writer gives back its unused reservation, and from then on a
start entry at the head of its RX FIFO gets its admission and then its head
chunk at once, while the last words and the last link of the frame before are
still being written. A writer therefore holds one reservation at a time, and
the closing frame only chunks, as *Refusal at admission* assumes.

The closing frame hands over to the frame behind (close) once its last word
has gone to the store and its other links are written. From then on the
frame behind takes the entries of its word 0. It gives ``start_valid`` once
its head chunk is held and the last word before it is in the RAM, while the
last link of the frame before may still be owed, and requests word 0 in the
cycle after. The last link is asked as soon as the last word is in the RAM
and is written before any link of the frame behind. The store keeps the
closing chunk beside the new head chunk until then (*Buffer*). If the
admission or the head chunk of the frame behind is not through at the close,
the request continues without a gap.

Writer stages of a 65-byte frame behind a 65-byte frame, at the worst clock
phase (9900 ps), in ns from the first byte of the frame behind:

=====================================================  ======  =======
Stage                                                  Cycles  ns
=====================================================  ======  =======
frame before: chunk 1 granted, reservation given back          96.3
frame before: link of chunk 0 asked and granted        1 + 8   211.5
frame before: last word requested (close) and granted  1 + 8   326.7
frame before: last word in the RAM                     3       365.1
frame before: last link asked and granted              1 + 8   480.3
frame behind: admission asked                          2       121.9
frame behind: admission answered                       2 + 7   237.1
frame behind: head chunk asked, word 0 gathered        1 + 11  390.7
frame behind: ``start_valid``                          2       416.3
word 0 requested                                       1       429.1
word 0 granted                                         8       531.5
word 1 gathered and requested, word 0 done             7       621.1
word 1 granted                                         8       723.5
chunk 1 asked (at 633.9) and granted                   11      774.7
link of chunk 0 asked and granted                      1 + 8   889.9
last word requested and granted                        1 + 8   1005.1
last link asked and granted                            4 + 8   1158.7
copy starts                                            3       1197.1
=====================================================  ======  =======

The admission is asked 2 cycles after chunk 1 of the frame before is
granted, in the cycle in which that frame gives back its reservation. The
free list decides it before the release reaches its count of available
chunks, as before (*Refusal at admission*). The frame behind gives
``start_valid`` 64.0 ns before the last
link of the frame before is written, so neither that link nor the word 0
gathering is on its path, and its start point (1158.7 ns) comes 1.6 ns
earlier than that of a 65-byte frame from an idle ingress at the same phase.
At IHL 5 the descriptor asks for the head link at 838.7 ns, the link is
written at 889.9 ns and returns in time for the copy start at 1197.1 ns, so
the first byte leaves at 1605.1 ns. The worst behind a frame is a frame of 75
or 96 bytes at IHL 15, whose last header entry is taken at 696.0 ns, its
head link asked at 1105.6 ns and word 0 fetched at 1297.6 ns, so the first
byte leaves at 1705.6 ns, the worst case of the derivation.

The bound covers a frame behind one frame whose ingress was idle before it.
Behind a train of frames the same bound follows (*Trains of frames* below).

``tb/unit/writer/latency_alignment.sh`` runs the eight chunk writers against
the free list, the write path and the link table of the RTL. Every port sends
a 65-byte frame and the timed frame at the minimum gap, in step (0 to 13 ns
apart) or as trains of 2 to 6 65-byte frames in step, and hill climbs search
the lengths, gaps and offsets of the frames on the other seven ports. The run
fails when a start point or a last header entry comes later than the derived
one of its length and IHL behind a frame, or when the first byte out that the
stages above give for the frame's own start point, header entry and links
does. Its free list sees no frees, so its prefetch never runs dry. Two planted
faults fail every scenario: derived values lowered by 400 ns
(``PLANT=lowered``) and a writer that holds every frame 31 cycles in
``S_START`` (``PLANT=extra_wait``).

On the RTL of commit bec627c all 44 scenarios passed
(``JOBS=2 bash tb/unit/writer/latency_alignment.sh``, 16 minutes), and with
``SEARCHES=0`` both planted faults failed all 36 of their scenarios. The run
judged against the derivation before it counted the complete-frame path for
96 bytes or more, whose figures are lower. The latest start point was
1048.0 ns, a 95-byte frame at IHL 15 with every port in step (1699.2 ns out),
against 1411.1 ns derived for 65 to 95 bytes behind a frame. The trains
reached 1014.4 ns, a 96-byte frame behind six, against 1295.9 ns, the
searches 1020.4 ns, and the latest last header entry was 696.0 ns (a search)
against 899.1 ns. The latest first byte out was 1705.6 ns, a 96-byte frame at
IHL 15 found by a search, against 1742.3 ns derived then and 1908.7 ns on bec627c.
That frame and the 96-byte frame behind six were complete when their copies
could start on their descriptors, which no single-writer run at the longest
waits reached, and which the derivation now counts. Behind trains, too, the
eight writers on the real arbiters stay far below the single-writer
derivation.

On commit 85f66f7, whose RTL is the same, all 44 scenarios passed again
(``JOBS=2 bash tb/unit/writer/latency_alignment.sh``, 1306 s), with the same
latest start point (1048.0 ns), trains (1014.4 ns) and last header entry
(696.0 ns). The latest first byte out was 1705.6 ns, reached by the searches
at 82 and 96 bytes on both ports.

In the line-rate cases every port sends back to back to one egress port, so
most frames find the transmit MAC still sending the frame before and leave one
gap and preamble after it. Such a frame does not find its egress port idle.
Its latency is that of the frame before plus the time its receive clock gains
on the transmit clock during that frame. Over a burst the latency therefore
grows by up to 100 ppm of the burst's length in the testbench, whose transmit
clock is exact (200 ns in 2 ms), and by up to 200 ppm between two real clocks.
The frame that opens a burst is bounded by the tables above.

Trains of frames
""""""""""""""""

The bound above covers a frame behind one frame whose ingress was idle before
it. Behind a train of frames at the minimum gap a delay that the writer does
not work off within a frame carries over to the next, so the bound holds
behind a train only if the writer takes less time for a frame of the train
than the wire.

We take from the RTL only these properties of the arbiters:

* The write path and the link table pick among the requests captured in the
  cycle before, and the free list picks one admission a cycle and allocates
  in every cycle in which its prefetch holds a chunk. Each picks in round
  robin with the order moved past the winner (``store_round_robin``, and the
  ``round_robin`` function of ``free_list``), and none leaves a cycle unused
  while a request waits, apart from the refused allocation cycles of
  *Allocation waits*.
* A writer holds at most one request at each arbiter until it is answered.

A request therefore waits for at most one grant to each other writer, the
waits of the table above. Over a window these grants are limited only by what
the other writers ask for, and each other writer asks for no more than its
line rate brings it plus what it already holds. At line rate the other ports
ask most often with 65-byte frames (*Port occupancy*): each brings 3 words,
2 chunks, 2 links and 1 admission every 53.1 cycles. A 65-byte frame of the
timed writer needs exactly as many, so over the time T that the writer spends
on one frame of the train (T at least 53.1 cycles) each other writer can have
a request waiting at every request of the timed writer, at every arbiter. The
limit over the window never cuts a wait below the round robin's 7 grants, and
the busy-period argument gives nothing better than the longest wait on every
request. A length that brings fewer requests per frame time brings fewer to
the timed writer too.

At those waits one 65-byte frame of a train takes the writer 51.0 cycles
(652.8 ns) from its ``start_valid`` to that of the next frame when the
entries of the next frame are already waiting, against 53.1 cycles (680 ns)
on the wire. The stages below are read from the trace of the single-writer
bench on the RTL of commit 245c31f, with its frames placed 50 bytes closer
than the minimum gap so that every entry waits (a copy of
``latency_bound.sv`` with ``previous + 20`` replaced by ``previous - 30``,
``+previous=65 +train=16 +length=65 +trace``, not committed):

=====================================================  ======
Stage                                                  Cycles
=====================================================  ======
``start_valid``, word 0 requested (gathered earlier)   1
word 0 granted                                         8
word 1 gathered and requested, word 0 done             5
word 1 granted                                         8
chunk 1 granted (asked with word 1, 11 cycles)         4
reservation given back, admission of the next asked    2
admission answered                                     2 + 7
head chunk asked and granted                           1 + 11
``start_valid`` of the next frame                      2
total                                                  51
=====================================================  ======

Beside this path, and off it, the link of chunk 0 is asked in the cycle after
chunk 1 is granted and written 8 cycles later, the last word goes to the
store (the close) and is in the RAM 11 cycles after that, the next frame
gathers its word 0 from the close on, and the last link is asked as the last
word is in the RAM and written within the first 5 cycles of the next frame.
The path now runs through the admission and head chunk of the next frame,
which wait for the reservation of the frame before (review row G10). The
same bench with the writer of commit 8dfd4b4 takes 66.0 cycles a frame, the
figure of the last derivation, in which the last word, the last link and the
gathering of word 0 were on the path.

The writer therefore gains 2.1 cycles (27.2 ns) on the wire with every frame
of a train of 65-byte frames at the longest waits, and a frame behind a train
is bounded by a frame behind one frame.

``tb/unit/writer/latency_trains.sh`` derives the bound behind trains of 2 to
16 frames of 65 bytes with the single-writer bench at the longest waits:
every length from 64 to 100 bytes, 128 and 1518 every 100 ps of clock phase,
74,880 runs. The table below gives the trains of 2, 3, 4, 8 and 16 frames,
and the script writes every train, length and IHL to ``derived_trains.csv``
in its build directory.

.. Generated by tools/latency_by_length.py --derive from derived_trains_2_3_4_8_16.txt (the runs of 2, 3, 4, 8 and 16 frames of derived_trains.txt).

================  ==========  ========  =========  ========  =======================  ===========
Frame             Bytes       IHL 5 ns  IHL 15 ns  Worst ns  At IHL, bytes, previous  Copy starts
================  ==========  ========  =========  ========  =======================  ===========
behind 2 frames   64          1481.6    -          1609.6    12, 64, 65               complete
behind 2 frames   65 to 95    1616.0    1705.6     1705.6    15, 75, 65               complete
behind 2 frames   96 to 1522  1500.8    1705.6     1705.6    15, 96, 65               complete
behind 3 frames   64          1481.5    -          1609.5    12, 64, 65               complete
behind 3 frames   65 to 95    1616.0    1705.6     1705.6    15, 75, 65               complete
behind 3 frames   96 to 1522  1500.8    1705.6     1705.6    15, 96, 65               complete
behind 4 frames   64          1481.6    -          1609.6    12, 64, 65               complete
behind 4 frames   65 to 95    1616.0    1705.6     1705.6    15, 75, 65               complete
behind 4 frames   96 to 1522  1500.8    1705.6     1705.6    15, 96, 65               complete
behind 8 frames   64          1481.6    -          1609.6    12, 64, 65               complete
behind 8 frames   65 to 95    1616.0    1705.6     1705.6    15, 75, 65               complete
behind 8 frames   96 to 1522  1500.8    1705.6     1705.6    15, 96, 65               complete
behind 16 frames  64          1481.6    -          1609.6    12, 64, 65               complete
behind 16 frames  65 to 95    1616.0    1705.6     1705.6    15, 75, 65               complete
behind 16 frames  96 to 1522  1500.8    1705.6     1705.6    15, 96, 65               complete
================  ==========  ========  =========  ========  =======================  ===========

Every class of length is below 2 us behind every train of 2 to 16 frames.
The worst is 1705.6 ns (IHL 15, 75 or 96 bytes), the same as behind one
frame, and the figure does not grow with the train. A sampled derivation can
miss the worst phase by up to its step, because every event moves with the
clock edges between two samples, so the bound behind a train is the sampled
worst plus 0.1 ns, 1705.7 ns.

On the real arbiters the other writers are limited by more than their line
rate, because every one of them is a writer like the timed one. The same
script runs the eight writers against the free list, the write path and the
link table of the RTL. The timed port (7, last in every round robin after
reset, and 3) sends a train of 2 to 16 frames of 65 bytes and then the timed
frame of 65 bytes at IHL 12 or 96 bytes at IHL 15, every frame at the minimum
gap. The schedule of the other seven ports follows the derivation, which wants
each of them asking at every arbiter whenever the timed writer asks and going
first. A writer asks at the same points of a frame as the timed writer, so
each other port sends the same 65-byte train, two frames longer, ahead of the
timed port's:

* in step, all seven ports a lead of 0 to 52 cycles ahead, 1 ns apart in
  round-robin order, so that at equal offsets each goes first;
* staggered, the port k places after the timed one in round-robin order a
  further (8 - k) x s cycles ahead, for s of 1, 2, 3, 5 and 8 and leads of 0
  to 52 cycles in steps of 2.

That is 11,280 schedules. Each gives the start point, the last header entry
and the links of the timed frame, and the first byte out that the stages of
*First-byte latency* give for them. The run fails when a first byte out or a
start point comes later than the derived one for its train, length and IHL
(with the 0.1 ns of the phase step), when a first byte out reaches 2 us, or
when the derived bound reaches 2 us.

The derivation above and this run come from ``JOBS=1 bash
tb/unit/writer/latency_trains.sh`` on the RTL of commit 245c31f, the
schedules judged again with the script of that commit (the 0.1 ns phase step)
against the derivation of the tool of a54a9e0. No measured first byte out or
start point came later than the derived one, and none reached 2 us:

============  ==============  ==============  =============================
Timed frame   First byte out  Start point     Longest waits met (cycles)
============  ==============  ==============  =============================
65 bytes      1598.4 to       875.2 to        admission 6, allocation 7,
              1609.6 ns       886.4 ns        buffer word 8, link 0
96 bytes      1694.4 to       921.6 to        the same
              1705.6 ns       932.8 ns
============  ==============  ==============  =============================

The ranges are over the worst schedule of each train from 2 to 16 frames,
and every worst schedule had every port in step with a lead of 0. The worst
was 1705.6 ns, a 96-byte frame at IHL 15 behind 5 frames, against 1705.5 ns
sampled and 1705.6 ns with the phase step derived for it, so the
derivation is tight for the trains run. Every timed frame was complete when
its copy could start, and the measured figures do not grow with the train.
With ``TRAINS=5-5 BOUND_NS=1700`` the judge failed ``measured_below_derived``
in 376 of its 752 schedules. The timed writer met no link wait in the worst
schedules.
Measured latency
^^^^^^^^^^^^^^^^

Every case with ``lat`` frames was run at full size in Verilator on commit
9480836, seed 1, and ``tools/latency_by_length.py`` split the latencies by
length. ``linerate_65``, ``linerate_mix`` and the two ``latency_idle`` cases
were run again on da2ac7b, which fetches word 0 at a start on the threshold,
and their rows give those runs with the bounds of the derivation of that
time. The other rows keep the bounds of the budget at 9480836, in which every
copy read the head link before word 0. None of these cases has been run on
bec627c, so no measured figure below is of its RTL. A frame counts as held when it left one gap
and preamble after the frame before it on its port. The bound is the largest over the lengths and IHL
values of the case.

============================  ============  ======  ======  ========  ======
Case                          Bytes         Frames  Worst   Worst     Bound
                                                    ns      not held  ns
                                                            ns
============================  ============  ======  ======  ========  ======
``linerate_64``               64            23808   1420.7  1260.8    1531.2
``linerate_65``               65            23528   1446.0  1329.8    1800.0
``linerate_71``               71            21976   1423.9  1326.6    1800.0
``linerate_96``               96            17240   1516.0  1440.0    1678.4
``linerate_1518``             1518          1296    1589.4  1438.2    1678.4
``linerate_mix``              64 to 1518    3028    1458.7  1381.8    1800.0
``latency_idle_ihl5``         74 to 1518    144     1338.9  1338.9    1800.0
``latency_idle_ihl15``        114 to 1518   149     1427.3  1427.3    1505.6
``ihl_options``               64 to 600     44      1490.9  1490.9    1800.0
``partial_last_word``         65 to 127     63      1381.8  1381.8    1800.0
``header_checks_every_port``  64 to 160     96      1383.9  1383.9    1800.0
``drain_short_drops``         64 to 1518    245     1424.3  1424.3    1800.0
``runt_then_frame``           64 to 128     170     1363.2  1363.2    1678.4
``host_registers``            64 to 1518    40      1357.4  1357.4    1678.4
``congestion_3to1``           64 to 1518    483     1376.7  1376.7    1678.4
============================  ============  ======  ======  ========  ======

Every frame that was not held stayed at least 78.3 ns below the bound of its
own length and IHL (an IHL 15 frame of 1024 bytes at 1427.3 ns, on da2ac7b).
The held frames reach 1589.4 ns on 9480836, which is the frame that opened
each burst plus the clock difference since, and the 64-byte frames of
``linerate_mix`` reach 1446.7 ns behind longer frames on da2ac7b.

The writer change that takes the admission and head chunk of a frame behind
early was run at full size in Verilator, seed 1, on the RTL of commit
8511319, for the cases below (``bash tb/run_case.sh CASE --sim verilator
--scale full``). The bound is that of the derivation above.

======================  ============  ======  ======  ========  ======
Case                    Bytes         Frames  Worst   Worst     Bound
                                              ns      not held  ns
                                                      ns
======================  ============  ======  ======  ========  ======
``linerate_65``         65            23528   1446.0  1329.1    1838.3
``linerate_mix``        64 to 1518    3028    1542.3  1415.6    1838.3
``latency_idle_ihl5``   74 to 1518    144     1442.9  1442.9    1838.3
``latency_idle_ihl15``  114 to 1518   149     1533.3  1533.3    1723.1
======================  ============  ======  ======  ========  ======

Every frame that was not held stayed at least 189.8 ns below the bound of its
own length and IHL from an idle ingress (an IHL 15 frame of 1518 bytes at
1533.3 ns against 1723.1 ns). ``linerate_65``, ``linerate_mix`` and
``latency_idle_ihl5`` pass, the last with a longest data read wait of 16
cycles where commit b5bf8e2 failed the read wait check at 19.
``latency_idle_ihl15`` passes every check of the model (41,736) and fails the
data read wait check only, with waits of 19 cycles across a ``read_closed``
on three words, where b5bf8e2 failed it on one word at 20 cycles
(*Verification*, *Read waits*). ``smoke_short`` at ci scale passes.

Clock loss
----------

Each receive domain toggles a bit every 8 receive cycles (64 ns) from a
counter that no reset stops. The core synchronizes it and declares the clock
lost after 64 core cycles (819.2 ns) without an edge. A running clock gives an
edge every 5 core cycles. A stop of the clock shorter than 740 ns is never
declared lost, and a stop longer than 850 ns always is, because an observed gap
in the toggle is the stop plus up to 64 ns of toggle period and 12.8 ns of
synchronizer jitter.

On a loss the port control ends the open frame with ``STATUS_CLOCK_LOSS`` and
holds the port in reset as described under *Resets*. ``CORE_STATUS`` shows the
port's clock lost. The port is released once the clock has run again for 1024
core cycles (13.1 us) without a gap of 64 cycles. A frame whose first preamble
byte comes 14 us or more after the clock restarts is received. A receive clock
that does not run after a core reset is declared lost 64 core cycles after the
reset ends, so the port shows in ``CORE_STATUS`` and ``CNT_RX_CLOCK_LOSS``
reads 1 once the core is ready.

Resets
------

Each domain has its own reset, synchronized by ``reset_sync``, and every
receive reset is sequenced by the port control in the core.

==============  ===========================  =====================================================
Domain          Reset by                     While in reset
==============  ===========================  =====================================================
rx p            ``PORT_CONTROL`` bit p,      receive MAC and both sides of the RX FIFO idle,
                clock loss, core reset       nothing written or read
tx              core reset                   transmit MACs idle after ending the frame on the
                                             wire (*Transmit endings*), both sides of every TX
                                             FIFO cleared
core            ``CONTROL`` bit 0, PLL       all core logic and registers cleared, every rx and
                unlock, board reset          the tx domain held in reset, host accesses to core
                                             registers refused
mgmt            board reset                  SPI ignored and ``spi_miso`` not driven, MDIO idle,
                                             ``host_irq_n`` high, ``phy_reset_n`` high
==============  ===========================  =====================================================

Receive port alone
~~~~~~~~~~~~~~~~~~

A receive reset asks the writer to end the open frame first. The writer
writes the words it has gathered, the last one padded with zeros, writes the
last link with ``STATUS_ABORT`` or ``STATUS_CLOCK_LOSS``, returns the unused
reservation, clears its pointer and passes an ``ENTRY_END`` to the engine. A
copy already leaving sees the bad status and ends with an inverted FCS or an
underrun. Then the receive MAC and both sides of the RX FIFO are reset
together, and entries still in the FIFO are lost without being counted. The
other ports, the egress side of the same port and the queued frames go on. The
chunk count returns to 3072 once the chains have been read.

The port is released when its ``PORT_CONTROL`` bit is clear, both FIFO sides
have seen the reset through their own synchronizers and, after a clock loss,
the clock has run for 1024 core cycles. When both a port reset and a clock
loss hold a port, the status of its open frame is the one of the cause that
came first, ``STATUS_CLOCK_LOSS`` when both came in one cycle. After release
the MAC waits for RX_DV low, so a frame already on the wire is ignored whole
and not counted. A frame whose first preamble byte comes 2 us or more after
the last SCK edge of the write that clears the port's bit is received.

Transmit domain
~~~~~~~~~~~~~~~

The tx domain has no reset of its own and is reset exactly when the core is.
The reset asserts at once and reaches each transmit MAC through one flop, so
the MAC acts on it at the second edge of ``tx_clk`` after it asserts, and the
first edge still sends the frame on by a byte. The MAC then ends the frame on
the wire as *Transmit endings* gives. Both sides of every TX FIFO are cleared
together, so no entry of an earlier frame is sent after the release. A frame
ended by a transmit reset is not counted, because the core reset that comes
with every transmit reset clears the counters.

Because of that first edge, a frame can get its SFD after the reset asserts.
It then ends with the four bytes ``FF FF FF FF``, which the partner drops as a
short frame with a bad FCS.

A PLL unlock or a board reset stops ``tx_clk`` with the frame on the wire,
and TX_CTL and TXD hold while it is stopped. The clock may run again before
LOCK returns (the PLL model runs it for the second half of the unlock), and
the core and tx resets hold until LOCK is back, so the frame ends when the
clock returns, two edges late as above. A PLL that loses lock can leave a last
``tx_clk`` pulse too short for the PHY (a runt). The MAC takes it as its first
edge, but the PHY may sample the byte it sends wrongly or miss it, and the
frame then reaches the partner with a bad FCS whatever its ending. A board
reset holds the PLL in reset, which stops the clock without a runt, so the
frame pauses for the board reset and the PLL start and then ends.

Core alone
~~~~~~~~~~

A core reset clears every core register and flop, the free list, the
reservations, the scoreboard, the queues, the drain and ``table_valid``. All
frames in flight are lost without being counted. Block RAM contents survive:
the forwarding tables of both banks, the next-hop MAC table and the buffer.
The counters are the exception, because the counter bank sets all 274 to zero
while the free list is rebuilt, so that every counter identity holds from the
release. The host packet path is emptied as well (*Host packet path in
resets*). The registers of the management domain keep their values. *Interface*
gives each register's value after each reset.

After the release the free list writes the 3072 chunk numbers into its FIFO in
3072 cycles (39.3 us) while the counter bank clears the counters, and core
ready rises when both are done. Core ready does not wait for the receive ports,
because a port without a receive clock stays in reset on its own and must not
keep the host out. The transmit domain leaves reset a few cycles after the
core, from the same cause. A frame whose first preamble byte arrives
after the host has seen core ready is received on a port whose clock runs, and until the host activates a
bank every such frame counts in ``CNT_DROP_NO_TABLE``. ``PORT_MAC``,
``ENDPOINT_COUNT`` and ``QUEUE_FRACTION`` are back at their reset values, so the
host writes them again, and repeats any access that was refused, before it
activates a bank with ``BANK_CONTROL``.

Management alone
~~~~~~~~~~~~~~~~

The mgmt domain is reset only by the board reset, which resets every domain.
Forwarding depends on no management state except ``CONTROL`` bit 0.
A transaction whose ``spi_cs_n`` falls at least 200 ns after
``board_reset_n`` rises is decoded. Its status byte shows core ready only once
the core has finished its rebuild.

Ports in reset
~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. A receive
MAC in reset writes no RX FIFO entry. An RX FIFO read side in reset shows no
entry to its writer. Core units hold every ``valid`` and ``ready`` low during a
core reset. The management side refuses core register accesses while the core
is not ready. Transfers may start in the first cycle after a reset ends, and a
transfer offered in that cycle follows the usual valid and ready rules.

Host access during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The management side treats the core as not ready while the PLL is unlocked,
while ``CONTROL`` bit 0 is set, or while the core's ready flag, synchronized
into the management domain, is low. It decides each core register access when
it issues the request, after the last address bit. A refused access is a
discarded write or a read of zero, sets the refused flag of the status byte
and ``STATUS``, and adds one to ``REFUSED_COUNT``. Each word of a window burst
counts as an access of its own (*Interface*, *Window bursts*).

A core access crosses with a four-phase handshake. The management side raises
``request`` with the address and data held stable, the core performs the
access when it sees the rising edge and raises ``acknowledge`` with the read
data held stable, the management side takes the data and lowers ``request``,
and the core lowers ``acknowledge``. Recovery from a core reset follows these
rules:

* When the core stops being ready during an access, the management side lowers
  ``request`` at once and abandons the access, which counts as refused.
* The core leaves reset with ``acknowledge`` low, and takes a request only on a
  rising edge of ``request`` seen after its reset. Since ``request`` is low
  long before the 3072-cycle rebuild ends, no request from before the reset is
  taken.
* The management side starts a new access only with ``acknowledge`` low.
* An abandoned access may have been performed before the reset, which matters
  only for a ``TABLE_WRITE``, since block RAM survives. The host repeats every
  refused access.

Host packet path in resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each domain's reset acts on the host path as follows:

* A receive reset or clock loss of port p ends its open frame with a bad
  status. A punted frame of that port, whether the follower is copying it or
  its head waits in the punt queue, is copied to its last link and withdrawn
  (``CNT_PUNT_WITHDRAWN``), and its chunks are freed as usual. Frames of
  other ports and injects to port p go on.
* The transmit domain is reset only with the core. An injected frame on the
  wire ends as any frame does (*Transmit endings*).
* A core reset (``CONTROL`` bit 0, PLL unlock or board reset) empties the
  punt queue, the follower, the ring, the inject ring, the descriptor FIFO
  and the host writer. Visible frames and committed injects are lost without
  being counted. Every bucket is empty, ``PUNT_CONTROL`` and the policer
  registers are 0, so no frame is punted until the host writes them again,
  and bit 0 of ``HOST_PATH_STATUS`` is set.
* The management domain is reset only by the board reset, with every other
  domain.

During a core reset every window word is a refused core access, a read of 0
or a discarded write (*Host access during a core reset*). A burst that
outlives the reset goes on at its next address once the core is ready again.
The host path is built so that such an access does no harm:

* A punt read cut by the reset reads the rest of the frame as zeros, and the
  frame itself is gone. ``PUNT_HEAD`` reads 0. A ``PUNT_RELEASE`` that the
  host writes afterwards finds no visible frame and is ignored, because no
  frame can be punted before the host enables a reason again.
* An inject burst cut by the reset can leave later words in the new ring
  behind missing ones. The descriptor that follows is refused, because bit 0
  of ``HOST_PATH_STATUS`` is set until the host writes it and because its
  words were not all written in order since the reset, so the frame never
  leaves with stale words (review rows H7 and P2). The host clears the bit once it
  has written its settings again and then writes the whole frame again.

The first access after a core reset finds bit 0 of ``HOST_PATH_STATUS`` set,
``PUNT_HEAD`` 0, ``INJECT_ROOM`` with 1024 words and no descriptor waiting,
and every window word reading 0.
