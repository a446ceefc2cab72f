# Every clock met on seed 5 with unit boxes

Commit 17aec91: the RTL of d70fa5e, synthesized by `make synth`, and placed
and routed by `make pnr-seeds` (seeds 5, 1, 2 and 3, heap placer at density
0.7, router2, `--pre-place scripts/floorplan.py`). Seed 5 is the committed
seed. It meets every clock, nextpnr lists no hold violation, every routed
crossing lies inside its bound, the placement check passes and the
bitstream packs.

## Seeds

| Seed | Result | clk_core (87.5) | clk_sram (150) | clk_tx (125) | feed_rxc (125) | usb_clk (60) |
|---|---|---|---|---|---|---|
| 5 | routed after 78 router2 iterations, all met | 89.33 | 155.93 | 133.76 | 143.08 to 164.23 | 86.81 |
| 3 | routed, two clocks missed | 74.94 | 147.89 | 156.76 | 149.37 to 157.48 | 102.51 |
| 1 | not routed: 3,058 overused wires at router2 iteration 42, stopped | | | | | |
| 2 | not routed: 2,369 overused wires at router2 iteration 42, stopped | | | | | |

```
Info: Max frequency for clock                  '$glbnet$clk_sram': 155.93 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock                    '$glbnet$clk_tx': 133.76 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$clk_core': 89.33 MHz (PASS at 87.50 MHz)
```

Utilization on seed 5: 33,707 `TRELLIS_COMB` of 83,640, 29,655 flip-flops,
346 distributed RAM write ports, 96 of 208 block RAMs, 225 of 365 I/O pads
(162 PIO and 13 shared I/O registers), 2 of 4 PLLs and 9 of 56 global
clocks. Placement took 224 s (HeAP) and 280 s (refinement), routing 184 s.

## Cause and fix

The first full-size route (runs/02-floorplan-routed.md) missed three
clocks on paths that began at one domain reset flip-flop serving both
halves of the die. Every unit now takes a two-stage local copy of its
domain reset (commit d70fa5e). On a netlist with the copies alone, seed 4
reached clk_sram 166.4 MHz, but clk_core stayed at 78.3 and clk_tx at 117.4,
and both worst paths were 3 ns routes inside one unit: the arbiter was
spread over some 25 by 20 tiles and the transmit MAC over 50 columns.
Commit d70fa5e also took the arbiter's send decision off its 300-bit output
load and the transmit status epoch out of the restart branch.

Commit 17aec91 gives the receive lines, transmit port, arbiter with
decoder, and SRAM controller of each partition a box of their own
(doc/floorplan.rst) and reserves the host strip for the host. On the same
netlist with only the two halves as regions, seed 4 had routed at 73.7,
130.8 and 123.1 MHz.

| Run | Floorplan | clk_core | clk_sram | clk_tx |
|---|---|---|---|---|
| runs/02, seed 1 | halves, shared strip | 70.55 | 106.54 | 114.06 |
| intermediate netlist, seed 4 | halves, shared strip | 78.34 | 166.39 | 117.44 |
| d70fa5e, seed 4 | halves, shared strip | 73.73 | 130.77 | 123.08 |
| 17aec91, seed 5 | unit boxes | 89.33 | 155.93 | 133.76 |

## Failing path groups on seed 3

- clk_core, 13.34 ns: `partition1.arbiter.expected` through the 32-bit
  head comparison, the gap confirmation and the next-number select back to
  `expected`, nine LUT levels with a 3.6 ns first route. The confirmation
  waited on the comparison of the same cycle.
- clk_sram, 6.76 ns: the SRAM reset copy of partition 1 was placed in the
  partition's default region, 21 columns from the controller it resets, so
  its route into the controller took 2.2 ns.

Both are addressed in the next netlist: the confirmation takes the
comparison of the cycle before when nothing has changed since, and the
controller makes its own reset copy inside its box.

## Hold and crossings

nextpnr 0.11 checks hold on every path after routing and lists none on
seeds 5 and 3. It models no delay on the ECP5 global clock network, so
clock skew is not part of that check; the pad registers are covered by
doc/io_timing.rst instead. `scripts/report_pnr.py` bounds the worst routed
path of every pair of clock domains by the lesser of the two periods. On
seed 5 the largest is `host.core_tag` to `host.reply` (clk_core to
usb_clk), 8.86 ns against 11.43 ns, and every crossing into clk_sram is
under 4.3 ns against 6.67 ns.

## Not checked

Seeds 1 and 2 did not route: router2 stayed above 2,000 overused wires,
concentrated around partition 1's level cache near the middle of the die.
The placement check allowed 35 cells of seed 5 up to 8 tiles outside their
regions (register-bus flip-flops of the default regions, left in the line
boxes by the refinement). The bitstream was packed but not loaded on a
board.

`03-unit-floorplan.png` shows the placement of seed 5 (partition 0 blue,
its cache and spill units darker; partition 1 red; host green).
