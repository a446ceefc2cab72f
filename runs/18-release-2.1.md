# Release 2.1

`make release` from a fresh clone at commit 892de70, with `build/` linked to
an empty folder. It ran synthesis, the four place-and-route seeds, the long
run, line coverage, the netlist smoke test, the four-state Icarus run and
the Murphi models, and wrote `build/release/summary.md`, whose figures
follow. Its tool check found all 19 tools before any stage started. The RTL
is that of the first release run (runs/17-release-attempt.md) with the
arbiter's registered line status. Pins, I/O standards, clocks and nextpnr
settings are those of release 2.0, with the delta queue's block RAMs pinned
(runs/16-age-closure.md).

Every stage passed except place and route: the committed seed 3 meets every
clock, but seeds 5, 1 and 4 did not route within the hour, so the release
criterion (the committed seed and one other clean) is not met.

## Stages

| Stage | Wall time | Result |
|---|---|---|
| synthesis, block RAM and reset-copy checks (`make synth`) | 4 min 31 s | passed, 112 DP16KD with whole-word writes and no initial contents, 42 reset copies |
| place and route, seeds 3, 5, 1, 4 (`make pnr-seeds`) | 1 h 00 min 03 s | seed 3 clean, seeds 5, 1 and 4 stopped at the hour |
| long full-rate run (`make long`) | 22 min 21 s | passed |
| line coverage (`make coverage`) | 5 min 53 s | passed, 96.0 % |
| netlist smoke test (`make gate`) | 12 min 12 s | passed |
| four-state run (`make icarus`) | 6 min 17 s | passed |
| Murphi models (`make model`) | 16 min 19 s | passed, ten configurations |
| whole run | 1 h 04 min 35 s | FAILED, no seed but the committed one clean |
| `.ci/run` from a fresh clone at the same commit, beside the run | 10 min 39 s | passed, 34 of 35 CI cases and the known miss dirty_overrun, 3 of 3 planted faults caught |

## Place and route

| | Target | Seed 3 (committed) | Seed 5 | Seed 1 | Seed 4 |
|---|---|---|---|---|---|
| router2 iterations | | 67 | 62, stopped | 87, stopped | 55, stopped |
| clk_core (MHz) | 87.50 | 94.90 | not routed | not routed | not routed |
| clk_sram (MHz) | 150.01 | 190.37 | | | |
| clk_tx (MHz) | 125.00 | 161.55 | | | |
| receive clocks (MHz) | 125.00 | 127.29 to 155.81 | | | |
| usb_clk (MHz) | 60.00 | 99.21 | | | |
| hold violations listed | | 0 | | | |
| hold slack between tiles, worst (ns) | | 0.407, covers 0.45 ns of skew with the tile margin | | | |
| worst crossing against its bound (ns) | | clk_core to clk_sram 4.83 of 6.67 | | | |
| placement check | | held | | | |
| bitstream | | packed, drive and slew of all 196 outputs read back as configured | | | |
| first release run (5e648d5) clk_core (MHz) | | 86.38, missed | 92.53 | 90.50 | not routed |

```
Info: Max frequency for clock                  '$glbnet$clk_core': 94.90 MHz (PASS at 87.50 MHz)
```

Seed 3 meets every clock with 8.5 % of clk_core margin, against 0.9 % for
its worst path in the first release run, and holds the placement check.
Its worst clk_core path now runs from the spill engine's `local_entry`
to the refill output's era note (`fill_note`), 10.54 ns with 8.52 ns of
routing. The arbiter's register moved the placement of every seed: seeds
5 and 1, clean in the first release run on the same floorplan, did not
converge. Their overuse, and seed 4's, grew from the middle of the run
with the arcs failing timing, the pattern of runs/10-congestion-cause.md:

| Seed | Lowest overuse | Last iteration | Overused wires there | Arcs failing timing there |
|---|---|---|---|---|
| 5 | 1,349 at iteration 24 | 62 | 8,865 | 4,385 |
| 1 | 763 at iteration 33 | 87 | 3,870 | 3,213 |
| 4 | 1,995 at iteration 22 | 55 | 7,432 | 3,999 |

Where their overuse lies was not mapped, because the release runs carry no
heatmaps. The release criterion was met at release 2.0 with seeds 3, 5
and 1 and is missed here after two release runs of the age mechanism
(README, known issue 1).

Placed on seed 3: 38,763 `TRELLIS_COMB` and 33,034 flip-flops of 83,640,
346 distributed RAM write ports, 112 of 208 block RAMs, 225 of 365 I/O
pads, 2 PLLs and 9 global clocks. Synthesis: 29,299 LUT4, 3,024 CCU2C,
346 DPR16X4, 33,055 flip-flops (36,731 LUT equivalent). The utilization by
unit of seed 3 and its growth against release 2.0 are in
doc/floorplan.rst. Hold between tiles covers the assumed 0.45 ns skew on
every clock of seed 3 (`scripts/hold_slack.py`).

## Long run

27,532 us of full frames on all four lines: all 202,770 deltas match the
model, flags and ages included, 4,464 consumer frames, forward lag 187 ns
at worst. The counters read at each boundary while traffic runs show no
stall cycle, overflow or lost message in any segment, the warm-up
included, with victim buffer high water 3 and 4, as in the first release
run.

## Other stages

Line coverage is 96.0 % (2,381 of 2,481 lines). The netlist smoke test ran
basic on the synthesized netlist with the block RAM model in the netlist's
order (`yosys`), and the four-state run ran resets under Icarus, both
passing. The ten model configurations passed, the largest (miss_eras) with
3,750,918 states in 85 s and the longest (pipeline_sweeps) in 116 s.

## Not run or unchecked

The release run does not run the CI cases; `.ci/run` passed beside it at
the same commit. No place-and-route run of the exchanged block RAM order
was made. The clock tree's skew and a fast corner cannot be checked with
the installed tools (README, known issue 4).

Placement of seed 3 in runs/18-release-2.1.png.
