Design review
=============

The plan was checked case by case before design work started. Each row
gives a concrete case that broke it, how much that mattered, the change
that the specification now carries, and the test or run that covers it.
Rows D1 to D11 came from working the plan's rates, buffers, crossings and
pins through. Rows S1 to S6 came from a second reading of the plan, rows M1
and M2 from the protocol models, rows P1 to P7 from the full-size
place-and-route runs and their review, rows I1 and I2 from a reading of
the interface against the RTL, and rows R1 to R10 from an independent
review of the local refill stage, the write-back pipeline and the miss that
waits in its decision, worked through the RTL of commit 2820db1 cycle by
cycle. A row of severity none is a likely hazard that held. A test
shows the result of ``make ci`` and ``make model`` at the commit named in
the README.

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
       longest run of 119 dirty misses.
     - dirty_run (passed: every delta of the run within 1,434 ns of the
       1,850 ns miss limit by the service measure, nothing lost),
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
       delta with the stale flag clear.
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
   * - R2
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
   * - R3
     - Two dirty copies of one series wait in the buffer while the ring has
       wrapped past entry 31.
     - none
     - The youngest is the highest match below the tail, else the highest
       match. The choice is registered before the encoder, and the entry is
       used only at the hand-over, a cycle after it has settled.
     - ``tb_spill_stress`` (passed; an engine that takes the highest match
       regardless of the tail fails all five runs), ``tb_cache_unit``
       twice_evicted
   * - R4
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
   * - R5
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
   * - R6
     - The last word of a write-back waits for the command of the previous
       one to be loaded (``cmd_wait`` in ``wb_step``).
     - none
     - With a 32-word write data FIFO this wait never binds. The previous
       record's words stay in the FIFO until its command is taken, so the
       next record cannot push its last word earlier. The term stays as a
       guard, and no test can show it.
     - ``tb_spill_stress`` (an engine without the term passes every run,
       as expected)
   * - R7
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
   * - R8
     - A replay and a head operation of the same series meet in one slot, or
       a waiting miss gives way to a replay of its own series.
     - none
     - A head operation whose series has a live entry parks at the tail of
       that entry's queue in either order, so it leaves after every replay
       of the entry. A waiting miss therefore never has a live entry of its
       series, and the second case cannot occur.
     - ``tb_cache_unit`` (per-series delta order in every run),
       ``make model``
   * - R9
     - Refill, write-back, high-water and reissue counts through SRAM resets
       that hold transfers of the old generation over the reset, and
       through core resets.
     - none
     - ``REFILL_SRAM``, ``REFILL_VICTIM`` and ``REFILL_EMPTY`` add up to the
       misses since the core reset, and ``WRITEBACKS``, ``VB_HIGH_WATER``
       and ``REISSUED`` count as specified.
     - ``tb_spill_stress`` (passed; a high water one below the count and
       write-backs counted at the command each fail)
   * - R10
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
