Interface
=========

Registers
---------

Addresses are word addresses. Every register is 32 bits. Counters wrap and
are cleared only by the reset of the domain that holds them. Unlisted
addresses read as zero and ignore writes.

Host block (0x0000)
~~~~~~~~~~~~~~~~~~~

======= ============= ==== ===================================================
Address Name          Type Meaning
======= ============= ==== ===================================================
0x0000  ID            ro   0x4B4F4231
0x0001  VERSION       ro   0x00010000
0x0002  RESET_CONTROL rw   bits 3:0 hold receive domains 0A, 0B, 1A, 1B in
                           reset, bit 4 core, bit 5 SRAM, bit 6 transmit;
                           writing bit 7 resets the host domain for 16 cycles
0x0003  SCRATCH       rw   free for the host
0x0004  STATUS        ro   bit 0 PLL A lock, bit 1 PLL B lock, bits 9:2 reset
                           state of receive 0A to 1B, core, SRAM, transmit
                           and the board reset
0x0005  TIME          ro   time base as seen in the host domain
======= ============= ==== ===================================================

Receive line (partition base + 0x000 for A, + 0x040 for B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ================== ==== ===============================================
Offset Name               Type Meaning
====== ================== ==== ===============================================
0x00   CONTROL            rw   bit 0 enable (reset 1)
0x01   DST_MAC_HI         rw   destination MAC bits 47:32
0x02   DST_MAC_LO         rw   destination MAC bits 31:0
0x03   DST_IP             rw   destination IPv4 address
0x04   DST_PORT           rw   UDP destination port in bits 15:0
0x05   STATUS             ro   bit 0 line up, bit 1 receive clock alive,
                               bit 2 receive domain in reset
0x08   FRAMES_OK          ro   accepted frames with a good FCS
0x09   FRAMES_FCS_ERROR   ro   accepted frames with a bad FCS or receive error
0x0A   FRAMES_FILTERED    ro   frames dropped by the filter
0x0B   FRAMES_TRUNCATED   ro   accepted frames that ended inside a message
0x0C   MESSAGES           ro   messages released to the line FIFO
0x0D   MESSAGE_CRC_ERROR  ro   messages dropped for a bad CRC
0x0E   FIFO_OVERFLOW      ro   messages dropped because the line FIFO was full
====== ================== ==== ===============================================

The filter registers cross to the receive domain as quasi-static values.
They must be written only while ``CONTROL.enable`` is clear. Reset values
are 02:4B:4F:42:0p:0l, 10.0.p.(l + 1) and 30000 + 2p + l for partition p and
line l (A = 0, B = 1).

Arbiter (partition base + 0x080)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ============== ==== ===================================================
Offset Name           Type Meaning
====== ============== ==== ===================================================
0x00   HOLD_CYCLES    rw   hold timer limit in core cycles (reset 350)
0x01   EXPECTED       ro   expected sequence number ``E``
0x02   EPOCH          ro   gap epoch in bits 15:0
0x03   STATUS         ro   bit 0 ``E`` valid, bit 1 hole open, bit 2 line A up,
                           bit 3 line B up
0x08   FORWARDED      ro   messages forwarded
0x09   DUPLICATES     ro   messages dropped as old
0x0A   GAPS           ro   confirmed gaps
0x0B   LOST           ro   sequence numbers skipped by confirmed gaps
0x0C   HEARTBEATS     ro   heartbeats consumed
0x0D   HOLD_EXPIRIES  ro   gaps confirmed by the hold timer
0x0E   DISCARDED      ro   messages discarded from a disabled line
====== ============== ==== ===================================================

Decoder (partition base + 0x0C0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ============== ==== ===================================================
Offset Name           Type Meaning
====== ============== ==== ===================================================
0x08   OPERATIONS     ro   operations sent to the directory
0x09   UNKNOWN        ro   messages of an unknown type
====== ============== ==== ===================================================

Directory and cache (partition base + 0x100)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ================ ==== =================================================
Offset Name             Type Meaning
====== ================ ==== =================================================
0x00   STATUS           ro   bits 7:0 live miss entries, bit 8 clearing after
                             reset
0x08   HITS             ro   operations that hit
0x09   MISSES           ro   misses allocated
0x0A   PARKED           ro   operations parked, the missing operation included
0x0B   REPLAYED         ro   parked operations replayed
0x0C   STALL_CYCLES     ro   cycles with the head operation stalled
0x0D   DELTAS           ro   deltas built
0x0E   NO_CHANGE        ro   operations that changed nothing
0x0F   LEVEL_MISMATCH   ro   changes at a level other than the message's
0x10   DIRTY_EVICTIONS  ro   dirty victims sent to the victim buffer
0x11   CLEAN_EVICTIONS  ro   clean victims dropped
0x12   BOOK_READS       ro   host book reads served
====== ================ ==== =================================================

Spill engine (partition base + 0x140)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ================ ==== =================================================
Offset Name             Type Meaning
====== ================ ==== =================================================
0x00   STATUS           ro   bits 5:0 victim buffer entries in use, bit 8
                             generation, bit 9 SRAM domain in reset, bit 10
                             valid map clearing
0x08   REFILL_SRAM      ro   refills read from the SRAM
0x09   REFILL_VICTIM    ro   refills served from the victim buffer
0x0A   REFILL_EMPTY     ro   refills of never-written series
0x0B   WRITEBACKS       ro   write-backs completed
0x0C   VB_HIGH_WATER    ro   most victim buffer entries in use
0x0D   REISSUED         ro   requests issued again after an SRAM reset
====== ================ ==== =================================================

Transmit port (partition base + 0x180)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ================ ==== =================================================
Offset Name             Type Meaning
====== ================ ==== =================================================
0x00   SRC_MAC_HI       rw   source MAC bits 47:32 (reset 02:4B:4F:42:1p:00)
0x01   SRC_MAC_LO       rw   source MAC bits 31:0
0x02   DST_MAC_HI       rw   destination MAC bits 47:32 (reset
                             02:4B:4F:42:2p:00)
0x03   DST_MAC_LO       rw   destination MAC bits 31:0
0x04   SRC_IP           rw   reset 10.1.p.1
0x05   DST_IP           rw   reset 10.1.p.2
0x06   PORTS            rw   source port in bits 31:16, destination port in
                             bits 15:0 (reset 31000 + p for both)
0x07   STATUS           ro   bits 8:0 queued deltas, bit 9 transmit domain in
                             reset
0x08   FRAMES           ro   frames completed
0x09   DELTAS_SENT      ro   deltas in completed frames, status included
0x0A   STATUS_SENT      ro   status deltas in completed frames
0x0B   QUEUE_HIGH_WATER ro   most deltas queued
0x0C   ABORTED          ro   frames ended by a transmit reset
0x0D   DELTA_SEQ        ro   next delta sequence number
====== ================ ==== =================================================

The header registers cross to the transmit domain as quasi-static values and
must be written only while the port is idle.

Book buffer (partition base + 0x1C0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ================ ==== =================================================
Offset Name             Type Meaning
====== ================ ==== =================================================
0x00   BOOK_SERIES      rw   writing bits 15:0 starts a book read of that
                             series
0x01   BOOK_STATUS      ro   bit 0 busy, bit 1 done, bit 2 stale
0x02   BOOK_SPARE_LO    ro   spare field S[31:0]
0x03   BOOK_SPARE_HI    ro   spare field S[63:32]
0x10+w BOOK_WORD[w]     ro   bits 31:0 of record word w, w from 0 to 15
====== ================ ==== =================================================

A book read is an operation of kind ``read`` queued behind the decoder's
operations, so it sees every update to the series that was forwarded before
the write of ``BOOK_SERIES`` reached the core, and none after. A miss refills
the series as any other operation would. The whole record and its stale
state are copied into the buffer in one slot, so the words read belong to one
version of the record. A write to ``BOOK_SERIES`` while busy is ignored.
