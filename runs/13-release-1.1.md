# Release 1.1

`make synth` and `make pnr-seeds` at commit f432450, which adds to runs/12
a kept price and quantity copy for the book update's bid words, so that
`update_op` serves only the decode and the delta, and a book block read
selected in two registered steps. Synthesis gave 25,608 LUT4, 2,704 CCU2C,
346 DPR16X4, 31,474 FF and 96 EBR (32,400 LUT equivalent).

The first build of the read select, at 53dbe70, indexed the record with a
computed offset inside a loop, and Yosys built 38,135 LUT4 and six
multipliers from it. Its placement had 56,811 movable cells against 44,054
and every clock failed after placement, so the run was stopped and the
select rewritten with constant indices (f432450).

Seeds 3, 4 and 1 meet every clock with 10.7 to 14.3 % of clk_core margin.
Seed 5 did not route: its overuse fell to about 400 wires by iteration 30,
stayed there to iteration 50 and then grew with the arcs failing timing,
and at iteration 98 it had 6,460 wires overused and 4,683 arcs failing
timing. The run was cut off there by a machine stop, before its hour. Run
again at the same commit on another machine, seed 5 was stopped at
iteration 91 with 5,423 wires overused and 3,232 arcs failing timing, and
growing.

| | Target | Seed 3 (committed) | Seed 5 | Seed 1 | Seed 4 |
|---|---|---|---|---|---|
| router2 iterations | | 63 | 98, stopped | 73 | 55 |
| clk_core (MHz) | 87.50 | 98.47 | not routed | 100.05 | 96.85 |
| clk_sram (MHz) | 150.01 | 195.08 | | 193.46 | 177.34 |
| clk_tx (MHz) | 125.00 | 163.40 | | 139.31 | 146.41 |
| receive clocks (MHz) | 125.00 | 148.28 to 154.06 | | 138.08 to 161.68 | 131.82 to 157.73 |
| usb_clk (MHz) | 60.00 | 110.35 | | 104.83 | 102.41 |
| hold violations listed | | 0 | | 0 | 0 |
| hold slack between tiles, worst (ns) | | at least 0.45 | | 0.408 | at least 0.45 |
| clk_core to clk_sram crossing (bound 6.67 ns) | | 4.62 | | 5.16 | 5.40 |
| placement check | | held | | held | held |
| runs/12 clk_core (MHz) | | 91.22 | 87.39 | 103.55 | 95.07 |
| release 1.0 clk_core (MHz) | | 87.83 | 88.07 | not routed | 88.23 |

```
Info: Max frequency for clock                  '$glbnet$clk_core': 98.47 MHz (PASS at 87.50 MHz)
clean runs: build/pnr/seed3 build/pnr/seed1 build/pnr/seed4
```

No worst clk_core path of the clean seeds passes through the level cache
any more. Those of seeds 3 and 4 run from a line's `line_up` through the
arbiter's head logic to `expected` (10.16 and 10.33 ns), and that of seed 1
from the victim buffer's `staging_word` through the staging word select to
the buffer's write data (10.00 ns).

Seed 5 was placed again with the same netlist and router2's heatmaps, and
stopped after 81 iterations, where it equalled the run above. At iteration
60, 56 % of the overused wires lay in x 77 to 95, y 52 to 69, in
partition 1 between the arbiter box and bank row 70, at the inner end of
the level cache rows, and the overused nets were those of the record loop:
the record as read and its copies (25 %), the book update (13 %), the
operation's price and quantity copies (15 %), the bank read data (6 %),
`fill_record` (5 %) and the victim buffer (6 %). The placer packed
partition 1's record register and update logic into a block of some 18 by
18 tiles above the bank rows instead of along them. The spread sites alone
do not hold that logic along the rows; per-word placement boxes for the
record register and update would, and were not tried.

The simulation runs at f432450 pass: every CI case (`make ci` from a fresh
clone in 15 min 49 s), line coverage 96.0 % (2,174 of 2,264 lines), the
netlist smoke test of basic and the four-state run of resets. The long run
passed at 219eee2 (runs/12), whose RTL differs only in the two changes
above. Hold between tiles covers the assumed 0.45 ns skew on seeds 3 and 4.

Placement of seed 3 in runs/13-release-1.1.png.
