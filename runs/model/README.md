# Chunk protocol model runs

Command, from a clean checkout (Rumur v2025.02.02 from the Debian package, gcc, 15 hardware threads):

    make -f formal/model.mk model                       # or make model once the top Makefile includes it
    make -f formal/model.mk model MODEL_PLANT=MOVE_DELAY # planted fault, must fail

The target deletes `build/model/`, generates and compiles both verifiers (`-O2 -mcx16`), runs each under `timeout 300` and fails unless each log says `No error found`. Rumur's verifiers use every hardware thread, so the run times below scale with the machine.

## Results on the protocol as fixed

| Model | States | Rules fired | Run time | Result |
|---|---|---|---|---|
| chunk_protocol (messages) | 14,253,628 | 57,093,893 | 135 to 193 s | no error, no deadlock |
| scoreboard_pipeline (cycles) | 3,942,383 | 14,582,710 | 80 to 168 s | no error, no deadlock |

The whole target takes about 4 to 5.5 minutes with compilation. The range of run times is from separate runs on a shared machine.

```
chunk_protocol: exit 0, 175 s
	No error found.
	14253628 states, 57093893 rules fired in 175s.
scoreboard_pipeline: exit 0, 124 s
	No error found.
	3942383 states, 14582710 rules fired in 124s.
```

## Run after the second drain reader and the captured write request

On df835bc the drain holds up to two link requests on the store, one on
reader 8 and one on a second, link-only reader that shares reader 8's place in
the link round robin, and the store's write arbiter serves requests captured
a cycle earlier. The models were not changed, and we ran them again:

    taskset -c 11-12 make model MODEL_TIMEOUT=2400

The machine is shared, so the run was held to two cores, and the message
model then needs more than the 300 s limit. Both models pass with the state
counts of the run above:

```
chunk_protocol: exit 0, 363 s
	No error found.
	14253628 states, 57093893 rules fired in 363s.
scoreboard_pipeline: exit 0, 269 s
	No error found.
	3942383 states, 14582710 rules fired in 269s.
```

Neither model contains the new parts, and we judged that they need not:

- The second drain reader is a second copy of reader 8's link path. Its
  request is captured with the same pointer snapshot, compared against the
  same table and cleared by its own grant. The message model has one drain
  chain, and a second chain of another frame on the other reader is a second
  reader of a frame it alone holds. The store grants at most one of the two in
  a cycle, so the link port and the order of the returns are as before.
- The captured write request adds a cycle before the accept stage, where the
  pipeline model's writer only waits. Commits still come in the cycle of the
  RAM write, and the guard still compares each read with the word accepted in
  the cycle of its compare.

## Planted fault

`MODEL_PLANT=MOVE_DELAY` makes the pointer move one cycle after the link write, overriding any other update of the entry in that cycle. The message model passes as before, and the pipeline model fails at once, so the target exits non-zero:

```
chunk_protocol: exit 0, 128 s
	14253628 states, 57093893 rules fired in 127s.
scoreboard_pipeline: exit 1, 0 s
	Assertion failed: build/model/scoreboard_pipeline.m:432.7-135: commit to a pointer that does not name the chunk
	748 states, 1188 rules fired in 0s.
scoreboard_pipeline: FAIL (log in build/model/scoreboard_pipeline.log)
make: *** [formal/model.mk:18: model] Error 1
```

The verifiers search with many threads, so the states counted before an error vary from run to run (1,786 in an earlier run of the same fault), and the trace can shift by a cycle. The counterexample of this run:

| Cycle | Event |
|---|---|
| 0 | writer 1 is admitted and gives `start_valid` for chunk 0; the reader takes the head in cycle 1 |
| 2 | writer 0 gives `start_valid` for chunk 1 |
| 2 to 4 | writer 1 writes a partial last word into chunk 0 |
| 5 | writer 1 writes its last link; the pointer clear is delayed by one cycle |
| 6 | writer 1 gives `start_valid` for its next frame in chunk 2; the delayed clear lands in the same cycle and wipes the new pointer |
| 7 to 9 | writer 1 writes word 0 of chunk 2, and the commit finds no pointer naming chunk 2 |

A reader of that frame would get `read_closed` for the head and then be granted its stale link. Testbench scenario: back-to-back 64-byte frames from a port whose RX FIFO holds a backlog.

## Option runs

Each protocol option was flipped once, with the rest of the model as committed, to see which check catches it:

| Model, option | Check that failed | States | Steps |
|---|---|---|---|
| messages, `HIDE_PARTIAL` off | invariant: committed words are full words | 28 | 5 |
| same, invariant removed | assertion: read of a partial word as a full one | 904 | 16 |
| messages, `START_BEFORE_POINTER` on | assertion: drain read of an entry not written for the frame | 678 | 11 |
| messages, admission at free less reservations of 1 (invariant removed) | deadlock | 2,020,179 | 41 |
| pipeline, `HIDE_PARTIAL` off | invariant: committed words are the full words in the RAM | 232 | 4 |
| pipeline, `SQUASH_ON_GRANT` off | assertion: grant decided on an earlier request's compare | 253 | 10 |
| same, request check off | assertion: data read of a word not written for the frame | 1,260 | 11 |
| pipeline, `SNAPSHOT_MAY_BE_OLD` on | assertion: link read of an entry not written for the frame | 21,943 | 9 |
| pipeline, `WRITE_GUARD` off | none: passes with the same 3,942,383 states | | |

The option runs were made by editing a copy of the model in the build area (`sed` on the option line), not through the make target, except `MOVE_DELAY`. `MODEL_PLANT` flips any of these options by name.

## Cause and fix

The first run of the message model stopped on `ENTRY_START` reaching an engine that had not yet decided the frame before it. We made the engine hold `head_ready` low from an `ENTRY_END` until its decision is taken. The next full run explored 65 million states in five minutes without finishing, and a second attempt with the data tagged per word 50 million. We cut the model by tagging ownership per chunk instead of per word, reserving frame numbers only for live frames (three at most), folding the abort into the end-of-frame rules, and bounding arrivals to rounds of two frames per writer.

The `HIDE_PARTIAL` finding (a partial last word read as full by an open read) is a fault in the protocol as written, and the models pass only with the proposed `write_partial` fix. The scenarios and the other decisions are in the protocol models note.

## The fetch request

The egress ports now send their data reads on a fetch request of their own,
and the store judges an open fetch on its writer's pointer and on the last
three chunks that writer closed, keeping a fetch eligible once it has seen
its word committed (*Specification*, *Arbitration and waits*). Neither model
has the fetch request. The pipeline model still describes the read request,
whose decision the change leaves as it was and which the drain and the store
testbench use, but it no longer describes the egress ports' data reads.

The models were not run on this change. They would check nothing of it, and
the session that made it could use three cores, on which the message model
would pass the target's 300 s limit (it takes up to about 190 s on 15
threads). What the fetch decision rests on is checked instead by the store
testbench (`tb/unit/store_control`, fetch mode, with the planted fault
`passed_ignored` failing its `closed` check), the egress testbench and the
read-wait check of the top-level cases (`runs/sim`, *Read waits*). A pipeline
model with the passed chunks, the found bit and a reader that fetches open
only on the writer progress rule is the model this change still needs.

## Not checked

- Rumur's `liveness` property was tried and proved only about 800 states per second, so progress is checked by deadlock detection over bounded rounds. Livelock and arbiter starvation are not checked.
- The message model at three live frames and the pipeline model without aborts, engine or drain. The full list is in the protocol models note.
- The message model takes up to about 190 s on 15 threads. On a machine with fewer threads it may pass the 300 s limit, and the target then fails; raise `MODEL_TIMEOUT` only with a note in this record.

## Fetch pipeline model

The fetch model (`formal/fetch_pipeline.m`, commit c6cc28c on bec627c) is the
model that the section above asked for: the egress fetch beside its link
read, the passed lists, the found bit, the captured write and link requests
and the head link asked in `F_START`. The protocol models note describes it
in its section *Fetch model*. `make model` runs the three models and the
planted faults and fails on any error of a model and on any planted fault
without a counterexample. It first ran them side by side on one thread each
(below); they now run one after another, each on every hardware thread.

    make model

The closing lines of `make model` on 62fc3b9, one thread for each model
(Rumur v2025.02.02, gcc):

```
chunk_protocol: exit 124, 300 s
chunk_protocol: FAIL (log in build/model/chunk_protocol.log)
scoreboard_pipeline: exit 124, 301 s
scoreboard_pipeline: FAIL (log in build/model/scoreboard_pipeline.log)
fetch_pipeline: exit 0, 179 s
	No error found.
	2469661 states, 3076729 rules fired in 179s.
scoreboard_pipeline.MOVE_DELAY (planted): exit 1, 1 s
	Assertion failed: build/model/scoreboard_pipeline.MOVE_DELAY.m:432.7-135: commit to a pointer that does not name the chunk
fetch_pipeline.PASSED_SHORT (planted): exit 1, 4 s
	Assertion failed: build/model/fetch_pipeline.PASSED_SHORT.m:750.5-751.41: fetch_closed for a committed word
fetch_pipeline.COMPARE_LIVE_POINTER (planted): exit 1, 1 s
	Assertion failed: build/model/fetch_pipeline.COMPARE_LIVE_POINTER.m:750.5-751.41: fetch_closed for a committed word
fetch_pipeline.LINK_WHILE_CURRENT (planted): exit 1, 0 s
	Assertion failed: build/model/fetch_pipeline.LINK_WHILE_CURRENT.m:772.5-88: link read of an entry not written for the frame
fetch_pipeline.OLDEST_PASSED_FIRST (planted): exit 1, 23 s
	Assertion failed: build/model/fetch_pipeline.OLDEST_PASSED_FIRST.m:763.7-109: open fetch of a partial word
make: *** [formal/model.mk:26: model] Error 1
```

The whole target took about 7 minutes, 2 of them for Rumur and the compiler.
The two time-outs are the subject of the last section below.

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| fetch model as committed (1 thread, beside the others) | 2,469,661 | 3,076,729 | 179 to 201 s | no error, no deadlock |
| same, passed list of two chunks (1 thread) | 2,465,929 | 3,072,377 | 182 s | no error |
| same, head link asked in `F_CHAIN` as before bec627c (3 threads) | 2,513,196 | 3,115,954 | 58 s | no error |
| same, free writer timing, each word 8 cycles or more after the last (`FULL_SPEED` off, 3 threads) | 15,273,021 | 21,170,389 | 416 s | no error |
| free writer timing, one frame from each writer a round (3 threads) | 685,760 | 955,164 | 15 s | no error |
| same, descriptor also at the last link (3 threads, not kept) | 8,088,068 | 10,141,314 | 189 s | no error |

### Planted faults

| Option | Check that failed | States | Cycles | Time |
|---|---|---|---|---|
| `PASSED_SHORT` (one passed chunk) | `fetch_closed` for a committed word | 53,579 | 44 | 4 s |
| `COMPARE_LIVE_POINTER` | `fetch_closed` for a committed word | 19,770 | 36 | 1 s |
| `LINK_WHILE_CURRENT` | link read of an entry not written for the frame | 89 | 9 | 0 s |
| `OLDEST_PASSED_FIRST` | open fetch of a partial word | 378,093 | 61 | 25 s |
| `MOVE_DELAY` (pipeline model) | commit to a pointer that does not name the chunk | 7,819 | 9 | 1 s |

### Cause and fix of the size

The first complete version, with two frames from each writer, free writer
pacing and unbounded arbiter losses, was still growing at 23.8 million states
after 900 s on two threads. We cut it in steps, measuring each:

| Version | States | Time | Planted faults caught |
|---|---|---|---|
| two frames each, free timing | over 23.8 million | over 900 s, 2 threads | not run |
| writer 1 one frame, words every 8 cycles, unbounded losses | over 7.6 million | over 600 s, 1 thread | not run |
| same, one loss per request, threshold of three words | 5,050,514 | 112 s, 3 threads | 2 of 4 |
| same, threshold of one word | 8,088,068 | 189 s, 3 threads | 4 of 4 |
| same, descriptor only at the frame start (committed) | 2,469,661 | 201 s, 1 thread | 4 of 4 |

At the threshold of three words `COMPARE_LIVE_POINTER` and
`OLDEST_PASSED_FIRST` passed with the states of the correct model, because a
copy of a four-word frame never waited at its writer. This is finding F5 of
the note. The option runs were made on copies in the build area with `sed`
on the option lines, as before.

### No fault found

Every check of the fetch model passes on the RTL as built. A probe assertion
(not kept) showed that no state has the egress leave `F_START` with a complete
frame and its head link returned (2,469,661 states, no error), which is
finding F6. Neither is a fault of the RTL.

### Not checked

- Everything the note lists under *What the fetch model leaves out*: one
  egress port, one loss per request, fixed writer pacing, no drain, engine,
  abort or ECC, and the progress rule on the chunk two ahead, which never acts
  in two-chunk frames.
- Livelock and starvation, as in the other models.

### The three models side by side

On one thread each the two earlier models run past the five-minute limit,
so `make model` as committed fails on them although neither finds an error.
We ran them once more alone with a limit of 1800 s, two at a time:

| Model | States | One thread | `make model` (300 s) |
|---|---|---|---|
| chunk_protocol (messages) | 14,253,628 | 706 s | time-out |
| scoreboard_pipeline (cycles) | 3,942,383 | 538 s | time-out |
| fetch_pipeline | 2,469,661 | 201 s | passes |

```
chunk_protocol: no error, 14253628 states, 57093893 rules fired in 705s.
scoreboard_pipeline: no error, 3942383 states, 14582710 rules fired in 538s.
```

We did not raise `MODEL_TIMEOUT`. The message model has to come down to
about 40 % of its states and the pipeline model to about half, or the limit
be changed with a written reason, before `make model` passes on three
threads. Until then the target fails on both
time-outs and still reports every planted fault.

### One after another on every thread: dfda037

With one thread each the two earlier models ran past the limit, so
`formal/model.mk` now runs the models and the planted faults one at a time,
each verifier on every hardware thread (`--threads 0`). `make model` on
dfda037, while the release synthesis ran beside it, 4 min 50 s with
compilation, passed:

```
chunk_protocol: exit 0, 82 s
	No error found.
	14253628 states, 57093893 rules fired in 81s.
scoreboard_pipeline: exit 0, 58 s
	No error found.
	3942383 states, 14582710 rules fired in 58s.
fetch_pipeline: exit 0, 17 s
	No error found.
	2469661 states, 3076729 rules fired in 17s.
scoreboard_pipeline.MOVE_DELAY (planted): exit 1, 0 s
	Assertion failed: ...: commit to a pointer that does not name the chunk
fetch_pipeline.PASSED_SHORT (planted): exit 1, 1 s
	Assertion failed: ...: fetch_closed for a committed word
fetch_pipeline.COMPARE_LIVE_POINTER (planted): exit 1, 1 s
	Assertion failed: ...: fetch_closed for a committed word
fetch_pipeline.LINK_WHILE_CURRENT (planted): exit 1, 0 s
	Assertion failed: ...: link read of an entry not written for the frame
fetch_pipeline.OLDEST_PASSED_FIRST (planted): exit 1, 1 s
	Assertion failed: ...: fetch_closed for a committed word
```

The state counts are those of every earlier run. The run times depend on the
machine's threads and load; on a machine with fewer threads the message
model may need the whole five minutes.


## Fetch model with the partial word committed: afa3a58

The fetch model now follows the commit rule that replaces the uncommitted
partial word on the fetch path (design review row G20). A partial last word is
committed in the cycle of its RAM write with its byte count, the pointer table
and each passed entry carry the count of the chunk's last committed word, an
open fetch of that word is granted with the count of the record that found it,
and the reader checks its words and count against the last link. A chunk is
in a writer's passed list at most once. The protocol models note describes
the rule and the checks in its section *Fetch model*. The RTL does not have
the rule yet, so the model runs ahead of it.

The machine was shared, so the run was held to three threads and one model at
a time:

    make model MODEL_THREADS=3 MODEL_JOBS=1

It passed in 12 minutes with compilation:

```
chunk_protocol: exit 0, 269 s
	No error found.
	14253628 states, 57093893 rules fired in 269s.
scoreboard_pipeline: exit 0, 182 s
	No error found.
	3942383 states, 14582710 rules fired in 182s.
fetch_pipeline: exit 0, 100 s
	No error found.
	2235952 states, 2814648 rules fired in 100s.
scoreboard_pipeline.MOVE_DELAY (planted): exit 1, 1 s
	Assertion failed: ...: commit to a pointer that does not name the chunk
fetch_pipeline.PASSED_SHORT (planted): exit 1, 1 s
	Assertion failed: ...: fetch_closed for a committed word
fetch_pipeline.COMPARE_LIVE_POINTER (planted): exit 1, 3 s
	Assertion failed: ...: fetch_closed for a committed word
fetch_pipeline.LINK_WHILE_CURRENT (planted): exit 1, 1 s
	Assertion failed: ...: link read of an entry not written for the frame
fetch_pipeline.PASSED_NO_COUNT (planted): exit 1, 0 s
	Assertion failed: ...: data granted with a wrong byte count
fetch_pipeline.PARTIAL_UNCOMMITTED (planted): exit 1, 0 s
	Assertion failed: ...: fetch_closed for a committed word
fetch_pipeline.PASSED_DUPLICATE (planted): exit 1, 2 s
	invariant "a chunk in a passed list once" failed
```

| Run | States | Time, 3 threads | Result |
|---|---|---|---|
| fetch model before the change (dfda037, every thread) | 2,469,661 | 17 s (15 threads) | no error |
| fetch model with the partial commit | 2,235,952 | 100 s | no error |
| same, either byte count in every frame (`ANY_COUNT`) | 6,436,567 | 180 s | no error |
| same, two passed chunks (`PASSED_SHORT`, `SHORT_PASSED` = 2) | 2,232,936 | 71 s | no error |
| same, `PASSED_DUPLICATE` with the list invariant removed | 140,262 | 5 s | wrong byte count |

The option runs were made with `formal/run_model.sh` or on copies in the
build area with `sed` on the option lines, not through the target.

### Planted faults

All seven planted faults gave a counterexample:

| Option | Check that failed | States | Cycles |
|---|---|---|---|
| `PASSED_SHORT` | `fetch_closed` for a committed word | 15,002 | 44 |
| `COMPARE_LIVE_POINTER` | `fetch_closed` for a committed word | 52,795 | 36 |
| `LINK_WHILE_CURRENT` | link read of an entry not written for the frame | 89 | 9 |
| `PASSED_NO_COUNT` | data granted with a wrong byte count | 3,559 | 37 |
| `PARTIAL_UNCOMMITTED` | `fetch_closed` for a committed word | 877 | 28 |
| `PASSED_DUPLICATE` | invariant: a chunk in a passed list once | 73,418 | 69 |
| `MOVE_DELAY` (pipeline model) | commit to a pointer that does not name the chunk | 4,399 | 10 |

`PARTIAL_UNCOMMITTED` is the rule before the change, so the model now fails on
the refusal of G20. `OLDEST_PASSED_FIRST` left the list of plants: with every
chunk in the list once, the order in which the entries are searched makes no
difference. The new check that a link is written only once every word of its
chunk is committed was seen to fail on a copy of the model whose writer asks
its last link at the hand-over of the last word (202 states), and the copy was
not kept. Two more copies, not kept either, showed the other new checks
failing: a last link written with a full-word count fails the reader's check
against the last link (1,500 states), and a pointer that records every commit
as a full word fails the table invariant on committed words and count (193
states).

### Cause and fix of the size

With either byte count free in every frame the model grew from 2.2 to 6.4
million states and took 197 s on three threads (a01ca1d), too close to the limit on a
shared machine. The count now alternates from frame to frame, so that
successive frames of one writer, the only ones whose records a compare can
confuse, always differ. `ANY_COUNT` restores the free choice and passes in
180 s.

### Findings

The model found no fault in the rule. It had to settle three points that the
rule leaves open, findings F8 to F10 of the note:

- The byte count of a found fetch is held with the found bit, because the
  chunk may leave both records before the grant.
- A fetch that is not open has no record to give a count, so the reader takes
  that count from the last link. The store's count is used only for an open
  grant.
- With the older entry of a chunk left in the list, a one-hot select mixes two
  counts (140,262 states, 76 cycles), so the list rule has to hold exactly.

### Not checked

- The message model took 269 s of its 300 s on three threads, so on a
  busier machine the target may time out on it. The limit was not raised.
- The message and pipeline models keep the rule before the change
  (`HIDE_PARTIAL`) and were not changed.
- Free writer timing (`FULL_SPEED` off) and the descriptor at the last link
  were not run again on the new rule.
- A reader that stops asking at a partial count, the frame status in the last
  link, and the store's count for a fetch that is not open are not in the
  model. Everything else the note lists under *What the fetch model leaves
  out* still applies.

## make model with the host path model: ad70a05

`make model MODEL_THREADS=3` on ad70a05 (`formal/` as on 324a43d), on a
machine with other jobs running. Every model passes and every planted fault
gives a counterexample:

| Model or planted fault | Result | States | Time (s) |
|---|---|---|---|
| chunk_protocol | no error | 14,253,628 | 221 |
| scoreboard_pipeline | no error | 3,942,383 | 166 |
| fetch_pipeline | no error | 3,640,018 | 286 |
| host_path | no error | 10,855,901 | 141 |
| host_path `HOST_DESCRIPTOR_EARLY` | link read of an entry not written for the frame | 209 | 0 |
| host_path `FOLLOWER_DATA_FIRST` | follower read of a word not written for the frame | 198 | 0 |
| host_path `FOLLOWER_WAITS_FOR_RING` | deadlock | 3,289,779 | 40 |

The eight earlier planted faults gave their counterexamples as before. The
fetch model took 286 s of its 300 s limit on the loaded machine.
