# Out-of-context unit timing

Every unit of the image is synthesized and placed alone on the LFE5U-85F in CABGA554, speed grade 8, and checked at about a third above the clock it runs on in the design: 104 MHz for `core_clk` (78.125 MHz), 167 MHz for the receive and transmit clocks (125 MHz) and 33 MHz for the management clock (25 MHz). A unit passes when every clock of it meets its target on both seeds.

Command, from the top of a checkout (yosys 0.69 with its built-in `read_slang`, nextpnr-ecp5 0.11.1):

    python3 flow/ooc/run_ooc.py                       # make ooc, once the Makefile has the target
    python3 flow/ooc/run_ooc.py --only free_list      # one unit again

The units, their top modules, clocks, targets and seeds are listed in `flow/ooc/units.csv`. For each unit the script:

- reads only the files that the top needs, found by name from the file list of the design and `flow/ooc/wrappers/`, so a file broken while it is being edited fails only the units that use it,
- elaborates the top with `read_slang -D SYNTHESIS` and takes its port list,
- writes a register shell `ooc_<top>` around it (below),
- runs `synth_ecp5 -nowidelut -top ooc_<top> -json`,
- runs `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq F --seed S --report` for seeds 1 and 2 side by side, where F is the highest target of the unit.

At most 8 tool processes run at once, and each yosys or nextpnr run that takes longer than 20 minutes is killed and counts as a failure. A unit that does not elaborate or synthesize, a missing report, or a clock missing from a report is a failure too. The script prints the table below and `N passed, M failed`, writes `build/ooc/summary.md` and `build/ooc/results.json`, and exits non-zero when any unit fails. The whole run takes about 5 minutes on this machine.

## Wrappers

Out of context, nextpnr places no I/O cells and times no path that starts or ends at a top-level port. A test design showed this: its input-to-register multiplier path and its register-to-output logic were missing from the report. Every unit is therefore timed inside a shell that the script writes from the unit's port list, with one register on every input and every output port, on the clock of that port. This makes the logic between the unit's ports and its own registers a timed path, as if every neighbour were registered. The shell's registers are in the FF counts, and their number is given in parentheses. No unit needs its buses reduced through a shift or XOR chain, because out of context the port count takes no pins, and outputs that stay top-level ports keep all of the logic.

Three units are timed with a neighbour, joined by a wrapper in `flow/ooc/wrappers/` before the shell is put around it:

| Unit | Top | Contents |
|---|---|---|
| ipv4_engine | `engine_pair` | two engines on one `table_copy`, as each pair of ports is built |
| egress_port | `egress_with_mac_table` | one egress port with `nexthop_mac_table`, whose other seven request ports are brought out |
| core_registers | `registers_with_counters` | `core_registers` with `counter_bank` on its read port |

The core gives every unit a registered copy of the core reset of its own (the free list, and for each port the receive side with its writer, the engine and the egress side), so that no flop drives the whole device. `allocate_loop` and `queue_accounting` build the same copies: one for the free list and one for each writer or egress port, all behind the shell's reset register. Before 5f78bb2 they fed the shell's single reset register to every unit, which made the reset's fan-out the worst path of `allocate_loop` on grade 7. The other wrappers still feed one reset to their two or three units.

`host_bus` already contains `spi_slave` and both `mdio_master` instances. `async_fifo` has two clocks, and each side is judged against 167 MHz. The same module takes the 125 MHz clock on its write side as an RX FIFO and on its read side as a TX FIFO, so both sides must meet the receive and transmit target.

## Results

Latest run, on the release commit 19057d3 (`make ooc`, 8 jobs, 7 minutes): `12 passed, 0 failed`.

| Unit | Clock | LUT4 | FF (wrapper) | DP16KD | Target MHz | Fmax seed 1 | Fmax seed 2 | Result | Critical path start | Critical path end |
|---|---|---|---|---|---|---|---|---|---|---|
| chunk_store | core_clk | 6193 | 6076 (3143) | 99 | 104 | 117.9 | 118.8 | pass | `write_valid_q_TRELLIS_FF_Q_6.Q` | `unit.write_path.arbiter.ahead_TRELLIS_FF_Q_55.DI` |
| free_list | core_clk | 1348 | 1142 (490) | 3 | 104 | 130.0 | 128.3 | pass | `unit.slot_valid_TRELLIS_FF_Q_8.Q` | `unit.drop_above_TRELLIS_FF_Q_9.DI` |
| chunk_writer | core_clk | 197 | 1132 (453) | 0 | 104 | 170.9 | 178.4 | pass | `unit.chunk_closed_TRELLIS_FF_Q.Q` | `unit.gather_TRELLIS_FF_Q_167.LSR` |
| ipv4_engine | core_clk | 731 | 1156 (426) | 6 | 104 | 152.3 | 140.8 | pass | `unit.g_engine[0].engine.checksum_sum_TRELLIS_FF_Q_2.Q` | `unit.g_engine[0].engine.decision_LUT4_Z_1_B_TRELLIS_FF_Q.DI` |
| descriptor_crossbar | core_clk | 1594 | 649 (521) | 0 | 104 | 136.8 | 140.1 | pass | `desc_valid_q_TRELLIS_FF_Q_4.Q` | `unit.g_egress[4].last_TRELLIS_FF_Q_4.CE` |
| egress_port | core_clk | 783 | 1592 (745) | 3 | 104 | 124.7 | 120.5 | pass | `other_mac_request_q_TRELLIS_FF_Q_3.Q` | `unit.nexthop_macs.u_table.memory.0.1.ADB8` |
| core_registers | core_clk | 1355 | 5791 (1072) | 2 | 104 | 118.6 | 112.4 | pass | `unit.counters.stage2_sample_TRELLIS_FF_Q_3.Q` | `unit.counters.stage3_delta_TRELLIS_FF_Q_10.DI` |
| rgmii_rx_mac | rx_clock | 232 | 200 (61) | 0 | 167 | 187.8 | 177.8 | pass | `unit.position_TRELLIS_FF_Q.Q` | `unit.write_entry_TRELLIS_FF_Q_18.LSR` |
| rgmii_tx_mac | tx_clock | 405 | 291 (64) | 0 | 167 | 198.3 | 184.0 | pass | `tx_reset_q_TRELLIS_FF_Q.Q` | `unit.head_word_TRELLIS_FF_Q_7.CE` |
| async_fifo | write_clock | 103 | 286 (91) | 1 | 167 | 186.1 | 187.0 | pass | `unit.write_binary_TRELLIS_FF_Q_7.Q` | `unit.write_free_TRELLIS_FF_Q_9.DI` |
| async_fifo | read_clock | 103 | 286 (91) | 1 | 167 | 189.3 | 194.9 | pass | `unit.u_ram.memory.0.0.DOB16` | `unit.read_entry_TRELLIS_FF_Q_35.M` |
| port_control | core_clock | 31 | 48 (12) | 0 | 104 | 316.7 | 340.6 | pass | `unit.silence_TRELLIS_FF_Q_4.Q` | `unit.running_TRELLIS_FF_Q_9.LSR` |
| host_bus | clock | 355 | 617 (117) | 0 | 33 | 176.5 | 178.9 | pass | `unit.u_spi.command_address_TRELLIS_FF_Q_10.Q` | `unit.g_mdio[1].u_master.frame_TRELLIS_FF_Q_7.CE` |

Against the run on 9480836 below, the engine, egress port, core registers and
transmit MAC changed. The egress port's slack shrank (120.5 to 124.7 MHz
against 129.7 to 131.5) with its critical path now from another port's MAC
table request into the table's address, and the transmit MAC reached 184.0 to
198.3 MHz.

### Run on 9480836

Latest run, on commit 9480836 (the block RAM output registers of the buffer, the link arbiter on captured requests, the writer stage, the egress and engine changes for the full-design route), 3 jobs, 7 minutes: `12 passed, 0 failed`.

| Unit | Clock | LUT4 | FF (wrapper) | DP16KD | Target MHz | Fmax seed 1 | Fmax seed 2 | Result | Critical path start | Critical path end |
|---|---|---|---|---|---|---|---|---|---|---|
| chunk_store | core_clk | 6193 | 6076 (3143) | 99 | 104 | 117.9 | 118.8 | pass | `write_valid_q_TRELLIS_FF_Q_6.Q` | `unit.write_path.arbiter.ahead_TRELLIS_FF_Q_55.DI` |
| free_list | core_clk | 1348 | 1142 (490) | 3 | 104 | 130.0 | 128.3 | pass | `unit.slot_valid_TRELLIS_FF_Q_8.Q` | `unit.drop_above_TRELLIS_FF_Q_9.DI` |
| chunk_writer | core_clk | 197 | 1132 (453) | 0 | 104 | 170.9 | 178.4 | pass | `unit.chunk_closed_TRELLIS_FF_Q.Q` | `unit.gather_TRELLIS_FF_Q_167.LSR` |
| ipv4_engine | core_clk | 718 | 1152 (426) | 6 | 104 | 149.7 | 137.2 | pass | `unit.g_engine[0].engine.checksum_sum_TRELLIS_FF_Q_2.Q` | `unit.g_engine[0].engine.reason_TRELLIS_FF_Q_9.DI` |
| descriptor_crossbar | core_clk | 1594 | 649 (521) | 0 | 104 | 136.8 | 140.1 | pass | `desc_valid_q_TRELLIS_FF_Q_4.Q` | `unit.g_egress[4].last_TRELLIS_FF_Q_4.CE` |
| egress_port | core_clk | 784 | 1594 (746) | 3 | 104 | 131.5 | 129.7 | pass | `unit.nexthop_macs.last_TRELLIS_FF_Q.Q` | `unit.nexthop_macs.u_table.memory.0.0.ADB13` |
| core_registers | core_clk | 1419 | 6150 (1096) | 2 | 104 | 117.1 | 109.3 | pass | `unit.counters.stage2_sample_TRELLIS_FF_Q.Q` | `unit.counters.stage3_delta_TRELLIS_FF_Q_10.DI` |
| rgmii_rx_mac | rx_clock | 232 | 200 (61) | 0 | 167 | 187.8 | 177.8 | pass | `unit.position_TRELLIS_FF_Q.Q` | `unit.write_entry_TRELLIS_FF_Q_18.LSR` |
| rgmii_tx_mac | tx_clock | 413 | 291 (64) | 0 | 167 | 185.1 | 196.9 | pass | `unit.crc_TRELLIS_FF_Q_4.Q` | `unit.fcs_TRELLIS_FF_Q_15.DI` |
| async_fifo | write_clock | 103 | 286 (91) | 1 | 167 | 186.1 | 187.0 | pass | `unit.write_binary_TRELLIS_FF_Q_7.Q` | `unit.write_free_TRELLIS_FF_Q_9.DI` |
| async_fifo | read_clock | 103 | 286 (91) | 1 | 167 | 189.3 | 194.9 | pass | `unit.u_ram.memory.0.0.DOB16` | `unit.read_entry_TRELLIS_FF_Q_35.M` |
| port_control | core_clock | 31 | 48 (12) | 0 | 104 | 316.7 | 340.6 | pass | `unit.silence_TRELLIS_FF_Q_4.Q` | `unit.running_TRELLIS_FF_Q_9.LSR` |
| host_bus | clock | 355 | 617 (117) | 0 | 33 | 176.5 | 178.9 | pass | `unit.u_spi.command_address_TRELLIS_FF_Q_10.Q` | `unit.g_mdio[1].u_master.frame_TRELLIS_FF_Q_7.CE` |

The previous run, on commit b7fa0f4, also passed all 12. The chunk store's critical path is still the write arbiter's order update.

The free list now reaches 128.3 to 130.0 MHz: its release counts are summed in a
registered adder tree, and each drop source has a holding slot. Its critical
path is now the drain's round-robin pick among the slots.

### First run

Run on the tree as it stood, with free list and chunk writer still being finished:

| Unit | Clock | LUT4 | FF (wrapper) | DP16KD | Target MHz | Fmax seed 1 | Fmax seed 2 | Result | Critical path start | Critical path end |
|---|---|---|---|---|---|---|---|---|---|---|
| chunk_store | core_clk | 5897 | 5786 (3143) | 99 | 104 | 124.4 | 117.9 | pass | `core_reset_q_TRELLIS_FF_Q.Q` | `unit.links.blocks[2].ram.memory.0.0.ADA12` |
| free_list | core_clk | 1176 | 906 (490) | 3 | 104 | 67.0 | 64.0 | fail | `release_count_q_TRELLIS_FF_Q.Q` | `unit.release_total_TRELLIS_FF_Q_7.DI` |
| chunk_writer | core_clk | 213 | 1094 (453) | 0 | 104 | 156.6 | 161.7 | pass | `read_valid_q_TRELLIS_FF_Q.Q` | `unit.gather_TRELLIS_FF_Q_222.CE` |
| ipv4_engine | core_clk | 732 | 1152 (426) | 6 | 104 | 147.7 | 134.5 | pass | `unit.g_engine[0].engine.checksum_sum_TRELLIS_FF_Q_19.Q` | `unit.g_engine[0].engine.bank_acquire_TRELLIS_FF_Q_1.LSR` |
| descriptor_crossbar | core_clk | 1594 | 649 (521) | 0 | 104 | 136.8 | 140.1 | pass | `desc_valid_q_TRELLIS_FF_Q_4.Q` | `unit.g_egress[4].last_TRELLIS_FF_Q_4.CE` |
| egress_port | core_clk | 812 | 1606 (746) | 3 | 104 | 126.9 | 129.5 | pass | `unit.nexthop_macs.last_TRELLIS_FF_Q.Q` | `unit.nexthop_macs.u_table.memory.0.0.ADB7` |
| core_registers | core_clk | 1444 | 6270 (1104) | 2 | 104 | 106.1 | 120.4 | pass | `unit.counters.stage2_sample_TRELLIS_FF_Q.Q` | `unit.counters.stage3_delta_TRELLIS_FF_Q_10.DI` |
| rgmii_rx_mac | rx_clock | 232 | 200 (61) | 0 | 167 | 187.8 | 177.8 | pass | `unit.position_TRELLIS_FF_Q.Q` | `unit.write_entry_TRELLIS_FF_Q_18.LSR` |
| rgmii_tx_mac | tx_clock | 416 | 287 (64) | 0 | 167 | 200.2 | 187.7 | pass | `unit.state_TRELLIS_FF_Q.Q` | `unit.buffer[1]_TRELLIS_FF_Q_2.CE` |
| async_fifo | write_clock | 104 | 284 (91) | 1 | 167 | 192.0 | 195.7 | pass | `unit.write_binary_TRELLIS_FF_Q_1.Q` | `unit.write_free_TRELLIS_FF_Q_5.DI` |
| async_fifo | read_clock | 104 | 284 (91) | 1 | 167 | 195.8 | 192.4 | pass | `unit.u_ram.memory.0.0.DOB16` | `unit.read_entry_TRELLIS_FF_Q_35.M` |
| port_control | core_clock | 31 | 48 (12) | 0 | 104 | 316.7 | 340.6 | pass | `unit.silence_TRELLIS_FF_Q_4.Q` | `unit.running_TRELLIS_FF_Q_9.LSR` |
| host_bus | clock | 354 | 617 (117) | 0 | 33 | 173.8 | 172.6 | pass | `unit.u_spi.command_address_TRELLIS_FF_Q_9.Q` | `unit.g_mdio[1].u_master.frame_TRELLIS_FF_Q_63.CE` |

The script ended with `11 passed, 1 failed` and exit status 1. LUT4 counts exclude carry cells (CCU2C). Cells named without `unit.` belong to the shell. The critical path shown is the one of the slower seed.

## Speed grade 7, before re-timing

`make ooc SPEED=7 OOC_ARGS="--jobs 6"` on b5bf8e2, a clean tree, with the
targets of grade 8 (a third above each clock), 5 minutes: `8 passed, 6 failed`.
This is the starting point for grade 7. Against release 1.0 the free list has
a holding slot per port, the egress port compares its queue limit a cycle
ahead and the next-hop MAC table registers its pick, which is where
`queue_accounting` and `allocate_loop` were timed first.

| Unit | Clock | LUT4 | FF (wrapper) | DP16KD | Target MHz | Fmax seed 1 | Fmax seed 2 | Result | Critical path start | Critical path end |
|---|---|---|---|---|---|---|---|---|---|---|
| chunk_store | core_clk | 6193 | 6076 (3143) | 99 | 104 | 96.9 | 93.9 | fail | `write_valid_q_TRELLIS_FF_Q_5.Q` | `unit.write_path.arbiter.ahead_TRELLIS_FF_Q_6.M` |
| free_list | core_clk | 1351 | 1246 (490) | 3 | 104 | 102.8 | 105.2 | fail | `unit.slot_valid_TRELLIS_FF_Q_4.Q` | `unit.drop_above_TRELLIS_FF_Q_9.DI` |
| chunk_writer | core_clk | 197 | 1132 (453) | 0 | 104 | 165.6 | 159.4 | pass | `unit.chunk_closed_TRELLIS_FF_Q.Q` | `unit.gather_TRELLIS_FF_Q_132.LSR` |
| ipv4_engine | core_clk | 731 | 1156 (426) | 6 | 104 | 119.5 | 126.5 | pass | `unit.g_engine[0].engine.checksum_sum_TRELLIS_FF_Q_19.Q` | `unit.g_engine[0].engine.bank_acquire_TRELLIS_FF_Q_1.LSR` |
| descriptor_crossbar | core_clk | 1594 | 649 (521) | 0 | 104 | 123.2 | 124.5 | pass | `unit.g_egress[4].last_TRELLIS_FF_Q.Q` | `unit.g_egress[4].last_TRELLIS_FF_Q_5.CE` |
| egress_port | core_clk | 769 | 1624 (745) | 3 | 104 | 117.6 | 121.6 | pass | `unit.egress.held_TRELLIS_FF_Q.Q` | `unit.egress.queued_chunks_TRELLIS_FF_Q_10.DI` |
| core_registers | core_clk | 1355 | 5791 (1072) | 2 | 104 | 103.7 | 101.3 | fail | `unit.counters.stage2_sample_TRELLIS_FF_Q_2.Q` | `unit.counters.stage3_delta_TRELLIS_FF_Q_10.DI` |
| rgmii_rx_mac | rx_clock | 232 | 200 (61) | 0 | 167 | 152.7 | 162.2 | fail | `unit.position_TRELLIS_FF_Q.Q` | `unit.write_entry_TRELLIS_FF_Q_15.LSR` |
| rgmii_tx_mac | tx_clock | 405 | 291 (64) | 0 | 167 | 172.3 | 169.9 | pass | `unit.state_TRELLIS_FF_Q_2.Q` | `unit.head_word_TRELLIS_FF_Q_31.CE` |
| async_fifo | write_clock | 103 | 286 (91) | 1 | 167 | 167.6 | 161.5 | fail | `unit.read_binary_seen_TRELLIS_FF_Q.Q` | `unit.write_free_TRELLIS_FF_Q_7.DI` |
| async_fifo | read_clock | 103 | 286 (91) | 1 | 167 | 165.6 | 165.3 | fail | `unit.u_ram.memory.0.0.DOB14` | `unit.read_entry_TRELLIS_FF_Q_33.M` |
| port_control | core_clock | 31 | 48 (12) | 0 | 104 | 278.4 | 273.6 | pass | `unit.silence_TRELLIS_FF_Q_5.Q` | `unit.running_TRELLIS_FF_Q_5.LSR` |
| host_bus | clock | 355 | 617 (117) | 0 | 33 | 148.6 | 152.7 | pass | `unit.u_spi.command_address_TRELLIS_FF_Q_12.Q` | `unit.g_mdio[1].u_master.frame_TRELLIS_FF_Q_14.CE` |
| allocate_loop | core_clk | 4027 | 6950 (766) | 3 | 104 | 105.0 | 112.7 | pass | `unit.free_chunks.slot_valid_TRELLIS_FF_Q_15.Q` | `unit.free_chunks.drop_above_TRELLIS_FF_Q_9.DI` |
| queue_accounting | core_clk | 6499 | 8228 (970) | 11 | 104 | 105.9 | 103.4 | fail | `unit.free_chunks.slot_valid_TRELLIS_FF_Q_15.Q` | `unit.free_chunks.staged_head_TRELLIS_FF_Q_1.DI` |

The loops, timed from the same routes with `tools/loop_paths.py`:

| Loop | Unit | MHz seed 1 | MHz seed 2 | Worst path start | Worst path end | Logic levels |
|---|---|---|---|---|---|---|
| scoreboard compare | chunk_store | 114.9 | 109.3 | `unit.scheduler.snapshot_valid_TRELLIS_FF_Q_6.Q` | `unit.scheduler.data_eligible_TRELLIS_FF_Q_4.DI` | 8 |
| read address multiplexer | chunk_store | 129.0 | 134.1 | `unit.scheduler.pair_address_TRELLIS_FF_Q_28.Q` | `unit.array.rows[0].blocks[25].registered.ram.block.ADB4` | 2 |
| read data multiplexer | chunk_store | 208.3 | 217.6 | `unit.array.rows[0].blocks[3].registered.ram.block.DOB0` | `unit.array.read_code_TRELLIS_FF_Q_86.DI` | 2 |
| read data decode | chunk_store | 120.2 | 128.2 | `unit.decoder.stage_syndrome_TRELLIS_FF_Q_2.Q` | `unit.decoder.uncorrectable_TRELLIS_FF_Q.DI` | 7 |
| free list allocate loop | allocate_loop | 113.3 | 121.2 | `core_reset_q_TRELLIS_FF_Q.Q` | `unit.writers[6].writer.need_next_TRELLIS_FF_Q.LSR` | 8 |
| queue accounting | queue_accounting | 105.9 | 106.9 | `unit.ports[7].egress.link_pending_TRELLIS_FF_Q.Q` | `unit.ports[7].egress.queued_chunks_TRELLIS_FF_Q_8.DI` | 14 |
| free handshake | queue_accounting | 112.5 | 104.8 | `unit.free_chunks.free_ready_all_TRELLIS_FF_Q.Q` | `unit.free_chunks.admit_above_TRELLIS_FF_Q_6.DI` | 9 |

The six misses are the store's write arbiter (its rotating priority over
eight writers, 13 logic levels with a carry chain, 7.5 ns of routing), the
free list's sixteen-way drop pick into `drop_above` (also the path of
`queue_accounting` on seed 2, which holds the free list), the counter bank's
read-modify-write stage, the receive MAC's write entry through the set or
reset input, and the async FIFO's free count on the write side and the block
RAM output on the read side, which has no output register. The loops that
the requirements name all stay above 104 MHz on both seeds, the queue
accounting loop by the least, 1.8 % on seed 1.

## Grade 7 after re-timing: bec627c

`make ooc SPEED=7 OOC_ARGS="--jobs 4"` on a clean clone of bec627c, 14
minutes on a loaded machine: `12 passed, 2 failed`. The whole design of the
same commit meets every clock on all four grade-7 seeds (`runs/pnr`, *Grade 7
closed*), so the two misses below are misses of the third of margin that a
unit alone should keep, not of the clock.

| Unit | Clock | LUT4 | FF (wrapper) | DP16KD | Target MHz | Fmax seed 1 | Fmax seed 2 | Result | Critical path start | Critical path end |
|---|---|---|---|---|---|---|---|---|---|---|
| chunk_store | core_clk | 10141 | 7372 (3344) | 99 | 104 | 106.6 | 101.1 | fail | `unit.write_path.requested_TRELLIS_FF_Q.Q` | `unit.write_path.accepted_data_TRELLIS_FF_Q_214.DI` |
| free_list | core_clk | 1264 | 1298 (505) | 3 | 104 | 117.1 | 110.6 | pass | `unit.chain_state_TRELLIS_FF_Q_1.Q` | `unit.queue_room_TRELLIS_FF_Q.DI` |
| chunk_writer | core_clk | 517 | 1167 (453) | 0 | 104 | 196.5 | 201.1 | pass | `unit.frame_open_TRELLIS_FF_Q.Q` | `unit.frame_open_TRELLIS_FF_Q.CE` |
| ipv4_engine | core_clk | 668 | 1160 (426) | 6 | 104 | 139.5 | 137.7 | pass | `unit.g_engine[0].engine.destination_TRELLIS_FF_Q_3.Q` | `unit.tables.endpoints.memory.0.0.ADA8` |
| descriptor_crossbar | core_clk | 1640 | 649 (521) | 0 | 104 | 167.8 | 164.3 | pass | `desc_port_q_TRELLIS_FF_Q_20.Q` | `unit.g_egress[2].last_TRELLIS_FF_Q.M` |
| egress_port | core_clk | 815 | 1703 (762) | 3 | 104 | 113.7 | 118.9 | pass | `unit.egress.held_TRELLIS_FF_Q.Q` | `unit.egress.queued_chunks_TRELLIS_FF_Q_10.DI` |
| core_registers | core_clk | 1485 | 6018 (1072) | 2 | 104 | 141.2 | 141.6 | pass | `unit.registers.address_TRELLIS_FF_Q.Q` | `unit.registers.host_read_data_TRELLIS_FF_Q_11.DI` |
| rgmii_rx_mac | rx_clock | 229 | 198 (61) | 0 | 167 | 191.7 | 181.6 | pass | `unit.data_byte_TRELLIS_FF_Q_5.Q` | `unit.crc_good_TRELLIS_FF_Q.DI` |
| rgmii_tx_mac | tx_clock | 421 | 291 (64) | 0 | 167 | 185.9 | 174.6 | pass | `unit.held_TRELLIS_FF_Q_2.Q` | `unit.fcs_TRELLIS_FF_Q_6.CE` |
| async_fifo | write_clock | 180 | 325 (91) | 1 | 167 | 181.1 | 189.6 | pass | `unit.read_binary_seen_TRELLIS_FF_Q_3.Q` | `unit.write_has_room_TRELLIS_FF_Q.DI` |
| async_fifo | read_clock | 180 | 325 (91) | 1 | 167 | 186.8 | 186.6 | pass | `unit.read_request_TRELLIS_FF_Q.Q` | `unit.has_entries_TRELLIS_FF_Q.DI` |
| port_control | core_clock | 31 | 48 (12) | 0 | 104 | 278.4 | 273.6 | pass | `unit.silence_TRELLIS_FF_Q_5.Q` | `unit.running_TRELLIS_FF_Q_5.LSR` |
| host_bus | clock | 355 | 617 (117) | 0 | 33 | 148.6 | 152.7 | pass | `unit.u_spi.command_address_TRELLIS_FF_Q_12.Q` | `unit.g_mdio[1].u_master.frame_TRELLIS_FF_Q_14.CE` |
| allocate_loop | core_clk | 6687 | 7280 (781) | 3 | 104 | 98.9 | 97.4 | fail | `core_reset_q_TRELLIS_FF_Q.Q` | `unit.writers[7].writer.state_TRELLIS_FF_Q_3.DI` |
| queue_accounting | core_clk | 6789 | 8779 (988) | 11 | 104 | 106.6 | 111.0 | pass | `unit.free_chunks.queue_count_TRELLIS_FF_Q_3.Q` | `unit.free_chunks.queue_room_TRELLIS_FF_Q.DI` |

The loops, timed from the same routes with `tools/loop_paths.py`:

| Loop | Unit | MHz seed 1 | MHz seed 2 | Worst path start | Worst path end | Logic levels |
|---|---|---|---|---|---|---|
| scoreboard compare | chunk_store | 106.6 | 102.4 | `unit.scheduler.snapshot_chunk_TRELLIS_FF_Q_33.Q` | `unit.scheduler.data_eligible_TRELLIS_FF_Q_8.DI` | 8 |
| read address multiplexer | chunk_store | 130.7 | 113.1 | `unit.scheduler.pair_address_TRELLIS_FF_Q_39.Q` | `unit.array.rows[2].blocks[21].registered.ram.block.CEB` | 3 |
| read data multiplexer | chunk_store | 225.8 | 214.3 | `unit.array.rows[0].blocks[15].registered.ram.block.DOB3` | `unit.array.read_code_TRELLIS_FF_Q_266.DI` | 2 |
| read data decode | chunk_store | 124.8 | 123.2 | `unit.decoder.stage_syndrome_TRELLIS_FF_Q_31.Q` | `unit.decoder.uncorrectable_TRELLIS_FF_Q.DI` | 7 |
| free list allocate loop | allocate_loop | 139.9 | 124.1 | `unit.free_chunks.staged_free_TRELLIS_FF_Q.Q` | `unit.free_chunks.prefetch_TRELLIS_FF_Q_12.DI` | 7 |
| queue accounting | queue_accounting | 111.3 | 114.5 | `unit.ports[4].egress.link_pending_TRELLIS_FF_Q.Q` | `unit.ports[4].egress.queued_chunks_TRELLIS_FF_Q_10.DI` | 16 |
| free handshake | queue_accounting | 114.0 | 114.8 | `unit.free_chunks.free_ready_all_TRELLIS_FF_Q.Q` | `unit.free_chunks.admit_above_TRELLIS_FF_Q_5.DI` | 9 |

Against the run before re-timing, the write arbiter, the counter bank, the
MACs and the FIFO pass, and the FIFO's read side now ends on its registered
test for entries instead of the block output. Two units miss:

* `chunk_store` reaches 106.6 and 101.1 MHz. Seed 2 ends on the write path's
  captured request into the accepted data register (7 logic levels). The
  store grew from 6,193 to 10,141 LUT4 with the fetch request, the passed
  lists and the second drain reader, and its scoreboard compare, the loop
  that the requirements name, fell from 109.3 to 102.4 MHz on seed 2.
* `allocate_loop` reaches 98.9 and 97.4 MHz, on a path through a writer's
  early admission of the frame behind (`chunk_wanted`, `ahead_grant`,
  `released`, `next_valid` into `state`, 13 logic levels) that starts at the
  shell's reset register. The allocate loop itself stays at 124.1 MHz or more.

The queue accounting loop is at 111.3 and 114.5 MHz, the free list's
allocate loop at 139.9 and 124.1 MHz, the read address multiplexer at 130.7
and 113.1 MHz and the read data multiplexer above 214 MHz. Neither miss was
worked on further, because the full design closes.

## Grade 7: receive and transmit units

The receive MAC, the transmit MAC and the async FIFO were re-timed for grade 7
in 53dd2a6 (FIFO), 708cac9 and 030e53f (MACs), and measured on 570a0e5, which
has the same RTL, with
`make ooc SPEED=g OOC_ARGS="--only rgmii_tx_mac,rgmii_rx_mac,async_fifo --jobs 2"`
for g = 7 and 8. The grade 7 figures before are those of the run above on b5bf8e2, and the
grade 8 figures before come from the same command on b5bf8e2. All three units
now pass 167 MHz on both seeds and both grades: `3 passed, 0 failed` each time.

| Unit | Clock | Seed | Grade 7 before | Grade 7 after | Grade 8 before | Grade 8 after |
|---|---|---|---|---|---|---|
| rgmii_rx_mac | rx_clock | 1 | 152.7 | 191.7 | 187.8 | 213.1 |
| rgmii_rx_mac | rx_clock | 2 | 162.2 | 181.6 | 177.8 | 217.2 |
| rgmii_tx_mac | tx_clock | 1 | 172.3 | 185.9 | 198.3 | 213.9 |
| rgmii_tx_mac | tx_clock | 2 | 169.9 | 174.6 | 184.0 | 217.9 |
| async_fifo | write_clock | 1 | 167.6 | 197.7 | 186.1 | 220.4 |
| async_fifo | write_clock | 2 | 161.5 | 208.0 | 187.0 | 212.2 |
| async_fifo | read_clock | 1 | 165.6 | 211.3 | 189.3 | 243.0 |
| async_fifo | read_clock | 2 | 165.3 | 216.1 | 194.9 | 264.8 |

Figures are MHz against a target of 167. The units shrank a little: the
receive MAC from 232 to 229 LUT4 and 200 to 198 flops, the FIFO from 103 to
88 LUT4 and 286 to 250 flops (its 36 output flops are now inside the block
RAM), while the transmit MAC grew from 405 to 421 LUT4 at 291 flops.

### FIFO read side

The read data left the DP16KD latch without its output register and went
straight into the fabric register `read_entry`. On grade 7 the latch alone
takes 5.05 ns from the clock:

```
Info:   clk-to-q  5.05  5.05 Source unit.u_ram.memory.0.0.DOB14
Info:                          Sink unit.read_entry_TRELLIS_FF_Q_33.M
Info:      setup  0.00  6.05 Source unit.read_entry_TRELLIS_FF_Q_33.M
```

In the full design on seed 2 the same path had 5.31 ns of routing behind it
and held `tx_clk` to 96.57 MHz. `ram_dual_clock` now instantiates the DP16KD
itself, in 512 x 36 mode as synthesis maps the inferred memory, with
`REGMODE_B` set to `OUTREG`. The block's output register is the FIFO's
output stage and `advance` drives its `OCEB`, so `read_entry` is the register
of the RAM and the show-ahead read keeps its timing: an entry is shown on the
fourth read edge after its pointer reaches the synchronizer, as before, and no
latency figure of the *Specification* changes. The read side's worst path is
now the pointer compare into `CEB` and the next address.

### FIFO write side

The free count was `DEPTH - (write_binary - read_binary_seen)`, two carry
chains in series ahead of `write_free` and `write_has_room` (6.19 ns on seed
2). The read pointer plus `DEPTH` is the read pointer with its top bit
inverted, so the free count before and after the current write are now each
one subtraction of two registers, the second from `write_binary_after`.

### MAC state on the set and reset inputs

yosys turns every branch that loads a constant into the slice's synchronous
set or reset: `if (tx_reset || pop) head_valid <= 0`, `crc <= CRC_INIT` in
IDLE, an enum state assigned from constants, the zero fields of an END entry.
The decode then ends on the LSR input, which has 0.356 ns of setup on grade 7
and is shared by both flops of a slice. The receive MAC's worst path on seed 1
ended there:

```
Info:      logic  0.21  5.39 Source unit.state_LUT4_C.F
Info:    routing  0.80  6.19 Net unit.state_LUT4_C_Z (58,32) -> (55,31)
Info:                          Sink unit.write_entry_TRELLIS_FF_Q_15.LSR
Info:      setup  0.36  6.55 Source unit.write_entry_TRELLIS_FF_Q_15.LSR
```

Both MACs now keep their state one-hot with plain next-state equations, and a
forced value is written as a mask (`crc_next | {32{in_hunt}}`,
`{4{!tx_enable}} & (gap + 1)`), which synthesis leaves on the data input. The
receive MAC's frame registers run in every state and are cleared while the SFD
is awaited, since in a frame each cycle either takes a byte or ends the frame.
The transmit MAC's reset in the FCS is kept in a flag (`aborted`) instead of
overwriting the outcome. `tools/lsr_report.py` lists every flop whose LSR is
driven by anything but a flop named as a reset, from the synthesized netlist:

| Netlist (`--within '^unit\.'`) | Flops | LSR constant | LSR from logic | LSR from another flop |
|---|---|---|---|---|
| rgmii_tx_mac, b5bf8e2 | 227 | 145 | 78 | 4 |
| rgmii_tx_mac, 570a0e5 | 227 | 227 | 0 | 0 |
| rgmii_rx_mac, b5bf8e2 | 138 | 28 | 110 | 0 |
| rgmii_rx_mac, 570a0e5 | 136 | 136 | 0 | 0 |

On the full netlist of 570a0e5 (`make synth`) the eight transmit MACs have
1816 flops and the eight receive MACs 1088, none of them with LSR driven by
logic. The reset copies stay where they were: one `tx_reset_mac` flop per
port in `router_core` and the receive reset synchronizer of each port, and
each reaches its MAC's flops through their data inputs.

With `--check` the script exits 1 when it lists a flop. On the netlist of
b5bf8e2 it listed 82 transmit MAC flops (`crc`, `sent`, `state`, `head_*`,
`fcs_left`, `gap` and others) and exited 1, on 570a0e5 it listed none and
exited 0, and a missing netlist stops it with an error.

### Full design, grade 8

`make pnr SEED=1` (grade 8) on 570a0e5, then `make crossings SEED=1`. Every
clock met, Router1 took 853 s:

| Clock | Target MHz | Reached MHz |
|---|---|---|
| core_clk | 78.125 | 89.72 |
| tx_clk | 125 | 154.30 |
| rgmii_rxc[0..7], lowest (port 5) | 125 | 146.22 |
| clk_25m | 25 | 129.05 |

The worst `tx_clk` path now runs from the TX FIFO's read pointer compare into
the RAM's `CEB` (6.48 ns, 4.75 ns of it routing). The crossing check found
662 crossing paths, none unlisted, and all 27 rows of `flow/crossings.csv`
within their bounds, with every hold group passing (smallest margin 0.317 ns
against 0.300 ns of skew). The crossing rows name synchronizers and the RAM by
pattern (`u_ram.*`), so the block RAM's new cell name `u_ram.block` needed no
change to the list or to *Clocks and resets*.

### Full design, grade 7

`make pnr SPEED=7 SEED=2` on fd8a583 (the RTL of 030e53f), seed 2 being the
one on which `tx_clk` had reached only 96.57 MHz. Every clock met, Router1
took 923 s (figures from its `report.json`):

| Clock | Target MHz | Reached MHz |
|---|---|---|
| core_clk | 78.125 | 81.05 |
| tx_clk | 125 | 134.34 |
| rgmii_rxc[0..7], lowest (port 5) | 125 | 126.09 |
| clk_25m | 25 | 113.22 |

The worst `tx_clk` path is again the TX FIFO's read pointer compare into
`CEB` (7.44 ns, 5.44 ns of it routing). This route's `nextpnr.log` was lost:
`make crossings SPEED=7 SEED=2`, run after 288d9ad had changed
`router_core.sv`, started a new synthesis and route, which was stopped. The
crossing check was then run directly on the routed netlist of the first
route, with the command that `make crossings` uses: 662 crossing paths, none
unlisted, all 27 rows within their bounds, and every hold group passing
(smallest margin 0.394 ns against 0.350 ns of skew).

### Checks run

On the RTL of 030e53f, with the reset copy of 288d9ad where noted:

- `make unit-mac`: 62 passed, 0 failed, with a new planted fault (the FIFO's
  output register loaded every cycle, caught as an entry out of order) and the
  transmit bench's event fault moved to the rewritten line.
- `make lint`, and `bash tb/run_case.sh smoke_short --sim verilator --scale ci`
  (1935 passed) before and after 288d9ad.
- `linerate_64` at full scale: pass, 71539 checks, latency worst 1420 ns and
  mean 1237 ns, the same as the release run, as expected with the FIFO
  crossings unchanged in length. `pll_unlock_midtraffic` at full scale: pass,
  5416 checks.
- `SCALE=ci JOBS=2 bash tb/run_cut_faults.sh` on 7764191 with the row
  `reset_ends_good` on the new ending line: caught in all six cases.
- `make four-state` failed at first on `rgmii_tx_ctl[1]`, unknown at 446 us:
  the one-hot sequence had taken an unknown reset copy at the first transmit
  edge and kept it, where the old `case` fell back to IDLE. With the copy
  starting set (288d9ad) the run passes, 206163 output changes judged, and its
  planted fault is caught.
- The rows of `tb/assertions/faults.tsv` on these files, run one at a time
  with `run_faults.sh --one`: `mac_writes_in_reset`, moved to the rewritten
  write enable line of the receive MAC, is caught by `rx_mac_idle_in_reset`,
  `tx_mac_reads_in_reset` by `tx_fifo_transfer_in_reset`,
  `fifo_offers_in_reset` by both FIFO valid checks and
  `fifo_overwrites_output` by `rx_fifo_entry_held`.
- The end-to-end flow tests on the two-clock test block (`pytest -k
  end_to_end`), which route one port's MACs and FIFOs and check their crossing
  rows: 5 passed.

### Not checked

- The FIFO's pointer registers still take their clear on LSR from the reset
  handshake (`read_clear`, `write_clear`, 88 flops per FIFO). They are on no
  critical path here and were left.
- The DP16KD in 512 x 36 mode is connected as yosys maps an inferred memory of
  that shape (the low half of the word on `DOA`). nextpnr's conversion of a
  `PDPW16KD` names the halves the other way round. Both are untested on a
  board, and the image has read its FIFOs this way since release 1.0.
- One seed of each grade was routed, not the four that a release needs, and
  the routes predate 288d9ad, which only gives eight flops their start value.

## Grade 7: engine, crossbar and registers

Three units were re-timed for grade 7 without a cycle added to a lookup or to
the forwarding path. The figures below come from

    make ooc SPEED=7 OOC_ARGS="--only core_registers,ipv4_engine,descriptor_crossbar,port_control,host_bus --jobs 2"
    make ooc SPEED=8 OOC_ARGS="--only core_registers,ipv4_engine,descriptor_crossbar,port_control,host_bus --jobs 2"

on 58dd316 for the engine and fca76b4 for the other four units, whose RTL did
not change after it (after), and, for grade 7 before, on b5bf8e2, where they
equal the run above. Grade 8 before is the results table at the top (19057d3). The RTL
of these five units did not change between 19057d3 and b5bf8e2, and the grade-8
run of b5bf8e2 gave the same figures for `core_registers`, `port_control` and
`host_bus`. Both seeds, MHz:

| Unit | Seed | Grade 7 before | Grade 7 after | Grade 8 before | Grade 8 after |
|---|---|---|---|---|---|
| ipv4_engine | 1 | 119.5 | 139.5 | 152.3 | 165.0 |
| ipv4_engine | 2 | 126.5 | 137.7 | 140.8 | 148.9 |
| descriptor_crossbar | 1 | 123.2 | 167.8 | 136.8 | 186.0 |
| descriptor_crossbar | 2 | 124.5 | 164.3 | 140.1 | 188.5 |
| core_registers | 1 | 103.7 | 141.2 | 118.6 | 168.8 |
| core_registers | 2 | 101.3 | 141.6 | 112.4 | 169.9 |
| port_control | 1 | 278.4 | 278.4 | 316.7 | 316.7 |
| port_control | 2 | 273.6 | 273.6 | 340.6 | 340.6 |
| host_bus | 1 | 148.6 | 148.6 | 176.5 | 176.5 |
| host_bus | 2 | 152.7 | 152.7 | 178.9 | 178.9 |

All five pass on both grades and seeds, the core units by at least 32 % on
grade 7. `port_control` and `host_bus` were not changed. Cell counts (LUT4, FF
with the shell) moved from 731 and 1156 to 668 and 1160 for the engine pair, from 1594 and 649 to 1640 and 649 for the crossbar, and
from 1355 and 5791 to 1485 and 6018 for the registers with the counter bank.

**Counter bank.** Before, the worst path ran from `stage2_sample` through the
LFSR-to-count table, a 7-bit subtraction and the modulo-63 correction into
`stage3_delta`, 10 logic levels with 7.0 ns of routing. In the full design the
OR of all held copies into `stage2_sample` came next (11.37 ns against
12.8). The held copies now feed a registered OR per port (nine groups), and
only the OR of the nine groups reaches `stage2_sample`. The RAM read moves a
cycle after the scan slot to meet it. The LFSR count and the wide differences
take one stage and the modulo-63 difference the next, so the pipeline has seven
cycles instead of five. The host read's block (`host_blocked`) is registered
from the stages one step back, since the pipeline never stalls, which takes
its five compares out of the scan ring's clock enable. That compare was the
worst path (host_index to `scan_idle` CE) after the first two changes.

**Engine.** The hand-off cycle took the checksum fold, its compare, the
priority of the drop reasons and the next state in one cycle
(`checksum_sum` to `bank_acquire`, and 11.86 ns to `state` in the full
design). The hand-off now registers the checksum result and two partial
reasons, and the next cycle (`S_CHECK`, which replaces `S_PROBE`) orders them
and issues the probe read at once, so a lookup still takes 26 cycles and the
bench still measures at most 26. A first version registered the folded sum
and compared it in `S_CHECK`, and the whole-design route below still found
that compare at 10.12 ns. The probe read goes out for every frame. On
grade 8 the search step then decoded `half == 0` into its clock enables, and a
registered `last_step` replaced it. The worst paths are now the search step
itself (`destination` to the endpoint RAM address, grade 7) and the head
capture (`entry_index` to `checksum_sum`, grade 8).

**Crossbar and engine outputs.** The crossbar's round robin found the lowest
offer with `x & (~x + 1)`, two carry chains behind the offers, and
`last` was enabled by the pick. The lowest offer is now found in LUTs, the
mask above the last grant comes from `last` alone, and `last` is enabled by
any offer. The engine's `desc_valid` and `drop_valid` are flops of their own
instead of `output_full` ANDed with `output_forward`, which was the start of
the full-design path into `last` (11.86 ns).

In the whole design we routed grade 7, seed 1, on b5bf8e2 and on 58dd316
(`make pnr SEED=1 SPEED=7`, about 30 minutes each) and timed the paths into
each unit with `tools/loop_paths.py` on the routed delays (clock `core`). The
route of b5bf8e2 gives exactly the three paths that were named against grade 7:

| Paths into | b5bf8e2 | 58dd316 | Worst path on 58dd316 |
|---|---|---|---|
| `crossbar` | 11.86 ns, from `output_forward` to `last` CE | 9.85 ns | `desc_valid` to `last`, 8 levels |
| `engine` | 11.86 ns, from `checksum_sum` to `state` | 9.20 ns | head slice to `da_match`, 8 levels |
| `counters` | 11.37 ns, from `lfsr_held` to `stage2_sample` | 8.68 ns | counter RAM output to `stage2_word` |
| `counters.stage2_sample` | 11.37 ns | 8.58 ns | `group_sample` to `stage2_sample`, 3 levels |
| `registers` | 12.07 ns, into `ecc_inject_armed` CE | 11.38 ns | the same path |

```
Max frequency for clock                   '$glbnet$core_clk': 78.61 MHz (PASS at 78.12 MHz)
Max frequency for clock                     '$glbnet$tx_clk': 134.90 MHz (PASS at 125.00 MHz)
```

Both clocks met on that one route of 58dd316, with its worst core path in a
chunk writer (`gather_full` into its own set or reset input, 12.72 ns). The
route of b5bf8e2 met core_clk at 79.86 MHz and missed tx_clk at 124.91 MHz,
and a route of fca76b4, whose engine still compared the folded sum in
`S_CHECK`, reached only 73.81 MHz with the store's write arbiter worst
(13.55 ns). One seed therefore says little about closure, and we claim none.
The path into `ecc_inject_armed` starts at a port's receive reset copy and
runs through the writer and the store's write path to `ecc_inject_used`, so it
is left to the store, since a register on our side would let an injection
reach a second word.

Checks on the final RTL: `make unit-engine` (8 passed), `make unit-host` (10
passed), `make lint`. The engine mutants whose lines were rewritten were moved
with them, and `release_bank1`, whose line had already been rewritten before
this work and no longer planted, was moved too. All five were caught. The
counter bench now also reads a counter whose drain is in the held stage, and
a dropped term of `host_blocked` was seen to fail it: without the held-stage
term seven reads returned the value before the drain (`read_after_write`),
and without the stage-4 term `read_after_write` found no read that met a
write. Of the engine bench's other mutants, the first ten rows were run again
on c3c2c86 and the first five on 58dd316, all caught, and the rest were not
run again.

## Chunk writer on grade 7

In routes of the whole design on grade 7, three paths of the chunk writer came
within 0.5 to 1 ns of the 12.8 ns period: `gather_full` to the enable of
`chunk_closed` (12.33 ns), `byte_count` to the read enable (CEB) of the RX
FIFO RAM (12.07 ns) and `byte_count` to the enables of the 44 `spare_data`
flops of the head stream slice (11.81 ns). The transfer decision enabled or
cleared all 256 gather flops and the 256 word flops, and the 11-bit compares
of `byte_count` (frame open, chunk boundary, 1536-byte limit) sat in front of
the take decision that drives the FIFO read and the head stream.

The writer now registers the three flags beside `byte_count`, from a sum that
is formed in parallel with the take decision. The word flops load from the
gather in every cycle in which the word slot is empty (a flop of its own) and
hold from the transfer on, and eight lane flags mask the lanes not filled, so
the gather needs no clear and the transfer drives about a dozen flops. None of
this adds a cycle. The same commits take the admission and head chunk of a
frame behind early (*Specification*, *Frames behind other frames*), send a
word in the cycle its last entry is in the stage (a bypass of the stage into
the word flops, one more LUT input on each of their 256 inputs, so the unit
grows from 197 to 517 LUT4) and send the first word of a chunk in the cycle
its link is granted (`link_ready` of the link table into the transfer
decision).

    make ooc SPEED=7 OOC_ARGS="--only chunk_writer --jobs 2"
    make ooc SPEED=8 OOC_ARGS="--only chunk_writer --jobs 2"

| Commit | Grade | LUT4 | FF (wrapper) | Fmax seed 1 | Fmax seed 2 | Critical path start | Critical path end |
|---|---|---|---|---|---|---|---|
| b5bf8e2, before | 7 | 197 | 1132 (453) | 165.6 | 159.4 | `unit.chunk_closed_TRELLIS_FF_Q.Q` | `unit.gather_TRELLIS_FF_Q_132.LSR` |
| 8511319, after | 7 | 517 | 1167 (453) | 196.5 | 201.1 | `unit.frame_open_TRELLIS_FF_Q.Q` | `unit.frame_open_TRELLIS_FF_Q.CE` |
| b5bf8e2, before | 8 | 197 | 1132 (453) | 170.9 | 178.4 | `unit.chunk_closed_TRELLIS_FF_Q.Q` | `unit.gather_TRELLIS_FF_Q_167.LSR` |
| 8511319, after | 8 | 517 | 1167 (453) | 223.0 | 202.3 | `unit.chunk_closed_TRELLIS_FF_Q.Q` | `unit.state_TRELLIS_FF_Q_9.DI` |

The unit passes 104 MHz on both grades and both seeds. The shell registers
every port, so the paths that leave the writer without a register are timed
only with its neighbours. The `allocate_loop` unit (free list and eight
writers, `make ooc SPEED=7 OOC_ARGS="--only allocate_loop --jobs 2"`) times
the allocation and admission handshakes:

| Commit | MHz seed 1 | MHz seed 2 | Critical path start | Critical path end | Allocate loop, seed 1 and 2 |
|---|---|---|---|---|---|
| b5bf8e2 | 105.0 | 112.7 | `unit.free_chunks.slot_valid_TRELLIS_FF_Q_15.Q` | `unit.free_chunks.drop_above_TRELLIS_FF_Q_9.DI` | 113.3, 121.2 |
| 4722ea7 | 93.5 | 95.8 | `unit.writers[0].writer.chunk_wanted_TRELLIS_FF_Q.Q` | `unit.writers[2].writer.current_chunk_TRELLIS_FF_Q_6.DI` | 135.6, 138.5 |
| 4722ea7 with `S_AHEAD`, not committed | 103.9 | 102.5 | `core_reset_q_TRELLIS_FF_Q.Q` | `unit.free_chunks.admit_above_TRELLIS_FF_Q_6.DI` | 156.0, 156.9 |
| 8511319 | 106.5 | 104.5 | `unit.writers[1].writer.chunk_wanted_TRELLIS_FF_Q.Q` | `unit.writers[2].writer.reserve_TRELLIS_FF_Q_2.DI` | 161.0, 150.6 |

Three intermediate versions were changed for timing. In a grade-7 route of
the whole design on e5d64f2 (seed 1, core_clk 79.95 MHz, tx_clk 119.03 MHz
and failing), core_clk's critical path ran from one writer's `ahead_wanted`
through the free list's grant to another writer's `head_chunk` enable
(12.51 ns, 12 logic levels), because `alloc_valid` was the OR of two flops;
4722ea7 made it a single flop again. On 4722ea7 a head chunk granted in the
cycle of the last link still selected the chunk registers' inputs from
`alloc_ready`. With that moved to a state of its own (`S_AHEAD`), the
admission request raised in the cycle the start entry shows (from the RX
FIFO's `read_entry`) became the critical path. 8511319 asks for admission
from a registered state again and gets the cycle back elsewhere. On seed 2 the unit is now 0.5 %
above 104 MHz, on the writer's `reserve`, whose decrement still follows
`alloc_ready` and the head chunk asked ahead. Seed 1 of `make pnr SEED=1 SPEED=7` on
8511319 met core_clk at 80.04 MHz against 78.125 (tx_clk 121.17 MHz, failing
as on main) and gave, from `tools/loop_paths.py` on its routed netlist (clock
`core`, worst path between the groups):

| Paths | Before (ns) | 8511319 (ns) | Levels | Worst path after |
|---|---|---|---|---|
| writer to its `chunk_closed` enable | 12.33 | 7.34 | 5 | `stage_valid` to `chunk_closed.CE` |
| writer to the RX FIFO RAM read enable | 12.07 | 11.83 | 8 | `at_limit` to `rx_fifo.u_ram ... CEB` |
| writer to the head slice's `spare_data` | 11.81 | 9.49 | 7 | `at_limit` to `head_slice.spare_data.CE` |
| link table to writer (new) | - | 11.63 | 7 | `store.links.captured` to `lane_filled.LSR` |
| writer through the free list's grant to a writer | - | 12.49 | 13 | `chunk_wanted` to another writer's `state` |
| free list to writer | - | 11.33 | 9 | `free_chunks.staged_free` to `reserve` |
| writer to the store's write path | - | 11.85 | 7 | `word_state` to `write_path.accepted_data` |

The first and third paths lost 5.0 and 2.3 ns. The FIFO read enable gained
only 0.24 ns: the flags took the compares off it, but the take decision and
the FIFO's own read logic still make 8 levels, and a registered read enable
would cost a cycle on every entry. The allocate loop (`chunk_wanted` through
the free list's round-robin grant into `alloc_ready` and a writer's next
state) is core_clk's critical path on this route, with 0.31 ns of slack.

Not run: seeds 2 to 4 of the whole design on grade 7, and the whole design on
grade 8 with these changes.

## Fetch request on grade 7

The egress ports now send their data reads on a fetch request of their own
beside the read request, and the store judges each open fetch on its writer's
pointer and the last three chunks that writer closed (*Specification*,
*Arbitration and waits*). We ran
`make ooc SPEED=7 OOC_ARGS="--only egress_port,chunk_store,queue_accounting --jobs 2"`
on the egress and wrapper RTL of that change, and `--only chunk_store --jobs 1`
again on its final scheduler (14af8b2). The figures before are from a grade-7 run of the same
units on the RTL before the change.

| Unit or loop | LUT4 before | LUT4 after | MHz before (seeds 1, 2) | MHz after (seeds 1, 2) | Result after |
|---|---|---|---|---|---|
| egress_port | 769 | 823 | 117.6, 121.6 | 126.2, 117.5 | pass |
| queue_accounting | 6499 | 6865 | 105.9, 103.4 | 106.6, 105.6 | pass |
| chunk_store | 6193 | 9925 | 96.9, 93.9 | 101.5, 96.8 | fail |
| scoreboard compare loop | | | 114.9, 109.3 | 111.0, 114.2 | above 104 |
| queue accounting loop | | | 105.9, 106.9 | 112.8, 111.3 | above 104 |

The chunk store failed before the change as well, on the same path from the
shell's `write_valid` register into the write arbiter's order
(`unit.write_path.arbiter.ahead`), which the change does not touch. Its worst
path in the scheduler, from `fetch_capture_chunk` to `fetch_found` in 7
levels, reaches 111.0 MHz. The unit grew by 3,732 LUT4, almost all of it in
the fetch compare: each of the eight fetches
is captured with an 8-to-1 selection of its writer's pointer and three passed
chunks (60 bits) and compared four times. An earlier form that compared every
writer's passed chunks in place reached 86.8 MHz in the compare and 10,831
LUT4, and was dropped.

Two earlier runs failed the egress port at 100.5 MHz and the queue wrapper
at 92.0 MHz, on paths from the reader's move to the next chunk and from the
free handshake into the fetch enables. The reader now moves to the next chunk
and fetches from it in separate cycles and no longer waits on `free_ready`
to move, which gave the figures above.

## Grade 7: chunk store and free list

The store's write arbiter and the free list's sixteen-way drop pick held
`chunk_store` and `free_list` below 104 MHz on grade 7 (the run above). In
the routed design the same arbiter started from the receive reset copy,
12.52 ns against 12.8 ns, because `write_valid` leaves each writer through an
AND with that copy. The fixes, on df835bc and the two commits before it
(202c808 for the store):

- The write arbiter works on requests captured a cycle earlier, with the
  reset folded into the capture, as the link table's arbiter already did. No
  writer output and no reset copy reach a grant in the same cycle. A write
  now waits at most 8 cycles instead of 7 (specification, *Arbitration and
  waits*, *Start threshold and underrun margin*, *First-byte latency*).
- Captured requests alone gave 101.0 and 98.5 MHz: the arbiter's registered
  order of 8 x 8 bits was mapped into a chain of seven LUTs behind the carry
  chain that finds the next winner (`ahead_next[40]` to `[48]` to `[56]`).
  The write arbiter now keeps only its 8-bit `above` register and decodes the
  order from it in front of the pick, so its loop is the carry chain and one
  multiplexer.
- The free list registers its drop pick (one-hot) a cycle ahead of the take,
  so the round robin and the update of `drop_above` are separate paths. The
  queue's room flag is registered from the next count. Without that flag the
  allocate loop fell to 98.1 MHz on seed 1 of grade 7, a placement swing in a
  loop whose logic did not change.

The same commits give the drain a second link reader (specification, *Drain
rate at the store's latency*), which adds one link-only row to the
scoreboard compare.

Command: `make ooc SPEED=7 OOC_ARGS="--only chunk_store,free_list,allocate_loop,queue_accounting --jobs 2"`,
and the same with `SPEED=8`. Before is b5bf8e2 (grade 7 from the run above,
grade 8 run again on it), after is df835bc. Fmax in MHz, seeds 1 / 2,
target 104:

| Unit or loop | Grade 7 before | Grade 7 after | Grade 8 before | Grade 8 after |
|---|---|---|---|---|
| chunk_store | 96.9 / 93.9 | 112.2 / 113.8 | 117.9 / 118.8 | 124.3 / 130.3 |
| free_list | 102.8 / 105.2 | 117.1 / 110.6 | 120.5 / 120.8 | 136.0 / 133.7 |
| allocate_loop | 105.0 / 112.7 | 105.8 / 106.6 | 121.3 / 127.7 | 124.7 / 120.1 |
| queue_accounting | 105.9 / 103.4 | 106.6 / 106.4 | 125.8 / 119.5 | 122.3 / 125.1 |
| scoreboard compare | 114.9 / 109.3 | 114.1 / 120.2 | 132.3 / 126.8 | 129.2 / 136.3 |
| read address multiplexer | 129.0 / 134.1 | 129.1 / 128.2 | 153.2 / 140.7 | 152.3 / 154.7 |
| read data multiplexer | 208.3 / 217.6 | 199.8 / 193.6 | 268.6 / 255.9 | 277.2 / 253.8 |
| read data decode | 120.2 / 128.2 | 119.7 / 134.3 | 138.6 / 144.2 | 146.0 / 147.8 |
| free list allocate loop | 113.3 / 121.2 | 105.8 / 106.6 | 137.3 / 131.3 | 124.7 / 124.7 |
| queue accounting | 105.9 / 106.9 | 110.1 / 113.6 | 129.5 / 127.2 | 127.8 / 125.3 |
| free handshake | 112.5 / 104.8 | 115.1 / 119.4 | 126.5 / 128.0 | 134.2 / 130.9 |

Both runs after the change end with `4 passed, 0 failed`. The worst paths
after it, on grade 7:

```
chunk_store       unit.write_path.requested -> unit.write_path.accepted_data   (grant into the 256-bit data multiplexer)
free_list         unit.chain_state -> unit.queue_room
allocate_loop     unit.writers[7].writer.chunk_wanted -> unit.free_chunks.alloc_above
queue_accounting  tx_free_q -> unit.ports[0].egress.tx_entry (LSR)
```

What is left:

- The allocate loop keeps 1.7 % on seed 1 of grade 7, against 9 % before.
  Its logic is unchanged, and 7.5 ns of its 10.2 ns were routing between the
  writers and the free list in the 98.1 MHz run, so any change to the free
  list can move it either way.
- The grade-7 route of the whole design was not run again, so the receive
  reset path into the store is judged only from the RTL: `requested` is the
  first register after `write_valid`.
- The read data multiplexer lost 8 to 11 % on grade 7 with nothing changed
  in it, which is placement. It stays at 193.6 MHz or more.

## Allocate loop alone on grade 7

`allocate_loop` missed 104 MHz on grade 7 (98.9 and 97.4 MHz on 2f2dbd5, the
same figures as on bec627c above). Its worst path started at the shell's reset
register, which the wrapper fed to the free list and to all eight writers
while the core gives each of them a copy of its own:

```
clk-to-q 0.46 0.46 Source core_reset_q_TRELLIS_FF_Q.Q
routing 0.65 1.11 Net core_reset_q (57,54) -> (56,55)
logic 0.21 1.31 Source unit.writers[7].writer.chunk_wanted_LUT4_D.F
  ...
logic 0.21 7.05 Source unit.writers[7].writer.ahead_grant_LUT4_Z.F
  ...
setup 0.00 10.27 Source unit.writers[7].writer.state_TRELLIS_FF_Q_3.DI
3.16 ns logic, 7.11 ns routing
```

The reset goes through `alloc_valid` into the free list's allocation pick
and from its `alloc_ready` into the writer's frame-behind logic. We fixed it
in two steps:

- The wrappers build the reset copies as the core does (5f78bb2, see
  *Wrappers*). The reset left the worst path, and seed 2 reached 106.1 MHz,
  but seed 1 stayed at 99.1 MHz on the allocate loop itself:
  `writers[2].chunk_wanted`, two carry chains of the round-robin pick,
  `alloc_ready[4]`, then six levels of `ahead_grant` and the reservation count
  of writer 4, 10.09 ns with 6.98 ns of routing.
- The free list keeps its allocation round robin as a registered 8 x 8 order
  (which writer goes before which) instead of a pointer and a carry-chain pick
  (33edbc9, 8f34760). A writer's grant is then its request, one row of flops
  and the other seven requests, about three LUT levels. The order is decoded
  from the one-hot grant, and the prefetch state only enables the grant and
  the update. The grants are the same as before in every cycle: the new pick
  agrees with the old one for all 256 request sets after every winner and
  after reset (a short script, not kept), the free-list testbench prints the
  same results on `random`, `reset`, `admission`, `last_chunk` and
  `drain_rate` as before the change, and its new check `allocation_order`
  compares every grant with the old round robin.

A first version of the order (not committed) still updated it from
`positions_above(alloc_ready)`, so the prefetch state and a subtraction lay
between the requests and the order flops. It reached 100.9 and 106.5 MHz, on
`staged_free` to `alloc_ahead`. Updating from the pick, with the prefetch
state only on the enable, gave the figures below. The writer is unchanged.

Commands, from the top of each checkout (2f2dbd5 in a worktree for the grade 8
figures before):

    python3 flow/ooc/run_ooc.py --speed 7 --only allocate_loop --jobs 2
    python3 flow/ooc/run_ooc.py --speed 7 --only free_list --jobs 1
    python3 flow/ooc/run_ooc.py --speed 7 --only queue_accounting --jobs 2
    python3 flow/ooc/run_ooc.py --speed 7 --only allocate_loop,free_list,queue_accounting --jobs 2
    python3 flow/ooc/run_ooc.py --speed 8 --only allocate_loop,free_list,queue_accounting --jobs 2

Seeds 1 and 2, target 104 MHz, Fmax in MHz as seed 1 / seed 2, with the
critical path of the slower seed:

| Unit | Grade | Commit | Fmax | Result | Critical path start | Critical path end |
|---|---|---|---|---|---|---|
| allocate_loop | 7 | 2f2dbd5 | 98.9 / 97.4 | fail | `core_reset_q` | `unit.writers[7].writer.state` |
| allocate_loop | 7 | 5f78bb2 | 99.1 / 106.1 | fail | `unit.writers[2].writer.chunk_wanted` | `unit.writers[4].writer.reserve` |
| allocate_loop | 7 | 33edbc9 | 110.6 / 109.4 | pass | `unit.writers[0].writer.chunk_wanted` | `unit.writers[2].writer.reserve` |
| allocate_loop | 7 | 8f34760 | 114.9 / 109.9 | pass | `unit.free_chunks.free_ready_all` | `unit.free_chunks.admit_above` |
| free_list | 7 | 2f2dbd5 | 117.1 / 110.6 | pass | `unit.chain_state` | `unit.queue_room` |
| free_list | 7 | 33edbc9 | 112.8 / 115.2 | pass | `unit.queue_count` | `unit.queue_room` |
| free_list | 7 | 8f34760 | 109.4 / 117.2 | pass | `unit.queue_count` | `unit.queue_room` |
| queue_accounting | 7 | 2f2dbd5 | 106.6 / 111.0 | pass | `unit.free_chunks.queue_count` | `unit.free_chunks.queue_room` |
| queue_accounting | 7 | 33edbc9 | 106.6 / 106.0 | pass | `unit.ports[4].egress.link_pending` | `unit.ports[4].egress.queued_chunks` |
| queue_accounting | 7 | 8f34760 | 104.6 / 103.5 | fail | `unit.ports[7].egress.chunk_index` | `unit.ports[7].egress.fetch_info` (LSR) |
| allocate_loop | 8 | 2f2dbd5 | 105.9 / 113.4 | pass | `core_reset_q` | `unit.writers[7].writer.state` |
| allocate_loop | 8 | 8f34760 | 132.0 / 118.4 | pass | `unit.writers[4].writer.chunk_wanted` | `unit.writers[7].writer.state` |
| free_list | 8 | 2f2dbd5 | 136.0 / 133.7 | pass | `unit.queue_count` | `unit.queue_room` |
| free_list | 8 | 8f34760 | 137.7 / 137.8 | pass | `unit.queue_count` | `unit.queue_room` |
| queue_accounting | 8 | 2f2dbd5 | 122.6 / 130.4 | pass | `unit.ports[4].egress.link_pending` | `unit.ports[4].egress.queued_chunks` |
| queue_accounting | 8 | 8f34760 | 118.8 / 122.9 | pass | `unit.free_chunks.chain_state` | `unit.free_chunks.queue_room` |

The named loops on grade 7, 2f2dbd5 and 8f34760: the free list allocate loop
went from 139.9 / 124.1 to 116.4 / 113.5 MHz, because its worst path now
runs through `alloc_ready` into writer 7's state, a path that the loop filter
missed while it started at the reset. Queue accounting went from 111.3 /
114.5 to 110.2 / 115.7 and the free handshake from 114.0 / 114.8 to 110.8 /
115.2 MHz. The free list takes 1,317 LUT4 and 1,347 FF alone against 1,264
and 1,298, the 56 order flops replacing the 8-bit pointer.

What is left:

- `queue_accounting` misses on seed 2 of grade 7 at 103.5 MHz, 0.5 % below
  the target, on a path inside egress port 7 (the writer's lead compare
  `writer_left`, `head_early` and `ask_fetch` into the clear of
  `fetch_info`, 9 levels, 6.24 ns of routing). Nothing on it changed, and
  33edbc9, whose free list differs from 8f34760 only in how the order is
  written, passed with 106.6 / 106.0 MHz, so we read it as placement. It is
  listed as a miss and was not worked on.
- On grade 8 `queue_accounting` fell from 122.6 / 130.4 to 118.8 / 122.9
  MHz, on the drain's `chain_state` into the queue's room flag, which did not
  change either. It keeps 14 % over the target. `allocate_loop` and
  `free_list` gained on grade 8.
- The routed whole design was not run, so the allocate loop's margin there
  is judged only from these units.
- The other wrappers (`engine_pair`, `egress_with_mac_table`,
  `registers_with_counters`) still share one reset between their units and
  were not run again.

## Release 2.1 on grade 7: 5d1b824

`make ooc SPEED=7 OOC_ARGS="--jobs 2"` on a clean clone of 5d1b824, the
release 2.1 commit, 22 minutes beside the release run: `13 passed, 1 failed`.

| Unit | Clock | LUT4 | FF (wrapper) | DP16KD | Target MHz | Fmax seed 1 | Fmax seed 2 | Result | Critical path start | Critical path end |
|---|---|---|---|---|---|---|---|---|---|---|
| chunk_store | core_clk | 11467 | 7827 (3389) | 99 | 104 | 104.1 | 107.1 | pass | `unit.scheduler.snapshot_chunk_TRELLIS_FF_Q_86.Q` | `unit.scheduler.first_eligible_TRELLIS_FF_Q_8.DI` |
| free_list | core_clk | 1317 | 1347 (505) | 3 | 104 | 109.4 | 117.2 | pass | `unit.queue_count_TRELLIS_FF_Q_5.Q` | `unit.queue_room_TRELLIS_FF_Q.DI` |
| chunk_writer | core_clk | 533 | 1177 (458) | 0 | 104 | 203.7 | 197.8 | pass | `unit.chunk_closed_TRELLIS_FF_Q.Q` | `unit.lane_filled_TRELLIS_FF_Q_2.LSR` |
| ipv4_engine | core_clk | 668 | 1160 (426) | 6 | 104 | 139.5 | 137.7 | pass | `unit.g_engine[0].engine.destination_TRELLIS_FF_Q_3.Q` | `unit.tables.endpoints.memory.0.0.ADA8` |
| descriptor_crossbar | core_clk | 1640 | 649 (521) | 0 | 104 | 167.8 | 164.3 | pass | `desc_port_q_TRELLIS_FF_Q_20.Q` | `unit.g_egress[2].last_TRELLIS_FF_Q.M` |
| egress_port | core_clk | 914 | 1761 (767) | 3 | 104 | 119.8 | 120.1 | pass | `unit.egress.held_TRELLIS_FF_Q_3.Q` | `unit.egress.queued_chunks_TRELLIS_FF_Q_10.DI` |
| core_registers | core_clk | 1528 | 6562 (1088) | 2 | 104 | 134.0 | 133.2 | pass | `unit.counters.stage2_sample_TRELLIS_FF_Q_5.Q` | `unit.counters.stage3_event_now_TRELLIS_FF_Q_2.LSR` |
| rgmii_rx_mac | rx_clock | 235 | 203 (63) | 0 | 167 | 187.2 | 185.0 | pass | `unit.data_byte_TRELLIS_FF_Q_5.Q` | `unit.crc_good_TRELLIS_FF_Q.DI` |
| rgmii_tx_mac | tx_clock | 421 | 291 (64) | 0 | 167 | 185.9 | 174.6 | pass | `unit.held_TRELLIS_FF_Q_2.Q` | `unit.fcs_TRELLIS_FF_Q_6.CE` |
| async_fifo | write_clock | 180 | 325 (91) | 1 | 167 | 181.1 | 189.6 | pass | `unit.read_binary_seen_TRELLIS_FF_Q_3.Q` | `unit.write_has_room_TRELLIS_FF_Q.DI` |
| async_fifo | read_clock | 180 | 325 (91) | 1 | 167 | 186.8 | 186.6 | pass | `unit.read_request_TRELLIS_FF_Q.Q` | `unit.has_entries_TRELLIS_FF_Q.DI` |
| port_control | core_clock | 31 | 48 (12) | 0 | 104 | 278.4 | 273.6 | pass | `unit.silence_TRELLIS_FF_Q_5.Q` | `unit.running_TRELLIS_FF_Q_5.LSR` |
| host_bus | clock | 700 | 785 (133) | 0 | 33 | 143.5 | 144.6 | pass | `unit.u_spi.command_TRELLIS_FF_Q_5.Q` | `unit.response_data_TRELLIS_FF_Q_19.LSR` |
| allocate_loop | core_clk | 6652 | 7360 (781) | 3 | 104 | 105.4 | 103.6 | fail | `unit.writers[4].receive_reset_copy_TRELLIS_FF_Q.Q` | `unit.writers[7].writer.current_chunk_TRELLIS_FF_Q_3.DI` |
| queue_accounting | core_clk | 7519 | 9350 (993) | 11 | 104 | 111.2 | 109.1 | pass | `unit.free_chunks.chain_state_TRELLIS_FF_Q_6.Q` | `unit.free_chunks.queue_room_TRELLIS_FF_Q.DI` |

The loops of the same routes:

| Loop | Unit | MHz seed 1 | MHz seed 2 | Worst path start | Worst path end | Logic levels |
|---|---|---|---|---|---|---|
| scoreboard compare | chunk_store | 104.1 | 110.7 | `unit.scheduler.snapshot_chunk_TRELLIS_FF_Q_86.Q` | `unit.scheduler.data_eligible_TRELLIS_FF_Q_8.DI` | 8 |
| read address multiplexer | chunk_store | 111.7 | 118.1 | `unit.scheduler.pair_address_TRELLIS_FF_Q_52.Q` | `unit.array.rows[0].blocks[22].registered.ram.block.CEB` | 3 |
| read data multiplexer | chunk_store | 223.5 | 212.4 | `unit.array.rows[0].blocks[11].registered.ram.block.DOB4` | `unit.array.read_code_TRELLIS_FF_Q_191.DI` | 2 |
| read data decode | chunk_store | 117.8 | 124.7 | `unit.decoder.stage_syndrome_TRELLIS_FF_Q_28.Q` | `unit.decoder.uncorrectable_TRELLIS_FF_Q.DI` | 7 |
| free list allocate loop | allocate_loop | 105.4 | 103.6 | `unit.writers[4].receive_reset_copy_TRELLIS_FF_Q.Q` | `unit.writers[7].writer.current_chunk_TRELLIS_FF_Q_3.DI` | 11 |
| queue accounting | queue_accounting | 111.2 | 109.5 | `unit.ports[7].egress.held_TRELLIS_FF_Q.Q` | `unit.ports[7].egress.queued_chunks_TRELLIS_FF_Q_10.DI` | 16 |
| free handshake | queue_accounting | 118.7 | 123.3 | `unit.free_chunks.free_ready_all_TRELLIS_FF_Q.Q` | `unit.free_chunks.admit_above_TRELLIS_FF_Q_4.DI` | 10 |

Against bec627c the chunk store now passes, at 104.1 and 107.1 MHz. The
partial-word commit added the byte counts to the store's fetch path and took
it to 104.1 and 98.7 MHz (`--only chunk_store` on 9487e17). Picking the write
arbiter's grant a cycle ahead into a flop took the 3.5 ns route of the grant
net into the 274-bit word multiplexer off the worst path (101.7 and
101.9 MHz on 229122b, now with the ECC decoder and the first-word class into
the data read order as the worst paths). With the data read order updated
from the round-robin pick alone, the first-word class no longer reaches the
order registers, and the store passes. The scoreboard compare, its worst path
now, keeps 0.04 ns on seed 1, and the decoder moved from 101.7 to 117.8 MHz
on seed 1 with no change of its logic, so part of the gain is placement.

`allocate_loop` passed at 114.9 and 109.9 MHz on 8f34760 and misses by 0.4 %
here, 103.6 MHz on seed 2. Its path is the allocation loop itself: a writer's
receive reset copy gates its `alloc_valid`, the free list picks among the
eight requests in the same cycle, and `alloc_ready` of writer 7 decides its
next state and `current_chunk`, 11 logic levels with 6.90 ns of routing:

```
clk-to-q 0.46 0.46 Source unit.writers[4].receive_reset_copy_TRELLIS_FF_Q.Q
logic 0.21 1.50 Source unit.writers[4].writer.chunk_wanted_LUT4_D.F
logic 0.21 2.71 Source unit.free_chunks.alloc_pick_LUT4_Z_6_D_LUT4_Z_D_LUT4_Z.F
routing 1.32 5.35 Net unit.free_chunks.alloc_pick[7] (60,52) -> (57,57)
logic 0.21 5.56 Source unit.writers[7].writer.alloc_ready_LUT4_Z.F
setup 0.00 9.65 Source unit.writers[7].writer.current_chunk_TRELLIS_FF_Q_3.DI
2.75 ns logic, 6.90 ns routing
```

The logic of the loop did not change since 8f34760, so the miss is one of
placement. A registered allocation grant would cut the loop at its cause, at
the cost of one cycle of allocation wait in every latency figure, and is not
made in this release. The whole design's routes of the release run give the
figure that counts for the clock (`runs/pnr`).

## Host packet path requesters on grade 7

The free list and the chunk store gained the host writer and the punt
follower as requesters (specification, *Host packet path*): host admission
and allocation, a tenth free source and a seventeenth drain source in the
free list, and a ninth buffer writer, a ninth link writer and the follower
on reader place 8 in the store. Each is decided into a flop or from its own
registered request, and is served only in a cycle that no port request uses,
so none of them adds logic to a port's grant. The host word joins the writers' word in front of the
encoder from accept registers of its own, and the host link joins the link
RAM input.

The first version left the logic of the store's loops as it was, but moved
the placement enough that the store missed 104 MHz on both seeds, each time
on a path the change did not touch. We took a level out of each path that
came up, with the grants unchanged, until the store passed:

| Commit | Chunk store MHz, seeds 1 / 2 | Worst path of the slower seed | Change |
|---|---|---|---|
| 5a9422b | 104.6 / 106.2 | `write_path.arbiter.captured` to `grant` | before |
| cbf6054 | 103.4 / 103.8 | `scheduler.snapshot_chunk` to `first_eligible` | new requesters |
| 83e406e | 99.4 / 103.5 | `scheduler.fetch_eligible` through the data grant to `pair_address` | chunk compares beside the capture, byte count after the grant |
| 29e4f1f | 101.7 / 107.3 | `write_path.arbiter.captured` through its carry chain to `grant` | data address chosen a stage early |
| 2ea2e39 | 102.2 / 106.1 | `scheduler.pair_address` to the block `CEB` | write arbiter order from the grant flop |
| 637074d | 117.1 / 111.4 | `links.captured` to `scheduler.passed_bytes` (CE) | buffer rows decoded beside the pair addresses |

The changes are these:

- Each read request's chunk is compared with every writer's pointer on the
  inputs, beside the capture, against the pointers the snapshot takes in the
  same cycle. The compare stage only combines the 72 registered matches, so
  the 12-bit compares left the scoreboard loop.
- The granted fetch is registered, and its byte count is selected in the
  cycle of the RAM read, while `fetch_bytes` still holds it.
- Each reader's data address is chosen one stage before the grant, fetch or
  read request, because a reader with a fetch in the compare stage has no
  data read on its read request. The grant then reaches the pair address
  registers through one LUT.
- The write arbiter's grant of a cycle is the winner among the requests of
  the cycle before, so its next order is decoded from the one-hot grant flop
  and no longer found again on a carry chain from captured requests.
- The read scheduler registers the buffer row of each pair beside its
  address, so the 96 block enables follow the pair registers through an OR.

The store's unit testbenches print the same statistics before and after the
arbiter and scheduler changes (`tb_store_host` on `mixed` and `busy_ports`).

Commands: `make ooc SPEED=7 OOC_ARGS="--only chunk_store,free_list,allocate_loop --jobs 3"`
on 5a9422b and cbf6054, `python3 flow/ooc/run_ooc.py --speed 7 --only chunk_store --jobs 2`
(or `--jobs 1`) on the later commits, and `--only queue_accounting --jobs 1` on
5a9422b and 9886b77. The free list did not change after cbf6054, and 9886b77
only writes the scheduler's match register as a flat vector. Fmax in MHz,
seeds 1 / 2, target 104:

| Unit or loop | Before (5a9422b) | After | After on |
|---|---|---|---|
| chunk_store | 104.6 / 106.2 | 117.1 / 111.4 | 637074d |
| free_list | 109.4 / 117.2 | 121.5 / 119.4 | cbf6054 |
| allocate_loop | 109.9 / 112.9 | 113.8 / 120.6 | cbf6054 |
| queue_accounting | 105.9 / 113.1 | 103.9 / 110.1 | 9886b77 |
| scoreboard compare | 104.7 / 106.2 | 118.9 / 116.0 | 637074d |
| read address multiplexer | 113.5 / 122.0 | 150.1 / 122.9 | 637074d |
| read data multiplexer | 212.4 / 226.2 | 213.7 / 228.4 | 637074d |
| read data decode | 120.8 / 119.4 | 127.7 / 119.6 | 637074d |
| free list allocate loop | 135.4 / 132.5 | 117.7 / 130.4 | cbf6054 |
| queue accounting | 105.9 / 113.1 | 113.0 / 112.5 | 9886b77 |
| free handshake | 113.9 / 126.5 | 115.7 / 117.4 | 9886b77 |

The store takes 12,694 LUT4 and 8,581 FF (3,718 of them the shell's) against
12,600 and 7,949, the free list 1,368 LUT4 and 1,421 FF against 1,317 and
1,347.

What is left:

- `queue_accounting` missed on seed 1 of 9886b77, 103.9 MHz against 104, on
  the free list's `queue_count` to `queue_room`, whose logic the change did
  not touch (the wrapper ties the new free list inputs to zero). 1784db8
  then compares both outcomes of the pop from flops, so the pop reaches the
  room flag through one multiplexer. The free list and exhaustion testbenches
  pass on 1784db8, but it was not timed, so the miss stands until it is.
- The free list's allocate loop lost 13 % on seed 1 (117.7 MHz). The host
  writer's registered request is one more input of `allocate`, which shifts
  the prefetch, and the loop still keeps 13 % over the target.
- Out of context the new ports come from shell registers, so the paths from
  the host writer and the punt unit into the store and free list are timed
  only in part here.
- The whole design was not routed with the new requesters, since the core
  does not wire them yet.

## Host packet path units on grade 7: ad70a05

With the host packet path merged, the units it added or changed ran alone on
grade 7 on ad70a05:

    python3 flow/ooc/run_ooc.py --speed 7 --only queue_accounting,free_list,allocate_loop,ipv4_engine,punt_path,inject_path,descriptor_crossbar,egress_port,core_registers --jobs 3

| Unit | LUT4 | FF (wrapper) | DP16KD | Seed 1 MHz | Seed 2 MHz | Result | Worst path |
|---|---|---|---|---|---|---|---|
| free_list | 1380 | 1421 (543) | 3 | 122.0 | 121.7 | pass | `free_ready_all` to `free_above` |
| ipv4_engine (pair) | 858 | 1330 (464) | 6 | 131.5 | 126.8 | pass | `entry` to the endpoint RAM address |
| descriptor_crossbar | 1936 | 708 (572) | 0 | 169.0 | 168.4 | pass | |
| egress_port | 912 | 1763 (768) | 3 | 123.8 | 121.8 | pass | `held` to `queued_chunks` |
| core_registers (with the counters) | 1904 | 7566 (1136) | 2 | 138.1 | 136.6 | pass | counter bank stages |
| inject_path | 330 | 920 (424) | 2 | 113.5 | 118.6 | pass | inject ring output to `host_write_data` |
| allocate_loop | 6351 | 7610 (831) | 3 | 115.8 | 110.9 | pass | |
| queue_accounting | 7489 | 9366 (1001) | 11 | **102.3** | 107.2 | fail | egress `link_pending` to `queued_chunks`, 16 levels |
| punt_path | 1510 | 1925 (750) | 4 | 106.1 | 105.0 | pass | one bucket to its clock enable |

The queue accounting miss is the egress port's chunk count: the last link's
return gives the chunks to hand back (24 less those read, plus the free of
the cycle), which was subtracted from the count in the same cycle. dfd3a96
registers the returned chunks, so a chunk leaves the count a cycle later,
which only holds the count high for a cycle longer. On dfd3a96
(`--only queue_accounting,egress_port --jobs 2`):

| Unit | Seed 1 MHz | Seed 2 MHz | Result |
|---|---|---|---|
| queue_accounting | 112.1 | 113.4 | pass |
| egress_port | 124.5 | 124.8 | pass |

The chunk store was not run on ad70a05. It passed at 117.1 and 111.4 MHz on
637074d, before reader place 8 was changed to take turns between the drain
and the follower, and that change has its own figure in the record of the
change. `punt_path` keeps about 1 % on both seeds.
## Reader place 8 turns on grade 7

Reader place 8 of the store now passes between the drain and the punt
follower request by request (specification, *Drain with the punt follower*).
The owner of the request inputs is registered twice beside the scheduler's
capture and eligibility stages, a 4-bit age counts the owner's request on
the place, and the link address of place 8 comes from a register of the
granted request. The first version restarted the age from the grant in the
cycle of the grant. The store then missed on seed 2, on the scoreboard
compare path from `scheduler.fetch_capture_chunk` through the data grant to
`scheduler.fetch_first_eligible`, whose logic the change did not touch:

```
  routing 1.99 8.05 Net unit.place_grant_LUT4_Z_7_D_LUT4_Z_C_..._LUT4_Z_A_LUT4_D_Z[3] (77,20) -> (96,24)
  setup 0.00 9.65 Source unit.scheduler.fetch_first_eligible_TRELLIS_FF_Q_2.DI
  1.92 ns logic, 7.74 ns routing
```

The second version restarts the age a cycle later from the registered grant,
so the late grant of place 8 drives only the owner flop, and the store
passed again. Command: `python3 flow/ooc/run_ooc.py --speed 7 --only
chunk_store --jobs 2 --build build/ooc_grade7`, Fmax in MHz, target 104:

| Commit | Chunk store, seeds 1 / 2 | Scoreboard compare, seeds 1 / 2 | LUT4 | FF (shell) | Worst path of the slower seed |
|---|---|---|---|---|---|
| f967f3d (before) | 104.8 / 109.2 | 106.4 / 113.6 | 12,588 | 8,581 (3,718) | `scheduler.fetch_passed_chunk` to `scheduler.fetch_eligible` |
| 896b857 | 105.8 / 103.6 (fail) | 110.1 / 103.6 | 12,666 | 8,599 (3,718) | `scheduler.fetch_capture_chunk` to `scheduler.fetch_first_eligible` |
| e0fb63f | 107.3 / 104.7 | 107.3 / 105.8 | 12,599 | 8,599 (3,718) | `links.arbiter.ahead` to `scheduler.passed_bytes` (CE) |

Seed 2 of e0fb63f keeps 0.7 % over the target, as seed 1 of f967f3d kept
0.8 %. Only seeds 1 and 2 were run, and the whole design was not routed.

## Free list miss

The free list reaches 64.0 to 67.0 MHz against 104 MHz. Its critical path runs from the release counts of the writers to `release_total`, through 22 logic levels (names shortened):

```
Info: Max frequency for clock 'core_clk': 63.99 MHz (FAIL at 104.00 MHz)
Info:   clk-to-q  0.40  0.40 Source release_count_q_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.03 Source unit.release_sum_LUT4_Z_7_D_LUT4_Z_D_..._LUT4_Z.F
Info:      logic  0.35  2.23 Source unit.release_sum_..._CCU2C_CIN_S0_LUT4_Z_D_CCU2C_S...
  ...
Info:      logic  0.18 15.51 Source unit.release_sum_LUT4_Z.F
Info:      setup  0.00 15.63 Source unit.release_total_TRELLIS_FF_Q_7.DI
Info: 6.48 ns logic, 9.15 ns routing
```

`release_sum` is built in one `always_comb` loop that adds each valid 5-bit `release_count` to a running total. Synthesis keeps that order, so the eight counts go through seven adders in series, each with its valid select in front of it, and the path takes 15.6 ns against a period of 9.6 ns. In the design the path starts one step earlier, because `release_valid` leaves the chunk writer through an AND with `core_reset`, so the shell's register is if anything kind to it. The sum can be written as a tree of three adder levels, or the masked counts can be registered a cycle before they are added. The unit already takes releases off one cycle late, and one more cycle only keeps admission more careful for that cycle. The change belongs to the free list and is left to it.

## Before and after

The first run of the script failed the chunk writer in synthesis, on the shell and not on the unit:

```
ooc_chunk_writer.sv:152:20: error: no implicit conversion from 'logic[3:0]' to 'frame_status_t'; explicit conversion exists, are you missing a cast?
```

`abort_status` is an enum port, and a plain vector does not convert to an enum implicitly. The shell now connects every input through a streaming concatenation (`{>>{abort_status_q}}`), which converts to any packed type. The other units gave the same figures in both runs.

| Run | Passed | Failed |
|---|---|---|
| first | 10 | 2 (free_list timing, chunk_writer shell) |
| after the shell fix | 11 | 1 (free_list timing) |

## The check seen failing

A unit list in the build area with `port_control` at an impossible 1000 MHz and a unit whose top module does not exist:

    unit,top,clock,target_mhz,seeds
    port_control,port_control,core_clock,1000,1 2
    scoreboard,scoreboard,core_clk,104,1 2

    python3 flow/ooc/run_ooc.py --units build/ooc/demo/units.csv --build build/ooc/demo/out

```
| port_control | core_clock | 31 | 48 (12) | 0 | 1000 | 316.7 | 340.6 | fail | `unit.silence_TRELLIS_FF_Q_4.Q` | `unit.running_TRELLIS_FF_Q_9.LSR` |
| scoreboard | core_clk | - | - | - | 104 | - | - | fail | - | - |

port_control failed:
- seed 1: core_clock reaches 316.7 MHz against 1000
- seed 2: core_clock reaches 340.6 MHz against 1000
scoreboard failed:
- module scoreboard is declared in no file of flow/rtl_files.f or flow/ooc/wrappers

0 passed, 2 failed
```

The exit status was 1. The time-out was seen with `--only chunk_store --timeout 20`: synthesis was killed after 20 s, the unit failed with `synthesis timed out after 20 s`, the exit status was 1, and no yosys process was left behind.

## Not checked and weak points

- The shell gives each unit a whole cycle on both sides of its ports. A path that crosses a unit boundary without a register in the design (such as `release_valid` above, or a `ready` that depends on the other unit's inputs) is timed only in part here, and only the full design run times it whole.
- nextpnr times each clock alone, so no crossing between clocks is timed here. The synchronizer first stages of `async_fifo`, `port_control`, `host_bus` and `core_registers` are outside these figures.
- Out of context, the clock is not promoted to a global net, so clock skew is not part of these figures.
- Only seeds 1 and 2 are run. A figure near its target can fall below it on another seed: `core_registers` reaches 106.1 MHz on seed 1, 2 % above 104 MHz, on a path inside the counter bank's read-modify-write pipeline.
- The chunk writer has 213 LUT4 against an estimate of 700, so it is probably not complete, and its figure will change.
- `tx_event_receiver` is in no listed unit and is not timed here.
- The engine pair uses 6 DP16KD for its table copy, against 7 a copy in the block RAM table of the *Specification*. We have not looked into why.
