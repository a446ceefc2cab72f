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
without waiting for the frame check sequence. The frame check sequence is
still checked at the end of the frame and counted. A frame whose data valid
falls before its last message ends, or that carries a receive error, loses
the messages not yet released and is counted as truncated or as an FCS error.
Messages released before that stand, because each carries its own CRC.

Each released message carries the arrival time, the time base value sampled
at the frame's start-of-frame delimiter.

Time base
---------

The time base is a 32-bit count of ``clk_tx`` cycles (8 ns). It is
distributed Gray-coded and synchronized into each domain that stamps with
it. All timestamps in deltas and registers are in these 8 ns ticks.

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
S[47:34] --          reserved, zero
S[63:48] updated     reserved for a last-update time, zero in this release
======== =========== ====================================================

Valid levels of a side are contiguous from level 0. Bids are kept in
strictly decreasing price and asks in strictly increasing price. A series
is stale for an operation carrying epoch ``e`` unless ``fresh`` is set and
``snap_epoch`` equals ``e``. A record that was never written is all zero
apart from its tag, so it is empty and stale.

Operation
---------

The decoder turns every non-heartbeat message into an operation. Host book
reads enter the same stream as operations of kind ``read``.

========== ===== ==================================================
Field      Bits  Meaning
========== ===== ==================================================
seq        32    sequence number of the message
series     16    series index
kind       3     0 new, 1 change, 2 delete, 3 clear, 4 snapshot start,
                 5 snapshot end, 6 read
side       1     0 bid, 1 ask
level      2     message level field
price      32    price
qty        32    quantity
arrival    32    arrival time
epoch      16    gap epoch in force when the arbiter forwarded the message
========== ===== ==================================================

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
               complete`` delta is sent with the stale flag clear. In every
               case ``snap_open`` is cleared.
read           Nothing changes. The record and its stale state are copied to
               the host book buffer in the same slot.
============== ==============================================================

The level of a delta is the level at which the change took place. When it
differs from the message's level field the level mismatch counter counts,
and the update still follows the price. A snapshot that loses a message to a
confirmed gap leaves the series stale, because the gap changes the epoch
between its start and its end.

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
                  book (zero in this release), bit 5 locked book (zero in
                  this release), bits 7:6 zero. For a status delta bits 2:1
                  give the reason: 0 confirmed gap, 1 core reset.
8-11   price      price of the level after the change (removed price for
                  delete, zero for clear, snapshot and status)
12-15  qty        quantity of the level after the change
16-19  arrival    arrival time of the causing message
20-23  departure  time base value when the delta's first byte leaves
24-27  dseq       delta sequence number of the port, one more for every
                  delta sent, status deltas included
28-29  age        reserved for a per-series age, zero in this release
30-31  epoch      epoch under which the delta was built
====== ========== ===========================================================

The stale flag is set when the series was stale after the operation, or when
the delta's epoch differs from the partition's epoch at the moment the
delta is sent.

Internally the cache unit hands the builder a 167-bit delta of series,
seq, op (3 bits), side, level, stale, price, qty, arrival and epoch, in
that order from the most significant bit.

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
partition's epoch differs from the epoch of the last status delta sent in a
completed frame, or when the core domain has left reset since the last
status delta sent in a completed frame.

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
disabled line's messages are discarded.

After a reset the arbiter takes the first message or heartbeat that it sees:
``E`` becomes its number. The epoch resets to zero.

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
clk_core     arbiters, decoders, directories, caches, valid maps, delta queues
             and core-side FIFOs clear; every book becomes stale; each
             transmit MAC sends a status delta with reason core reset
clk_sram     no record is lost: the spill engine reissues every outstanding
             request in order with the next generation and drops completions
             of the old one
clk_tx       TX_CTL falls at once, so the frame in flight fails its frame
             check; the queue keeps every delta not in a completed frame and
             the port resends from the first of them with the same delta
             sequence numbers
clk_host     the register transaction in flight is aborted
============ ================================================================

The delta queue's freed pointer, the next delta sequence number and the epoch
of the last status delta sent are held in the transmit domain but reset only
by the board reset and the core reset, never by the transmit reset alone.
Every crossing FIFO is otherwise cleared from both sides. No port accepts a
transfer while the logic behind it is in reset.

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
