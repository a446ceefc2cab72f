Specification
=============

kasane-ob is an options-chain book engine on one LFE5U-85F in the CABGA756
package at speed grade 8. Two identical partitions each take an A and a B
feed line of 32-byte quote messages over UDP, arbitrate them by sequence
number, keep the top four bid and ask levels of 1,024 cached series, spill
the rest to a 65,536-series backing table in a 36 Mbit synchronous SRAM,
and send a 32-byte delta on the partition's consumer port for every change
of a series' top four levels. A host reads every counter and any book over
a register bus behind a USB FIFO bridge.

All multi-byte fields on the wire are big-endian. Sequence numbers are
compared modulo 2^32: number ``s`` is ahead of ``e`` when ``(s - e) mod 2^32``
lies in 1 to 2^31 - 1, equal when it is 0 and old otherwise.

Feed message
------------

Every message is 32 bytes.

====== ====== ==================================================================
Bytes  Field  Meaning
====== ====== ==================================================================
0-3    seq    sequence number of the partition
4-5    series series index, 0 to 65,535
6      type   message type (table below)
7      side   bit 0: 0 bid, 1 ask; bits 7:1 are ignored
8      level  bits 1:0: level 0 (best) to 3 as the normalizer sees it
9-11   --     reserved, sent as zero, ignored
12-15  price  unsigned price in ticks
16-19  qty    unsigned quantity
20-27  stamp  source timestamp, carried for the host, not used by the engine
28-31  crc    CRC-32 (IEEE 802.3, reflected, initial value all ones,
              final complement, as zlib.crc32) of bytes 0 to 27
====== ====== ==================================================================

====== ============== ======================================================
type   Name           Action
====== ============== ======================================================
1      new            add a price level
2      change         change the quantity of a price level
3      delete         remove a price level
4      clear          remove every level of both sides
5      snapshot start clear the book and open a snapshot
6      snapshot end   close the snapshot
7      heartbeat      ``seq`` carries the number of the next message to come
other  unknown        consumes its sequence number, counted, no book change
====== ============== ======================================================

A message whose CRC fails is dropped in the receive MAC and counted. It
never reaches the arbiter.

A heartbeat uses only ``seq`` and ``crc``, and its other fields are ignored.
A message of unknown type (0 or 8 to 255) is forwarded by the arbiter like
any other, so it advances the expected number, and is then dropped and
counted by the decoder. The CRC of ``123456789`` in ASCII is 0xCBF43926.

Receive frames
--------------

A feed frame is Ethernet II without a VLAN tag, IPv4 without options and UDP,
carrying one to 46 messages back to back.

The receive filter accepts a frame when all of these hold:

- destination MAC equals the line's ``DST_MAC`` register;
- EtherType is 0x0800;
- IPv4 version 4, IHL 5, not a fragment (MF clear, offset zero), protocol 17,
  header checksum correct, destination address equal to ``DST_IP``;
- IPv4 total length is 28 + 32n and UDP length is 8 + 32n, with n from 1 to 46;
- UDP destination port equals ``DST_PORT``. The UDP checksum is not checked.

A frame that fails the filter is dropped whole before any of its messages is
released and counted as filtered. The MAC releases each message of an
accepted frame as soon as its 32nd byte is received and its CRC is checked,
and hands it to the line FIFO 9 receive clock edges after its last byte,
without waiting for the frame check sequence. A message whose receive clock
stops sooner waits until the clock returns. The frame check sequence is
still checked at the end of the frame and counted. A frame whose data valid
falls before its last message ends, or that carries a receive error, loses
the messages not yet released and is counted as truncated or as an FCS error.
Messages released before that stand, because each carries its own CRC.

Each released message carries the arrival time, the time base value sampled
at the frame's start-of-frame delimiter.

Source addresses and the source port are not checked. Bytes between the last
message and the frame check sequence are ignored, but the frame check
sequence covers them. The arrival time lags the last bit of the SFD at the
pins by at most 8 ticks (64 ns).

Frame and message counts
~~~~~~~~~~~~~~~~~~~~~~~~

Bytes are counted from the first byte after the SFD (byte 0), so the
Ethernet, IPv4 and UDP headers take bytes 0 to 41 and message ``k`` takes
bytes ``42 + 32k`` to ``73 + 32k``. Every frame that the MAC receives with
at least 6 bytes after the SFD counts in exactly one frame counter of its
line, the first row below that matches. A shorter fragment counts in none.

================== ============================================================
Counter            Frame
================== ============================================================
FRAMES_FILTERED    fails a filter check, or ends before byte 42
FRAMES_TRUNCATED   accepted, and data valid falls before the last byte of the
                   last message that its UDP length announces
FRAMES_FCS_ERROR   accepted and not truncated, with a wrong frame check
                   sequence or a receive error at any byte
FRAMES_OK          every other frame
================== ============================================================

A truncated frame therefore counts only as truncated, although its frame
check sequence fails as well. A frame that ends inside its frame check
sequence has all its messages and counts as an FCS error. A receive error
inside the headers does not stop the filter, which judges the bytes as
received. If it accepts the frame, the frame counts as an FCS error and
releases no message.

Each message of an accepted frame that is received whole, before data valid
falls and before any receive error, counts in exactly one of
MESSAGE_CRC_ERROR, FIFO_OVERFLOW and MESSAGES, checked in that order. So a
corrupt message that meets a full line FIFO counts as a CRC error. A message
cut short by the end of the frame or by a receive error, and every message
after it, is dropped without a count.

``CONTROL.enable`` reaches the MAC through a synchronizer. While it is
clear the MAC ignores the line. A frame that starts then is neither
received nor counted, and a frame in progress when it clears is dropped
from that point without a frame count. Messages released before that, and
any still in the line FIFO, reach the arbiter, which discards and counts
them.

Time base
---------

The time base is a 32-bit count of ``clk_tx`` cycles (8 ns). It is
distributed Gray-coded and synchronized into each domain that stamps with
it. Timestamps in deltas and registers are in these 8 ns ticks, and the
age of a delta is in units of 4,096 ticks.

The time base is held at zero during the board reset and while PLL A is
out of lock, and nothing else resets it. Both of these hold the core in
reset, so no delta is built across the restart. The receive and host domains
are not reset with it and see the restart as a multi-bit step of its Gray
code, so a ``TIME`` read at that moment can return a value that the time
base never held. The time base stops while ``clk_tx`` stops and wraps every
2^32 ticks (34.4 s), so timestamps are compared modulo 2^32 and carry no
absolute meaning.

Update clock
~~~~~~~~~~~~

The age of a delta is measured with the update clock ``U``, a 30-bit count
of units of 4,096 ticks (32.768 us) that each partition holds in the core
domain. ``U`` is 1 when the core leaves reset and advances by one at every
later change of bit 12 of the binary time base (``time_now[12]``), as seen
in ``clk_core`` through a two-stage synchronizer. It never takes the value
zero. After 2^30 - 1 it goes on at 1, so it wraps every 2^30 - 1 units
(9.77 hours). The host reads it as ``UPDATE_CLOCK``. Note that bit 12 of
the Gray code changes only every 8,192 ticks and must not be used.

The synchronizer is not cleared by the core reset, and the register that
detects a change follows its output while the core is in reset, so the end
of a reset never counts as a change. A change of the time base in the last
three core cycles of the reset can still be counted after it. The two
partitions may differ by one for a cycle at each change.

The distance from a stored value ``t`` of ``U`` to a later value ``u`` is

    ``D(u, t) = u - t`` when ``u >= t``, and ``u - t + 2^30 - 1`` otherwise,

which is the number of advances between them as long as fewer than
2^30 - 1 lie between them. The age sweep and the era notes below keep
every stored value that the engine can still read within that range, so a
partition runs without a core reset for as long as it is powered.

``U`` follows the time base, so it stops when ``clk_tx`` stops and the stop
does not count as age. ``clk_tx`` stops only with PLL A, and PLL A out of
lock holds the core in reset, so no delta is built while the time base
stands and ``U`` starts again from 1 when the core leaves reset. A transmit
reset does not stop the time base, and ``U`` runs on through it.

Eras
~~~~

Each partition divides ``U`` into eras of 2^27 units (73.3 minutes). The
era number ``R`` counts from 0 to 2 and back to 0. It is 0 when the core
leaves reset and advances by one whenever ``U[29:27]`` changes, so the
first era after a core reset and the era that starts at the wrap of ``U``
are one unit shorter. ``R`` serves the era notes of the spill engine
(Directory, miss and refill).

Record
------

A cached or backing record is 16 words of 36 bits. Words 0 to 7 hold the bid
levels and words 8 to 15 the ask levels. Level ``L`` of a side occupies word
``2L`` (price) and word ``2L + 1`` (quantity) of that side, in bits 31:0.
Bits 35:32 of word ``w`` hold bits ``4w + 3`` to ``4w`` of a 64-bit spare
field ``S``.

======== =========== ====================================================
Bits     Field       Meaning
======== =========== ====================================================
S[7:0]   tag         series[15:8], the low 8 bits are the set index
S[11:8]  bid_valid   valid bit of bid levels 0 to 3
S[15:12] ask_valid   valid bit of ask levels 0 to 3
S[31:16] snap_epoch  epoch of the open or last completed snapshot
S[32]    snap_open   a snapshot start has been seen and no end yet
S[33]    fresh       the last snapshot completed under ``snap_epoch``
S[63:34] updated     ``U`` of the last operation of the series that built a
                     delta, zero when none has since the core reset
======== =========== ====================================================

Valid levels of a side are contiguous from level 0. Bids are kept in
strictly decreasing price and asks in strictly increasing price. A series
is stale for an operation carrying epoch ``e`` unless ``fresh`` is set and
``snap_epoch`` equals ``e``. A record that was never written is all zero
apart from its tag, so it is empty and stale.

The spare field lies in the words as follows.

======== ================ ===================================================
Words    Bits 35:32 hold  Fields
======== ================ ===================================================
0, 1     S[7:0]           tag
2        S[11:8]          bid_valid
3        S[15:12]         ask_valid
4 to 7   S[31:16]         snap_epoch
8        S[35:32]         snap_open, fresh and updated[1:0]
9 to 15  S[63:36]         updated[29:2]
======== ================ ===================================================

The price and quantity words of an invalid level are not defined, apart
from those of a record that was never written, and a reader masks them with
the valid bits. Word ``w`` of series ``s`` is held in the SRAM at address
``{s, w}`` (20 bits).

The spare field has no bit left. The crossed-book and locked-book flags of
a delta need no room in the record, because they follow from level 0 of
both sides.

Operation
---------

The decoder turns every non-heartbeat message into an operation. Host book
reads enter the same stream as operations of kind ``read``, and the age
sweep as operations of kind ``sweep``.

========== ===== ==================================================
Field      Bits  Meaning
========== ===== ==================================================
seq        32    sequence number of the message
series     16    series index
kind       3     0 new, 1 change, 2 delete, 3 clear, 4 snapshot start,
                 5 snapshot end, 6 read, 7 sweep
side       1     0 bid, 1 ask
level      2     message level field
price      32    price
qty        32    quantity
arrival    32    arrival time
epoch      16    gap epoch in force when the arbiter forwarded the message
========== ===== ==================================================

Message types 1 to 6 become kinds 0 to 5. Messages of unknown type make no
operation. A read carries the series written to ``BOOK_SERIES``, the epoch
in force when it enters the stream and zero in every other field. A sweep
carries its way's set in series bits 7:0 and the way in the level field,
and zero in every other field.

Book update
-----------

The update reads the whole record, finds the operation's price among the
valid levels of its side, changes the record and writes it back. ``p`` is
the number of valid levels strictly better than the price (higher for bids,
lower for asks).

============== ==============================================================
Kind           Change and delta
============== ==============================================================
new            If a valid level has the price and a different quantity, the
               quantity is replaced and a ``change`` delta is sent. If it has
               the same quantity, nothing changes. Otherwise, if ``p`` is less
               than 4, levels ``p`` to 2 move down one, level 3 falls off,
               the new level is written at ``p`` and an ``insert`` delta is
               sent. If ``p`` is 4, nothing changes.
change         If a valid level has the price and a different quantity, it is
               replaced and a ``change`` delta is sent. Otherwise nothing
               changes.
delete         If a valid level has the price, it is removed, the levels
               below move up one, level 3 becomes invalid and a ``delete``
               delta is sent with the removed price and quantity zero.
               Otherwise nothing changes.
clear          If any level is valid, all become invalid and a ``clear``
               delta is sent.
snapshot start All levels become invalid, ``snap_open`` is set, ``fresh`` is
               cleared, ``snap_epoch`` takes the operation's epoch and a
               ``snapshot start`` delta is always sent.
snapshot end   If ``snap_open`` is set and ``snap_epoch`` equals the
               operation's epoch, ``fresh`` is set and a ``snapshot
               complete`` delta is sent, stale only by the send-time rule
               of Delta. In every case ``snap_open`` is cleared.
read           Nothing changes. The record, its stale state and the ``U`` of
               the slot are copied to the host book buffer in the same slot.
sweep          ``updated`` is cleared when it is not zero and ``D(u, t)`` is
               65,535 or more (Old values of updated). Nothing else changes
               and no delta is sent.
============== ==============================================================

The level of a delta is the level at which the change took place. When it
differs from the message's level field the level mismatch counter counts,
and the update still follows the price. A snapshot that loses a message to a
confirmed gap leaves the series stale, because the gap changes the epoch
between its start and its end.

Every operation other than a read or a sweep builds at most one delta. The delta takes
``seq``, ``arrival`` and ``epoch`` from its operation and the other fields
from this table.

================= ====== ================ ================ ================
Delta             side   level            price            qty
================= ====== ================ ================ ================
insert            side   ``p``            new price        new quantity
change            side   changed level    price            new quantity
delete            side   removed level    removed price    0
clear             0      0                0                0
snapshot start    0      0                0                0
snapshot complete 0      0                0                0
================= ====== ================ ================ ================

Only insert, change and delete deltas are compared with the message's level
field (bits 1:0) for the level mismatch counter. A level that falls off
level 3 makes no delta of its own. Levels updated while a snapshot is open
change the book as usual and their deltas carry the stale flag, because the
series stays stale until the snapshot completes. A snapshot end that only
clears ``snap_open`` changes the record but builds no delta. Every
operation that changes the record marks its way dirty. A read or a sweep
never does.

Each operation takes one value of ``U`` in its slot, when the update
handles it, which for a parked operation is its replay. An operation
that builds a delta measures the delta's age from that value and writes it
into ``updated``, so its record is written back even when nothing else in
it changes. An operation that builds no delta, a read included, leaves
``updated`` as it is, apart from a sweep that clears an old value.

Delta
-----

Every delta is 32 bytes.

====== ========== ===========================================================
Bytes  Field      Meaning
====== ========== ===========================================================
0-1    series     series index, 0xFFFF for a partition status delta
2-5    seq        sequence number of the causing message, 0 for status
6      op         1 insert, 2 change, 3 delete, 4 clear, 5 snapshot start,
                  6 snapshot complete, 7 partition status
7      flags      bit 0 side, bits 2:1 level, bit 3 stale, bit 4 crossed
                  book, bit 5 locked book, bits 7:6 zero. For a status
                  delta bits 2:1 give the reason: 0 confirmed gap, 1 core
                  reset.
8-11   price      price of the level after the change (removed price for
                  delete, zero for clear, snapshot and status)
12-15  qty        quantity of the level after the change
16-19  arrival    arrival time of the causing message
20-23  departure  time base value when the delta's first byte leaves
24-27  dseq       delta sequence number of the port, one more for every
                  delta sent, status deltas included
28-29  age        time since the previous delta of the series, in units
                  of 4,096 ticks, at most 65,535
30-31  epoch      epoch under which the delta was built
====== ========== ===========================================================

The stale flag is set when the series was stale after the operation, or when
the delta's epoch differs from the partition's epoch at the moment the
delta is sent.

Internally the cache unit hands the builder a 185-bit delta of series,
seq, op (3 bits), side, level, stale, crossed, locked, price, qty, arrival,
age and epoch, in that order from the most significant bit.

A partition status delta carries series 0xFFFF, seq 0, op 7, side 0, its
reason in bits 2:1, the stale flag set, the crossed and locked flags clear,
zero price, quantity, arrival and age, and the partition's epoch at the
moment it is sent. When a core reset and an epoch change are both due, the
reason is core reset. Departure is the time base value when the delta's
first byte is at the transmit pins, within 4 ticks.

Crossed and locked flags
~~~~~~~~~~~~~~~~~~~~~~~~

The flags describe the book of the series after the operation. The book is
crossed when bid level 0 and ask level 0 are both valid and the bid price is
above the ask price, and locked when both are valid and the two prices are
equal. Prices compare as unsigned 32-bit numbers, as in the book rules. At
most one of the two flags is set.

====================== =====================================================
Delta                  Crossed and locked
====================== =====================================================
insert, change, delete from the book after the operation
clear, snapshot start  both clear, because no level is valid after the
                       operation
snapshot complete      from the book as the snapshot left it
partition status       both clear
====================== =====================================================

The flags do not depend on the stale state. A delta of a stale series
carries the flags of its book, and so does a delta that leaves stale
because the epoch changed while it was queued. The stale flag says whether
that book can be trusted. A host book read has no flags of its own, and the
host finds them from the valid bits and level 0 of the record words.

Age
~~~

The age of a series delta is the time from the slot of the previous delta
of its series to its own slot, in units of ``U``. With ``u`` the ``U`` of
the operation's slot and ``t`` the ``updated`` field as read, it is given
by the table below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Delta
     - Age
   * - series delta with ``t`` not zero
     - ``min(D(u, t), 65,535)``
   * - series delta with ``t`` zero
     - 65,535
   * - partition status delta
     - 0

``t`` is zero for the first delta of a series since the core reset, and
may be zero once the previous delta lies 65,535 units or more before the
slot, because the age sweep and the refill check clear old values. In both
cases the age is 65,535, which is also what ``min(D(u, t), 65,535)`` would
give. The age therefore equals the time between the two slots in units of
``U``, up to 65,535, however long the partition has run and however long
the series was quiet. A series that built no delta for 65,535 units
(2.15 s) or longer gives its next delta the age 65,535.

The previous delta is that of the last operation of the series that built
one, whatever its kind and its epoch. A series whose previous delta was
built under another epoch still reports the time since that delta, and the
stale flag says whether the book can be trusted. Note that a message that
builds no delta, such as a new level below the top four, leaves the age
running.

``updated`` travels in the record words, so it moves with the record
between the level cache, the victim buffer and the SRAM. A series that was
spilled and refilled, from the SRAM or from the victim buffer, measures its
age from its last delta before the eviction. A refill of a series never
written back since the core reset is an empty record with ``updated`` zero.
A core reset starts ``U`` again from 1 and abandons every record, so every
value of ``updated`` was taken since the last core reset.

The age counts from slot to slot, not from arrival to arrival, so a wait
between an operation's arrival and its slot, such as a refill, moves it. A
delta resent after a transmit reset keeps its age. The Interface document
gives the bound that holds at the ports, and the Derivations document its
arithmetic.

Old values of updated
~~~~~~~~~~~~~~~~~~~~~

A value of ``updated`` that is 65,535 or more units old no longer changes
any age, and is cleared to zero at three places so that no value can grow
2^30 - 1 units old, where ``D`` would alias.

- The age sweep visits every way of the level cache at least once in every
  2^27 units. A sweep operation of a way that is valid and not pending
  reads its record in a slot of its own, and when ``updated`` is not zero
  and ``D(u, t)`` is 65,535 or more, with ``u`` the slot's ``U``, it writes
  the record back with ``updated`` zero. It builds no delta, changes no
  other field, and leaves the way's dirty bit and its place in the LRU
  order as they are. A sweep operation of a way that is invalid or pending
  does nothing.
- The refill check looks at every record as the level cache takes it from
  a refill, whatever its source. It clears ``updated`` when the refill's
  era note is not current, and otherwise when ``updated`` is not zero and
  ``D(u, t)`` is 65,535 or more, with ``u`` the value of ``U`` one core
  cycle before the load.
- Every record outside the level cache carries an era note, the era ``R``
  in which it was evicted: a victim buffer entry in a note of its own, the
  SRAM record in the valid map, and an SRAM read in flight in the read
  list. A note is current when it equals ``R`` or ``R - 1`` (modulo 3).

A clean way whose record the sweep changed may be dropped at its eviction,
because the record that it was refilled from, in the SRAM or the victim
buffer, keeps its own era note.

After a stall of the level cache in one commit for 2^17 units or more,
which only a transmit domain held in reset with the delta queue full can
cause, no value in the level cache is younger than the stall. The cache
then clears every value of ``updated`` in a void pass before it takes
anything else (Age sweep).

Transmit frames
---------------

A consumer frame is Ethernet II, IPv4 (version 4, IHL 5, TOS 0, DF set,
TTL 64, protocol 17, identification counting frames) and UDP with checksum
zero, carrying 1 to 64 deltas. The addresses and ports come from registers.
A frame of 64 deltas has an IP total length of 2,076 bytes.

The transmit MAC starts a frame when a delta is queued or a status delta is
due and the port is idle. The slot count of the frame is the number of
deltas queued at that moment, at most 64, or one when only a status delta is
due. Each slot is filled when it is sent: with the status delta if one is
due, otherwise with the oldest queued delta. A status delta is due when the
partition's epoch differs from the epoch of the last status delta placed in a
frame, or when the core domain has left reset since then. A frame that a
transmit reset aborts does not count, so its status delta is placed again in
the frame that resends it.

A frame of ``k`` deltas is laid out as below, counted from the first byte
after the SFD.

========== ==================================================================
Bytes      Content
========== ==================================================================
0-5        destination MAC (``DST_MAC_HI``, ``DST_MAC_LO``)
6-11       source MAC (``SRC_MAC_HI``, ``SRC_MAC_LO``)
12-13      0x0800
14-33      IPv4 header with total length 28 + 32k, flags and offset 0x4000,
           source ``SRC_IP`` and destination ``DST_IP``
34-41      UDP header with ports from ``PORTS``, length 8 + 32k, checksum 0
42-41+32k  the ``k`` deltas
last 4     frame check sequence
========== ==================================================================

Every frame is preceded by seven bytes of 0x55 and the SFD 0xD5 and
followed by at least 12 bytes of interframe gap. While deltas are queued,
the next frame starts as soon as that gap has passed. A queued delta is one
that is in the queue and not yet placed in a frame. The identification
field has no defined start value and is not checked.

The delta sequence number is zero for the first delta sent after the board
reset or a core reset. A transmit reset rewinds it to the number of the
first slot of the first frame not completed, so the resent deltas keep
their numbers while the same status deltas are due as before the reset.
When the epoch changed during the reset, or the cut frame carried its
status delta in a later slot, the resent frame opens with the status delta
and the deltas behind it move up by one number. Every number is still sent
once in a good frame. A resent delta carries the departure time of its new
sending.

Arbiter
-------

The arbiter holds the partition's expected number ``E``. A message at the
head of a line that equals ``E`` is forwarded and ``E`` advances by one. An
old message is dropped and counted as a duplicate. A message ahead of ``E``
stays at the head of its line, and the line has passed the hole. When both
lines hold ``E`` in the same cycle, line A's copy is forwarded and line B's
becomes a duplicate.

A heartbeat is consumed at once and never changes ``E``. When its number is
ahead of ``E`` the line has passed the hole up to that number.

The hold timer starts when a hole is first seen and stops when no line has
passed it. A gap is confirmed when both lines have passed the hole, when
one has and the other is down, or when the timer reaches ``HOLD_CYCLES``
(default 350 core cycles, 4 us). On confirmation ``E`` jumps to the lowest
number held, the epoch increments, the gap counter counts and the lost
counter adds the numbers skipped.

A line is down when its receive clock has not toggled for 64 core cycles,
when its receive domain is in reset, or when ``CONTROL.enable`` is clear. A
line that is down delivers nothing. Every message or heartbeat at its head
is discarded and counted in the discarded counter, and the line holds no
number. A receive reset also clears the line FIFO, and the messages in it
are dropped without a count.

After a reset the arbiter takes the first message or heartbeat that it sees:
``E`` becomes its number. The epoch resets to zero.

Hold timer and confirmation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line has passed ``E`` while the message at its head is ahead of ``E`` or
the last heartbeat it delivered carried a number ahead of ``E``. A line that
goes down forgets its heartbeats. The timer counts core cycles while at
least one line has passed ``E`` and clears in every cycle in which none
has. So a hole that the other line fills stops the timer, and the next hole
starts it from zero. A write of ``HOLD_CYCLES`` takes effect in the next
cycle, and a running timer that has already reached the new value confirms
the gap at once.

The lowest number held is the lowest of the numbers up to which the lines
have passed ``E``, a head message or a heartbeat number, and a line that is
down holds nothing. The lost counter adds the distance from the old ``E`` to
that number. The hold expiry counter counts only gaps that the timer
confirmed. A heartbeat from either line counts as a heartbeat, unless its
line is down. When both lines present their first number after a reset in
the same cycle, line A's is taken and line B's is then judged against it.

The arbiter handles a message at the head of a line, forwarded or dropped,
in at most 4 core cycles. The default hold time covers an A/B skew of up to
3.0 us between the two copies of a message at the receive pins (see
Performance).

Epoch and stale state
~~~~~~~~~~~~~~~~~~~~~

The epoch is a 16-bit count of confirmed gaps. It is zero after the board
and core resets, increments at each confirmed gap and wraps from 65,535 to
0. Every operation carries the epoch in force when the arbiter forwarded its
message, and its delta carries the same epoch.

Because the epoch wraps, a series whose snapshot completed under epoch
``e`` looks fresh again when the epoch returns to ``e``. That takes a
multiple of 65,536 confirmed gaps with no new snapshot of the series. Each
confirmed gap skips at least one number, so it needs at least 65,536 lost
messages, 16.8 ms of the feed at line rate. The engine does not guard
against this. A host that must exclude it treats a partition as stale once
its gap counter has advanced by 65,536 since the last snapshot it relies
on. The send-time stale rule cannot alias, because a delta stays queued
for at most about 70 us unless the host holds the transmit domain in reset.

Directory, miss and refill
--------------------------

The directory has 256 sets of 4 ways, indexed by series[7:0], with true LRU
per set and tag, valid, pending and dirty state per way. Operations are
handled in order, one at a time.

- An operation whose series matches the refill series of a live miss entry
  is parked behind that entry, in arrival order.
- A hit goes to the level cache.
- A miss takes the least recently used way that is not pending, marks it
  pending and allocates one of 8 miss entries. The victim record is read out
  in the same slot. A dirty victim goes to the victim buffer together with
  the miss request. The operation is parked on its entry.
- When the refill lands, its record is written into the way and the parked
  operations are replayed in order. The way stays pending, and so cannot be
  evicted, until the last parked operation of its entry has been written.
  Then the entry is freed.

The directory stalls the operation at its head when all 8 entries are busy
for a miss, when all four ways of its set are pending, when the victim
buffer cannot take a dirty victim, or when the matching entry's park queue
(4 operations) is full.

The spill engine serves a refill from the youngest victim buffer entry for
its series when there is one, as an empty record when the valid map says
the series was never written, and from the SRAM otherwise. Refill reads go
ahead of write-backs. A refill read is issued only when the read data FIFO
has room for all 16 of its words. A victim buffer entry is freed when its
write-back completes, and the valid map bit of its series is set when the
write-back is issued.

Age sweep
~~~~~~~~~

The sweep keeps a cursor ``C`` of 10 bits that names a way of the level
cache, the set in bits 9:2 and the way in bits 1:0. ``C`` is 0 when the core
leaves reset. While ``C`` differs from ``U[26:17]`` a sweep operation of way
``C`` is due. When it is taken into a slot, ``C`` advances by one (modulo
1,024). ``U[26:17]`` advances every 2^17 units (4.29 s), so in steady
running one sweep operation is due every 4.29 s and every way is visited
once in 2^27 units.

A sweep operation does not pass through the head of the operation stream.
The slot sequencer takes it after any replay that is ready and before the
head, but not twice in a row while the head holds an operation that is not
stalled. A miss that waits in its decision for the miss request register
gives way to a due sweep after 16 cycles, as it does to a ready replay. A
stalled head therefore never holds the sweep back. The head keeps the mark
that its last decision stalled until it is decided again, so when two
sweeps fall due close together, after a commit held for a while, both can
go ahead of a head whose stall has ended, and the stream waits for two
sweeps at most. A sweep has no series, matches
no miss entry, is never parked or stalled and never allocates. It proceeds
to the level cache when its way is valid and not pending, and is dropped at
its decision otherwise. Sweep operations are counted in ``SWEEPS`` and the
non-zero values that they clear in ``SWEEP_CLEARED``. They count in no other
counter of the directory.

Only a slot held in its commit stops the sweep, when the delta output is
full because the transmit domain is held in reset and its queue has
filled. The hold is measured in advances of ``U`` while the slot waits in
its commit, counted up to 2^17 and no further. When a commit completes with
that count at 2^17, the cache runs a void pass. The pass takes 1,024 sweep
operations of ways 0 to 1,023 in turn, each clearing ``updated`` whenever
it is not zero, whatever its age and whether or not the way is valid or
pending. A refill that waits for the cache during the pass is loaded with
``updated`` zero in the next free slot of the level cache. No replay and no
operation of the head is taken until the pass ends, and ``C`` then takes
the value of ``U[26:17]``. The stall left every value at least 2^17 units
old, in the level cache and in every refill in flight, because no slot and
no refill could write the level cache meanwhile and no record left it.

Era notes
~~~~~~~~~

Each victim buffer entry takes a 2-bit era note when it is taken, the
era ``R`` of the slot that evicted its record. The miss request carries
that note with its dirty victim, and it expires there like the others
while the request waits, for instance while the host holds the SRAM domain
in reset and the victim buffer is full. The valid map holds, beside the valid bit of each series, a
2-bit era note, which is written with the valid bit when a write-back of
the series is issued, and takes the note of the write-back's entry. A miss
that is served from the SRAM carries the note read from the valid map in
its read list entry. A refill from the victim buffer carries its entry's
note, and an empty refill counts as current. The refill check judges the
note as it stands when the refill is handed to the cache.

A note of 3 is expired and never current. When ``R`` advances, every note
equal to ``R + 1`` (modulo 3) for the new ``R``, the era before last, must
be set to 3 before ``R`` advances again. The notes held in registers, those
of the miss request's victim, the victim buffer entries, the read list,
the refill being copied or assembled and the refill offered to the cache,
are set in the cycle of the advance, and a note copied from one place to another in or after that cycle
is set as it is copied. A pass over the valid
map sets those of the map, one 128-series word at a time, each word read
and written back in two cycles. The pass takes the map's port only in
cycles in which no lookup or set is waiting, and accepts nothing in the
cycle in which it writes, so that no set writes back a word read before the
pass wrote it. A lookup of a word that the pass has not reached yet finds a
note of the era before last, which is not current either. A note therefore
always holds ``R``, ``R - 1`` or 3 outside the map, and the same inside it
once the pass has passed. The pass is shown in spill ``STATUS`` bit 11, and
SRAM refills whose note was not current when the valid map was read for
the miss are counted in ``REFILL_EXPIRED``. A note that expires later,
while its read waits, clears ``updated`` at the load all the same, but is
not counted there.


Ways, entries and the victim buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A way becomes the most recently used of its set when a hit or a miss is
decided on it. Refill writes and replays leave the LRU order alone. The park queue
of 4 operations includes the operation that missed. A landed refill is
never held back by the operation at the head or by a sweep, and its replays
at most for the 16 cycles in which a miss waits for the miss request
register and for one sweep, so every stall ends once the refills in flight
have landed and the write-backs have completed. A void pass holds replays
and the head for its 1,024 slots but takes refills as they come.

The victim buffer holds 32 records. An entry is taken when the spill engine
accepts a miss with a dirty victim and is freed when that write-back
completes. Write-backs are issued in the order their entries were taken. A
refill reads, and a write-back writes, words 0 to 15 of one record. A
refill read does not wait for a write-back in progress, which resumes after
it.

Where two operations meet on one series, way, set or victim buffer entry,
the outcome is as follows.

=============================== ==============================================
Case                            Outcome
=============================== ==============================================
operation for a series whose    It matches the live entry, so it is parked at
refill lands in the same cycle  the tail of that entry's queue and replayed
                                after the operations parked before it.
operation for a series whose    It is parked at the tail and replayed in turn.
parked operations are being     The entry stays live and the way pending
replayed                        until it has been written.
two operations for one missing  The first allocates the entry and the second
series                          parks on it.
two misses to one set           Each takes its own way, the second the least
                                recently used way that is not pending. A
                                fifth miss to a set whose four ways are
                                pending stalls until one is released.
book read and update of one     They are handled in stream order, so the read
series                          sees exactly the updates ahead of it.
operation for a series whose    It misses as usual and its refill is served
dirty victim is still in the    from the youngest victim buffer entry of the
victim buffer                   series, which holds every update made before
                                the eviction.
series evicted dirty twice      Both copies stay in the victim buffer. Their
before its first write-back     write-backs complete in eviction order, so
completes                       the SRAM ends with the younger copy, and a
                                refill takes the younger copy.
refill and pending write-back   They cannot meet out of order. While the
of one SRAM record              write-back is pending its entry serves the
                                refill, and the entry is neither freed nor
                                reused while a refill is copied from it.
=============================== ==============================================

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously, from the board reset, the lock of the PLL that clocks it and
the host's reset control register.

============ ================================================================
Domain       Reset of that domain alone
============ ================================================================
rx_clk[i]    the MAC restarts at the next start of frame, the line FIFO is
             cleared from both sides and the line is down meanwhile
clk_core     arbiters, decoders, directories, caches, valid maps with their
             era notes, delta queues and core-side FIFOs clear; every book
             becomes stale; ``U`` starts again from 1, the era ``R`` and the
             sweep cursor from 0, and an era or void pass in progress is
             abandoned;
             each transmit MAC sends a status delta with reason core
             reset; a book read in flight is dropped and the book buffer
             keeps its last copy
clk_sram     no record is lost: the spill engine reissues every outstanding
             request in order with the next generation and drops completions
             of the old one
clk_tx       TX_CTL falls within three clock edges, so the frame in flight
             fails its frame check; the queue keeps every delta not in a
             completed frame and the port resends from the first of them,
             numbered as in Transmit frames
clk_host     the register transaction in flight is aborted
============ ================================================================

The delta queue's freed pointer, the next delta sequence number and the epoch
of the last status delta sent are held in the transmit domain but reset only
by the board reset and the core reset, never by the transmit reset alone.
Every crossing FIFO is otherwise cleared from both sides. No port accepts a
transfer while the logic behind it is in reset.

Reset sources and lock loss
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ============================================================
Source            Domains held in reset
================= ============================================================
btn_rst_n low     every domain, and the PHYs through ``phy_rst_n``
PLL A unlocked    ``clk_tx``, ``clk_sram`` and ``clk_core``, because PLL B
                  takes its reference from PLL A and loses lock with it
PLL B unlocked    ``clk_core``
RESET_CONTROL     the domains whose bits are set
================= ============================================================

A domain leaves reset when every source has released it. A host domain
reset returns ``RESET_CONTROL`` and ``SCRATCH`` to zero, so it also
releases every domain that the host was holding in reset. After a loss of
PLL A lock the engine behaves as after the board reset, except that the
receive and host domains, the host block registers and the PHYs were never
reset. While the core is in reset the receive MACs keep running, but their
line FIFOs are not ready, so their messages are dropped without a count.
The core leaving reset for any reason, the board reset included, makes a
status delta with reason core reset due on both consumer ports.

A core reset abandons the backing table. The valid map is cleared, so every
series refills as an empty, stale record whatever the SRAM holds, and a
write-back cut short by the reset does no harm. The SRAM domain may carry
on meanwhile, because the command and write data FIFOs are cleared from both
sides.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

============ ==================================================================
Domain       First access after its reset ends
============ ==================================================================
rx_clk[i]    A frame whose preamble starts in the first receive clock cycle
             after the reset ends is received and counted in full. A frame
             already in progress is ignored.
clk_core     The directory and the valid map clear for 512 core cycles
             (directory ``STATUS`` bit 8 and spill ``STATUS`` bit 10 are set
             meanwhile). The line FIFOs take messages again once both of
             their sides are out of reset. Messages wait for the directory,
             which takes operations when the clear ends, in the line FIFOs
             and in the arbiter and decoder registers, while the first
             message or heartbeat judged, during the clear as well, sets
             ``E``. A register access is served once the host block sees
             the core out of reset.
clk_sram     The outstanding requests are issued again in order with the next
             generation before any new request. A miss accepted in the first
             core cycle after the reset is served after them.
clk_tx       The port resends the first frame not completed, after a
             12-byte interframe gap from the end of the reset.
clk_host     The next byte read from the bridge starts a command.
============ ==================================================================

Register bus
------------

The host reaches the register bus through the USB FIFO bridge. A read is the
three bytes 0x52, address[15:8], address[7:0], answered by a status byte and
four data bytes. A write is the seven bytes 0x57, address[15:8],
address[7:0], data[31:24] to data[7:0], answered by a status byte. Status 0
is success, 1 a timeout of the core handshake (64 host cycles) or a core in
reset, 2 an unknown command byte.

Word addresses 0x0000 to 0x00FF belong to the host block and are answered in
the host domain. Partition 0 has 0x1000 to 0x1FFF and partition 1 has
0x2000 to 0x2FFF, each divided into blocks of 64 words:

====== ==================
Offset Block
====== ==================
0x000  receive line A
0x040  receive line B
0x080  arbiter
0x0C0  decoder
0x100  directory and cache
0x140  spill engine
0x180  transmit port
0x1C0  book buffer
====== ==================

Counters are 32 bits and wrap. The register tables are in the interface
document.

Commands are handled one at a time in the order they arrive. A read whose
status is not 0 still returns four data bytes, all zero. An unknown command
byte is answered by status 2 alone, and the next byte starts a new command.
Addresses outside 0x1000 to 0x2FFF are answered in the host domain without
the core, and those not listed read as zero. A write that sets bit 7 of
``RESET_CONTROL`` is answered first, and the host domain reset starts once
its status byte has been written to the bridge. The host must wait for that
status byte before it sends the next command.

Counters
--------

Every counter counts up by one per event, except the lost counter, which
adds the numbers skipped. Partition counters are held in the core domain.
Events of the receive, SRAM and transmit domains reach them as pulses a few
cycles late, so reading a counter never waits on another clock and only a
core reset clears one. A read returns the count of one core cycle between
the request reaching the core and the answer leaving it.

When no frame is arriving and no operation, refill or frame is in flight,
these sums hold in each partition, counted since the last core reset.

=========================================== ===================================
Sum                                         Equals
=========================================== ===================================
FRAMES_OK + FRAMES_FCS_ERROR +              frames received on the line
FRAMES_FILTERED + FRAMES_TRUNCATED          while it was enabled
MESSAGES of both lines                      FORWARDED + DUPLICATES +
                                            HEARTBEATS + DISCARDED
FORWARDED                                   OPERATIONS + UNKNOWN
OPERATIONS + book reads started             HITS + PARKED
PARKED                                      REPLAYED
OPERATIONS                                  DELTAS + NO_CHANGE
MISSES                                      REFILL_SRAM + REFILL_VICTIM +
                                            REFILL_EMPTY
DIRTY_EVICTIONS                             WRITEBACKS
DELTAS + STATUS_SENT                        DELTAS_SENT
=========================================== ===================================

HITS counts operations, reads included, that find their series in a way
that is not pending. A replay is not a hit. NO_CHANGE counts operations
other than reads and sweeps that build no delta. Sweeps count in no sum. A miss that takes an invalid way
counts as neither a dirty nor a clean eviction.

The sum of messages holds only while neither line of the partition has had
a receive reset since the last core reset. A receive reset clears the
messages in its line FIFO, which ``MESSAGES`` has counted and no arbiter
counter will count. From then until the next core reset, ``MESSAGES`` of
both lines exceeds FORWARDED + DUPLICATES + HEARTBEATS + DISCARDED by the
messages cleared, at most 132 for each receive reset (the most that a line
holds, from the Receive path document). Any sum can also be out by a
counter event that falls within a few cycles of a reset of its own domain
or of the core, because such an event can be lost.

Performance
-----------

The figures below are what verification checks. Their arithmetic and the
assumed figures behind them are in the Derivations document.

================================================ ============================
Figure                                           Value
================================================ ============================
message rate of a partition before framing       3.91 M/s, 22.4 core cycles
                                                 per message
peak message rate of a partition (full 1,500-    3.74 M/s, 23.4 core cycles
byte frames)                                     per message
hit latency, last bit of the frame carrying the  at most 1.5 us (budget
message at the receive pins to the last bit of   1.057 us from the message's
its delta at an idle consumer port               own last bit)
miss latency, measured the same way              at most 1.85 us (the hit
                                                 limit plus one refill of
                                                 0.35 us)
status delta, confirmation of a gap to the last  at most 1.1 us
bit of the status delta at the pins
status delta, hole first seen to the last bit    at most the hold time plus
of the status delta                              1.1 us (5.1 us by default)
A/B skew covered by the default hold time        3.0 us
output capacity with 64-delta frames             3.78 M deltas/s
SRAM capacity at 105 M words/s                   3.28 M misses/s
longest run of consecutive dirty misses that the 117, at the peak rate,
victim buffer carries without a stall            starting with the first
                                                 message of a frame
================================================ ============================

An idle consumer port is one with no frame in flight and its interframe gap
passed when the delta is built. Latency is measured from the copy of the
message that the arbiter forwarded. Every delta of a run of 117 consecutive
dirty misses must meet the miss latency and no record may be lost. A longer
run may stall the directory, which must then lose nothing. The status delta
bound holds at the status delta's own bytes. A consumer that waits for the
frame check sequence of a 64-slot frame learns of the gap up to 16.2 us
later.

A hold time longer than the line FIFO can absorb at line rate makes it
overflow, and the messages lost are counted as overflows.

================= ========== ==============================================
Queue             Depth      Must cover
================= ========== ==============================================
line FIFO         at least   the hold time and a directory stall (17
                  24         messages), and the 512-cycle clear after a
                  messages   core reset (23 messages), plus one crossing
miss entries      8          at most 3 live at the peak rate
park queue        4          the missed operation and 2 more for its series
                  operations during a refill
victim buffer     32 records a run of 117 dirty misses
read data FIFO    at least   two refills, so a refill read can be issued
                  32 words   while the previous record drains
delta queue       256        a frame in flight, the next frame and a
                  deltas     released hold backlog (149), with 107 to spare
================= ========== ==============================================
