# Full image routed with the floorplan

The netlist of commit 21a3922 (RTL unchanged since 131aeac) was placed with
the heap placer at density 0.7, seed 1, with `--pre-place
scripts/floorplan.py` (three rectangular regions, doc/floorplan.rst), and
routed with router2. It is the first full-size run that routed: overuse
reached zero at iteration 59 (router2 time 227 s). The same netlist without
the floorplan stayed near 5,000 overused wires (runs/01-first-full-size.md).
One seed only, so the routing difference is not yet a measured property of
the floorplan.

## Routed clocks

| Clock | Target | Routed |
|---|---|---|
| clk_core | 87.5 MHz | 70.55 MHz, missed |
| clk_sram | 150 MHz | 106.54 MHz, missed |
| clk_tx | 125 MHz | 114.06 MHz, missed |
| feed_rxc[0] to [3] | 125 MHz | 158.63, 148.65, 148.88, 134.46 MHz |
| usb_clk | 60 MHz | 96.05 MHz |

```
ERROR: Max frequency for clock                  '$glbnet$clk_core': 70.55 MHz (FAIL at 87.50 MHz)
ERROR: Max frequency for clock                  '$glbnet$clk_sram': 106.54 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock                    '$glbnet$clk_tx': 114.06 MHz (FAIL at 125.00 MHz)
```

## Failing path groups and cause

Each of the three failing clocks has its worst path starting at a reset
flip-flop that serves both partitions, so the path crosses the die:

| Clock | Worst path | Delay |
|---|---|---|
| clk_core | `core_rst` (kob_top) to `partition0.spill.engine.vb_used` | 14.17 ns |
| clk_sram | `partition0.spill.sram.read_cmd_fifo.rd_rst` to `partition1.spill.sram.controller.data_head` | 9.39 ns |
| clk_tx | `partition0.tx.mac.tx_rst` to `partition1.tx.mac.slot_total` | 8.77 ns |

Yosys merged the identical SRAM-domain and transmit-domain reset flip-flops
of the two partitions into one cell each. The fix is a registered copy of
each domain reset inside each partition, kept from merging, with the reset
fanned out locally. The next-worst paths were not listed by this run.

The cross-domain paths that nextpnr reported are all synchronizer inputs,
FIFO pointers, quasi-static filter and header registers, or reset
synchronizers, with routed delays from 0.9 ns to 7.8 ns (the longest,
`host.core_tag` into `host.reply` in clk_host, is a handshake field held
stable for several cycles). They were not checked against a bound by a
script.

## Not checked

Hold (this nextpnr build printed no hold report), other seeds, the
bitstream, and a scripted bound on every cross-domain routed delay.

`02-floorplan-routed.png` shows the routed placement in the colours of
runs/01-first-full-size.md.
