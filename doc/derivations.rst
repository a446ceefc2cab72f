Derivations
===========

The rates, latencies and queue depths of the specification follow from a
few external figures: feed and consumer lines at 1 Gb/s, 32-byte messages,
the 87.5 MHz core clock, an SRAM at 150 MHz giving 70 % of its words, a hit
limit of 1.5 us and a stale limit of 10 us. Figures marked (assumed) are
estimates of the implementation. They stand until a unit reports a measured
figure, and a larger measured figure must be carried through the sums below.

Message rate
------------

A message is 32 bytes, 256 ns at 1 Gb/s, so a line carries at most 3.91 M
messages/s before framing. At 87.5 MHz that leaves 22.4 core cycles per
message.

Framing lowers the peak. A frame of 46 messages fills the 1,500-byte IP
MTU exactly.

=============================== ======
Part of a full feed frame        Bytes
=============================== ======
46 messages                     1,472
UDP header                      8
IPv4 header                     20
Ethernet header and FCS         18
preamble and SFD                8
interframe gap                  12
total on the wire               1,538
=============================== ======

1,538 bytes take 12,304 ns, so the real peak is 46 / 12.304 us = 3.74 M
messages/s, or 23.4 core cycles per message. Inside a frame messages
follow each other every 256 ns. The last message of one frame and the first
of the next are 784 ns apart, because the 66 bytes of FCS, gap, preamble and
headers lie between them.

The core handles one record operation every 6 cycles at most. A hit takes
one slot. A miss takes two (the miss decision with its victim read and the
replay) and a refill write between them, about 14 cycles, which is well
below 22.4. Whether the core keeps up with the line when every message
misses depends on the refill source and the victim, as Consecutive misses
works out.

Hit latency
-----------

The requirement measures from the last bit of the frame that carries the
message. The budget starts at the last bit of the message itself, which is
at least the 4-byte FCS (32 ns) earlier, so it is the stricter of the two.

=============================================== ==========
Step                                            Time
=============================================== ==========
release after the 32nd byte and CRC check, line 80 ns
FIFO crossing into the core (assumed)
arbiter to builder, 22 core cycles, one of them 251 ns
for the crossed and locked flags
delta queue crossing into ``clk_tx`` (assumed)  70 ns
preamble, headers and the delta on the wire     656 ns
(8 + 42 + 32 bytes)
total                                           1,057 ns
=============================================== ==========

That leaves 443 ns against 1.5 us. The frame check sequence of the delta's
frame follows 32 ns later.

Miss latency
------------

A miss adds one refill. The budget assumes that the core drains the read
data FIFO at one word per core cycle, which is slower than the SRAM fills
it. A FIFO two words wide drains in 91 ns, and the SRAM's 152 ns at 70 %
then sets the pace, so the total only falls.

=============================================== ==========
Step                                            Time
=============================================== ==========
miss request across the command FIFO (assumed)  40 ns
first read through the SRAM pipeline            20 ns
(3 SRAM cycles)
read data FIFO crossing (assumed)               35 ns
16 words drained at 87.5 MHz (assumed)          183 ns
refill write slot, 6 core cycles                69 ns
total                                           347 ns
=============================================== ==========

So a miss adds about 0.35 us and the miss limit is 1.5 + 0.35 = 1.85 us.
Refill reads go ahead of write-backs and are issued between the words of
a write-back burst, so a refill waits for no write-back. A miss then takes
1,057 + 347 = 1,404 ns, inside the limit. Refills never queue behind each
other, because one takes 152 ns of SRAM time and misses are at least 256 ns
apart.

SRAM bandwidth
--------------

At 150 MHz and 70 % efficiency the SRAM moves 105 M words/s. A miss with a
dirty victim costs a 16-word refill and a 16-word write-back, so the SRAM
serves 105 / 32 = 3.28 M misses/s. A burst in which one message in two
misses needs 3.91 / 2 = 1.95 M misses/s before framing and 1.87 M/s at the
real peak, which leaves a margin of 1.7.

Consecutive misses
------------------

After a core reset every series is empty, so the first message of each
series misses and its refill is an empty record. The first four misses of a
set find invalid ways, so with the series spread over the sets the first
1,024 misses of a partition have no victim, and every later one evicts a
series that has been updated since it was refilled, which is a dirty victim.
A run of first touches at line rate is therefore a run of consecutive misses
of the first two kinds below. The figures are core cycles per miss, counted from
the RTL. Cycle ``T`` is the cycle in which the spill engine takes the miss.

The cache unit spends two slots on a miss, the miss decision with its victim
read and the replay of the parked operation, each 6 cycles from decision to
decision. The refill write comes between them. A decision waits while
``fill_valid`` is set, ``fill_ready`` follows one cycle after the refill is
seen, and the write itself takes the level cache for one cycle more, so a
refill write costs 2 to 3 cycles. That makes 14 to 15 cycles per miss. A
miss decided while the miss request register is still full waits in its
decision, with its lookup kept, until the register is free.

The spill engine works on a miss in stages that overlap with the misses
around it.

=============================== ============================================ ==============
Stage                           Work                                         Cycles per miss
=============================== ============================================ ==============
decision                        take at ``T``, valid map answer at           5 (4 for an
                                ``T + 3``, hand-over to the local refill at  SRAM refill)
                                ``T + 4``
valid map set                   no miss is taken in the two cycles of a set, 2 per
                                one per write-back                           write-back
empty record                    clear decided at ``T + 5``, applied from the 1
                                pair stage at ``T + 6``, ``fill_valid`` at
                                ``T + 7``
refill register                 load, a cycle in the pair stage,             4 per refill
                                ``fill_valid`` seen, taken a cycle later
staging of a dirty victim       16 writes, and the next dirty victim is      16
                                taken in the cycle of the last one
write-back words                16 reads, and the next record starts in the  16 per
                                cycle of the last word of the one before     write-back
victim buffer copy              16 reads, then the last pair, 19 cycles from 16 port and
                                hand-over to refill                          19 local
=============================== ============================================ ==============

The buffer's read port carries the copies first and the write-back words
between them. The SRAM moves the 16 words of a refill read and the 16 of a
write-back, 32 words of a miss with an SRAM refill and a dirty victim. At the
Specification's 105 M words/s that is 3.28 M misses/s, 26.7 core cycles per
miss.

The sustained rate of each case is set by its slowest stage.

=================================== ============ ========== =====================
Refill and victim                   Limit        Derived    Measured
=================================== ============ ========== =====================
empty record, no victim             cache slots  14 to 15   14.66
empty record, dirty victim          staging      16         16.00
victim buffer copy, clean victim    local copy   about 21   18.97 per copy, no
                                                            sustained run
victim buffer copy, dirty victim    read port    32         31.82
SRAM refill, dirty victim           SRAM words   26.7       19.75 at 139 M words/s
=================================== ============ ========== =====================

An empty record with no victim is limited by the cache unit, and at 14.66
cycles a miss is taken in 65 % of a message time. With a dirty victim the
staging sets the pace at 16 cycles, 71 % of a message time, and the
write-backs need 16 words per miss, 62.5 M words/s at line rate against the
SRAM's 105 M. A run of first touches at line rate is therefore taken as it
arrives, and operations do not back up behind it.

A copy from the victim buffer with a clean victim keeps the read port for 16
cycles and the local refill for 19, and the next copy starts once the refill
has been taken, about 21 cycles later. No run sustains it, because only a
dirty eviction enters the buffer and an entry leaves once its write-back has
completed, about 55 cycles after its miss. With a dirty victim the read port
carries 32 words per miss, 32 cycles, which is outside the stated load of one
miss in two messages (Victim buffer read port). At a miss in every message
the port falls behind by 9.6 cycles per message. It serves the 16 words of
each copy first and has 6.4 cycles left for write-backs, 0.4 records, so the
buffer gains 0.6 records per miss and is full after about 53 misses. From
then on misses are taken every 32 cycles, the line FIFO gains 0.3 messages
per message, and its 132 places are gone after about 490 misses in all.

An SRAM refill with a dirty victim is outside the stated load in the same
way. At the Specification's 105 M words/s the SRAM falls behind by 4.3
cycles per message (16 %). The victim buffer first takes the write-backs
that fall behind, for the 117 misses that Run of dirty misses derives, and
then the line FIFO gains 0.16 messages per message, so it overflows after
about 820 more misses, some 940 in all. The SRAM controller of the design
gives 139 M words/s (Results in the spill unit document), 4.3 M
misses/s or about 20 cycles per miss, so in simulation such a run keeps up
with the line.

The measured figures come from ``tb/unit/spill/run.sh`` at commit
0b33b76. ``tb_miss_run`` drives the cache unit and the spill unit
together with the pin-level SRAM model. Each operation inserts a level into a
series untouched since the core reset (``miss_run_back_to_back``: series 0
to 2,047 and then 0 to 2,047 again, offered back to back), or touches the one
of five series of one set that the miss before evicted
(``miss_run_victim``). Each phase is measured over its middle, leaving out 32
operations at each end. ``miss_run_line_rate`` offers 6,144 operations over
the same 2,048 series every 22.4 cycles and found at most one operation
waiting, the one on offer. The copy figure is the hand-over-to-refill time
of every copy in ``tb_spill_unit`` runs that offer misses every 22 to 44
cycles (below), and 18.97 cycles on average, 32 at most, over the 1,820
copies of ``unit_verilator_copies``, whose port also carries write-backs. The same
stimulus as ``miss_run_victim`` offered every 22.4 cycles (``+one_set=1
+ops=300 +period=224``, run by hand) left 72 operations waiting after 300
misses, with the buffer full.

Before local refills had a stage of their own, a local refill held the decision stage until its record
was assembled, the write-back loop took 21 cycles per record and a miss met
with a full miss request register stalled and was looked up again a slot
later. The same run gave 24.00 cycles per miss for an empty record with no
victim, 22.66 with a dirty victim, 22.37 for an SRAM refill with a dirty
victim and 36.70 for the victim buffer copy, and at line rate 119 operations
waited at once.

The pair stage in front of the refill register delays every refill by one
cycle. At commit 2820db1, before it, the same runs gave 14.33, 16.00, 19.76
and 31.85 cycles per miss, and the copies of ``unit_verilator_copies`` took
18.09 cycles on average. Only the empty record with no victim, which is paced
by the cache unit's refill writes, lost a cycle in three misses.

Run of dirty misses
-------------------

In an unbroken run every message misses and every victim is dirty. Inside a
frame a miss arrives every 256 ns. In that time the SRAM moves 26.9 words,
16 of which go to the refill, which goes first. The 10.9 words left, 0.68
of a record, go to write-backs, so the victim buffer gains 0.32 records per
miss. The 528 ns of extra time at each frame boundary is worth 55.4 words,
3.47 records of write-back.

Averaged over whole frames (46 misses in 12,304 ns) the buffer gains 0.245
records per miss, the quarter of a record that the kasane-ob architecture
estimates, and 32 / 0.245 gives its run of about 130. That average does not hold at the end of a run. A run
that starts with the first message of a frame crosses only
``floor((n - 1) / 46)`` frame boundaries in ``n`` misses, so after ``n``
misses the buffer holds roughly

    1 + 0.32 (n - 1) - 3.47 floor((n - 1) / 46)

records, plus a lag. The lag comes from two delays of each write-back. It
cannot start before its victim has been written into the buffer (16 core
cycles, 183 ns) and its command has crossed (27 ns, assumed). Its entry is
freed 60 ns (assumed) after the last word has been written.

Counting word by word gives the exact figure (``scripts/dirty_run.py``,
run by ``tests/test_dirty_run.py``). In that count each miss arrives at its
message's time within the frames, the SRAM moves a word every 9.525 ns
(152.4 ns per record) and issues a waiting refill's words before the next
word of a write-back, as the controller does, a write-back is ready 210 ns
after its miss, and its entry is freed 60 ns after its last word. The
buffer then holds 32 records from the 114th miss of the run and would need
a 33rd at the 118th. The longest run that the 32-record buffer carries
without a stall is therefore 117 misses. For comparison, the same count
gives 124 at the average spacing of 267.5 ns, and 95 for misses every
256 ns with no frame boundary, a rate that a framed line cannot reach. With
write-back bursts never interrupted, the count gives 119, 127 and 97.

During such a run at most 3 miss entries are live, and each miss meets the
1.85 us limit.

Victim buffer read port
-----------------------

The stated load is 3.91 M messages/s before framing with at most one miss
in any two consecutive messages, each miss with a dirty victim. Misses then
come at least 2 x 22.4 = 44.8 core cycles apart, which inside a frame is
the 512 ns of two messages, and 46.8 cycles apart on average at the real
peak. The victim buffer has one read port, which carries the copy of a
refill served from the buffer and the words of every write-back. A refill
from the SRAM or an empty record uses the port only for its victim's
write-back, and a clean victim does not use it at all. The worst pattern
for the port is therefore a miss in every second message, each with a dirty
victim and each refilled from the buffer. That happens when every miss
touches the series that the miss before it evicted, for example five series
of one set touched in turn with a hit between the misses.

The spill engine spends these cycles on one such miss:

============================================= ========= =============
Step                                          Read port Engine cycles
============================================= ========= =============
copy of the refill, ahead of write-back words 16        16
write-back words                              16        16
write-back start, valid map set and command,  0         0
beside the words
dirty victim staged through the write port    0         16, beside
                                                        the copy
total                                         32        32
============================================= ========= =============

A write-back starts in the cycle of the last word of the one before and
sends its command once that word has entered the FIFO, so the port is busy
for exactly 32 cycles per miss. Against 44.8 cycles per miss that leaves
12.8 cycles (29 %). The port work that one miss adds is done before the
next miss adds its own, so the backlog does not grow however long the burst
lasts.

An entry is freed when its write-back completion is taken, and completions
are taken in every cycle. A dirty victim is never loaded into the entry that
a refill is being copied from, so an entry freed during its copy keeps its
words until the copy ends. The completion of a miss comes back about 55
core cycles after it (staging, the write-back words, the command crossing,
16 words at 150 MHz and the completion crossing). That is less than two miss
spacings (89.6 cycles), so at most two entries are in use, the one being
written back and the one being staged.
The SRAM meanwhile moves 16 words per 512 ns (31 M words/s) for the
write-backs, or at most 32 (62.5 M words/s) where refills come from the
SRAM, against 105 M.

``tb_spill_unit`` runs this pattern against the spill unit alone with
``+seed=5 +misses=1000 +steady=1 +dirty=100 +fill_stall=0 +resets=0
+core_resets=0 +coverage=0 +pool=12 +repeat=100`` and a miss offered every
``+gap`` core cycles. Every refill after the first twelve comes from the
buffer, so each run ends with ``FAIL`` on the testbench's own check that
every refill source was used. The figures below come from its closing lines
(commit bfb6c71, run by hand). Every copy took 18 cycles from its
hand-over to its refill.

=========== =============================== =====================================
Miss every  Victim buffer                   Misses taken, entry life
=========== =============================== =====================================
22 cycles   full from the 62nd miss         every 359 ns on average
(251 ns)
31 cycles   at most 3 entries, no stall     every 365 ns, entries live 948 ns
(354 ns)                                    at most
32 cycles   at most 2 entries, no stall     every 366 ns, entries live 674 ns
(366 ns)                                    at most
44 cycles   at most 2 entries, no stall     every 503 ns, entries live 674 ns
(503 ns)                                    at most
=========== =============================== =====================================

In the first row the misses after the buffer fills are taken every 359 ns
on average, 31.4 cycles, the 32 port cycles counted above. The port keeps
up with the pattern down to a miss every 32 cycles, and at 31 the misses
are taken every 32 cycles with the buffer carrying the difference. The stall
of the first row is a miss in every message of a line running at 3.91 M
messages/s, twice the miss rate of the stated load and outside it
(Consecutive misses). At one miss in two the port has the margin above.

The top-level case victim_port runs the pattern on both partitions at full
rate for 44 frames, 1,012 misses per partition. It measured (commit
05102aa, ``TOP_CASES=victim_port scripts/run_top.sh ci``) one miss per two
messages exactly, a dirty victim at every miss, 968 refills from the buffer
and 44 from the SRAM per partition (the first miss and the first of each
frame, which comes 1,040 ns after the miss before), ``VB_HIGH_WATER`` 2,
no directory stall cycle and no FIFO overflow. With the decision and local
refill stages and the back-to-back write-backs (commit 34a2ea5,
``scripts/run_top.sh ci``) it gave the same counts and a forward lag of
187 ns at worst, as at the release.

Line FIFO in a burst
~~~~~~~~~~~~~~~~~~~~

Each line brings one message per 22.4 core cycles inside a frame. The
arbiter takes a head of each line every 3 core cycles, so a line drains 7.5
messages per message time whenever the arbiter's output register is free,
and that register waits only on the decoder and the cache unit. In the
pattern above the cache unit spends four slots on each pair of messages
(the miss decision, the hit, the refill write and the replay), 24 of the
44.8 cycles. The spill engine takes each miss request at once, because its
decision stage is free 5 cycles after the miss before, the copy of that miss
(19 cycles) runs beside the next decision, and its staging (16) has ended. No other stall condition of the directory is near, with at
most 2 of the 8 miss entries live, one way of a set pending, no operation
parked and at most 2 of the 32 buffer entries in use. Every operation is
therefore taken within three slots (18 cycles, 206 ns) of its arrival,
before the next message comes. The forwarding line holds at most the
message in flight and the one behind it, and the other line's copy of each
message is dropped as a duplicate within one head time of reaching its
head. Nothing carries over from one pair of messages to the next, so the
fill stays at two messages however long the burst lasts, against the 132
that a line holds before it overflows. A gap confirmed during a burst adds
the hold time of the line FIFO entry under Queue depths, whose directory
stall term is zero here.

The checker measures this as the forward lag, the time from the release of
a message's first copy at the pins to the arbiter's output handshake. In
victim_port it lay between 156 and 175 ns over 4,048 messages. The spread
is less than two core cycles, so no message waited behind another. The case
fails above 512 ns, two message times.

No pattern inside the stated load can therefore fill the victim buffer or
hold more than two messages in a line FIFO, apart from a gap's hold time,
for which the line FIFO entry under Queue depths needs 24 of the 132. A run
of misses in consecutive messages, which is outside the stated load, fills
the buffer as the Run of dirty misses section counts for SRAM refills and
the first row of the table above shows for refills from the buffer. The
directory then stalls, and the line FIFOs absorb the stall.

Stale bound
-----------

The transmit MAC puts the status delta in the next free slot after the new
epoch reaches ``clk_tx``. The worst case is a frame whose last slot has just
begun.

=============================================== ==========
Step                                            Time
=============================================== ==========
epoch level synchronizer into ``clk_tx``        50 ns
(assumed)
rest of the slot in flight                      256 ns
FCS and interframe gap (16 bytes)               128 ns
preamble, headers and the status delta          656 ns
total                                           1,090 ns
=============================================== ==========

When the frame in flight has a slot left, the status delta ends after 50 +
256 + 256 = 562 ns. The specification rounds the worst case to 1.1 us,
against the 10 us limit. Counted from the moment the hole is first seen, the
hold time comes first, 4.0 us by default, for 5.1 us in all.

A consumer that only acts on frames with a good frame check sequence sees
the status delta at the end of its frame. In a 64-slot frame that can be up
to 63 slots and the FCS later, 16.2 us, or 17.3 us after confirmation. The
10 us limit is therefore met at the status delta's own bytes, and a
consumer must act on it as it arrives.

Output capacity
---------------

Every message can change a book, so the consumer port must carry 3.74 M
deltas/s.

============= ============== ============== ===================
Deltas/frame  Wire bytes     Frame time     Deltas/s
============= ============== ============== ===================
24            834            6.67 us        3.60 M
37            1,250          10.00 us       3.70 M
46            1,538          12.30 us       3.74 M
64            2,114          16.91 us       3.78 M
============= ============== ============== ===================

A frame of ``k`` deltas is ``32k + 66`` bytes on the wire (UDP 8, IPv4 20,
Ethernet and FCS 18, preamble 8, gap 12). Frames of 64 deltas carry 3.784 M
deltas/s, 1.22 % above the input. A normalizer clock 100 ppm fast raises the
input by 0.01 %, and an oscillator 100 ppm slow (assumed) lowers the output
by as much, which leaves 1.2 %. Frames of 46 deltas only match the input,
and the largest frame that fits in 10 us has 37 deltas and is slower than
the input. At 24 deltas the port falls 0.14 M deltas/s short, and the
256-entry queue fills in 1.8 ms.

Hold time and A/B skew
----------------------

``HOLD_CYCLES`` of 350 at 87.5 MHz is 4.0 us. The hold timer starts when
the early line passes the hole, and the late line's copy must reach the
arbiter before it expires.

=============================================== ==========
Part                                            Time
=============================================== ==========
normalizer A/B skew at the receive pins         3.00 us
(assumed)
difference of release and crossing between      0.05 us
the lines (assumed)
late copy behind duplicates in its line FIFO,   0.15 us
at most 3 dropped at 4 core cycles each after
a directory stall (assumed)
margin                                          0.80 us
hold time                                       4.00 us
=============================================== ==========

The early line passes the hole no sooner than one message time (256 ns)
after the lost message, which adds to the margin but is not counted.

Epoch wrap
----------

The epoch is 16 bits. Each confirmed gap skips at least one number, so the
epoch returns to a value only after at least 65,536 lost messages, 65,536 x
256 ns = 16.8 ms of the feed at line rate. Outside a transmit reset held
by the host, the delta queue holds a delta for at most about 70 us.

Update clock and age
--------------------

A stamp of the time base cannot give the age. The time base wraps every
2^32 x 8 ns = 34.36 s, and the 30 bits that the record has free would wrap
every 8.59 s as ticks. A series untouched for a multiple of the wrap would
then show a small age. The stored time must come from a count in a unit
coarse enough for 30 bits to cover a trading day, values that could alias
must be cleared before they do (Old values of updated), and the 16-bit age
must saturate rather than wrap.

=============== ========== ==================== ====================
Unit            Unit time  Range of ``U``       Range of the age
                           (2^30 units)         (65,535 units)
=============== ========== ==================== ====================
2^10 ticks      8.192 us   8,796 s, 2.44 h      0.537 s
2^12 ticks      32.768 us  35,184 s, 9.77 h     2.147 s
2^14 ticks      131.072 us 140,737 s, 39.1 h    8.590 s
=============== ========== ==================== ====================

The specification takes 2^12 ticks, the finest of these units whose range
covers a regular session of 6.5 hours with room to spare. ``U`` never takes
the value zero, which ``updated`` keeps for a series with no delta, and
wraps from 2^30 - 1 to 1, so it repeats every ``M = 2^30 - 1`` units
(1,073,741,823 units, 9.77 hours). A board that runs a week passes about
17.2 wraps (604,800 s of 32.768 us units is 18,457,031,250 units), so the
stored values are kept young enough for ``D`` to be exact, instead of
asking for a core reset between sessions.

``U`` advances at every change of time base bit 12, which comes every 4,096
ticks. The synchronizer into ``clk_core`` delays each change by two or
three core cycles, far less than the 32.768 us between changes, so none is
lost. Let ``V`` be the time base value whose changes ``U`` has counted when
a slot takes it. ``V`` trails the time base by the synchronizer delay
alone, so it lies after the arrival time of the operation, which is taken
at the frame's SFD at least 74 bytes (592 ns) before the message is
released, and before the departure time of its delta. Between two slots ``j`` and ``k``
of one series, ``U`` has advanced by the multiples of 4,096 that lie above
``V_j`` and up to ``V_k``:

    ``D(u_k, u_j) = floor(V_k / 4096) - floor(V_j / 4096)``

as long as the right-hand side is below ``M``. With ``arrival_k <= V_k <=
departure_k`` and the same for ``j``, this gives the bounds ``L`` and ``H``
of the Interface document. An interval of ``T`` ticks between the slots
holds ``floor(T / 4096)`` or ``ceil(T / 4096)`` multiples, so the age is
within one unit of the time between the slots. Within the stated load and
with the default hold time, the time from an operation's arrival stamp to
its slot is at most its frame up to the end of the message (12.1 us for
the last of 46 messages), about 0.3 us to the slot, a refill (0.35 us)
and the hold time (4.0 us), 16.8 us in all. The age therefore differs from
the distance of the two arrival times by less than 1.6 units.

Old values of updated
~~~~~~~~~~~~~~~~~~~~~

The age is right whenever every value ``t`` that a slot or the refill check
reads is less than ``M`` units old, because ``D`` is then its true age, and
whenever a cleared value stood for an age of 65,535 or more. Let ``A =
65,535`` and ``W = 2^27 = 134,217,728`` units (73.3 minutes), the length of
an era and of a sweep pass. Every era is ``W`` or ``W - 1`` units long.
The era number is ``R`` (specification, Eras).

============================ ==================================================
Where the value is           Bound on its age while it is not zero
============================ ==================================================
level cache                  ``A + W + e``: it enters at most ``A`` old, from a
                             delta (0) or through the refill check, and the
                             sweep reaches its way at most ``W + e`` later,
                             where it is cleared once ``A`` old
outside the cache, note      ``A + 3W + e``: it left the cache at most ``A + W
current                      + e`` old, and its note, the era of the eviction,
                             is that of the refill's era or the one before, so
                             the eviction lies at most ``2W`` back
outside the cache, note not  at least ``W - 1 > A`` old: the eviction lies
current                      before the era before that of the refill
============================ ==================================================

``e`` collects the waits of a due sweep: behind one operation of the
stream, a way pending for its refill and replays (a sweep of a pending way
is dropped, and the record that then lands passes the refill check), the
refill itself, and commits held by a full delta output for less than the
2^17 units that call for a void pass. At the stated load the first three
stay below one unit of ``U``. A held commit can last up to 2^17 - 1 units,
and with the transmit domain released briefly after each hold, the slot in
progress and the 32 parked operations that go ahead of the sweep can each
be held that long, so ``e`` is at most 33 x 131,071 = 4,325,343 units. The note is dated at the eviction, not at the write-back, so a
record that waits in the victim buffer, for instance while the host holds
the SRAM domain in reset, or an SRAM read that is issued again after such a
reset, keeps its bound however long it waits. The largest bound, ``A + 3W
+ e``, is at most 407,044,063 units, which leaves ``M`` a margin of
666,697,760 units (6.07 hours). A value read with its note not current is at least ``W - 1`` units
old, so clearing it gives the age 65,535 that is due. Nothing in the table
depends on how long the partition has run, so the scheme has no
running-time limit.

The cache bound needs every sweep operation to be taken soon after it is
due. The slot sequencer takes a due sweep ahead of the head whenever the
head is empty or stalled, and otherwise after one operation of the head,
and a miss that waits for the miss request register gives way to it after
16 cycles, so a stalled directory (all miss entries busy, a full victim
buffer while the SRAM domain is held in reset, a set of four pending ways)
never holds it back. The only wait that can last is a slot held in its commit by a full
delta output, which needs the transmit domain held in reset with its queue
full. Such a stall stops every slot and every refill load, so no new value
enters the cache while it lasts. When the commit completes after 2^17 units
(4.29 s) or more, counted in advances of ``U`` so that a hold longer than
``M`` cannot look short, every value in the cache and in every refill in
flight is at least that old. The void pass clears every way, valid, pending
or not, and loads every refill that arrives meanwhile with ``updated``
zero, before any other slot reads a value, so the bound holds after a stall
of any length. The pass takes 1,024 slots of about
seven cycles, 82 us, and follows a stall of seconds at least, in which the
line FIFOs have long overflowed.

Each era pass of the valid map must end before the next advance of ``R``.
The pass writes 512 words of the map in two cycles each, 1,024 cycles, and
takes the port only when no lookup or set is waiting. At the stated load
the map serves at most one lookup per miss and one set per write-back, 2 M
of each per second and partition, which hold the port for at most 6 M of
the 87.5 M core cycles of a second, so the pass ends within about 1,100
cycles (12.6 us) against an era of 73.3 minutes. The notes of the victim
buffer and the read list are expired in the cycle of the advance.

One sweep operation is due every 2^17 units (4.29 s), so the sweep takes a
directory slot of about seven cycles in every 375 million core cycles. It
never allocates, never misses and marks no way dirty, so it takes no SRAM
bandwidth from the miss budget. The refill check compares the record in the
cycle between ``fill_valid`` and the load, which adds no cycle to a refill.

Storage
~~~~~~~

The valid map grows from one bit to three per series, 196,608 bits per
partition, which take 11 block RAMs in their 512 x 36 shape against 4
before, so the spill unit of a partition takes 12 block RAMs with its
victim buffer and the image 112. The era notes of the victim buffer and the
read list (32 and 8 entries of 2 bits), the sweep cursor, ``R``, the void
pass and the four new 32-bit counters are flip-flops.

The gap epoch is 16 bits (Epoch wrap). Over a week of running, a quiet
series that missed its snapshot could look fresh again only after 65,536
confirmed gaps, a confirmed gap every 9.23 s for the whole week.

Size of the delta fields
~~~~~~~~~~~~~~~~~~~~~~~~

The crossed and locked flags, the age and ``U`` add logic to the cache unit
and carry 18 more bits through the delta queue. The figures below are
estimates (assumed) for one partition. ``U`` is a synchronizer, a change
detect and a 30-bit count that wraps to 1. The age is a 30-bit subtraction
modulo 2^30 - 1, its saturation and a 16-bit result. The flags come from one magnitude and
one equality compare of the two level-0 prices in the record to be written
back, registered into the delta a cycle later. That cycle is counted in
the 22 core cycles of Hit latency and takes 11.4 ns of its margin. The delta must be offered
to the builder only with its flags, a cycle after the commit, or it leaves
with the flags of the delta before it.

================================ ====== ==== ===
Part                             CCU2C  LUT4 FF
================================ ====== ==== ===
update clock ``U``               15     12   34
age                              15     40   16
``updated`` in the write-back    0      30   0
crossed and locked               16     14   2
``UPDATE_CLOCK``, ``BOOK_CLOCK`` 0      45   30
cache unit total                 46     141  82
builder, 18 more delta bits      0      20   36
================================ ====== ==== ===

Each CCU2C takes two ``TRELLIS_COMB`` cells, so the cache unit grows by
about 233 cells, 4.2 % of the 5,519 that it had at commit 34a2ea5 (Cache
unit document), and the builder by about 20, 1.2 % of the 1,660 of
``tx_port`` at commit 3182387 (Transmit port and host block document).
Comparing in the compare cycle every price that the operation can leave at
level 0 (the old level 0 or 1 of its side, or its own price) against the
other side, five compares in all, would instead bring the cache unit to
about 405 cells, 7.3 %. Both stay under a tenth in logic.

The builder grows more in block RAM. The 185-bit internal delta is wider
than the 180 bits of five 36-bit blocks, so each delta queue needs a sixth
block, a fifth more than it has. The two builders then take the 12 blocks
that the unit table of the requirements gives them, and the image goes
from 96 to 98 of the 208 DP16KD.

The SRAM traffic does not grow. A hit marks its way dirty at the decision
whatever it does, and every operation that builds a delta already changed
its record, apart from a repeated snapshot start on an open, empty record.

Queue depths
------------

Line FIFO. The line that has passed a hole is held for up to the hold time
of 4.0 us, and a directory stall can add a refill of 0.35 us. 4.35 us is
17 message times. After a core reset the directory and valid map clear for
512 core cycles, 5.85 us or 23 message times. With one message in the
crossing the FIFO needs at least 24 messages. Each 1 us of hold time beyond
the default costs 4 more.

Miss entries. An entry is live from its miss to its last replay, at most
0.35 us of refill and 0.07 us of replay. Misses come at most every 256 ns
from the line, or every 18 core cycles (206 ns) while the core drains a
backlog, so at most 3 entries are live. The 8 entries also cover four
misses to one set at once.

Park queue. The operation that missed is parked, and messages of the same
series arriving during its 0.35 us refill, at most 2 at one every 256 ns,
park behind it. That makes 3, and the fourth place takes a book read.

Victim buffer. 32 records, one 512x36 block, carry the run of 117 derived
above.

Read data FIFO. A refill's 16 words arrive at 150 MHz and drain at 87.5
MHz, 183 ns per record. With room for two records the next refill read can
be issued while the previous record still drains, which matters only when
refills come back to back, after a stall or after an SRAM reset. So it needs
at least 32 words.

Delta queue. An entry is freed only when its frame has left, and the core
side sees the freed pointer advance one entry per transmit cycle, up to 64
cycles (512 ns) after the frame ends. The queue holds the frame in flight
(up to 64), the deltas that arrive while it is sent and freed (17.4 us at
3.74 M/s, 66), and the backlog of a hold released at once (18) with a
status delta (1). That is 149 of the 256 entries. The 107 left carry a
transmit reset of 28.6 us at full input rate before the builder stalls.

Figures that disagree
---------------------

The figures of the requirements agree with each other. 3.91 M messages/s
leaves 22.4 core cycles ("about 22"), 105 M words/s serve 3.28 M misses/s
("3.3 million") and one miss in two at 3.91 M/s is 1.95 M/s ("2
million"). Some estimates of the kasane-ob architecture differ from the
arithmetic above, and the specification keeps the arithmetic.

=============================== =================== =========================
Figure                          Architecture        Specification
=============================== =================== =========================
run of dirty misses carried by  about 130           117, because a run can
the victim buffer                                   end late in a frame and
                                                    records are freed whole
spacing of misses in a run      every 267 ns        every 256 ns inside a
                                                    frame, 267.5 ns on average
hit budget                      about 1.05 us       1.057 us
status delta after confirmation about 1 us          1.09 us at worst
core cycles per message         22.4                22.4 before framing, 23.4
                                                    at the real peak
=============================== =================== =========================
