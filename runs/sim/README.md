# Top-level testbench at full size

Every case of `tools/make_stimulus.py` was run at full scale in Verilator on
commit b6897c7 with `JOBS=6 bash tb/run_full.sh` (the `full-sim` target), each
judged by the reference model. All 24 cases pass. The line-rate cases drive all
eight ports back to back for 2 ms, each ingress to its own idle egress port,
with no drop allowed and every frame flagged for the 2 us latency bound;
`congestion_3to1` runs 5 ms.

Latency is from the first destination byte at the receive pins to the same
byte at the transmit pins, over the frames flagged `lat`. Port use is the data
port of the buffer, the mean over windows of 1024 core cycles with traffic and
the busiest window.

| Case | Result | Checks passed / failed | Latency worst / mean (ns) | Write port mean / peak (%) | Read port mean / peak (%) | Wall time (s) |
|---|---|---|---|---|---|---|
| bad_frames | pass | 466 / 0 | - | 7.8 / 12.9 | 6.9 / 9.7 | 37 |
| clock_loss_midframe | pass | 1801 / 0 | - | 37.9 / 40.1 | 37.9 / 40.3 | 35 |
| congestion_3to1 | pass | 3369 / 0 | 1345 / 1286 | 16.7 / 19.7 | 6.7 / 9.8 | 90 |
| core_reset_midtraffic | pass | 5007 / 0 | - | 38.8 / 76.6 | 19.4 / 39.9 | 82 |
| core_reset_table | pass | 3783 / 0 | - | 39.1 / 70.1 | 18.1 / 40.1 | 75 |
| drain_short_drops | pass | 21416 / 0 | 1401 / 1262 | 41.6 / 44.1 | 2.1 / 4.7 | 58 |
| ecc_double | pass | 171 / 0 | - | 4.6 / 5.1 | 4.5 / 5.3 | 18 |
| ecc_single | pass | 158 / 0 | - | 4.7 / 5.0 | 4.7 / 5.1 | 20 |
| host_access_in_reset | pass | 1021 / 0 | - | 33.8 / 37.5 | 33.8 / 37.5 | 36 |
| ihl_options | pass | 243 / 0 | 1461 / 1340 | 2.8 / 3.8 | 1.3 / 3.2 | 20 |
| latency_idle_ihl15 | pass | 41736 / 0 | 1509 / 1461 | 41.2 / 44.5 | 41.2 / 44.5 | 65 |
| latency_idle_ihl5 | pass | 41721 / 0 | 1426 / 1312 | 41.2 / 44.4 | 41.2 / 44.6 | 63 |
| linerate_1518 | pass | 4003 / 0 | 1557 / 1405 | 39.7 / 40.4 | 39.7 / 42.0 | 58 |
| linerate_64 | pass | 71539 / 0 | 1388 / 1205 | 30.4 / 31.1 | 30.4 / 31.2 | 64 |
| linerate_65 | pass | 70699 / 0 | 1413 / 1297 | 45.1 / 45.9 | 45.1 / 46.0 | 64 |
| linerate_71 | pass | 66043 / 0 | 1383 / 1270 | 42.1 / 42.3 | 42.1 / 42.4 | 66 |
| linerate_96 | pass | 51835 / 0 | 1491 / 1393 | 33.0 / 33.5 | 33.0 / 33.7 | 50 |
| linerate_mix | pass | 9199 / 0 | 1522 / 1391 | 39.2 / 39.7 | 39.2 / 40.4 | 47 |
| partial_last_word | pass | 255 / 0 | 1357 / 1285 | 1.8 / 2.1 | 1.8 / 2.3 | 19 |
| port_reset_midframe | pass | 5268 / 0 | - | 38.9 / 39.9 | 38.9 / 40.4 | 37 |
| runt_then_frame | pass | 2003 / 0 | 1345 / 1254 | 18.1 / 18.8 | 6.4 / 6.8 | 28 |
| smoke_short | pass | 1977 / 0 | - | 26.9 / 29.7 | 25.0 / 28.1 | 47 |
| spi_read_turnaround | pass | 1260 / 0 | - | 29.6 / 33.8 | 27.9 / 33.7 | 39 |
| table_update | pass | 8496 / 0 | - | 37.6 / 39.7 | 35.1 / 40.6 | 67 |

The worst first-byte latency is 1557 ns, with 1518-byte frames on all ports,
against the bound of 2000 ns. The read port peaks at 46.0% with 65-byte frames,
where the specification's budget is 45% of the slots on average (24 reads in
53.1 cycles); the mean is 45.1%.

After this run the transmit MAC's count of frames that met an uncorrectable
word was changed (commit b7fa0f4), and `ecc_double`, `ecc_single` and
`smoke_short` were run again at full size on that commit; see below.

| Case, on b7fa0f4 | Result |
|---|---|
| ecc_double (full) | pass |
| ecc_single (full) | pass |
| smoke_short (full) | pass |
