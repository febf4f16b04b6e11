Chunk protocol models
=====================

The chunk protocol of the shared buffer is checked in four Murphi models.
``formal/chunk_protocol.m`` holds the messages between the writers, the free
list, the chunk store, the engines and the readers.
``formal/scoreboard_pipeline.m`` holds the scoreboard of the chunk store cycle
by cycle, with the pointer table, the read pipeline, the write and link ports
and the block RAM's behaviour on a collision. Both were written before the
RTL. ``formal/fetch_pipeline.m`` was written after the grade-7 changes to the
read side and holds the egress fetch request, the passed lists and the link
table as built. All three run under ``make model`` (Rumur, its C compiled
with ``-O2 -mcx16``), one after another, each on every hardware thread, and
so do the planted faults. The target fails on any assertion, invariant, deadlock or time-out of
a model, and on any planted fault that gives no counterexample. The figures
of each run are kept in the run record of the models.

The first two models are at the smallest size at which requests collide: two
writers, four chunks of two words, and frames of at most two chunks. The reservation is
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
(option ``HIDE_PARTIAL``). On the fetch path this fix costs the wait of the
design review's row G20, and the fetch model now follows the rule that
replaces it, in which the partial word is committed with its byte count
(section *Fetch model*).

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

``make model`` runs the pipeline model a second time with ``MOVE_DELAY``, and
``make model MODEL_PLANT=MOVE_DELAY`` runs it in place of the model. The option
moves the pointer one cycle after the link write, taking priority over any other update of the
entry in that cycle. The pipeline model fails within ten cycles: a writer writes
its last link, gives ``start_valid`` for its next frame in the following
cycle, and the delayed clear wipes the new pointer. The next word is then
committed to a pointer that does not name its chunk, and a reader of the new
frame would get ``read_closed`` and a stale link. Scenario: back-to-back
64-byte frames from a port whose RX FIFO holds a backlog, so that the next
``ENTRY_START`` follows the last link at once.

What the message and pipeline models leave out
----------------------------------------------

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

Fetch model
-----------

The grade-7 read side changed the order that the pipeline model checks. An
egress port now sends its data reads as a fetch request (chunk, word, open
flag, first flag) beside its link read request. The store captures an open
fetch with its writer's pointer and passed list, the last three chunks that
writer closed with the words committed at each link write, and compares it a
cycle later. The fetch is granted when the word is committed in the current
chunk or settled in a passed chunk, and ``fetch_closed`` answers a
past-the-end word. Once the store has seen the word committed, the fetch stays
eligible until it is granted. Buffer writes and link writes are served from
requests captured a cycle earlier, and the pointer moves in the cycle of the
link RAM write (``pointer_move``), as the passed list takes the chunk. Since
bec627c the egress asks its head link as soon as it takes a frame from its
queue (``F_START``). ``formal/fetch_pipeline.m`` follows ``egress_port``,
``store_read_scheduler``, ``chunk_store`` and the writer's store interface
register for register, with one rule firing per core cycle.

The model now follows the commit rule that replaces the fix of F1 for the
fetch path, ahead of the RTL:

* A partial last word is committed in the cycle of its RAM write like a full
  word, and the pointer table records its byte count with the commit.
* A passed entry carries the committed words of its chunk and the byte count
  of the last of them, taken at the link write.
* An open fetch of a committed partial word is granted. The store returns the
  byte count of the record that granted it, the current pointer or the passed
  entry, and the reader writes exactly those bytes. Only the frame status
  waits for the last link, which keeps its byte count, and the reader checks
  that the link and the data agree.
* A chunk is in a writer's passed list at most once. When it enters the list,
  an older entry of the same chunk is invalidated. While the chunk is the
  writer's current chunk, only the current record decides.
* The writer asks for the link of a chunk only once the last word write of
  that chunk is done, so every word of a chunk is committed before its link
  moves the pointer.

The message and pipeline models keep the earlier rule (``HIDE_PARTIAL``), in
which a partial word is written but not committed.

The model contains:

* two writers with admission (a reservation of two chunks), the head chunk
  and ``start_valid`` a cycle later, one word write outstanding, the next
  chunk taken with the second word of a chunk, its link asked once that word
  is done, the first word of the new chunk handed over in the cycle of the
  link grant, and the last link after the last ``write_done``
* the write path: captured requests, round robin, accept, encode and RAM
  write stages, and commit and ``write_done`` in the cycle of the RAM write,
  for a partial last word with its byte count
* the link port: captured requests, round robin, and in the grant cycle the
  link RAM write, the pointer move and the push onto the passed list, which
  invalidates an older entry of the chunk; a request may lose the arbiter
  once more to a writer outside the model, so that a last link can still be
  owed when the next frame starts
* the closing chunk: a writer whose last link is owed may start its next
  frame, and the start keeps the chunk as closing, puts it into the passed
  list with its committed words and leaves the progress on the frame before;
  its last link comes before any link of the new frame, moves no pointer and
  adds no entry, and a link read of it is held
* the pointer table (valid, chunk, words committed in the chunk and in the
  frame, byte count of the last committed word, tag) and the writer
  progress, a cycle behind the table
* one egress port with its descriptor queue, the frame states from
  ``F_IDLE`` to ``F_CLOSE``, the start threshold, the chain reader with the
  link side one chunk ahead, open fetches under the writer progress rule,
  ``fetch_closed`` and the refusal it leaves, at most two fetches on the store
  or on their way, and the free of each chunk after its last return
* the store's two pipelines for that port, with the stages below, the
  same-word guard, the byte count held with the found bit, and the data and
  link RAMs read in the cycle after the grant

=====  ======================================================  ==========================================
Cycle  Fetch                                                   Link read
=====  ======================================================  ==========================================
t      request on the store, held until grant or closed        request on the store, held until grant
t + 1  capture: request, its writer's pointer and passed list  capture: request and every pointer of t
       of cycle t; compare, registered                         compare, registered
t + 2  ``fetch_grant`` or ``fetch_closed``                     ``read_grant``
t + 3  data RAM read                                           link RAM read
t + 8  data return                                             link return at t + 5
=====  ======================================================  ==========================================

Every word and link in the RAMs is tagged with the frame and the place in the
chain it was written for, and with its byte count, and becomes stale when its
chunk is freed. A byte count is one of two values (``Few`` and ``Many``)
standing for 1 to 31 bytes, or a full word. The inputs of each cycle are
chosen freely: when a frame starts, how long it is, whether its last word is
partial, and whether another reader wins an arbiter. The model checks:

* ownership: every granted fetch names a chunk held by the reader's frame at
  its place in the chain, and every link read one held by the frame; no chunk is freed while it is
  current or has a read on its way, none is allocated beyond the reservation,
  and every current chunk is held by its writer's frame
* data: every granted word is the one committed in the chunk's present use,
  at its place in the frame, and comes with its own byte count; no data RAM
  read meets the write of its word, and no link read returns an entry that is
  not yet written or is written in the same cycle
* the last link: the words and byte count that the reader has taken agree
  with the last link
* order: the words of a frame return in order and each once, and the frame
  leaves with all its words
* answers: no grant or ``fetch_closed`` is decided on an earlier fetch's
  compare, and ``fetch_closed`` never answers a committed word, full or
  partial (the specification's rule that a committed word is never refused,
  *Arbitration and waits*)
* tables: the committed count of every valid pointer equals the words of its
  chunk in the RAM and its byte count that of the last of them, a chunk is in
  a passed list at most once, and every word of a chunk is committed when its
  link is written
* progress: rounds as in the other models, with Rumur's stuttering deadlock
  check

States and time
~~~~~~~~~~~~~~~

The model runs at two writers, four chunks of two words, frames of two to four
words and one egress port. Writer 0 sends two frames a round and writer 1
one, so that writer 0 reuses chunks that are still in its passed list. A
partial last word has the byte count ``Few`` in a frame of even number and
``Many`` in one of odd number, so that successive frames of a writer differ.
With either count free in every frame (option ``ANY_COUNT``) the model has
almost three times the states. The figures are from ``make model MODEL_THREADS=3
MODEL_JOBS=1`` on afa3a58 and from the option run on the same commit:

==========================================  =========  ===========  ========
Run                                         States     Rules fired  Time (s)
==========================================  =========  ===========  ========
fetch model as committed (3 threads)        2,235,952  2,814,648    100
same, ``ANY_COUNT`` on (3 threads)          6,436,567  8,129,882    180
rule before the partial commit, on dfda037  2,469,661  3,076,729    17
(every thread)
==========================================  =========  ===========  ========

The model with the partial commit has fewer states than the one before it,
because the passed list no longer holds a chunk twice.

Larger sizes did not finish within five minutes on one thread. With two
frames from each writer, free writer and arbiter timing and the descriptor
also given at the last link, a run on two threads had passed 23.8 million
states after 900 s. Three cuts brought the model to its size: every word is
gathered exactly ``GATHER`` = 8 cycles after the one before (option
``FULL_SPEED``), a request loses its arbiter to another reader at most once
(``ONE_LOSS``), and a descriptor reaches the queue when its frame starts
(``LATE_DESCRIPTORS`` off). The second writer sends one frame a round. With the
descriptor also at the last link the model has 8,088,068 states and passes
(189 s on three threads).

Findings
~~~~~~~~

The model found no fault in the fetch pipeline as built, nor in the commit
rule for partial words. Every check passes, so at the model's size and timing
a granted fetch returns only committed data of its own frame with its own
byte count, words come back in order, no link is read before it is written,
and ``fetch_closed`` answers only a past-the-end word. Findings F5 to F7 were
made on the model before the partial commit. F7 was measured again on
afa3a58.

**F5. The model needs a start threshold below the specification's.** With
``START_WORDS`` = 3 and frames of at most four words, a copy started on the
threshold had one word left and never waited at its writer. The compare then
never met a chunk in the cycle of its move, and two of the planted faults
(``COMPARE_LIVE_POINTER`` and ``OLDEST_PASSED_FIRST``) passed with exactly the
states of the correct model (5,050,514). With a threshold of one word, as the
reservation is scaled to two chunks, the egress catches up with its writer and
both faults fail. Word 0 is still committed at the start, so the copy start
keeps its rule.

**F6. A frame that is complete when taken from the queue never has its head
link at its start.** The model has no state in which the egress passes
``F_START`` with the frame complete and its head link returned. Such a frame
passes ``F_START`` in one cycle, and its link read, asked there, returns six
cycles later in ``F_CHAIN``. Asking the link in ``F_START`` gains that one
cycle. It gains more for a frame that waits in ``F_START`` while its head
chunk closes, which the model does not reach with its threshold of one word.
The specification, *First-byte latency*, still counts the head link first and
word 0 after it for a frame complete at its start, which holds. The comment
on ``ask_link`` in ``egress_port``, that such a frame as a rule has its head
link already, holds only for a frame that waited in ``F_START``.

**F7. The third passed chunk is margin at the model's timing.** With a passed
list of two chunks (``PASSED_SHORT`` with ``SHORT_PASSED`` = 2) the model
passes with 2,232,936 states (2,465,929 before the partial commit). The egress asks an open fetch on writer progress
two cycles old and the store compares it on the pointer of the cycle after it
is asked, so the writer can close at most one more chunk in between. A chunk
found committed stays eligible however long the grant waits. The third entry
covers the specification's looser budget (a view five cycles old, a compare
eight cycles after it) and stays. With one chunk the model fails
(``PASSED_SHORT`` below).

**F8. The byte count of a found fetch must be held with its found bit.** A
fetch that the store has seen committed stays eligible after its chunk has
left both records, so the count cannot be taken again from the records at the
grant. The model keeps the count of the compare that set the found bit and
grants with it. At the model's timing the chunk is always still in a record
at the grant, so taking the count again would pass here, but the
specification's waits (16 cycles for data) leave room for the writer to close
more chunks.

**F9. A fetch after its link takes the byte count from the link.** A fetch
that is not open is granted without the compare, and by then the chunk may be
in no record of the store, so the store has no count to return with it. The
model gives the reader the count of the last link for such a fetch and uses
the store's count only for an open grant. The rule as stated, that the store
returns the count with the read data, needs this limit.

**F10. A chunk twice in the passed list gives a mixed count.** With the older
entry left valid (``PASSED_DUPLICATE``) and the invariant on the list rule
removed, the model fails on a wrong byte count in 76 cycles (140,262 states):
writer 0 ends a frame in chunk 1 with two full words, the chunk is freed and
becomes the last chunk of its next frame, which ends there with a partial
word 0. At that last link the list holds chunk 1 with one word of ``Many``
bytes and, older, with two full words. The open fetch of word 0 settles on
both, and the one-hot select returns neither count. The model reads the list
as a one-hot select because the rule makes the entries unique, so the rule
is needed and must hold in the RTL exactly.

**F11. The closing chunk must enter the passed list at the start.** With
starts that find the last link owed, the model passes with 3,640,018 states
(``make model MODEL_NAMES=fetch_pipeline MODEL_THREADS=3`` on 6f637cc, with
the two fetch plants ``CLOSING_UNPASSED`` and ``PASSED_DUPLICATE``, 248 s
beside other work). A start
that leaves the closing chunk out of the list (``CLOSING_UNPASSED``) fails on
``fetch_closed`` for a committed word: the egress, still seeing the frame
before as held, fetches a word of its last chunk open after the pointer has
moved to the new head chunk, and the word is in neither record. The hold of
link reads on the closing chunk (``CLOSING_UNHELD``) gives no counterexample
at the model's size: the closing link is written at most two cycles after the
start, before a read released by the start could reach the link RAM, so the
store control testbench, where the link write waits up to 8 cycles, covers
it (``closing_unheld``). A copy of the model that never clears the closing
record fails the invariant that the closing chunk keeps its link unwritten
(5,107 states), and it was not kept.

Planted faults
~~~~~~~~~~~~~~

``make model`` runs each planted fault after the models and fails unless it
gives a counterexample. The figures are from ``make model`` on afa3a58 with
three threads, and those of ``CLOSING_UNPASSED`` from the fetch model run of
6f637cc named under F11; the states before the error vary from run to run:

=========================  ==================================================  =======  ======
Option                     Check that fails                                    States   Cycles
=========================  ==================================================  =======  ======
``PASSED_SHORT``           ``fetch_closed`` for a committed word               15,002   44
``COMPARE_LIVE_POINTER``   ``fetch_closed`` for a committed word               52,795   36
``LINK_WHILE_CURRENT``     link read of an entry not written for the frame     89       9
``PASSED_NO_COUNT``        data granted with a wrong byte count                3,559    37
``PARTIAL_UNCOMMITTED``    ``fetch_closed`` for a committed word               877      28
``PASSED_DUPLICATE``       invariant: a chunk in a passed list once            73,418   69
``CLOSING_UNPASSED``       ``fetch_closed`` for a committed word               56,309   51
=========================  ==================================================  =======  ======

``OLDEST_PASSED_FIRST``, which judged a chunk on its older close when it was
in the list twice, has no meaning once the list holds a chunk at most once,
and ``PASSED_DUPLICATE`` takes its place. The check that the link of a chunk
is written only once every word of the chunk is committed was seen to fail on
a copy of the model in which the writer asks its last link at the hand-over
of the last word (202 states), and that copy was not kept.

The counterexamples, each of which is also a testbench scenario:

* ``PASSED_SHORT`` keeps one passed chunk. Writer 0 sends a three-word frame
  in chunks 1 and 2. The egress starts on it, fetches word 0 and then word 1
  of chunk 1 open, and meanwhile the writer closes chunk 1 and, as the last,
  chunk 2 with its one word. The list then holds only chunk 2, and word 1 of
  chunk 1, committed, is refused. Scenario: 65-byte frames from a port with a
  backlog in its RX FIFO, to an idle port. The copy must not wait for a link.
* ``COMPARE_LIVE_POINTER`` compares on the live pointer. The egress presents
  an open fetch of word 0 of the last chunk of writer 1 in the cycle of the
  last link. The capture takes the pointer with the word committed, but the
  compare a cycle later reads the moved pointer, while the captured passed
  list does not have the chunk yet, so the committed word is refused. The same
  fault a cycle the other way (a passed list newer than the pointer) is safe.
* ``LINK_WHILE_CURRENT`` drops the hold of a link read on a current chunk.
  Writer 1 starts a frame and the egress takes its descriptor at once. The
  egress asks the head link in ``F_START`` while the writer is still on the
  head chunk, and the read returns the stale entry of the chunk's last use.
  Since bec627c every frame asks its head link this way, so the hold is all
  that keeps the head link read safe. Scenario: a frame to an idle port with
  an early descriptor, with the head chunk just freed by another frame.
* ``PASSED_NO_COUNT`` returns the pointer's count, or a full word, for a
  grant from the passed list. Writer 1 sends a three-word frame in chunks 0
  and 2 whose last word, word 0 of chunk 2, is partial. The egress presents
  the open fetch of that word in the cycle of the last link, the compare finds
  it settled in the passed list, and the word is granted as a full word.
  Scenario: frames of 65 to 95 bytes cut through to an idle port, each of
  which must leave with exactly its length and a good FCS.
* ``PARTIAL_UNCOMMITTED`` is the rule before the change. Writer 0 sends a
  two-word frame whose word 1 is partial, and the egress fetches word 1 open
  while the writer still holds the chunk. After the last link the chunk is
  passed with one word committed, and the written word is refused. This is
  the wait of the design review's row G20. Scenario: the lengths of G20
  (last word of 29 to 31 bytes), copied on the start threshold.
* ``PASSED_DUPLICATE`` leaves the older entry of a chunk valid. Writer 0
  closes chunk 1 in its first frame and again in its second, and the list
  holds it twice (finding F10). Scenario: two frames from one port, the
  second of 65 to 95 bytes, where the free list hands back the last chunk of
  the first as the last chunk of the second.

What the fetch model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sizes: two writers, four chunks, frames of two to four words, one egress
  port, a queue of four descriptors, three frames a round. The progress rule
  (no open fetch once the chunk two ahead has a committed word) never acts in
  two-chunk frames, so it is not checked.
* Byte counts: two values standing for 1 to 31 bytes, alternating from frame
  to frame (``ANY_COUNT`` off). The byte lanes, the zero padding and the
  frame status of the last link are not modelled.
* ``START_WORDS`` is one word (finding F5), and the reservation two chunks.
* Writer timing: every word is gathered exactly eight cycles after the one
  before, and the first word nine cycles after ``start_valid``. With any
  gather of eight cycles or more (``FULL_SPEED`` off) the model before the
  partial commit also passed, with 15,273,021 states in 416 s on three
  threads, which is too long for ``make model``. It was not run again. The next chunk is taken with the second word of a chunk, a
  little earlier than the RTL takes it on the first byte of that chunk.
* Arbiters: the other readers are represented by a single lost grant per
  request. The specification allows waits of up to 16 cycles for data and 8
  for links. First-word priority among readers is not modelled.
* The egress port takes each returned word at once, so the word registers,
  the TX FIFO, the rewrite, the MAC table and ECC are left out, and its slot
  count is only its fetches on the store and on their way.
* After a partial word has returned, the egress still asks the next word
  open and is refused once the writer has passed the chunk. A reader that
  stops at the partial count asks less, and is not modelled.
* The store's count for a fetch that is not open (finding F9) is not
  modelled. The reader takes it from the last link.
* No engine, drain, second drain reader, abort, queue limit or read request
  for data (the drain's). Descriptors reach the queue when their frame
  starts, long before the engine would decide.
* The passed lists are cleared at the start of each round, as by a reset, and
  chunks are allocated lowest free first.
* Progress is checked as freedom from deadlock with bounded rounds, as in the
  other models. A request that waits for ever while other parts move is not
  found.

Host path model
---------------

``formal/host_path.m`` adds the two new users of the chunk protocol to the
message model: the punt follower, a reader that copies a frame and frees it,
and the host writer, a writer whose chain no reader sees before its
descriptor. It was written from the plan of the host packet path before the
RTL of that path. To stay within the five minutes it has one port writer
beside the host writer, four chunks of two words and frames of at most two
chunks, and each round has two port frames and one injected frame.

The model adds to the message model:

* an engine result "to the punt queue", which has one place, and a punted
  head that finds the place taken or is policed goes to the drain
* the punt follower, which takes a head only while the ring has room for a
  frame and otherwise sends it to the drain as ring full. For each chunk it
  reads the link first, which is held while the chunk is a writer's current
  chunk, then the chunk's words with closed reads, and frees the chunk
* the punt ring as room for one frame, taken when a copy ends and given back
  when the host releases the frame. In each round the host either reads or
  is stopped for the whole round
* the host writer, which asks admission for exactly the chunks of its frame
  (one or two, with one or two words in the last) and waits while refused,
  then allocates, writes its words and links without a pointer-table entry,
  and sends its descriptor to the egress queue after its last link
* the egress reader for an injected frame as for any other, whose first
  open read is closed at once because no writer holds the chunk

It checks the invariants of the message model, the new reader's and writer's
ownership, that no read returns a stale word or link, and freedom from
deadlock, which a head waiting on a stopped host would break.

=============================  ============================================================  ===========
Planted fault                  Check that fails                                              States
=============================  ============================================================  ===========
``HOST_DESCRIPTOR_EARLY``      link read of an entry not written for the frame (egress)      254
``FOLLOWER_DATA_FIRST``        follower read of a word not written for the frame             561
``FOLLOWER_WAITS_FOR_RING``    deadlock, a punted frame holds its chunks for a stopped host  1,646,069
=============================  ============================================================  ===========

The model itself passes with 10,855,901 states and 41,400,606 rules fired in
141 s under ``make model MODEL_THREADS=3`` on ad70a05, on a loaded machine,
and each planted fault gives its counterexample there (run record of the
models). The state counts of the plants in the table are from single runs
before the model was added to ``make model`` and vary from run to run.

What the host path model leaves out:

* the policers, the ring's size in bytes, the header word and the window,
  which only choose between the follower and the drain
* frame status, so a withdrawn frame looks like a delivered one (both free
  every chunk)
* a second port writer, the scoreboard pipeline and the arbiters, which the
  other models cover
* an abort of the injected frame, since the host writer's copy is ended only
  by a core reset, which clears everything
