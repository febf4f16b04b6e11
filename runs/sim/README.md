# Top-level testbench at full size

## Release run on 602fe6a

`make full-sim` in the release run of 602fe6a ran all 52 cases at full size
in Verilator with 5 jobs, 1457 s beside the eight routes, and all 52 pass:
the 41 cases of release 2.1 and the eleven host path cases. The two injects
of `tb_host_path` that follow a discarded window word are accepted and leave
their ports. The worst first-byte latency is 1605 ns, in
`host_burst_past_end`; `linerate_1518` gives 1517 ns as before. The longest
read waits are 13 and 5 cycles against the limits of 16 and 8.

```
host_burst_past_end   pass  latency: 3691 frames flagged lat, worst 1605 ns, mean 1378 ns
linerate_1518         pass  latency: 1296 frames flagged lat, worst 1517 ns, mean 1361 ns
tb_host_path          pass  latency: 322 frames flagged lat, worst 1295 ns, mean 1267 ns; 1232 passed, 0 failed
52 passed, 0 failed
```

## Train change after release 2.1: 95d3907

`make release SPEED=7` was started on a clean clone of 95d3907, whose RTL has
the writer that starts the next frame before the last link of the frame
before. Its `ci` part passed (1687 s) and its `full-sim` part passed all 41
cases at full size (1371 s), with no underrun. The worst first-byte latency
is again 1517 ns (`linerate_1518`), 1429 ns from an idle ingress at IHL 15
and 1408 ns over the 20,000 frames of `trains_short_idle`, and the longest
data and first-word read waits are 13 and 5 cycles. The same run's coverage
is 96.0 % of 2408 lines; its grade-7 committed seed missed a receive clock
(`runs/pnr`).

## Release 2.1 run: 5d1b824

Every case of `tools/make_stimulus.py` was run at full scale in Verilator by
`make release SPEED=7` on a clean clone of 5d1b824 (its `full-sim` part, eight
cases side by side beside the eight routes and the netlist build, 1803 s),
each judged by the reference model. All 41 cases pass, five of them new in
this release: `partial_word_threshold`, `trains_short_idle`,
`tag_wrap_congestion`, `rx_skew_window` and `rx_delay_window`. Every data read
and first word kept within the waits of the specification (16 and 8 cycles),
the longest 13 and 6. No frame underran. The worst first-byte latency is
1517 ns (`linerate_1518`, frames that found their port busy) and 1429 ns from
an idle ingress with IHL 15 (`latency_idle_ihl15`). `trains_short_idle`, with
every port sending 64 to 96-byte frames at the minimum gap to its own idle
port, measured 20,000 frames at 1408 ns at most.

| Case | Result | Checks passed / failed | Latency worst / mean (ns) | Write port mean / peak (%) | Read port mean / peak (%) | Longest data / first-word read wait (cycles) | Seconds |
|---|---|---|---|---|---|---|---|
| bad_frames | pass | 478 / 0 | - | 7.8 / 13.0 | 6.9 / 9.7 | 1 / 0 | 118 |
| board_reset_midtraffic | pass | 5256 / 0 | - | 38.9 / 64.1 | 20.4 / 39.8 | 5 / 1 | 254 |
| clock_loss_first_frame | pass | 1030 / 0 | 1286 / 1283 | 32.4 / 35.0 | 32.4 / 35.1 | 5 / 0 | 93 |
| clock_loss_midframe | pass | 1815 / 0 | - | 37.9 / 40.1 | 37.9 / 40.5 | 6 / 0 | 113 |
| congestion_3to1 | pass | 3384 / 0 | 1305 / 1259 | 16.7 / 19.7 | 6.7 / 10.1 | 1 / 0 | 269 |
| core_reset_midtraffic | pass | 5007 / 0 | - | 38.8 / 77.1 | 19.4 / 39.9 | 6 / 1 | 180 |
| core_reset_table | pass | 3783 / 0 | - | 39.1 / 69.2 | 18.1 / 40.3 | 7 / 1 | 220 |
| drain_all_ports | pass | 23635 / 0 | - | 45.1 / 46.0 | 0.0 / 0.0 | - | 181 |
| drain_short_drops | pass | 21432 / 0 | 1352 / 1230 | 41.6 / 44.2 | 2.1 / 4.7 | 0 / 0 | 183 |
| ecc_double | pass | 185 / 0 | - | 4.6 / 5.1 | 4.5 / 5.2 | 0 / 0 | 58 |
| ecc_single | pass | 172 / 0 | - | 4.7 / 5.0 | 4.7 / 5.1 | 0 / 0 | 46 |
| ecc_single_weight5 | pass | 152 / 0 | - | 4.8 / 5.1 | 4.8 / 5.2 | 0 / 0 | 46 |
| header_checks_every_port | pass | 795 / 0 | 1299 / 1256 | 14.1 / 16.1 | 3.4 / 4.8 | 1 / 0 | 136 |
| host_access_in_reset | pass | 1037 / 0 | - | 33.8 / 37.4 | 33.8 / 37.5 | 10 / 0 | 125 |
| host_registers | pass | 211 / 0 | 1289 / 1248 | 2.1 / 4.5 | 2.1 / 4.7 | 0 / 0 | 43 |
| ihl_options | pass | 259 / 0 | 1496 / 1327 | 2.8 / 3.8 | 1.3 / 3.2 | 0 / 0 | 43 |
| latency_idle_ihl15 | pass | 41752 / 0 | 1429 / 1414 | 41.2 / 44.5 | 41.2 / 44.8 | 13 / 6 | 149 |
| latency_idle_ihl5 | pass | 41737 / 0 | 1354 / 1260 | 41.2 / 44.4 | 41.2 / 44.7 | 12 / 1 | 145 |
| linerate_1518 | pass | 4019 / 0 | 1517 / 1362 | 39.7 / 40.6 | 39.7 / 41.8 | 11 / 0 | 208 |
| linerate_64 | pass | 71555 / 0 | 1420 / 1238 | 30.4 / 31.0 | 30.4 / 31.2 | 12 / 0 | 185 |
| linerate_65 | pass | 70715 / 0 | 1349 / 1241 | 45.1 / 45.9 | 45.1 / 46.0 | 9 / 4 | 144 |
| linerate_71 | pass | 66059 / 0 | 1319 / 1203 | 42.1 / 42.3 | 42.1 / 42.3 | 11 / 0 | 153 |
| linerate_96 | pass | 51851 / 0 | 1443 / 1350 | 33.0 / 33.5 | 33.0 / 33.7 | 12 / 0 | 147 |
| linerate_mix | pass | 9215 / 0 | 1482 / 1345 | 39.2 / 39.8 | 39.2 / 40.1 | 6 / 1 | 169 |
| partial_last_word | pass | 271 / 0 | 1293 / 1229 | 1.8 / 2.1 | 1.8 / 2.3 | 0 / 0 | 42 |
| partial_word_threshold | pass | 7910 / 0 | 1299 / 1280 | 12.3 / 19.8 | 12.3 / 20.2 | 7 / 1 | 162 |
| pll_glitch_host_access | pass | 3709 / 0 | - | 38.8 / 62.6 | 10.0 / 40.0 | 8 / 1 | 197 |
| pll_unlock_midtraffic | pass | 5434 / 0 | - | 38.9 / 62.0 | 20.3 / 39.9 | 5 / 1 | 207 |
| port_reset_all_repeated | pass | 13492 / 0 | - | 35.5 / 46.0 | 35.4 / 46.0 | 10 / 5 | 132 |
| port_reset_first_frame | pass | 1081 / 0 | 1295 / 1287 | 32.5 / 35.0 | 32.5 / 35.3 | 6 / 0 | 88 |
| port_reset_midframe | pass | 5282 / 0 | - | 38.9 / 39.8 | 38.9 / 40.4 | 6 / 1 | 141 |
| runt_then_frame | pass | 2019 / 0 | 1290 / 1239 | 18.1 / 18.8 | 6.4 / 6.8 | 1 / 0 | 92 |
| rx_delay_window | pass | 8849 / 0 | 1367 / 1328 | 9.9 / 39.8 | 8.1 / 39.9 | 11 / 1 | 945 |
| rx_overflow_after_reset | pass | 9739 / 0 | 1350 / 1238 | 33.6 / 50.9 | 30.3 / 36.1 | 12 / 4 | 147 |
| rx_skew_window | pass | 5123 / 0 | - | 6.9 / 20.9 | 4.5 / 20.8 | 4 / 1 | 144 |
| smoke_short | pass | 1991 / 0 | - | 26.9 / 29.6 | 25.0 / 28.3 | 4 / 0 | 87 |
| spi_read_turnaround | pass | 1276 / 0 | - | 29.6 / 33.8 | 27.9 / 33.7 | 4 / 0 | 101 |
| table_update | pass | 8504 / 0 | - | 37.6 / 39.8 | 35.1 / 40.6 | 9 / 1 | 212 |
| table_writes_under_load | pass | 113719 / 0 | 1467 / 1241 | 30.4 / 31.1 | 30.4 / 31.2 | 13 / 0 | 217 |
| tag_wrap_congestion | pass | 3791 / 0 | - | 18.3 / 34.3 | 12.3 / 23.8 | 4 / 1 | 149 |
| trains_short_idle | pass | 60131 / 0 | 1408 / 1336 | 37.9 / 39.0 | 37.9 / 39.0 | 9 / 2 | 167 |

`rx_delay_window` at full size ran 945 s, most of it the host's sweep of
`RX_DELAY` on every port, whose skews the case sets 200 ps apart. Its
`rxcentre` found each port's window and the line-rate frames at the chosen
count all passed:

```
router_tb: port 0 clean from 64 to 120 taps, centre 92
router_tb: port 3 clean from 40 to 96 taps, centre 68
router_tb: port 7 clean from 8 to 64 taps, centre 36
```

## Release 2.0 run: dfda037

Every case of `tools/make_stimulus.py` was run at full scale in Verilator by
`make release SPEED=7` on a clean clone of dfda037 (its `full-sim` part,
eight cases side by side beside the eight routes, 633 s), each judged by the
reference model. All 36 cases pass, and every data read and first word kept
within the waits of the specification (16 and 8 cycles) in every case, the
longest 13 and 5. The worst first-byte latency is 1517 ns (`linerate_1518`,
frames that found their port busy) and 1439 ns from an idle ingress with IHL
15 (`latency_idle_ihl15`), against 1589 and 1521 ns in release 1.0 and the
derived bounds of 1743.9 ns from an idle ingress and 1908.7 ns behind a frame
(specification, *First-byte latency*).

| Case | Result | Checks passed / failed | Latency worst / mean (ns) | Write port mean / peak (%) | Read port mean / peak (%) | Longest data / first-word read wait (cycles) | Wall time (s) |
|---|---|---|---|---|---|---|---|
| bad_frames | pass | 462 / 0 | - | 7.8 / 13.0 | 6.9 / 9.7 | 1 / 0 | 73 |
| board_reset_midtraffic | pass | 5240 / 0 | - | 38.9 / 64.1 | 20.4 / 39.8 | 6 / 1 | 122 |
| clock_loss_first_frame | pass | 1014 / 0 | 1286 / 1283 | 32.4 / 35.0 | 32.4 / 35.1 | 5 / 1 | 48 |
| clock_loss_midframe | pass | 1799 / 0 | - | 37.9 / 40.1 | 37.9 / 40.4 | 7 / 1 | 61 |
| congestion_3to1 | pass | 3368 / 0 | 1305 / 1259 | 16.7 / 19.7 | 6.7 / 10.0 | 1 / 0 | 157 |
| core_reset_midtraffic | pass | 4991 / 0 | - | 38.8 / 77.1 | 19.4 / 39.9 | 6 / 1 | 110 |
| core_reset_table | pass | 3767 / 0 | - | 39.1 / 69.2 | 18.1 / 40.3 | 6 / 1 | 104 |
| drain_all_ports | pass | 23619 / 0 | - | 45.1 / 46.0 | 0.0 / 0.0 | - | 84 |
| drain_short_drops | pass | 21416 / 0 | 1352 / 1239 | 41.6 / 44.2 | 2.1 / 4.7 | 0 / 0 | 81 |
| ecc_double | pass | 169 / 0 | - | 4.6 / 5.1 | 4.5 / 5.2 | 0 / 0 | 29 |
| ecc_single | pass | 156 / 0 | - | 4.7 / 5.0 | 4.7 / 5.1 | 0 / 0 | 27 |
| ecc_single_weight5 | pass | 136 / 0 | - | 4.8 / 5.1 | 4.8 / 5.2 | 0 / 0 | 26 |
| header_checks_every_port | pass | 779 / 0 | 1311 / 1264 | 14.1 / 16.1 | 3.4 / 4.8 | 1 / 0 | 62 |
| host_access_in_reset | pass | 1021 / 0 | - | 33.8 / 37.4 | 33.8 / 37.5 | 5 / 0 | 56 |
| host_registers | pass | 195 / 0 | 1289 / 1248 | 2.1 / 4.5 | 2.1 / 4.7 | 0 / 0 | 28 |
| ihl_options | pass | 243 / 0 | 1496 / 1327 | 2.8 / 3.8 | 1.3 / 3.2 | 0 / 0 | 27 |
| latency_idle_ihl15 | pass | 41736 / 0 | 1439 / 1414 | 41.2 / 44.5 | 41.2 / 44.7 | 13 / 4 | 86 |
| latency_idle_ihl5 | pass | 41721 / 0 | 1410 / 1271 | 41.2 / 44.4 | 41.2 / 44.6 | 13 / 4 | 89 |
| linerate_1518 | pass | 4003 / 0 | 1517 / 1362 | 39.7 / 40.6 | 39.7 / 41.8 | 11 / 0 | 100 |
| linerate_64 | pass | 71539 / 0 | 1420 / 1238 | 30.4 / 31.0 | 30.4 / 31.2 | 12 / 0 | 90 |
| linerate_65 | pass | 70699 / 0 | 1421 / 1310 | 45.1 / 45.9 | 45.1 / 46.1 | 11 / 5 | 111 |
| linerate_71 | pass | 66043 / 0 | 1415 / 1275 | 42.1 / 42.3 | 42.1 / 42.4 | 9 / 5 | 95 |
| linerate_96 | pass | 51835 / 0 | 1443 / 1350 | 33.0 / 33.5 | 33.0 / 33.7 | 11 / 0 | 93 |
| linerate_mix | pass | 9199 / 0 | 1482 / 1345 | 39.2 / 39.8 | 39.2 / 40.1 | 7 / 1 | 98 |
| partial_last_word | pass | 255 / 0 | 1317 / 1247 | 1.8 / 2.1 | 1.8 / 2.3 | 0 / 0 | 32 |
| pll_glitch_host_access | pass | 3693 / 0 | - | 38.8 / 62.6 | 10.0 / 40.0 | 4 / 1 | 108 |
| pll_unlock_midtraffic | pass | 5418 / 0 | - | 38.9 / 62.0 | 20.3 / 39.8 | 5 / 1 | 115 |
| port_reset_all_repeated | pass | 13476 / 0 | - | 35.5 / 46.0 | 35.4 / 46.1 | 11 / 5 | 63 |
| port_reset_first_frame | pass | 1065 / 0 | 1295 / 1287 | 32.5 / 35.0 | 32.5 / 35.3 | 7 / 0 | 43 |
| port_reset_midframe | pass | 5266 / 0 | - | 38.9 / 39.8 | 38.9 / 40.4 | 7 / 1 | 76 |
| runt_then_frame | pass | 2003 / 0 | 1290 / 1239 | 18.1 / 18.8 | 6.4 / 6.8 | 1 / 0 | 40 |
| rx_overflow_after_reset | pass | 9723 / 0 | 1350 / 1238 | 33.6 / 50.9 | 30.3 / 36.1 | 11 / 4 | 102 |
| smoke_short | pass | 1975 / 0 | - | 26.9 / 29.6 | 25.0 / 28.3 | 5 / 1 | 54 |
| spi_read_turnaround | pass | 1260 / 0 | - | 29.6 / 33.8 | 27.9 / 33.7 | 5 / 0 | 61 |
| table_update | pass | 8488 / 0 | - | 37.6 / 39.8 | 35.1 / 40.6 | 5 / 1 | 134 |
| table_writes_under_load | pass | 113703 / 0 | 1467 / 1241 | 30.4 / 31.1 | 30.4 / 31.2 | 12 / 0 | 146 |

## Release 1.0 run: 19057d3

Every case of `tools/make_stimulus.py` was run at full scale in Verilator by
the release run on commit 19057d3 (`make release`, its `full-sim` part, six
cases side by side, 540 s), each judged by the reference model. All 36 cases
pass. The line-rate cases drive
all eight ports back to back for 2 ms, each ingress to its own idle egress
port, with no drop allowed and every frame flagged for the 2 us latency bound;
`congestion_3to1` runs 5 ms.

Latency is from the first destination byte at the receive pins to the same
byte at the transmit pins, over the frames flagged `lat`. Port use is the data
port of the buffer, the mean over windows of 1024 core cycles with traffic and
the busiest window.

| Case | Result | Checks passed / failed | Latency worst / mean (ns) | Write port mean / peak (%) | Read port mean / peak (%) | Wall time (s) |
|---|---|---|---|---|---|---|
| bad_frames | pass | 462 / 0 | - | 7.8 / 13.0 | 6.9 / 9.7 | 52 |
| board_reset_midtraffic | pass | 5240 / 0 | - | 38.9 / 57.0 | 20.4 / 39.8 | 111 |
| clock_loss_first_frame | pass | 1014 / 0 | 1356 / 1352 | 32.4 / 35.1 | 32.4 / 35.3 | 39 |
| clock_loss_midframe | pass | 1799 / 0 | - | 37.9 / 40.1 | 37.9 / 40.3 | 45 |
| congestion_3to1 | pass | 3368 / 0 | 1376 / 1313 | 16.7 / 19.7 | 6.7 / 9.8 | 156 |
| core_reset_midtraffic | pass | 4991 / 0 | - | 38.8 / 72.3 | 19.4 / 39.9 | 105 |
| core_reset_table | pass | 3767 / 0 | - | 39.1 / 68.6 | 18.1 / 40.2 | 103 |
| drain_all_ports | pass | 23619 / 0 | - | 45.1 / 46.0 | 0.0 / 0.0 | 85 |
| drain_short_drops | pass | 21416 / 0 | 1424 / 1293 | 41.6 / 44.1 | 2.1 / 4.7 | 92 |
| ecc_double | pass | 169 / 0 | - | 4.6 / 5.1 | 4.5 / 5.2 | 29 |
| ecc_single | pass | 156 / 0 | - | 4.7 / 5.0 | 4.7 / 5.2 | 25 |
| ecc_single_weight5 | pass | 136 / 0 | - | 4.8 / 5.1 | 4.8 / 5.1 | 25 |
| header_checks_every_port | pass | 779 / 0 | 1383 / 1331 | 14.1 / 16.1 | 3.4 / 4.8 | 54 |
| host_access_in_reset | pass | 1021 / 0 | - | 33.8 / 37.5 | 33.8 / 37.5 | 51 |
| host_registers | pass | 195 / 0 | 1357 / 1296 | 2.1 / 4.5 | 2.1 / 4.7 | 25 |
| ihl_options | pass | 243 / 0 | 1490 / 1367 | 2.8 / 3.8 | 1.3 / 3.3 | 25 |
| latency_idle_ihl15 | pass | 41736 / 0 | 1521 / 1484 | 41.2 / 44.5 | 41.2 / 44.5 | 97 |
| latency_idle_ihl5 | pass | 41721 / 0 | 1466 / 1340 | 41.2 / 44.3 | 41.2 / 44.7 | 95 |
| linerate_1518 | pass | 4003 / 0 | 1589 / 1432 | 39.7 / 40.5 | 39.7 / 42.0 | 98 |
| linerate_64 | pass | 71539 / 0 | 1420 / 1237 | 30.4 / 31.0 | 30.4 / 31.2 | 97 |
| linerate_65 | pass | 70699 / 0 | 1469 / 1343 | 45.1 / 45.9 | 45.1 / 46.0 | 97 |
| linerate_71 | pass | 66043 / 0 | 1423 / 1310 | 42.1 / 42.3 | 42.1 / 42.4 | 92 |
| linerate_96 | pass | 51835 / 0 | 1515 / 1419 | 33.0 / 33.4 | 33.0 / 33.7 | 91 |
| linerate_mix | pass | 9199 / 0 | 1558 / 1418 | 39.2 / 39.8 | 39.2 / 40.3 | 97 |
| partial_last_word | pass | 255 / 0 | 1381 / 1314 | 1.8 / 2.1 | 1.8 / 2.3 | 21 |
| pll_glitch_host_access | pass | 3653 / 0 | - | 38.8 / 63.9 | 10.0 / 40.0 | 105 |
| pll_unlock_midtraffic | pass | 5378 / 0 | - | 38.9 / 55.8 | 20.3 / 39.8 | 122 |
| port_reset_all_repeated | pass | 13477 / 0 | - | 35.5 / 46.0 | 35.4 / 46.1 | 66 |
| port_reset_first_frame | pass | 1065 / 0 | 1367 / 1358 | 32.5 / 35.0 | 32.5 / 35.2 | 38 |
| port_reset_midframe | pass | 5266 / 0 | - | 38.9 / 39.8 | 38.9 / 40.4 | 78 |
| runt_then_frame | pass | 2003 / 0 | 1363 / 1282 | 18.1 / 18.8 | 6.4 / 6.9 | 43 |
| rx_overflow_after_reset | pass | 9723 / 0 | 1422 / 1246 | 33.6 / 48.7 | 30.3 / 36.3 | 107 |
| smoke_short | pass | 1975 / 0 | - | 26.9 / 29.7 | 25.0 / 28.1 | 49 |
| spi_read_turnaround | pass | 1260 / 0 | - | 29.6 / 33.8 | 27.9 / 33.6 | 75 |
| table_update | pass | 8488 / 0 | - | 37.6 / 39.7 | 35.1 / 40.8 | 132 |
| table_writes_under_load | pass | 113703 / 0 | 1467 / 1240 | 30.4 / 31.2 | 30.4 / 31.2 | 140 |

The worst first-byte latency is 1589 ns, with 1518-byte frames on all ports,
against the bound of 2000 ns. Most line-rate frames find their egress port
still sending the previous frame, so their latency also grows with the receive
clock's gain on the transmit clock over the burst; the specification's
*First-byte latency* section splits the figures by length and tells such frames
apart. The read port peaks at 46.0% with 65-byte frames, against the
specification's budget of 45% of the slots on average; the mean is 45.1%.

## Read waits

### With the fetch request

The egress ports now send their data reads on a fetch request of their own,
beside the read request that carries their link reads, and the store never
refuses a committed word (*Specification*, *Arbitration and waits*). We ran
the cases below in Verilator, seed 1, on da2ac7b, whose RTL the later commits keep (`bash tb/run_case.sh
CASE --sim verilator --scale full`, and `--scale ci` for `smoke_short`). The
read-wait check watches the fetches, with the same bounds of 16 and 8 cycles,
and counts a wait from the time the word was committed, whether its chunk was
still current or had closed since. The five runs were made again on
14af8b2, whose scheduler writes the same logic as generate loops for Icarus,
and gave the same figures.

| Case | Scale | Result | Data (cycles) | First word (cycles) | Waits | Across fetch_closed | Latency worst (ns) |
|---|---|---|---|---|---|---|---|
| latency_idle_ihl5 | full | pass, 41721 checks | 13 | 2 | 64520 | 0 | 1338 |
| latency_idle_ihl15 | full | pass, 41736 checks | 13 | 2 | 64621 | 0 | 1427 |
| linerate_mix | full | pass, 9199 checks | 5 | 4 | 61356 | 0 | 1458 |
| linerate_65 | full | pass, 70699 checks | 10 | 0 | 70584 | 0 | 1445 |
| smoke_short | ci | pass, 1935 checks | 4 | 1 | 4102 | 0 | - |

Before the change the same cases gave:

| Case | Data (cycles) | First word (cycles) | Across read_closed | Latency worst (ns) |
|---|---|---|---|---|
| latency_idle_ihl5 | 19, FAIL | 0 | 211 | 1466.9 |
| latency_idle_ihl15 | 20, FAIL | 0 | 165 | 1521.9 |
| linerate_mix | 16 | 0 | 194 | 1558.3 |
| linerate_65 | 10 | 0 | 0 | 1470.0 |
| smoke_short | 12 | 0 | 2 | - |

No wait crossed a `fetch_closed` in any of these runs: the store refused only
partial words and words past the end of a frame, whose waits start with the
fetch made after the link. The longest data wait fell from 19 and 20 cycles
to 13 in the two latency cases. The first-byte latency of frames that start
on the threshold fell by about 130 ns, because word 0 is now fetched at the
copy start beside the head link read instead of after it.

The other 31 cases were not run on this RTL, and `make full-sim` was not run.
The read port use of `linerate_65` is 45.1 % (peak window 46.0 %) and that of
`linerate_mix` 39.2 %, which matches the specification's worst load of 45 %.
The occupancy monitor counted only grants of the read request until it was
taught the fetch grants (f45cbce), so the first runs of the two latency cases
printed a read port use of 0.0 %. Run again on 217c97f, they gave the same
waits, checks and latencies, with a read port use of 41.2 % (peak windows
44.7 and 44.5 %).

The check was seen to fail again with the planted fault `read_grant_withheld`
of `tb/assertions/faults.tsv`, which now keeps part of each egress port's
fetches away from the arbiter, in `smoke_short` at ci scale
(`JUDGE=build/model_cc/judge bash tb/assertions/run_faults.sh read_grant_withheld`
on 217c97f; without `JUDGE` the copy's model build fails and the row counts
as missed):

    ERROR check first_read_wait: reader 6 chunk 6 word 0 waited more than 8 cycles for its grant at 1096277.6 ns (at 1096277.600 ns)
    ERROR check data_read_wait: reader 1 chunk 8 word 1 waited more than 16 cycles for its grant at 1096405.6 ns (at 1096405.600 ns)
    run_faults: 0 of 1 faults missed

### Before the fetch request

`JOBS=4 make full-sim` ran every case at full size in Verilator, seed 1, on a
clone of de845a8. That commit binds the read wait checks into the testbench
(*Verification*, *Read waits*) and keeps the RTL of 19057d3. 34 of 36
cases pass. `latency_idle_ihl5` and `latency_idle_ihl15` fail on the data
read bound of 16 cycles and on nothing else: the model's checks pass there
as in the release run (41721 and 41736), apart from the error lines of the
check, and the latencies are the same.

The waits are in core cycles, less the two cycles of the store's decision.
The column without `read_closed` gives the longest wait that no `read_closed`
crossed.

| Case | Result | Data (cycles) | First word (cycles) | Without read_closed (cycles) | Waits | Across read_closed |
|---|---|---|---|---|---|---|
| bad_frames | pass | 1 | 0 | 1 | 6156 | 0 |
| board_reset_midtraffic | pass | 15 | 0 | 5 | 30046 | 128 |
| clock_loss_first_frame | pass | 14 | 0 | 5 | 7972 | 26 |
| clock_loss_midframe | pass | 15 | 0 | 7 | 15130 | 55 |
| congestion_3to1 | pass | 1 | 0 | 1 | 30938 | 0 |
| core_reset_midtraffic | pass | 15 | 0 | 5 | 27038 | 120 |
| core_reset_table | pass | 15 | 0 | 5 | 21641 | 87 |
| drain_all_ports | pass | - | - | - | 0 | 0 |
| drain_short_drops | pass | 0 | 0 | 0 | 3354 | 0 |
| ecc_double | pass | 0 | 0 | 0 | 742 | 0 |
| ecc_single | pass | 0 | 0 | 0 | 766 | 0 |
| ecc_single_weight5 | pass | 0 | 0 | 0 | 738 | 0 |
| header_checks_every_port | pass | 1 | 0 | 1 | 387 | 0 |
| host_access_in_reset | pass | 5 | 0 | 5 | 3456 | 0 |
| host_registers | pass | 0 | 0 | 0 | 684 | 0 |
| ihl_options | pass | 0 | 0 | 0 | 389 | 0 |
| latency_idle_ihl15 | FAIL, miss | 20 | 0 | 12 | 64621 | 165 |
| latency_idle_ihl5 | FAIL, miss | 19 | 0 | 11 | 64520 | 211 |
| linerate_1518 | pass | 14 | 0 | 11 | 62208 | 43 |
| linerate_64 | pass | 12 | 0 | 12 | 47616 | 0 |
| linerate_65 | pass | 10 | 0 | 10 | 70584 | 0 |
| linerate_71 | pass | 9 | 0 | 9 | 65928 | 0 |
| linerate_96 | pass | 11 | 0 | 11 | 51720 | 0 |
| linerate_mix | pass | 16 | 0 | 6 | 61356 | 194 |
| partial_last_word | pass | 0 | 0 | 0 | 220 | 0 |
| pll_glitch_host_access | pass | 15 | 0 | 4 | 12567 | 53 |
| pll_unlock_midtraffic | pass | 14 | 0 | 8 | 29525 | 125 |
| port_reset_all_repeated | pass | 10 | 0 | 10 | 17786 | 0 |
| port_reset_first_frame | pass | 14 | 0 | 7 | 7988 | 20 |
| port_reset_midframe | pass | 15 | 0 | 7 | 30658 | 187 |
| runt_then_frame | pass | 1 | 0 | 1 | 2033 | 0 |
| rx_overflow_after_reset | pass | 16 | 0 | 10 | 13945 | 308 |
| smoke_short | pass | 12 | 0 | 5 | 4102 | 2 |
| spi_read_turnaround | pass | 14 | 0 | 5 | 13419 | 27 |
| table_update | pass | 16 | 0 | 7 | 76471 | 258 |
| table_writes_under_load | pass | 12 | 0 | 12 | 75712 | 0 |

`drain_all_ports` drops every frame, so its egress readers read no data.

The three waits beyond the bound are alike:

    ERROR check data_read_wait: reader 7 chunk 2185 word 1 waited more than 16 cycles for its grant, read_closed after 3 at 1211669.6 ns
    read waits: reader 7 chunk 2185 word 1 granted after 20 cycles, read_closed after 3 at 1211708.0 ns

Reader 7 is the idle port that takes the `lat` frames of port 0, and it reads
right behind its writer while the other seven ports load the read port. Its
request for word 1 of a chunk waited 2 or 3 cycles behind other readers. In
that time the writer wrote the chunk's link, so the store answered
`read_closed`, and the link read and the request made again put the grant 18
to 20 cycles after the word could first be served. The margin of the
specification (*Start threshold and underrun margin*) counts 16 cycles for
the read grant and has no term for this round trip. No frame underran in any
case, and an underrun of a good frame would fail the model's counter sums.

The arbitration alone stayed within its bounds. No wait without a
`read_closed` passed 12 cycles, and no first word waited at all. Every wait
above 12 cycles crossed a `read_closed`, and `linerate_mix`,
`rx_overflow_after_reset` and `table_update` reached 16 that way.

The two cases stayed in as misses, so `make full-sim`, `make coverage` and the
full-sim part of `make release` failed on them, until the fetch request above
removed the round trip.

The check was seen to fail on de845a8 with the planted fault
`read_grant_withheld` of `tb/assertions/faults.tsv`, which keeps part of each
reader's data reads away from the arbiters, in `smoke_short` at ci scale:

    ERROR check first_read_wait: reader 6 chunk 6 word 0 waited more than 8 cycles for its grant at 1096367.2 ns
    ERROR check data_read_wait: reader 2 chunk 18 word 0 waited more than 16 cycles for its grant at 1097365.6 ns
    run_faults: 0 of 1 faults missed

## Earlier runs on the closing RTL

`JOBS=7 make full-sim` on a clean clone of 660ff1f, whose RTL is that of the
closed route 8fec71e, gave 35 of 36 passing cases with the same worst
latencies as above, and the release run on c168a2f the same. The one failure
was `pll_unlock_midtraffic`, below.

## pll_unlock_midtraffic and the TXC runt

In those runs the PLL unlock at 1394000 ns came while port 2 was in the
preamble of a frame, and the transmit monitor reported `tx 2 preamble byte 7
is 02` at 1404013.765 ns. We first read this as a reset in the preamble, and
the transmit MAC now drops TX_CTL at once when a reset finds it there
(75c64e9). The case still failed with the same line. The byte 0x02 is the
first destination byte of that frame: as the PLL model loses lock it leaves a
TXC pulse shorter than the monitor's 2 ns sample delay, the MAC sends its SFD
on that edge, and the monitor, which passes over the runt, never sees it. The
monitor now reports every frame that loses a byte to the runt with a `cut`
line and skips the rest of it, and the model accepts a `cut` line only within
a core reset (cc6c416). At full scale the unlock cuts a frame on all eight
ports at 1394004 ns, and the case passes.

## Earlier runs

On commit b6897c7 the 24 cases of that time all passed at full size, with a
worst latency of 1557 ns (1518-byte frames).

## Counters that no case moved

A sweep of the 30 cases at ci scale left five port counters at zero.
`CNT_DROP_QUEUE_FULL` was removed, because the chunk limit keeps every class
queue far below full. For the other four we made the runs below in Verilator
on 2d63319 with the generator's cases added. Only `rx_overflow_after_reset`
was kept as a case, and its ci run passes again on the commit that adds it.
The other stimuli were written for these runs alone and are described here.

| Run | Stimulus | Counters read | Result |
|---|---|---|---|
| `rx_overflow_after_reset`, ci and full | every port at line rate through a soft reset and the rebuild | `CNT_RX_OVERFLOW` | 28 on ports 0 to 3 (64-byte frames), 2 to 6 on ports 4 to 7, at both scales; pass, 2169 and 9731 checks |
| bad frames to a busy port, ci | ports 0 and 2 send 1518-byte frames to port 1 at line rate, port 3 sends 29 frames of 64 to 400 bytes with a bad FCS to port 1 | `CNT_TX_BAD_DISCARDED` of port 1 | 0, all 29 in `CNT_TX_BAD_ENDED`; pass |
| clock stops and port resets, ci | port 5 at line rate with 1000-byte frames to port 6, ten clock stops of 700 to 900 ns, three host resets of port 5 | `CNT_RX_START_IN_FRAME` of port 5 | 0, with 5 clock losses and 2 aborts counted; the model failed the run (below) |
| exhaustion schedule, ci | `QUEUE_FRACTION` 15, all eight ports in step with 1518-byte frames for 40 rounds, each round's egress ports taken from a model of the limit (fill the lowest port still under it) | `CNT_DROP_NO_BUFFER`, `FREE_COUNT` | 0 on every port, lowest `FREE_COUNT` read 261, 9 queue-limit drops; pass |
| drain behind live chains, ci | 1, 2 or 3 ports send 1518-byte frames with another port's address, the others 65-byte frames with no route | `CNT_RX_OVERFLOW`, `CNT_DROP_NO_BUFFER` | 0, `FREE_COUNT` above 2900 throughout; pass |

`CNT_TX_BAD_DISCARDED` cannot move at the top level. The transmit MAC looks
only at the entry after `ENTRY_START` and discards the frame when that entry
is an `ENTRY_END` with a bad status. The egress writes the eight entries of
word 0 before any `ENTRY_END` unless it meets an uncorrectable word, whose end
carries `STATUS_ECC` and counts in `CNT_TX_ECC`, and every forwarded frame has
at least 34 bytes. The specification asks for more: a frame whose bad
`ENTRY_END` is in the TX FIFO before its first byte is sent must be discarded.
The 29 frames of the second run were whole in the TX FIFO behind a 1518-byte
frame and were ended with an inverted FCS instead. The model accepts either
ending, so no case fails on this.

`CNT_RX_START_IN_FRAME` cannot move at the top level either. The receive MAC
writes an `ENTRY_END` after every `ENTRY_START`, and its room checks keep a
place for it. It stops in mid-frame without one only in a receive reset, and
every receive reset starts with the writer ending its open frame. The writer
then reads nothing for eight cycles while the RX FIFO read side holds within
three, and a core reset clears the writer itself.

`CNT_DROP_NO_BUFFER` was not reached, and we have no proof that it cannot be.
A refusal needs the closed frames to hold more than 2880 chunks while the
other seven writers hold their reservations. The egress ports drain at line
rate whenever they hold a frame, so the buffer gains only while some port is
idle, and the limit stops each port at 15/16 of the free chunks. In a
cycle-level model of the limit with 1518-byte frames in step, the best
schedule we found (the one of the fourth run) leaves 52 to 76 chunks of
headroom, and a random search around it found none better.

The model failed the third run because a clock stop shorter than the loss
threshold cuts the frame on the wire, which then ends with `STATUS_FCS`, and
the model allows no receive error for a frame in a clock-stop window. No kept
case has such a stop.

Both `CNT_TX_BAD_DISCARDED` and `CNT_RX_START_IN_FRAME` were then removed
from the register map, so numbers 27 and 9 of each port are reserved and read
zero.

## Host packet path: the short case on 68ec1ff

`make sim-ci` on 68ec1ff runs `tb_host_path` beside `smoke_short` (the
working tree differed only in the inject bench's script). The stimulus is
`tests/cases/tb_host_path.stim`, written by `tb/linerate_stimulus.py --case
tb_host_path --seed 1 --scale ci`. Ports 2 and 3 send flows to idle ports 6
and 7; ports 0 and 1 send ARP requests and pings to the router, and one
frame of each other punt reason arrives on ports 1 to 3. The testbench's
control plane polls `HOST_PATH_STATUS` every 20 us, reads each visible frame
with one burst and answers ARP and echo requests for the router's addresses
by injecting the reply on the ingress port.

| Trace | Count | What |
|---|---|---|
| `punt`, reason 0 (ARP) | 2 | ARP requests for the router on ports 0 and 1, broadcast and to `PORT_MAC` |
| `punt`, reason 1 (link-local multicast) | 1 | port 1 |
| `punt`, reason 2 (local) | 2 | pings to the router on ports 0 and 1, one with TTL 1 |
| `punt`, reason 3 (TTL) | 1 | port 2 |
| `punt`, reason 4 (no route) | 1 | port 3 |
| `inject`, accepted | 6 | two ARP replies, two echo replies, and the 60 and 1518-byte injects |
| `inject`, refused | 1 | the 59-byte inject |

The reference model matched every punt with its reason, ingress port and
bytes as they arrived, every accepted inject with a frame on its port with a
good FCS, the counter identities with the new counters, and the ARP request
for another address with `CNT_DROP_NOT_IPV4`. Verdict PASS, 1232 checks;
worst first-byte latency of the flows to the idle ports 1295 ns.

An earlier run of the same case, with the policer settings written for
charges of the IPv4 total length, saw every IPv4 punt turned away by its
policer, since a bucket needs 1552 bytes at a punt's head and starts empty.
The judge passed it, because a policed punt is counted, so the case now
fills the buckets for 300 us at 15 MB/s before its punts arrive.

## Host packet path cases at full size: 2c75881

Each case ran alone, `CASE_DIR=build/tb_full_CASE bash tb/run_case.sh CASE
--sim verilator --scale full`, on the RTL of 2c75881 and with its stimulus
generator (the RTL is that of 68ec1ff; 2c75881 changes only the generator of
`host_answer_linerate`, `host_punt_reasons` and `host_core_reset`, and those
three ran on it). Every case is judged by the reference model: punts bit for
bit with their reason and ingress, injects on the wire, order per source, the
counter identities with the new counters, chunk accounting and the latency of
the flows to idle ports.

| Case | Frames | Punts read | Injects accepted | Counted instead | Read waits (data, first) | Checks | Result |
|---|---|---|---|---|---|---|---|
| `host_answer_linerate` | 6,190 | 16 (8 ARP, 8 pings) | 16 replies | none | 6, 0 | 12,786 | pass |
| `host_punt_reasons` | 15,090 | 63 | 27 | 17 punt full | 6, 0 | 45,171 | pass |
| `host_arp_policer` | 1,511 | 16 ARP | 16 replies | 1,479 policed (long pings) | 0, 0 | 1,917 | pass |
| `host_inject_lengths` | 2,653 | 0 | 9 of 11 (59 and 1519 bytes refused) | 2 refused | 2, 0 | 5,564 | pass |
| `host_table_flip` | 5,883 | 20 | 15 | 357 policed | 10, 1 | 11,888 | pass |
| `host_punt_flood` | 2,699 | 2 | 2 | 1,346 policed | 5, 0 | 5,761 | pass |
| `host_pll_unlock` | 2,368 | 1 | 2 of 5 | 1 policed, 1 refused | 2, 0 | 4,131 | pass |
| `host_inject_linerate` | 7,132 | 0 | 20 | 371 queue limit | 9, 0 | 14,656 | pass |
| `host_burst_past_end` | 3,737 | 31 | 0 | 4 policed, 11 punt full | 3, 0 | 11,457 | pass |

The worst first-byte latency of the flows to idle ports was 1368 ns
(`host_punt_reasons`, `host_punt_flood`), 1300 ns in `host_inject_linerate`
and 1605 ns in `host_burst_past_end`. No case lost a chunk or collided on a
block RAM.

`host_answer_linerate` and `host_punt_reasons` first ran with byte rates of
0.4 and 1 MB/s, at which a bucket, empty at reset, holds less than the 1552
bytes a punt needs at its head: 6 of the 8 pings and many punts of every
reason were policed, which the judge accepts, so the cases passed without
showing what they are for. 2c75881 gives them 15 MB/s. `host_core_reset`
failed on 68ec1ff: after the refused inject it read `HOST_PATH_STATUS` as
0x5 where the generator expected 0x1, since the refused bit now shows the last
descriptor's result until one is accepted (review row P7). 2c75881 expects
0x5, and the case then passed: 6,878 frames, 8,300 checks, every punt,
inject and counter judged across the core reset.
