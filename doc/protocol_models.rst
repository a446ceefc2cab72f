Protocol models
===============

The miss, write-back, refill and replay protocol of one partition is checked
in two Murphi models before the RTL of ``cache_unit`` and ``spill_unit`` is
written. The message model (``murphi/miss_protocol.m``) treats the directory,
the miss entries, the spill engine and the SRAM as agents that exchange
messages in any order the channels allow. The pipeline model
(``murphi/update_pipeline.m``) steps the cache unit one core cycle at a time,
with its directory, LRU, miss entries and park queues, and reduces the spill
engine to what the cache port sees. Both are run with rumur, and each
configuration completes in well under five minutes on two threads.

The age sweep, the void pass, the era notes and the refill check of the
second release are part of both models behind constants that a
configuration sets (``ERAS`` in the message model, ``SWEEPS``, ``AGES`` and
``VOIDS`` in the pipeline model). With them clear, the message model
explores exactly the states of the first release.

Message model
-------------

Every agent below is a set of Murphi rules that fire in any order when their
guards hold. Channels are FIFOs, and a message that its receiver does not
expect in its present state stops the run with an error.

=================== ==========================================================
Agent or channel    State
=================== ==========================================================
operation source    one operation at the head of the partition's stream
directory           per way valid, pending, dirty, tag and the record value,
                    and the LRU way of the set
miss entries        live, filled, refill series, way and a park queue
miss request        one register from the cache to the spill engine, carrying
                    the entry, the refill series and a dirty victim's record
spill engine        victim buffer ring, list of outstanding SRAM requests in
                    issue order, generation bit, valid map
command FIFO        core to SRAM, refill reads and write-backs with their
                    generation
SRAM                one record per series, power-up contents that no
                    operation expects
completion FIFO     SRAM to core, read data and write-back completions
fill channel        one refill landing from the spill engine to the cache
=================== ==========================================================

An operation is parked when its series matches a live entry, applied to the
way when it hits, and otherwise allocates an entry and takes the LRU way that
is not pending. The victim's record leaves with the miss request in the same
step. The spill engine enters a dirty victim into the victim buffer and then
decides the refill source of that request: the youngest victim buffer entry of
the series, an empty record when the valid map bit is clear, or an SRAM read.
Write-backs are issued from the victim buffer in allocation order, set the
valid map bit when issued and free their entry when the completion arrives.
A landed refill is replayed one parked operation at a time, and the last
replay frees the entry and clears the way's pending bit.

An SRAM domain reset can occur once in a run at any point. It clears the
command FIFO, flips the generation and marks every outstanding request to be
sent again, oldest first, before any new request. The completion FIFO keeps
its contents across the reset, so completions of the old generation reach the
spill engine and must be dropped.

The case D3 of the design review is among the states explored. Series X is
dirty and least recent, Y misses and evicts it, and the next operation touches
X before the write-back. X must refill from the victim buffer and never from
the stale SRAM copy.

Each record holds a per-series update counter. An update adds one and a book
read leaves it unchanged. Every operation carries the counter value that its
series must have when it is applied, fixed at arrival, so the check at
application covers both data and per-series order.

Era notes and the refill check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``ERAS`` set, every copy of a record outside the level cache carries
an era note, dated at the eviction. A dirty victim takes the current era
in the miss request register (decision 23), and its victim buffer entry
takes that note when it is taken. The valid map holds a note beside each
valid bit, and the whole map is one word, so every set, lookup and step of
the era pass meets the others on it. A write-back joins the list of
outstanding requests at its issue. Its set then reads the word and writes it
back with the series valid and the note of the write-back's entry, and the
write-back is sent only after that write. An SRAM reset makes every
outstanding write-back set its note again before it is sent again. The era
pass starts at each era boundary, reads the word and writes it back with
the notes of the era before last expired. It may take the word at any time,
which includes every cycle that the specification leaves it. A lookup, and
the read of a set, wait while the pass holds the word, and the pass does
not read while a set is between its read and its write (decision 19).

An SRAM read keeps the note found at its lookup in the read list, or 3 when
that note was not current. A refill from the victim buffer copies its
entry's note and an empty refill is current. Every note held in a register
(the miss request, the victim buffer entries, the read list and the refill
on offer) expires at each era boundary once it names the era before last,
so a note copied after a boundary is copied expired. At the landing the
refill check clears ``updated`` when the refill's note, as it stands then,
is not current, and otherwise when the value is old.

The SRAM domain reset of ``miss_eras`` and ``miss_ages`` holds the domain
in reset until a later step, and while it is held, era boundaries pass
without limit. Victim buffer entries, misses whose refill has not been
handed to the cache and reads in the read list wait across them. Three kinds of operation arrive: an
update builds a delta and writes a new ``updated``, a quiet operation changes
the record without a delta and keeps the old one, and a book read changes
nothing. The sweep of a way is one rule that clears an old value in a valid
way that is not pending. A core reset, once in a run and at any point,
clears everything but the SRAM, whose records the cleared valid map no longer
reaches.

Pipeline model
--------------

The cache port runs one record slot at a time. A slot lasts four core cycles
and the next slot starts in the cycle after the write.

===== ==================================================================
Cycle Work
===== ==================================================================
D     Slot decision. For a new operation, the directory lookup, the match
      against live entries, park, hit or miss with LRU, pending, dirty and
      entry updates, all written in this cycle.
R     Record read of the slot's way. A read in the cycle of a write
      returns the old record, as the block RAM does.
M     Modify. For a miss, the victim record goes into the miss request
      register.
W     Record write. A refill write marks its entry filled. The last replay
      of an entry frees it and clears the way's pending bit.
===== ==================================================================

At the slot decision a waiting refill write goes first. A replay and the
operation at the head of the stream may go in either order, and the model
tries both, as it tries both orders when two entries have replays ready. A
new operation that must stall does not take the slot, so a replay can still
use it. The cache unit lets a miss wait up to 16 cycles for the miss request
register before it gives way to a replay. The model lets the replay go at
once, and the wait only delays it.

The spill engine is reduced to one backing record per series (the newest copy
outside the cache, which the message model shows the spill engine returns), a
victim buffer credit that is returned at any time, and refills that arrive
after any delay. Operations carry the epoch in force at arrival, and a gap can
be confirmed between any two cycles.

Sweep operations and the void pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``SWEEPS`` set, a sweep operation falls due for every way once between
two era boundaries, and it never enters the head. At the slot decision a
waiting refill write goes first, then a ready replay, then a due sweep and
then the head, as the slot sequencer picks them. The sweep is passed over
when the previous pick was a sweep and the head holds an operation whose
last decision did not stall. A head that stalls does not take the slot, so
a miss that waits for the miss request register gives way to the sweep as
it does to a replay. Book reads enter the head as other operations do, one
at a time.

A sweep proceeds on a valid way that is not pending and is dropped
otherwise. Neither changes the directory, a park queue or an entry, and a
dropped sweep takes no slot. The slot of a sweep reads the record, clears
an old ``updated`` in the modify cycle and writes the record back. With
``AGES`` set, ``updated`` carries the age described below, and updates and
snapshot operations that build a delta write a new value.

With ``VOIDS`` set, the delta output can fill while a slot that builds a
delta is in its write cycle. The cache then stops, with no slot and no
refill load, until the output drains. A hold across at least one event of
time stands for a hold of 2^17 advances of ``U``, and after it the cache
runs a void pass. The pass takes one sweep slot for every way, in any
order, valid, pending or invalid, and each clears ``updated``. A refill
that waits during the pass goes first, as always, and is loaded with
``updated`` zero. No replay or head operation is taken until the pass has
decided its last way, and the due sweep is then dropped, because the cursor
jumps to ``U[26:17]``. With ``VOIDS`` set the SRAM domain can also be held
in reset for good, so a dirty victim in the miss request register waits as
long as the run lasts, the misses behind it wait for the register, and only
the sweep keeps time going.

Ages of updated
---------------

Time enters the models only through the age of each stored value of
``updated``. A value is zero, or it carries the number of era boundaries
that it has seen since the slot that wrote it, up to a top that stands for
that number or more. Two events advance time: the end of the first 65,535
units of an era, and the era boundary, at which every stored age grows by
one. The sweep passes every way once between two boundaries, in any order
and at any point of the era.

A value that has seen two boundaries, or one once the first 65,535 units of
the current era are over, is at least 65,535 units old, and the sweep and
the refill check must clear it. The void pass clears every value whatever
its age. Before that the events do not fix its age,
so the model lets the compare with 65,535 come out either way. The compare
itself is therefore not checked. What is checked is that every value that it
reads has seen at most six boundaries, less than 7 x 2^27 units and so
below 2^30 - 1, where ``D`` is exact.

The events lie seconds apart. The first part of an era lasts 2.15 s, the
sweep reaches a new way every 4.29 s and an era lasts 73.3 minutes, while a
miss, a write-back or a sweep operation takes microseconds and the era pass
about 12.6 us. The models hold to this with five rules:

- a miss entry or a victim buffer entry lives across at most one event;
- a sweep operation, from falling due to its write, lives across none;
- the era pass ends before the next event;
- a boundary waits until the sweep has passed every way in its era;
- a sweep falls due only once the head has been decided after the last one.

Two stalls that the host can hold for hours lift these rules while they
last. While the SRAM domain is held in reset, a victim buffer entry and a
miss that waits for its refill may live across any number of events. While
a commit is held by the delta output, every event may pass, a boundary need
not wait for the sweep, and one more sweep may fall due behind the one that
waits, the backlog of two that the cursor can build during a hold that is
too short for a void pass.

Three reductions keep the states few. Ages and notes are followed for one
series, chosen at the start, which by symmetry stands for each, because
neither changes what the protocol does with a record. A note is held as
``R`` less the era that it names, modulo 3, or 3 when expired, which is all
that the lookup and the pass compare, so ``R`` and its wrap are left out.
The age of an SRAM record whose note has expired is set to the top once no
refill that found the note current is still out, because every later refill
clears it.

The pipeline model keeps no age outside the level cache. A landing refill
takes any ``updated`` that the refill check lets pass: zero, a value taken in
the current era, or in the first 65,535 units of an era one taken in the era
before. During a void pass it takes zero. The message model checks the
refill check itself.

The checks are the bounds of the Derivations document (Old values of
updated), counted in boundaries. A time shorter than ``n`` eras holds at
most ``n`` boundaries.

======================== ======================= ==========================
Value                    Bound                   Checked as
======================== ======================= ==========================
in the level cache       ``A + W + e``           at most 2 boundaries, outside
                                                 a hold and a void pass
in the SRAM, the victim  ``A + 3W + e``          at most 4 boundaries
buffer or a refill with
a current note
read through ``D``       below ``M``             at most 6 boundaries
cleared for its note     at least ``W - 1``      at least 2 boundaries
======================== ======================= ==========================

A refill that found its note current can land one event later, with a value
that has seen five boundaries, which is still within the bound of ``D``.

Sizes
-----

Each model runs in more than one configuration, because the smallest size
at which every collision occurs is too large to check in five minutes with
every kind of operation at once.

================ ====== ==== ======= ===== ======= ======================== ========== ======
Configuration    Series Ways Entries Park  Victim  Other                    States     Time
                                     depth buffer
================ ====== ==== ======= ===== ======= ======================== ========== ======
miss_resets      3      2    2       2     2       updates, 1 SRAM reset    1,394,024  52 s
miss_reads       3      2    2       2     1       updates, book reads      3,102,915  107 s
miss_victims     3      2    2       1     2       updates, book reads      3,515,819  98 s
miss_eras        2      1    1       1     1       updates, eras, 1 SRAM    3,750,918  76 s
                                                   reset held across
                                                   boundaries
miss_ages        2      1    1       1     1       updates, quiet           3,637,390  85 s
                                                   operations, eras, 1 SRAM
                                                   reset held across
                                                   boundaries, 1 core
                                                   reset, no data
miss_clean       2      1    1       1     1       updates, quiet           2,772,028  58 s
                                                   operations, book reads,
                                                   eras, no data
pipeline_updates 3      2    2       2     1       updates                  125,352    5 s
pipeline_epochs  2      1    2       2     1       updates, snapshots,      2,681,406  62 s
                                                   one gap
pipeline_sweeps  3      2    2       1     1       updates, sweeps, void    3,487,619  110 s
                                                   pass, SRAM domain held
pipeline_ages    2      1    1       2     1       updates, book reads,     2,368,959  92 s
                                                   sweeps, ages, void pass,
                                                   SRAM domain held
================ ====== ==== ======= ===== ======= ======================== ========== ======

All series fall into one set. Three series on two ways is the least at which
a miss must evict a live series while the other way can be pending. Two miss
entries let two refills and their victims be outstanding together, so
completions and refill landings of different entries interleave. A park depth
of two holds the missing operation and one more, which gives a replay order
and a park queue that can fill. Counters are taken modulo 2, because the shortest
stale or reordered application is off by one update. The FIFOs between the
domains hold one message each, which is enough for a request to wait in the
command FIFO while an older completion waits in the completion FIFO when the
reset comes.

A victim buffer of two is needed for two copies of one series to wait at
once, and that also needs clean evictions, which come only from book reads.
Book reads, two victim buffer entries and a park depth of two together exceed
five minutes, so ``miss_reads`` keeps the park depth and ``miss_victims``
keeps the victim buffer. The snapshot and epoch rules need two series on one
way to evict with snapshot state in the record, and ``pipeline_epochs`` is cut
to that size.

The ages multiply the states by the era events and by the age of every copy
of the followed series, so the age configurations are cut to one set of one
way, two series, one miss entry, one parked operation and one victim buffer
entry. That is the least at which a miss evicts a live series, a sweep meets
a valid, a pending and an invalid way, and a record moves through the victim
buffer and the SRAM and back while the era advances. Data values multiply
the states by about six, so only ``miss_eras`` carries them, with updates
alone, and checks data and order through the new write-back path.
``miss_ages`` adds the quiet operations that evict a record dirty without a
new value, and the core reset. ``miss_clean`` adds book reads, whose clean
ways are dropped after a sweep has changed them. Two runs of the first age
models at commit 4e98d3f outside ``make model`` show the limits.
``miss_clean`` with ``VALUES=2`` passed with 16,933,084 states in 328 s,
and ``miss_ages`` with ``READS=true`` had explored 26 million states
without an error when the 300 s limit stopped it.

``pipeline_sweeps`` keeps two ways, which the LRU check, a backlog of two
sweeps and a refill in flight during a held commit need, and leaves out
book reads and ages. ``pipeline_ages`` has them on one way, with a park
depth of two, the least at which a held replay leaves its way pending for
the next one. Both have the void pass and the SRAM domain held in
reset.

The states and times are those of ``make model`` on two threads at commit
be94957, which took 14 min 39 s in all while the planted faults ran beside
it, on a shared machine on which the times vary by a factor of two between
runs. The three message configurations of the first release explore
exactly the states that they explored at commit 65c8b70, before the age
models. The two pipeline configurations of the first release explore more,
because the dirty victim now waits in the miss request register for the
victim buffer, as in the RTL (decision 4).

Properties
----------

Every property was seen to fail on a model with one rule broken. A fault is
named by its model (M for the message model, P for the pipeline model) and the
value of that model's FAULT constant, and ``make -C murphi mutants`` runs them
all.

================================= ======== ============================================ ========
Property                          Models   Check                                        Fault
================================= ======== ============================================ ========
one way per series                both     invariant                                    M12, P7
one miss entry per series         both     invariant                                    M10
live entry keeps its way pending  both     invariant                                    M6, P8
pending way has its entry         message  invariant                                    M11
newest data where it is read next message  invariant that the value found where the     M1 to M4,
                                           protocol would read the series next equals   M19
                                           the updates applied so far
clean victim matches backing copy pipeline assertion when a clean way is evicted,       P4, P16
                                           apart from ``updated``
data and per-series order         both     assertion at every application               M7, P5
no lost update                    both     invariant that applied plus waiting updates  M8
                                           equals arrived updates
no deadlock                       both     rumur deadlock detection (a state whose      M9, P3,
                                           enabled rules change nothing), which with    P17, P20
                                           the SRAM domain held in reset for good
                                           also shows that the sweep is never held
                                           back by a waiting miss
unexpected message                message  errors on a completion that is not the       M5
                                           oldest outstanding request, a refill for an
                                           entry not waiting for one, a replay into a
                                           way of another series
victim buffer never overflows     message  assertion at victim entry                    M13
no read waits on a write          pipeline invariant that a read is never issued while  P2
                                           an earlier slot's write of that way is
                                           pending
epoch rule                        pipeline assertion that the stale state after each    P6
                                           operation matches the snapshot history of
                                           its series
valid bit of a written series     message  invariant that a series whose record is in   M17, M18
                                           the SRAM has its valid bit
level cache bound                 both     invariant that a value in a valid way has    M14, M20,
                                           seen at most 2 era boundaries, outside a     P13, P19,
                                           held commit and a void pass, and the         P21
                                           same assertion on every value that a slot
                                           reads
note bound                        message  invariant that the SRAM record of a series   M15, M16,
                                           whose note a lookup finds current has seen   M23
                                           at most 4 boundaries, once no newer copy
                                           waits to be written
register note bound               message  invariant that a victim buffer entry or a    M25
                                           refill on offer whose note is current has
                                           seen at most 4 boundaries
register notes expire             message  invariant that no note outside the map       M24
                                           names the era before last
aliasing bound                    message  assertion that a value read by an update,    M22
                                           a sweep or the refill check through ``D``
                                           has seen at most 6 boundaries
clear for a note                  message  assertion that a value cleared for a note    M21
                                           that is not current has seen 2 boundaries
sweep changes only ``updated``    pipeline assertion in the modify cycle that the       P15
                                           sweep leaves the record or clears
                                           ``updated``
sweep on its own way              pipeline error when a sweep slot meets a way that is  P18
                                           invalid, pending or of another series
no dirty mark without a change    pipeline invariant that a dirty way was changed by    P9
                                           an operation other than a read since it
                                           was allocated
LRU untouched by a sweep          pipeline invariant that the LRU way is not the way    P10
                                           of the last hit or miss
stream not held by sweeps         pipeline assertion that no more than one sweep is     P11, P22
                                           taken while the head could proceed, between
                                           two picks of a replay or the head
sweep not starved                 pipeline assertion that a due sweep waits behind at   P12
                                           most one operation of the head
================================= ======== ============================================ ========

A deadlock check alone does not show that every miss entry finishes, because
new operations can always arrive. The models are still complete on this
point, since a stuck entry lets operations of its series fill its park queue,
after which the head stalls and the state is a deadlock. The era events do
not hide such a state, because an event waits for every live entry that has
seen one, and a boundary for the sweep of every way. The exceptions of the
two long stalls do not hide it either. A held commit ends only through its
own rule, and the SRAM domain held in reset lifts the limit only for
misses that wait on the spill engine, which the directory cannot help.

The assertions on a refill for an entry that does not wait for one, on a full
fill channel, on a busy miss request register and on a completion for another
entry or slot were never seen to fire, because no planted fault reaches them
before another check.

A due sweep waits behind at most one operation of the head, and behind the
replays that are ready, which the park queues bound. The head waits behind
at most one sweep.

What the models leave out
-------------------------

Full sizes are not checked: 256 sets of 4 ways, 8 miss entries, park depth 4
and a victim buffer of 32. A record moves as one message rather than 16
words, and the rule that a refill read is issued only when the read data FIFO
has room for 16 words is not modelled, since the completion FIFO simply holds
the SRAM back. Each run allows one SRAM reset. The one-bit generation cannot
tell apart completions from two resets back, and the model relies on the
crossing FIFOs being cleared from both sides so that none survive. A core
reset is modelled only in ``miss_ages``, as one step, and the 512 cycles of
the valid map clear after it are not. The delta builder and its
back-pressure, the host book buffer and the level contents of the record
(prices, quantities, level valid bits) are absent. Only ``pipeline_ages`` has
book reads, so in the other pipeline configurations a way becomes dirty on
every admitted operation and the clean-victim check is reached only by a
planted fault. The pipeline model writes the directory in the decision cycle
and does not model the directory RAM latency. Slot lengths other than four
cycles are not checked.

The age configurations leave out more. The valid map is one word, so a lookup
of a word that the pass is not touching is never modelled, and the pass
covers the map in one step. With one victim buffer entry, two copies of one
series with different notes are never waiting together. Ages and notes are
followed for one series, ``miss_ages`` and ``miss_clean`` carry no data, and
only ``miss_eras`` checks data and order through the set of a write-back.
The sweep cursor, its order over the ways and the spacing of its operations
are not modelled, nor are ``U``, its wrap and the shorter first era, because
every age is counted from its own slot. The compare with 65,535 is a free
choice where the age does not decide it. The pipeline model keeps no age
outside the level cache, takes the landing value of a refill as described
above and checks only the level cache bound.

The void pass is modelled in ``pipeline_sweeps`` and ``pipeline_ages``
only. Its 1,024 ways are the one or two of the configuration, in any order,
and the count of 2^17 advances of ``U`` is a hold across an event of time.
A hold of 2^17 units or more inside one part of an era, which also starts a
pass, is not modelled. The slot that the pass sends back to the sequencer
is not modelled, because the model decides a slot only when the port is
free. A refill that waited through a hold carries no age in the pipeline
model, so its load with ``updated`` zero during the pass is checked only
for progress (fault P20) and not for its value. The cursor's backlog is at
most two due sweeps. The 16 cycles for which a miss waits for the miss
request register before it gives way are not modelled, and the miss gives
way at once. The SRAM domain reset of the message model is held across era
boundaries but happens once in a run, and the pipeline model's hold of the
SRAM domain never ends. It lets a lookup proceed during the
write cycle of a set, which the RTL does not, and which a lookup can meet
without harm because a series whose set is in progress is in the victim
buffer.

Record fields of the second release
-----------------------------------

The second release keeps ``updated``, the ``U`` of the last operation of a
series that built a delta, in bits 35:32 of record words 8 to 15, and takes
the crossed and locked flags and the age of each delta from the record.
The flags change neither model. ``updated`` and the rules that clear it are
modelled as in Ages of updated.

A record in the models is one value that stands for all 16 words, and with
``ERAS`` or ``AGES`` set it also carries the age of ``updated``.
``updated`` moves with those words between the level cache, the miss
request, the victim buffer and the SRAM, so the ownership, newest-copy and
order properties cover it as they cover the levels. It is written only
when an operation is applied and builds a delta, and cleared only by the
sweep and the refill check. Both models already change the
record value at every applied update and leave it as it is for a book read,
which never writes ``updated``. The pipeline model writes the record back
in every slot that applies an operation, which is the rule of the
specification. The record that the RTL skips writing when nothing in it
changed must now count ``updated`` as a change, a point for the unit
testbench rather than the models. The way of a repeated snapshot start,
the one operation whose record now changes where it did not, is dirty
already by decision 6.

``U``, ``BOOK_CLOCK`` and the flags are not protocol state. ``U`` and
``BOOK_CLOCK`` lie outside the record, and the models count ``U`` only
through the era events. The flags are taken from the record to be written
back and reach only the delta. The flag cycle after
the commit does not move the record write, so decision 10 stands.

``make model`` at commit 98e1c2a passed every configuration on two threads.

================ ========== ======
Configuration    States     Time
================ ========== ======
miss_resets      1,394,024  36 s
miss_reads       3,102,915  68 s
miss_victims     3,515,819  65 s
pipeline_updates 77,165     2 s
pipeline_epochs  1,456,818  27 s
================ ========== ======

Decisions
---------

The specification does not state the following, and both models depend on
them. The RTL must follow them or the models must be changed first.

Directory
~~~~~~~~~

1. The lookup order is park, then hit, then miss. An operation whose series
   matches the refill series of a live entry parks even after the refill has
   landed, until the entry is freed. A pending way never hits.
2. The directory compares only refill series with live entries. A victim
   series needs no match, because the dirty victim travels with the miss
   request and is in the victim buffer before the spill engine decides any
   later refill.
3. The LRU is updated at the slot decision of a hit and of a miss, where the
   allocated way becomes most recent. Refill writes and replays leave it
   alone. The victim is the least recent way that is not pending.
4. A miss stalls unless all of these hold at the slot decision: a free
   entry, a way that is not pending, an empty miss request register, and,
   when the victim is dirty, a victim buffer credit. The credit counts buffer
   entries in use plus a dirty victim still in the miss request register.
   The pipeline model follows the RTL instead, in which the spill engine
   takes a dirty victim only when the victim buffer has room, so the dirty
   victim waits in the miss request register and the next miss waits for
   the register.
5. A park queue full stall holds the head of the partition's operation
   stream, so operations of other series wait too. It ends when the entry's
   refill lands and a replay frees a place.
6. The dirty bit is set when a hit or a replay of any kind other than a book
   read is admitted, whether or not the record changes. A refill write leaves
   the way clean even when the record came from the victim buffer, because
   that entry is still written back. A clean victim is dropped.

Cache port
~~~~~~~~~~

7. A refill write goes first, and a replay and a new operation that can
   proceed may then go in either order. A new operation that stalls does not
   hold the port. When it did, a stalled head blocked the refill that would
   release it (faults M9 and P3). A miss that waits for the miss request
   register holds it for at most 16 cycles, because the spill engine drains
   that register without the cache unit.
8. Replays of different entries may go in any order. Replays of one entry go
   in arrival order, one per slot.
9. The victim record is read in the miss slot and the miss request leaves at
   the end of that slot's modify cycle. No refill for the entry can land
   before the request has left, so the victim is read before the way is
   overwritten.
10. A slot's record read follows the previous slot's write by at least one
    cycle. With four-cycle slots this needs no forwarding. A read in the
    cycle of the write returned the old record (fault P2).
11. The entry is freed and the way's pending bit cleared in the write cycle of
    the last replay. A new operation can be decided while a replay is ready
    (rule 7), so the models fail when pending is cleared at the refill write
    (faults M6 and P8).

Spill engine
~~~~~~~~~~~~

12. The miss request channel is in order. The spill engine enters the dirty
    victim into the victim buffer and then decides the refill source of the
    same request: youngest victim buffer entry of the series, empty record
    when the valid map bit is clear, SRAM read otherwise. The decision stands
    until the refill lands, because no entry for a pending series enters the
    buffer and an entry leaves only after the SRAM holds its record.
13. The victim buffer is a ring. Write-backs are issued in allocation order,
    completions return in issue order and free the entry at the head. The
    valid map bit is set when the write-back is issued and the entry is freed
    when its completion arrives, so the newest copy is always in the buffer
    or in the SRAM with its valid map bit set.
14. A write-back is issued only when no miss request is waiting in the spill
    engine, which is how refill reads go first.
15. Completions are matched against the oldest outstanding request, by kind
    and by entry or slot. A completion of the old generation is dropped before
    this match. A mismatch is a protocol error and must raise a simulation
    assertion in the RTL.
16. An SRAM domain reset clears the command FIFO and flips the generation. The
    spill engine keeps every outstanding refill read and write-back, with the
    victim buffer entries of the write-backs, and sends them all again in
    issue order before any new request. A refill that has already landed is
    not sent again. Directory, miss entries and park queues are untouched, and
    parked operations simply wait longer.
17. A never-written series refills as an all-zero record, which is empty and
    stale.

Epoch
~~~~~

18. Snapshot start and snapshot end use the epoch carried by their own
    operation at replay as at a hit. The partition's current epoch is never
    used in the cache unit (fault P6).

Age sweep and era notes
~~~~~~~~~~~~~~~~~~~~~~~

19. The era pass reads a map word only when no set of that word is between
    its read and its write, and a set or a lookup does not read a word that
    the pass holds. Without the first rule the pass wrote back a copy taken
    before the set, and the series lost its valid bit (finding 1, fault
    M18). Without the second, a set lost the expiry or the pass lost the set
    (fault M17).
20. A write-back sent again after an SRAM reset sets its valid bit and note
    again, with the era of that moment. Its record is then at most one event
    older than at its first issue, which the note bound still covers.
21. A due sweep is picked after a ready replay and before the head. It is
    passed over only when the previous pick was a sweep and the head's last
    decision did not stall, so it waits behind at most one operation of the
    head (faults P11, P12). A miss that waits for the miss request register
    gives way to it (fault P17).
22. A sweep that is dropped takes no slot, so a refill write or a replay can
    use the port in the same decision. A sweep that proceeds changes
    neither the LRU nor the dirty bit of its way (faults P9, P10, P16).
23. A dirty victim takes the current era as its note when its miss is
    decided, the note expires in the miss request register as in any other
    register, and the victim buffer entry takes it over. An entry that took
    the era of its own acceptance dated a record that had waited in the
    register (finding 2, fault M25).
24. A pick of a sweep clears the mark that the head stalled at its last
    decision, so a second sweep cannot pass a head that is no longer
    stalled before the head has been decided again (finding 3, fault P22).
    The RTL does not take this decision. It keeps the mark
    until the head is decided again, which fault P22 restores, and the
    specification states the bound that follows, two sweeps.
25. A void pass takes every way, pending or not, and never waits for a
    refill. A refill that waits during the pass is loaded first with
    ``updated`` zero (faults P19, P20).

Findings
--------

The age models found gaps in the plan of the second release. Findings 1
and 2 are closed by decisions 19 and 23, which the specification and the
RTL take up (the era pass waits for a set until its write has landed, and
the miss request carries its victim's note since commit 5e648d5). Finding
3 is left in the RTL, and the specification states its bound. The
earlier finding on the wait of a due sweep at the head no longer applies,
because sweeps no longer enter the head.

1. Era pass against a set in progress (``miss_eras`` under the rule of the
   specification, which fault M18 restores, 20 steps). Series X is updated,
   and Y then misses and evicts X dirty. X's write-back is issued and its
   set reads the map word. ``R`` has advanced, and the era pass, which takes
   the port in any cycle in which no lookup or set is waiting, reads the
   same word in the set's write cycle. The set writes X valid with its note,
   the write-back is sent and the pass writes back its own copy, in which X
   is not valid. The SRAM then holds X's record while the valid map says
   that X was never written, so X's next refill is empty and its update is
   lost. The invariant that a series in the SRAM keeps its valid bit fails.
   Decision 19 fixes it, by counting a set as waiting until its write has
   landed.
2. Victim dated at its acceptance (``miss_eras`` under the rule of the
   specification, which fault M25 restores, 32 steps). The SRAM domain is
   held in reset. Series X is updated and then evicted dirty by a miss of Y,
   and the spill engine does not take the miss, so X's record waits in the
   miss request register while ``R`` advances four times and the value
   grows to five boundaries. The model lets the spill engine leave a miss
   untaken while the SRAM domain is held. In the RTL the miss waits the
   same way when the victim buffer is full, which a held SRAM domain causes
   after 32 dirty evictions. When the SRAM domain
   leaves reset and an entry frees, the victim buffer entry takes the era
   of that moment, a current note, for a value far older than the note
   vouches for. The invariant that a current note outside the map vouches
   for a value within four era boundaries fails. Held for a turn of ``U``,
   the same record passes the refill check with an aliased age. Decision 23
   fixes it.
3. Stale stall mark of the head (``pipeline_sweeps`` under the rule of the
   RTL, which fault P22 restores, 27 steps). The head Z waits for the miss request
   register and is marked stalled. The register drains, a replay runs and
   a commit is held long enough for a second sweep to fall due behind the
   first. Z could now go, but its mark still says stalled, so both sweeps
   go ahead of it. The stream waits behind two sweeps, a few cycles, so no
   bound of the age is at risk, but the rule that the stream waits for at
   most one sweep fails. Decision 24 fixes it.

Directed tests from the counterexamples
---------------------------------------

Each planted fault gave a counterexample, written here as a sequence that a
unit test of ``cache_unit`` with ``spill_unit`` can drive. X, Y, Z and W are
series of one set, and the other ways of that set are filled first so that
the victim named is the LRU way. The expected outcome is that of the design.
M18 is also the sequence of finding 1, M25 that of finding 2 and P22 that of finding 3. The faults
of the age sweep need ``R`` and ``U`` preset near an era boundary, and a
sweep of a chosen way needs the cursor preset to it.

====== ==================================================== ========================================
Fault  Sequence                                             Expected
====== ==================================================== ========================================
M1     Update X and Y (cold misses) and let both refills    X refills from the victim buffer
       land and replay. Update Z so that it evicts X dirty, (REFILL_VICTIM +1) with every earlier
       then update X at once, before X's write-back is      update and no SRAM read for X.
       issued. This is the case D3 of the design review.
M2     Using book reads on the other series to keep their   The refill takes the younger copy.
       ways clean, evict X dirty, refill it from the victim
       buffer, update it and evict it dirty again while the
       first write-back is still waiting. Touch X.
M3     Update never-written Y, evict it dirty, and touch Y  Refill from the victim buffer,
       before its write-back has been issued.               REFILL_EMPTY unchanged.
M4     Evict X dirty and let its write-back be issued but   Refill from the victim buffer, SRAM
       hold its completion (stall the SRAM). Touch X.       unchanged until the write completes.
M5     Evict X dirty. Reset the SRAM domain after the SRAM  Completion dropped, write-back sent
       has written X but before the completion reaches the  again (REISSUED +1), WRITEBACKS +1 in
       core.                                                all, no protocol assertion.
M6     Update X and Y (cold), park a second update of X,    Z's victim is never X's way, and X's
       let X's refill land and then Y's, and present an     second update applies after the first.
       update of Z while X's replays wait.
M7     Update X (cold) and send a second update of X after  The second update parks (PARKED +2) and
       X's refill has landed but before its replay.         applies after the first.
M8     Update X (cold) and send four more updates of X      The fifth stalls the stream
       before its refill lands.                             (STALL_CYCLES), all five apply in order.
M9, P3 Update X (cold) and fill X's park queue, then send   The refill lands and replays drain while
       one more X update.                                   the head stalls, then the stalled update
                                                            applies.
M10    Update X (cold) and again before the refill lands.   MISSES +1, PARKED +2.
M11    Update X (cold), let it replay, then miss on the     X's way is eligible, no all-pending
       other series of the set until X is the LRU way.      stall.
M12    Hit X on a valid way.                                HITS +1, MISSES unchanged.
M13    Hold write-backs and make 32 dirty evictions, then   The miss stalls, VB_HIGH_WATER = 32, no
       one more dirty miss.                                 record lost after release.
P2     Update X (cold) twice back to back, the second       The second update reads the refill
       arriving while the first is decided. The refill      record and then the first update's
       write is followed at once by the first replay.       result.
P4     Update X (cold), let its one parked update replay,   DIRTY_EVICTIONS +1, X's later refill
       and evict X with no further hit.                     shows the update.
P5     Evict dirty X with a miss of never-written Y, whose  X's record is in the miss request, and a
       refill is served empty at once.                      later refill of X shows its updates.
P6     Send snapshot start for cold X under epoch e,        X stays stale, no clean snapshot
       confirm a gap (epoch e + 1) before its refill lands, complete delta.
       then send snapshot end under e + 1.
P7     As M10, in the pipeline.                             One entry and one way for X.
P8     As M6, in the pipeline.                              X's way stays pending until its last
                                                            replay.
M14    Write back X with a value of updated older than      REFILL_CLEARED +1, X's next delta
       65,535 units and refill it from the SRAM while its   carries age 65,535.
       note is current.
M15    Write back X in era e, advance R to e + 2 and miss   REFILL_EXPIRED +1, updated cleared.
       on X before the era pass has written X's word.
M16    Write back X in era e and miss on X only after R has REFILL_EXPIRED +1, the note is 3 and not
       advanced three times.                                current again.
M17    Issue a write-back of X while the era pass holds X's X valid with note R, and the notes of
       word.                                                the era before last in the word are 3.
M18    Advance R in the read cycle of X's set, so that the  X stays valid with note R, and X's next
       era pass can start in its write cycle (finding 1).   refill reads the SRAM (REFILL_SRAM +1).
M19    Write back X, reset the core and miss on X.          REFILL_EMPTY +1, no SRAM read.
M20    Keep X cached and quiet for an era with U preset     SWEEP_CLEARED +1, updated zero.
       near an era boundary.
M21    Write back X in era e, advance R once and miss on X. REFILL_EXPIRED unchanged, a young
                                                            updated kept.
M22    Write back X, advance R twice, let the pass expire   REFILL_EXPIRED +1, updated cleared
       X's note and miss on X.                              without a compare.
P9     Cache X by a book read, let the sweep pass X's way   CLEAN_EVICTIONS +1, no write-back.
       and evict X.
P10    Cache X and Y with Y the most recent, sweep X's way  Z takes X's way.
       and miss on Z.
P11    Hold a commit until two sweeps are due, with the     One sweep, then the head operation, then
       head holding an operation that can proceed.          the second sweep.
P12    Offer operations back to back while a sweep is due.  The sweep is taken after at most one
                                                            operation of the head (SWEEPS +1).
P13    As M20, at the cache unit.                           SWEEP_CLEARED +1.
P15    Sweep a way whose updated is younger than 65,535     No record write, SWEEP_CLEARED
       units.                                               unchanged.
P16    Update X, sweep X's way and evict X.                 DIRTY_EVICTIONS +1, X's later refill
                                                            shows the update.
P17    Hold the SRAM domain in reset, fill the victim       SWEEPS keeps rising while the miss waits,
       buffer with dirty evictions and miss with a dirty    and SWEEP_CLEARED counts the old values
       victim and then with one more miss, while sweeps     (W11).
       fall due.
P18    Sweep a way whose refill has landed and whose        The sweep is dropped, the replays apply
       replays wait.                                        in order.
M23    Evict X dirty, hold the SRAM domain in reset across  REFILL_EXPIRED +1 on X's next SRAM
       two advances of R, release it and let X's write-back refill, ``updated`` cleared.
       complete.
M24    Keep X in the victim buffer with the SRAM domain     Every note of X is 3 after the second
       held in reset across three advances of R, then miss  advance, and the refill clears
       on X.                                                ``updated`` (REFILL_CLEARED +1).
M25    Fill the victim buffer with the SRAM domain held in  X's entry carries the note of its
       reset, evict X dirty, advance R twice and release    eviction, expired, and X's refill clears
       the domain (finding 2).                              ``updated``.
P19    Hold the commit of the first of two replays of X     Every way is cleared in the pass,
       until U has advanced 2^17 times.                     X's pending way included, and the second
                                                            replay's delta carries age 65,535.
P20    Hold a commit while X's refill is in flight, for     The refill is loaded with ``updated``
       2^17 advances of U, and deliver the refill during    zero during the pass, and the pass ends
       the pass.                                            (SWEEPS +1,024).
P21    As P19 with a hit in place of the replay.            The void pass runs (SWEEPS +1,024).
P22    Stall the head on the miss request register, then    One sweep, then the head, then the
       hold a commit until two sweeps are due (finding 3).  second sweep.
====== ==================================================== ========================================

Running
-------

``make -C murphi`` generates each configuration into ``build/murphi``,
compiles it with ``gcc -O2 -mcx16`` and runs it on two threads under a
300 s limit. A run passes only when rumur reports no error with a nonzero
state count. When every configuration passes, ``build/murphi/READY`` lists
their states and times. ``make -C murphi mutants`` builds every planted fault
listed in ``murphi/mutants.txt`` and fails unless each is found, and found by
the check named in that list. At commit be94957 it found 44 of the 45 in
15 min 9 s, and M15 was found by the register note check, which is first
reached now that the read list keeps notes. With that row changed at
commit bcc47d2, the run of M15 alone found it for the stated reason in
28 steps.
