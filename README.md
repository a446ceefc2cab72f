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

It lints the whole design, runs the reference model's unit tests, the pin,
floorplan and place-and-route report checks, every unit testbench and the
top-level testbench on the CI cases against the model, synthesizes the
whole design (checking that every reset copy survives), packs it for the
device and runs the planted faults. Full-size runs are separate targets:

| Target | Run |
|---|---|
| make release | every full-size run below from a clean checkout into an empty build folder, with synthesis first and independent runs side by side, then a summary of each stage's wall time, result and figures in build/release/summary.md. It fails if a stage fails or does not run, a figure cannot be read, the checkout is not clean, or the release criterion (the committed seed and one other clean, all four reported) is not met |
| make pnr-seeds | place and route with the floorplan and router2's timing-driven ripup on the committed seed 3 and seeds 5, 1 and 4 side by side, each stopped after an hour, pack each bitstream, and report every clock, hold and the routed delay of every clock crossing; fails unless one seed is clean |
| make pnr SEED=n | the same for one seed (3 by default) |
| make model | Murphi models |
| make long | full-rate Verilator run |
| make coverage | line coverage of the top-level testbench |
| make icarus | four-state Icarus run of the resets case |
| make gate | smoke test of the synthesized netlist on the basic case |
| make pnr-figures PNR_RUN=dir | drive and slew as packed and read back from the bitstream, utilization by unit against the estimate, and hold slack per clock against an assumed skew (`SKEW_NS`, 0.45 ns) for one routed seed, into build/figures |

Flow stages are redone when the content of their inputs changes.

## Status

Release 1.0. The figures below come from the release run, `make release`
from a fresh clone at commit ff0d2ee (runs/09-release-1.0.md), unless
another commit or run is named. Later commits change documents and share
one function between the two report scripts, whose summary of the release
run comes out identical.

| Target of the requirements | Figure | Run |
|---|---|---|
| 1 Gb/s per partition, nothing dropped, bursts with one miss in two | long run of 27,520 us of full frames on all four lines with bursts at 0.500 misses per message and warm stretches at 0.31 to 0.35: all 202,770 deltas match the model, every FIFO overflow counter and LOST read zero at all 12 segment boundaries, no stall cycles after the warm-up, victim buffer high water 3 and 4 | release run, make long |
| worst pattern inside the stated load for the victim buffer's read port | victim_port: 1,012 misses in 2,024 messages per partition, every victim dirty, 968 of them refilled from the victim buffer on each partition; high water 2, no stall cycles, no overflow, forward lag 187 ns worst | make ci at ff0d2ee (CI case) |
| a hit at an idle port within 1.5 us, a miss within one refill more | 1,263 ns worst in the latency case; 1,434 ns of 1,850 for the 119 dirty misses of dirty_run by the service measure | make ci at ff0d2ee (CI cases) |
| losing a line or its clock costs no message; a gap marks the books stale within 10 us | gap, clock_loss, idle_corrupt and heartbeat_wrap pass; gap status at the pins 1,270 ns after confirmation | make ci at ff0d2ee (CI cases) |
| every clock met, hold too, on the committed seed and one of three others, all four reported | met: seeds 3, 5 and 4 meet every clock with no hold violation listed and every crossing inside its bound; seed 1 is reported as not routed, stopped at the hour with 4,659 wires overused. Seed 3: clk_core 87.83 MHz (87.5), clk_sram 175.72 (150), clk_tx 168.95 (125), receive clocks 140.59 to 153.14 (125), usb_clk 103.86 (60). Seeds 5 and 4: clk_core 88.07 and 88.23 | release run, make pnr-seeds |
| every port on its pin and I/O standard; the bitstream packs | pin check passes; every routed seed's bitstream packs, and the drive and slew of all 196 outputs read back from seed 3's bitstream as configured | release run; make ci |
| every clock crossing listed, synchronized and bounded in the routed delays | every crossing of seeds 3, 5 and 4 inside its bound; nearest its bound clk_core to clk_sram, 4.81 ns of 6.67 on seed 3 and 5.93 of 6.67 on seed 5 | release run |
| each external interface has a timing budget, assumed figures marked | doc/io_timing.rst; RGMII transmit margin 0.15 ns on assumed figures | |
| the testbench covers 90 % of the RTL's lines | 94.9 % (2,039 of 2,148 lines) | release run, make coverage |
| the smoke test passes on the synthesized netlist | basic passes on the netlist | release run, make gate |
| a short four-state run shows no unknown control output after reset | resets passes under Icarus | release run, make icarus |
| protocol models | both models pass in five configurations, the longest in 76 s; 20 broken variants caught (commit 21a3922) | release run, make model |
| CI lints, tests against the model, synthesizes and packs, near twenty minutes | make ci passes from a fresh clone with an empty HOME and a bare PATH in 14 min 42 s, with the release run's place and route beside it: lint, 143 model tests, checker self-test 34 of 34, 130 pin, floorplan, report and flow-script tests, 8 of 8 unit testbenches, 12 testbench self-tests and 15 of 16 CI cases (dirty_overrun is a known miss), synthesis and packing, 3 of 3 planted faults caught | .ci/run at commit ff0d2ee |
| the 51,000-LUT image | 25,398 LUT4, 2,692 CCU2C, 346 distributed RAM, 30,550 FF, 96 EBR, 2 PLL in synthesis (32,166 LUT equivalent); 34,078 TRELLIS_COMB and 30,529 FF placed, by unit in doc/floorplan.rst | release run, synthesis and seed 3 |
| second release: crossed and locked flags, per-series age | not built | |

Out-of-context timing, heap placer (`scripts/ooc.sh`):

| Unit | Clock | Target | Achieved | Commit |
|---|---|---|---|---|
| cache_unit | clk_core | 117 MHz | seeds 1 to 3: 152.8, 147.8, 155.4 MHz | 32dc9bf |
| rx_line | rx_clk, clk_core | 167, 117 MHz | 185.9, 168.0 MHz | 21a3922 |
| arbiter | clk_core | 117 MHz | 161.1 MHz (seeds 1 to 3: 171.2, 165.8, 157.7) | 75df82a |
| spill_unit | clk_sram | 200 MHz | seeds 1 to 5: 216.5, 227.8, 255.9, 248.6, 207.9 MHz | 3182387 |
| spill_unit | clk_core | 117 MHz | seeds 1 to 5: 126.0, 129.1, 129.5, 123.8, 129.9 MHz | 3182387 |
| tx_port | clk_tx | 167 MHz | seeds 1 to 5: 205.0, 205.0, 194.0, 202.2, 216.0 MHz | 3182387 |
| tx_port | clk_core | 117 MHz | seeds 1 to 5: 142.1, 155.3, 158.2, 153.6, 160.5 MHz | 3182387 |
| host_unit | clk_host, clk_core | 80, 117 MHz | 148.7, 288.9 MHz | 21a3922 |

## Known issues

Each entry is a missed target, a failing or waived test, a part not yet
built or a known weakness.

1. Three seeds of four meet every clock, which meets the release criterion
   but not the aim of every seed. Seed 1 does not route within the hour
   that `scripts/pnr.sh` allows (4,659 wires overused after 96 router2
   iterations in the release run, and 5,216 after 108 when run on without
   the limit). On the clean seeds clk_core has 0.4 to
   0.8 % of margin, on routes through the congested area around the level
   cache and spill engine, which the second release, growing the cache and
   builder by up to a tenth, will reopen. A victim buffer staging shift
   that removes one such path made two of four seeds clean and was not
   adopted (runs/08-victim-staging-shift.md). router2 meets clk_core only
   with timing-driven ripup (runs/07-timing-driven-ripup.md).
2. The heap placer never legalizes a cell that it solves further outside
   its region than half the region's size, and then spins until the
   one-hour limit of `scripts/pnr.sh`. It did so for the arbiter's
   registers in a 26-column box and for the line reassembly and line
   buffers in the arbiter box, so those stay in the line boxes. Its
   per-cell attempt limit also overflows an int on this image, so the flow
   lifts it. A box for the cache unit around its block RAMs left router2
   unconverged and was withdrawn.
3. The placement check allows cells up to 8 tiles outside their regions,
   because nextpnr's refinement moves displaced cells without checking
   their region. The register request copies now lie in their units'
   regions, after the refinement displaced some by 10 tiles.
4. nextpnr models no delay on the ECP5 global clock network, so its hold
   check, which lists no violation, leaves out clock skew, and it reports
   no hold slack. From its detailed net timing, `scripts/hold_slack.py`
   finds at least 0.463 ns of hold slack between tiles on seed 3 of the
   release run, which covers an assumed 0.45 ns clock skew by 13 ps. Seeds
   5 and 4 have 0.408 ns on clk_core and do not cover it. No data sheet
   skew figure was available, and neither the clock tree's delay nor a fast
   corner can be checked with the installed tools (doc/clock_reset.rst).
   The static placer never resolves block RAM overlap on this design, so
   the flow uses the heap placer.
5. dirty_overrun fails its buffer-full expectations. The SRAM controller
   drains a run of dirty misses at line rate, so the victim buffer never
   fills and the directory never stalls on it. The buffer-full stall is
   shown at the top level by victim_full, with the SRAM domain held in
   reset during a run of dirty misses (VB_HIGH_WATER reads 32 and
   STALL_CYCLES at least 744, nothing lost).
6. The gap status delta reached the pins 1,270 ns after confirmation in the
   gap case (commit ff0d2ee), more than the plan's estimate of about
   1.1 us. The checker
   holds it to a 2 us design budget; the requirement allows 10 us. A
   consumer that waits for the frame check sequence of a 64-delta frame can
   see the status up to 17.3 us after confirmation.
7. I/O timing rests on assumed device and data-sheet figures (marked in
   doc/io_timing.rst). The RGMII transmit margin is 0.15 ns. Every 1.8 V
   output carries the default LVCMOS18 drive (no drive bits, taken as
   8 mA), not the 8 mA or 4 mA of the pin file, because nextpnr sets DRIVE
   only on 3.3 V pins and the Trellis database has no LVCMOS18 drive
   pattern. Slew rates are carried as asked (`scripts/io_config.py`, read
   back from the bitstream of seed 3). Only the SRAM read budget depends on
   the default drive; it holds for a clock-to-output change of -0.90 to
   +0.97 ns. The idle feed transmit pins, MDC, MDIO and the PHY resets
   drive harder than the 4 mA planned. The USB data output enable stays in
   a fabric register.
8. The gap epoch is 16 bits, so a quiet series could look fresh again after
   65,536 confirmed gaps.
9. Runs of misses refilled locally (an empty record or a copy from the
   victim buffer) are taken once every 24 core cycles, because the spill
   engine holds a local refill until all its word pairs are assembled and
   the next miss waits for it. The stated load, one miss in two, leaves
   margin (victim_port). first_touch, a known miss, sends 4,140 first
   updates per partition in full frames after a core reset. Its 1,024
   misses per partition into empty ways are taken every 24.0 cycles
   against 23.4 per message, and the misses with a dirty victim that follow
   every 22.7 cycles, so the backlog peaks at about 26 messages and no line
   FIFO overflows. Messages are forwarded up to 6.8 us after their release
   (limit 512 ns), and 1,032 deltas miss the 1.85 us miss latency by the
   service measure, 8.7 us at worst (make test-top at commit c50a3df). The
   earlier estimate of an overflow after some 2,300 misses took messages
   256 ns apart throughout, which framing does not allow, and the 24-cycle
   refill for every miss.
10. Counter events within a few cycles of a domain reset can be lost, and
    the sum of MESSAGES over the lines is off by the messages that a
    receive reset clears.
11. The long run, line coverage, the four-state Icarus run, the netlist
    smoke test and the protocol models run outside make ci, in
    `make release`. The four-state and netlist runs use one case each.
12. nextpnr's conversion of a 36-bit block RAM puts the data halves the
    opposite way round from Yosys's mapping, which every inferred 36-bit
    memory of the design uses, so one of the two orders is wrong on
    silicon. Simulation cannot tell, and no vendor document or board was
    available to decide it.
13. A message that first reaches a line's output in the cycle of a gap
    confirmation is judged against the new expected number, as if it had
    come a cycle later, because the arbiter judges a registered copy of
    each head. A book read may go ahead of up to two updates that were
    forwarded before its request but still wait in the arbiter's output or
    the decoder's spare register; doc/interface.rst bounds the read by what
    is seen at the ports.
14. Three meetings of requests are tested only in the arbiter's unit
    testbench, because the ports cannot place them: a heartbeat and a
    message with one number in one cycle, a counter read in the cycle of an
    event, and the wrap of a counter that counts by one, for which the
    testbench loads the counter near 2^32 - 1. The counters of the other
    units are not read in the cycle of an event or carried past 2^32 - 1.
    The other meetings that have tests of their own are covered at the top
    level by reset_access, arbiter_meet, held_reset and book_race. The
    bound that book_race puts on the epoch of a read holds only while the
    directory does not stall, which the case checks.
15. The second release (crossed-book and locked-book flags, per-series age)
    is not built. The reference model and checker already hold every delta
    to the flags and the age rule and expect `VERSION` 0x00020000, so
    every top-level case fails on the release RTL and is listed in
    `tests/known_misses.txt` until the new RTL is merged. The saturated age
    is reached only through a testbench skip of the time base
    (age_saturate), and `U` reaching 2^30 - 1 is left to a unit testbench.
