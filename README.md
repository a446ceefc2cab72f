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

Release 2.2 takes every reset that is asserted asynchronously into the
clock of the logic that samples it, at one edge for every flip-flop: the
SRAM reset into the spill engine, each receive reset into its line's core
side, and the transmit reset into the transmit MAC's frame commit. The core
sides of the SRAM and line FIFOs clear synchronously, and the delta queue's
freed pointer crosses one entry per transmit cycle (doc/clock_reset.rst).
`make synth` checks the netlist for any reset used as data outside its own
reset (`scripts/check_reset_use.py`). The CI summary waives only the two
limits of dirty_overrun that cannot be met, and the valid map's block RAMs
are pinned to the outer edge of the die (doc/floorplan.rst). The figures
below come from its release run, `make release` from a fresh clone at
commit 72ecca8 into an empty build folder (runs/19-valid-map-sites.md),
unless another commit or run is named. Later commits change documents,
tests and scripts outside the image only. Pins, I/O standards and clocks
are those of release 1.1.

| Target of the requirements | Figure | Run |
|---|---|---|
| 1 Gb/s per partition, nothing dropped, bursts with one miss in two | long run of 27,532 us of full frames on all four lines with bursts at 0.500 misses per message and warm stretches at 0.31 to 0.35: all 202,770 deltas match the model, flags and ages included, every FIFO overflow counter and LOST read zero and no stall cycles at all segment boundaries, the warm-up included, victim buffer high water 4 and 4, forward lag 187 ns worst | release run, make long |
| first touches after a core reset at full rate | first_touch: a core reset, then 4,140 first updates per partition in full frames on all four lines, the cache filling and every later miss evicting a dirty victim: every delta and book read matches, every overflow counter and LOST zero, forward lag 205 ns worst, every delta within 1,276 ns by the service measure. Consecutive first-touch misses are taken at 14.66 cycles with no victim and 16.00 with a dirty victim, against 22.4 per message | make ci at 72ecca8 (CI case and tb/unit/spill/run.sh) |
| worst pattern inside the stated load for the victim buffer's read port | victim_port: 1,012 misses in 2,024 messages per partition, every victim dirty; no overflow, forward lag 188 ns worst | make ci at 72ecca8 (CI case) |
| a hit at an idle port within 1.5 us, a miss within one refill more | 1,211 ns worst in the latency and first_touch cases; 1,504 ns of 1,850 for the 119 dirty misses of dirty_run by the service measure, two more than the 117 that the victim buffer carries by the specification's count | make ci at 72ecca8 (CI cases) |
| losing a line or its clock costs no message; a gap marks the books stale within 10 us | gap, clock_loss, idle_corrupt, heartbeat_wrap, arbiter_meet, held_reset, snapshot_gap, board_reset and lock_loss pass, and so do lock_loss_a_stop, lock_loss_a_drift, lock_loss_a_halt, lock_loss_b_stop and lock_loss_b_drift, with the PLL outputs stopped or drifting during a loss of lock, those of lock_loss_a_halt from the instant the lock falls; gap status at the pins at most 1,053 ns after confirmation (arbiter_meet) | make ci at 72ecca8 (CI cases) |
| crossed-book and locked-book flags and a per-series age in every delta, exact for a board that runs a week | the checker compares every field of every delta with the reference model, the flags exactly and the age against its bound at the ports, in every case. update_wrap moves `U` through three wraps by jumps and touches series one, two and three wraps after their last delta from the level cache, the victim buffer, an SRAM read in flight and the SRAM, with small ages across each wrap; book_flags, age_spill, age_wrap and age_saturate pass; the cache unit testbenches (69 of 69 runs) check every flag and age, the sweep, the void pass, the refill check and the victim's era note, and `tb_spill_era` the era notes and the era pass | make ci at 72ecca8 |
| every meeting of requests has its outcome and a test | every meeting of doc/interface.rst names its test, or none where no test reaches it; reset_access, arbiter_meet, held_reset and book_race at the top level, book_reset and writeback_reset across a core reset, three in the arbiter's unit testbench (known issue 14), the age meetings in the cache and spill unit testbenches | make ci at 72ecca8 |
| every clock met, hold too, on the committed seed and one of three others, all four reported | met: the committed seed 3 and seeds 5 and 4 meet every clock with no hold violation listed and every crossing inside its bound, clk_core 89.89, 88.22 and 87.75 MHz (87.5), clk_sram 188.61, 187.23 and 172.86 (150), clk_tx 171.32, 166.72 and 151.35 (125), receive clocks 141.62 to 180.67 (125), usb_clk 102.43, 101.53 and 94.27 (60); seed 1 routed and misses clk_core at 87.21 MHz. Seed 2, placed and routed beside the run on the same netlist and floorplan, meets every clock, clk_core 91.11 MHz | release run, make pnr-seeds; `scripts/pnr.sh 2` |
| every port on its pin and I/O standard; the bitstream packs | pin check passes, with every pin, I/O standard and clock of release 1.1; every routed seed's bitstream packs, and the drive and slew of all 196 outputs read back from the bitstreams of seeds 3, 5 and 4 as configured | make ci at 72ecca8; release run and `make pnr-figures` on its seeds 3, 5 and 4 |
| every clock crossing listed, synchronized and bounded in the routed delays | every crossing of every routed seed inside its bound; nearest its bound on seed 3 clk_core to clk_sram, 5.86 ns of 6.67, and on seed 4 clk_core to usb_clk, 8.67 ns of 11.43 | release run |
| each external interface has a timing budget, assumed figures marked | doc/io_timing.rst; RGMII transmit margin 0.15 ns on assumed figures | |
| the testbench covers 90 % of the RTL's lines | 96.0 % (2,415 of 2,515 lines) | release run, make coverage |
| the smoke test passes on the synthesized netlist | basic passes on the netlist, with the block RAM model in the netlist's order | release run, make gate |
| a short four-state run shows no unknown control output after reset | resets passes under Icarus | release run, make icarus |
| protocol models | both models pass in ten configurations, the five new ones checking the age sweep, the void pass, the refill check and the era notes; the largest (miss_eras) 3,750,918 states, the longest (pipeline_sweeps) 116 s beside other runs | release run, make model |
| CI lints, tests against the model, synthesizes and packs, near twenty minutes | `.ci/run` passes from a fresh clone with an empty HOME and a bare PATH in 8 min 07 s with its stages side by side (9 min 45 s at 72ecca8 beside the release run and three place-and-route runs): the tool check, lint, 185 model tests, checker self-test 72 of 72, 242 pin, floorplan, block RAM, reset-use, report, summary, dirty-run count and flow-script tests, 8 of 8 unit testbenches, 13 testbench self-tests and 34 of 35 CI cases (dirty_overrun is a known miss), synthesis and packing, 3 of 3 planted faults caught | .ci/run at b5dd193 and 72ecca8 |
| the 51,000-LUT image | 29,311 LUT4, 3,034 CCU2C, 346 distributed RAM, 33,077 FF, 112 EBR, 2 PLL in synthesis (36,763 LUT equivalent); 38,803 logic cells placed on seed 3; utilization by unit in doc/floorplan.rst | release run, make synth |

Out-of-context timing, heap placer (`make ooc`, `scripts/ooc_units.sh`), each clock against a target about a third above its own:

| Unit | Clock | Target | Seeds 1 to 3 |
|---|---|---|---|
| cache_unit | clk_core | 117 MHz | 147.6, 144.3, 143.7 MHz |
| spill_unit | clk_core | 117 MHz | 131.8, 129.0, 132.0 MHz |
| spill_unit | clk_sram | 200 MHz | 210.6, 255.6, 242.0 MHz |
| rx_line | rx_clk | 167 MHz | 205.4, 215.0, 206.4 MHz |
| rx_line | clk_core | 117 MHz | 159.4, 167.0, 165.6 MHz |
| arbiter | clk_core | 117 MHz | 166.1, 157.9, 166.6 MHz |
| decoder | clk_core | 117 MHz | 266.3, 293.3, 293.4 MHz |
| tx_port | clk_tx | 167 MHz | 200.4, 202.6, 201.5 MHz |
| tx_port | clk_core | 117 MHz | 150.2, 161.4, 156.2 MHz |
| host_unit | clk_host | 80 MHz | 150.3, 152.7, 147.0 MHz |
| host_unit | clk_core | 117 MHz | 296.6, 253.0, 326.7 MHz |
| time_base | clk | 167 MHz | 281.9, 279.4, 274.5 MHz |

The table was made by `make ooc` at d50aa7d, whose RTL is that of 72ecca8.

## Known issues

Each entry is a missed target, a failing or waived test, a part not yet
built or a known weakness.

1. The release criterion is met at release 2.2 with little clk_core
   margin. In its release run at 72ecca8 the committed seed 3 and seeds 5
   and 4 meet every clock at clk_core 89.89, 88.22 and 87.75 MHz (2.7, 0.8
   and 0.3 % of margin), and seed 1 routes but misses clk_core at
   87.21 MHz (runs/19-valid-map-sites.md). The worst paths are
   routing-dominated, 9.2 to 10.3 ns of routing in 11.1 to 11.5 ns: on
   seed 3 from the spill engine's victim buffer tail to the reset of its
   write-back word register, on seed 1 from a level cache price to the
   book update. Release 2.0 had 4.4 to 7.1 % on its three clean seeds, and
   release 2.1 met the criterion on no run. Release 2.2 pins the valid
   map's block RAMs at the outer edge. On the same netlist without the
   pinning, seeds 3 and 4 are clean (clk_core 89.23 and 88.96 MHz) and
   seeds 5 and 1 did not route within the hour; with it, all five seeds
   tried routed.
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
   are the logic cells whose loads all lie in other regions (126 at
   72ecca8), which the annealer left up to 14 tiles outside their boxes
   (runs/14-flags-age-closure.md). The arbiter's line A pop, fed only from
   line A, was once moved 16 tiles out of its box, and 14 tiles in a trial
   of the valid map's pinned sites on the netlist of 41f4a22
   (runs/19-valid-map-sites.md). Leaving such cells free
   as well freed 227 cells and was dropped after two seeds of run B in
   runs/16-age-closure.md did not converge.
4. nextpnr models no delay on the ECP5 global clock network, so its hold
   check, which lists no violation, leaves out clock skew, and it reports
   no hold slack. From its detailed net timing, `scripts/hold_slack.py`
   finds at least 0.463 ns of hold slack between tiles on seeds 3, 5 and 4
   of the release 2.2 run, which covers an assumed 0.45 ns clock skew on
   every clock (0.407 ns within one tile, where the clock skew is taken as
   zero). No data sheet skew figure
   was available, and neither the clock tree's delay nor a fast corner can
   be checked with the installed tools (doc/clock_reset.rst). With the
   level cache and delta queue block RAMs pinned, the static placer
   legalizes the image with less wire than the heap placer (about 275,000
   against 340,000 to 360,000 at 41f4a22), but router2 diverged on its
   placements of seeds 1 and 5 (runs/19-valid-map-sites.md), so the flow
   uses the heap placer.
5. dirty_overrun fails its buffer-full expectations. The SRAM controller
   drains a run of dirty misses at line rate, so the victim buffer never
   fills and the directory never stalls on it. The buffer-full stall is
   shown at the top level by victim_full, with the SRAM domain held in
   reset during a run of dirty misses (VB_HIGH_WATER reads 32 and
   STALL_CYCLES at least 744, nothing lost). `tests/known_misses.txt`
   waives only the two limits of partition 0 that cannot be met
   (VB_HIGH_WATER at least 32 and STALL_CYCLES at least 1), so every other
   check of the case still fails CI.
6. The gap status delta reaches the pins at most 1,053 ns after
   confirmation in the CI cases (arbiter_meet at 72ecca8), 892 ns in the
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
   message at full rate (`tb/unit/spill/run.sh` in make ci at 72ecca8), and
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
    waiting together there. The head keeps the mark that its last decision
    stalled until it is decided again, so two sweeps that fall due close
    together can both go ahead of a head whose stall has ended (design
    review W17). The specification states that bound, and the models check
    the rule that would clear the mark at a sweep. The valid map's 11
    block RAMs per partition put the spill engine at 24 block RAMs against
    the estimate's 16.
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
18. At a board reset or a loss of PLL A's lock the time base returns to
    zero in one step, so many bits of its Gray code change at once. A
    `gray_sync` that samples the step can give one torn value for a cycle
    of its own clock: the receive time of one message or one read of
    `TIME` (doc/clock_reset.rst). No test shows it, because a simulation
    gives every bit the same instant.
19. The reset checks have limits. `scripts/check_reset_use.py` follows a
    reset synchronizer's output through logic of its own clock only, and
    stops at other clocks, DDR registers and pins (doc/clock_reset.rst).
    The order in which a FIFO's two sides see a domain reset, the side
    that stays asynchronous cleared before the registered clear of the
    core side, holds if the asynchronous clear reaches every flip-flop of
    its side within a core cycle; no routed report checks that delay.
    `tb_freed_pointer` delays each bit of the freed pointer by up to 8 ns,
    the lesser clock period and the bound that `scripts/report_pnr.py` sets
    on routed crossings, not by a whole core period: a pointer that steps
    by one every 8 ns transmit cycle can be seen torn under a skew of a
    whole 11.43 ns core period.
