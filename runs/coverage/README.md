# Line coverage of the RTL under the top-level testbench

## Release run on 602fe6a, failed

The release run of 602fe6a (`make release SPEED=7`, its `coverage` part,
`bash tb/run_coverage.sh` with 5 jobs, 1129 s) ran the 41 cases of the
coverage list at full size, and all 41 pass the judge. The RTL, now with the
host packet path, has 87.9 % line coverage, 2714 of 3089 lines, below the
release target of 90 %, so the part failed.

| Unit | Lines | Covered | Coverage |
|---|---|---|---|
| common | 193 | 164 | 85.0% |
| mac | 199 | 194 | 97.5% |
| store | 470 | 447 | 95.1% |
| writer | 253 | 234 | 92.5% |
| freelist | 271 | 256 | 94.5% |
| engine | 305 | 273 | 89.5% |
| egress | 310 | 310 | 100.0% |
| host | 1024 | 772 | 75.4% |
| top | 64 | 64 | 100.0% |
| **total** | **3089** | **2714** | **87.9%** |

The coverage list does not yet hold the eleven host path cases, which
`make full-sim` runs and which passed in the same release run, so the punt
and inject units are reached only by `host_access_in_reset` and the frames
that the other cases punt or drop. The unreached lines were not read. The
first step is to add the host path cases to `tb/run_coverage.sh`.

## Release 2.1 run on 5d1b824

The release run (`make release SPEED=7`, its `coverage` part, `bash
tb/run_coverage.sh` with 5 jobs, 1928 s beside the eight routes) ran all 41
cases at full size in the coverage build, and all 41 pass the judge. The RTL
has 96.0 % line coverage, 2283 of 2377 lines, against the release target of
90 %.

| Unit | Lines | Covered | Coverage |
|---|---|---|---|
| common | 193 | 169 | 87.6% |
| mac | 196 | 191 | 97.4% |
| store | 377 | 367 | 97.3% |
| writer | 248 | 229 | 92.3% |
| freelist | 237 | 235 | 99.2% |
| engine | 243 | 238 | 97.9% |
| egress | 307 | 307 | 100.0% |
| host | 522 | 493 | 94.4% |
| top | 54 | 54 | 100.0% |
| **total** | **2377** | **2283** | **96.0%** |

The new lines are the byte counts of the store, the writer record of the
egress ports, the receive delay stepping of the host bus and the two capture
counters. Every line of the egress port is reached. Of the annotated files
we read only `host_bus.sv`, whose three unreached lines are the late refusal
of an access, as in release 2.0. The other unreached lines were not read
again.

## Release 2.0 run on dfda037

The release run (`make release SPEED=7`, its `coverage` part, `bash
tb/run_coverage.sh` with 5 jobs, 844 s) ran all 36 cases at full size in the
coverage build, and all 36 pass the judge. The RTL has 96.2 % line coverage,
2185 of 2272 lines, against the release target of 90 %
(`verilator_coverage` prints its total as 96.00 %).

| Unit | Lines | Covered | Coverage |
|---|---|---|---|
| common | 193 | 169 | 87.6% |
| mac | 188 | 185 | 98.4% |
| store | 353 | 347 | 98.3% |
| writer | 247 | 228 | 92.3% |
| freelist | 229 | 227 | 99.1% |
| engine | 243 | 238 | 97.9% |
| egress | 289 | 289 | 100.0% |
| host | 483 | 455 | 94.2% |
| top | 47 | 47 | 100.0% |
| **total** | **2272** | **2185** | **96.2%** |

Of the unreached lines we read those of the units that changed for grade 7.
In `chunk_writer` they are the discard of a frame refused for want of chunks
(`S_DISCARD`, `CNT_DROP_NO_BUFFER`, and the refusal of a frame behind a
frame), which no top-level schedule reaches (specification, *Refusal at
admission*) and the exhaustion and writer unit testbenches cover, and one
branch of the word state. In `ram_dual_clock` they are the collision
records, which no case reaches because no case has a collision. The spare
entry of `register_slice` is still unreached at the top level, for the reason
given below, and its unit testbench covers it. The other groups are those of
*Lines not reached*.

## Release 1.0 run on 19057d3

The release run (`make release`, its `coverage` part, `JOBS=4 bash
tb/run_coverage.sh`, 836 s) ran all 36 cases at full size in the coverage
build, and all 36 pass the judge. The RTL has 94.5 % line coverage, 1973 of
2088 lines, against the release target of 90 %
(`verilator_coverage --annotate-min 1` counts the same lines and prints its
total as 94.00 %).

| Unit | Lines | Covered | Coverage |
|---|---|---|---|
| common | 177 | 153 | 86.4% |
| mac | 316 | 280 | 88.6% |
| store | 259 | 257 | 99.2% |
| writer | 183 | 164 | 89.6% |
| freelist | 206 | 204 | 99.0% |
| engine | 215 | 211 | 98.1% |
| egress | 233 | 233 | 100.0% |
| host | 453 | 425 | 93.8% |
| top | 46 | 46 | 100.0% |
| **total** | **2088** | **1973** | **94.5%** |

We read the unreached lines of the annotated sources of this run. They fall
in the groups of the table under *Lines not reached*, which was drawn up on
4a40bc7; the line numbers there are those of 4a40bc7. The lines new since
then are these:

* `register_slice` 34 and 41, the spare entry of the head stream slice
  between a writer and its engine. It fills only when the engine stops taking
  the stream while an entry arrives. The engine holds one header during a
  lookup of 26 cycles, and the last header bytes of two frames come at least
  33.8 cycles apart (specification, *Forwarding engine*), so no case stalls
  the stream. No unit testbench covers the slice alone either.
* `rgmii_tx_mac` 190-192, a transmit reset in the preamble, which now drops
  TX_CTL. It joins the timing windows group: no reset of the cases falls in a
  preamble (the PLL unlocks cut frames through the TXC runt instead). The MAC
  unit testbench resets the MAC in a preamble.
* `counter_bank` 37-69 and 330 are the lines of `kind_of`, `ring_position`
  and the scan ring's step, and the `KIND_NONE` arm. They stay in the groups
  of branches that end in `return`, the elaboration-time function and the
  unused counter kind, which now takes numbers 9, 22, 27, 29, 30 and 31 of
  each port.

## Release run on c168a2f

The release run (`make release`, its `coverage` part, `JOBS=4 bash
tb/run_coverage.sh`, 1058 s) ran all 36 cases at full size in the coverage
build. The RTL has 94.7 % line coverage, 1966 of 2077 lines, against the
release target of 90 %. The part itself failed, because one case,
`pll_unlock_midtraffic`, fails the judge (`runs/sim`); its lines still count.

| Unit | Lines | Covered | Coverage |
|---|---|---|---|
| common | 177 | 153 | 86.4% |
| mac | 314 | 279 | 88.9% |
| store | 259 | 257 | 99.2% |
| writer | 183 | 164 | 89.6% |
| freelist | 206 | 204 | 99.0% |
| engine | 208 | 204 | 98.1% |
| egress | 233 | 233 | 100.0% |
| host | 450 | 425 | 94.4% |
| top | 47 | 47 | 100.0% |
| **total** | **2077** | **1966** | **94.7%** |

Compared with the run on 4a40bc7 below, 37 more lines were measured, from the
RTL added for timing closure (the block output register, the register slice
of the head stream, the writer's entry stage, the link arbiter's request
capture, the engine's delayed pulses). Four lines of `register_slice` are not
reached, and we have not yet read which case could reach them; the other
unreached lines fall in the groups listed below, which were read on 4a40bc7.

## Run on 4a40bc7

Every case of `tools/make_stimulus.py` was run at full size in the Verilator
coverage build on commit 4a40bc7 with `JOBS=4 bash tb/run_coverage.sh`. All 30
cases pass the reference model, and the RTL has 94.8 % line coverage
(1934 of 2040 lines) against the release target of 90 %. The run took 898 s of
wall time with four cases side by side, on a machine that other runs shared
(512 s for the same cases on the earlier RTL, below).

A line counts when Verilator placed a line or branch point on it, and it is
covered when every such point was reached, in every instance that has its own
points. The eight engines have their own, so each engine must take each path,
and an `if` without an `else` is covered only when its condition was seen both
ways. The run script checks that the report counts the same lines as
`verilator_coverage --annotate-min 1` (1934 of 2040; that tool prints the
percentage as 94.00 %). The testbench and the primitive models are not in the
build. The packages `router_pkg`, `mac_pkg` and `secded_pkg` have no points,
because Verilator places none in package functions, and `secded_encode` and
`clock_reset` hold only continuous assignments and instances.

## Before and after

The 24 cases of e5a25d0 left 164 lines unreached. We read them and added six
cases (in *Verification*, *Test cases*), which reach 61 of them on the same RTL.
That run used the cases and tools of 3e0056c before they were rebased onto
ef5eeb9, which changed the buffer read path and the queue limit. The last
column is the run on the rebased commit.

| Unit | 24 cases, RTL of e5a25d0 | 30 cases, RTL of e5a25d0 | 30 cases, 4a40bc7 |
|---|---|---|---|
| common | 142 / 162, 87.7 % | 142 / 162, 87.7 % | 142 / 162, 87.7 % |
| mac | 284 / 316, 89.9 % | 284 / 316, 89.9 % | 281 / 316, 88.9 % |
| store | 250 / 254, 98.4 % | 252 / 254, 99.2 % | 253 / 255, 99.2 % |
| writer | 153 / 175, 87.4 % | 156 / 175, 89.1 % | 156 / 175, 89.1 % |
| freelist | 204 / 206, 99.0 % | 204 / 206, 99.0 % | 204 / 206, 99.0 % |
| engine | 184 / 208, 88.5 % | 204 / 208, 98.1 % | 204 / 208, 98.1 % |
| egress | 229 / 229, 100 % | 229 / 229, 100 % | 234 / 234, 100 % |
| host | 387 / 445, 87.0 % | 421 / 445, 94.6 % | 421 / 445, 94.6 % |
| top | 37 / 39, 94.9 % | 39 / 39, 100 % | 39 / 39, 100 % |
| **total** | **1870 / 2034, 91.9 %** | **1931 / 2034, 94.9 %** | **1934 / 2040, 94.8 %** |

On 4a40bc7 the same lines stay unreached as on the earlier RTL, and three more
in the transmit MAC (below). The counts of the next table are from the earlier
RTL.

| New case | Lines reached that no other case reaches |
|---|---|
| `host_registers` | 36: the MDIO master on both sides, `IRQ_ENABLE`, `PHY_IRQ`, unused management addresses, the MDIO tri-state in `router_top`, a counter number past the last |
| `header_checks_every_port` | 7: the short, not-IPv4, header (IHL 4 among them) and destination drops and a no-route drop with its bank release on engines that never took them |
| `table_writes_under_load` | 3: every engine holding its probe, compare and next-hop read for a host table write |
| `port_reset_all_repeated` | 3: a receive reset that meets the writer while it waits for admission |
| `ecc_single_weight5` | 2: the decoder's test for the weight-5 columns |
| `drain_all_ports` | none; it runs the drain at 16 chunks in 53.1 cycles, one port more than the hardest load of the specification, and passes |

## Figures of the run

The tables below are the output of `tools/coverage_report.py` on the merged
data of the run on 4a40bc7.

| Unit | Lines | Covered | Coverage |
|---|---|---|---|
| common | 162 | 142 | 87.7% |
| mac | 316 | 281 | 88.9% |
| store | 255 | 253 | 99.2% |
| writer | 175 | 156 | 89.1% |
| freelist | 206 | 204 | 99.0% |
| engine | 208 | 204 | 98.1% |
| egress | 234 | 234 | 100.0% |
| host | 445 | 421 | 94.6% |
| top | 39 | 39 | 100.0% |
| **total** | **2040** | **1934** | **94.8%** |

| File | Lines | Covered | Coverage |
|---|---|---|---|
| rtl/common/router_pkg.sv | 0 | 0 | no points |
| rtl/common/ram_check_pkg.sv | 5 | 1 | 20.0% |
| rtl/mac/mac_pkg.sv | 0 | 0 | no points |
| rtl/store/secded_pkg.sv | 0 | 0 | no points |
| rtl/common/ram_sdp.sv | 10 | 7 | 70.0% |
| rtl/common/ram_tdp.sv | 16 | 8 | 50.0% |
| rtl/common/ram_dual_clock.sv | 24 | 19 | 79.2% |
| rtl/common/sync_bit.sv | 4 | 4 | 100.0% |
| rtl/common/reset_sync.sv | 3 | 3 | 100.0% |
| rtl/common/toggle_handshake.sv | 15 | 15 | 100.0% |
| rtl/common/async_fifo.sv | 85 | 85 | 100.0% |
| rtl/mac/rgmii_rx_mac.sv | 118 | 102 | 86.4% |
| rtl/mac/rgmii_tx_mac.sv | 139 | 122 | 87.8% |
| rtl/mac/port_control.sv | 52 | 50 | 96.2% |
| rtl/mac/tx_event_receiver.sv | 7 | 7 | 100.0% |
| rtl/writer/chunk_writer.sv | 175 | 156 | 89.1% |
| rtl/freelist/free_list.sv | 206 | 204 | 99.0% |
| rtl/store/secded_encode.sv | 0 | 0 | no points |
| rtl/store/secded_decode.sv | 23 | 23 | 100.0% |
| rtl/store/buffer_block.sv | 2 | 2 | 100.0% |
| rtl/store/buffer_array.sv | 21 | 21 | 100.0% |
| rtl/store/store_round_robin.sv | 28 | 26 | 92.9% |
| rtl/store/store_write_path.sv | 55 | 55 | 100.0% |
| rtl/store/store_link_table.sv | 14 | 14 | 100.0% |
| rtl/store/store_pointer_table.sv | 27 | 27 | 100.0% |
| rtl/store/store_read_scheduler.sv | 74 | 74 | 100.0% |
| rtl/store/chunk_store.sv | 11 | 11 | 100.0% |
| rtl/engine/table_copy.sv | 10 | 10 | 100.0% |
| rtl/engine/ipv4_engine.sv | 179 | 175 | 97.8% |
| rtl/engine/descriptor_crossbar.sv | 19 | 19 | 100.0% |
| rtl/egress/nexthop_mac_table.sv | 17 | 17 | 100.0% |
| rtl/egress/egress_port.sv | 217 | 217 | 100.0% |
| rtl/host/spi_slave.sv | 31 | 30 | 96.8% |
| rtl/host/mdio_master.sv | 33 | 33 | 100.0% |
| rtl/host/host_bus.sv | 93 | 86 | 92.5% |
| rtl/host/core_registers.sv | 149 | 149 | 100.0% |
| rtl/host/counter_bank.sv | 139 | 123 | 88.5% |
| rtl/top/counter_merge.sv | 14 | 14 | 100.0% |
| rtl/top/clock_reset.sv | 0 | 0 | no points |
| rtl/top/router_core.sv | 22 | 22 | 100.0% |
| rtl/top/router_top.sv | 3 | 3 | 100.0% |

## Lines not reached

These 106 lines are not reached by any case on 4a40bc7. We list them by cause.

| Group | Lines | Reason |
|---|---|---|
| Collision checks of the block RAM models | `ram_check_pkg` 12-15, `ram_sdp` 36-38, `ram_tdp` 32-34 and 45-47, `ram_dual_clock` 56-57 and 62-64 (18) | Simulation-only code (`ifndef SYNTHESIS` or the model side of `ifdef SYNTHESIS`) that runs only on a read and write of one address in one cycle, which fails the case. Every run has zero collisions. |
| Inputs tied off where the module is used | `ram_tdp` 42-43, `store_round_robin` 32 and 46 (4) | `table_copy` ties port B write enable of both table RAMs to 0, and the link table and write path arbiters tie `high` to 0. |
| `default` arms of complete case statements | `rgmii_rx_mac` 222-223, `rgmii_tx_mac` 250-251, `port_control` 121-122, `chunk_writer` 387-388, `ipv4_engine` 327-328 (10) | The state register only ever takes the values of named states, so the arm is reached only from a corrupted register. |
| Branches that end in `return` | `free_list` 147-148, `counter_bank` 34-35, 37-39 and 52-57 (13) | Verilator 5.046 loses the count of a branch whose body is a `return`. A ten-line module run for 100 calls, 10 of them through such a branch, shows the branch at 0. The free FIFO pointers do wrap: `advance` was entered 345 times more than its other branch counts. The byte and ECC counter kinds, which `kind_of` returns this way, are checked by the model, the byte counters in every case. |
| Elaboration-time function | `counter_bank` 45-48 (4) | `ring_position` sets local parameters only and is never called in simulation. |
| Unused counter kind | `counter_bank` 318 (1) | The scan ring skips numbers 30 and 31 of each port, the only ones of kind `KIND_NONE`. |
| Beyond the stimulus format and the testbench | `rgmii_rx_mac` 155-156, 159, 170, 174-175, `spi_slave` 74 (7) | RX_ER before the SFD, a byte that is neither preamble nor SFD, and a frame that ends right after its SFD cannot be written as stimulus, because the PHY model sends a clean preamble and a `frame` line has at least one byte. The testbench SPI host never clocks more than 64 bits under one chip select. |
| Not reachable by construction | `rgmii_rx_mac` 120, `rgmii_tx_mac` 180-183, 207, 213-214, 238, `chunk_writer` 207-208 (11) | `finish` is never called with nothing gathered, because its caller handles that frame first. The egress writes eight entries of a frame's first word before any END and ends every frame it starts, so the transmit MAC never sees END or START right after START, or START inside a frame. `sent` cannot reach 2044 bytes with frames of at most 1522. `write_done` follows `write_ready` by three cycles. |
| Timing windows that no case meets | `rgmii_rx_mac` 125-131, `rgmii_tx_mac` 178-179, 190-191 and 227-229, `host_bus` 219-221 and 227-230, `ipv4_engine` 321 and 324 (23) | A full RX FIFO in the cycle a frame ends with a partial word (a full FIFO at other moments is reached). A transmit reset during the inter-frame wait, the preamble, or the FCS of a good frame (the transmit resets of the cases fell in a frame's data or in the FCS of a frame already bad; on the earlier RTL one of 47 resets in an FCS met a good frame, on 4a40bc7 none of 48). An access already under way when the core becomes unavailable, or a core answer later than the turnaround byte, both of which need a PLL unlock inside the 421 ns of a core access. An engine result still untaken when the next is ready, which needs the drain queue to stay full or eight engines to pick one port at once. |
| Admission refused for lack of buffer | `chunk_writer` 153, 314, 318, 321, 325-331, 333-336 (15) | No case drives `CNT_DROP_NO_BUFFER`. The queue limit holds each port below 15/16 of the free chunks, so a refusal needs the queues together to hold all but about 24 chunks plus the open reservations. We tried all eight ports sending 1518-byte frames in step to one egress port at a time at `QUEUE_FRACTION` 15, moving on as each queue met its limit, in three schedules taken from a fluid model of the limits, and in two more where a high-class flow into each full port was meant to keep its low-class queue from draining. The lowest `FREE_COUNT` read was 313, and every drop was a queue-limit drop (the limit counts both classes, so the high-class flows were dropped too). None of these schedules was kept as a case. The writer unit testbench has a test of refused frames (`refuse`). |

## Checks of the tools

`tools/coverage_report.py` was seen to fail on bad input (on the data of the
run on the earlier RTL): the merged data with
a truncated line appended gives exit 2 and `unparsed line "C 'truncated"`, a
missing file and data without the points of `rtl/host` give exit 2, and
`--minimum 95` gives exit 1. Its unit tests cover these cases and more. The
whole run was seen to fail with the model replaced by `/bin/false`
(`JUDGE=/bin/false`): 0 passed, 30 failed, exit 1.

## What was not checked

* The coverage run judges each case as `tb/run_case.sh` does, and nothing
  more, so a reached line is checked only as far as the model and the
  testbench check it. The MDIO reads of `host_registers` are checked only
  against their expected values in the stimulus, which come from the
  testbench PHY model.
* Branch, toggle and expression coverage were not collected.
* The timing windows above are not shown to be reachable or unreachable.
  The PLL unlock and transmit reset windows are where reset cases with
  `pll` lines would add lines.
