# Release run

## 602fe6a: the inject word-run fix, every clock at its fastest legal rate

`make release SPEED=7` ran once on a clean clone of 602fe6a, from 23:48 to
01:36 (108 minutes), with `build/` a link to an empty folder. Two helpers'
jobs of two cores each ran beside it for the first hour (load 13 to 24 on 15
cores). 602fe6a restarts the inject word run on a write of word 0 and gives
nextpnr each receive clock at 125.0125 MHz and `clk_25m` at 25.0025 MHz, so
`tx_clk` is timed at 125.0125 MHz and `core_clk` at 78.1328 MHz (periods of
7.999 and 12.798 ns as nextpnr keeps them). It carries the host packet path,
so this is the first release run with it.

```
commit 602fe6a, speed grade 7
part                     result  seconds
synth                    pass        210
ci                       pass       1734
full-sim                 pass       1457
coverage                 FAIL       1129
netlist-sim              pass       2806
four-state               pass        447
pnr-seeds                FAIL       5951
crossings-seed1          FAIL         20
crossings-seed2          FAIL         19
crossings-seed3          FAIL         20
crossings-seed4          FAIL         21
io-paths                 pass         15
bitstream                pass          3
synth-grade8             pass        211
pnr-seeds-grade8         pass       5164
crossings-seed1-grade8   FAIL         19
crossings-seed2-grade8   FAIL         19
crossings-seed3-grade8   FAIL         19
crossings-seed4-grade8   FAIL         20
```

| Part | Result | What it showed |
|---|---|---|
| `ci` | pass, 1734 s beside eight routes | lint, thirteen unit testbenches (listed misses `link_after_closed`, `room_plus_one`, `refund_charge_ahead`), the model and tool unit checks, `smoke_short` and `tb_host_path`, packing, the constraint checks at the new rates, the four planted faults of `mutants/table.csv` caught, the hold case |
| `full-sim` | pass | all 52 cases at full size, the eleven host path cases among them; worst first-byte latency 1605 ns (`host_burst_past_end`), 1517 ns in `linerate_1518`; longest read waits 13 and 5 cycles against 16 and 8 |
| `coverage` | FAIL | 87.9 % of 3089 RTL lines against the minimum of 90 %, over the 41 cases of `tb/run_coverage.sh`, which all pass. That list has none of the host path cases, so the host unit group reaches only 75.4 % (772 of 1024 lines); every other group is at 85.0 % or more |
| `netlist-sim` | pass | `smoke_short` on the grade-7 netlist, 1951 checks |
| `four-state` | pass | no unknown control output after reset, and the planted undriven `host_irq_n` caught |
| `pnr-seeds` | FAIL | grade 7: no seed meets every clock; core_clk 62.27 to 71.50 MHz on all four, tx_clk and one receive clock missed on two or three (`runs/pnr`) |
| `pnr-seeds-grade8` | pass | grade 8: the committed seed 1 and seed 2 meet every clock (core_clk 81.98 and 82.67 MHz); seeds 3 and 4 miss core_clk at 76.59 and 78.11 MHz; no hold violation on any seed |
| `crossings-seed1` to `4`, both grades | FAIL | 759 crossing paths, none unlisted, 31 of 31 rows bounded. Each report fails on 25 same-clock hold margins into the inject descriptor register `core.inject.frame`, -0.164 ns on grade 7 and -0.134 ns on grade 8 on every seed (below) |
| `io-paths`, `bitstream` | pass | routed SPI and MDIO pin paths of grade-7 seed 1; the bitstream packs |

The hold margins that fail all end on the flops of `frame`, which take the
output of the inject descriptor FIFO, a distributed RAM packed into the same
slice. The SDF that nextpnr writes gives that RAM no arc from its write
clock to its output, so the crossing report takes a write at the same edge
as reaching the output with no delay, and the margin is the short wire in
the slice less the flop's hold time, the same on every seed. nextpnr's own
hold check, which has no such arc either, reports no violation. Whether the
RAM's write-through delay covers the hold time and the skew was not shown,
so the failures stand. The synchronizer margins are 0.394 ns (grade 7) and
0.359 ns (grade 8), as before.

No other check was waived. The coverage list without the host path cases and
the grade-7 core path were known before the run (README, known issues).

## Release 2.1: 4e081af

`make release SPEED=7` ran once on a clean clone of 4e081af, from 04:02 to
07:24 (202 minutes), with `build/` a plain folder of the clone. For most of
that time eight other jobs of unit work ran beside it (load 25 to 38 on 15
cores), so each route took about three hours. Every part passed except `ci`.

```
commit 4e081af, speed grade 7
part                     result  seconds
synth                    pass        340
ci                       FAIL       3729
full-sim                 pass       3018
coverage                 pass       3245
netlist-sim              pass      10894
four-state               pass        877
pnr-seeds                pass      11460
crossings-seed1          pass         39
crossings-seed2          pass         35
crossings-seed3          pass         36
crossings-seed4          pass         35
io-paths                 pass         23
bitstream                pass          3
synth-grade8             pass        337
pnr-seeds-grade8         pass      10996
crossings-seed1-grade8   pass         50
crossings-seed2-grade8   pass         48
crossings-seed3-grade8   pass         51
crossings-seed4-grade8   pass         46
```

`ci` failed on one planted fault of the store control bench,
`closing_unheld`, whose run was killed by the bench's time-out of 900 s with
an empty log (exit 124). Every other check of `ci` passed, the other 63 of
that bench among them. The same fault is caught in about a minute on an idle
machine. Once the release run had ended, `make -j6 SPEED=7 ci` ran again in
the same clone and passed in about 21 minutes, `closing_unheld` caught with
the rest (`unit store_control: 64 passed, 0 failed`). The release therefore
passes every part, with `ci` passing only on that second run, which reused
the release's netlist.

| Part | Result | What it showed |
|---|---|---|
| `ci` | FAIL in the run (time-out under load), pass on the second run | lint, eleven unit testbenches (the egress bench with its listed miss `link_after_closed`), the model and tool unit checks, `smoke_short`, packing, the constraint checks, the three planted faults of `mutants/table.csv` caught, the hold case |
| `full-sim` | pass, 3018 s | all 41 cases at full size; worst first-byte latency 1517 ns; longest read waits 13 and 5 cycles against 16 and 8 |
| `coverage` | pass, 3245 s | 96.1 % of 2411 RTL lines over the 41 cases, which all pass |
| `netlist-sim` | pass | `smoke_short` on the grade-7 netlist, 1951 checks |
| `four-state` | pass | no unknown control output after reset, and the planted undriven `host_irq_n` caught |
| `pnr-seeds` | pass | grade 7: all four seeds meet every clock, core_clk 80.76 to 85.37 MHz, tx_clk 125.14 to 136.02 MHz, receive clocks 131.42 MHz or more, no hold violation (`runs/pnr`) |
| `crossings-seed1` to `4` | pass | 758 crossing paths, none unlisted, 30 of 30 rows bounded; least same-clock hold margin 0.394 ns against the assumed 0.35 ns |
| `pnr-seeds-grade8` | pass | grade 8: all four seeds meet every clock, core_clk 84.10 to 96.52 MHz, tx_clk 140.21 to 157.73 MHz, no hold violation |
| `crossings-seed1-grade8` to `4` | pass | as on grade 7; least same-clock hold margin 0.359 ns against the assumed 0.30 ns |
| `io-paths`, `bitstream` | pass | routed SPI and MDIO pin paths; the bitstream packs |

The committed grade-7 seed meets tx_clk by 0.009 ns only (`runs/pnr`).

## Earlier release 2.1 candidate: 5d1b824 with the crossing list of 285aea5

`make release SPEED=7` ran once on a clean clone of 5d1b824, from 23:14 to
01:25 (131 minutes), with `build/` a plain folder of the clone. The machine
ran three other jobs beside it for the first hour and a half (a whole
`make ooc SPEED=7`, the latency derivation and the unit sizes, and a unit
bench run of later work), with a load of 20 to 32 on 15 cores, so the routes
took longer than in release 2.0. Every part passed except the eight crossing
reports, which failed on one row of `flow/crossings.csv` (below).

```
commit 5d1b824, speed grade 7
part                     result  seconds
synth                    pass        443
ci                       pass       1935
full-sim                 pass       1803
coverage                 pass       1928
netlist-sim              pass       5910
four-state               pass        767
pnr-seeds                pass       6879
crossings-seed1          FAIL         31
crossings-seed2          FAIL         29
crossings-seed3          FAIL         30
crossings-seed4          FAIL         29
io-paths                 pass         22
bitstream                pass          3
synth-grade8             pass        449
pnr-seeds-grade8         pass       7229
crossings-seed1-grade8   FAIL         30
crossings-seed2-grade8   FAIL         29
crossings-seed3-grade8   FAIL         29
crossings-seed4-grade8   FAIL         30
```

Each crossing report found 758 crossing paths, of which 80 were unlisted:
`rx_delay_move[p]` and `rx_delay_load_n[p]` (management clock) into the
`MOVE` and `LOADN` pins of the `rgmii_rx*` IOLOGIC cells (receive clocks),
and its row 31, the receive delay controls, was listed but not found. The
row named its cells by the RTL hierarchy (`g_rx_pins[*]`), which the routed
netlist does not keep. Commit 285aea5 gives the row the routed names and
changes nothing else but documents. We then ran, in the same clone checked
out at 285aea5, whose synthesis and route inputs are byte for byte those of
5d1b824, so that `flow/stage.sh` routed nothing again:

    make crossings SPEED=7 SEED=1..4
    make crossings SPEED=8 SEED=1..4

All eight pass: 758 crossing paths, none unlisted, 30 of 30 rows bounded, the
receive delay row at 6.947 ns against its bound of 39.896 ns. A release run
from a clean clone of 285aea5 itself was not made.

| Part | Result | What it showed |
|---|---|---|
| `synth`, `synth-grade8` | pass, 443 s | one netlist per grade, 40 DELAYF cells with DEL_VALUE 0 and the grade's reset count in the `RX_DELAY` registers (67 taps on grade 7, 58 on grade 8) |
| `ci` | pass, 1935 s | lint, eleven unit testbenches (the egress bench with one listed miss, `link_after_closed`), 453 model and tool unit checks, `smoke_short`, packing, 656 constraint checks, the three planted faults of `mutants/table.csv` caught, the hold case |
| `full-sim` | pass, 1803 s | all 41 cases at full size, five of them new; worst first-byte latency 1517 ns, 1429 ns from an idle ingress at IHL 15, `trains_short_idle` 1408 ns; no underrun; longest read waits 13 and 6 cycles against 16 and 8 (`runs/sim`) |
| `coverage` | pass, 1928 s | 96.0 % of 2377 RTL lines over all 41 cases, which all pass (`runs/coverage`) |
| `netlist-sim` | pass, 5910 s | `smoke_short` at ci scale on the grade-7 netlist with the ECP5 cell models: 1951 checks pass, no block RAM collision |
| `four-state` | pass, 767 s | Icarus, 832 us of the top level through traffic, resets and a PLL unlock: 206,163 changes of the control outputs judged, none unknown after the board reset; the copy with `host_irq_n` undriven failed as it must |
| `pnr-seeds` | pass, 6879 s | grade 7: seeds 1, 3 and 4 meet every clock, core_clk 79.01 to 82.95 MHz over the four seeds; seed 2 misses tx_clk at 116.16 MHz; no hold violation (`runs/pnr`) |
| `crossings-seed1` to `4` | FAIL in the run, pass on 285aea5 | grade 7: see above; least same-clock hold margin 0.363 ns against the assumed 0.35 ns |
| `io-paths` | pass, 22 s | grade 7, seed 1: the SPI and MDIO pin paths (`doc/io_timing.rst`) |
| `bitstream` | pass, 3 s | ecppack packed grade-7 seed 1; the bitstream is not committed |
| `pnr-seeds-grade8` | pass, 7229 s | grade 8: all four seeds meet every clock, core_clk 88.83 to 99.96 MHz, tx_clk 138.35 to 148.65 MHz, no hold violation |
| `crossings-seed1-grade8` to `4` | FAIL in the run, pass on 285aea5 | grade 8: see above; least same-clock hold margin 0.317 ns against the assumed 0.30 ns |

Not part of the release and run on their own on 5d1b824: `make ooc SPEED=7`
(13 of 14 units, `runs/ooc`), `JOBS=2 bash tb/unit/writer/latency_bound.sh`
(the latency and margin tables unchanged, specification, *First-byte
latency*) and `tools/unit_sizes.py` (specification, *Logic per unit*).
`make model` ran on the model files of this release before the merge
(`runs/model`). Not run on 5d1b824: `.ci/run` in an empty environment,
`tb/unit/writer/latency_trains.sh` and `latency_alignment.sh` (run on
85f66f7, whose RTL is that of release 2.0), `tb/assertions/run_faults.sh`.

## Release 2.0: dfda037, grade 7 with grade 8 beside it

Release 2.0 is commit dfda037. `make release SPEED=7` ran once on a clean
clone of that commit, from 17:12 to 18:47 (95 minutes of wall time), with
`build/` a plain folder of the clone. Other work shared the machine for the
first half hour. On grade 7 `flow/release.sh` synthesizes both grades' netlists
and then runs the four grade-7 seeds with their crossing reports, the I/O
paths and ecppack, the four grade-8 seeds with theirs, the netlist case
followed by the four-state run, and CI followed by the full-size cases and
coverage, and ends with the summary below.

```
commit dfda037, speed grade 7
part                     result  seconds
synth                    pass        410
ci                       pass       1553
full-sim                 pass        633
coverage                 pass        844
netlist-sim              pass       4210
four-state               pass        669
pnr-seeds                pass       4511
crossings-seed1          pass         34
crossings-seed2          pass         34
crossings-seed3          pass         34
crossings-seed4          pass         34
io-paths                 pass         20
bitstream                pass          4
synth-grade8             pass        411
pnr-seeds-grade8         pass       5112
crossings-seed1-grade8   pass         36
crossings-seed2-grade8   pass         33
crossings-seed3-grade8   pass         31
crossings-seed4-grade8   pass         33
release: every part passed
```

| Part | Result | What it showed |
|---|---|---|
| `synth`, `synth-grade8` | pass, 410 s | yosys with `read_slang` and `synth_ecp5`, one netlist per grade (67 and 58 DELAYG taps) |
| `ci` | pass, 1553 s | lint, ten unit testbenches (the store control bench with its one listed miss, `passed_unique`), 424 model and tool unit checks, `smoke_short`, packing, constraint checks, the planted faults of `mutants/table.csv` caught, the hold case |
| `full-sim` | pass, 633 s | all 36 cases at full size, worst first-byte latency 1517 ns, longest read waits 13 and 5 cycles against 16 and 8 (`runs/sim`) |
| `coverage` | pass, 844 s | 96.2 % of 2272 RTL lines over all 36 cases, which all pass (`runs/coverage`) |
| `netlist-sim` | pass, 4210 s | `smoke_short` at ci scale on the grade-7 netlist with the ECP5 cell models: 1935 checks pass, no block RAM collision |
| `four-state` | pass, 669 s | Icarus, 832 us of the top level through traffic, resets and a PLL unlock: 206,163 changes of the control outputs judged, none unknown after the board reset; the copy with `host_irq_n` undriven failed as it must |
| `pnr-seeds` | pass, 4511 s | grade 7: all four seeds meet every clock, core_clk 79.35 to 85.36 MHz, tx_clk 134.55 to 146.37 MHz, no hold violation (`runs/pnr`) |
| `crossings-seed1` to `4` | pass, 34 s each | grade 7: 662 crossing paths on every seed, none unlisted, 27 of 27 rows bounded; least same-clock hold margin 0.394 ns against the assumed 0.35 ns of skew |
| `io-paths` | pass, 20 s | grade 7, seed 1: all 13 SPI and MDIO pin paths (`doc/io_timing.rst`) |
| `bitstream` | pass, 4 s | ecppack packed grade-7 seed 1; the bitstream is not committed |
| `pnr-seeds-grade8` | pass, 5112 s | grade 8: all four seeds meet every clock, core_clk 91.15 to 100.40 MHz, tx_clk 146.80 to 169.43 MHz, no hold violation |
| `crossings-seed1-grade8` to `4` | pass, 31 to 36 s | grade 8: 662 crossing paths on every seed, none unlisted, 27 of 27 rows bounded; least same-clock hold margin 0.317 ns (seed 3) against the assumed 0.30 ns |

The summary counts a part whose status file is missing as a failure. The
grade-7 routes reproduce, clock for clock, the routes of bec627c, whose RTL is
that of dfda037 (`runs/pnr`).

Not part of the release and run on their own: `make model` on dfda037
(`runs/model`), `make ooc SPEED=7` on bec627c (`runs/ooc`), the latency
derivation on bec627c (specification, *First-byte latency*). `.ci/run` with
an empty environment (`env -i PATH=... HOME= bash .ci/run`) passed on a clean
clone of 36abf95, whose code is that of dfda037 and whose later commits
change only documents and records, in 14 min 34 s on an otherwise idle
machine. Not run on dfda037: `tb/assertions/run_faults.sh`.

## Release 1.0: 19057d3

Release 1.0 is commit 19057d3. `make release` ran once on a clean clone of
that commit, from 23:35 to 00:34 (59 minutes of wall time), with `build/` a
plain folder of the clone. `flow/release.sh` synthesizes the design and
builds the reference model first, then runs three chains side by side: the
four seeds with the crossing report and ecppack, the netlist case followed by
the four-state run, and CI followed by the full-size cases and coverage. It
ends with the summary below.

```
commit 19057d3
part         result  seconds
synth        pass        364
ci           pass        808
full-sim     pass        540
coverage     pass        836
netlist-sim  pass       2591
four-state   pass        560
pnr-seeds    pass       1603
crossings    pass         34
bitstream    pass          3
release: every part passed
```

| Part | Result | What it showed |
|---|---|---|
| `synth` | pass, 364 s | yosys with `read_slang` and `synth_ecp5` on the whole design |
| `ci` | pass, 808 s | lint, eight unit testbenches (the free list with its one listed miss), 378 model and tool unit checks, `smoke_short`, packing, the constraint checks, three planted faults caught, the hold case |
| `full-sim` | pass, 540 s | all 36 cases pass at full size, worst first-byte latency 1589 ns (`runs/sim`) |
| `coverage` | pass, 836 s | 94.5 % of 2088 RTL lines over all 36 cases, which all pass (`runs/coverage`) |
| `netlist-sim` | pass, 2591 s | `smoke_short` at ci scale on the synthesized netlist with the ECP5 cell models of the installed yosys: 1935 checks pass, no block RAM collision |
| `four-state` | pass, 560 s | Icarus, 832 us of the top level through traffic, a soft reset, MDIO reads, a PLL unlock and a second board reset: 206,163 changes of the control outputs judged, none unknown after the board reset; the copy with `host_irq_n` undriven failed as it must |
| `pnr-seeds` | pass, 1603 s | all four seeds meet every clock on grade 8, core_clk 81.03 to 83.69 MHz, tx_clk 138.27 to 145.48 MHz, no hold violation (`runs/pnr`) |
| `crossings` | pass, 34 s | seed 1: 662 crossing paths, none unlisted, 27 of 27 rows bounded |
| `bitstream` | pass, 3 s | ecppack packed seed 1; the bitstream is not committed |

The summary counts a part whose status file is missing as a failure. The
earlier release run on c168a2f ended with a non-zero status and four failing
parts, one of them a part whose target did not exist yet.

## Checks run beside the release

On clean clones of the release commit, outside `make release`:

* `.ci/run` with an empty environment (`env -i PATH=...`) passed on d68626a,
  whose code is that of 19057d3, in 12 min 13 s.
* `tb/assertions/run_faults.sh` planted its 26 faults in 19057d3 and every one
  was caught by the checks it names: `run_faults: 0 of 26 faults missed`.

## Earlier release run on c168a2f

`make release` on a clean clone of c168a2f (61 minutes) passed ci,
four-state, crossings and bitstream. `full-sim` and `coverage` failed on
`pll_unlock_midtraffic` (`runs/sim`), `netlist-sim` failed because its target
came later, and `pnr-seeds` missed core_clk on all four seeds (75.60 to 77.27
MHz). The closure fixes of 8fec71e, the monitor's handling of the TXC runt
and the netlist target came after it.

## Release on grade 7: structure check only

`make release SPEED=7` has not been run yet. `flow/release.sh` was checked on
f865db8 with a stand-in `make` first on the PATH, which logs each call with
the cores it takes and sleeps a scaled time, and fails one chosen part:

* `make -n release SPEED=7` gives `SPEED=7 bash flow/release.sh`.
* Both grades synthesize side by side, then the grade-7 and grade-8 routes
  (four cores each), the netlist case (two) and CI with `-j5` start
  together, the full-size cases and coverage follow CI with five jobs each,
  and the crossing report runs on each of the eight seeds after its grade's
  routes. The stand-in counted at most 15 cores in use, not counting the
  four workers of the planted faults inside CI.
* With the grade-8 routes made to fail, the summary listed
  `pnr-seeds-grade8 FAIL` among 19 parts and the script ended with status 1.
  In a grade-8 release (13 parts) with the crossing report made to fail,
  all four `crossings-seedN` rows failed and the script ended with status 1.
* `SPEED=6` is refused with status 2.
