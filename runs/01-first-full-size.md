# First full-size place and route

The whole image was synthesized with `scripts/synth.sh` and placed and
routed with nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8`, the
pin file, every clock derived from the oscillator and input constraints, no
allow-fail or allow-unconstrained option). No run finished routing, so this
record gives the utilization, the placer's clock estimates and the router's
behaviour. Routed Fmax, hold, the routed cross-domain delays and the
bitstream were not obtained.

## Runs

| Run | Netlist | Placer | Router | Outcome |
|---|---|---|---|---|
| static | early netlist, cache unit incomplete | static | router1 | RAM overlap stuck at 33.3 % for 4,900 iterations, stopped after 30 min |
| heap, router1 | same | heap | router1 | 67,051 of 166,618 arcs unrouted after 32 min of routing, stopped |
| heap, router2, heat map | tree at commit 8e66835, cache unit complete | heap | router2 | overuse fell to 2,651 wires by iteration 30, then rose again; stopped |
| try_b, try_c | commit 131aeac tree, seeds 1 and 2 | heap, density 0.7 | router2 | 8,343 and 12,594 overused wires at iterations 31 and 27, rising |
| try_d | same, with scripts/floorplan.py | heap | router2 | still in annealing refinement after 40 min |
| placed1 | commit 21a3922 | heap | none | placement only, source of the figures and picture below |

The heap placer's density setting (0.7 or the default 0.9) gave the same
placement and estimates.

## Utilization (placed1)

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 33,733 | 83,640 |
| TRELLIS_FF | 29,591 | 83,640 |
| TRELLIS_RAMW (distributed RAM) | 346 | 10,455 |
| DP16KD | 96 | 208 |
| TRELLIS_IO | 225 | 365 |
| IOLOGIC, SIOLOGIC | 162, 13 | 224, 141 |
| EHXPLLL | 2 | 4 |
| DCCA (global clocks) | 9 | 56 |

Synthesis (`scripts/report_synth.py`): 25,053 LUT4, 2,692 CCU2C, 346
distributed RAM cells, 29,612 flip-flops, 96 DP16KD, 92 IDDRX1F, 142
ODDRX1F, 31,821 LUT equivalent against the 51,000 of the estimate.

## Clocks at the placement estimate (placed1)

| Clock | Target | Estimate |
|---|---|---|
| clk_core | 87.5 MHz | 66.98 MHz |
| clk_sram | 150 MHz | 90.11 MHz |
| clk_tx | 125 MHz | 112.31 MHz |
| feed_rxc[0] to [3] | 125 MHz | 110.01, 124.35, 108.53, 107.81 MHz |
| usb_clk | 60 MHz | 112.69 MHz |

```
Info: Max frequency for clock                  '$glbnet$clk_core': 66.98 MHz (FAIL at 87.50 MHz)
Info: Max frequency for clock                  '$glbnet$clk_sram': 90.11 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock                    '$glbnet$clk_tx': 112.31 MHz (FAIL at 125.00 MHz)
```

Out of context, every unit meets its target (README), so the failing path
groups are those that the full image adds: placement across the whole half
die under congestion, I/O registers at the die edge far from their logic,
and detours. nextpnr prints critical paths only after routing, so the paths
themselves were not listed and the causes above are inferred, not measured.
The cross-clock relation between the two PLLs' outputs is not the cause:
`--ignore-rel-clk` gave the same estimates.

## Congestion

The router2 heat map of the third run names the most overused nets. All sit
in the cache and spill units around the block RAM rows:

```
partition0.cache.entry_way[2]_LUT4_A_Z_LUT4_D_Z[0],58
partition0.reg_offset_q[1],57
partition0.cache.entry_first[1]_TRELLIS_FF_Q_CE_LUT4_D_1_Z[0],54
partition1.cache.level.update.changed_LUT4_B_Z[3],44
partition0.spill.engine.buffer.staging_word[1],36
partition0.cache.level.update.take_new[1],29
```

The register offset fan-out was removed in commit 131aeac by giving each
unit its own registered copy of the request; the overuse did not fall. The
remaining nets are the select and enable signals of the 576-bit record
datapaths: the book update's shift selects, the write gating of the 32
cache block RAMs, the park-queue pointers and the 16-to-1 victim staging
mux. Each partition also carries the whole record between units on four
576-bit buses (read data, miss victim, refill, book buffer).

## Next

The fixes that follow from this, none yet made: move victim, refill and book
records between the cache and the spill engine on multi-beat 72-bit buses,
update only the operation's side of the record, duplicate the shift selects
per level, and place with scripts/floorplan.py once it completes in
reasonable time.

## Picture

`01-first-full-size.png` (placed1): partition 0 in blue on the left and
partition 1 in red on the right, each cache unit darker and each spill unit
in the middle tone, the host block green at the top centre, everything else
grey.
