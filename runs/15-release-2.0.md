# Release 2.0

`make release` from a fresh clone at commit 558a4f5, with `build/` linked to
an empty folder. It ran synthesis, the four place-and-route seeds, the long
run, line coverage, the netlist smoke test, the four-state Icarus run and
the Murphi models, and wrote `build/release/summary.md`, whose figures
follow. Its tool check found all 19 tools before any stage started. The RTL
is that of run 14, whose closure it repeats with the floorplan fix of
284262c: logic cells whose loads all lie in other regions are left free.
The pins, I/O standards and clocks of constraints/ are those of release 1.1.

## Stages

| Stage | Wall time | Result |
|---|---|---|
| synthesis, block RAM and reset-copy checks (`make synth`) | 2 min 38 s | passed, 98 DP16KD with whole-word writes and no initial contents, 42 reset copies |
| place and route, seeds 3, 5, 1, 4 (`make pnr-seeds`) | 1 h 00 min 04 s | passed, seeds 3, 5 and 1 clean, seed 4 stopped at the hour |
| long full-rate run (`make long`) | 16 min 52 s | passed |
| line coverage (`make coverage`) | 3 min 12 s | passed, 96.1 % |
| netlist smoke test (`make gate`) | 9 min 38 s | passed |
| four-state run (`make icarus`) | 3 min 06 s | passed |
| Murphi models (`make model`) | 4 min 59 s | passed, five configurations |
| whole run | 1 h 02 min 42 s | passed, nothing failed |
| `make ci` from a fresh clone at the same commit, beside the run | 28 min 04 s | passed, 3 of 3 planted faults caught |
| `make ci` from a fresh clone at the same commit, alone | 29 min 04 s | passed |

## Place and route

| | Target | Seed 3 (committed) | Seed 5 | Seed 1 | Seed 4 |
|---|---|---|---|---|---|
| router2 iterations | | 71 | 85 | 92 | 215, stopped |
| clk_core (MHz) | 87.50 | 93.74 | 91.36 | 92.93 | not routed |
| clk_sram (MHz) | 150.01 | 180.21 | 158.50 | 189.00 | |
| clk_tx (MHz) | 125.00 | 143.55 | 157.04 | 137.95 | |
| receive clocks (MHz) | 125.00 | 154.82 to 163.45 | 136.39 to 159.59 | 135.37 to 153.00 | |
| usb_clk (MHz) | 60.00 | 107.86 | 110.51 | 99.66 | |
| hold violations listed | | 0 | 0 | 0 | |
| hold slack between tiles, worst (ns) | | 0.466 | 0.327 (clk_tx) | 0.466 | |
| worst crossing against its bound (ns) | | clk_core to usb_clk 7.47 of 11.43 | clk_core to feed_rxc[3] 5.94 of 8.00 | clk_core to feed_rxc[3] 5.95 of 8.00 | |
| placement check | | held | held | held | |
| bitstream | | packed | packed | packed | |
| run 14b clk_core (MHz) | | 91.33 | 88.56, check failed | 99.40, check failed | 88.80, check failed |
| release 1.1 clk_core (MHz) | | 98.47 | not routed | 100.05 | 96.85 |

```
Info: Max frequency for clock                  '$glbnet$clk_core': 93.74 MHz (PASS at 87.50 MHz)
Info: Max frequency for clock                  '$glbnet$clk_core': 91.36 MHz (PASS at 87.50 MHz)
Info: Max frequency for clock                  '$glbnet$clk_core': 92.93 MHz (PASS at 87.50 MHz)
```

Seeds 3, 5 and 1 meet every clock with no hold violation listed and every
crossing inside its bound, which meets the release criterion, and each held
the placement check with the 106 boundary cells free. Seed 4
was stopped at the one-hour limit of `scripts/pnr.sh` after 215 router2
iterations, with 580 wires overused and 1,774 arcs failing timing. Its
overuse fell to 116 wires at iteration 65 and then grew again, to 256 at
iteration 100 and 545 at iteration 200, with the arcs failing timing, as
seed 5 did at release 1.1, so it was not converging.
In run 14b the same netlist routed on seed 4 and met every clock, with the
boundary cells held in their boxes. Where seed 4's overuse lies was not
mapped.
clk_core has 4.4 to 7.1 % of margin on the clean seeds, against 10.7 to
14.3 % at release 1.1. The worst clk_core paths:

| Seed | Path | Delay |
|---|---|---|
| 3 | the book update's `has_delta` through the commit decode to the enable of the `DIRTY_EVICTIONS` counter, 6.99 ns on one net from the level cache box to the counters | 10.67 ns |
| 5 | the victim buffer's `staging_word` through the staging word select to the buffer's write data | 10.95 ns |
| 1 | line A's `line_up` through the arbiter's confirm logic to `fwd_data` | 10.76 ns |

Placed on seed 3: 34,812 `TRELLIS_COMB` and 31,806 flip-flops of 83,640,
346 distributed RAM write ports, 98 of 208 block RAMs, 225 of 365 I/O pads,
2 PLLs and 9 global clocks. Synthesis: 25,884 LUT4, 2,796 CCU2C, 346
DPR16X4, 31,827 flip-flops (32,860 LUT equivalent). The utilization by
unit of seed 3 and each unit's growth against release 1.0 are in
doc/floorplan.rst. Hold between tiles covers the assumed 0.45 ns skew on
seeds 3 and 1. Seed 5 has 0.327 ns on one `clk_tx` path, as run 14b had on
`clk_core`.

## Long run

27,520 us of full frames on all four lines: all 202,770 deltas match the
model, flags and ages included, 4,464 consumer frames, forward lag 187 ns
at worst. The counters read at each boundary while traffic runs show no
stall cycle, overflow or lost message in any segment, the warm-up
included:

```
segment      p         us      msgs    misses   ratio      sram    victim     empty     dirty     stall     ovf A     ovf B      lost     vb hw  queue hw
0 warm-up    P0       978      3656      1778   0.486       553         8      1206      1009         0         0         0         0         4        92
1 burst      P0      1046      3910      1955   0.500      1010       940         2      1954         0         0         0         0         4        93
2 warm       P0      2092      7820      2459   0.314      2393        11        59      2447         0         0         0         0         4        93
9 burst      P0      5205     19458      9728   0.500      5068      4658         0      9729         0         0         0         0         4        94
9 burst      P1      5205     19458      9729   0.500      5068      4657         0      9727         0         0         0         0         4        94
10 warm      P1      2127      7819      2697   0.345      2693         2         0      2697         0         0         0         0         4        94
```

## Other stages

Line coverage is 96.1 % (2,212 of 2,302 lines). The netlist smoke test ran
basic on the synthesized netlist and the four-state run ran resets under
Icarus, both passing. The five model configurations passed, the largest
(miss_victims) with 3,515,819 states in 80 s and the longest (miss_reads)
in 93 s.

## Not run or unchecked

The release run does not run the CI cases. `make ci` from a fresh clone at
558a4f5 passed beside it, in 28 min 04 s with the release run's place and
route, long run and simulations on the same machine, and again in
29 min 04 s on its own, nine minutes of which went to the spill suite run
to its end on the first planted fault. With the stages run side by side,
the unit testbenches four at a time and each planted fault's check stopped
at its first failing step (00b5e4a, CI flow only), `make -j5 ci` passed in
5 min 16 s. The flags and ages of
the CI cases, the first-touch and meeting cases, and the unit testbenches
come from that run. The clock tree's skew and a fast corner cannot be
checked with the installed tools (README, known issue 4).

Placement of seed 3 in runs/15-release-2.0.png.
