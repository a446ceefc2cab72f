# Registered refill path, miss handshake and ask copy

`make synth` and `make pnr-seeds` at commit 219eee2, which adds to the
spread block RAM sites of runs/11 the three fixes of the paths that run
named: refills shift into `fill_record` from a registered pair stage with
kept enable copies of 64 to 72 loads each, the spill engine's `miss_ready`
comes from two registered flags, and the ask words of the book update
compare with a kept copy of the operation's price and quantity. The request
decode is left free of regions (61d5da3). Synthesis gave 25,516 LUT4, 2,704
CCU2C, 346 DPR16X4, 31,014 FF and 96 EBR (32,308 LUT equivalent).

Three seeds meet every clock and every seed routes. Seed 1 has 18 % of
clk_core margin and seed 4 8.7 %, seed 3 4.3 %, and seed 5 misses by 0.1 %.
No worst path passes through the spill engine any more.

| | Target | Seed 3 (committed) | Seed 5 | Seed 1 | Seed 4 |
|---|---|---|---|---|---|
| router2 iterations | | 122 | 132 | 61 | 52 |
| clk_core (MHz) | 87.50 | 91.22 | 87.39, missed | 103.55 | 95.07 |
| clk_sram (MHz) | 150.01 | 185.01 | 188.50 | 192.23 | 177.81 |
| clk_tx (MHz) | 125.00 | 165.76 | 147.89 | 163.88 | 151.45 |
| usb_clk (MHz) | 60.00 | 104.81 | 97.34 | 111.93 | 107.52 |
| hold violations listed | | 0 | 0 | 0 | 0 |
| hold slack between tiles, worst (ns) | | 0.408 | 0.327 | at least 0.45 | at least 0.45 |
| clk_core to clk_sram crossing (bound 6.67 ns) | | 5.50 | 2.66 | 3.34 | 4.23 |
| placement check | | held | held | held | held |
| runs/11 clk_core (MHz) | | 88.26 | 87.31 | 90.11 | 87.18 |

The worst clk_core path of the two seeds short of 5 %:

| Seed | Path | Delay |
|---|---|---|
| 5 | `port[7].offset` through the book block's 20-word read select (7 LUT levels, 3.95 ns on one net) to `rdata_book` | 11.44 ns |
| 3 | `update_op` to the book update's insert position (`above`), 6.53 ns of route from the copy, which still serves the bid words, the decode and the delta | 10.96 ns |

```
Info: Max frequency for clock                  '$glbnet$clk_core': 91.22 MHz (PASS at 87.50 MHz)
ERROR: Max frequency for clock                  '$glbnet$clk_core': 87.39 MHz (FAIL at 87.50 MHz)
clean runs: build/pnr/seed3 build/pnr/seed1 build/pnr/seed4
```

Fixes that followed (53dbe70): the bid words take a kept price and quantity
copy of their own, so `update_op` serves only the decode and the delta, and
the book block's read answer is selected in two registered steps, four
candidate words by the offset's low bits and then the answer, with the
block's acknowledge a cycle later. The long run (`make long`) passed at
219eee2: 27,520 us simulated, all 202,770 deltas match the model, forward lag
187 ns at worst, every overflow counter and LOST zero and no stall cycles at
all 12 segment boundaries, the warm-up included, victim buffer high water 3
and 4. All CI cases
passed at 219eee2 before the run. Hold between tiles covers the assumed
0.45 ns skew on seeds 1 and 4 only.

Placement of seed 3 in runs/12-registered-refill-path.png.
