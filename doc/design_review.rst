Design review
=============

The plan was checked case by case before design work started. Each row
gives a concrete case that broke it, how much that mattered, the change
that the specification now carries, and the test or run that covers it.
Rows D1 to D11 came from working the plan's rates, buffers, crossings and
pins through. Rows S1 to S6 came from a second reading of the plan, rows M1
and M2 from the protocol models, rows P1 to P7 from the full-size
place-and-route runs and their review, rows I1 and I2 from a reading of
the interface against the RTL, and rows L1 to L10 from an independent
review of the local refill stage, the write-back pipeline and the miss that
waits in its decision, worked through the RTL of commit 2820db1 cycle by
cycle, where a row of severity none is a likely hazard that held. Rows R1
to R18 came from a review of the crossed-book and locked-book flags and the
per-series age before their RTL was written, and each names the commit at
which its tests were run. Rows W1 to W14 came from two reviews of the age
mechanism for any running time, the wrap of ``U`` with the age sweep, the
void pass, the refill check and the era notes, before its RTL was written,
the second of the plan as the first had amended it. Rows C1 to C3 came
from a reading of the clock crossings of release 2.1's RTL against the
specification, and row T1 from a reading of the CI case summary. Elsewhere a test shows the result of ``make ci``
and ``make model`` at the commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Output frames capped at 24 deltas carry 3.60 M deltas/s, less than
       the 3.74 M/s of full input frames, all of which can change a book. A
       chain-wide requote fills the 256-entry delta queue in 1.8 ms and
       messages are lost after that.
     - high
     - Frames carry up to 64 deltas (2,114 bytes on the wire, 3.78 M
       deltas/s, 1.2 % above the input).
     - long Verilator run with full frames on all four lines and the
       normalizer clock 100 ppm fast (passed: 5,383 us, queue high water
       93 and 94 of 256)
   * - D2
     - A status delta made in the core waits behind up to 71 us of queued
       deltas. Letting it overtake them would send deltas built before the
       gap after the status, looking fresh.
     - high
     - The transmit MAC makes the status delta from the synchronized epoch
       and puts it in the next slot of the frame in flight. A delta whose
       build epoch differs from the epoch at send time leaves stale.
     - gap (passed)
   * - D3
     - Dirty series X is evicted by Y in the same set and its record waits
       for a cache slot. X misses again at once, is not parked, and refills
       from the older SRAM copy, losing every update since its last
       write-back.
     - high
     - The victim record is read in the slot of the miss decision and enters
       the victim buffer before any later refill is decided, so a refill of
       a series still in the buffer is served from there. The protocol
       models show that a victim-series match in the lookup is then
       unnecessary, and none is built.
     - ``make model``, evict_touch (passed)
   * - D4
     - Eight misses with dirty victims overflow a 4-record victim buffer (a
       cold bid-then-ask sweep fills it at the 17th miss). A refill read
       without room for its data then blocks the write-backs behind it and
       the spill engine deadlocks.
     - high
     - A victim buffer of 32 records, a directory stall when it is full, a
       refill read issued only with room for all 16 words, and a stated
       longest run of 117 dirty misses.
     - dirty_run (119 misses, passed at 72ecca8: every delta of the run
       within 1,504 ns of the 1,850 ns miss limit by the service measure,
       nothing lost),
       dirty_overrun (known miss: the buffer never fills at line rate, see
       the README), victim_full (passed at commit 1541818: the buffer fills
       to 32 and the directory stalls while the SRAM domain is held in
       reset, and nothing is lost), victim_port (passed at commit 05102aa:
       one miss in two with every refill from the buffer keeps
       ``VB_HIGH_WATER`` at 2 and never stalls), cache and spill unit
       testbenches (buffer-full stall, passed)
   * - D5
     - Operations carried no sequence number, arrival time or epoch, so a
       delta could not name its cause. A snapshot parked behind a refill
       took the epoch of a gap confirmed after it and marked a book fresh
       that had lost a message.
     - high
     - Operations carry the sequence number, arrival time and epoch of
       their message. A snapshot end compares with its own operation's
       epoch.
     - snapshot_gap, ``make model`` (passed)
   * - D6
     - After a long idle, message 100 fails its CRC on A and A delivers 101.
       B has been silent for longer than the hold time, so the gap is
       confirmed at once and B's good copy, 0.25 us later, is dropped. One
       corrupt message costs a message and stales the partition.
     - high
     - The hold timer starts when the hole is first seen. A gap is confirmed
       when both lines pass it, when one does and the other is down, or when
       the timer expires.
     - idle_corrupt (passed)
   * - D7
     - A reset of the SRAM domain alone clears the controller's FIFO read
       pointers while the core's write pointers stay, so old commands and
       write data run again and overwrite backing records. The line FIFOs
       have the same fault on a receive reset.
     - high
     - Every crossing FIFO is cleared from both sides, each side's reset is
       synchronized into the other and both ports stay not ready. Commands
       and completions carry a generation bit, and outstanding requests are
       issued again.
     - resets (passed)
   * - D8
     - A transmit reset ends the frame in flight with a bad FCS after its
       deltas have left the queue, so those book changes never reach the
       desk and nothing is marked stale.
     - high
     - Queue entries are freed only when their frame has left, and the
       unsent frame is sent again with its original delta sequence numbers.
     - resets (passed)
   * - D9
     - A heartbeat carrying N, taken while N is expected, advances the
       arbiter, and the real message N is dropped as a duplicate. After a
       reset the arbiter expects 0, so numbers in the upper half of the
       modulo range look old for up to 574 s.
     - medium
     - Heartbeats never advance the expected number. After a reset the
       arbiter takes the first number it sees.
     - heartbeat_wrap (passed)
   * - D10
     - The oscillator in bank 1 reaches only the upper-right PLL, so the
       second PLL cannot take it as drawn.
     - low
     - PLL B takes its reference from a PLL A output, and its lock follows
       PLL A's.
     - pin check, clock_loss (passed)
   * - D11
     - The hit budget allowed 50 ns and 40 ns for the two clock crossings,
       where about 80 ns and 70 ns are realistic.
     - low
     - Budget recomputed at 1.035 us against 1.5 us (1.046 us since the
       arbiter judges a registered copy of each head).
     - latency, long Verilator run (passed)
   * - S1
     - A snapshot that loses a message to a gap between its start and its
       end still marks its book fresh.
     - high
     - The snapshot start stores its own epoch and sets an open bit. The
       end makes the series fresh only when the snapshot is open and the
       stored epoch equals the end's own.
     - snapshot_gap, ``make model`` (passed)
   * - S2
     - A way that a refill has just filled can be chosen as a victim before
       the operations parked on it have been replayed.
     - high
     - The way stays pending until the last parked operation of its entry
       has been written.
     - evict_touch, cache_thrash, ``make model`` (passed)
   * - S3
     - A transmit reset clears the delta queue pointers that the resend
       needs, so the deltas of the aborted frame are lost.
     - high
     - The freed pointer, the next delta sequence number and the epoch of
       the last status delta sent are reset only by the core and board
       resets.
     - resets (passed)
   * - S4
     - A core reset drops queued messages and empties every book, and the
       consumer is not told.
     - high
     - Each consumer port sends a status delta with reason core reset
       whenever the core leaves reset.
     - resets (passed)
   * - S5
     - The consumer learns that a partition has gone stale but never that a
       snapshot has made a series fresh again.
     - medium
     - A snapshot end that makes a series fresh sends a snapshot complete
       delta, stale only when the epoch changes while it is queued.
     - snapshot_gap (passed)
   * - S6
     - A host book read has no defined path into the cache, and read word by
       word it can mix two versions of a record.
     - medium
     - A book read is an operation of kind read in the directory's stream,
       and the whole record is copied to the book buffer in one slot.
     - book_reads (passed)
   * - M1
     - Found by the pipeline model: a new operation that stalls while
       holding the cache port keeps out the refill write whose landing
       would end its stall, and the partition deadlocks.
     - high
     - A stalled new operation never holds the port. Refill writes go
       first, then replays, then new operations.
     - ``make model`` (the broken variant is caught), cache unit testbench
       (passed)
   * - M2
     - Found by the message model: after an SRAM reset a completion of the
       old generation is taken for a reissued request, and a refill lands
       with data that was never read for it.
     - high
     - Completions of the old generation are dropped before they are
       matched with the oldest outstanding request.
     - ``make model`` (the broken variant is caught), spill unit testbench
       (passed)
   * - P1
     - Found by the first full-size route: one flip-flop per domain drove
       the core, SRAM and transmit resets of both partitions, so each
       reset crossed the die within a cycle and the worst path of
       clk_core (14.2 ns), clk_sram and clk_tx began there.
     - high
     - Every unit takes a two-stage local copy of its domain reset, set at
       once with its source and kept from merging.
     - ``scripts/check_resets.py`` in ``make synth`` (42 copy flip-flops;
       a copy without keep is caught), runs/03-unit-floorplan.md
   * - P2
     - Found by the full-size runs: with only the two halves as regions the
       placer spread the arbiter and the transmit MAC over 25 to 50
       columns, and clk_core and clk_tx missed on routes inside one unit.
     - high
     - The receive lines, transmit port, arbiter with decoder and SRAM
       controller of each partition have boxes of their own, and the host
       strip is reserved for the host.
     - ``tests/test_floorplan.py`` (passed), runs/03-unit-floorplan.md
       (seed 5 meets every clock)
   * - P3
     - Found on seed 3: the gap confirmation waited on the 32-bit head
       compare of the same cycle, a nine-level path into the expected
       number.
     - medium
     - Each line's head is copied with its comparison into registers, and
       the decisions start from the copies. A confirmation needs a cycle in
       which nothing moved, which also makes the comparison fresh.
       Independent review found a message that first reaches a line's
       output in the confirmation cycle lost to the gap, which the
       specification now states as the message coming a cycle later, and
       a copy whose comparison stayed fresh after a confirmation passing the
       testbench, which now checks the whole outcome of each expiry trial.
     - arbiter unit testbench (passed; it catches a copy whose comparison
       stays fresh after a confirmation), runs/06-registered-heads.md
   * - P4
     - Found by the full-size runs: each partition's 32 level cache blocks
       spread over three block RAM rows and some 45 columns, and router2
       did not converge on two seeds of four around them.
     - high
     - The floorplan fixes the blocks, bank 0 in row 70 and bank 1 in row
       82, with both banks' blocks of one word in one column.
     - ``tests/test_floorplan.py`` (passed), runs/04-cache-blocks.md (all
       four seeds route)
   * - P5
     - Found on seed 4: the cache unit's ready ran through the decoder's
       ready into the arbiter's send decision and the expected number.
     - medium
     - The decoder holds an operation that arrives during a cache stall in
       a spare register and gives a registered ready. Independent review
       found no core reset with a full spare in the decoder testbench, now
       added, and that an update waiting in the spare goes behind a book
       read requested meanwhile, which the interface covers by bounding the
       read with what is seen at the ports.
     - arbiter unit testbench ``tb_decoder`` (passed; it catches a copy
       whose spare survives a reset and one whose ready is high in reset),
       book_reads (passed)
   * - P6
     - Found on seed 1 at the registered arbiter: the way chosen from the
       directory's hit way and a replay's entry fed the read address of all
       32 level cache block RAMs through two levels of logic and 6.7 ns of
       route.
     - medium
     - The directory registers the chosen way and the cache unit registers
       a replay's way, so the address is one multiplexer from registers.
     - cache unit testbench (passed; its assertion catches a copy that
       registers the way of the picked entry instead of the replaying one)
   * - P7
     - Found on seeds 4 and 5 at the registered arbiter: the level cache's
       operation register was placed beside the decoder, 6.4 ns of route
       from the book update, and register-bus copies were displaced up to
       10 tiles outside the partition region toward their units.
     - medium
     - Each partition's cache unit has a box around its fixed block RAMs,
       and each unit's copy of the register request is a block of its own
       (``port[n]``) placed in its unit's region.
     - ``tests/test_floorplan.py`` (passed)
   * - I1
     - A host read of a partition offset above the eight unit blocks
       (0x200 to 0xFFF) returned the book block's last answer instead of
       zero.
     - low
     - The partition registers whether a read addresses a unit block and
       loads zero otherwise.
     - book_reads (passed; it reads 0x200, 0x3C2 and 0xFFF of both
       partitions, and fails on the earlier RTL)
   * - I2
     - The reference model predicted zero for the book word and spare
       registers after a core reset, which the RTL keeps, and discarded the
       heads of a disabled line only, where the RTL discards those of any
       line that is down.
     - low
     - The specification states both behaviours and the model follows
       them.
     - model unit tests (passed), resets (passed; it reads the book
       registers after a final core reset)
   * - R1
     - The rule at the ports took ``j`` as any earlier delta of the series.
       Series X has deltas at arrival times 0, 1 s and 1.001 s. The third
       correctly carries 30 or 31 (1 ms), but with ``j`` the first delta
       ``L`` is 30,548, so a checker written from the rule fails a correct
       design.
     - medium
     - ``j`` is the previous delta of the series on the port, and times
       are unwrapped from the last status delta with reason core reset
       (Interface, Delta fields at the consumer port).
     - the age rule of the top-level checker on every series delta of
       every CI case (held in all 25 at d47c3b0, where 24 passed and the
       known miss dirty_overrun failed only its buffer-full limits),
       ``tests/model/test_age_rule.py`` with deltas 1 s and 1 ms apart, and
       planted ages caught by ``model/check_faults.py`` (passed at
       d47c3b0)
   * - R2
     - ``U`` was to count changes of bit 12 of the time base, which each
       partition receives both binary (``time_now``) and Gray-coded
       (``time_gray``). Gray bit 12 is binary bits 12 and 13 combined by
       exclusive or and changes only every 8,192 ticks. A ``U`` built on it
       gives two updates 1 ms apart an age of 15 or 16 instead of 30 or 31.
     - medium
     - The specification names binary bit 12 (``time_now[12]``) and warns
       against the Gray bit.
     - age_spill, whose series X is touched 200 us and 250 us after its
       last deltas, under the bound of R1 (passed at d47c3b0; with
       ``time_gray[12]`` wired in place of ``time_now[12]`` it fails with
       ages of 3 for 6, and so does age_wrap), and ``tb_cache_unit``, which
       holds ``U`` at every edge, and every age, ``BOOK_CLOCK`` and
       ``UPDATE_CLOCK``, to its own count of the changes of the bit it
       drives (passed at d47c3b0; a ``U`` that counts rising changes only
       fails). The unit testbench drives the bit itself, so only the top
       level shows which bit is wired.
   * - R3
     - The synchronizer of bit 12 is a new crossing from ``clk_tx`` into
       ``clk_core`` in each partition, fed from the time base in the host
       strip. Every crossing must be listed, synchronized and bounded in
       the routed delays, and the change named none.
     - low
     - The specification names the bit and a two-stage synchronizer. The
       crossing table of the clock and reset plan gains the row with the
       RTL. ``scripts/report_pnr.py`` bounds the path as part of the
       ``clk_tx`` to ``clk_core`` pair.
     - the release run at 558a4f5 (runs/15-release-2.0.md), whose
       ``clk_tx`` to ``clk_core`` paths are at most 3.43 ns against their
       8.00 ns bound on the clean seeds, the synchronizer's included
       (passed)
   * - R4
     - A synchronizer and change detector cleared by the core reset hold
       bit 12 at zero. When the core leaves reset with bit 12 set, half of
       the time, the first synchronized sample looks like a change and
       ``UPDATE_CLOCK`` reads 2 at once.
     - low
     - The specification keeps the synchronizer out of the core reset and
       has the detector follow it during the reset. The first access row
       of the interface allows 2 only for a change in the last three core
       cycles of the reset or after it.
     - age_spill, reading ``UPDATE_CLOCK`` of both partitions in the first
       access after four core resets released a quarter of the bit 12
       period apart, so that bit 12 is set at one release and clear at
       another, where every read must be exactly 1 (passed at d47c3b0), and
       ``tb_cache_unit`` with the bit held high across a core reset in mid
       traffic (passed at d47c3b0; a change register cleared by the reset
       fails it). resets does not read ``UPDATE_CLOCK``.
   * - R5
     - Registering the flags a cycle after the commit puts 22 core cycles
       between the arbiter and the builder. The change added the 11.4 ns
       to the margin instead of the budget and left the hit budget at
       1.046 us. A delta offered at the commit, before its flags are
       registered, leaves with the flags of the delta before it.
     - low
     - Hit budget 1,057 ns (443 ns of margin) and a miss 1,404 ns in the
       Derivations and the Performance table. The delta is offered to the
       builder only with its flags.
     - latency (passed at d47c3b0, worst hit 1,207 ns against 1,500 ns),
       ``tb_cache_unit`` back_to_back (hit latency of 11 cycles, passed at
       d47c3b0), and ``tb_level`` checking the flags of every delta with
       ``delta_ready`` at 100 % and at 75 % (passed at d47c3b0; a delta
       offered at the commit fails every run)
   * - R6
     - A partition running more than 9.77 hours after its last core reset,
       for example through a session and the evening after it, sends age
       65,535 on every delta from then on. Only a core reset restores the
       age, and it makes every book stale until its next snapshot.
     - low
     - At the second release none, the specification stating the limit.
       Since then ``U`` wraps from 2^30 - 1 to 1, and the age sweep, the
       void pass, the refill check and the era notes clear every value of
       ``updated`` before it can alias, so no running time is limited (rows
       W1 to W14).
     - update_wrap (three wraps of ``U`` by jumps, series touched one, two
       and three wraps after their last delta) and ``tb_level`` and
       ``tb_cache_unit`` with ``U`` started 30 units below its wrap,
       passed at 04b7d6f
   * - R7
     - The specification said that the time base has no reset and counts
       from configuration, and the change relies on it for ``U`` and for
       the unwrapped times at the ports. ``kob_top`` holds the time base at
       zero during the board reset and while PLL A is out of lock, so after
       a loss of lock the arrival and departure times start again from
       zero.
     - low
     - The specification states the restart and its Gray step in the
       receive and host domains. Both sources hold the core in reset, so
       ``U`` restarts with it and the rule at the ports counts from the
       status delta with reason core reset that follows.
     - board_reset, with a second board reset in mid-traffic, and
       lock_loss, with PLL A out of lock for 6 us in mid-traffic, each
       with ``UPDATE_CLOCK`` and ``BOOK_CLOCK`` read on either side and the
       first delta of every series after it at 65,535. The checker takes a
       new time base offset there and requires the time base, as the
       departures give it, to start from zero at the release or within
       1 us after it (passed at 6706e71, at -8 to 2 and -84 to -74 ticks
       at the release; stamps that run on through the restart fail
       both). lock_loss_a_stop and lock_loss_a_drift repeat the loss with
       PLL A's outputs stopped or drifting during it (passed at 77dc596).
       With the outputs stopping as the lock falls, lock_loss_a_halt
       failed until the time base took its reset asynchronously, and now
       passes.
   * - R8
     - Series X builds a delta at ``U`` = 40 and is evicted dirty. Touched
       at 45 while its copy waits in the victim buffer, it refills from
       the youngest entry, and touched at 90 after the write-back, from
       the SRAM. ``updated`` lies in bits 35:32 of words 8 to 15, which the
       victim buffer, the write data FIFO, the SRAM (``bw_n[3]`` covers
       ``dq[35:27]``) and the read data pairs carry whole, so the ages are
       5 and 50.
     - none
     - None needed. A series evicted dirty twice refills from the younger
       copy, which holds the later ``updated``.
     - ``tb_cache_unit`` refill_age, with ``U`` near 794,454,908 so that
       ``updated`` has bits in every spare nibble, refills from the victim
       buffer after one and after two dirty evictions and from the backing
       store, every age held to the testbench's own ``U`` (passed at
       d47c3b0; a refill that clears ``updated[17:14]`` fails it, and
       passed every earlier run but the one near the limit of ``U``), and
       age_spill, evict_touch and cache_thrash under the bound of R1
       (passed at d47c3b0). The unit testbench's spill side is behavioural,
       so the SRAM path is shown by age_spill alone.
   * - R9
     - X misses at ``U`` = 100 with the missing update, a book read and a
       second update parked, and its refill lands as ``U`` becomes 101.
       The replays run in arrival order, one per slot, each reading what
       the one before wrote. The first update counts from the last delta
       of X before the miss to 101, the read copies ``updated`` 101 with
       ``BOOK_CLOCK`` 101, and the second update shows 0.
     - none
     - None needed.
     - ``tb_cache_unit`` refill_age, with an update, a book read and a
       second update parked on a refill held for about 10 units, where
       both deltas and the read's ``BOOK_CLOCK`` and ``updated`` must show
       a ``U`` no earlier than the refill's release, and fill_window with
       ``tick`` at 7 (passed at d47c3b0; replays that take ``U`` of the last
       head decision fail refill_age and passed every earlier run).
       park_full checks the parked deltas with ``U`` held.
   * - R10
     - Two updates of X one slot apart show 0, or 1 when ``U`` advances
       between the slots. A design that took ``U`` for the age at the
       decode and for ``updated`` at the commit would, with the commit
       held by a full delta output register across an advance, give ages
       that do not add up to the distance of the slots.
     - none
     - None needed. The specification takes one ``U`` per slot for both.
     - ``tb_level`` with ``U`` advanced at random edges, at every edge of a
       slot in each run and 420 times (Icarus) and 481 times (Verilator)
       in a commit held by a full delta output register with
       ``delta_ready`` at 15 %, checking every age and ``updated`` against
       ``slot_clock`` and that the ages of each line add up to the
       distance of their slots as bounded by ``U`` alone (passed at
       d47c3b0; ``updated`` written from ``U`` at the commit fails both)
   * - R11
     - A snapshot start on an open, empty record of its own epoch sends
       its delta and leaves the record as it was, so ``book_update`` clears
       ``changed`` and the level cache skips the write. With ``updated``
       the record does change, and a skipped write would let the next
       delta count from the earlier snapshot start.
     - none
     - None to the rule, which writes back every operation that builds a
       delta. ``changed`` must include ``updated``. The way is dirty
       already, because a hit marks it at the decision.
     - ``tb_level`` with two snapshot starts of one epoch a unit apart and
       an insert a unit later, which must carry age 1 (passed at d47c3b0;
       a write skipped when only ``updated`` changes fails it), and
       age_wrap, with two snapshot starts of an empty series 200 us apart
       and an insert 10 us after the second, under the bound of R1 (passed
       at d47c3b0)
   * - R12
     - Binary bit 12 changes at every multiple of 4,096 ticks, the wrap
       from 2^32 - 1 to 0 included, so the wrap counts once. A registered
       bit that holds for 32.768 us is neither missed nor counted twice by
       a two-stage synchronizer at 87.5 MHz.
     - none
     - None needed.
     - age_wrap, with the time base loaded 16,384 ticks below the wrap and
       ``UPDATE_CLOCK`` read seven times around it (passed at d47c3b0), and
       ``tb_cache_unit`` with bit 12 of a 32-bit time base started 20 units
       below the wrap, where ``UPDATE_CLOCK`` must match the units that it
       crossed (passed at d47c3b0). The unit sees only the bit, so there
       the wrap is an ordinary change.
   * - R13
     - Each reset in mid-traffic. A core reset restarts ``U`` at 1 while the
       SRAM holds records with far larger ``updated``. None is read again,
       because the reset clears the directory, the victim buffer and the
       valid map, and a write that ends at the pads after the reset lands
       in a series whose valid map bit is clear. An SRAM reset reissues
       the same words. A receive reset does not touch ``U``. After a
       transmit reset the resent deltas keep their age, and ``U`` and the
       time base run on.
     - none
     - None needed.
     - resets and age_spill under the bound of R1, with the first delta of
       every series after each core reset at 65,535 (passed at d47c3b0),
       and ``tb_cache_unit`` core resets in mid traffic with ``tick`` at 7
       and with the bit held high (passed at d47c3b0). writeback_reset
       releases 24 write-backs per partition held by an SRAM reset and
       resets the core 1 us later, so that 4 writes reach each SRAM's pins
       with the core in reset, and then changes every series at a worse
       price, which must refill empty and carry 65,535 (passed at 6706e71;
       the testbench fails the case with fewer writes than it asks for).
   * - R14
     - A delete of bid level 0 moves bid level 1 up. With ask level 0 at
       100 and bid levels 101 and 100, the book after the delete is
       locked, where a compare of the old level 0 would call it crossed.
     - none
     - None needed. The flags come from the record to be written back,
       which holds the new level 0 of both sides. Clear and snapshot start
       leave no level valid, and a snapshot complete takes the book that
       the snapshot built.
     - ``tb_level``, the flags of every delta against its behavioural
       model, every insert, change, delete and snapshot complete seen both
       crossed and locked, and this delete on either side (passed at
       d47c3b0; flags from the record as read fail it), the reference
       model's flags checked on every delta of every top-level case and
       book_flags with this delete on either side (passed at d47c3b0), and
       ``tests/model/test_book.py`` (passed at d47c3b0)
   * - R15
     - A book read of X behind an update of X copies the record with the
       update's ``updated``, and ``BOOK_CLOCK`` is the read's own ``U``,
       so their difference is never negative. A core reset during the read
       drops it and leaves both registers with the last copy.
     - none
     - None needed.
     - age_spill, age_wrap and age_saturate reading ``BOOK_CLOCK`` and
       ``BOOK_SPARE_HI`` after each book read (passed at d47c3b0), and
       ``tb_cache_unit``, where every book read's ``BOOK_CLOCK`` is at
       least its ``updated`` and both are bounded by the testbench's ``U``
       (passed at d47c3b0; a copy with ``updated[17:14]`` cleared fails
       refill_age). book_reset holds a read on the SRAM refill of its
       series, with the SRAM domain in reset, until a core reset drops it.
       ``BOOK_STATUS`` reads 1 while it waits, and after the reset
       ``BOOK_STATUS`` and ``BOOK_SERIES`` read zero while the spare, word
       and ``BOOK_CLOCK`` registers read the last copy, whose
       ``BOOK_CLOCK`` of 103 and 104 lies well above ``U`` after the
       reset, and a new read of each series is empty with ``updated`` zero
       (passed at 6706e71; a ``BOOK_CLOCK`` or spare register changed by
       the reset and a held read shown done fail it).
   * - R16
     - The delta grows from 167 to 185 bits, past the 180 of five 36-bit
       blocks. The change counted the builder's growth in logic cells alone
       (1.2 %), but each delta queue needs a sixth block RAM, a fifth more
       than before.
     - low
     - Stated in the Derivations. The two builders then take the 12 blocks
       of the requirements' unit table, and the image 98 of 208.
     - ``scripts/check_bram.py`` and the block count in ``make synth``
       (passed at be7f925: 98 DP16KD, 12 of them in the two delta queues)
   * - R17
     - X builds a delta under epoch 4, a gap is confirmed, and X takes a new
       level under epoch 5 while stale. Its delta carries the time since
       the delta of epoch 4, the stale flag and the flags of its book.
     - none
     - None needed.
     - snapshot_gap under the bound of R1, with the flags predicted by the
       reference model (passed at d47c3b0)
   * - R18
     - ``updated`` changes only when an operation applies and builds a
       delta, and moves with the record words. The protocol models hold a
       record as one value that every applied update changes and a book
       read does not, so they need no new state or rule.
     - none
     - None needed (Protocol models, Record fields of the second release).
     - ``make model`` (passed at commit 98e1c2a and again at d47c3b0, all
       five configurations, the largest 3,515,819 states in 87 s)
   * - L1
     - A write-back completion frees the youngest buffer entry of a series
       in the cycle in which a miss of that series is taken. The miss is
       decided from the matches registered at the take, so it is copied
       from the freed entry. With 31 entries in use the next dirty victim
       is due to be loaded into that entry while the copy waits behind a
       refill in the refill register.
     - none
     - The dirty miss is held off the entry under copy (``tail_copied``)
       until the copy ends, so the copy reads the record intact. Which of
       ``REFILL_VICTIM`` and ``REFILL_SRAM`` counts it is free.
     - ``tb_spill_stress`` (passed at commit e6f2056, 4 and 13 such
       completions and 140 and 197 held-off cycles in seeds 3 and 7; an
       engine without the hold returns a wrong refill in both seeds)
   * - L2
     - A series is missed again while the dirty victim that holds it is
       still being written from the staging register.
     - none
     - The next miss is taken at least 4 cycles after the load, and its copy
       reads word 0 no earlier than 6 cycles after its take, so at least 9
       cycles after the staging wrote word 0. Both advance at most one word per cycle,
       so the copy never overtakes the staging. A write-back starts on the
       entry no earlier than the cycle of its last staging write.
     - ``tb_spill_unit`` (misses of the series just evicted),
       ``tb_spill_stress`` (passed)
   * - L3
     - Two dirty copies of one series wait in the buffer while the ring has
       wrapped past entry 31.
     - none
     - The youngest is the highest match below the tail, else the highest
       match. The choice is registered before the encoder, and the entry is
       used only at the hand-over, a cycle after it has settled.
     - ``tb_spill_stress`` (passed; an engine that takes the highest match
       regardless of the tail fails all five runs), ``tb_cache_unit``
       twice_evicted
   * - L4
     - An SRAM reset comes during a copy from the buffer, during a
       write-back push, while a command waits for its last word to enter
       the write data FIFO, or in the cycle in which a write command is
       accepted.
     - none
     - The copy goes on. The issue and sent pointers return to the head,
       the push and the waiting command are dropped, and ``REISSUED``
       counts every command accepted and not completed, one accepted in
       that cycle included.
     - ``tb_spill_stress`` (passed; ``REISSUED`` is checked exactly, and
       engines that keep the sent pointer or leave write-backs out of
       ``REISSUED`` fail), ``tb_spill_engine``, ``tb_spill_unit`` resets
   * - L5
     - The write data FIFO is full while a copy waits for the buffer's read
       port, the buffer holds 32 entries and a refill waits in the read data
       FIFO behind the copy.
     - none
     - The copy waits only for the word in the write data register to be
       taken. A command follows its 16 words, so the controller always holds
       a whole record to drain, and the refill waits within its credit. No
       cycle of waits exists.
     - ``tb_spill_stress`` (passed under a 20,000-cycle watchdog, four of
       its five runs with a phase of 5 % write data ready and the buffer
       full for most of the run)
   * - L6
     - The last word of a write-back waits for the command of the previous
       one to be loaded (``cmd_wait`` in ``wb_step``).
     - none
     - With a 32-word write data FIFO this wait never binds. The previous
       record's words stay in the FIFO until its command is taken, so the
       next record cannot push its last word earlier. The term stays as a
       guard, and no test can show it.
     - ``tb_spill_stress`` (an engine without the term passes every run,
       as expected)
   * - L7
     - A miss waits in its decision for the miss request register while a
       refill lands and its entry becomes ready to replay.
     - none
     - Only decisions write the directory and allocate or free entries, so
       the kept lookup stays valid through the wait. A waiting decision
       does not hold the level cache, so the refill is taken, and the replay
       takes the slot after 16 cycles at most.
     - ``tb_cache_unit`` with ``miss_ready`` at 10 % (passed at commit
       e6f2056, 3,914 wait cycles and 29 give-ways under Verilator),
       ``make model`` (either order, the 16-cycle wait not modelled)
   * - L8
     - A replay and a head operation of the same series meet in one slot, or
       a waiting miss gives way to a replay of its own series.
     - none
     - A head operation whose series has a live entry parks at the tail of
       that entry's queue in either order, so it leaves after every replay
       of the entry. A waiting miss therefore never has a live entry of its
       series, and the second case cannot occur.
     - ``tb_cache_unit`` (per-series delta order in every run),
       ``make model``
   * - L9
     - Refill, write-back, high-water and reissue counts through SRAM resets
       that hold transfers of the old generation over the reset, and
       through core resets.
     - none
     - ``REFILL_SRAM``, ``REFILL_VICTIM`` and ``REFILL_EMPTY`` add up to the
       misses since the core reset, and ``WRITEBACKS``, ``VB_HIGH_WATER``
       and ``REISSUED`` count as specified.
     - ``tb_spill_stress`` (passed; a high water one below the count and
       write-backs counted at the command each fail)
   * - L10
     - A miss that waits in its decision sets the head's stall flag in every
       cycle of the decision with ``miss_valid`` set, also while the
       decision waits for the level cache, which the release did not count
       in ``STALL_CYCLES``.
     - none
     - The count matches the cache unit's description of the register (from
       a miss waiting for the miss request register until the head is
       taken). No unit testbench checks ``STALL_CYCLES``. It is checked only
       at the top level, as zero while misses are sparse and as a lower
       bound in victim_full.
     - not covered by a unit testbench
   * - W1
     - The host holds the transmit domain in reset with the feed running.
       The delta queue fills in about 29 us, the level cache holds its slot
       in the commit and no sweep can run. After a hold of ``M`` units the
       next update of a series last changed at ``U`` = 200,000,000 shows
       age 150 where 65,535 is due.
     - high
     - A commit held by a full delta output for 2^17 advances of ``U`` is
       followed by a void pass, which clears every ``updated`` in the level
       cache before any other slot (W8 to W10 refine it).
     - ``tb_cache_unit`` void_pass (a commit held while ``U`` advances
       2^17 times, every value cleared, the cursor at ``U[26:17]`` after
       the pass, ``SWEEPS`` up by 1,024), passed at 04b7d6f
   * - W2
     - The era note dated the write-back's issue, not the value. A record
       evicted at ``U`` = 100,000,050 waits 7.74 h in the victim buffer with
       the SRAM domain held in reset, is written back with a current note,
       and after the wrap its refill passes the check with an age of 10.
     - high
     - Notes are dated at the eviction: each victim buffer entry takes the
       era when it is taken, a write-back writes the entry's note, an SRAM
       read carries the note read at its lookup, and every note held in a
       register expires at each advance of the era.
     - update_wrap (the SRAM domain held in reset across a whole turn of
       ``U``, so that a victim buffer record and an SRAM read in flight
       reach the second wrap with notes that would be current again) and
       ``tb_spill_era``, passed at 04b7d6f
   * - W3
     - The era notes take seven more block RAMs per partition, which no
       figure said, and the floorplan left eight block RAM sites per half
       to the spill engine.
     - medium
     - Derivations (Storage) gives 11 blocks for the map, 12 per
       partition and 112 in the image. The delta queue's blocks are pinned
       to their row in the transmit boxes, which the map's blocks took on
       seed 1 of the first run.
     - runs/16-age-closure.md
   * - W4
     - A read after the wrap shows ``BOOK_CLOCK`` 5 and ``updated``
       1,073,741,813, a distance of 16, against an interface row that said
       ``BOOK_CLOCK`` is never less than ``updated``, and a cleared value
       shows zero although a delta was built.
     - medium
     - The interface gives the distance as ``D(BOOK_CLOCK, updated)`` and
       allows zero from 65,535 units on. ``tb_cache_unit`` follows it.
     - ``tb_cache_unit`` (``BOOK_CLOCK`` and ``updated`` of every read
       modulo the wrap) and update_wrap (book reads across each wrap),
       passed at 04b7d6f
   * - W5
     - NO_CHANGE would count sweeps and break OPERATIONS = DELTAS +
       NO_CHANGE, and whether the cleared counters count zero values was
       not said.
     - low
     - Sweeps count in no sum, and the cleared counters count non-zero
       values only.
     - every case reads the new counters at its end and checks the sums,
       and update_wrap checks ``SWEEPS`` and ``AGE_SWEEP`` exactly, passed
       at 04b7d6f
   * - W6
     - The era number was called ``E``, the arbiter's expected number.
     - low
     - The era number is ``R``.
     - None needed.
   * - W7
     - The Derivations, the cache unit note, the README, row R6 and the
       test case list still described a clock that stops.
     - low
     - All restated for the wrap.
     - None needed.
   * - W8
     - The void pass waited for a waiting refill and the refill for the
       pass, so a refill in flight when a long stall began would hang the
       partition.
     - high
     - A refill that waits during the void pass is loaded at once with
       ``updated`` zero. Its record waited through the stall, so its value
       is at least 2^17 units old.
     - ``tb_cache_unit`` void_pass (W's refill held until the pass is a
       hundred ways in, then loaded with its value cleared), passed at
       04b7d6f
   * - W9
     - A refill waiting at the cache kept a note that nothing expired.
       Held through nine advances of the era, note 0 was current again and
       a delta carried age 30,000 where 65,535 was due.
     - medium
     - The notes of the refill being copied or assembled and of the refill
       offered to the cache expire at each advance, and a note copied in or
       after an advance is expired as it is copied.
     - update_wrap (an SRAM read whose note expires while it waits) and
       ``tb_spill_era``, passed at 04b7d6f
   * - W10
     - The void pass dropped the sweep of a pending way, so the held slot's
       own stamp in a way still pending for replays survived the pass and
       the next replay showed age 44.
     - medium
     - The void pass clears every way, valid, pending or not.
     - ``tb_cache_unit`` void_pass (a pending way swept in the pass),
       passed at 04b7d6f
   * - W11
     - With the victim buffer full while the SRAM domain is held in reset,
       a miss waits in its decision and no sweep is picked. No commit is
       held, so no void pass follows, and after ``M`` units a hit shows age
       60.
     - high
     - A miss that waits for the miss request register gives way to a due
       sweep after 16 cycles, as it does to a ready replay.
     - Not covered by a directed test. update_wrap holds the SRAM domain
       in reset across a whole turn and checks ``SWEEPS`` after every
       jump, but does not show that a miss waited in its decision
       meanwhile.
   * - W12
     - A lookup answer that arrives just after an advance put a note of the
       era before last into the read list, against the rule that a note
       outside the map holds ``R``, ``R - 1`` or 3.
     - low
     - A note not current when it enters the read list is stored as 3.
     - ``tb_spill_era`` (lookups right after an advance), passed at
       04b7d6f
   * - W13
     - The bound's small wait left out commits held for less than 2^17
       units, up to 33 x 131,071 units behind the slot in progress and the
       parked operations.
     - low
     - The Derivations carry the term, 407,044,063 units at most, a margin
       of 6.07 hours.
     - None needed.
   * - W14
     - The length of the held commit had no rule. Measured as ``D(U,
       slot_clock)`` it wraps, and a hold of ``M`` + 100 units would start
       no void pass.
     - low
     - The hold is counted in advances of ``U``, saturating at 2^17.
     - ``tb_cache_unit`` void_pass, passed at 04b7d6f
   * - W15
     - Found by the message model of the amended plan: a dirty victim that
       waits in the miss request register, while the victim buffer is full
       because the host holds the SRAM domain in reset, took its era note
       when the spill engine accepted it, so after a hold of hours its note
       was current for a value more than ``M`` units old.
     - high
     - The miss request carries the victim's note, the era of the slot that
       evicted it, which expires there at each advance of ``R``, and the
       victim buffer entry takes that note.
     - ``tb_cache_unit`` victim_note (a dirty victim held in the miss
       request across two advances of ``R``, its note current after the
       first and 3 after the second; a copy whose note does not expire
       fails) and ``make model``
   * - W16
     - Found by the message model: the era pass reads a map word in the
       write cycle of a write-back's set, writes back its own copy after
       the set, and the SRAM holds a record whose valid bit is clear, so the
       next refill of the series is empty and its update is lost.
     - high
     - A set counts as waiting until its write has landed, and the pass
       reads nothing meanwhile. The RTL followed this from its first
       commit.
     - ``make model`` (fault M18 restores the old rule and is caught) and
       ``tb_spill_era`` (write-backs into the word that the pass starts
       on), passed at 04b7d6f
   * - W17
     - Found by the pipeline model: the head keeps the mark that its last
       decision stalled until it is decided again, so two sweeps that fall
       due close together after a held commit both go ahead of a head whose
       stall has ended.
     - low
     - None. The stream waits a few cycles more and no
       bound of the age is at risk. The specification states a wait of two
       sweeps at most, and the models check the rule that would clear the
       mark at a sweep (decision 24 of the protocol models document).
     - ``make model`` (fault P22 restores the RTL's rule and fails the
       check of one sweep)
   * - C1
     - The spill engine, reset only by the core, used ``sram_down`` as
       data, the output of a ``reset_sync`` set asynchronously by the SRAM
       reset. Rising between core edges, it could reach ``down_seen`` before
       an edge and ``generation``, ``read_issue``, ``vb_sent`` and
       ``credits`` after it, so an SRAM reset alone skipped the reissue:
       reads and write-backs were lost and the directory stalled, or a
       later read's data filled a lost read's entry.
     - high
     - ``sram_down`` is asserted on a core edge (``reset_sync``
       ``SYNC_ASSERT``), and the core-side halves of the SRAM FIFOs take
       the reset as a synchronous clear.
     - ``scripts/check_reset_use.py`` in ``make synth`` (148 findings on
       the RTL of 41f4a22, none since), ``tests/test_check_reset_use.py``
       (sram_down), ``tb_spill_sram`` edge checks and the resets case
   * - C2
     - A receive reset alone cleared ``line_assembly`` through
       ``core_clear``, set asynchronously, while the arbiter, not reset by
       it, read its registers: ``msg_valid`` could be set over a record that
       mixed two messages, which was forwarded with the other line's clean
       copy counted as a duplicate.
     - high
     - ``rx_in_reset`` is asserted on a core edge, ``core_clear`` is the
       core reset or ``rx_in_reset``, and the line FIFO's core side clears
       synchronously.
     - ``scripts/check_reset_use.py`` in ``make synth``,
       ``tests/test_check_reset_use.py`` (line_clear), ``tb_rx_line`` edge
       checks and the resets case
   * - C3
     - The delta queue's freed pointer moved by a whole frame, up to 64
       entries, and crossed as a Gray code, so the core side could sample a
       mix of old and new bits and show more than 256 queued deltas in
       ``STATUS`` and ``QUEUE_HIGH_WATER``.
     - medium
     - The crossing pointer follows ``freed_ptr`` one entry per transmit
       cycle, so each step changes one bit; a frame's entries are freed
       within 64 cycles of its end (Delta queue in doc/derivations.rst).
     - ``tb_freed_pointer`` with ``tb/models/gray_sync_skew.v``, each bit
       delayed by up to 8 ns (fails on the RTL of 41f4a22, 3 seeds), and
       ``tb_tx_port``
   * - T1
     - The known miss of dirty_overrun was matched by the case's name
       alone, so a wrong delta, a lost record or a time-out of the case
       counted as the known miss and CI passed.
     - medium
     - ``tests/known_misses.txt`` lists the two limits that are waived, and
       ``scripts/case_summary.py`` accepts the case only when its failures
       are exactly those.
     - ``tests/test_case_summary.py`` (a delta mismatch and a time-out of
       dirty_overrun fail the summary)
