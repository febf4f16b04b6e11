# Place and route of the whole design

## First run: seed 1, speed grade 8

The first full run placed and routed the whole design once on grade 8 with the
real pin constraints, from the working tree of 12:00 (the units as they stood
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

![placement](placement_seed1.png)
