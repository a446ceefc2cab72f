# kasane-ob

kasane-ob is the production image of an options-chain book engine for one
LFE5U-85F in the CABGA756 package at speed grade 8. Two feed partitions each
arbitrate an A and a B line of 32-byte UDP quote messages at 1 Gb/s, keep the
top four bid and ask levels of 1,024 hot series in block RAM caches backed by
a 36 Mbit synchronous SRAM, and send a 32-byte delta for every book change on
the partition's consumer port. A host reads any book and every counter over a
register bus behind a USB FIFO bridge.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | formats, update rules, arbiter, directory and reset behaviour, counters |
| doc/derivations.rst | rates, latency, miss bound, stale bound, output capacity, queue depths |
| doc/interface.rst | top-level ports, register map, outcomes where requests meet |
| doc/microarchitecture.rst | units and their ports |
| doc/pin_plan.rst | every port with pin, bank, standard, drive and slew |
| doc/clock_reset.rst | PLLs, clocks, clock crossings, reset tree |
| doc/io_timing.rst | timing budgets of RGMII, SRAM and the USB bridge |
| doc/floorplan.rst | placement regions |
| doc/protocol_models.rst | Murphi models of the miss protocol and the update pipeline |
| doc/design_review.rst | review findings with their fixes and covering tests |
| doc/receive_path.rst, doc/cache_unit.rst, doc/spill_unit.rst, doc/transmit_host.rst | unit design notes |
| doc/test_cases.rst, doc/verification.rst | reference model, cases, checker and testbench |
| runs/ | records of the full-size runs |

## Build and test

The tools are Yosys, nextpnr-ecp5 and ecppack, Verilator, Icarus Verilog,
Python 3 with pytest, and rumur for the protocol models. `build/` must be a
link to a folder outside the checkout (for example under /var/cache).

The test command, run by `.ci/run` on a clean clone:

    make ci

It lints the whole design, runs the reference model's unit tests, the pin
check, every unit testbench and the top-level testbench on the CI cases
against the model, synthesizes the whole design, packs it for the device
and runs the planted faults. Full-size runs are separate targets:

| Target | Run |
|---|---|
| make pnr-seeds | place and route on seeds 1 to 4 side by side, report every clock and hold |
| make pnr SEED=n | one seed |
| make bit | bitstream of one routed seed |
| make model | Murphi models |
| make long | full-rate Verilator run |
| make coverage | line coverage of the top-level testbench |

Flow stages are redone when the content of their inputs changes.

## Status

Figures below come from commit 21a3922 unless a row says otherwise; the RTL
has not changed since commit 131aeac. The full-size run is recorded in
runs/01-first-full-size.md.

| Item | State |
|---|---|
| Specification, interface, pin plan, clock and reset plan, I/O budgets, floorplan, review table | written |
| Murphi models (make model) | both models pass in five configurations, each under five minutes; 20 broken variants caught |
| Reference model and its unit tests | 110 tests pass; checker self-test 34 of 34 |
| Pin check | passes on constraints/kob.lpf; 25 bad inputs each rejected |
| Unit testbenches | 8 of 8 pass under Icarus and Verilator |
| Top-level testbench, 13 CI cases against the model | 12 pass, dirty_run is a known miss |
| Planted faults | 3 of 3 caught (tests/mutants.tsv) |
| Long full-rate Verilator run (make long) | 5,383 us of full 46-message frames on all four lines, line 0A 100 ppm fast: all 37,538 deltas match, delta queue high water 93 and 94 of 256, victim buffer high water 4 (commit 025b9bd) |
| Four-state Icarus run, netlist smoke test | resets and basic pass, no unknown control output after reset (commit 0e2ce28) |
| Line coverage of the top-level testbench (make coverage) | 94.9 % (1,954 of 2,059 RTL lines) against the 90 % target (commit 025b9bd) |
| make ci | passes in 10 min 27 s on this machine (stages cold) |
| Synthesis of the whole image | 25,053 LUT4, 2,692 CCU2C, 346 distributed RAM, 29,612 FF, 96 EBR, 2 PLL (31,821 LUT equivalent against the 51,000 estimate) |
| Packing for the device | passes with every port on its pin and standard |
| Out-of-context unit timing | every unit meets its target on the heap placer (table below) |
| Full-size place and route | routed with the floorplan on seed 1 (runs/02-floorplan-routed.md): clk_core 70.6 MHz (87.5), clk_sram 106.5 (150), clk_tx 114.1 (125) missed; receive clocks 134.5 to 158.6 (125) and usb_clk 96.1 (60) met. Without the floorplan router2 does not converge (runs/01-first-full-size.md) |
| Hold, cross-domain routed delays, other seeds, bitstream | not checked |
| Second release (crossed and locked flags, age) | not built |

Out-of-context timing, heap placer, one seed each unless stated:

| Unit | Clock | Target | Achieved |
|---|---|---|---|
| cache_unit | clk_core | 117 MHz | 130.9 MHz (seeds 2 to 4: 136.9, 128.4, 124.8) |
| rx_line | rx_clk, clk_core | 167, 117 MHz | 185.9, 168.0 MHz |
| arbiter | clk_core | 117 MHz | 133.4 MHz |
| spill_unit | clk_core, clk_sram | 117, 200 MHz | 123.4, 202.6 MHz (clk_sram 199.7 and 183.6 on seeds 2 and 3, before the FIFO full flag was registered) |
| tx_port | clk_tx, clk_core | 167, 117 MHz | 190.0, 165.7 MHz |
| host_unit | clk_host, clk_core | 80, 117 MHz | 148.7, 288.9 MHz |

## Known issues

Each entry is a missed target, a failing or waived test, a part not yet
built or a known weakness.

1. Timing is not met at full size. With the floorplan the image routes
   (one seed), but clk_core reaches 70.6 MHz of 87.5, clk_sram 106.5 of
   150 and clk_tx 114.1 of 125. The worst path of each starts at a domain
   reset flip-flop shared by both partitions and crosses the die; each
   partition needs its own registered copy. Without the floorplan, router2
   does not converge (2,600 to 14,000 overused wires around each cache
   unit) and router1, on an earlier netlist, still had 67,051 of 166,618
   arcs to route after 32 minutes. Hold, the routed cross-domain delays
   and the other three seeds are open.
2. The static placer never resolves block RAM overlap on this design (stuck
   at 33 % for the whole image and 47 % for the cache unit alone), so the
   flow uses the heap placer.
3. dirty_run fails its coverage expectations. The SRAM controller reaches 95 %
   efficiency, so the victim buffer never fills at line rate and the second
   run shows no clean stall; the first run shows 2,682 stall cycles from the
   16-cycle victim staging, where the case expects none. The buffer-full
   stall is covered only by the cache and spill unit testbenches, and the
   miss bound of the longest dirty run is not measured at the pins.
4. The gap status delta reached the pins 1,262 ns after confirmation in the
   gap case, more than the plan's estimate of about 1.1 us. The checker
   holds it to a 2 us design budget; the requirement allows 10 us. A
   consumer that waits for the frame check sequence of a 64-delta frame can
   see the status up to 17.3 us after confirmation.
5. I/O timing rests on assumed device and data-sheet figures (marked in
   doc/io_timing.rst). The RGMII transmit margin is 0.15 ns. The 1.8 V
   drive settings are not applied by nextpnr, which sets DRIVE only on
   3.3 V pins. The USB data output enable stays in a fabric register.
6. The gap epoch is 16 bits, so a quiet series could look fresh again after
   65,536 confirmed gaps.
7. A refill run served only from the victim buffer stalls from about the
   59th miss at line rate, because the buffer's single read port carries
   both the copy and the write-back.
8. Counter events within a few cycles of a domain reset can be lost.
9. The four-state Icarus run (make icarus, resets case) and the netlist
   smoke test (make gate, basic case) passed at commit 0e2ce28 but run
   outside make ci, on one case each. The long run reads the queue high
   water once, at its end.
10. The second release (crossed-book and locked-book flags, per-series age)
    is not built.
11. scripts/pnr.sh does not yet apply the floorplan. L-shaped regions
    stalled the placer's refinement (run try_d), so the regions are three
    rectangles and the host strip overlaps both halves.
