# Every seed routed with fixed cache blocks, seed 3 clean

Commit 097fbbb: `scripts/pnr.sh` on seeds 3, 5, 1 and 4 side by side, on the
netlist of `make synth` at that commit (heap placer at density 0.7 with no
per-cell attempt limit, router2, `--pre-place scripts/floorplan.py`). All
four seeds route. Seed 3, now the committed seed, meets every clock, nextpnr
lists no hold violation, every routed crossing lies inside its bound, the
placement check passes and the bitstream packs.

## Seeds

| Seed | router2 iterations | clk_core (87.5) | clk_sram (150) | clk_tx (125) | feed_rxc (125) | usb_clk (60) |
|---|---|---|---|---|---|---|
| 3 | 62 | 88.57 | 154.75 | 141.04 | 141.16 to 158.55 | 99.32 |
| 5 | 43 | 74.40 | 145.41 | 136.71 | met | 101.95 |
| 1 | 64 | 83.16 | 173.07 | 117.32 | met | 92.86 |
| 4 | 208 | 62.86 | 158.50 | 132.86 | met | 97.13 |

```
Info: Max frequency for clock                  '$glbnet$clk_sram': 154.75 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock                    '$glbnet$clk_tx': 141.04 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$clk_core': 88.57 MHz (PASS at 87.50 MHz)
```

Utilization on seed 3: 33,760 `TRELLIS_COMB` of 83,640, 29,667 flip-flops,
346 distributed RAM write ports, 96 of 208 block RAMs, 225 of 365 I/O pads,
2 of 4 PLLs and 9 of 56 global clocks. Placement took 348 s (HeAP) and
273 s (refinement), routing 176 s.

## Cause and fix

At 17aec91 (runs/03-unit-floorplan.md) two seeds of four did not route.
router2's congestion map put the overuse around partition 1's level cache,
whose 32 block RAMs the placer had spread over three block RAM rows and some
45 columns. The floorplan script now fixes the blocks: bank 0 in row 70,
bank 1 in row 82, word w of both banks in one column (doc/floorplan.rst).
Three further changes went into the same runs. The heap placer's per-cell
attempt limit overflows an int on this image and fell back to 10,000, so
`scripts/pnr.sh` lifts it. The arbiter boxes lie below the line boxes and
are 40 columns wide, because the placer never legalizes a cell that it
solves further outside its region than half the region's size. The SRAM
boxes are 20 columns wide.

| Commit | Seeds routed | Seeds clean | Best clk_core | Best clk_sram | Best clk_tx |
|---|---|---|---|---|---|
| 17aec91 (runs/03) | 2 of 4 | 1 (seed 5) | 89.33 | 155.93 | 156.76 |
| 4602a09 | 4 of 4 | none | 87.88 (seed 1) | 161.92 | 149.88 |
| 097fbbb | 4 of 4 | 1 (seed 3) | 88.57 | 173.07 | 141.04 |

4602a09 also loads the cache's 576-bit write register without an enable,
after the worst clk_core path of a run with fixed blocks ran 5.9 ns on that
enable. There seed 1 met clk_core but missed clk_sram at 131.0 MHz, on a
path from the SRAM controller's combinational reset through its write-data
FIFO into the data register, and 097fbbb registers that reset. Placing the
line's message reassembly in the arbiter box (7c6ad43) left the placer
spinning on two seeds, so 097fbbb keeps it in the line box.

## Failing path groups on the other seeds

- clk_core, seeds 5 and 1 (13.44 and 12.03 ns): from a receive line's
  message register (`line_assembly.msg_data`) in the line box through the
  arbiter's 32-bit compare and send decision into `expected`. The route
  out of the line box takes 3 to 4.6 ns.
- clk_core, seed 4 (15.91 ns): from the directory's clear counter through
  the cache's ready, the decoder's `fwd_ready` and the arbiter's `out_free`
  into `expected`, with one 6.0 ns route in the arbiter box.
- clk_sram, seed 5 (6.88 ns): from the read command FIFO's clear through
  the controller's FIFO take into the data register.
- clk_tx, seed 1 (8.52 ns): from the transmit MAC's byte counter into its
  output enable and commit logic.

## A withdrawn attempt

Splitting off the 56 message bits that the arbiter compares (sequence
number, series, type) into a register of their own, tagged for the arbiter
box, did not help. The tagged registers take their inputs through a LUT in
the line box, so the floorplan left them free. On seeds 3, 5, 1 and 4
clk_core reached 70.27, 85.04, 79.48 and 83.32 MHz, no seed met every
clock, and the change was withdrawn. clk_sram was met on all four seeds
(160.3 to 169.7 MHz).

## Hold and crossings

nextpnr lists no hold violation on any of the four seeds. It models no
delay on the ECP5 global clock network, so clock skew is not part of that
check. On seed 3 the largest routed crossing is `host.core_tag` to
`host.reply` (clk_core to usb_clk), 7.14 ns against 11.43 ns, and the
largest into clk_sram 4.26 ns against 6.67 ns.

## Not checked

The placement check allowed 57 cells of seed 3 up to 8 tiles outside their
regions. Only one seed of four meets every clock, one short of the release
criterion. The bitstream was packed but not loaded on a board.

`04-cache-blocks.png` shows the placement of seed 3 (partition 0 blue, its
cache and spill units darker; partition 1 red; host green).
