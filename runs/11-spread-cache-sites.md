# Level cache block RAMs spread, with the first-touch refill path

`make synth` and `make pnr-seeds` at commit 2820db1, which spreads each
level cache bank over 16 of the 24 block RAM sites of its row in each half
(scripts/floorplan.py, the cause named in runs/10-congestion-cause.md) and
carries the first-touch refill path of the spill engine and cache unit.
Synthesis gave 25,446 LUT4, 2,704 CCU2C, 346 DPR16X4, 30,704 FF and 96 EBR.

Every seed routed. Seed 1, which never routed at release 1.0, converged
after 38 router2 iterations, and no seed came near the hour. Seed 3 held a
single overused wire from iteration 35 to 193 and then routed. The clk_core
margin did not grow, because the new refill path and the book update's
operation copy set the worst paths, and seed 5 broke the placement check.

| | Target | Seed 3 (committed) | Seed 5 | Seed 1 | Seed 4 |
|---|---|---|---|---|---|
| router2 iterations | | 194 | 37 | 38 | 71 |
| clk_core (MHz) | 87.50 | 88.26 | 87.31, missed | 90.11 | 87.18, missed |
| clk_sram (MHz) | 150.01 | 194.36 | 173.61 | 185.19 | 195.77 |
| clk_tx (MHz) | 125.00 | 156.99 | 169.18 | 153.82 | 161.47 |
| hold violations listed | | 0 | 0 | 0 | 0 |
| hold slack between tiles, worst (ns) | | 0.408 | 0.408 | 0.463 | 0.327 |
| placement check | | held | failed | held | held |
| release 1.0 clk_core (MHz) | | 87.83 | 88.07 | not routed | 88.23 |

The worst clk_core path of each seed:

| Seed | Path | Delay |
|---|---|---|
| 3 | `update_op` to the book update's quantity compare, 6.01 ns of route from the copy, then 5 LUT levels | 11.33 ns |
| 1 | the same path in partition 1, 5.50 ns of route from the copy | 11.10 ns |
| 4 | read data FIFO output, `local_valid`, `copy_read` to the enable of the 576 flip-flops of `fill_record`, 5.82 ns of route on the last net | 11.47 ns |
| 5 | `vb_tail` through `vb_count`, `decide_valid` and `miss_ready` to the victim buffer's load and `staging_last` | 11.45 ns |

```
Info: Max frequency for clock                  '$glbnet$clk_core': 88.26 MHz (PASS at 87.50 MHz)
ERROR: Max frequency for clock                  '$glbnet$clk_core': 87.18 MHz (FAIL at 87.50 MHz)
floorplan check: partition1.bus_req_LUT4_D_2 at X110/Y12 is 11 tiles outside region right
```

The quantity compare reads the operation copy across all 16 words of the
record, which now lie over some 50 columns. The refill register's enable
and the miss handshake are combinational through the spill engine's state
and fan out to 576 flip-flops and across three units. The stray cell
belongs to the decode of the register request, which feeds the request
copies in the line boxes and was held in the partition's default region.

Fixes that followed: the request decode is left free of regions (61d5da3),
and the operation copy, the refill register's enable and the miss handshake
are taken from flip-flops (runs/12). Hold between tiles covers the assumed
0.45 ns skew on seed 1 only. The long run and the CI cases were run
on this RTL before place and route (first_touch and the stated load pass);
no simulation of the routed netlist was made.

Placement of seed 1 in runs/11-spread-cache-sites.png.
