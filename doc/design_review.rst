Design review
=============

Before design work the architecture plan was checked by working concrete
cases through it: rates, buffer depths, clock crossings, resets and the host
path. Every fault below was shown with a failing case, and the plan was fixed
for each of them without easing a requirement. Rows R1 to R10 come from the
first review of the plan and rows S1 to S4 from a second reading. Rows V1
to V4 and N1 are gaps in the evidence of the first release, found by
reading it and its records. Rows G1 to G6 come from a review of the changes
made for speed grade 7, given only the requirements and the changed plan,
rows G7 to G19 from a review of the store's read side as rebuilt for grade 7
(captured writes, the fetch request, early admission of the frame behind, the
second drain reader), rows G20 to G27 from a review of the FIFO read-side
skid and the head link read before the copy start, and rows K1 to K11 from a
review of the changes of release 2.1 (the partial last word committed with its
byte count, each chunk once in the passed list, the queued frame's record of
its writer, the receive delay set by the host and the latency behind trains),
given only the requirements and the changed plan. Row K12 was found by the G20
schedule bench. Rows H1 to H8 are the findings of the review of the host
packet path's architecture. Rows P1 to P10 come from a review of the
decisions that the plan of the host packet path makes beyond the
architecture, given only the requirements and the changed plan, row P11
from the derivation of the refusal floors that followed and row P12 from the
derivation of the punt visibility bound. The tests of rows H1 to H8 and P1
to P11 passed in the release run of 602fe6a, except the part of P1 marked
open. Row P12 is open. The test names are the testbench case
names, and the figures they rely on are in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Eight ports receive 65-byte frames at line rate, each to its own idle
       port. Reading every head back from the buffer adds two words to the
       three egress words of each frame, 40 reads in 53.1 cycles or 75 % of
       the read slots, above the 70 % the read side can sustain for every
       length from 65 to 71 bytes.
     - serious
     - The writer hands the header bytes to its engine as it gathers them,
       so heads are never read from the buffer. The worst read load is 24
       words in 53.1 cycles, 45 %.
     - linerate_64, linerate_65, linerate_71, linerate_96, linerate_1518
       and linerate_mix, with the read and write slot occupancy reported
   * - R2
     - Word 1 of the head chunk was written twice, early for the head and
       again when full. A head read granted in the cycle of the second write
       reads all 32 blocks at the address being written and returns an
       undefined destination address.
     - serious
     - Every buffer word is written exactly once, and no read is granted for
       the word written in the same cycle.
     - Block RAM collision count in every case, and the scoreboard pipeline
       protocol model (``make model``)
   * - R3
     - A frame with IHL 15 has its header in bytes 14 to 73, beyond a head of
       40 or 64 bytes, so its checksum cannot be checked. A good frame with
       options is dropped or a corrupt one is forwarded.
     - serious
     - The engine takes bytes up to the end of the IPv4 header from the
       writer, sums the checksum as they pass and decides after the last
       header byte.
     - ihl_options
   * - R4
     - With seven ports at line rate and round-robin reads, the first byte of
       a frame to an idle port left after 1943 ns, and the pipeline registers
       added for closure would push it past 2 us.
     - serious
     - The head hand-off removes the head read, and the first word of a frame
       has priority at the read arbiter. The stage-by-stage budget in the
       specification (*First-byte latency*), with the stages added for
       closure and every arbiter at its longest wait, gives at most 1743.9 ns
       from an idle ingress and 1908.7 ns behind the previous frame of the
       same port on the RTL of bec627c, every length and IHL; trains of short
       frames stay open (README).
     - latency_idle_ihl5, latency_idle_ihl15
   * - R5
     - Ports 0, 2 and 3 send 1518-byte frames at line rate to port 1. The
       buffer gains 48 chunks per frame time, admission closes after about
       0.75 ms, and from then on a light flow from port 4 to idle port 5
       loses about three frames in four.
     - serious
     - Each egress port counts its chunks, a frame still arriving at 24, and
       sends a frame to the drain with a count when the port holds more than
       ``QUEUE_FRACTION`` sixteenths of the free chunks.
     - congestion_3to1, at least 5 ms, with no drop and the latency bound
       on the flow to port 5
   * - R6
     - A low-class frame looked up to next hop 7 waits behind high-class
       traffic while the host moves next hop 7 to another port and MAC. The
       frame leaves on the old port with the new MAC, which matches neither
       table, or with half of a MAC written as two words.
     - serious
     - Endpoints, next hops and the DSCP map are held in two banks. A frame
       latches its bank, the descriptor carries it to the egress rewrite, and
       a per-bank in-flight count tells the host when the old bank is free.
       Wide entries are written in one cycle, and the checksum update moves to
       egress.
     - table_update
   * - R7
     - The host resets port 2 at byte 700 of a 1500-byte frame. No end entry
       is written and the clock keeps running, so the frame stays open, its
       reader waits for ever and the next frame is appended to its chain, up
       to 48 chunks against 24 reserved.
     - serious
     - Every receive reset goes through the port control, which ends the open
       frame as bad before it resets both FIFO sides. The clock-alive toggle
       runs outside every reset, and a start entry inside an open frame ends
       that frame first.
     - port_reset_midframe, clock_loss_midframe, with the chunk count back to
       3072 and a frame in the first cycle after release
   * - R8
     - A host soft reset in mid-traffic returns the TX FIFO write pointer to
       0 while the transmit read pointer stays where it was. The transmit side
       replays about 212 stale entries as old frames with a valid FCS.
     - serious
     - A core reset holds every receive domain and the transmit domain in
       reset as well, so each FIFO is reset as one unit, and a frame on the
       wire ends with an inverted FCS.
     - core_reset_midtraffic, with no stale or repeated frame and a frame and
       a register access in the first cycle after release
   * - R9
     - A 120-byte frame with a bad FCS to idle port 5 is started and ended
       with an inverted FCS when the other ports are quiet, and discarded
       before it starts when they are busy. A model that predicts one outcome
       fails one of the two runs.
     - serious for the proof
     - Either ending was allowed for a frame with a bad status, never a good
       FCS. The design now ends every such frame with an inverted FCS unless
       its first word is uncorrectable (*Specification*, *Transmit endings*),
       and the checker compares the sum of the ending counters per egress
       port.
     - bad_frames, to idle and to busy ports
   * - R10
     - A core register read takes 360 to 400 ns from the last address bit,
       but SPI mode 0 at 6.25 MHz needs the first data bit 160 ns after it.
       Every core read came back shifted.
     - serious
     - A read has a turnaround byte between address and data, 1.28 us at
       6.25 MHz.
     - spi_read_turnaround
   * - S1
     - A buffer word with a double-bit error is sent on with a valid FCS,
       because the transmit MAC computes a new FCS over whatever it gets.
     - serious
     - The uncorrectable flag returns with each word. The egress ends the
       frame with an inverted FCS, or discards it if it has not started, and
       counts it.
     - ecc_double, with ecc_single for the corrected case
   * - S2
     - After a core reset the engines forward from whatever a bank holds,
       which may be stale or half loaded.
     - serious
     - A core reset clears ``table_valid``, and every frame is dropped and
       counted in ``CNT_DROP_NO_TABLE`` until the host activates a bank.
     - core_reset_table
   * - S3
     - Seven ports drop 65-byte frames at line rate, 14 chunks in 53.1
       cycles. One drain chain frees at most one chunk per link round trip of
       6 cycles or more and falls behind, so the buffer fills with dropped
       chains.
     - serious
     - The drain follows up to four chains at once and is budgeted at one
       chunk every three cycles.
     - drain_short_drops
   * - S4
     - A host access to a core register during a core reset is taken by the
       management side and lost without a trace, so a table write can vanish
       silently.
     - moderate
     - Core register accesses are refused while the core is not ready, and
       the refusal shows in the status byte, ``STATUS`` and
       ``REFUSED_COUNT``.
     - host_access_in_reset
   * - M1
     - Found by both protocol models. The last word of a frame, written with
       fewer than 32 bytes, is committed before the last link is written, so
       a reader waiting on it is granted it as a full word.
     - serious
     - ``write_partial`` marks that word, and the store writes it without
       counting it as committed. The reader gets ``read_closed``, reads the
       link, then the word.
     - partial_last_word, and both protocol models (``make model``)
   * - M2
     - Found by the message model. A frame that ends before its decision lets
       the writer pass the next frame's ``ENTRY_START`` to an engine that has
       not decided the first.
     - serious
     - ``head_ready`` stays low from an ``ENTRY_END`` until that frame's
       descriptor or drop has been taken.
     - runt_then_frame, and the message model
   * - M3
     - Found by the pipeline model. A compare on a pointer snapshot older than
       the request sees a new head chunk as closed and returns the link it
       held in its previous frame.
     - serious
     - The request and the pointer table are captured in the same cycle, and
       ``start_valid`` reaches the table before ``ENTRY_START`` is passed on.
     - linerate_64, and the pipeline model
   * - M4
     - Found by the pipeline model. A request presented after a grant is
       decided on the previous request's compare and reads a word the frame
       does not have.
     - serious
     - A grant or ``read_closed`` clears that reader's capture and compare
       stages.
     - linerate_96, and the pipeline model
   * - V1
     - The underrun margin (*Specification*, *Start threshold and underrun
       margin*) allows 16 cycles from a word's commit to its read grant and 8
       for a first word, but no top-level case measured the waits. A wait
       beyond the bound passed unseen unless a frame underran.
     - moderate
     - ``read_wait_checks`` is bound into every top-level case and fails it
       when a data word of an egress reader is granted more than 16 cycles,
       or a first word more than 8, after the store could serve it. A
       ``read_closed`` after that does not end the wait. Each case prints its
       longest waits.
     - every case of ``make full-sim`` and the planted fault
       ``read_grant_withheld``. On de845a8 ``latency_idle_ihl5`` and
       ``latency_idle_ihl15`` missed at 19 and 20 cycles across a
       ``read_closed``; since the fetch request a committed word is never
       refused, and every case passes within the bound (``runs/sim``)
   * - V2
     - The egress testbench tried the margin only with random cycles without
       a grant (``cut``), whose waits neither stay within the
       specification's bound nor reach it in a fixed pattern, so its passes
       and failures said nothing about the margin.
     - serious
     - The ``bound`` test starts every copy on the threshold on all eight
       ports at once and grants every data read 16 cycles and every first
       word and link read 8 cycles after it could be granted. Up to
       de845a8 every copy underran, because the reader had one request on
       the store at a time. Since the fetch request runs beside the link
       read, a word takes 19 cycles at those waits and a chunk 39 against
       40 on the wire, and no copy underruns. The random busy cycles of
       ``cut`` stay as a stress beyond the specification.
     - ``tb_egress +test=bound`` and ``+test=bound_short`` in the egress
       unit testbench (*Verification*, *Underrun margin*)
   * - N1
     - ``CNT_DROP_NO_BUFFER`` was never reached by any case at any scale, and
       nothing showed whether the queue limit lets the free chunks fall low
       enough for a refusal. The refusal path, a frame discarded whole and
       counted, had no test on the RTL.
     - moderate
     - The specification derives the floor of the free count less the open
       reservations for every ``QUEUE_FRACTION`` (*Refusal at admission*). A
       refusal cannot happen from 0 to 2. From 3 to 15 it is not ruled out
       and no schedule reached it, the closest leaving 19 chunks at 15. The
       counter stays as a guard.
     - exhaustion unit testbench (``make unit``): refused frames discarded
       whole and counted, admitted frames whole, no chunk lost, four planted
       RTL faults caught; ``tools/queue_limit_model.py`` for the schedules
   * - V3
     - A PLL unlock under traffic leaves a TXC runt, and every frame on the
       wire can lose or spoil a byte there at the partner's PHY. The transmit
       monitor skipped the rest of such a frame and the model checked only
       the time of the cut, so a cut frame leaving with a good FCS would not
       be caught. A transmit MAC that ended a cut frame with a freshly
       computed FCS passed ``pll_unlock_midtraffic`` and
       ``pll_glitch_host_access`` at full size.
     - serious for the proof
     - The monitor decodes every cut frame to the end of TX_EN in each way a
       partner can take the byte under the runt, and the model fails a
       reading with a good FCS that is not exactly a forwarded frame
       (*Verification*, *Cut frames*). The design needs no change, since no
       reset ending gives a damaged frame a good FCS (*Specification*,
       *Transmit endings*).
     - pll_unlock_midtraffic, pll_glitch_host_access and the other reset
       cases at full size, and the planted ending of
       ``tb/run_cut_faults.sh``, caught in all six of its cases
   * - V4
     - ``register_slice`` sits on every head stream between a writer and its
       engine, had no unit testbench, and four of its lines (the spare entry)
       were never reached by any top-level case, so a fault in the spare
       entry would pass every check.
     - moderate
     - A unit testbench written from the slice's description in the unit
       interfaces (*Register slice*) drives every valid and ready pattern of
       one to four cycles, directed resets and random traffic against a
       model of the held entries (*Verification*, *Register slice*).
     - ``make unit-register_slice``: all 15 counted lines reached, the spare
       entry filled 20,845 times, eight planted faults caught
   * - G1
     - Eight frames reach eight idle ports in one cycle, and the MAC table's
       round robin serves port 0 last, after a host next-hop write. The plan
       said word 0 comes at least 33 cycles after the fetch, so the MAC would
       never be waited for, but without waits word 0 reaches the rewrite
       sooner, and a port without an interlock would send a stale
       destination.
     - serious for the plan
     - The egress port writes no entry of word 0 before its MAC is known,
       as it did before the change. The specification now gives the real
       minimum, 20 cycles to word 0 against at most 11 for the MAC.
     - every top-level case (the model checks each rewritten destination),
       the egress unit testbench
   * - G2
     - A frame's one-word last chunk is freed about 8 cycles after the chunk
       before it, while the port's holding slot may wait up to 9 cycles for
       the arbiter. The plan assumed one free per port every 16 cycles and at
       most one chunk per port on its way.
     - moderate
     - The port holds the second free with ``free_valid`` until its slot is
       empty and counts each free in Q once, so nothing leaks and Q does not
       drift. The specification counts two chunks per port on their way and
       18 in all, which moves the free-count floor with one congested port
       from 1898 to 1891.
     - free-list testbench (frees offered back to back by every port), egress
       testbench (``free_hold``, ``free_once``), exhaustion testbench
       (``no_leak``)
   * - G3
     - A frame that starts on completion might take its first link-first
       choice on progress a cycle old that still shows the head chunk open,
       and pay a ``read_closed`` round trip on every such frame.
     - minor
     - No change. The start is decided in the start state and the first
       request goes out in the next cycle, so the registered progress it sees
       is exactly the progress the start was decided on.
     - ``latency_idle_ihl5``, ``latency_idle_ihl15``, ``linerate_65`` at full
       size, with the read wait checks
   * - G4
     - After ``read_closed`` the reader asks again for a word, and for a
       frame whose last chunk has one word it could ask for the unwritten
       second word.
     - minor
     - No change. After the link returns, the reader asks only for the words
       that the link's byte count covers.
     - ``partial_last_word``, the block RAM collision and unknown-data checks
   * - G5
     - With the compare a cycle ahead, the queue-limit decision uses a free
       count up to 5 cycles old and Q up to one cycle old, while the
       specification gave 4 cycles and an exact Q, so boundary cases could
       not be judged from it.
     - minor
     - The specification gives both ages (*Egress queues*).
     - egress unit testbench, ``queue_limit`` judged on the Q the port saw
       and free counts 1 to 5 cycles old
   * - G6
     - The plan gives each writer a spare chunk, which a port whose receive
       clock stops would keep for as long as the clock is gone.
     - minor
     - No change. The writer takes chunks only inside a frame's reservation
       and holds none between frames, and the receive reset ends the open
       frame and returns its reservation.
     - ``clock_loss_midframe``, ``clock_loss_first_frame`` (no chunk leaked
       at the end of the case)
   * - G7
     - A frame that is complete when its copy starts fetches word 0 at once
       and word 1 only after its head link. With the link read and the data
       reads at their longest waits, word 1 reaches the TX FIFO a few ns after
       the transmit MAC needs it.
     - serious
     - A frame that is complete at its start fetches word 0 only once its
       head link has returned. Since bec627c the head link is asked as soon
       as the frame is taken from its queue, so it is usually back by the
       start.
     - egress unit testbench, ``bound`` (every read at its longest wait) and
       the head link scenarios
   * - G8
     - With the grade-7 waits (write 1 + 7, allocation 11, link write 1 + 8),
       a 65 to 95 byte frame behind a frame at the minimum gap reads its head
       link only when its copy starts and leaves 2028.7 ns after its first
       byte.
     - serious
     - The head link is asked in ``F_START``, before the copy starts. The
       derivation on bec627c gives at most 1908.7 ns at every length and IHL.
     - ``tb/unit/writer/latency_bound.sh`` with ``tools/latency_by_length.py
       --derive``; ``tb/unit/writer/latency_alignment.sh``
   * - G9
     - The underrun margin, with the link lag of the allocation wait of 11
       added to every other spread term, is 8.8 ns, under one core cycle.
     - serious for the plan
     - The margin is derived again with the writer's terms measured on the
       writer bench and the chunk-boundary link taken as a second path to the
       word, the later of the two counting: 66.6 ns on bec627c (specification,
       *Start threshold and underrun margin*). Rows G20 and G22 give what it
       still leaves out.
     - ``tb/unit/writer/latency_bound.sh``; egress unit testbench ``bound``
   * - G10
     - A frame behind a frame is admitted while the closing frame still holds
       its unused reservation, so one writer holds two reservations and the
       refusal bound (*Refusal at admission*) no longer holds.
     - serious
     - The closing frame gives back its unused reservation once it has all
       its chunks, and only then is the frame behind admitted.
     - writer unit testbench (``release``, ``allocation``), exhaustion
       testbench
   * - G11
     - A writer reuses a frame tag while an egress port still holds a frame
       of the earlier use, so the port takes the writer's progress for its
       own frame. It waits for the later frame's threshold, or starts at once
       and fetches word 0 before its head link and later words open. Under
       strict priority a low-class frame can wait without bound, so no tag
       width is enough.
     - minor
     - Each egress port records, for each writer, the class, queue pointer
       and tag of the newest frame of that writer it queued, with a live bit
       that clears once the writer's progress shows another frame or none.
       Only the recorded frame with its bit set can be held by its writer,
       and every other frame is complete (specification, *Scheduling and
       order*). A descriptor reaches its port at most three frames behind
       its writer and after the port's progress shows its frame, so the bit
       is never held for a later frame of the tag.
     - egress unit testbench ``tags`` (``word0_after_left``,
       ``open_while_held``, both classes, the later frame queued in the other
       class or dropped at the limit; planted ``record_never_cleared`` and
       ``record_place_ignored``), random scenarios without the former
       exemption
   * - G12
     - A writer closes a chunk, the chunk is freed and allocated again to the
       same writer while its first close is still in the writer's list of
       three passed chunks, so the list holds the chunk twice.
     - minor
     - A chunk that enters the list clears its older entry, so the list holds
       each chunk once. The older entry belongs to an earlier use whose
       reader returned its last read before the free, so no fetch on the
       store needs it.
     - store control testbench, ``passed_unique``, planted fault
       ``passed_kept``
   * - G13
     - The Murphi models predate the fetch request, the passed list and the
       captured writes, so the order of the chunk protocol as built is not
       model-checked.
     - serious for the plan
     - A third model of the fetch pipeline (``formal/fetch_pipeline.m``).
     - ``make model``, the fetch model with its planted faults, on the rule
       with the partial last word committed
   * - G14
     - When an egress port ends a frame, a fetch or link read of that frame
       could still be on the store and be answered to the next frame.
     - serious
     - The port leaves a chunk only when its link is known and its last fetch
       granted, and ends the frame only when no read is on its way.
     - store control testbench (requests at copy end), egress unit testbench
   * - G15
     - The drain rate is measured beside one live chain, not beside two.
     - minor
     - No change to the RTL. Measured beside two live chains at the store's
       latency: 2.87 cycles a chunk on seed 1 and at most 2.99 on seeds 1 to
       5, within the budget of 3 by 0.01 at worst, because both readers can
       wait on writers at once. The refusal bound still holds at that rate.
       Three or four live chains are not measured.
     - free-list testbench, ``drain_two_live`` (grant delay 2)
   * - G16
     - A captured request could be granted twice, once from the capture and
       once from the request still presented, and a word could be counted
       committed in a chunk before the pointer moved onto it.
     - serious
     - A decided request is masked from the capture stage until the reader
       drops it, and a commit is taken only for the writer's current chunk.
     - store control testbench (``one_grant``, ``commit_chunk``)
   * - G17
     - A receive reset or a clock loss that comes between the admission of
       the frame behind and the last link of the frame before must end both
       frames and leak neither a chunk nor a reservation.
     - serious
     - The abort ends the open frame with its status and gives back the whole
       reservation of the frame behind, which has no chunk yet.
     - writer unit testbench (abort in the early-admission window)
   * - G18
     - The changes together had not been routed on grade 7.
     - serious
     - Routed on bec627c: every clock met on all four seeds of grade 7
       (``runs/pnr``).
     - ``make pnr-seeds SPEED=7``
   * - G19
     - The specification gave waits of the separate changes that disagree
       with one another (write 7 against 1 + 7, link 8 against 1 + 8).
     - minor
     - *Arbitration and waits* gives the waits as built, and the latency and
       margin sections use them.
     - none (documentation)
   * - G20
     - A frame copied on the threshold whose last word is partial (127 bytes,
       say) fetches that word open. The store answers ``fetch_closed``,
       because a partial word is never committed, and the reader waits for
       the last link and fetches again. With short waits at the start and
       the longest waits at the end, the word reaches the TX FIFO 9.6 ns
       late, 32.8 ns with the crossing and clock terms, and a good frame
       leaves with an inverted FCS. Every length whose last word holds 29 to
       31 bytes is exposed.
     - serious
     - The partial last word is committed in the cycle of its RAM write with
       its byte count in the pointer table. The store grants its open fetch
       and returns the count with the data, the egress port writes exactly
       those bytes, and only the frame status waits for the last link
       (specification, *Buffer*).
     - store control testbench (``partial_bytes``, ``closed_full``), egress
       unit testbench (``partial``), writer unit testbench
       (``partial_bytes``), G20 schedule bench (``tb/unit/g20_schedule``),
       ``make model`` (fetch model, planted ``PARTIAL_UNCOMMITTED``)
   * - G21
     - Read literally, "the skid had room in the cycle before" means a skid
       count one cycle older than its register. With that count the output
       register moves into a full skid after a three-cycle stall and an
       entry is lost.
     - minor (documentation)
     - The RTL uses the skid count register, which holds the count before the
       current cycle's take. The unit description says so.
     - MAC unit testbench, every cyclic ready pattern of 1 to 4 cycles on the
       FIFO; ``tools/comb_paths.py`` on the synthesized FIFO
   * - G22
     - The chunk-boundary link term of the margin used the old waits (23
       cycles). With allocation 11, link write 1 + 8, the snapshot age and the
       store's decision the link is ready 39 cycles after the chunk starts,
       and adding terms gives a negative margin.
     - serious for the plan
     - The margin takes the later of the commit path and the link path, and
       is derived again with every path to the TX FIFO (commit, chunk-boundary
       link, partial last word committed with its count, frame status from
       the last link) for every history of the ingress. A frame whose first
       words meet the shortest waits behind a frame or a train that met the
       longest is run as the mixed pattern, 85.6 ns at least. The margin is
       66.5 ns on fad14f7 (specification, *Start threshold and underrun
       margin*), resting on the rule that the partial last word is committed
       with its count.
     - ``tb/unit/writer/latency_bound.sh`` with ``tools/latency_by_length.py
       --margin``
   * - G23
     - No latency bound is derived for a frame behind two or more frames. At
       the longest waits the writer falls behind a train of 65-byte frames,
       2022.3 ns out behind two.
     - serious
     - Open in release 2.1 (285aea5). After it, on the commits that follow:
       the round robins guarantee a frame of a train nothing better than the
       longest wait on every request, so the writer must take less time for
       a frame than the wire at those waits. It took 66.0 cycles against
       53.1, because the next frame started only after the last link of the
       frame before and then gathered its first word. The writer now gathers
       the next frame's first word from the close of the frame before and
       gives its ``start_valid`` once its head chunk is held and the last
       word before it is in the RAM. The store keeps the closing chunk beside
       the new head chunk until its last link: link reads of it are held, it
       enters the passed list at the start with its committed words, and the
       progress shows the closing frame until the link. The engine takes the
       head chunk with the last header entry. A 65-byte frame of a train then
       takes 51.0 cycles, and the derived bound behind trains of 2 to 16
       frames is 1705.6 ns, as behind one frame (specification, *Trains of
       frames*). The rules of rows G10, G16, G17, G26 and G27 hold as stated
       there (specification, *Buffer*).
     - ``tb/unit/writer/latency_trains.sh``; ``tb/unit/writer/latency_bound.sh``;
       store control testbench (``closing_link``, ``closing_fetch``, planted
       ``closing_unheld``, ``drain_closing_unheld``, ``closing_unpassed``);
       writer unit testbench (``closing``, ``start_first``, planted
       ``start_early``, ``abort_early``); exhaustion testbench; ``make
       model`` (fetch model, planted ``CLOSING_UNPASSED``)
   * - G24
     - The stage table of a frame behind a frame is cut off, so its figures
       cannot be checked.
     - minor
     - The table is given again from the derivation of bec627c.
     - none (documentation)
   * - G25
     - The latency tables were not derived again for the FIFO cycle and the
       early head link, and the head-link wait was stated as 8 + 3 cycles
       where the path from the chunk leaving the table is 18.
     - minor
     - Derived again on bec627c (specification, *First-byte latency*).
     - ``tools/latency_by_length.py --derive`` and its unit tests
   * - G26
     - A chunk must leave the pointer table only once its link is in the RAM.
       If a clock loss cleared the writer's entry before its abort's link
       write, a held head-link read would be granted and return the link of
       the chunk's previous use.
     - minor (unstated rule)
     - No change. The pointer entry is cleared only by the move in the cycle
       of the link RAM write (the frame's last link, also at an abort), by a
       new start or by the core reset, and an egress port never leaves a frame
       with a link read on its way.
     - store control testbench (``move_ignored``), fetch pipeline model
   * - G27
     - The head word is fetched without its link while the writer holds the
       frame. If the writer is three or more chunks ahead, the head chunk is
       neither current nor in the passed list, and the store's answer to an
       open fetch would be undefined.
     - minor (documentation)
     - No change. Word 0 is never fetched open: it is full and committed when
       the copy starts, and the store grants a fetch that is not open without
       the compare.
     - egress unit testbench (``read_after_link``)
   * - K1
     - The last link of a chunk goes to the link arbiter and its last word to
       the write arbiter. If the link were written first, a reader could read
       the link and then the word before the word is in the RAM.
     - serious for the plan
     - No change. The writer asks for a chunk's link only when no word is on
       its way (``link_next_valid`` needs an empty word stage, and
       ``S_LAST_LINK`` is entered only when the last word write is done), so
       every word of a chunk is written before its link.
     - ``make model`` (fetch model: a link written only once every word of
       its chunk is committed)
   * - K2
     - The grant of the partial last word usually comes after the last link,
       from the passed list. An entry that kept only the committed words
       would return the word as full, and a 65-byte frame would leave with 31
       bytes too many.
     - serious
     - Every passed-list entry carries the byte count of its chunk's newest
       committed word, and a fetch found committed keeps the count of the
       record that found it until the grant.
     - store control testbench (``partial_bytes``), ``make model`` (planted
       ``PASSED_NO_COUNT``)
   * - K3
     - The plan gave no action for a byte count from the store that differs
       from the count in the last link.
     - minor
     - No change in the port beyond a check. Both counts come from the
       writer's one byte count register, so they cannot differ without a
       fault. The port writes the store's bytes and ends the frame with the
       link's status.
     - egress unit testbench (``partial_link``, planted ``partial_count``)
   * - K4
     - "``fetch_closed`` answers only a word past the end of the frame" does
       not hold for a reader more than three chunks behind its writer, whose
       open fetch of a committed word finds its chunk neither current nor
       passed.
     - minor
     - An egress reader fetches open only while its writer holds the frame
       and no word of the chunk two ahead is committed, so it is never more
       than two chunks behind (*Arbitration and waits*). A port that gets
       ``fetch_closed`` still waits for the link and fetches again.
     - store control testbench (``closed_full``), egress unit testbench
   * - K5
     - A chunk freed and taken again can be its writer's current chunk while
       its older use is still in the passed list with both words committed.
     - serious
     - The current record decides a fetch of the writer's current chunk,
       and a chunk entering the passed list clears its older entry, so a
       chunk is listed at most once.
     - store control testbench (``passed_unique``, planted ``passed_kept``),
       ``make model`` (planted ``PASSED_DUPLICATE``)
   * - K6
     - A port is stepped down to tap 0, or up to 127. The DELAYF raises
       ``CFLAG``, which masks ``MOVE``, and ignores every further step until
       ``LOADN``, while ``RX_DELAY`` goes on counting, so every later count
       of that port is wrong until the board reset. With the cell's step
       taken in the direction latched at the step before, every reversal
       also left the cell two taps away from the applied count.
     - serious
     - The cells are only stepped up. ``DIRECTION`` is tied low, every
       DELAYF loads ``DEL_VALUE`` 0, each port has its own ``LOADN``, a
       request below the applied count loads 0 and climbs, and a request of
       127 is held at 126 (interface note, *Receive delay*; I/O timing note,
       *DELAYF control*). The DELAYF model has the direction register and
       ``CFLAG`` masking.
     - ``tb/unit/host/run.sh``: ``rx_delay_clamp``, ``rx_delay_reversal``
       (down, up and down again on the model's taps), ``rx_delay_cflag``,
       ``rx_delay_loads``; planted faults ``clamp_missing`` and
       ``reverse_without_load`` caught; ``make -C tb primitives``
   * - K7
     - A board reset returned ``RX_DELAY`` to its reset count but left the
       cells where the host had moved them, so register and delay differed
       from then on.
     - serious
     - Fixed already by holding ``LOADN`` low through the board reset. Every
       cell now loads 0 taps there and the port climbs to the reset count,
       reading busy until it gets there.
     - ``tb/unit/host/run.sh``: ``rx_delay_board_reset`` (every line at 0
       taps during the reset and at the reset count after it),
       ``rx_delay_reset``; planted fault ``load_never_at_board_reset`` caught
   * - K8
     - A host write in the middle of a step could change ``DIRECTION``
       close to the ``MOVE`` edge that latches it, so the cell could take
       the step in either direction.
     - minor
     - Fixed by the up-only stepping of K6. ``DIRECTION`` is tied low and
       never changes, and a write only changes the target of the next step.
     - ``tb/unit/host/run.sh``: ``rx_delay_controls`` (``DIRECTION`` never
       leaves 0, ``MOVE`` high two cycles and low at least two, never high
       with ``LOADN`` low), ``rx_delay_retarget``; planted faults
       ``direction_down`` and ``move_one_cycle`` caught
   * - K9
     - In the window search a frame damaged by a step ends after the first
       counter read of the next tap and is charged to it, and a tap through
       which the partner sent no frames reads as clean.
     - minor
     - Fixed in the procedure. The first read comes at least 16 us after
       busy clears (one maximum frame time, 12.3 us, and the counter bank's
       scan round, 3.51 us), and a tap is clean only with at least 80 good
       frames, ``CNT_RX_FRAMES`` less the error counts, and no error count
       grown (interface note, *Finding the window on a board*).
     - none (procedure on a board)
   * - K10
     - The count found by the sweep holds only at the temperature and
       supply of the sweep. How much of the assumed insertion and tap
       spread moves in service is not known, and the drift was not
       budgeted.
     - serious for the plan
     - Not closed. With an assumed ±10 % change of the insertion and data
       delays, taken as unrelated, Δ drifts by 0.295 ns (grade 8) and
       0.342 ns (grade 7), and half of a clean range as wide as the
       budget's window covers it with 0.439 and 0.316 ns to spare. The
       procedure reports a clean range under 29 (grade 8) or 34 taps
       (grade 7). The figure is assumed and not shown, so the item stays
       open in the known issues (I/O timing note, *Drift after the sweep*).
     - none (derivation on assumed figures)
   * - K11
     - The service that each round robin guarantees over a window cannot
       bound a frame behind a train: the other ports at line rate can ask as
       often as the timed writer at every arbiter, and at the longest waits a
       65-byte frame takes the writer 66.0 cycles against 53.1 on the wire.
     - serious for the plan
     - Open in release 2.1, where the derivation confirms that no bound
       follows. Fixed after it by the change of row G23: the next frame's
       first word is gathered early and the store takes its start before
       the last link of the frame before, 1705.6 ns derived behind any
       train. That change has not been through a release run.
     - ``tb/unit/writer/latency_trains.sh`` (failed on
       ``derived_below_limit`` on release 2.1, passes after the change)
   * - K12
     - A data read waits up to 21 cycles, not 16, when first words of other
       ports are granted just before it, because every first-word grant
       moved the round-robin order past its port and put the waiting read
       back at the end. A frame of 152 to 159 bytes copied on the threshold
       then underran by 48 ns.
     - serious
     - Only a grant of the round-robin class moves the order of the data
       read arbiter (specification, *Arbitration and waits*).
     - G20 schedule bench (``rotate`` schedule, which fails on the arbiter of
       dfda037), read wait checks of every top-level case
   * - H1
     - A ping to a host route latches bank 0 at its lookup and goes to the
       host. Nothing lowers bank 0's in-flight count, so after a flip the host
       waits for zero for ever, and after 65,536 such frames the count wraps to
       zero while bank 0 is still in use. A raw inject that read a next-hop MAC
       would lower a count it never raised.
     - serious
     - A frame that latched a bank and leaves the engine without a descriptor
       (punted, dropped after its lookup, and so policed or turned away by a
       full punt path as well) takes one off the count when the drain or the
       punt path takes it. A raw descriptor carries no bank, reads no next-hop
       MAC and changes no count (specification, *Banks and the flip*).
     - A top-level case with pings, traceroute probes and no-route frames
       beside a table flip, in which the old bank's count reaches zero and the
       bank is reloaded, with an injected frame on every port during the flip.
       Passed in the release run of 602fe6a (``host_table_flip``).
   * - H2
     - A 4,000-byte inject fills 63 chunks while its egress queue counts 24, so
       the refusal bound at ``QUEUE_FRACTION`` 2 goes negative and the frame
       leaves as a giant with a good FCS. A 42-byte ARP reply leaves as a
       46-byte runt that the neighbour drops.
     - serious
     - The host writes 60 to 1518 bytes and pads a shorter frame itself. A
       descriptor outside that range is refused and counted in
       ``CNT_INJECT_REFUSED``, and the host writer admits exactly the frame's
       chunks, at most 24.
     - Injects of 59, 60, 1518 and 1519 bytes at the top level, passed in the
       release run of 602fe6a (``host_inject_lengths``). The refusal bound is derived again with the host path
       (specification, *Refusal at admission*), and it rules a refusal out for
       ``QUEUE_FRACTION`` 0 and 1 and no longer for 2.
   * - H3
     - 1518-byte pings at 300 frames/s need 1.18 s of SPI time each second. The
       ring stays full, the punt queue fills and ARP requests for the router
       are dropped, so neighbours lose the router and routed traffic stops.
       Frame-counting policers cannot prevent it, and every broadcast ARP on
       the segment is punted whatever its target.
     - serious
     - The IPv4 policers count bytes, and the sum of the rates is bounded by
       the ring's read rate over SPI with the window burst, 107.56 us for a
       64-byte frame and 1.97 ms for a 1518-byte frame (specification,
       *Policers*). Two punt queue places are kept for ARP, and ARP is punted
       only when its target address finds a host route.
     - A case with long pings above their policer and ARP requests for the
       router on every port, in which every ARP request within its policer
       reaches the host and ARP for other targets is dropped and counted.
       Passed in the release run of 602fe6a (``host_arp_policer``).
   * - H4
     - A punted ARP counts in its port's received frames but in no per-port
       outcome, and an injected frame counts in transmitted frames but not in
       forwarded. A global counter per reason can get eight events in one
       cycle.
     - minor
     - Punted, policed, punt full and withdrawn frames count per ingress port
       in numbers 9, 22, 27 and 31, injected and refused frames per egress port
       in 258 to 273, and both counter identities include them (specification,
       *Counter identities*).
     - The counter identities checked at the end of every case with punt and
       inject traffic. Passed in the release run of 602fe6a, in every host path case.
   * - H5
     - An ARP frame fails the version and checksum checks and is always
       dropped. An OSPF hello with TTL 1 matches both the link-local and the
       TTL reason, and a link-local frame fails the destination MAC check
       first.
     - minor
     - The order gives each reason its place, ARP after check 1 alone with its
       own length of 42 bytes, link-local multicast in place of checks 2 and 7
       and exempt from the TTL check, the TTL check behind the lookup for
       unicast frames once a reason that needs it is enabled, and no route
       whatever the TTL (specification, *Forwarding decision*).
     - Reference model unit tests of each reason against each earlier check,
       and a top-level case with every reason and every overlap above.
       Passed in the release run of 602fe6a (``make model-unit``, ``host_punt_reasons``).
   * - H6
     - While the host loads 1024 endpoints (27.5 ms of SPI) or is stopped, the
       punt queue holds 8 frames and up to 192 chunks, and forwarding depends
       on the management controller.
     - minor
     - A head that finds less ring room than 1522 bytes and a header line (97
       lines) goes to the drain and counts in ``CNT_PUNT_FULL``. The follower
       frees every chunk that it has read, so no punted frame holds chunks
       while the host does not read.
     - A case with the host not reading the ring under a punt flood, with no
       chunk held past the copy and the flow to an idle port unaffected.
       Passed in the release run of 602fe6a (``host_punt_flood``).
   * - H7
     - A PLL unlock during an inject burst refuses some of its words, the
       descriptor written after the rebuild is accepted, and the frame leaves
       with stale words and a good FCS. The management domain is reset only
       with the board, so a promise that a punted frame stays in the ring
       across a reset cannot hold.
     - minor
     - Every core reset sets bit 0 of ``HOST_PATH_STATUS``, and a descriptor
       written while it is set is refused and counted. The frame that stays in
       the ring is the one whose read the host cuts short itself
       (specification, *Host packet path in resets*).
     - A core reset and a PLL unlock in the middle of an inject burst and of a
       punt read, and the first access after each reset. Passed in the release run of 602fe6a
       (``host_core_reset``, ``host_pll_unlock``).
   * - H8
     - A burst read issues the read of word n + 1 before the host has clocked
       in word n. At the end of a frame it lands on the ring line that the
       follower writes in the same cycle, and the block RAM model returns
       unknowns.
     - minor
     - A window read of a word past the oldest visible frame, or with no frame
       visible, answers 0 without reading the ring, and the follower never
       writes a line of a visible frame (specification, *Punt ring*).
     - Burst reads that run past the last frame while a copy is writing, with
       the block RAM collision check of every case. Passed in the release run of 602fe6a
       (``host_burst_past_end``).
   * - P1
     - The drain's link read of a chain still arriving is held by the
       scoreboard and stays on reader place 8 in every cycle of the hold. If
       the drain always has priority there, a few 1518-byte frames dropped
       at the queue limit keep a drain request present in every cycle, the
       follower's first link read is never granted, its queue places stay
       taken and every later punt, ARP included, is turned away as punt full.
     - serious
     - Place 8 passes between the drain and the follower request by request.
       A request that has been on the place for 12 cycles without a grant
       gives way to one request of the other, and every grant and return
       goes to the owner of the granted request, so a waiting request loses
       at most 13 cycles to each turn of the other (specification, *Drain
       with the punt follower*).
     - Store unit bench, cases ``held_follower`` and ``held_drain`` (link
       reads held 64 cycles and more beside the other reader's waits) with
       planted faults of the turns and of the grant and return owner, passed
       in the release run of 602fe6a. No case runs a punt flood beside
       queue-limit drops, so that part is open.
   * - P2
     - Frames A and B fill 760 inject ring words. The host writes frame C of
       1518 bytes without reading ``INJECT_ROOM``, and its words past the room
       are discarded. A's copy ends during the 1.95 ms burst, the descriptor
       then finds room, and C leaves with 462 bytes of A and a good FCS. A
       burst cut short by a reset of the host leaves the same gap.
     - serious
     - Each window write of word 0 starts the frame's words again. A
       descriptor is refused unless the writes since then were words 0, 1, 2
       and on in order, up to at least ceil(L / 4) - 1, with none discarded
       and no descriptor or core reset between (specification, *Inject*).
     - Inject unit bench (gap, discarded word, reset in the middle of a
       burst, frame written again from word 0 after each), injects of 59,
       60, 1518 and 1519 bytes, ``tb_host_path`` with window writes of word
       380 before two accepted injects. Passed in the release run of 602fe6a.
   * - P3
     - The policer charges the IPv4 total length plus 18. A 64-byte echo
       request costs 46 tokens but takes five ring lines and about 116 us of
       SPI, and a 1518-byte frame that claims a total length of 20 costs 38
       tokens and takes 97 lines, so rates under the SPI read rate still fill
       the ring and the host link.
     - serious
     - The IPv4 reasons count ring bytes. A punt needs and is charged the
       largest record, 1552 bytes, at its head, and the unused part is given
       back when its copy ends, the whole charge when it is withdrawn or
       turned away for ring full. ARP still counts frames, and its share of
       the limit is taken at 1552 bytes a frame (specification, *Policers*).
     - Punt unit bench (policer model with refunds), ARP within its policer
       beside long pings over theirs. Passed in the release run of 602fe6a (``host_arp_policer``),
       with the bench's listed miss ``refund_charge_ahead``.
   * - P4
     - Five 1518-byte punts within a legal burst leave 27 free lines, below
       the 97 that a copy needs. For about 2 ms, until the host releases a
       frame, every ARP head meets a full ring, so the two ARP places of the
       punt queue protect nothing.
     - serious
     - A copy for any reason other than ARP starts only with 194 free lines,
       its own record and one kept for ARP. ARP needs 97 (specification,
       *Punt copy*).
     - Punt unit bench (copy start against the reserve by reason), ARP
       within its policer beside long pings. Passed in the release run of 602fe6a.
   * - P5
     - The judge requires every accepted inject on the wire, but the queue
       limit may drop one, and frames in the rings or the punt queue vanish
       at a core reset, so the required oversubscribed and reset cases fail
       on legal outcomes.
     - serious for the tests
     - The judge accepts a missing inject where the egress port's
       ``CNT_DROP_QUEUE_LIMIT`` counts it, and punts and injects in flight at
       a core reset. The driver sees an inject dropped at the queue limit
       only in that counter, which it shares with forwarded frames.
     - Judge cases, host path full-size cases with the queue limit and
       resets. Passed in the release run of 602fe6a (``host_inject_linerate``,
       ``host_core_reset``).
   * - P6
     - If the host writer admits its next frame while the previous
       descriptor waits at the crossbar, it holds 48 chunks, and the refusal
       floor at ``QUEUE_FRACTION`` 2 falls from 34 to 10 chunks.
     - minor
     - The host writer asks admission for the next frame only after the
       crossbar has taken the descriptor before (unit interfaces, *Inject
       path*).
     - Inject unit bench assertion (``one_frame``). Passed in the release run of 602fe6a.
   * - P7
     - ``HOST_PATH_STATUS`` bit 2, set on a refusal and cleared by a read, is
       cleared by a poll between a descriptor and its check, and a refusal of
       one descriptor followed by an accepted one reads as a refusal of the
       second, so the driver sends a frame twice.
     - minor
     - Bit 2 shows the result of the last descriptor written: set when it was
       refused, cleared when one is accepted, and not changed by a read.
     - Host unit bench. Passed in the release run of 602fe6a.
   * - P8
     - With only the local reason enabled, a unicast frame with TTL 1 to
       240.0.0.1 counts ``CNT_DROP_DEST``, and one before the tables are
       loaded ``CNT_DROP_NO_TABLE``, where the decision without a host path
       counts ``CNT_DROP_TTL``.
     - minor
     - A frame with TTL 0 or 1 that fails check 7 or 8 counts
       ``CNT_DROP_TTL`` whatever is enabled. Only the lookup result can turn
       such a frame into a punt (specification, *Forwarding decision*).
     - Engine unit bench, reference model unit tests. Passed in the release run of 602fe6a.
   * - P9
     - One bucket per reason is shared by all ports. A bridging loop on one
       port that repeats an ARP request for the router at line rate takes
       nearly every ARP token, and the neighbours on the other ports lose the
       router.
     - minor
     - Not fixed. Per-port buckets for ARP and link-local multicast would take
       about 500 flops, and the limit is listed among the known issues.
     - None.
   * - P10
     - The follower's data reads are said to make an egress reader's longest
       wait grow from 8 to 9 cycles and to take a ninth of the read port.
     - none
     - No change. The data read round robin already has nine places, of which
       the drain's was unused, and the wait of 8 cycles and the read
       bandwidth budget count all nine. The follower copies one frame at a
       time behind its writer, at most one port's line rate.
     - None.
   * - P11
     - With 8 places that include the frame being copied, the punt path holds
       192 chunks, and the refusal floor over any order at ``QUEUE_FRACTION``
       2 falls to 34 chunks, less than 24 plus the 23 that a handover of a
       reservation adds for one cycle. A refusal there is no longer ruled out.
     - minor
     - The punt queue has 7 places (``PUNT_PLACES``), 2 of them kept for ARP,
       so the punt path holds at most 168 chunks and the floor at 2 is 58
       (specification, *Refusal at admission*). Found by the derivation of
       the refusal floors, not by the review.
     - Punt unit bench (``queue_place``, ``frames_held``). Passed in the release run of 602fe6a.
   * - P12
     - The follower's request is on reader place 8 when the drain's turn
       ends, and a leftover grant of the drain in the second cycle of the
       follower's turn cancels two of the follower's captures. The follower
       is granted two cycles late, so a turn costs it 14 cycles, not the 13
       that *Drain with the punt follower* counts and the store bench checks
       (``SHARE_EXTRA``).
     - minor
     - None yet. The visibility bound of *Punt copy* is given with 14 cycles
       to a turn. Found by the derivation of that bound, in a simulation of
       the store and punt ring outside the committed benches, not by the
       review.
     - Open. No committed bench reproduces the case.

The plan of the host packet path decides more than its architecture did, and
rows P1 to P10 come from a review of those decisions, given only the
requirements and the changed plan. The decisions reviewed were these:

* The TTL check keeps its place as check 6, before the lookup, while the
  local, TTL and no-route reasons are all disabled, so that with every reason
  disabled the decision is the one without a host path.
* The punt follower reads a chunk's link before its words and reads the words
  closed, so that none of its reads waits on a word commit, and frees the
  chunk after both. It shares reader place 8 with the drain.
* A punt that finds the punt queue full goes to the drain and counts in
  ``CNT_PUNT_FULL``, the counter of a full ring.
* The ring holds a header line and ceil(L / 16) lines of 16 bytes for each
  frame, its first byte in the top bits of a line, and a copy starts only with
  97 free lines.
* The policers charge an IPv4 punt its total length plus 18.
* The host writer is admitted for exactly the chunks of its frame,
  ceil((L + 4) / 64), not for 24.

The fixes of rows P1 to P4 and P6 to P8 are in the specification and the
interface, which give each decision as it now stands.
