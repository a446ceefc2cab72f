# Valid map sites and release 2.2

Where the seeds that failed to route in the release 2.1 run lay their
overuse, what that showed about the spill engine's valid map, and the
release run of the image with the valid map's block RAMs pinned and the
reset crossings mended.

## Heatmaps of the failing seeds

`scripts/pnr.sh` with router2's `--router2-heatmap` on the netlist of
commit 41f4a22 (the RTL of release 2.1, 892de70, with no change to the
image), seeds 5, 1, 4 and 2. Each seed reproduced its release 2.1 run: the
same placement and the same overuse at the same iterations. The share is
that of the overused wires at the last iteration inside each box of the
level cache's band (rows 60 to 92).

| Seed | Lowest overuse (iteration, wires, arcs failing) | Last iteration of the run, stopped before the hour (wires, arcs failing) | Right level band | Left level band | Other |
|---|---|---|---|---|---|
| 5 | 24, 1,349, 0 | 54, 5,390, 1,385 | 56 % | 43 % | |
| 1 | 33, 763, 25 | 74, 2,281, 1,324 | 3 % | 20 % | partition 1's spill engine 24 %, around x 72 to 88, y 32 to 56 |
| 4 | 22, 1,995, 0 | 44, 5,278, 1,041 | 78 % | | |
| 2 | 33, 626, 1 | 64, 4,194, 2,470 | 82 % | | |

The nets with the most overused wires were those of partition 1's level
cache (bank read data, bank write data, prices), the record as read, the
spill engine and the refill record. A placement of seed 4 alone, read cell
by cell, put 3,339 logic cells of partition 1's level cache in its band
(2,338 between the two block RAM rows), with up to 81 to 89 % of the logic
sites of some 8 by 8 tile blocks taken. The valid map's logic takes about
1,660 logic cells per partition. The placer put partition 0's valid map
blocks at the left edge (x 4 to 24, rows 46, 70 and 82), beside the SRAM
controller, and partition 1's in the middle of the die (x 64 to 89, rows 46
and 70), so partition 1's valid map logic settled between its level cache,
its spill engine and the middle, and the right band carried both.

## Attempts on the same netlist

| Run | Change | Seeds | Result |
|---|---|---|---|
| static placer | `--placer static` | 1, 5 | legalized with no block RAM overlap, placed wire about 275,000 against 340,000 to 360,000 for the heap placer, but router2 diverged: lowest overuse 2,104 (iteration 20) and 1,642 (iteration 22), 71 to 75 % of it in the right level band |
| heap beta 0.6 | `--placer-heap-beta 0.6` | 5 | placement identical to beta 0.7, stopped |
| valid map pinned | the 11 valid map blocks of each partition on fixed sites at the outer edge (doc/floorplan.rst, Valid map block RAMs) | 5, 1, 4 | seed 1 routed (no overuse at iteration 126); seed 5 routed with every clock met, clk_core 89.12 MHz, but the placement check failed on one cell of the arbiter (below); seed 4 was stopped undecided at iteration 26 with 1,286 overused wires |

The cell that failed seed 5's placement check is the arbiter's line A pop
(`partition0.arbiter.take_a_LUT4_C_Z_LUT4_Z`), 14 tiles outside its box,
the pattern of README known issue 3. The baseline of the three seeds on
the same netlist diverged on all three. The valid map pinning was taken
into the image.

## Release 2.2

`make release` from a fresh clone at commit 72ecca8, with `build/` linked
to an empty folder: the RTL of the mended reset crossings and freed
pointer, and the floorplan with the valid map's block RAMs pinned. It ran
synthesis, the four place-and-route seeds, the long run, line coverage,
the netlist smoke test, the four-state Icarus run and the Murphi models,
and wrote `build/release/summary.md`, whose figures follow. Its tool check
found all 19 tools before any stage started. Every stage passed and the
release criterion is met.

| Stage | Wall time | Result |
|---|---|---|
| synthesis, block RAM, reset-copy and reset-use checks (`make synth`) | 3 min 47 s | passed, 112 DP16KD, 42 reset copies, no reset used as data outside its own reset |
| place and route, seeds 3, 5, 1, 4 (`make pnr-seeds`) | 25 min 35 s | seeds 3, 5 and 4 clean, seed 1 routed and missed clk_core |
| long full-rate run (`make long`) | 21 min 21 s | passed |
| line coverage (`make coverage`) | 5 min 23 s | passed, 96.0 % |
| netlist smoke test (`make gate`) | 12 min 03 s | passed |
| four-state run (`make icarus`) | 6 min 07 s | passed |
| Murphi models (`make model`) | 15 min 49 s | passed, ten configurations |
| whole run | 29 min 22 s | passed |
| `.ci/run` from a fresh clone at the same commit, beside the run | 9 min 45 s | passed, 34 of 35 CI cases and the known miss dirty_overrun, 3 of 3 planted faults caught |

### Place and route

| | Target | Seed 3 (committed) | Seed 5 | Seed 1 | Seed 4 | Seed 2, beside the run |
|---|---|---|---|---|---|---|
| router2 iterations | | 58 | 95 | 99 | 105 | 91 |
| router2 time (s) | | 270 | 346 | 324 | 346 | 314 |
| clk_core (MHz) | 87.50 | 89.89 | 88.22 | 87.21, missed | 87.75 | 91.11 |
| clk_sram (MHz) | 150.01 | 188.61 | 187.23 | 183.22 | 172.86 | 201.17 |
| clk_tx (MHz) | 125.00 | 171.32 | 166.72 | 158.55 | 151.35 | 142.78 |
| receive clocks (MHz) | 125.00 | 141.62 to 159.16 | 146.37 to 180.67 | 130.46 to 159.21 | 149.57 to 165.89 | 133.64 to 151.45 |
| usb_clk (MHz) | 60.00 | 102.43 | 101.53 | 93.84 | 94.27 | 93.51 |
| hold violations listed | | 0 | 0 | 0 | 0 | |
| hold slack between tiles, worst (ns) | | 0.463 | 0.463 | | 0.463 | |
| worst crossing against its bound (ns) | | clk_core to clk_sram 5.86 of 6.67 | clk_core to clk_tx 5.25 of 8.00 | clk_core to clk_sram 5.06 of 6.67 | clk_core to usb_clk 8.67 of 11.43 | |
| placement check, cells displaced up to 8 tiles | | held, 17 | held, 19 | held, 15 | held, 23 | held, 10 |
| bitstream | | packed, drive and slew of all 196 outputs as configured | packed, the same | packed | packed, the same | packed |

```
Info: Max frequency for clock                  '$glbnet$clk_core': 89.89 MHz (PASS at 87.50 MHz)
```

Seed 2 ran `scripts/pnr.sh 2` on the same netlist and floorplan beside the
release run, outside it. Every seed converged in 58 to 105 iterations, in
about five minutes of routing, where the failing seeds of release 2.1 grew
their overuse for the rest of the hour. The worst clk_core path of seed 3
runs from the spill engine's victim buffer tail (`vb_tail`) to the
synchronous reset of its write-back word register (`wb_word`), 11.12 ns
with 9.18 ns of routing; seed 1 misses on a path from a level cache price
(`ask_price`) to the book update's `at` register, 11.47 ns with 9.99 ns of
routing. The hold slack between tiles, read by `make pnr-figures` from the
detailed net timing, is 0.463 ns at worst (clk_sram) on seeds 3, 5 and 4,
which covers the assumed 0.45 ns skew; within one tile it is 0.407 ns.

The same netlist with the floorplan of release 2.1 (the valid map left to
the placer, commit 9cd96cf), `scripts/pnr.sh` beside the run:

| Seed | Valid map pinned (72ecca8) | Valid map left to the placer (9cd96cf) |
|---|---|---|
| 3 | routed at iteration 58, clk_core 89.89 MHz | routed at iteration 113, clk_core 89.23 MHz, every clock met |
| 5 | routed at iteration 95, clk_core 88.22 MHz | stopped at the hour, lowest overuse 123 wires at iteration 42, 3,770 wires and 3,947 arcs failing at iteration 123 |
| 1 | routed at iteration 99, clk_core 87.21 MHz, missed | stopped at the hour, lowest overuse 170 wires at iteration 40, 5,063 wires and 6,188 arcs failing at iteration 101 |
| 4 | routed at iteration 105, clk_core 87.75 MHz | routed at iteration 66, clk_core 88.96 MHz, every clock met |

Where the valid map landed, from the routed netlists (its logic cells,
columns holding the middle 80 % of them, and those in the level cache rows
60 to 92):

| Seed, floorplan | Partition 1's blocks | Partition 0's logic | Partition 1's logic |
|---|---|---|---|
| 3, pinned | x 105 to 120, rows 46 and 70 | x 5 to 18, 521 of 1,658 in rows 60 to 92 | x 104 to 118, 513 of 1,667 |
| 3, left to the placer | x 87 to 118, row 46 and one in row 70 | x 5 to 17, 2 | x 99 to 118, 222 |
| 4, pinned | x 105 to 120, rows 46 and 70 | x 6 to 20, 355 | x 105 to 119, 647 |
| 4, left to the placer | x 64 to 93, rows 46 and 70 | x 4 to 17, 631 | x 78 to 92, 394 |

On this netlist seed 4 routed with partition 1's valid map in the middle,
so the valid map's place decides convergence on some seeds, not all. With
the pinning all five seeds tried routed, against two of four without
it.

Placed on seed 3: 38,803 `TRELLIS_COMB` and 33,056 flip-flops of 83,640,
346 distributed RAM write ports, 112 of 208 block RAMs, 225 of 365 I/O
pads, 2 PLLs and 9 global clocks. Synthesis: 29,311 LUT4, 3,034 CCU2C,
346 DPR16X4, 33,077 flip-flops (36,763 LUT equivalent). The utilization by
unit of seed 3 and its growth against release 2.1 are in doc/floorplan.rst.

### Long run

27,532 us of full frames on all four lines: all 202,770 deltas match the
model, flags and ages included, 2,232 consumer frames on each port, none
with errors, forward lag 187 ns at worst. The counters read at each
boundary while traffic runs show no stall cycle, overflow or lost message
in any segment, the warm-up included, with victim buffer high water 4 on
both partitions.

### Other stages

Line coverage is 96.0 % (2,415 of 2,515 lines). The netlist smoke test ran
basic on the synthesized netlist with the block RAM model in the netlist's
order (`yosys`), and the four-state run ran resets under Icarus, both
passing. The ten model configurations passed, the largest (miss_eras) with
3,750,918 states in 73 s and the longest (pipeline_sweeps) in 116 s. `make ooc`
at d50aa7d, whose RTL is that of 72ecca8, met every unit's target on
seeds 1 to 3 (README).

### Not run or unchecked

The release run does not run the CI cases; `.ci/run` passed beside it at
the same commit. No place-and-route run of the exchanged block RAM order
was made. The clock tree's skew and a fast corner cannot be checked with
the installed tools (README, known issue 4). Hold slack was not read for
seeds 1 and 2.

Placement of seed 3 in runs/19-valid-map-sites.png.
