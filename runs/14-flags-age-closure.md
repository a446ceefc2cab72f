# Closure with the flags and age

`make synth` and `make pnr-seeds` of the second release's RTL, first at
f2ee0b5 (run 14a) and then at be7f925 (run 14b), which adds a placement box
to each partition's level cache along its block RAM rows. Both commits give
the same netlist: 25,884 LUT4, 2,796 CCU2C, 346 DPR16X4, 31,827 FF and 98
EBR (32,860 LUT equivalent), against 25,608 LUT4, 2,704 CCU2C, 31,474 FF
and 96 EBR at release 1.1. The pins, I/O standards and clocks of
constraints/ are those of release 1.1.

Run 14a had no box for the level cache. Seed 1 met every clock with
clk_core at 95.64 MHz. Seeds 5 and 4 met every clock (clk_core 90.63 and
94.19 MHz) but failed the placement check, because the arbiter's pop of
line A (`partition1.arbiter.take_a_LUT4_C_Z_LUT4_Z`) lay 10 and 11 tiles
outside its box, beyond the check's margin of 8. Seed 3 had 6,769 wires
overused at router iteration 28, with the level cache logic of partition 1
packed above its block RAM rows as in runs/13. The run was cut off there by
a machine stop, and seed 3 was not run again at this commit.

Run 14b boxed the level cache (`left_level` and `right_level`, rows 60 to
92 over the cache block RAM rows). Every seed routed and met every clock,
hold and crossing bound. Seed 3 held the placement check, but seeds 5, 1
and 4 failed it again, each on one or two logic cells:

```
floorplan check: partition1.arbiter.take_a_LUT4_C_Z_LUT4_Z at X113/Y23 is 14 tiles outside region right_arbiter
floorplan check: partition1.cache.level.update.level_mismatch_LUT4_C_D_LUT4_D_2 at X71/Y47 is 13 tiles outside region right_level
floorplan check: partition1.cache.level.update.level_mismatch_LUT4_C at X74/Y49 is 11 tiles outside region right_level
```

| | Target | Seed 3 (committed) | Seed 5 | Seed 1 | Seed 4 |
|---|---|---|---|---|---|
| clk_core (MHz) | 87.50 | 91.33 | 88.56 | 99.40 | 88.80 |
| clk_sram (MHz) | 150.01 | 191.31 | 201.61 | 183.05 | 172.15 |
| clk_tx (MHz) | 125.00 | 158.03 | 157.18 | 165.73 | 146.11 |
| receive clocks (MHz) | 125.00 | 153.96 to 163.75 | 142.25 to 160.46 | 139.00 to 162.47 | 134.46 to 165.34 |
| usb_clk (MHz) | 60.00 | 117.83 | 103.82 | 103.71 | 98.07 |
| hold violations listed | | 0 | 0 | 0 | 0 |
| hold slack between tiles, worst (ns) | | 0.466 | 0.327 | 0.466 | 0.466 |
| clk_core to clk_sram crossing (bound 6.67 ns) | | 3.92 | 4.16 | 4.31 | 4.97 |
| placement check | | held | failed, 14 tiles | failed, 13 tiles | failed, 9 tiles |
| run 14a clk_core (MHz) | | not routed at iteration 28 | 90.63, check failed | 95.64 | 94.19, check failed |

Every cell that strayed beyond the margin is a logic cell whose loads all
lie in another region. The pop of line A is decided in the arbiter and
loads only the line's buffer and reassembly in the line box, and the
`level_mismatch` and `next_open` cells are the enables of the cache unit's
counters, decided in the level cache and loading only the counter flip-flops
in the partition's default region. The placer pulls such a cell towards its
loads, and the annealer, which places a cell that it displaces on the
mover's old site without checking that cell's region, leaves it there
(doc/floorplan.rst). The box of the level cache added the counter enables to
the cells under that pull.

Fix (284262c): a logic cell whose every load lies in another region is left
free of the floorplan, as the register request decode already was. The
hook leaves 106 such cells free in the netlist of release 2.0, most of them
the message outputs of the line reassembly into the arbiter. The worst clk_core
paths of run 14b do not pass through those cells: the level cache's reset
copy into the head operation register on seed 3 (10.95 ns), the arbiter's
`expected` into `view_pick_a` on seed 5 (11.29 ns), the transmit reset copy
into the high water enable on seed 4 (11.26 ns) and the victim buffer's
staging word select on seed 1 (10.06 ns).

The CI cases passed at be7f925 before the run (`make ci` from a fresh clone).
The long run, coverage, the netlist smoke test and the four-state run were
not run at these commits.

Placement of seed 3 of run 14b in runs/14-flags-age-closure.png.
