Cache unit
==========

``cache_unit`` holds the directory, the 8 miss entries with their park
queues, the level cache and the book update of one partition. It handles one
record operation at a time. A slot reads the whole record, applies the
operation and writes the record back before the next slot reads, so two
updates of one series in a row need no forwarding. A new slot is decided at
most every 6 core cycles, and the lookup of the next slot runs while the
level cache finishes the current one. The ports are those of the
microarchitecture, with ``clk`` (``clk_core``) and ``rst`` (``core_rst``).

=============== ============================================================
Module          Contents
=============== ============================================================
cache_unit      operation head, slot sequencer, miss entries, park queues,
                miss request, book buffer, update clock and era, age sweep,
                void pass, refill check, counters, register slave
directory       set RAM with tag, valid, pending and dirty per way and the
                LRU bits, lookup and victim choice, lookup of a named way,
                clear after reset
cache_level     two record banks, record as read, write-back, age, clear of
                an old ``updated``, crossed and locked flags, delta output
cache_bank      one bank of 512 records
book_update     compare, decode and shift of the book rules
=============== ============================================================

Level cache
-----------

The 1,024 records are held in two banks. Each bank is 512 records of 576
bits, inferred as sixteen 512x36 block RAMs in pseudo dual port mode, so
word ``w`` of a record lives in block RAM ``w`` of its bank and one read
returns the whole record. The line index is ``{set[7:0], way[1:0]}``. Line
bit 0 (way bit 0) picks the bank and bits 9:1 (``{set, way[1]}``) address it,
so every set has two ways in each bank. Both banks are read in every cycle
and the bank output is chosen as the record is captured. A read in the cycle
of a write to the same line is never used.

The record as read is loaded from the bank output into a register of its
own, which feeds the book update, the miss request and the book buffer. A
second register holds the data to write. It is loaded by a landing refill or
by an operation that changed the record and is written in the next cycle. An
operation that changes nothing is not written back. Every operation that
builds a delta changes the record, because it stores the slot's ``U`` in
``updated``.

Slot pipeline
-------------

The table follows slot ``n``, decided in cycle D. The front end decides the
slots and the level cache runs them. While the level cache works on slot
``n``, the front end picks and looks up slot ``n + 1``, and its decision
waits until the level cache is idle again.

===== =========================================== ================================
Cycle Front end (slot n + 1)                      Level cache (slot n)
===== =========================================== ================================
D     decision of slot n: park, stall, hit, miss  bank read address sampled
      or replay, entry and park queue updates
D+1   settle: the registered replay choice        record as read and the slot's
      catches up with the decision                ``U`` loaded, directory write
                                                  of slot n
D+2   pick: replay ready, else the head operation price, quantity and epoch
                                                  compares registered, ``U`` less
                                                  ``updated`` registered
D+3   lookup: directory read address, compare     decode: level selects, valid
      with the refill series of all 8 entries     bits, delta fields, changed,
                                                  saturated age
D+4   read: directory output registered, entry    commit: write-back data with
      matches reduced                             ``updated``, delta with its
                                                  age, miss request, book buffer
D+5   compare: tag compare and LRU victim         write-back, crossed and locked
      registered                                  flags registered, delta offered
D+6   decision of slot n + 1
===== =========================================== ================================

A slot is 6 cycles from decision to decision, and the hit latency from the
operation being taken to its delta being taken is 11 cycles, the flag cycle
included. A decision
waits while the level cache is busy, while its write-back is pending and
while a refill waits, and a miss waits while the miss request register is
full. The commit waits while the delta output register is
full, from the commit of the previous delta until the builder takes it, so
a busy builder holds the slot in its commit cycle. The split of the
book update into a compare cycle and a decode cycle, the registered directory
output and the registered replay choice are all there for timing, and each
fits inside the 6 cycles that the level cache needs anyway.

Directory and miss entries
--------------------------

The directory has 256 sets. Each set word holds, for each of its 4 ways,
the valid, pending and dirty bits and the 8-bit tag (series bits 15:8), and
6 pairwise LRU bits. Bit ``ij`` of the LRU (ways ``i < j``) is set when way
``i`` is the more recent. The set word is written in the cycle after the
decision that changes it, which is still two cycles ahead of the next
lookup.

At the decision, the head operation is handled as follows, in this order.

1. When its series matches the refill series of a live entry, it parks at the
   tail of that entry's queue, or stalls when the queue holds 4 operations.
2. When a valid way that is not pending has its tag, it hits. The way becomes
   the most recent of the set and, unless the operation is a book read, it is
   marked dirty.
3. Otherwise it misses. It stalls when no entry is free or when all 4 ways
   of the set are pending. While the miss request register is still full it
   waits in its decision with its lookup kept, for up to 16 cycles, the time
   the spill engine takes to stage a dirty victim, and then gives way to a
   replay that is ready or a sweep that is due. Otherwise it takes the
   least recent way that is not pending, marks it
   pending, invalid and clean with the new tag, makes it the most recent,
   allocates the lowest free entry and parks as its first operation. The
   victim record is read in the same slot and leaves in the miss request at
   the commit, with ``miss_victim_dirty`` set when the victim way was valid
   and dirty.

A stalled operation stays at the head and does not hold the port. The front
end picks it again in the next slot, after any refill or replay that is
waiting. After reset
the LRU bits are zero, which orders the ways 0 to 3 from least recent, so
the first 4 misses of a set always take its 4 invalid ways.

A refill is taken one cycle after ``fill_valid`` is seen, while the level
cache is idle. Its record is written into the entry's way with the tag field
S[7:0] set from the entry's series, and the entry is marked filled. A filled
entry replays its parked operations in arrival order, one per slot, ahead of
the head operation. A replay goes to the entry's way without a tag compare,
marks the way dirty unless it is a book read and leaves the LRU alone. At
the decision of the last replay the entry is freed and the way becomes
valid and not pending. Operations of the series that arrive while the
entry is live, including during its replays, park behind it.

The slot priority is refill, then replay, then a due sweep, then the head
operation, as the front end picks each slot (Age sweep below). A head
operation that has reached its decision
and can proceed goes ahead of a replay that became ready during its lookup,
and the replay takes the next slot. Giving way at that point would throw the
lookup away, and a run of misses would lose a slot on most refills.

Book update
-----------

``book_update`` computes the rules of the specification's Book update
section. The compare cycle registers, for the operation's side, which valid
levels are better than the price and which hold the price, which quantities
are equal at the operation's quantity, and whether ``snap_epoch`` equals the
operation's epoch. Bids compare with ``>`` and asks with ``<`` on their own
carry chains. The operation reaches the update in two copies, both loaded in
the capture cycle. ``update_op`` serves the bid words (0 to 7), the spare
field, the decode and the delta, and ``ask_price`` and ``ask_qty`` serve the
compares and new values of the ask words (8 to 15). The words of a record
lie side by side over many columns, and each copy is placed beside its own
half. Both copies carry ``keep``, because synthesis would otherwise merge
the ask copy into ``update_op``. The decode cycle registers a one-hot select per level (keep,
new, from the level above, from the level below, none) and the new valid
bits, spare bits and delta fields. The commit builds the new record from
these selects. The spare nibbles (bits 35:32) stay with their word and only
bits 31:0 move.

Levels that are not valid are written as zero, both after a delete and
after a clear or a snapshot start, so a record that only ever passed through
the cache has zero price and quantity words above its valid levels. The
``changed`` result is set when the record differs from the one read, and
``has_delta`` when the specification sends a delta. Every operation that
sets ``has_delta`` also sets ``changed``, so a snapshot start on a record
that is already open under the same epoch, empty and not fresh is written
back with its new ``updated``, although its levels and spare bits stay.

Age and flags
-------------

Each partition keeps the update clock ``U`` in ``cache_unit``. Bit 12 of the
binary time base (``time_bit12``) passes a two-flop ``sync_bit`` and a
register that holds its previous value, and ``U`` counts one at every
difference between the two. After 2^30 - 1 it goes on at 1. The core reset
sets ``U`` to 1 and does not reset the synchronizer or the change register,
so the end of a reset never counts as a change. ``era_bits_seen`` follows
``U[29:27]``, and in the cycle after the two differ the era ``R``
(``era``) advances from 0 to 1, 2 and back to 0. ``era`` leaves the unit for
the era notes of the spill engine.

A slot takes ``U`` once, in the cycle that loads the record as read
(``slot_clock``), and uses that value for the age, for ``updated`` and for
``BOOK_CLOCK``. The age and flags are kept apart from the compare and decode
of ``book_update``, and each new result is registered before it meets the
existing logic.

============ ==================================================================
Cycle        Work
============ ==================================================================
D+2          ``slot_clock`` less ``updated`` as read, 30 bits with its
             borrow, and whether ``updated`` is zero, registered
D+3          age registered: 65,535 when ``updated`` is zero or the
             difference is 2^16 or more, else the low 16 bits of the
             difference less the borrow, and for a sweep whether it clears
             ``updated`` (``sweep_clear``)
D+4          delta loaded with its age, ``updated`` replaced in the
             write-back data by ``slot_clock`` when the slot builds a delta
             and by zero when a sweep clears it
D+5          flags compared from level 0 of the write-back register and
             loaded into the delta, which is then offered
============ ==================================================================

``D(u, t)`` takes one subtraction. A borrow of ``u - t`` means that ``U``
wrapped between the two values, and the distance is then one less, because
``U`` skips zero. The borrow is taken off the low 16 bits only, since a
difference of 2^16 or more saturates with or without it. The same registers
give ``D(u, t) >= 65,535`` for the sweep: a difference of 2^16 or more, or
65,535 without a borrow. D+2 holds one 30-bit carry chain as before, and
D+3 adds a 16-bit decrement beside the saturation terms.

The flags are compared from the write-back register, which holds the record
after the operation in the cycle after the commit. ``book_update`` leaves
the flag and age fields of its delta at zero, and ``cache_level`` fills them.
The delta output register counts as full from the commit, so ``commit`` keeps
the form it had and the next delta cannot overwrite one that waits for its
flags.

Age sweep
---------

The sweep cursor ``sweep_cursor`` (``C``) names a way of the level cache as
``{set, way}``. ``sweep_due`` registers ``C != U[26:17]`` in every cycle.
It lags ``C`` by a cycle, which the slot sequencer never sees, because the
next pick comes at least six cycles after the one that advanced ``C``.

At the pick the front end takes a ready replay first, then a due sweep, then
the head operation. A due sweep is passed over for the head when the
previous slot was a sweep (``swept_last``) and the head holds an operation
that did not stall at its last decision (``head_stalled`` clear). A sweep
does not pass through the head register. Its operation is built at the
pick, of kind ``sweep`` (7) with ``C[9:2]`` in series bits 7:0 and
``C[1:0]`` in the level field, and ``C`` advances as it is taken. The pick
sets one of ``slot_replay``, ``slot_sweep`` and ``slot_head``.

The directory reads the set as for any slot. With ``forced`` set
(``slot_sweep``) it loads the way of the level field into ``read_way`` and
loads ``hit`` with whether that way is valid and not pending. Both are the
registers that every lookup loads, so the read address of the 32 record
block RAMs gains no logic after them. The sweep's ``refill_match`` and
``free_any`` are masked, and with these masks the head's terms of the
decision serve the sweep as they stand. A sweep never parks, never misses
and proceeds exactly when ``hit`` is set. ``proceed`` is written out on
those terms and keeps the nine inputs of the head's decision, and a
simulation assertion compares it with the decision table in every cycle. A
sweep is not a head operation, so it never waits for the miss request
register and takes nothing from the head. Its decision kind ``DO_SWEEP``
makes no directory write, so the way keeps its dirty bit and its place in
the LRU order. A sweep whose way is invalid or pending ends its decision
without starting the level cache.

A miss that waits in its decision for the miss request register gives way
to a due sweep after 16 cycles, as it does to a ready replay. It sets
``head_stalled``, so the sweep then goes ahead of the head even after
another sweep.

``book_update`` has no rule for kind 7 and keeps the record. The decode
cycle of the level cache sets ``sweep_clear`` when ``updated`` is not zero
and ``D(u, t)`` is 65,535 or more, and the commit then writes the record
back with ``updated`` zero, in the write cycle that a changed record uses.
A sweep builds no delta. ``SWEEPS`` counts sweeps at their decision and
``SWEEP_CLEARED`` the non-zero values that they clear. The counters of
hits, deltas, operations without a change, level mismatches and book reads
take hits and replays only.

Void pass
---------

``held_units`` counts the advances of ``U`` while the level cache holds a
slot in its commit (``held``, which is ``at_commit`` without ``commit``),
up to 2^17, and is cleared by every commit. A commit with the count at 2^17
sets ``void_restart`` for one cycle, which returns the slot sequencer to
its settle stage and drops the slot in flight. That slot is picked again
after the pass. The held record is written back in the cycle of
``void_restart``, so no decision can fall in it, and a simulation assertion
checks this. ``void_pass`` is set at the end of that cycle and
``void_way`` starts at 0.

While ``void_pass`` is set, the front end takes only sweeps of
``void_way``, ways 0 to 1,023 in turn, and no replay or head operation. The
directory input ``forced_any`` makes every forced lookup hit, so each way
is swept whatever its state. The level cache samples ``start_void`` with the
operation and then writes the record back with ``updated`` zero, whether or
not it was zero, so that the write never depends on a line that was never
written. Refills are taken as usual and each is loaded with ``updated``
zero (Refill check). The decision of the last sweep clears ``void_pass``
and loads ``C`` with ``U[26:17]``. ``AGE_SWEEP`` bit 20 shows the pass.

Refill check
------------

``fill_clear`` is registered in every cycle from the refill on offer. It is
set when the record's ``updated`` is not zero and the refill's era note is
not current (``fill_current`` low), or ``D(U, updated)`` is 65,535 or more,
or a void pass runs. The spill engine holds ``fill_record`` and
``fill_current`` from the first cycle of ``fill_valid``, and ``fill_ready``
rises at least a cycle later, so the register always judges the refill that
is taken, with ``U`` and the note of the cycle before the load. The check
uses one 30-bit subtraction with its borrow, as the age does. At the load
the 30 bits of ``updated`` are cleared in ``fill_tagged`` on the way to the
write-back register. ``REFILL_CLEARED`` counts the non-zero values that
were cleared, those loaded during a void pass included.

Book reads
----------

A ``book_req`` is taken whenever the unit is out of reset and no book read
is in flight, including during the directory clear, and ``book_busy`` rises
in the next cycle. The read becomes an operation of kind read, placed after
every operation already taken and after the operation offered on
``op_valid`` in the cycle of the request, if there is one. Its epoch is the
``epoch`` input, which is the arbiter's epoch, in the cycle in which the read
enters the head. That cycle can come after the request while the head holds
an operation. A gap confirmed after the last operation from the decoder
therefore makes the read stale, although no operation yet carries the new
epoch. It parks and misses like any other operation. At its commit the
record as read, its stale state and the slot's ``U`` go to ``book_record``,
``book_stale`` and ``book_clock``, with a ``book_done`` strobe in the next
cycle.

Reset
-----

``rst`` clears the head, the entries, the miss request, the delta output and
the counters, sets ``U`` to 1, the era, ``era_bits_seen`` and the sweep
cursor to 0, and abandons a void pass. The directory is then cleared for
512 cycles (each set is
written twice, to match the valid map clear), and ``op_ready`` and
``fill_ready`` stay low until the clear has ended. The first operation is
taken in the cycle after the clear, 513 cycles after ``rst`` falls. The
record banks are not cleared, because no way is valid.

Tables and memories
-------------------

=================== ================== ============================== ========
Table               Size               Storage                        EBR
=================== ================== ============================== ========
record banks        2 x 512 x 576      DP16KD 512x36, word ``w`` in   32
                                       block ``w`` of its bank
directory           256 x 50           2 DP16KD, output registered    2
                                       in the fabric
park queues         32 x 166           distributed RAM (84 RAMW)      0
                    (8 entries x 4)
miss entries        8 x 25             flip-flops                     0
record as read      576                flip-flops                     0
write-back data     576                flip-flops                     0
miss request        613                flip-flops                     0
book buffer         607                flip-flops                     0
=================== ================== ============================== ========

The record banks and the directory read their words in one of two possible
orders of the 36-bit halves, which the transmit and host design notes
describe under Block RAM read order. In the other order the directory misses
on nearly every lookup.

Registers
---------

The register slave decodes the directory and cache block (partition offset
0x100). Reads are registered, writes are ignored and unlisted offsets read
as zero.

====== ================ ====================================================
Offset Name             Counts or holds
====== ================ ====================================================
0x00   STATUS           bits 7:0 live miss entries, one bit per entry, bit 8
                        directory clear in progress
0x01   UPDATE_CLOCK     ``U`` in bits 29:0
0x02   AGE_SWEEP        sweep cursor in bits 9:0, era in bits 17:16, bit 20
                        void pass in progress
0x08   HITS             head operations, book reads included, that hit a way
                        that is not pending
0x09   MISSES           entries allocated
0x0A   PARKED           operations parked, each missing operation included
0x0B   REPLAYED         replays decided
0x0C   STALL_CYCLES     cycles from a stall decision, or from a miss
                        waiting for the miss request register, until the
                        head operation is taken
0x0D   DELTAS           deltas built
0x0E   NO_CHANGE        operations other than book reads and sweeps that
                        built no delta
0x0F   LEVEL_MISMATCH   insert, change and delete deltas at a level other
                        than the operation's level field
0x10   DIRTY_EVICTIONS  miss requests with a dirty victim
0x11   CLEAN_EVICTIONS  misses whose victim way was valid and clean
0x12   BOOK_READS       book reads copied to the book buffer
0x13   SWEEPS           sweeps decided, those of a void pass included
0x14   SWEEP_CLEARED    non-zero values of ``updated`` cleared by a sweep
0x15   REFILL_CLEARED   non-zero values of ``updated`` cleared by the
                        refill check, refills of a void pass included
====== ================ ====================================================

Timing and size
---------------

The unit is timed out of context at 117 MHz, the core clock plus a third.
The flow is ``scripts/ooc.sh`` (yosys ``synth_ecp5 -nowidelut``, then
nextpnr-ecp5 with the static placer). On this design the static placer does
not converge. The run was stopped at 60 minutes with its block RAM overlap
still at 47 %, and the level cache alone stood at 50 % after 45 minutes.
The figures below come from the same netlist and nextpnr options with
``--placer heap``, on the default seed and seeds 2 to 4.

============ ========== ======================================================
Seed         Fmax (MHz) Critical path
============ ========== ======================================================
default      130.9      ``slot_entry`` through the read way to the bank address
                        inputs, 7.64 ns
2            136.9      the same
3            128.4      the same
4            124.8      the same, 8.01 ns
============ ========== ======================================================

Closure took the changes below, each found on the critical path of the run
before it. Figures are for the default seed, with seeds 2 to 4 where they
were run.

=============================================== ==================== ====================
Change                                          Before (MHz)         After (MHz)
=============================================== ==================== ====================
level cache alone, compare and decode split     120.9                136.6
into two registered cycles
whole unit, replay choice registered            96.7                 95.6
directory write a cycle after the decision,     95.6                 96.1
bank read enabled in every cycle
refill taken a cycle after it is seen, commit   96.1                 104.7
independent of ``delta_ready``
directory output registered before the compare  104.7                125.4 (118.8, 123.0,
                                                                     115.9)
record as read in a register of its own         125.4 (118.8, 123.0, 123.1 (121.0, 120.6,
                                                115.9)               118.1)
level cache idle registered, entry updates by   123.1 (121.0, 120.6, 130.9 (136.9, 128.4,
one-hot selects                                 118.1)               124.8)
read way chosen from registers, the book        130.9 (136.9, 128.4, seeds 1 to 3: 152.8,
update's own copy of the operation              124.8)               147.8, 155.4
a miss waits in its decision, a head goes       seeds 1 to 3: 152.8, seeds 1 to 3: 147.5,
ahead of a ready replay, the decision stage in  147.8, 155.4         152.0, 155.3
a flip-flop of its own
the ask words on a copy of the operation's      seeds 1 to 3: 145.2, seeds 1 to 3: 156.0,
price and quantity of their own                 154.1, 151.4         148.6, 148.9
=============================================== ==================== ====================

The two rows before the last were run with ``SEED=n scripts/ooc.sh`` on seeds 1 to 3,
at commit 32dc9bf, whose unit RTL is that of the release, and at commit
34a2ea5. The waiting miss first took ``miss_valid`` through the stage decode
into the entry updates (137.7 MHz on seed 2), and decoding the stage into a
flip-flop of its own brought the figures back. The worst paths at 34a2ea5
run from the record register into the book update (6.78 ns), from
``match_any`` into the entry ways (6.58 ns) and from a bank's output into
the record register (6.44 ns). The unit then has 5,519 ``TRELLIS_COMB``
cells and 4,104 flip-flops, against 5,536 and 4,098 at the release.

The last row compares commit 2820db1, whose directory differs from that of
34a2ea5, with commit 4c7063a, which adds the ask copy (``SEED=n
scripts/ooc.sh cache_unit OUT "clk=117"`` with the five files of the unit). At 2820db1 the worst
paths of seeds 1 and 2 started at ``update_op`` (its side bit to ``qty_eq``,
6.89 ns, and a price bit to ``at``, 6.49 ns), and that of seed 3 at a bank
output. At 4c7063a none starts at an operation copy. They run from a bank
output into the record register (6.41 ns, seed 1) and from the record
register into ``qty_eq`` and ``at`` (6.73 and 6.72 ns). Out of context the
words are not spread as in the floorplan, so the figures show where the
worst path lies more than what the copy gains in the full image. The unit
has 5,553 ``TRELLIS_COMB`` cells and 4,168 flip-flops at 4c7063a, against
5,537 and 4,104 at 2820db1.

The age, the flags and ``U`` were timed with the same flow on seeds 1 to 3,
at commit ad248e8 before the change and at commit b833568 after it. The
unit RTL at ad248e8 differs from that of 34a2ea5 only in the directory,
which accounts for the small change of the figures before.

==== ============= ============ ===============================================
Seed Before (MHz)  After (MHz)  Worst path after
==== ============= ============ ===============================================
1    145.2         154.3        a bank output to the record register, 6.48 ns
2    154.1         154.9        a bank output to the record register, 6.45 ns
3    151.4         148.6        the record register to a quantity compare,
                                6.73 ns
==== ============= ============ ===============================================

No worst path of the three runs passes through the new registers. The unit
grows from 5,537 to 5,759 ``TRELLIS_COMB`` cells (4.0 %), from 4,104 to
4,264 flip-flops (3.9 %) and keeps 34 DP16KD, as nextpnr packs it out of
context.

================ ======= =====================================================
Resource         Used    Of which (synthesized by module)
================ ======= =====================================================
LUT4             4,309   book_update 2,052, cache_unit 1,269, cache_level
                         1,173, directory 187 (4,681 before flattening)
CCU2C            309     book_update 128, counters 176, directory 5
TRELLIS_DPR16X4  84      park queues
TRELLIS_FF       3,946
DP16KD           34      record banks 32, directory 2
TRELLIS_COMB     5,513   as counted by nextpnr
================ ======= =====================================================

The age sweep, the void pass, the refill check and the wrap of ``U`` were
timed with the same flow on seeds 1 to 3 at commit b6fa2de, against the
release figures of commit 558a4f5.

==== ============= ============ ===============================================
Seed Before (MHz)  After (MHz)  Worst path after
==== ============= ============ ===============================================
1    151.5         146.7        the record register to a quantity compare,
                                6.82 ns
2    148.5         151.5        a bank output to the record register, 6.60 ns
3    149.6         147.8        ``entry_filled`` through the replay choice to
                                a register of the pick, 6.77 ns
==== ============= ============ ===============================================

The worst path of each run is one that the unit had before the change. The
unit grows to 6,172 ``TRELLIS_COMB`` cells (7.2 % over the release) and 4,544
flip-flops (6.6 %) and keeps 34 DP16KD.

Verification
------------

``tb/unit/cache/run.sh`` lints the RTL, builds both testbenches under Icarus
and Verilator and runs the same list of runs under each. It prints one line
per run and ends with the counts, and it exits non-zero on any failure.

``tb_level`` drives ``cache_level`` directly with random operations on 24
lines in both banks, refills between them and a random ``delta_ready``. It
checks each record as read, every delta and the ``changed``, ``stale`` and
level mismatch results against a behavioural model of the book rules written
in the testbench, which edits decoded level arrays one step at a time. The
model also gives the flags of every delta from level 0 after the operation,
its age and the ``updated`` written back, with the distance ``D`` taken
across the wrap of ``U``, and the effect of a sweep operation, which clears
``updated`` once it is 65,535 units old, or whatever its age with
``start_void`` set, and builds no delta. ``U`` advances by one at random
cycles, so also inside slots, and now and then jumps by 40,000 to 80,000,
going on at 1 after 2^30 - 1. Refills carry an ``updated`` of zero or up to
70,000 units back, across the wrap too. One operation in 17 is a sweep, and
one sweep in eight a void one. The run ends with every line stamped 60 units
below the wrap and 300 operations across it. The testbench checks that the
slot's ``U`` lies between its values at the start and at the commit, and
fails unless some deltas carry the largest age, some are crossed or locked,
``U`` has jumped, some ages span the wrap and some sweeps clear a value and
some keep one.

Apart from the exact compare, the ages of each line since its last age of
65,535 or refill must add up to the distance of their slots, which is
bounded by ``U`` at the start and at the commit of the first and the last
slot. This check does not use ``slot_clock``, so it holds a design to one
value of ``U`` per slot for both the age and ``updated`` however it reports
the slot. The testbench counts the advances of ``U`` at each edge of a slot
and while a commit is held by a full delta output register, and fails
unless ``U`` advanced at every edge up to the earliest commit, and, with
``delta_ready`` below 50 %, in a held commit. Directed operations with
``U`` set by hand give two snapshot starts of one epoch a unit apart with
an insert after them, a delete of level 0 that leaves the book locked on
each side, snapshots that complete crossed and locked, sweeps 65,534,
65,535 and 65,536 units after a delta, below the wrap and across it, a void
sweep of a value one unit old and a sweep of a zero value. Every insert,
change, delete and snapshot complete must be seen both crossed and locked.
``ready`` sets ``delta_ready`` in percent (default 75). The ``changed``
result of a sweep is not compared, because the dirty bit that it would set
is checked in ``tb_cache_unit``.

``tb_cache_unit`` keeps its own count of ``U`` from the changes of the
time base bit that it drives: 1 at the end of a core reset and one more per
change, seen at most three edges after it, where a change in the last
cycles of the reset may count or not, plus the jumps that it makes by
hand. The count runs on without the wrap, and the unit's ``U`` must equal
it modulo 2^30 - 1 at every edge out of reset. The same bounds, not the
unit's own ``U``, serve every age, ``BOOK_CLOCK`` and ``UPDATE_CLOCK``
check below. At the end ``SWEEPS`` must equal the steps of ``U[26:17]``
along the count, and ``AGE_SWEEP`` and the ``era`` port the cursor and the
advances of ``U[29:27]`` modulo 3, with what the directed cases add by
setting the cursor, and ``SWEEP_CLEARED`` and ``REFILL_CLEARED`` must be
zero unless a directed case expects more.

By default the bit is held, so ``U`` stays at 1 and every age, ``updated``
and ``BOOK_CLOCK`` is predicted exactly: 65,535 for the first delta of a
series after a reset and 0 for every later one. With ``tick`` set, the bit
toggles every ``tick`` cycles, and with ``time_step`` it is bit 12 of a
32-bit time base that starts at ``time_start`` and advances ``time_step``
ticks a cycle. A slot's ``U`` is then known only to lie between the
operation being taken and its delta being taken, so ``updated`` is left out
of every record compare and the age of each delta is checked against the
bounds that these times give with the previous delta of its series. The
first delta of a series after a reset must carry 65,535. ``BOOK_CLOCK``
must lie within ``U`` at the copy, and the copy's ``updated`` must be zero
when its series has built no delta since the reset, and otherwise lie
between ``U`` when the last delta-building operation ahead of the read was
taken and ``U`` at the copy, or be zero once that span reaches 65,535.
``clock_start`` sets ``U``, the sweep cursor and the era bits after the
reset, and a run that starts within 1,000 units of 2^30 - 1 fails unless
some ages span the wrap. ``time_bit`` holds the bit high from the start and
across every reset, where ``U`` must stay at 1. A ``time_step`` run fails
unless the time base wrapped, and ``UPDATE_CLOCK`` at the end must match
the units that the 32-bit count crossed since the release, within one.

``tb_cache_unit`` drives ``cache_unit`` with a behavioural spill engine. The
spill model takes miss requests with a random ``miss_ready``, keeps dirty
victims in a victim buffer that writes back to a backing store after a random
time, and lands refills after a random latency from the youngest victim
buffer copy, else the backing store, else an all-zero record. The testbench
checks every delta per series in order, every book read (record and stale
state) and, at each dirty victim, that the record is one of the versions of
its series no older than the last delta seen. It fails a second miss entry
for one series, a victim whose refill is still outstanding, any ready port in
reset or during the clear, any valid port after the first reset edge, and
an operation not taken in the first cycle after the clear. At the end it
reads every series back through the book port and compares the counters
with its own counts.

The flags are compared from the write-back register in the cycle after the
commit, and a refill loads the same register, so ``tb_cache_unit`` fails a
refill loaded in a commit that writes back or builds a delta. ``tb_level``
makes its own refills between slots and fails instead when the level shows
idle in such a commit, because the cache unit admits a refill on idle. Both
report the refills loaded and those that land in the flag cycle, which the
flags do not read. At commit e69287c the 56 runs of ``run.sh`` loaded 39,530
refills, none in a commit and none in a flag cycle. A copy whose level shows
idle in the commit cycle passes ``tb_cache_unit`` seed 2 with 195 refills in
the flag cycle and fails ``tb_level``.

Every run reports how many cycles a miss waited in its decision for the
miss request register, how many of those waits ended by giving way to a
replay, and how many head operations were decided ahead of a ready replay.
The run with ``miss_ready`` at 10 % fails unless all three occur. At commit
bfb6c71 it gave 3,914 wait cycles, 29 give-ways and 732 heads decided
ahead under Verilator, and 4,122, 50 and 708 under Icarus. The check was
seen to fail with the give-way count held at zero.

The unit's ``epoch`` input stands for the arbiter's and runs ahead of the
operations still queued in the testbench. It changes at a falling clock
edge. With ``pause`` set, a random gap increments it and holds back the
stream for 20 to 300 cycles while book reads go on, and ``snap`` adds
whole snapshots, which leave their series fresh until the next gap. The
stale state of a book read is predicted from the ``epoch`` input at the edge
where the read enters the head, which the testbench takes from the unit's
``book_waiting`` flag. Each run reports how many reads were stale only
under that epoch and would have been fresh under the epoch of the last
operation taken.

================ ============================================================
Case             Sequence
================ ============================================================
evict_touch      a series is evicted dirty and touched at once, while its
                 write-back is held, in two sets (review D3, model M1, M3,
                 P5)
twice_evicted    a series evicted dirty twice before the first write-back,
                 the other ways kept clean with book reads (M2)
set_full         four misses fill every way of a set with refills held, a
                 fifth series of the set stalls the stream
park_full        six updates of a missing series, the fifth stalls and holds
                 the stream until the refill lands (M8, M9, P3)
fill_window      the next update of a series arrives 0 to 15 cycles after its
                 refill is released (M7, M10, P2)
back_to_back     hit latency, then 200 updates of one cached series, which
                 must be taken within 6 cycles each
snapshot         snapshot start parked over a gap, snapshots completed and
                 broken by an epoch change, stale book reads (P6), a read of
                 a fresh series after a gap with no operation behind it,
                 which must be stale
refill_age       with ``tick`` 40 and ``U`` started at 794,454,908, so that
                 ``updated`` has bits set in every spare nibble: a series
                 builds deltas 10 or more units apart while it is evicted
                 dirty to the victim buffer twice, written back and refilled
                 from the backing store, then misses with an update, a book
                 read and a second update parked on a refill held for 400
                 cycles. The parked deltas and the read must show a ``U``
                 no earlier than the release of the refill (review R8, R9)
random           10 runs of 2,000 to 3,000 operations with book reads:
                 default, mostly hits, heavy eviction with slow refills,
                 ``miss_ready`` at 10 %, ``delta_ready`` at 15 %, many book
                 reads, a reset in mid traffic, one set with slow
                 write-backs, and two with gaps that pause the stream and
                 whole snapshots, the second with a reset in mid traffic;
                 two more with ``tick`` at 40 and at 7 cycles, the second
                 with ``delta_ready`` at 15 % and a reset in mid traffic, one
                 with ``U`` started 30 units below its wrap, one with
                 the bit held high and a reset in mid traffic, and one with
                 the bit taken from a time base started 20 units below its
                 wrap
sweep_ways       in one set a dirty way with an old value, a dirty way with a
                 young one, a way pending on a refill that holds an old value
                 and an invalid way, in another a clean way with an old value
                 and a clean empty one, all swept by 152 sweep operations:
                 ``SWEEPS`` grows by 152 and ``SWEEP_CLEARED`` by the two old
                 values, the young value stays, the pending way's refill is
                 cleared by the refill check, the old dirty way is evicted
                 dirty with ``updated`` zero and the old clean one is dropped
                 clean, and book reads show every value
sweep_edge       three series swept 65,536, 65,535 and 65,534 units after
                 their deltas in one run of the cursor over their three sets,
                 then the same below and across the wrap of ``U``: the first
                 two cleared, the third kept, and their next deltas carry
                 65,535, 65,535 and 65,534
refill_check     refills from the backing store with values 65,534 and
                 65,535 units old and ``fill_current`` 1, a value 10 units
                 old and zero with ``fill_current`` 0, and the first two
                 again across the wrap: the 65,534 values kept, the others
                 cleared, ``REFILL_CLEARED`` exactly 3, and the next deltas
                 carrying the ages that the loaded values give
sweep_meet       four times, a jump leaves every value old and the ways of two
                 sets are swept while the series of one take twelve updates
                 back to back, then 1,500 random operations with book reads
                 and a jump of 2^17 to 2^19 units every 400 cycles: every age
                 within the bounds of the jumps, every ``updated`` read back
                 that of its last delta or zero once 65,535 units old, and
                 ``SWEEPS`` the steps of the jumps
void_pass        a commit held by a full delta output while ``U`` advances
                 2^17 times, then released: ``AGE_SWEEP`` bit 20 during the
                 pass, ``SWEEPS`` up by exactly 1,024, the cursor at
                 ``U[26:17]`` after it, every cached value cleared, and a
                 refill let go 100 sweeps into the pass, after its set was
                 swept, loaded with zero although its value is young
================ ============================================================

The directed cases of the sweep set the cursor, ``U`` and the era bits by
hierarchical assignment at a falling edge. A quiet jump moves all three
together, so that no sweep falls due, and setting the cursor back makes the
sweep of the ways from there on due.

fill_window also runs with ``tick`` at 7, and ``tb_level`` runs with
``delta_ready`` at 100 % and at 15 % besides its two default runs.

Each fault below was planted in a copy of the RTL, and ``run.sh`` failed on
it. The run named is the first that failed.

=============================================== ================================
Fault                                           First failing run
=============================================== ================================
no park behind a live entry                     park_full
a pending way may be the victim                 random, default
entry freed at its first replay                 park_full
ways never marked dirty                         evict_touch (and lint)
insert shifts one level too few                 tb_level
dirty victim sent as clean                      evict_touch
book read ahead of the operation on offer       random, default
park queue tail at first plus one               park_full
delta output overwritten while full             random, ``delta_ready`` at 15 %
directory clear of 256 cycles                   evict_touch
decision before the previous write              random, default
snapshot epoch compare always true              tb_level
LRU never updated                               evict_touch
wrong tag nibble on a refill                    evict_touch (and lint)
book read epoch of the last operation taken     snapshot (and lint)
book read epoch sampled at the request          random, mostly hits
delta offered at the commit, before its flags   tb_level
crossed compared as bid below ask               tb_level
age one unit short                              tb_level; random with ``tick``
age two units long                              random with ``tick``
snapshot start without a write-back             tb_level
age not forced at the limit of ``U``            tb_level
``U`` not stopped at its limit                  random with ``clock_start``
change register of bit 12 cleared by the reset  random with ``time_bit``
``updated`` written from ``U`` at the commit    tb_level
write skipped when only ``updated`` changes     tb_level (and lint)
flags compared from the record as read          tb_level
``U`` counting rising changes of bit 12 only    refill_age
refill with ``updated[17:14]`` cleared          refill_age
book copy with ``updated[17:14]`` cleared       refill_age
replays taking ``U`` of the last head decision  refill_age
refill admitted without waiting for level idle  random, default (refill check)
level idle in the cycle after its decision      tb_level (idle check)
=============================================== ================================

Eight faults from ``delta offered at the commit`` on were run with the
named testbench alone under Icarus (``tb_level`` seed 1, and
``tb_cache_unit`` seeds 13, 15 and 16 of ``run.sh``). The last seven were
run at commit d47c3b0 with ``RTL_DIR`` pointing at the copy and ``STOP=1``
under Icarus. The testbench before that commit passed the rising-change
count, the book copy and the replay fault, and caught the refill fault only
in the run near the limit of ``U``. The last two were run the same way at
commit e69287c, where the first fails at its first refill in a commit, before
any other check.

The faults of the age mechanism below were planted in copies of the RTL of
commit 04b7d6f, and each named run, under Icarus, failed on it.

=============================================== ================================
Fault                                           Failing run and first message
=============================================== ================================
distance across the wrap without its borrow     ``tb_level`` seed 1, delta
                                                differs from the model
a sweep that clears only from 65,536 units      ``tb_level`` seed 1, record as
                                                read differs
a sweep that clears values of any age           ``tb_level`` seed 1, record as
                                                read differs
a sweep that never clears a valid way           sweep_edge, ``updated`` of a
                                                book read
``U`` held at 2^30 - 1 instead of wrapping      random with ``clock_start``,
                                                ``U`` differs from the bit
refill check that ignores ``fill_current``      refill_check, ``updated`` of a
                                                book read
sweeps written to the directory (LRU and dirty) sweep_ways, A not evicted dirty
a refill in a void pass loaded with its value   void_pass, first delta without
                                                the largest age
=============================================== ================================

Two planted changes were not detected, and neither changes what the ports
see. With the separate write-back register a decision may start the level
cache in the cycle a refill is taken without harm, so dropping the refill's
priority at the decision changes only timing. Whether a head operation
goes ahead of a replay that became ready during its lookup changes only the
order of deltas of different series, which is free.

The spill-side counterexamples of the protocol models (M4, M5 and the
victim buffer limit M13) need the spill engine and are not covered here.
The same seed gives different random streams under Icarus and Verilator, so
the two simulators run different stimulus from one list.

Written for a ``U`` that stopped at 2^30 - 1, the testbenches passed 47 of
their 57 runs on the RTL of commit 4508b51: the four ``tb_level`` runs and
the ``tb_cache_unit`` run started 30 units below 2^30 - 1 failed under both
simulators when ``U`` wrapped. With the expectations of the wrap and the
directed cases of the sweep, the refill check and the void pass, ``run.sh``
passes all 67 of its entries at commit 04b7d6f, under Icarus and
Verilator, the lint included.

