# Closure with the age mechanism

This record covers the place-and-route runs that decided the floorplan of
release 2.1: the map of seed 4's overuse at release 2.0, the first runs of
the age mechanism (the wrap of `U`, the age sweep and void pass, the refill
check and the era notes), and the floorplan change that followed. Every
run is `scripts/pnr.sh SEED` (heap placer, router2 with timing-driven
ripup, the floorplan of `scripts/floorplan.py`, one hour at most) on the
netlist of `make synth` at the commit named. Constraints, pins, I/O
standards, clocks and nextpnr settings are those of release 2.0.

## Seed 4 at release 2.0

Seed 4 of the release 2.0 run (558a4f5, runs/15-release-2.0.md) was placed
and routed again with router2's heatmaps (`--router2-heatmap`), stopped at
3,300 s after 187 iterations. Its router log follows the release run's,
with the overuse at 116 wires at iteration 65 and growing after. The
overuse lay in partition 0's receive line box, not in the level cache
bands that held it at release 1.0:

| Iteration | Overused wires | Left line box (x 2 to 47, y 2 to 33) | x 32 to 47, y 16 to 31 | Nets of partition 0's lines |
|---|---|---|---|---|
| 65 | 116 | 98 % | 93 % | 85 % |
| 130 | 339 | 96 % | 79 % | 87 % |
| 187 | 534 | 93 % | 70 % | 85 % |

The nets are those of the frame logic of line A and line B (`check_pass`,
`message_shift`, the message CRC), packed into the box's corner towards the
partition and the host. The box is filled to 29 % of its LUTs, so the
overuse comes from where the placer put the two lines' frame logic, not
from the box's size. The age mechanism changes no receive logic, and the
heatmaps of seed 3 in run D below put 5 % of the overuse in the line box
at iteration 10 and none at iteration 60, the rest in partition 1's cache,
spill and arbiter nets, so no change was made for the corner.

## First runs of the age mechanism

| Run | Commit | Floorplan | Seed 3 | Seed 5 | Seed 1 | Seed 4 |
|---|---|---|---|---|---|---|
| A | b6fa2de | release 2.0 | 92.74 | 90.04 | 93.79, placement check failed | 96.47 |
| B | bfbe898 | delta queue pinned, cells fed only from another region left free | diverging, stopped at iteration 236 (162 overused) | 89.29 | diverging, stopped at iteration 77 (1,750 overused) | 92.29 |
| C | bfbe898 | release 2.0 | 95.00 | | 89.53, placement check failed | |
| D | bfbe898 | delta queue pinned | 88.27 | 93.11 | 91.55 | routing at iteration 354 when stopped |

Figures are clk_core in MHz against 87.50. Runs B, C and D place one
netlist (`make synth` at bfbe898, whose cells and connections equal those
of 4de6b70 and of the release commit). Run A is the first commit of the
RTL, before the valid map's timing fix (4508b51) changed its logic.

Seed 1 of run A routed and met every clock but failed the placement check:

```
floorplan check: partition0.tx.queue.blocks[5].ram.ram at X44/Y46 is 9 tiles outside region left_tx
floorplan check: partition1.tx.queue.blocks[1].ram.ram at X80/Y46 is 11 tiles outside region right_tx
floorplan check: partition0.arbiter.take_a_LUT4_D_Z_LUT4_Z at X40/Y18 is 16 tiles outside region left_arbiter
```

The valid map now takes 11 block RAMs per partition (doc/derivations.rst,
Storage). On that seed the placer put partition 0's in row 46 at x 4 to 26
and partition 1's at x 98 to 120, the sites of row 46 inside the transmit
boxes, and pushed the delta queue's blocks out of their boxes. Run C, the
same floorplan on the later netlist, failed seed 1 the same way. The fix
pins the twelve queue blocks to row 46 inside the transmit boxes (x 22 to
33 and 91 to 102), as the level cache's blocks are pinned.

Run B also left free every logic cell fed only from another region, for
the arbiter's line A pop that the annealer had moved 16 tiles. That freed
227 cells against 116, and seeds 3 and 1 did not converge. Run D, the
pinning alone on the same netlist, routed seeds 3, 5 and 1 clean, so the
release keeps the pinning and not the second rule. The line pop stayed
inside the check's margin on the seeds of run D.

## Run D

| | Target | Seed 3 (committed) | Seed 5 | Seed 1 |
|---|---|---|---|---|
| router2 iterations | | 92 | 65 | 94 |
| clk_core (MHz) | 87.50 | 88.27 | 93.11 | 91.55 |
| clk_sram (MHz) | 150.01 | 164.07 | 173.67 | 181.09 |
| clk_tx (MHz) | 125.00 | 166.47 | 149.28 | 165.34 |
| receive clocks (MHz) | 125.00 | 126.36 to 162.18 | 127.24 to 159.85 | 150.90 to 159.69 |
| usb_clk (MHz) | 60.00 | 98.56 | 110.25 | 102.66 |
| hold violations listed | | 0 | 0 | 0 |
| placement check | | held | held | held |

```
Info: Max frequency for clock                  '$glbnet$clk_core': 88.27 MHz (PASS at 87.50 MHz)
Info: Max frequency for clock                  '$glbnet$clk_core': 93.11 MHz (PASS at 87.50 MHz)
Info: Max frequency for clock                  '$glbnet$clk_core': 91.55 MHz (PASS at 87.50 MHz)
floorplan: 116 logic cells left free because all their loads lie in other regions
floorplan: 76 level cache and delta queue block RAMs on fixed sites
```

Seed 3 meets clk_core with 0.9 % of margin. Its worst path runs from
partition 1's decoder (`spare_valid`) through the arbiter's confirm logic
to the enable of `expected`, 11.33 ns, of which 10.21 ns is routing and
3.34 ns one net of three tiles. Seeds 5 and 1 have their worst path in the
victim buffer's `staging_word`, as seed 5 had at release 2.0. Seed 4 was
still routing at iteration 354 with 60 wires overused when it was stopped
to start the release run. Placed on seed 3: 38,665 `TRELLIS_COMB` and
33,026 flip-flops of 83,640, 112 of 208 block RAMs. Placement of seed 3 in
runs/16-age-closure.png.

## Not run or unchecked

Hold slack between tiles and the crossing bounds of these runs were read
only from `scripts/report_pnr.py`, which found every crossing inside its
bound on the clean seeds. The release run repeats them from a fresh clone.
Runs B and C were not repeated, so the effect of the second boundary rule
rests on one netlist and two seeds.
