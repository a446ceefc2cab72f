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
| doc/bring_up.rst | the order in which a first board is checked, with the registers of each step |
| runs/ | records of the full-size runs |

## Build and test

The tools are Yosys, nextpnr-ecp5 and ecppack, Verilator, Icarus Verilog,
Python 3 with pytest, and rumur for the protocol models. `build/` must be a
link to a folder outside the checkout (for example under /var/cache).

The test command, run by `.ci/run` on a clean clone:

    make -j5 ci

With `-j5` its stages run side by side. It lints the whole design, runs the reference model's unit tests, the pin,
floorplan and place-and-route report checks, every unit testbench and the
top-level testbench on the CI cases against the model, synthesizes the
whole design (checking that every reset copy survives), packs it for the
device and runs the planted faults. Full-size runs are separate targets:

| Target | Run |
|---|---|
| make release | every full-size run below from a clean checkout into an empty build folder, with synthesis first and independent runs side by side, then a summary of each stage's wall time, result and figures in build/release/summary.md, with the block RAM read order of the netlist, every seed and the netlist run. It fails if a stage fails or does not run, a figure cannot be read, a product records another read order than `BRAM_READ`, the checkout is not clean, or the release criterion (the committed seed and one other clean, all four reported) is not met |
| make pnr-seeds | place and route with the floorplan and router2's timing-driven ripup on the committed seed 3 and seeds 5, 1 and 4 side by side, each stopped after an hour, pack each bitstream, and report every clock, hold and the routed delay of every clock crossing; fails unless one seed is clean |
| make pnr SEED=n | the same for one seed (3 by default) |
| make ooc | every unit out of context on seeds 1 to 3 side by side, each clock against a target about a third above its own, into build/ooc/summary.md; fails on a missing figure or a missed target |
| make model | Murphi models |
| make long | full-rate Verilator run |
| make coverage | line coverage of the top-level testbench |
| make icarus | four-state Icarus run of the resets case |
| make gate | smoke test of the synthesized netlist on the basic case, with the block RAM model in the netlist's read order or in `GATE_BRAM_READ` |
| make pnr-figures PNR_RUN=dir | drive and slew as packed and read back from the bitstream, utilization by unit against the estimate, and hold slack per clock against an assumed skew (`SKEW_NS`, 0.45 ns) for one routed seed, into build/figures |

Flow stages are redone when the content of their inputs changes.
`BRAM_READ` (`yosys` by default, or `exchanged`) sets the order in which
every 36-bit block RAM read returns its two halves, for `make synth`,
`make pnr`, `make pnr-seeds`, `make gate` and `make release`
(doc/transmit_host.rst, Block RAM read order). The order of a netlist and of
each bitstream is recorded beside it in `bram_read.txt`.

## Status

Release 2.0 adds crossed-book and locked-book flags and a per-series age to
every delta. The figures below come from its release run, `make release`
from a fresh clone at commit 558a4f5 into an empty build folder
(runs/15-release-2.0.md), unless another commit or run is named. Later
commits change no constraint or nextpnr setting, and the RTL only where
`tx_queue_ram` takes the block RAM read order and the time base takes its
reset asynchronously. They add documents, tests (book_reset,
writeback_reset, board_reset and lock_loss, and the lock loss cases of
either PLL with stopped and drifting clocks, with the model and testbench
options they need), the `BRAM_READ` build option, whose default gives the
released netlist cell for cell (the source locations of `tx_queue_ram`
aside), and CI flow changes:
`make -j5 ci` runs its stages side by side, the unit testbenches run four
at a time, and a planted fault's check stops at its first failing step.

| Target of the requirements | Figure | Run |
|---|---|---|
| 1 Gb/s per partition, nothing dropped, bursts with one miss in two | long run of 27,520 us of full frames on all four lines with bursts at 0.500 misses per message and warm stretches at 0.31 to 0.35: all 202,770 deltas match the model, flags and ages included, every FIFO overflow counter and LOST read zero and no stall cycles at all 12 segment boundaries, the warm-up included, victim buffer high water 3 and 4, forward lag 187 ns worst | release run, make long |
| first touches after a core reset at full rate | first_touch: a core reset, then 4,140 first updates per partition in 90 full frames on all four lines, the cache filling and every later miss evicting a dirty victim: every delta and book read matches, every overflow counter and LOST zero, forward lag 206 ns worst, every delta within 1,277 ns by the service measure. Consecutive first-touch misses are taken at 14.66 cycles with no victim and 16.00 with a dirty victim, against 22.4 per message | make ci at 558a4f5 (CI case, and tb/unit/spill/run.sh) |
| worst pattern inside the stated load for the victim buffer's read port | victim_port: 1,012 misses in 2,024 messages per partition, every victim dirty, 968 of them refilled from the victim buffer on each partition; no overflow, forward lag 187 ns worst | make ci at 558a4f5 (CI case) |
| a hit at an idle port within 1.5 us, a miss within one refill more | 1,207 ns worst in the latency and first_touch cases; 1,493 ns of 1,850 for the 119 dirty misses of dirty_run by the service measure | make ci at 558a4f5 (CI cases) |
| losing a line or its clock costs no message; a gap marks the books stale within 10 us | gap, clock_loss, idle_corrupt, heartbeat_wrap, arbiter_meet, held_reset, snapshot_gap, board_reset and lock_loss pass, and so do lock_loss_a_stop, lock_loss_a_drift, lock_loss_b_stop and lock_loss_b_drift, with the PLL outputs stopped or drifting during a 6 us loss of lock; lock_loss_a_halt, with the clocks stopping as the lock falls, fails (known issue 18); gap status at the pins at most 1,064 ns after confirmation (arbiter_meet) | make ci at 558a4f5 (CI cases), board_reset and lock_loss at b1f006f, the lock loss cases with scripts/run_top.sh ci at 77dc596 |
| crossed-book and locked-book flags and a per-series age in every delta | the checker compares every field of every delta with the reference model, the flags exactly and the age against its bound at the ports, in every case; book_flags, age_spill, age_wrap and age_saturate pass, and the cache unit testbenches check every flag and age (57 of 57 runs) | make ci at 558a4f5 |
| every meeting of requests has its outcome and a test | every meeting of doc/interface.rst names its test; reset_access, arbiter_meet, held_reset and book_race at the top level, and book_reset and writeback_reset for a book read and write-backs across a core reset, three in the arbiter's unit testbench (known issue 14) | make ci at 558a4f5, book_reset and writeback_reset at b1f006f |
| every clock met, hold too, on the committed seed and one of three others, all four reported | met: seeds 3, 5 and 1 meet every clock with no hold violation listed and every crossing inside its bound. Seed 3: clk_core 93.74 MHz (87.5), clk_sram 180.21 (150), clk_tx 143.55 (125), receive clocks 154.82 to 163.45 (125), usb_clk 107.86 (60). Seeds 5 and 1: clk_core 91.36 and 92.93. Seed 4 did not route within the hour (580 wires overused after 215 iterations, diverging) | release run, make pnr-seeds |
| every port on its pin and I/O standard; the bitstream packs | pin check passes, with every pin, I/O standard and clock of release 1.1; every routed seed's bitstream packs, and the drive and slew of all 196 outputs read back from seed 3's bitstream as configured | make ci at 558a4f5; release run and make pnr-figures on its seed 3 |
| every clock crossing listed, synchronized and bounded in the routed delays | every crossing of seeds 3, 5 and 1 inside its bound; nearest its bound clk_core to feed_rxc[3], 5.94 ns of 8.00 on seed 5 and 5.95 on seed 1, and clk_core to usb_clk, 7.47 ns of 11.43 on seed 3 | release run |
| each external interface has a timing budget, assumed figures marked | doc/io_timing.rst; RGMII transmit margin 0.15 ns on assumed figures | |
| the testbench covers 90 % of the RTL's lines | 96.1 % (2,212 of 2,302 lines) | release run, make coverage |
| the smoke test passes on the synthesized netlist | basic passes on the netlist | release run, make gate |
| a short four-state run shows no unknown control output after reset | resets passes under Icarus | release run, make icarus |
| protocol models | both models pass in five configurations, the longest in 93 s | release run, make model |
| CI lints, tests against the model, synthesizes and packs, near twenty minutes | make -j5 ci passes from a fresh clone with an empty HOME and a bare PATH in 6 min 28 s with its stages side by side: the tool check, lint, 163 model tests, checker self-test 56 of 56, 165 pin, floorplan, block RAM, report and flow-script tests, 8 of 8 unit testbenches, 12 testbench self-tests and 28 of 29 CI cases (dirty_overrun is a known miss), synthesis and packing, 3 of 3 planted faults caught. Run one stage after another at 558a4f5, with 25 CI cases, it took 29 min 04 s. With the five lock loss cases added, the top-level stage alone (scripts/run_top.sh ci, four cases side by side) passed 32 of 34 CI cases and 12 self-tests in 5 min 49 s, with dirty_overrun and lock_loss_a_halt as known misses, and the checker self-test 64 of 64 | .ci/run at commits b1f006f and 558a4f5; scripts/run_top.sh ci and make test-model at 77dc596 |
| the 51,000-LUT image | 25,884 LUT4, 2,796 CCU2C, 346 distributed RAM, 31,827 FF, 98 EBR, 2 PLL in synthesis (32,860 LUT equivalent); growth per unit against release 1.0 in doc/floorplan.rst | release run, make synth |

Out-of-context timing, heap placer (`scripts/ooc.sh`):

| Unit | Clock | Target | Achieved | Commit |
|---|---|---|---|---|
| cache_unit | clk_core | 117 MHz | seeds 1 to 3: 146.7, 151.5, 147.8 MHz | b6fa2de |
| rx_line | rx_clk, clk_core | 167, 117 MHz | 185.9, 168.0 MHz | 21a3922 |
| arbiter | clk_core | 117 MHz | 161.1 MHz (seeds 1 to 3: 171.2, 165.8, 157.7) | 75df82a |
| spill_unit | clk_sram | 200 MHz | seeds 1 to 3: 221.1, 216.9, 238.0 MHz | 4508b51 |
| spill_unit | clk_core | 117 MHz | seeds 1 to 3: 125.6, 129.8, 125.5 MHz | 4508b51 |
| tx_port | clk_tx | 167 MHz | seeds 1 to 3: 200.8, 212.5, 200.9 MHz | b833568 |
| tx_port | clk_core | 117 MHz | seeds 1 to 3: 149.9, 158.9, 158.8 MHz | b833568 |
| host_unit | clk_host, clk_core | 80, 117 MHz | 148.7, 288.9 MHz | 21a3922 |

The cache unit and the spill unit rows are those of the age mechanism,
whose cache unit RTL is the same at b6fa2de and 4508b51. The release
figures were 151.5, 148.5 and 149.6 MHz for the cache unit at 558a4f5 and
127.6, 136.0 and 135.5 MHz (`clk_core`) and 242.9, 243.6 and 254.5 MHz
(`clk_sram`) for the spill unit at 022908e (doc/cache_unit.rst and
doc/spill_unit.rst, Timing and size and Results). The transmit port at
b833568 equals that of 558a4f5. The other rows are of earlier commits and
were not timed again. The second release changes none of those units
except the host unit's VERSION constant, but the receive line, the arbiter
and the host unit have changed in small ways since their rows were run.

## Known issues

Each entry is a missed target, a failing or waived test, a part not yet
built or a known weakness.

1. Seed 4 does not route in the release 2.0 run: it was stopped at the hour
   after 215 router2 iterations with 580 wires overused, having reached 116
   at iteration 65 (runs/15-release-2.0.md). The aim of every seed clean is
   missed after three attempts with the flags and age (run 14a, run 14b and
   the release run); the best figure is run 14b, where every seed routed
   and met every clock but three failed the placement check on cells whose
   loads lie in other regions, which the release run leaves free. On the
   clean seeds of the release clk_core has 4.4 to 7.1 % of margin, against
   10.7 to 14.3 % at release 1.1, and seed 5 falls short of the 5 % that
   release 1.1 aimed at. Their worst paths run into a counter
   enable of the cache unit, through the victim buffer's staging word
   select and from a line's `line_up` into the arbiter. At release 1.1
   seed 5 did not route (runs/13-release-1.1.md). The level cache's record
   loop, packed at a two-column pitch around its fixed block RAMs, held
   most of the routing overuse at release 1.0 (runs/10-congestion-cause.md).
   router2 meets clk_core only with timing-driven ripup
   (runs/07-timing-driven-ripup.md), and on a placement whose arcs keep
   failing timing the ripup holds the congested wires and the overuse
   grows. Where seed 4's overuse lies was not mapped.
2. The heap placer never legalizes a cell that it solves further outside
   its region than half the region's size, and then spins until the
   one-hour limit of `scripts/pnr.sh`. It did so for the arbiter's
   registers in a 26-column box and for the line reassembly and line
   buffers in the arbiter box, so those stay in the line boxes. Its
   per-cell attempt limit also overflows an int on this image, so the flow
   lifts it. A box for the cache unit around its block RAMs left router2
   unconverged and was withdrawn. Since release 2.0 the level cache alone
   is boxed over its block RAM rows, and the rest of the cache unit stays
   in the partition's default region.
3. The placement check allows cells up to 8 tiles outside their regions,
   because nextpnr's refinement moves displaced cells without checking
   their region. The register request copies lie in their units' regions,
   after the refinement displaced some by 10 tiles, and the request's own
   decode, which feeds copies in several boxes, is left free, after the
   annealer displaced it by 11 tiles (runs/11-spread-cache-sites.md). So
   are the 106 logic cells whose loads all lie in other regions, which the
   annealer left up to 14 tiles outside their boxes
   (runs/14-flags-age-closure.md).
4. nextpnr models no delay on the ECP5 global clock network, so its hold
   check, which lists no violation, leaves out clock skew, and it reports
   no hold slack. From its detailed net timing, `scripts/hold_slack.py`
   finds at least 0.466 ns of hold slack between tiles on seeds 3 and 1 of
   the release run, which covers an assumed 0.45 ns clock skew. Seed 5 has
   0.327 ns on one clk_tx path and does not cover it. No data sheet skew figure
   was available, and neither the clock tree's delay nor a fast corner can
   be checked with the installed tools (doc/clock_reset.rst). The static
   placer never resolves block RAM overlap on this design, so the flow
   uses the heap placer.
5. dirty_overrun fails its buffer-full expectations. The SRAM controller
   drains a run of dirty misses at line rate, so the victim buffer never
   fills and the directory never stalls on it. The buffer-full stall is
   shown at the top level by victim_full, with the SRAM domain held in
   reset during a run of dirty misses (VB_HIGH_WATER reads 32 and
   STALL_CYCLES at least 744, nothing lost).
6. The gap status delta reaches the pins at most 1,064 ns after
   confirmation in the CI cases (arbiter_meet at 558a4f5), 895 ns in the
   gap case. The checker holds it to a 2 us design budget, and the
   requirement allows 10 us. A consumer that waits for the frame check
   sequence of a 64-delta frame can see the status up to 17.3 us after
   confirmation.
7. I/O timing rests on assumed device and data-sheet figures (marked in
   doc/io_timing.rst). The RGMII transmit margin is 0.15 ns. Every 1.8 V
   output carries the default LVCMOS18 drive (no drive bits, taken as
   8 mA), not the 8 mA or 4 mA of the pin file, because nextpnr sets DRIVE
   only on 3.3 V pins and the Trellis database has no LVCMOS18 drive
   pattern. Slew rates are carried as asked (`scripts/io_config.py`, read
   back from the bitstream of seed 3 of the release run). Only the SRAM read budget depends on
   the default drive; it holds for a clock-to-output change of -0.90 to
   +0.97 ns. The idle feed transmit pins, MDC, MDIO and the PHY resets
   drive harder than the 4 mA planned. The USB data output enable stays in
   a fabric register.
8. The gap epoch is 16 bits, so a quiet series that missed its snapshot
   could look fresh again after 65,536 confirmed gaps. Over a week of
   running that takes a confirmed gap every 9.23 s for the whole week
   (doc/derivations.rst, Old values of updated).
9. Runs of first-touch misses are taken at 14.66 core cycles per miss with
   no victim and 16.00 with a dirty victim, against 22.4 cycles per
   message at full rate (`tb/unit/spill/run.sh` in make ci at 558a4f5), and
   first_touch passes in CI: 4,140 first updates per partition in full
   frames after a core reset, every delta matched, every overflow counter
   and LOST zero, every message forwarded within 512 ns and every delta
   within the 1.85 us miss latency. What is left lies outside the stated
   load of one miss in two. A run of refills from the victim buffer whose
   victims are dirty takes 31.8 cycles per miss, because the buffer's one
   read port carries both the copy and the write-back, so at one miss per
   message a line FIFO would overflow after about 490 such misses. A run
   of SRAM refills with dirty victims takes 26.7 cycles per miss at the
   specification's 105 M words/s, about 940 misses to an overflow, and
   19.8 cycles at the 139 M words/s that the controller reaches in
   simulation (doc/derivations.rst, Consecutive misses).
10. Counter events within a few cycles of a domain reset can be lost, and
    the sum of MESSAGES over the lines is off by the messages that a
    receive reset clears.
11. The long run, line coverage, the four-state Icarus run, the netlist
    smoke test and the protocol models run outside make ci, in
    `make release`. The four-state and netlist runs use one case each.
12. The order of the two 18-bit halves of a 36-bit block RAM read is not
    settled on silicon. Yosys maps bits 17:0 of the read to DOA, and
    nextpnr's PDPW16KD conversion puts DO0 to DO17 on DOB, while both place
    the write halves on DIA and DIB alike. The Yosys ECP5 library of 2019
    mapped 36-bit memories onto PDPW16KD with the read halves exchanged, so
    that through nextpnr's conversion bits 17:0 reached DOA as they do
    today. Both tools were therefore built against the image's default
    order, but neither records how it was found and no vendor model,
    document or board was available. All 112 block RAMs of the design follow
    one order, set by `BRAM_READ`. If the silicon has the other, the default
    image fails on a board: the netlist run of basic with the model in the
    other order fails with 709 mismatches, and partition 0 counts 2 HITS
    and 156 MISSES against 169 and 6 (`make gate GATE_BRAM_READ=exchanged`
    at commit 2e7a5ef). Step 4 of doc/bring_up.rst gives the board test
    that decides it and says when to rebuild with `BRAM_READ=exchanged`.
    The exchanged image has been synthesized and run on the netlist, but
    not placed and routed, so its timing is not known.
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
15. The age mechanism (`U` wrapping from 2^30 - 1 to 1 every 9.77 hours,
    the age sweep and void pass, the refill check and the era notes) has no
    running-time limit by its derivation (doc/derivations.rst, Old values
    of updated), but no run reaches a wrap or a sweep step through the time
    base. update_wrap loads `U` at the top level and moves it on by jumps
    that stand for elapsed time, three wraps in 21 jumps, and leaves the
    time base alone (doc/verification.rst). A commit held across a jump
    does not count the jump towards a void pass, so the void pass is shown
    only in the cache unit testbench (`tb_cache_unit` void_pass). That a
    miss waiting in its decision gives way to a due sweep (design review
    W11) has no directed test. The protocol models check the mechanism at
    the sizes given in doc/protocol_models.rst, with two series and one
    way, so two copies of one series with different era notes are never
    waiting together there.
16. Review of the first-touch refill path left two weaknesses (design
    review rows L6 and L10). The `cmd_wait` term that holds a write-back's
    last word cannot take effect with a 32-word write data FIFO, so no test
    can show that it works. A miss that waits for the miss request
    register now counts in `STALL_CYCLES` even while the decision also
    waits for the level cache, and no unit testbench checks that counter;
    the top-level cases check it as zero under sparse traffic and as a
    lower bound in victim_full. The registered miss handshake keeps the
    read list's full term a cycle after a read leaves the list, which
    delays no miss because the list is full only when all eight miss
    entries wait on SRAM reads, and the reset still reaches `miss_ready`
    through one LUT.
17. The restarts and resets of the second release are tested at the top
    level by book_reset (a core reset drops a waiting book read, and
    `BOOK_CLOCK` keeps the last copy), writeback_reset (write-backs at the
    SRAM pins across a core reset), board_reset and lock_loss (the time
    base starts again from zero). Losses of lock with stopped and drifting
    clocks are tested by lock_loss_a_stop, lock_loss_a_drift,
    lock_loss_b_stop and lock_loss_b_drift, each with one 6 us loss whose
    stop or drift window starts 0.5 us or more after the lock falls, and
    lock_loss_a_halt, with both PLLs' outputs stopping as the lock falls.
    The time base takes its reset asynchronously, so it reads zero at once
    with `clk_tx` stopped. TX_CTL and the SRAM pins are judged at their own
    clock edges, where the interface now gives the reset three transmit
    clock edges and four SRAM clock edges (six for `dq`) to reach the pins
    after a clock that stopped has started again. Not tested are a clock that misbehaves before its
    PLL's lock falls, a PLL that slews its frequency while relocking, a
    loss during a board reset or a host domain reset, and two losses in one
    run. The lock loss cases cannot run on the netlist, and `make icarus`
    runs none of them. Cut at 125 us, 9 us after the loss,
    lock_loss_a_drift and lock_loss_b_drift pass under Icarus
    (`scripts/run_top.sh icarus CASE 125` at f409c39). writeback_reset
    places 4 writes per SRAM at the pins inside the core reset, which
    depends on how fast the bridge delivers its two commands. The check
    that no refill loads the write-back register in a commit fails on
    planted faults in the cache unit testbenches. At the top level it was
    seen failing only on a copy that drives the refill load during
    commits, because the cases never place a refill next to a commit. A
    `BOOK_STATUS` read in the exact cycle of a copy is not tested.
