# First release run of release 2.1, committed seed short

`make release` from a fresh clone at commit 5e648d5, with `build/` linked to
an empty folder, ran every stage of the release and passed all of them
but the release criterion: the committed seed 3 missed clk_core by 1.1
MHz. Its tool check found all 19 tools. The RTL is that of the age
mechanism with the floorplan of run D (runs/16-age-closure.md), whose
cells and connections changed only by the era note that the miss request
now carries for its victim. Pins, I/O standards, clocks and nextpnr
settings are those of release 2.0.

## Stages

| Stage | Wall time | Result |
|---|---|---|
| synthesis, block RAM and reset-copy checks (`make synth`) | 4 min 30 s | passed, 112 DP16KD, 42 reset copies |
| place and route, seeds 3, 5, 1, 4 (`make pnr-seeds`) | 1 h 00 min 04 s | seeds 5 and 1 clean, seed 3 short of clk_core, seed 4 stopped at the hour |
| long full-rate run (`make long`) | 25 min 07 s | passed, all 202,770 deltas matched, forward lag 187 ns worst |
| line coverage (`make coverage`) | 5 min 51 s | passed, 96.0 % (2,376 of 2,476 lines) |
| netlist smoke test (`make gate`) | 13 min 56 s | passed |
| four-state run (`make icarus`) | 7 min 25 s | passed |
| Murphi models (`make model`) | 13 min 15 s | passed, ten configurations |
| whole run | 1 h 04 min 37 s | FAILED, the committed seed 3 is not clean |

A `make -j5 ci` from a fresh clone ran beside it and failed only its
release summary tests, which lacked a record for each of the five new
model configurations (fixed at 0baca66).

## Place and route

| | Target | Seed 3 (committed) | Seed 5 | Seed 1 | Seed 4 |
|---|---|---|---|---|---|
| router2 iterations | | 73 | 76 | 58 | 45, stopped at the hour |
| clk_core (MHz) | 87.50 | 86.38, missed | 92.53 | 90.50 | not routed |
| clk_sram (MHz) | 150.01 | 165.26 | 160.77 | 176.52 | |
| clk_tx (MHz) | 125.00 | 149.08 | 150.60 | 168.12 | |
| receive clocks (MHz) | 125.00 | 137.87 to 162.26 | 148.57 to 178.89 | 142.17 to 164.10 | |
| usb_clk (MHz) | 60.00 | 102.64 | 113.68 | 104.81 | |
| hold violations listed | | 0 | 0 | 0 | |
| worst crossing against its bound (ns) | | clk_core to clk_sram 6.43 of 6.67 | clk_core to clk_tx 5.83 of 8.00 | clk_core to clk_sram 4.97 of 6.67 | |

```
ERROR: Max frequency for clock                  '$glbnet$clk_core': 86.38 MHz (FAIL at 87.50 MHz)
Info: Max frequency for clock                  '$glbnet$clk_core': 92.53 MHz (PASS at 87.50 MHz)
Info: Max frequency for clock                  '$glbnet$clk_core': 90.50 MHz (PASS at 87.50 MHz)
```

Seed 4's overuse fell to 2,078 wires at iteration 22 and grew to 9,269 at
iteration 45, with 1,823 arcs failing timing, so it was not converging.

Seed 3's worst path runs from line A's `line_up`, registered in the line
box at (33,19), through the arbiter's head, equality and confirm logic to
`view_fresh`, 11.58 ns against 11.43, of which 10.10 ns is routing:

```
Info:    routing  2.55  2.94 Net line_up[0] (33,19) -> (45,37)
Info:    routing  1.64  5.83 Net partition0.arbiter.confirm_LUT4_Z_C[0] (45,37) -> (46,44)
Info:    routing  2.05  8.06 Net partition0.arbiter.have_expected_LUT4_A_Z[2] (46,44) -> (39,47)
Info:    routing  2.39  10.63 Net partition0.arbiter.confirm_LUT4_D_1_Z[1] (39,47) -> (47,43)
Info: 1.48 ns logic, 10.10 ns routing
```

The same cone held the worst path of seed 1 at release 2.0 (`line_up`
through the confirm logic to `fwd_data`) and of seed 3 in run D
(partition 1's decoder through the confirm logic to `expected`).
`line_up` changes only when a line's clock stops or its domain is reset,
so one more register costs one cycle of the line-down detection and takes
the 2.55 ns route from the line box out of the cone. The arbiter now
registers `a_up` and `b_up` itself (892de70). Placed and routed on seed 3
with that change alone, the image met clk_core at 94.90 MHz. The release
was run again at 892de70 (runs/18-release-2.1.md).

Placed on seed 3: 38,835 `TRELLIS_COMB` and 33,030 flip-flops of 83,640,
112 of 208 block RAMs. Synthesis: 29,371 LUT4, 3,024 CCU2C, 346
DPR16X4, 33,051 flip-flops (36,803 LUT equivalent). Placement of seed 3 in
runs/17-release-attempt.png.

## Not run or unchecked

The Murphi models of this run are those of commit 5e648d5, before the
pipeline and message models were brought up to the amended plan (56b1803).
The models of 56b1803 passed `make model` separately, all ten
configurations, the largest (miss_eras) with 3,750,918 states in 91 s and
the longest (miss_victims) in 159 s beside other runs.
