# Place and route of the whole design

## First run: seed 1, speed grade 8

The first full run placed and routed the whole design once on grade 8 with the
real pin constraints, from an uncommitted working tree of 12:00 on the first
day, so it names no commit (the units as they stood
before the last changes to the egress port and the chunk store, and before the
two timing fixes below). It ran without `--timing-allow-fail` and so ended with
an error on the two failing clocks, after writing its reports.

    yosys -c flow/synth.tcl                                   # 494 s
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/synth/router_top.json \
      --lpf constraints/router.lpf --seed 1 --placer static \
      --report report.json --detailed-timing-report --write routed.json --textcfg router_top.config

Placement took 307 s and routing 3119 s. Routing was slow to converge, with
about 20,000 arcs still overused after 1900 s, in the band of logic between the
block RAM rows that holds the read data path and the egress ports.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 35,765 | 83,640 (42%) |
| TRELLIS_FF | 30,745 | 83,640 (36%) |
| DP16KD | 154 | 208 (74%) |
| MULT18X18D | 1 | 156 |
| TRELLIS_IO | 123 | 365 |
| Global clocks (DCCA) | 11 | 56 |

| Clock | Target | Achieved | Result |
|---|---|---|---|
| core_clk | 78.125 MHz | 74.19 MHz | fail, 0.68 ns short |
| tx_clk | 125 MHz | 99.99 MHz | fail, 2.00 ns short |
| rgmii_rxc[0..7] | 125 MHz | 153.3 to 192.1 MHz | pass |
| clk_25m | 25 MHz | 151.5 MHz | pass |

The core path ran from one engine's output stage through the free list's
sixteen-way drop arbiter into another engine's output stage, 13.48 ns with
11.28 ns of it routing:

```
Source core.g_port[1].engine.output_full_TRELLIS_FF_Q.Q
Net core.g_port[1].engine.output_forward_LUT4_A_C[1] (68,40) -> (88,56)    2.01
Net core.free_chunks.queue_push (86,59) -> (86,59)
Net core.g_port[3].engine.output_forward_LUT4_A_C[3] (86,59) -> (57,79)    2.64
Sink core.g_port[3].engine.output_reason_TRELLIS_FF_Q_3.CE              13.48
```

The transmit path started at the one transmit reset flop and crossed the
device to a MAC on the far side, 5.36 ns of its 10.00 ns in that one net:

```
Source clocks.tx_reset_TRELLIS_FF_Q.Q
Net tx_reset (87,20) -> (20,77)                                            5.36
Sink core.g_port[3].tx_mac.state_TRELLIS_FF_Q_2.LSR                      10.00
```

Fixes made after this run: each drop source of the free
list has a holding slot, so `drop_ready` no longer depends on the other
sources, and each port takes its own kept copy of the transmit reset. Hold was
not reported separately by this nextpnr version and was not checked.


## Second run: RTL of e5a25d0, seed 1

The same flow on the RTL of e5a25d0 (both fixes above in, no floorplan), seed 1,
from a clean clone. Router1 took 2853 s. core_clk reached 66.36 MHz and tx_clk
125.87 MHz; every other clock passed and no hold violation was listed. The
worst core path began at the single core reset flop:

```
Source clocks.core_reset_TRELLIS_FF_Q.Q
Net core_reset (51,17) -> (91,64)                                          4.19
Sink core.g_port[0].egress.drop_waiting_LUT4_B.D            (egress in_ready)
...  crossbar ready into engine 1, its output_full and output_load logic
Net core.g_port[1].engine.output_full_LUT4_C_Z[3] (90,65) -> (45,51)       2.54
Net core.g_port[1].engine.output_full_LUT4_B_Z[1] (45,51) -> (75,45)       2.05
Sink core.g_port[1].engine.output_reason_TRELLIS_FF_Q_3.CE                15.07
```

Reading the placement estimate of the same netlist path by path gave the
other groups that the fixes of the third run address: the 4.2 ns clock-to-output
of the buffer blocks into the row multiplexer, the writer's take decision
driving its 256 gather enables, and the TX FIFO room reaching the egress
read-request and move logic. The first router2 iterations (heat map) were
congested in the band around the block RAM row at Y 22.

## Third run: 4a26271, four seeds

Changes since the second run, each against a path or congestion seen there:
block RAM output registers on the 96 buffer blocks, one kept copy of the core
reset per unit, the engine's output register loaded only when empty, the
egress slot count from flops, a one-cycle stage in front of the writer's
gather lanes, the queue limit without a multiplier, and the floorplan
(`flow/floorplan.py`: the 96 buffer blocks in the two lower block RAM rows).

    make synth && make pnr SEED=n        # n = 1..4 side by side, 22 to 25 min each

| Seed | core_clk (78.125) | tx_clk (125) | rx clocks (125), lowest | clk_25m (25) | Hold | Router1 |
|---|---|---|---|---|---|---|
| 1 | 83.05 | 129.03 | 164.77 | 127.83 | none | 904 s |
| 2 | 84.55 | 122.19 FAIL | 163.16 | 113.80 | none | 759 s |
| 3 | 78.91 | 121.82 FAIL | 153.40 | 132.57 | none | 998 s |
| 4 | 85.62 | 124.86 FAIL | 144.59 | 128.67 | none | 839 s |

core_clk met on every seed. The tx_clk misses were eleven LUT levels inside one
transmit MAC, from the state through the lookahead decode into the
event_outcome enable, all within four tiles:

```
Source core.g_port[4].tx_mac.state_TRELLIS_FF_Q_1.Q                        0.40
  ... 11 LUT levels, 0.18 ns each, routes of 0.16 to 0.87 ns
Sink core.g_port[4].tx_mac.event_outcome (CE)                              8.18
```

Utilisation (seed 1): 36,149 TRELLIS_COMB of 83,640, 31,724 TRELLIS_FF, 154
DP16KD of 208, no MULT18X18D, 123 TRELLIS_IO, 88 IOLOGIC, 11 DCCA.

## Fourth run: 6826377, four seeds

Changes since the third run: a register slice on each head stream between
writer and engine, the egress output register loaded only when empty, and two
transmit reset copies per port (FIFO read side and MAC).

| Seed | core_clk (78.125) | tx_clk (125) | Hold |
|---|---|---|---|
| 1 | 81.55 | 129.68 | none |
| 2 | 75.53 FAIL | 133.30 | none |
| 3 | 76.16 FAIL | 128.67 | none |
| 4 | 81.67 | 136.43 | none |

Every receive clock and clk_25m passed on every seed. `tools/timing_summary.py`
judged the run a pass: seed 1 and seed 4 meet every clock and no seed lists a
hold violation. Both core misses ran from one writer's `link_valid` through
the shared link arbiter into another writer's `link_ready` and on across that
writer:

```
Source core.g_port[4].writer.next_valid_TRELLIS_FF_Q.Q
Net core.g_port[4].writer.next_valid (95,35) -> (69,56)                    2.44
  ... link arbiter, grant[6]
Net core.store.links.grant[6] (39,57) -> (56,61)                           1.53
  ... writer 6, three nets of 1.19 to 1.63 ns
Sink core.g_port[6].writer.event_pulse_TRELLIS_FF_Q_16.LSR                13.24
```

The link arbiter now works on requests captured a cycle earlier (28bd71e).

## Fifth run: 28bd71e, four seeds

Changes since the fourth run: link writes arbitrated on captured requests, and
the transmit MAC's event word and preamble count written without enables.

| Seed | core_clk (78.125) | tx_clk (125) | Hold |
|---|---|---|---|
| 1 | 79.45 | 123.67 FAIL | none |
| 2 | 82.68 | 138.20 | none |
| 3 | 80.48 | 137.49 | none |
| 4 | 79.23 | 131.94 | none |

core_clk met on every seed; tx_clk missed on seed 1 on a ten-level path inside
one transmit MAC, from its state through the lookahead decode into `held`.

## Release run: c168a2f, four seeds

Run by `make release` on a clean clone (`runs/release`); the seeds were routed
side by side in 2307 s, with the simulations on the other cores.

| Seed | core_clk (78.125) | tx_clk (125) | rx clocks, lowest | clk_25m | Hold | Router1 |
|---|---|---|---|---|---|---|
| 1 | 77.27 FAIL | 146.03 | 174.49 (seed 1) | 127.65 | none | 1019 s |
| 2 | 76.32 FAIL | 116.24 FAIL | | 114.26 | none | 792 s |
| 3 | 75.60 FAIL | 119.15 FAIL | | 122.00 | none | 901 s |
| 4 | 77.26 FAIL | 133.69 | | 128.01 | none | 1004 s |

`tools/timing_summary.py` failed the run: no seed met every clock. Every
receive clock passed on every seed. The netlist differs from the fifth run
only by the removal of `CNT_DROP_QUEUE_FULL`, which moved the placement enough
to lose the 1 to 4% of margin that core_clk had. All four core misses end at
the engines' `bank_release` reset, through an egress port's ready and the
crossbar:

```
Source core.g_port[5].transmit_reset_copy_TRELLIS_FF_Q.Q
Net core.g_port[5].transmit_reset_copy (80,57) -> (80,81)                 1.72
Sink core.g_port[5].egress.drop_waiting_LUT4_B (in_ready)
  ... crossbar ready, engine handshake
Sink core.g_port[1].engine.bank_release_TRELLIS_FF_Q_1.LSR               12.94
```

The tx misses (seeds 2 and 3) end at the transmit MAC's state register, ten
LUT levels from its state through the lookahead decode. `make crossings` on
seed 1 matched 662 crossing paths, none unlisted, and bounded all 27 list
rows; `make bitstream` packed seed 1. Both ran on a route that misses core_clk.


## Sixth run: 8fec71e, four seeds, closed

The engine now pulses its counter and bank release a cycle after the
handshake, so the crossbar's ready reaches only `output_full` in its own
cycle. Run from a clean clone of 8fec71e:

    make synth && make pnr-seeds       # four seeds side by side, 14 to 16 min of routing each
    make crossings && make bitstream

| Seed | core_clk (78.125) | tx_clk (125) | rx clocks (125), lowest | clk_25m (25) | Hold | Router1 |
|---|---|---|---|---|---|---|
| 1 | 79.88 | 136.95 | 188.64 (rx0) | 129.40 | none | 953 s |
| 2 | 82.71 | 135.30 | pass | 115.31 | none | 853 s |
| 3 | 83.14 | 131.63 | pass | 131.87 | none | 977 s |
| 4 | 84.70 | 121.46 FAIL | pass | 129.40 | none | 905 s |

`tools/timing_summary.py`: "pass: committed seed seed1 meets every clock, and
so does at least one other seed; no seed has a hold violation". Seeds 1, 2 and
3 meet every clock; seed 4 misses tx_clk by 0.23 ns inside one transmit MAC,
as before. The core slack is 0.28 to 0.99 ns.

`make crossings` on seed 1 matched 662 crossing paths, none unlisted, and
bounded all 27 list rows. Its hold bound at the assumed 0.30 ns of skew:

```
hold at zero clock skew            paths margin ns  skew ns  result
input DDR to fabric                  112     0.600    0.300  pass
fabric to output DDR                 120     0.600    0.300  pass
out of a synchronizer flop           745     0.359    0.300  pass
any other                          74369     0.359    0.300  report
```

`make bitstream` packed seed 1. The RTL of every later commit up to the one
that adds this record is that of 8fec71e; the later commits change only the
testbench, the documents and the make targets.


## Seventh run: 245ae29, four seeds

This commit changes the transmit MAC alone: a reset in the preamble now drops
TX_CTL at once instead of sending four FCS bytes. Because small netlist
changes have moved seeds from pass to fail before, the four seeds were routed
again from a clean clone of 245ae29 with `make pnr-seeds`.

| Seed | core_clk (78.125) | tx_clk (125) | rx clocks (125), lowest | clk_25m (25) | Hold | Router1 |
|---|---|---|---|---|---|---|
| 1 | 80.25 | 134.41 | 156.81 (rx3) | 121.95 | none | 726 s |
| 2 | 81.42 | 137.95 | 147.82 (rx7) | 127.37 | none | 690 s |
| 3 | 81.25 | 129.82 | 154.92 (rx7) | 112.92 | none | 831 s |
| 4 | 83.33 | 132.47 | 151.22 (rx1) | 123.84 | none | 748 s |

All four seeds meet every clock, seed 4 for the first time. The core slack is
0.34 to 0.80 ns and the tx slack 0.30 to 0.75 ns, still thin.

## Release 1.0 run: 19057d3, four seeds

The release commit adds the removal of two counters (numbers 9 and 27 no
longer counted, their event wiring gone) to the transmit MAC change of the
seventh run. Its four seeds were routed by `make release` on a clean clone
(`runs/release`), side by side with the simulations.

| Seed | core_clk (78.125) | tx_clk (125) | rx clocks (125), lowest | clk_25m (25) | Hold | Router1 |
|---|---|---|---|---|---|---|
| 1 | 81.03 | 139.10 | 135.76 (rx0) | 132.94 | none | 775 s |
| 2 | 82.13 | 140.61 | 157.83 (rx5) | 118.78 | none | 770 s |
| 3 | 82.62 | 138.27 | 146.97 (rx5) | 139.47 | none | 715 s |
| 4 | 83.69 | 145.48 | 157.38 (rx1) | 116.14 | none | 876 s |

`tools/timing_summary.py`: "pass: committed seed seed1 meets every clock, and
so does at least one other seed; no seed has a hold violation". All four seeds
meet every clock. The core slack is 0.46 to 0.85 ns and the tx slack 0.77 to
1.13 ns.

`make crossings` on seed 1 matched 662 crossing paths, none unlisted, with
0 of 27 list rows failing. The hold bound at the assumed 0.30 ns of skew:

```
hold at zero clock skew            paths margin ns  skew ns  result
input DDR to fabric                  112     0.600    0.300  pass
fabric to output DDR                 120     0.600    0.300  pass
out of a synchronizer flop           745     0.359    0.300  pass
any other                          73618     0.359    0.300  report
```

`make bitstream` packed seed 1; the bitstream is not committed.

![placement](placement_19057d3_seed1.png)

The picture shows seed 1 of this run, one colour per unit, with the floorplan
region of the buffer blocks outlined.

## First look at grade 7

To see how far grade 7 is, the synthesized netlists of the seventh run
(245ae29) and of the release (19057d3) were placed and routed with
`--speed 7`, otherwise with the commands of `make pnr`. Grade 7 has not been
worked on.

| Netlist | Seed | core_clk (78.125) | tx_clk (125) | rx clocks (125), lowest | clk_25m (25) | Router1 |
|---|---|---|---|---|---|---|
| 245ae29 | 1 | 71.65 FAIL | 114.21 FAIL | 131.25 | 114.25 | 816 s |
| 245ae29 | 2 | 69.60 FAIL | 118.79 FAIL | 136.18 | 108.83 | 731 s |
| 19057d3 | 1 | 69.60 FAIL | 118.48 FAIL | 135.87 | 100.15 | 953 s |
| 19057d3 | 2 | 71.44 FAIL | 118.58 FAIL | 135.14 | 105.55 | 834 s |
| 19057d3 | 3 | 72.25 FAIL | 125.16 | 126.01 | 96.96 | 757 s |

On all five routes the core path runs from an egress port's `free_valid`
through the free list's count of pending frees into an egress port's
`queued_chunks`, 13.8 to 14.4 ns with 9.3 to 10.4 ns of routing. The tx paths
end on the set or reset input of the transmit MAC's state register, from the
MAC's `held` count or from the transmit reset copy, 8.0 to 8.8 ns with 5.3
to 6.1 ns of routing. Grade 7 needs 8 to 12 % more on core_clk and up to 9 %
on tx_clk.

## Grade-7 flow: seed 1 on 7addd21

The flow now takes the speed grade (`SPEED=7`), with a netlist, routes and
hold case of its own per grade, and the crossing report judges every
same-clock hold margin against the clock skew of the route's grade. To
exercise it, seed 1 was routed on grade 7 in a fresh clone whose synthesis
inputs were those of 7addd21 (58 taps on both grades, byte for byte the
release 1.0 netlist); the flow commits up to f865db8 landed during the run:

    make pnr SEED=1 SPEED=7          # synthesis 7 min, router1 1031 s, exit 1 on the missed clocks
    make crossings SPEED=7           # read the kept route, 31 s
    make io-paths SPEED=7
    make bitstream SPEED=7
    make hold-check SPEED=7 && make hold-check

| Clock | Target | Achieved | Result |
|---|---|---|---|
| core_clk | 78.125 MHz | 69.60 MHz | FAIL, 1.568 ns short |
| tx_clk | 125 MHz | 118.48 MHz | FAIL, 0.440 ns short |
| rgmii_rxc[0..7] | 125 MHz | 135.87 to 160.05 MHz | pass |
| clk_25m | 25 MHz | 100.15 MHz | pass |

These are the figures of the earlier grade-7 route of 19057d3 on seed 1, and
the SDF is identical to it, so nextpnr is deterministic here. The misses are
expected until the RTL is re-timed for grade 7. `tools/timing_summary.py` on
the seed read its hold report to the end and found no hold violation. The
route kept its outputs with the exit status of nextpnr (`stage.sh --verdict`),
so `make crossings`, `make io-paths` and `make bitstream` read it without
routing again, and ecppack packed it.

The crossing report on that route: 662 crossing paths, none unlisted, 0 of
27 list rows failing, the largest Gray skew 0.744 ns against 7.999 ns, and
the reset releases within the grade-7 bound of 7.643 ns (LSR setup 0.356 ns).
Its hold part, against 0.35 ns of skew:

```
speed grade 7
hold at zero clock skew            paths failing margin ns  skew ns  result  worst into
input DDR to fabric                   72       0     1.149    0.350  pass    core.g_port[0].rx_mac.data_byte_TRELLIS_FF_Q_2.M (rx0)
fabric to output DDR                  80       0     1.112    0.350  pass    rgmii_txd[2]$tr_io$IOL.TXDATA0 (tx)
out of a synchronizer flop           745       0     0.394    0.350  pass    clocks.tx_sync.stages_TRELLIS_FF_Q.M (tx)
any other                          73618       0     0.394    0.350  pass    core.counters.g_counter[107].g_event.lfsr_TRELLIS_FF_Q_3.M (core)
45 register inputs fed from pins are left to the I/O budgets
```

With the grade-7 skew raised to 0.40 ns in a copy of the clock list, the
same route failed: 158 synchronizer paths and 1149 other paths under the
skew, status 1. Release seed 1 of grade 8, read again with the new report,
keeps the margins below; the DDR rows of the release record (0.600 ns) were
nextpnr's fixed 0.5 ns model of the DELAYG output inside each IDDRX1F cell,
which the report now leaves to the I/O budget.

| Class | Grade 8, release seed 1 | Grade 7, seed 1 |
|---|---|---|
| input DDR to fabric | 0.976 ns | 1.149 ns |
| fabric to output DDR | 1.048 ns | 1.112 ns |
| out of a synchronizer flop | 0.359 ns | 0.394 ns |
| any other | 0.359 ns | 0.394 ns |
| skew of the grade | 0.300 ns | 0.350 ns |

`make hold-check` made nextpnr report a hold violation on both grades,
-4.68 ns on grade 8 and -5.34 ns on grade 7, and failed on grade 7 with the
clock buffer moved next to the flops.

The placement picture of this run was replaced by that of release 2.1 below.

The picture, drawn by `tools/placement_picture.py` in `make crossings
SPEED=7`, shows the grade-7 route with the buffer region of
`flow/floorplan.py`, which serves both grades unchanged.

Not run: the other three grade-7 seeds, `make pnr-seeds SPEED=7`, and any
route of the grade-7 netlist with 67 taps, which differs from this one only
in the DELAYG setting.

## Grade 7 closed: bec627c, four seeds

The routes of 4e65849 on grade 7 reached core_clk 63.60 to 80.55 MHz and
tx_clk 115.23 to 138.41 MHz on seeds 1 to 3. On every seed the core path ran
from an RX FIFO block's output register through the writer's take decision
back to the same block's read enable (CEB), 9.6 to 12.9 ns of routing, and
the tx path from the TX FIFO's pointer synchronizer through the empty compare
into CEB. Both paths crossed the distance between a block RAM and the fabric
twice in one cycle.

Commit bec627c takes both block enables of the FIFO from flops: a skid of two
fabric registers behind the block's output register, bypassed while empty,
and a registered test for entries (unit interfaces, *RX and TX FIFOs*;
`tools/comb_paths.py` finds no logic from `read_ready` or the synchronizer to
CEB or OCEB). The reader's ready now drives only the skid, beside the reader.
The same commit asks the head link before the copy starts, which changes no
timing path of note.

    make pnr-seeds SPEED=7      # clean clone of bec627c, 68 min with synthesis, beside other runs
    make crossings SPEED=7 SEED=1
    make io-paths SPEED=7 SEED=1

The machine ran about 20 processes on 15 cores during the routes, so the
router times are long.

| Seed | core_clk (78.125) | tx_clk (125) | rx clocks (125), lowest | clk_25m (25) | Hold | Router1 |
|---|---|---|---|---|---|---|
| 1 | 83.98 | 140.00 | 138.83 (rx1) | 101.87 | none | 3027 s |
| 2 | 79.35 | 134.55 | 140.92 (rx7) | 109.06 | none | 3027 s |
| 3 | 84.54 | 146.37 | 139.28 (rx2) | 113.55 | none | 2957 s |
| 4 | 85.36 | 139.90 | 137.31 (rx5) | 129.18 | none | 3073 s |

`tools/timing_summary.py`: "pass: committed seed seed1 meets every clock, and
so does at least one other seed; no seed has a hold violation". Every seed
meets every clock. The device holds 44,215 TRELLIS_COMB and 34,825
TRELLIS_FF cells and 154 DP16KD (seed 1).

Worst paths (source, sink, logic and routing):

```
seed1 core_clk: g_port[5].rx_fifo.u_ram.block.DOB16 -> g_port[5].rx_fifo.skid_entry[1]...CE   2.29 ns logic, 9.61 ns routing
seed2 core_clk: store.links.captured...Q -> g_port[5].writer.gather_any...LSR                2.48 ns logic, 10.12 ns routing
seed3 core_clk: g_port[4].rx_fifo.u_ram.block.DOB16 -> g_port[4].head_slice.spare_data...CE 2.29 ns logic, 9.54 ns routing
seed4 core_clk: g_port[7].receive_reset_copy...Q -> g_port[2].writer.reserve...DI            2.96 ns logic, 8.76 ns routing
seed1 tx_clk:   g_port[6].tx_mac.head_valid...Q -> g_port[6].tx_mac.held...DI                 2.12 ns logic, 5.02 ns routing
seed2 tx_clk:   g_port[7].tx_reset_mac...Q -> g_port[7].tx_mac.held...DI                      1.92 ns logic, 5.52 ns routing
```

The RX FIFO block to the reader's side is still the longest core path on two
seeds, now one crossing of the distance in a cycle. Seed 2 keeps only 0.197 ns
of core slack, on a path from the link table's captured requests into a
writer, 10.1 ns of routing between the store and a writer on the far side.

`make crossings SPEED=7` on seed 1 matched 662 crossing paths, none
unlisted, 0 of 27 rows failing. Hold against the assumed grade-7 skew:

```
hold at zero clock skew            paths failing margin ns  skew ns  result
input DDR to fabric                   72       0     0.958    0.350  pass
fabric to output DDR                  80       0     0.983    0.350  pass
out of a synchronizer flop           745       0     0.394    0.350  pass
any other                          74091       0     0.394    0.350  pass
```

`make io-paths SPEED=7` on seed 1 found all 13 SPI and MDIO pin paths.

![placement](placement_bec627c_grade7_seed1.png)

Seed 1, one colour per unit, with the buffer blocks' region outlined. No other
floorplan constraint was needed. Not run on these routes: the bitstream and
the grade-8 seeds of the same commit (those came with the release run below).

## Release 2.0 run: dfda037, four seeds on each grade

`make release SPEED=7` on a clean clone of dfda037 (`runs/release`) routed
the four grade-7 seeds and, beside them, the four grade-8 seeds of the same
commit, eight nextpnr runs at once beside the simulations:

    make pnr-seeds SPEED=7      # 4511 s with the hold case
    make pnr-seeds SPEED=8      # 5112 s
    make crossings SPEED=7|8 SEED=1..4

The RTL of dfda037 is that of bec627c, and the grade-7 netlist and routes
came out the same: every clock figure below equals the run above.

Grade 7 (targets in MHz in the header):

| Seed | core_clk (78.125) | tx_clk (125) | rx clocks (125), lowest | clk_25m (25) | Hold | Same-clock hold margin | Router1 |
|---|---|---|---|---|---|---|---|
| 1 | 83.98 | 140.00 | 138.83 (rx1) | 101.87 | none | 0.394 ns | 2935 s |
| 2 | 79.35 | 134.55 | 140.92 (rx7) | 109.06 | none | 0.394 ns | 2893 s |
| 3 | 84.54 | 146.37 | 139.28 (rx2) | 113.55 | none | 0.394 ns | 2839 s |
| 4 | 85.36 | 139.90 | 137.31 (rx5) | 129.18 | none | 0.394 ns | 2846 s |

Grade 8:

| Seed | core_clk (78.125) | tx_clk (125) | rx clocks (125), lowest | clk_25m (25) | Hold | Same-clock hold margin | Router1 |
|---|---|---|---|---|---|---|---|
| 1 | 91.53 | 169.43 | 140.53 (rx6) | 120.47 | none | 0.359 ns | 2614 s |
| 2 | 91.15 | 159.74 | 153.02 (rx0) | 122.00 | none | 0.359 ns | 2577 s |
| 3 | 100.28 | 160.64 | 161.52 (rx3) | 121.20 | none | 0.317 ns | 2719 s |
| 4 | 100.40 | 146.80 | 159.46 (rx1) | 156.76 | none | 0.359 ns | 3644 s |

`tools/timing_summary.py` on each grade: "Committed seed seed1: meets every
clock. Other seeds meeting every clock: seed2, seed3, seed4." The same-clock
hold margin is the least of the crossing report's synchronizer and other rows,
judged against the assumed skew of 0.35 ns (grade 7) and 0.30 ns (grade 8);
every row passes on every seed, and the DDR rows keep 0.703 ns or more. On
grade 8 the core slack is now 1.83 to 2.84 ns and the tx slack 1.19 to
2.10 ns, against 0.46 to 0.85 and 0.77 to 1.13 ns in release 1.0.

Grade-8 worst paths:

```
seed1 core_clk: g_port[4].egress.frame_ended...Q -> g_port[4].egress.tx_entry...LSR          1.40 ns logic, 9.52 ns routing
seed4 core_clk: free_chunks.staged_free...Q -> g_port[2].writer.reserve...DI                2.19 ns logic, 7.76 ns routing
seed1 tx_clk:   g_port[1].tx_mac.sent...Q -> g_port[1].tx_mac.sent...DI                      2.17 ns logic, 3.73 ns routing
seed4 tx_clk:   g_port[4].tx_fifo.u_ram.block.DOB17 -> g_port[4].tx_mac.head_good...DI       1.26 ns logic, 5.55 ns routing
```

Crossings: 662 paths on every seed of both grades, none unlisted, 27 of 27
rows bounded. `make io-paths SPEED=7` and `make bitstream SPEED=7` ran on
grade-7 seed 1; the bitstream is not committed. The placement of grade-7
seed 1 is the picture of the run above, byte for byte.

## Release 2.1 run: 5d1b824, four seeds on each grade

`make release SPEED=7` on a clean clone of 5d1b824 (`runs/release`) routed the
four grade-7 seeds and the four grade-8 seeds of the same commit beside the
simulations, on a machine loaded well past its cores for the first hour:

    make pnr-seeds SPEED=7      # 6879 s with the hold case
    make pnr-seeds SPEED=8      # 7229 s
    make crossings SPEED=7|8 SEED=1..4

Grade 7 (targets in MHz in the header):

| Seed | core_clk (78.125) | tx_clk (125) | rx clocks (125), lowest | clk_25m (25) | Hold | Same-clock hold margin | Router1 |
|---|---|---|---|---|---|---|---|
| 1 | 80.07 | 135.15 | 135.69 (rx2) | 109.54 | none | 0.394 ns | 4387 s |
| 2 | 82.95 | **116.16** | 131.70 (rx1) | 118.13 | none | 0.394 ns | 4923 s |
| 3 | 79.01 | 129.74 | 145.52 (rx0) | 102.44 | none | 0.394 ns | 3570 s |
| 4 | 82.75 | 141.56 | 135.80 (rx3) | 107.10 | none | 0.363 ns | 3974 s |

Grade 8:

| Seed | core_clk (78.125) | tx_clk (125) | rx clocks (125), lowest | clk_25m (25) | Hold | Same-clock hold margin | Router1 |
|---|---|---|---|---|---|---|---|
| 1 | 88.83 | 148.65 | 158.68 (rx0) | 130.21 | none | 0.317 ns | 3563 s |
| 2 | 99.96 | 146.41 | 159.03 (rx5) | 120.63 | none | 0.359 ns | 5293 s |
| 3 | 92.70 | 140.06 | 144.78 (rx0) | 124.46 | none | 0.317 ns | 3790 s |
| 4 | 95.88 | 138.35 | 164.80 (rx3) | 118.04 | none | 0.359 ns | 4513 s |

`tools/timing_summary.py`, grade 7: "Committed seed seed1: meets every clock.
Other seeds meeting every clock: seed3, seed4." Grade 8: "Committed seed
seed1: meets every clock. Other seeds meeting every clock: seed2, seed3,
seed4." Grade-7 seed 2 misses tx_clk by 0.609 ns on the TX FIFO's block
output into the transmit MAC's start register (1.67 ns logic, 6.94 ns
routing); its core clock meets. The same-clock hold margins are the least of
the crossing report's synchronizer and other rows against the assumed skew of
0.35 ns (grade 7) and 0.30 ns (grade 8); every row passes on every seed, the
least 0.013 ns above the skew (grade-7 seed 4) and 0.017 ns (grade-8 seeds 1
and 3), and the DDR rows keep 0.696 ns or more.

The core slack on grade 7 is 0.143 to 0.744 ns (0.197 to 1.085 in release
2.0) and the tx slack on the seeds that meet 0.292 to 0.936 ns. Worst paths:

```
g7 seed1 core_clk: g_port[4].writer.stage_valid...Q -> g_port[4].writer.need_next...CE          1.71 ns logic, 10.78 ns routing
g7 seed3 core_clk: store.links.captured...Q -> g_port[3].writer.gather_full...LSR               2.48 ns logic, 10.18 ns routing
g7 seed1 tx_clk:   g_port[7].tx_reset_mac...Q -> g_port[7].tx_mac.held...DI                    1.92 ns logic, 5.48 ns routing
g7 seed2 tx_clk:   g_port[5].tx_fifo.u_ram.block.DOB17 -> g_port[5].tx_mac.head_start...DI     1.67 ns logic, 6.94 ns routing
g8 seed1 core_clk: g_port[4].writer.stage_valid...Q -> g_port[4].writer.chunk_wanted...CE      1.65 ns logic, 9.60 ns routing
```

The worst core paths end in the writers, on enable and reset inputs of
their word and chunk state, with most of the delay in routing.

Crossings: in the release run every seed failed its crossing report on one
row. The row of the new receive delay controls named its cells by the RTL
hierarchy, and in the routed netlist the DELAYF controls are the `rx_delay_*`
flops and the `rgmii_rx*` IOLOGIC cells, so the 80 paths came out unlisted and
the row listed but not found. Commit 285aea5 corrects only that row of
`flow/crossings.csv`. `make crossings SPEED=7|8 SEED=1..4` on 285aea5, in the
release clone, whose synthesis and route inputs are unchanged, so nothing was
routed again: 758 crossing paths on every seed of both grades, none unlisted,
30 of 30 rows bounded, the receive delay row at 6.947 ns against 39.896 ns.
`make io-paths SPEED=7` and `make bitstream SPEED=7` ran on grade-7 seed 1;
the bitstream is not committed.

The picture of this run's placement was replaced by that of the final
release 2.1 run (below), which looks the same at this scale.

## Train change after release 2.1: 95d3907

`make release SPEED=7` on a clean clone of 95d3907, 02:02 to 03:34 on an
otherwise idle machine: every part passed but `pnr-seeds` on grade 7, where
the committed seed misses one receive clock.

| Grade, seed | core_clk (78.125) | tx_clk (125) | rx clocks (125), lowest | clk_25m (25) | Hold |
|---|---|---|---|---|---|
| 7, 1 | 80.44 | 134.93 | **123.93 (rx7)** | 125.75 | none |
| 7, 2 | 81.06 | 141.34 | 126.44 (rx0) | 128.39 | none |
| 7, 3 | 80.99 | 130.75 | 128.67 (rx3) | 125.90 | none |
| 7, 4 | 84.93 | 132.14 | 129.28 (rx7) | 130.91 | none |
| 8, 1 | 93.80 | 145.16 | 155.45 (rx7) | 142.59 | none |
| 8, 2 | 92.41 | 153.30 | 159.85 (rx2) | 136.72 | none |
| 8, 3 | 85.30 | 151.26 | 163.72 (rx1) | 143.18 | none |
| 8, 4 | 98.10 | 155.50 | 156.08 (rx7) | 148.28 | none |

`tools/timing_summary.py`, grade 7: "Committed seed seed1: FAILS. Other seeds
meeting every clock: seed2, seed3, seed4." Seed 1 misses rgmii_rxc[7] by
0.069 ns on a path inside the receive domain, from the RX FIFO's
`write_active` through the receive MAC's SFD test (`data_sfd`), its room test
and `at_limit` into `write_end`. The receive clocks of grade 7 are at 123.93
to 129.28 MHz on this commit, against 131.70 MHz or more in release 2.1,
whose receive MAC already had the preamble and SFD counts, so the loss is one
of placement around the larger core, and the path is the one to re-time
next. Crossings on all eight seeds: 758 paths, none unlisted, 30 of 30 rows
bounded, least same-clock hold margin 0.359 ns on both grades. Grade 8 meets
every clock on all four seeds, core slack 1.08 to 2.61 ns.

## Release 2.1 run: 4e081af, four seeds on each grade

4e081af registers the RX FIFO's `write_active` flag once more beside the
receive MAC, which takes the 2.25 ns route of the failing path above off the
receive clock (the MAC runs one cycle after the flag). `make release SPEED=7`
on a clean clone of 4e081af, 04:02 to 07:24, with eight other jobs of unit
work on the machine for most of it (load 25 to 38 on 15 cores), so each route
took about three hours.

| Grade, seed | core_clk (78.125) | tx_clk (125) | rx clocks (125), lowest | clk_25m (25) | Hold |
|---|---|---|---|---|---|
| 7, 1 | 80.76 | 125.14 | 143.43 (rx3) | 116.56 | none |
| 7, 2 | 82.07 | 132.49 | 141.20 (rx7) | 112.71 | none |
| 7, 3 | 82.26 | 136.02 | 131.42 (rx0) | 108.52 | none |
| 7, 4 | 85.37 | 129.65 | 137.59 (rx1) | 127.02 | none |
| 8, 1 | 96.52 | 152.42 | 162.34 (rx5) | 129.57 | none |
| 8, 2 | 93.76 | 140.21 | 153.52 (rx7) | 115.67 | none |
| 8, 3 | 94.25 | 157.73 | 148.02 (rx1) | 135.21 | none |
| 8, 4 | 84.10 | 156.94 | 139.00 (rx6) | 149.75 | none |

`tools/timing_summary.py`, grade 7: "Committed seed seed1: meets every
clock. Other seeds meeting every clock: seed2, seed3, seed4." Grade 8 gives
the same. The receive clocks of grade 7 rise from 123.93 to 131.42 MHz or
more. The committed grade-7 seed keeps only 0.009 ns on tx_clk, on a path
from the TX FIFO block RAM of port 4 at (64,70) to its MAC at (117,25), 5.41 ns
of routing:

```
clk-to-q  0.86  0.86 Source core.g_port[4].tx_fifo.u_ram.block.DOA2
routing   5.41  6.26 Net core.g_port[4].tx_fifo.out_entry[2] (64,70) -> (117,25)
setup     0.00  7.99 Source core.g_port[4].tx_mac.head_good_TRELLIS_FF_Q.DI
1.48 ns logic, 6.51 ns routing
```

That is a placement of the FIFO's block far from its MAC, which the floorplan
does not constrain, and it is the margin to watch on the next grade-7 runs.
Crossings on all eight seeds: 758 paths, none unlisted, 30 of 30 rows
bounded; least same-clock hold margin 0.394 ns on grade 7 against 0.35 ns of
assumed skew, 0.359 ns on grade 8 against 0.30 ns.

The picture of this seed was replaced by the one of 602fe6a below.

## Host packet path: seed 1 on each grade, ad70a05

`make SPEED=7 pnr SEED=1` and `make SPEED=8 pnr SEED=1` on a clean clone of
ad70a05, side by side, 07:40 to about 10:00, on a machine with unit work and
full-size cases running beside them. No other seed was routed and no crossing
report was made.

| Grade, seed | core_clk (78.125) | tx_clk (125) | rx clocks (125), lowest | clk_25m (25) |
|---|---|---|---|---|
| 8, 1 | 82.85 | 135.34 | 128.88 (rx4) | 135.17 |
| 7, 1 | **72.18** | **111.05** | **123.84 (rx4)**, 124.60 (rx1) | 119.10 |

The design uses 52,782 TRELLIS_COMB, 40,210 flip-flops and 160 of 208
DP16KD. Grade 8 meets every clock on this seed. Grade 7 misses core_clk by
1.05 ns, tx_clk by 1.00 ns and two receive clocks by up to 0.08 ns, so the
image with the host path is not closed on grade 7. The worst core path runs
through three units without a register between them, 2.27 ns of logic and
11.58 ns of routing:

```
clk-to-q  0.46  0.46 Source core.g_port[5].transmit_reset_copy_TRELLIS_FF_Q.Q
routing   1.61  2.07 Net core.g_port[5].transmit_reset_copy (72,64) -> (90,64)
logic     0.21  2.27 Source core.g_port[5].egress.drop_waiting_LUT4_B.F
logic     0.21  3.44 Source core.inject.host_desc_valid_LUT4_B_D_LUT4_Z_D_LUT4_Z_2.F
routing   2.26  6.59 Net core.inject.host_desc_valid_LUT4_B_D[3] (86,60) -> (66,44)
logic     0.21  7.59 Source core.free_chunks.host_alloc_asked_..._LUT4_C.F
routing   2.79 11.14 Net core.inject.host_desc_valid_TRELLIS_FF_Q_DI_LUT4_Z_D[2] (66,45) -> (50,20)
routing   2.15 13.50 Net core.inject.ring_read_..._Z (50,20) -> (33,3)
setup     0.36 13.85 Source core.inject.host_write_data_TRELLIS_FF_Q_179.LSR
```

The egress port's ready reaches the crossbar's host ready, the inject path's
next state, the free list's host allocation and the inject ring's read and
word register in one cycle, across the device. The inject unit alone passes
at 113.5 MHz because its wrapper registers its ports. The cause is the host
writer's next state taken from `host_desc_ready` and `host_alloc_ready` in
the same cycle; registering both (one cycle more per descriptor and per
chunk of an inject, which is far below the SPI rate) removes the path, and is
the first change for the next grade-7 run. The tx_clk miss is again the TX
FIFO block output into its MAC, placed apart.

## Release run of 602fe6a: four seeds on each grade at the fastest legal rates

602fe6a constrains every receive clock at 125.0125 MHz and `clk_25m` at
25.0025 MHz, their nominal rates raised by 100 ppm, so nextpnr times
`tx_clk` at 125.0125 MHz and `core_clk` at 78.1328 MHz. It reports the
periods in whole picoseconds cut down, as targets of 125.016 and 78.137 MHz.
Every setup check is now made at the shortest legal period, 0.8 ps shorter
on a receive or transmit cycle and 1.28 ps on a core cycle than before. The
routes are those of `make release SPEED=7` on a clean clone (`runs/release`),
23:52 to 01:31, with the host packet path in the design.

| Grade, seed | core_clk (78.137) | tx_clk (125.016) | rx clocks (125.016), lowest | clk_25m (25.003) | Hold |
|---|---|---|---|---|---|
| 7, 1 | **62.27** | 129.87 | 125.11 (rx3) | 105.20 | none |
| 7, 2 | **68.05** | **116.52** | **122.80 (rx4)** | 102.63 | none |
| 7, 3 | **71.50** | **116.32** | **117.79 (rx4)** | 103.69 | none |
| 7, 4 | **66.69** | 133.56 | **124.84 (rx6)** | 103.71 | none |
| 8, 1 | 81.98 | 139.78 | 142.21 (rx4) | 113.52 | none |
| 8, 2 | 82.67 | 156.86 | 139.63 (rx3) | 114.97 | none |
| 8, 3 | **76.59** | 130.41 | 132.36 (rx2) | 102.76 | none |
| 8, 4 | **78.11** | 136.26 | 147.91 (rx5) | 113.28 | none |

`tools/timing_summary.py`, grade 8: "Committed seed seed1: meets every
clock. Other seeds meeting every clock: seed2." Grade 7: "Committed seed
seed1: FAILS. Other seeds meeting every clock: none."

Every failing core path is the one found on ad70a05. A writer's
`chunk_wanted`, or an egress port's transmit reset copy, reaches the free
list's port allocation, its host allocation answer, the host writer's next
state and its lane count, and ends on the reset input of the inject path's
word register, with no register between the units. Grade 7, seed 1:

```
clk-to-q  0.46  0.46 Source core.g_port[7].writer.chunk_wanted_TRELLIS_FF_Q.Q
routing   5.27  5.73 Net core.g_port[7].writer.chunk_wanted (87,5) -> (33,55)
routing   1.90  9.02 Net core.free_chunks.port_allocate_LUT4_Z_D[1] (33,55) -> (61,54)
logic     0.21 10.23 Source core.inject.state_TRELLIS_FF_Q_DI_..._LUT4_Z_2.F
routing   2.38 13.42 Net core.inject.lane_TRELLIS_FF_Q_LSR_LUT4_B_Z[2] (61,53) -> (59,19)
routing   2.07 15.70 Net core.inject.lane_TRELLIS_FF_Q_LSR_LUT4_B_Z_LUT4_D_Z (59,19) -> (31,12)
setup     0.36 16.06 Source core.inject.host_write_data_TRELLIS_FF_Q_229.LSR
2.48 ns logic, 13.58 ns routing
```

Grade-8 seeds 3 and 4 miss on the same path, 13.06 and 12.80 ns. The
transmit misses of grade-7 seeds 2 and 3 are again the TX FIFO block RAM of
port 4 at (64,70) feeding its MAC at (115,13), 5.65 and 5.86 ns of routing
in one net. The receive misses run from the receive MAC's `data_valid` to
its FIFO write entry, 2.34 and 2.84 ns of routing from the MAC to the entry
register (rx4, seeds 2 and 3), and from the RX FIFO's read pointer
synchronizer to its binary copy on rx6 of seed 4 (0.011 ns short). None of
these changed with 602fe6a, whose RTL change is one branch of the inject word
count. The fix of the core path, registering `host_alloc_ready` and
`host_desc_ready` in the inject path, is not made here.

Crossings on all eight seeds: 759 paths, none unlisted, 31 of 31 rows
bounded. The hold margins of the synchronizers are 0.394 ns (grade 7) and
0.359 ns (grade 8). Each report fails on 25 same-clock hold margins into
`core.inject.frame`, -0.164 ns (grade 7) and -0.134 ns (grade 8) on every
seed, because the SDF gives the distributed RAM of the inject descriptor
FIFO no write-clock-to-output arc and the report takes that delay as zero
(`runs/release`).

![placement, grade 7, 602fe6a, seed 1](placement_602fe6a_grade7_seed1.png)
