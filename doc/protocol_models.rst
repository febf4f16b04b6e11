Chunk protocol models
=====================

The chunk protocol of the shared buffer is checked in two Murphi models before
its RTL is written. ``formal/chunk_protocol.m`` holds the messages between the
writers, the free list, the chunk store, the engines and the readers.
``formal/scoreboard_pipeline.m`` holds the scoreboard of the chunk store cycle
by cycle, with the pointer table, the read pipeline, the write and link ports
and the block RAM's behaviour on a collision. Both run under ``make model``
(Rumur, its C compiled with ``-O2 -mcx16``), and the target fails on any
assertion, invariant, deadlock or time-out. The figures of each run are kept
in the run record of the models.

Both models are at the smallest size at which requests collide: two writers,
four chunks of two words, and frames of at most two chunks. The reservation is
therefore two chunks per frame instead of 24. The rule is the same: a frame is
admitted only if the free count less all open reservations is at least one
frame's worth.

Message model
-------------

The message model contains:

* two writers with their admission, head and next-chunk allocation, word
  writes (one outstanding, ``write_done`` as its own message), link writes,
  release of the unused reservation, and the head stream to their engines
  (``ENTRY_START``, ``ENTRY_END``, ``head_ready``)
* the free list as a set of free chunks, the free count and the open
  reservations, with frees from both readers
* the chunk store with its pointer table, data words and link entries, and
  the three read rules of the unit interfaces note (section *Readers to chunk
  store*), including ``read_closed``
* one engine per writer, which forwards or drops a frame at any time after
  ``ENTRY_START``, also after ``ENTRY_END``
* the egress queue (one entry), which takes every descriptor and sends it on
  to the drain when full, and the drain queue (one entry)
* one egress reader, which reads data words with ``read_open = 1`` until the
  chunk is closed or both words are read, then the link, then any word left
  with ``read_open = 0``, and frees the chunk
* the drain reader, which follows a chain by link reads alone and frees each
  chunk when its link has returned
* aborts by a port reset or clock loss

Every word and link in the RAMs is tagged with the frame and place in the
chain it was written for, and it becomes stale when its chunk is freed. A
message that its receiver does not expect in its state is an assertion. The
model checks:

* ownership: a chunk is free, or held by exactly one live frame; only that
  frame's writer writes it, only that frame's reader reads and frees it; no
  double free, no free or allocation of a current chunk, no allocation beyond
  the reservation; the free count equals the chunks in the free FIFO, the open
  reservations never exceed it, and when all is quiet every chunk is free and
  the free count is four
* data: every read returns the word or link written for that frame at that
  place, never a stale or unwritten one, and a read with ``read_open = 1``
  returns a full word
* order: frames from one writer leave the egress reader in arrival order
* progress: each writer sends two frames per round, and a new round starts
  only when all is quiet, so a frame that can never be consumed leaves a
  state with no rule enabled, which the deadlock check reports

An abort ends the open frame in the same way as an ``ENTRY_END`` with a bad
status (the word in hand is flushed, the last link is written, the rest of
the reservation is released), so the model needs a separate rule only for an
abort between ``admit_done`` and ``alloc_valid``.

Pipeline model
--------------

One rule firing is one core cycle. All inputs of the cycle (bytes arriving at
each writer, the write and link port arbitration, whether another reader wins
the read arbiter, when the reader takes a head) are chosen freely. The model
contains:

* one pointer table with two writers, two words per chunk, the free list and
  the reservation
* the write port: a write accepted in cycle A is written to the RAM in cycle
  A + 1, and in that cycle the word is committed to the pointer table and
  ``write_done`` is given
* the link port: the link entry is written and the pointer moves in the same
  cycle
* one reader and its request pipeline, described below
* the block RAMs: a read of an address written in the same cycle returns
  garbage, and a read one cycle later returns the new data
* the same-word write guard, and no other stall or bypass

The scoreboard decides each request in three stages:

======  ===============================================================
Cycle   Stage
======  ===============================================================
t       the reader presents its request (held until grant)
t + 1   capture: the request and the pointer table of cycle t, registered
t + 2   compare: eligible, hold, or closed, registered
t + 3   grant or ``read_closed``, RAM read, return in t + 4
======  ===============================================================

A held request is captured again in every cycle with the pointers of that
cycle. A grant or ``read_closed`` clears that reader's capture and compare
stages, so its next request waits for a compare of its own. A reader is
therefore granted at most once every three cycles, which is ample for an
egress port (one word per 20 cycles at line rate) and for the drain.

The alternative, a one-stage compare of all requests against the live
pointer table with the grant in the next cycle, saves a cycle of latency but
puts the table update, the 9 by 8 compare and the arbiter in one cycle, which
is the path that limits closure. The RTL will use the three stages above.

The model checks that no read returns a stale, unwritten or garbage word or
link, that no open read returns a partial word, that no granted read meets a
write of its address in the same cycle (on the link RAM, which has no guard,
too), that no grant or ``read_closed`` is decided on an earlier request's
compare, and that the committed count of every valid pointer equals the full
words of its current chunk in the RAM. Progress is checked with rounds as in
the message model, by Rumur's stuttering deadlock check.

Findings
--------

Each finding below has a scenario for the top-level testbench.

**F1. A partial last word is readable as a full one.** The unit interfaces
note (section *Chunk writer to chunk store*) as first written said that a word read while its
chunk is current was full when it was committed. This was false for the
last word of a frame. The writer writes it zero-padded at ``ENTRY_END``, the store
commits it in the cycle of the RAM write, and the last link follows at the
earliest one cycle later. A reader waiting for that word is granted it on the
pointer captured in between and takes it as 32 bytes. Both models find this
in a few steps. Scenario: port 0 sends
100-byte frames (bytes 96 to 99 in the last word) to idle port 1, where the
egress reader starts on the start threshold and waits for that word. The
frame must leave port 1 with exactly 100 bytes and a good FCS. Sweep the
length from 65 to 127 bytes, and repeat with a host port reset in mid-frame,
whose flushed word is partial too.

Fix: a new writer output ``write_partial`` marks the last word of a frame
when it holds fewer than 32 bytes. The store writes the word but does not
count it as committed or in ``progress_words``. A reader waiting for it gets
``read_closed`` when the last link moves the pointer, reads the link and then
reads the word with ``read_open = 0``. The models pass with this fix
(option ``HIDE_PARTIAL``).

**F2. The engine must take one frame at a time.** The first run of the
message model stopped on ``ENTRY_START`` reaching an engine that still had to
decide the frame before it. A frame that ends before its decision (a runt, or
a frame cut by a port reset before the last IPv4 header byte) lets the writer
close the chain and pass the next frame's ``ENTRY_START`` at once. Decision:
``head_ready`` stays low from an ``ENTRY_END`` until the engine's descriptor
or drop has been taken. Scenario: port 2 receives a 20-byte fragment followed
back to back by a good frame, with the drain and the egress queue busy. Each
frame gets exactly one outcome, and the good frame is forwarded.

**F3. The pointer snapshot must not be older than the request.** With
pointers taken from a copy that may lag the table (option
``SNAPSHOT_MAY_BE_OLD``), the pipeline model finds in nine cycles: the writer
gives ``start_valid`` for head chunk h, the reader takes the head and asks for
word 0, the old copy shows h as no current chunk, the store raises
``read_closed``, the link read of h is granted on the same old copy, and it
returns the link that h held for its previous frame. The unit interfaces note
as first written said that pointers move only forward, which is true within a
frame only. At a
frame end a pointer becomes not valid, and a chunk that was current before
can be current again in a later frame. Decision: the capture stage registers
the request and the pointer table in the same cycle, and the store applies
``start_valid`` to the table in its own cycle, before the writer passes
``ENTRY_START`` (the message model fails without this, option
``START_BEFORE_POINTER``). Scenario: minimum-length frames back to back on all
eight ports, each to an idle port, so that freed chunks become heads again
within a few hundred nanoseconds; every frame must match the reference model.

**F4. A request after a grant must not use the previous compare.** Without
clearing the stages on a grant (option ``SQUASH_ON_GRANT`` off), the reader
is granted word 0 of the last chunk, asks for word 1 in the next cycle, and
the compare stage still holds word 0's result. Word 1 is granted although the
frame has no word 1, and the read returns the stale word left by the chunk's
last frame. Scenario: 96-byte frames (exactly one word in the last chunk) cut
through to an idle port. The frame must leave with 96 bytes.

Decisions
---------

The models had to fix these points, which the unit interfaces note leaves
open:

* An abort arriving between ``admit_done`` and ``alloc_valid`` releases the
  whole reservation. No ``start_valid`` and no head entry is given, so the
  engine never sees the frame. Once ``alloc_valid`` is raised, for the head
  or a later chunk, the allocation completes, the bytes in hand are written
  as a partial word, and the last link carries the abort status.
* An abort while a word write or a link is outstanding waits for it.
* The writer writes no word of a chunk before the link that leads to it has
  been written, because the commit goes to the writer's pointer entry, which
  names the old chunk until then.
* ``read_closed`` ends the request. The reader withdraws it and may present
  the link read in the next cycle, although a request is otherwise held until
  ``read_grant``.
* The same-word write guard never acts in the model. With it removed, the
  pipeline model still passes with the same number of states, because every
  word is written once and committed in the cycle of its RAM write. The guard
  costs a 13-bit compare and stays as a safeguard.
* No link read meets a link write in the same cycle, so the link RAM needs no
  guard of its own.

Planted fault
-------------

To see the check fail, ``make model MODEL_PLANT=MOVE_DELAY`` moves the pointer
one cycle after the link write, taking priority over any other update of the
entry in that cycle. The pipeline model fails within ten cycles: a writer writes
its last link, gives ``start_valid`` for its next frame in the following
cycle, and the delayed clear wipes the new pointer. The next word is then
committed to a pointer that does not name its chunk, and a reader of the new
frame would get ``read_closed`` and a stale link. Scenario: back-to-back
64-byte frames from a port whose RX FIFO holds a backlog, so that the next
``ENTRY_START`` follows the last link at once.

What the models leave out
-------------------------

* Sizes: two writers, four chunks (the pipeline model also four), frames of
  at most two chunks, two words per chunk, one egress reader, a drain that
  follows one chain at a time (the RTL follows up to four), queues of one
  entry, at most three frames alive and two frames per writer per round in
  the message model.
* The message model treats each store decision as atomic, so the timing of
  grants, commits and link writes is covered only in the pipeline model.
* The pipeline model has no aborts, engine or drain, takes heads directly
  from the writers, and allocates the lowest free chunk instead of the oldest.
* Neither model covers the start threshold, tag wrap-around, frame status,
  ECC, egress queue accounting, the free list rebuild after a core reset, or
  reads by more than one reader at a time.
* Progress is checked as freedom from deadlock with bounded rounds. Rumur's
  ``liveness`` property (from every state a quiet state is reachable) proved
  about 800 states per second on these models, far beyond five minutes, so it
  is not used. Livelocks and starvation in the arbiters are not checked.
