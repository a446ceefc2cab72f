Interface
=========

The engine is the module ``kob_top``. This document gives what is seen at
its ports and registers. Formats and rules are those of the specification.

Top-level ports
---------------

Feed line ``i`` is line ``l`` (A = 0, B = 1) of partition ``p`` with
``i = 2p + l``. Its RGMII signals are bit ``i`` of the clock and control
buses and bits ``4i + 3`` to ``4i`` of the data buses. Consumer port ``p``
uses bit ``p`` and bits ``4p + 3`` to ``4p`` in the same way, and
``sram0_*`` and ``sram1_*`` (``sramP_*`` below) belong to partitions 0
and 1. Partition 0's pins are in the left banks (6 and 7) and partition 1's
in the right banks (3 and 2), all at 1.8 V. The bridge, oscillator, button
and LEDs are in the top banks at 3.3 V. The pin plan gives every pin and its
I/O standard.

================== === ==========================================================
Port               Dir Seen at the port
================== === ==========================================================
osc_25m            in  25 MHz reference of PLL A, on ``URC_GPLL1T_IN``
btn_rst_n          in  board reset, active low, asynchronous
led[3:0]           out high lights the LED: 0 both PLLs locked, 1 both lines of
                       partition 0 up, 2 both lines of partition 1 up, 3 blinks at
                       2.6 Hz (bit 24 of a ``clk_core`` count) while the core
                       clock runs
feed_rxc[3:0]      in  receive clock of line ``i``, 125 MHz +-100 ppm, delayed
                       by the PHY so that data is centred on its edges, on a
                       PCLK pin
feed_rxd[15:0]     in  receive data, bits 3:0 of a byte at the rising edge and
                       bits 7:4 at the falling edge
feed_rx_ctl[3:0]   in  RX_DV at the rising edge, RX_DV xor RX_ER at the falling
                       edge
feed_txc[3:0]      out ``clk_tx`` forwarded, 125 MHz, so that the transmit side
                       of each feed PHY sees a running, idle interface
feed_txd[15:0]     out zero
feed_tx_ctl[3:0]   out low
cons_txc[1:0]      out ``clk_tx`` forwarded, 125 MHz, edges aligned with the
                       data (the PHY adds the clock delay)
cons_txd[7:0]      out transmit data, bits 3:0 of a byte at the rising edge and
                       bits 7:4 at the falling edge
cons_tx_ctl[1:0]   out TX_EN at the rising edge, TX_EN xor TX_ER at the falling
                       edge. TX_ER is never asserted.
mdc[1:0]           out management clock, 2.0 MHz during a transaction and low
                       otherwise, port 0 for the left PHYs and port 1 for the
                       right
mdio[1:0]          io  management data, driven only by the MDIO master while
                       it sends, held high by the board otherwise
phy_rst_n[5:0]     out PHY resets, active low: 0 feed 0A, 1 feed 0B, 2 consumer
                       0, 3 feed 1A, 4 feed 1B, 5 consumer 1
sramP_clk          out ``clk_sram_rd`` forwarded, 150 MHz, 225 degrees after
                       ``clk_sram``
sramP_a[19:0]      out word address ``{series, word}``
sramP_dq[35:0]     io  record word, bit ``j`` of the word on ``dq[j]``
sramP_bw_n[3:0]    out byte write enables, ``bw_n[k]`` covers ``dq[9k + 8:9k]``,
                       all low in every write
sramP_we_n         out low for a write access, high for a read
sramP_ce_n         out low to start an access, high to deselect
sramP_oe_n         out low while the SRAM may drive read data
sramP_adv_ld_n     out low, so every access loads its own address
sramP_cke_n        out held low
sramP_zz           out held low
usb_clk            in  60 MHz clock of the bridge, on a PCLK pin
usb_d[7:0]         io  FIFO data
usb_rxf_n          in  low while the bridge holds a byte for the FPGA
usb_txe_n          in  low while the bridge can take a byte
usb_rd_n           out low to read one byte in each cycle
usb_wr_n           out low to write one byte in each cycle
usb_oe_n           out low to let the bridge drive ``usb_d``
usb_siwu_n         out held high
================== === ==========================================================

Feed lines carry the frames of the specification's Receive frames section.
A line whose receive clock stops is down within 64 core cycles, the
synchronizer delay and two registers. The feed PHYs never transmit a frame.

Each consumer port sends the frames of the Transmit frames section, each
preceded by seven bytes of 0x55 and the SFD and followed by at least 12
bytes of gap. TX_CTL falls at the third edge of the port's transmit clock
after the transmit domain enters reset, within a byte if need be, and
stays low until the domain leaves reset and the gap has passed. A PHY
samples TX_CTL only at those edges, so when ``clk_tx`` stops with PLL A
the frame in flight ends at the third edge after the clock returns. A core reset also ends the frame in flight within a
byte, and the deltas still queued are dropped.

All six ``phy_rst_n`` outputs are low from the board reset until PLL A has
been locked for ``PHY_RESET_CYCLES`` cycles of ``clk_tx`` (a parameter of
the reset controller, default 1,250,000 or 10 ms, which a testbench can
shorten). A later loss of lock and ``RESET_CONTROL`` leave them high, so the
feed links stay up. Every PHY must come up from its strap pins in 1000 Mb/s
RGMII mode with its receive and transmit clock delays enabled. The host can
read and change PHY registers through ``MDIO_COMMAND`` and ``MDIO_STATUS``.

The SRAM samples every address and control at the rising edge of
``sramP_clk``. An access starts at an edge with ``ce_n`` and ``adv_ld_n``
low. The SRAM drives read data for an access at edge ``n`` after edge
``n + 2`` and holds it past edge ``n + 3``, and the FPGA drives write data
for an access at edge ``n`` around edge ``n + 2``. The FPGA never drives
``dq`` in a cycle in which the SRAM drives it. A refill reads, and a
write-back writes, words 0 to 15 of one series in ascending order, and
refill reads may come between the words of a write-back. An SRAM or core
reset can stop a burst after any word. After an SRAM reset the burst is
issued again from word 0, and after a core reset it is abandoned. While the
SRAM domain is in reset, ``ce_n`` is high from the fifth edge of
``sramP_clk`` after the reset starts and ``dq`` is not driven from the
seventh. The accesses already in the controller and pad registers reach
the pins at the first four edges, with their write data two edges later,
which is harmless because an SRAM reset issues every outstanding request
again and a core reset abandons the backing table. While PLL A is unlocked
``sramP_clk`` may stop, and those edges then come when it starts again.

All bridge signals change and are sampled at the rising edge of
``usb_clk``. The FPGA lowers ``usb_oe_n`` one cycle before ``usb_rd_n`` and
takes a byte at every edge where ``usb_rd_n`` and ``usb_rxf_n`` are both
low. It drives ``usb_d`` only while it writes, and the bridge takes a byte
at every edge where ``usb_wr_n`` and ``usb_txe_n`` are both low. While the
host domain is in reset ``usb_rd_n``, ``usb_wr_n`` and ``usb_oe_n`` are high
and ``usb_d`` is not driven. The bytes follow the specification's Register
bus section.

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
0x0001  VERSION       ro   0x00020000
0x0002  RESET_CONTROL rw   bits 3:0 hold receive domains 0A, 0B, 1A, 1B in
                           reset, bit 4 core, bit 5 SRAM, bit 6 transmit;
                           writing bit 7 resets the host domain for 16 cycles
0x0003  SCRATCH       rw   free for the host
0x0004  STATUS        ro   bit 0 PLL A lock, bit 1 PLL B lock, bits 9:2 reset
                           state of receive 0A to 1B, core, SRAM, transmit
                           and the board reset
0x0005  TIME          ro   time base as seen in the host domain
0x0006  MDIO_COMMAND  rw   a write starts a management transaction unless one
                           is busy, and is ignored while busy. Bits 15:0
                           write data, 20:16 register address, 25:21 PHY
                           address, bit 26 read when set, bit 27 bus (0 is
                           ``mdc[0]`` and ``mdio[0]``, 1 is ``mdc[1]`` and
                           ``mdio[1]``). Reads back the last accepted command
0x0007  MDIO_STATUS   ro   bits 15:0 data of the last completed read, bit 16
                           busy, bit 17 done (set when a transaction ends,
                           cleared by the next accepted command), bit 18 no
                           response (the second turnaround bit of the last
                           read was high)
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
0x0E   DISCARDED      ro   messages and heartbeats discarded from a line
                           that is down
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
0x01   UPDATE_CLOCK     ro   update clock ``U`` in bits 29:0, 1 to 2^30 - 1
0x02   AGE_SWEEP        ro   sweep cursor ``C`` in bits 9:0 (set in 9:2, way
                             in 1:0), era ``R`` in bits 17:16, bit 20 void
                             pass in progress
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
0x13   SWEEPS           ro   sweep operations taken into a slot, those of
                             a void pass included
0x14   SWEEP_CLEARED    ro   non-zero values of ``updated`` cleared by a
                             sweep
0x15   REFILL_CLEARED   ro   non-zero values of ``updated`` cleared at a
                             refill's load, by the refill check or in a
                             void pass
====== ================ ==== =================================================

Spill engine (partition base + 0x140)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ================ ==== =================================================
Offset Name             Type Meaning
====== ================ ==== =================================================
0x00   STATUS           ro   bits 5:0 victim buffer entries in use, bit 8
                             generation, bit 9 SRAM domain in reset, bit 10
                             valid map clearing, bit 11 era pass in progress
0x08   REFILL_SRAM      ro   refills read from the SRAM
0x09   REFILL_VICTIM    ro   refills served from the victim buffer
0x0A   REFILL_EMPTY     ro   refills of never-written series
0x0B   WRITEBACKS       ro   write-backs completed
0x0C   VB_HIGH_WATER    ro   most victim buffer entries in use
0x0D   REISSUED         ro   requests issued again after an SRAM reset
0x0E   REFILL_EXPIRED   ro   SRAM refills whose era note was not current at
                             the lookup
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
0x03   BOOK_SPARE_HI    ro   spare field S[63:32], so bit 0 ``snap_open``,
                             bit 1 ``fresh`` and bits 31:2 ``updated``
0x04   BOOK_CLOCK       ro   ``U`` of the book read's slot in bits 29:0
0x10+w BOOK_WORD[w]     ro   bits 31:0 of record word w, w from 0 to 15
====== ================ ==== =================================================

A book read is an operation of kind ``read`` in the partition's operation
stream. Its place in the stream is fixed when the write of ``BOOK_SERIES``
reaches the directory. It goes behind every operation that the directory has
taken and the one offered to it in that cycle, and ahead of every other. It
sees exactly the updates of its series that are ahead of it, and a miss
refills the series as any other operation would. The whole record and its
stale state are copied into the buffer in one slot, so the words read belong
to one version of the record. A write to ``BOOK_SERIES`` while busy is
ignored.

``BOOK_STATUS.busy`` is set by an accepted write of ``BOOK_SERIES`` and
cleared when the copy is made. ``done`` is set at the copy and cleared by
the next accepted write. ``stale`` is the series' stale state for the
read's epoch, which is the partition's ``EPOCH`` when the read joins the
directory's stream. The spare and word registers change only at the copy,
so the host waits for ``done`` before reading them. ``BOOK_SERIES`` reads
back the series of the last accepted read, and a core reset clears it with
``busy`` and ``done``. A core reset leaves the spare and word registers as
they are, and they are not defined before the first copy after
configuration.

``BOOK_CLOCK`` is loaded at the copy with the spare and word registers and
keeps its value across a core reset in the same way. When ``updated`` is
not zero, the series had its last delta ``D(BOOK_CLOCK, updated)`` units of
32.768 us before the read's slot, ``BOOK_CLOCK - updated`` or, when
``updated`` is the larger, ``BOOK_CLOCK - updated + 2^30 - 1``. The
distance is exact, without the 16-bit limit of the delta's age, up to
65,534 units. From 65,535 units on ``updated`` either still holds the
value of the last delta or has been cleared by the age sweep or the refill
check, and which of the two a read finds is not defined. ``updated`` zero
means that the series has built no delta since the core reset or built
its last one 65,535 or more units before the read's slot. The crossed and
locked state of the book follows from the valid bits and level 0 of the
words.

``RESET_CONTROL`` bits 6:0 read back as written and bit 7 reads as zero,
until a host domain reset clears the register.

Delta fields at the consumer port
---------------------------------

The crossed and locked flags of every delta follow from the book rules of
the specification, so a reference model predicts them exactly. The age
depends on when each operation reaches its slot, which the ports do not
show. Its slot lies after the operation's arrival time and before the
departure time of its delta, and this gives the rule that holds at the
ports.

Take a series delta ``k`` and the previous delta ``j`` of its series on
the port, the last one before ``k``, both after the last status delta with
reason core reset. Times are in ticks, counted without wrapping from that
status delta on, and ``departure`` is that of the frame that carried the
delta with a good frame check sequence. With

    ``L = floor(arrival_k / 4096) - floor(departure_j / 4096)``

    ``H = floor(departure_k / 4096) - floor(arrival_j / 4096)``

the age of ``k`` satisfies ``min(L, 65,535) <= age <= min(H, 65,535)``.
The first delta of a series after the status delta with reason core reset
carries age 65,535. These rules hold for any time since the core reset,
across every wrap of ``U``. When both deltas left the port within
32.768 us of their arrival, ``H - L`` is at most 2.

Requests that meet
------------------

Requests meet where two of them can reach one register, record, queue or
line together or close together. The tables below give the outcome at the
ports and registers, or say that the order is free, and name the test that
covers the meeting. Unit testbenches are named with their run or case
(``tb_arbiter``, ties go to line A) and top-level cases by their folder in
``tests/cases``. None means that no test exercises the meeting. Arbiter
outcomes are stated in sequence numbers and messages, because its timing in
core cycles is not part of this interface.

Register bus
~~~~~~~~~~~~

The bridge interface reads a command only after the last reply byte of the
one before has been taken by the bridge, and a write has taken effect in its
unit before its status byte is sent. Commands therefore never overlap.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Requests
     - Outcome
     - Covered by
   * - a write and a read of one register, back to back
     - The read returns the written value, except after a write that was
       ignored (``BOOK_SERIES`` or ``MDIO_COMMAND`` busy, a read-only or
       unlisted address), a write answered with status 1, and
       ``RESET_CONTROL`` bit 7, which reads as zero. Where the write acts in
       another clock domain, the read shows the new value at once and the
       effect follows as in the table of register writes below.
     - ``tb_host_unit`` soak (four runs of 120 random commands, every
       reply predicted); resets (``SCRATCH``); errors (``DST_PORT`` of
       line 1B read back)
   * - accesses to both partitions and to the host block
     - Handled one at a time in the order the commands arrive. Host block
       addresses and every address outside 0x1000 to 0x2FFF are answered in
       the host domain without the core. Both partitions share the core
       domain, so a core reset from any source acts on both.
     - every top-level case
   * - an unlisted address, including partition offsets 0x200 to 0xFFF
     - A read returns zero and a write is ignored, both with status 0.
     - ``tb_host_unit`` host registers (host block); book_reads (offsets
       0x200, 0x3C2 and 0xFFF of both partitions read right after a book
       register, writes to 0x200 and 0x3C0)
   * - a partition access that the core does not answer within 64 host
       cycles
     - Status 1 with zero data. The request has reached the core, so a write
       may still take effect. Its late answer is dropped and the next command
       is served normally. The core answers well inside the limit, and its
       clock stops only with a PLL unlocked, which holds it in reset, so a
       timeout is not expected in operation.
     - ``tb_host_unit`` register handshake (timeout, late answer followed
       at once by another request)
   * - ``MDIO_COMMAND`` written while a transaction is busy
     - Ignored with status 0. ``MDIO_COMMAND`` reads back the command in
       progress, and ``MDIO_STATUS.done`` stays clear until it ends.
     - ``tb_host_unit`` management transactions (command while busy)

Resets
~~~~~~

A write of ``RESET_CONTROL`` takes effect in the host domain when the
command executes. Each of bits 6:0 reaches ``reset_ctrl`` one host cycle
later and asserts its domain reset at once. A domain leaves reset three
edges of its own clock after its last source is released, and its units two
edges after that.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Requests
     - Outcome
     - Covered by
   * - write of ``RESET_CONTROL`` setting one of bits 6:0
     - The domain is in reset before the write's status byte is sent.
       ``STATUS`` shows it two host cycles later. A partition access that
       follows while bit 4 is set is answered with status 1.
     - resets; ``tb_reset_ctrl`` (each request alone)
   * - write of ``RESET_CONTROL`` clearing bit 4, then a partition access
     - The core, and the host's view of it, leave reset within 7 host cycles
       of the write. The next command cannot raise a request sooner than 13
       host cycles after the write, so an access sent right after the status
       byte is served with status 0. A core also held by a PLL stays in
       reset, and the access gets status 1.
     - resets (access right after each release); ``tb_host_unit`` core
       reset sweep (26 commands across the end of a core reset, both
       outcomes seen)
   * - write of ``RESET_CONTROL`` with bit 7 and some of bits 6:0
     - Those domains enter reset at once and leave it when the host reset
       clears the register, about 7 host cycles after the write when the
       bridge takes the status byte without a stall. They leave reset while
       the host domain is still in reset.
     - ``tb_host_unit`` host reset (write of 0x90)
   * - partition access while the core is in reset, from any source
     - Status 1, zero data and no effect.
     - ``tb_host_unit`` register handshake (core in reset); reset_access
       (offsets 0x200, 0x3C2 and 0xFFF of both partitions, a write to
       0x200 and ``HOLD_CYCLES``, with the core held in reset)
   * - partition write in flight when a core reset starts
     - Status 1. The write may have reached its register, but the reset
       returns every partition register to its reset value, and a request
       left standing across the reset is never served after it.
     - ``tb_host_unit`` (write cut by a short core reset, and the same with
       the host kept from seeing the reset)
   * - write to a receive line's registers while its receive domain is in
       reset
     - Takes effect with status 0, because the registers are in the core
       domain. The MAC judges every frame after the reset with the new
       values.
     - reset_access (``DST_PORT`` and ``DST_IP`` of line 1B, then frames to
       the new values and to the old port)
   * - access to the spill block during an SRAM reset
     - Reads are served. The block has no writable register, so a write is
       ignored with status 0.
     - resets (spill ``STATUS`` right after the release)
   * - write to a transmit header register during a transmit reset
     - Takes effect with status 0. The frame resent after the reset, and
       every later frame, carries the new values.
     - reset_access (every header register of partition 0 and ``PORTS``
       of partition 1, with a frame cut by the reset)
   * - host reset, from bit 7 or the board, with a command in flight
     - The command is dropped without a reply. Bit 7 cannot meet a command,
       because its reset starts only after its own status byte. A core
       write that reached the core may have taken effect. A management
       transaction stops with MDC low and MDIO released.
     - ``tb_host_unit`` host reset (in mid-transaction, and in the data
       phase of a management read)

The first access after each reset sees the following.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Domain
     - First access after the reset ends
     - Covered by
   * - clk_core
     - The earliest access that the register bus can deliver reaches the
       units 9 core cycles after they leave reset, because the host must
       first see the reset end. It is served with status 0. Counters read
       zero and writable registers their reset values. Directory ``STATUS``
       bit 8 and spill ``STATUS`` bit 10 stay set for the 512-cycle clear.
       Arbiter ``EXPECTED`` and ``STATUS`` bit 0 stay zero until the first
       message or heartbeat, and ``BOOK_STATUS`` and ``BOOK_SERIES`` read
       zero. Line ``STATUS`` bits 0 and 1, and arbiter ``STATUS`` bits 2 and
       3, are set within 8 core cycles for an enabled line whose clock runs.
       A write of ``BOOK_SERIES`` is accepted, and its read waits for the
       clear to end. ``UPDATE_CLOCK`` reads 1, or 2 when bit 12 of the time
       base has changed since the last three core cycles of the reset.
     - resets (``EPOCH`` of both partitions); ``tb_host_unit`` core reset
       sweep; ``tb_arbiter``, ``tb_rx_line`` and ``tb_tx_port`` (register
       read in the first cycle); ``tb_cache_unit`` (operation taken in the
       first cycle after the clear)
   * - rx_clk[i]
     - The line's registers are in the core domain and are served
       throughout. Line ``STATUS`` bit 2 clears 3 core cycles after the
       receive reset ends and bit 0 rises a cycle later. The counters keep
       their counts. A frame whose preamble starts in the first receive
       clock cycle after the reset is received and counted.
     - resets (``STATUS`` and ``FRAMES_OK`` of each line right after its
       release); ``tb_rx_line`` (receive reset just before a frame)
   * - clk_sram
     - Served throughout. Spill ``STATUS`` bit 9 clears at most 7 core
       cycles after the SRAM domain leaves reset. Bit 8 has flipped and
       ``REISSUED`` has counted the outstanding requests at the start of
       the reset. A miss in the first core cycle after the reset is served
       after the reissued requests.
     - resets (spill ``STATUS``); ``tb_spill_engine``, ``tb_spill_unit``
       (a miss in the first cycle after each reset)
   * - clk_tx
     - Served throughout. Transmit ``STATUS`` bit 9 clears at most 4 core
       cycles after the transmit domain leaves reset, and ``ABORTED`` has
       counted a frame cut by the reset. The port resends from the first
       frame not completed, 12 bytes after the reset ends.
     - resets (transmit ``STATUS``); ``tb_tx_port`` transmit reset
   * - clk_host
     - The next byte read from the bridge starts a command, which is served
       normally. ``RESET_CONTROL``, ``SCRATCH``, ``MDIO_COMMAND`` and
       ``MDIO_STATUS`` read zero, and every domain that the host held in
       reset has been released.
     - resets (``ID`` and ``SCRATCH`` right after bit 7); ``tb_host_unit``
       (command ready as the host reset ends)

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Requests
     - Outcome
     - Covered by
   * - a counter read while the counter counts
     - The read returns the count at the core clock edge at which its unit
       takes the request. An event counted at that edge is left out and
       shows in the next read. All 32 bits are loaded into the answer
       register at that edge, so a read is never torn. Events of the
       receive, SRAM and transmit domains are counted a few core cycles
       after they occur.
     - ``tb_rx_line``, ``tb_arbiter``, ``tb_cache_unit``,
       ``tb_spill_unit`` and ``tb_tx_port`` (counters against their own
       counts); top-level reads as ranges; ``tb_arbiter`` counter read in
       the cycle of an event (``FORWARDED`` read at each edge around its
       count, ``LOST`` read in every cycle across a jump); none for the
       counters of other units in the cycle of an event
   * - two counters compared
     - Each command samples its counter at its own time, at least 20 host
       cycles after the previous one, so the sums of the specification hold
       only once the traffic has stopped.
     - every top-level case (sums over the last reads)
   * - a counter that passes 2^32 - 1
     - It wraps to zero with no flag. ``LOST`` adds modulo 2^32.
       ``VB_HIGH_WATER`` and ``QUEUE_HIGH_WATER`` are maxima and never wrap.
     - arbiter_meet (``LOST`` past 2^32 by three jumps); ``tb_arbiter``
       counters wrap (four arbiter counters loaded near 2^32 - 1); none for
       the counters of other units
   * - a count and a domain reset
     - A core reset clears every partition counter at once. Receive, SRAM
       and transmit resets clear none. An event within a few cycles of a
       reset of its own domain or of the core can be lost. A receive reset
       drops the messages still in its line FIFO, which ``MESSAGES`` has
       counted, so until the next core reset ``MESSAGES`` of both lines
       exceeds the sum that the specification gives.
     - resets (counters read after each reset, as ranges); none for the
       sum after a receive reset

Arbiter
~~~~~~~

``E`` is the expected number of the partition, and a copy is judged when
the arbiter compares the message at the head of its line with ``E``.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Requests
     - Outcome
     - Covered by
   * - both lines holding ``E`` at their heads together
     - Line A's copy is forwarded and line B's counts as a duplicate. This
       holds as well when both wait at the heads for the output. The
       arrival field of the delta is the only place at the ports that shows
       which copy was taken.
     - ``tb_arbiter`` ties go to line A
   * - copies of one number reaching the arbiter at different times
     - The copy judged first while its number is due is forwarded and the
       later copy counts as a duplicate, so at most one copy is forwarded.
       For copies that the MACs release close together, the crossing and
       buffer delays of the two lines decide which is judged first, and that
       choice is free.
     - ``tb_arbiter`` duplicates, holes filled by the other line, random
       skew; basic, latency (either copy's arrival accepted within 300 ns)
   * - first numbers on both lines together after a reset
     - Line A's number becomes ``E`` and line B's head is then judged
       against it. A lower number on line B counts as a duplicate and is not
       counted in ``GAPS`` or ``LOST``.
     - ``tb_arbiter`` first number after reset is a heartbeat (line B two
       cycles later), reset in mid-traffic (order only)
   * - the missing number reaching a head as its gap would be confirmed
     - No gap is confirmed while a head that the arbiter has taken in for
       judging holds ``E``. A copy judged before the confirmation is
       forwarded and no gap is counted. A copy that reaches the line's
       output in the cycle of the confirmation or after it is old, counts as
       a duplicate, and its number is in ``LOST``. Never both.
     - ``tb_arbiter`` (check in every confirmation cycle, missing number
       at each of 15 cycles around the timer's expiry, each trial's whole
       forwarded stream one of the two outcomes); gap, idle_corrupt
   * - a heartbeat and a message with one number
     - The heartbeat is consumed and counted in ``HEARTBEATS`` and never
       moves ``E``. If the number equals ``E`` the message is forwarded. If
       it is ahead, each line that carried one of them has passed the hole up
       to it, the gap up to it is confirmed by the usual rules (at once when
       both lines have passed), and the message is then forwarded. If it is
       old, the message is a duplicate.
     - ``tb_arbiter`` heartbeat equal, ahead on one line, ahead on both,
       and heartbeat and message in one cycle (equal, ahead and old, on
       either line); heartbeat_wrap
   * - a line going down (disabled, clock lost or receive reset) with
       messages waiting
     - Every head of a line that is down, heartbeats included, is discarded
       and counted in ``DISCARDED``. A receive reset clears the line FIFO
       without a count. A line that goes down drops its passed state, and if
       the other line has passed a hole, the gap is confirmed at once.
     - ``tb_arbiter`` gap with the other line down, disabled line;
       clock_loss; errors; arbiter_meet (a message held ahead of ``E`` on a
       line disabled and on a line whose clock stops); held_reset (the same
       on a line in receive reset, passed at d47c3b0)
   * - ``HOLD_CYCLES`` written while a hole is timed
     - The running timer is judged against the new limit, and a timer
       already past it confirms the gap at once. A write that lands as the
       timer reaches the old limit may act on this hole or on the next, and
       that order is free.
     - arbiter_meet (a limit already passed, one not yet reached and a
       longer one, each written while a hole is timed)

Book reads
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Requests
     - Outcome
     - Covered by
   * - a book read and an update of its series at the same moment
     - An update that the directory has taken, or that is offered to it in
       the cycle the request arrives, goes ahead of the read, and every
       other goes behind. At the ports, the record read includes every
       update of the series up to the last one whose delta left the consumer
       port before the write's first command byte, and none whose message
       reached the feed pins after the write's status byte. Between those,
       the place is free, but the record is always the result of the
       series' updates up to one sequence number.
     - ``tb_cache_unit`` random (operation and request at the same edge,
       and the planted read ahead of the operation on offer is caught);
       book_race (writes into bursts of updates every 256 ns)
   * - a book read while its series waits on a refill
     - The read parks behind the operations already parked for the series
       and is replayed in turn, so it sees them and the refilled record.
       Later updates park behind it. With four operations parked it stalls
       the stream like an update. A read of a series that is not cached
       misses and may evict a dirty series.
     - ``tb_cache_unit`` random (slow refills, many book reads);
       ``make model`` (miss_reads); book_reads (a series evicted to the
       SRAM)
   * - a book read while a snapshot of its series is open
     - The record as it stands, with ``stale`` set.
     - ``tb_cache_unit`` snapshot
   * - a book read and a confirmed gap
     - ``stale`` is judged against the epoch in force when the read joins
       the directory's stream, which can come after the write's status byte
       while the directory is stalled. A gap confirmed before then makes the
       read stale, even if every update ahead of it was forwarded before the
       gap.
     - ``tb_cache_unit`` snapshot (a read after a gap with no operation
       behind it), random with gaps that pause the stream; book_race
       (writes from 1.5 us before to 2 us after a gap, without a stall)
   * - a write of ``BOOK_SERIES`` while a read is busy
     - Ignored with status 0. The read in flight keeps its series, which
       ``BOOK_SERIES`` reads back. A write sent after ``done`` has been read
       is accepted.
     - none
   * - reads of ``BOOK_STATUS`` and the buffer during a read
     - ``busy`` is set before the write's status byte is sent and stays set
       until the copy, when ``done`` rises in the same cycle as ``busy``
       falls. The spare and word registers hold the previous copy until
       then.
     - book_reads and the book reads of every case (after the copy);
       book_reset (``BOOK_STATUS`` 1 and the previous copy read while a read
       waits on its refill, passed at 6706e71); none in the cycle of the
       copy
   * - a core reset during a book read
     - The read is dropped. ``BOOK_SERIES``, ``busy`` and ``done`` clear,
       and the spare and word registers keep the last copy.
     - ``tb_cache_unit`` random (reset in mid traffic, at the unit's
       ports); resets (the buffer read after a core reset that follows a
       completed read); book_reset (a read held on the SRAM refill of its
       series until a core reset, then ``BOOK_STATUS``, ``BOOK_SERIES``,
       the spare and word registers and ``BOOK_CLOCK`` read back, passed at
       6706e71)

Records, refills and write-backs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Requests
     - Outcome
     - Covered by
   * - a series missed again while its dirty record waits in the victim
       buffer, before or during its write-back
     - The refill is copied from the youngest buffer entry of the series,
       which holds every update made before the eviction, and
       ``REFILL_VICTIM`` counts it. The SRAM is not read for it.
     - evict_touch; ``tb_cache_unit`` evict_touch; ``tb_spill_unit``;
       ``make model``
   * - a series missed again after its write-back completed
     - The refill is read from the SRAM and equals the record written
       back. At the SRAM pins a read of a series never comes before the last
       word of a write-back of that series issued before the miss.
     - cache_thrash (second pass); ``tb_spill_sram`` (every refill equals
       the last completed write-back)
   * - a write-back completion in the cycle of a miss of its series
     - The refill is copied from the buffer entry, which is not reused until
       the copy ends, or read from the SRAM, which already holds the record.
       Both give the same record, and which of ``REFILL_VICTIM`` and
       ``REFILL_SRAM`` counts it is free.
     - ``tb_spill_unit`` random misses (not aimed at the cycle)
   * - a series evicted dirty twice before its first write-back completes
     - Both copies stay in the buffer and are written back in eviction
       order, so the SRAM ends with the younger. A refill takes the younger.
     - ``tb_cache_unit`` twice_evicted; ``tb_spill_unit``; ``make model``
   * - an SRAM reset with write-backs and refill reads in flight
     - No record is lost. Every outstanding request is issued again in
       order under the next generation, a write-back from word 0. Its buffer
       entry stays until a completion of the new generation, so a miss of
       its series meanwhile is still served from the buffer.
     - resets; ``tb_spill_engine``; ``tb_spill_unit``; ``make model``
       (miss_resets)
   * - a core reset with write-backs in flight
     - The backing table is abandoned. Every series refills as an empty,
       stale record, and a burst at the SRAM pins may stop after any word.
     - resets; ``tb_spill_unit`` (core resets in mid-traffic);
       writeback_reset (writes at the SRAM pins with the core in reset,
       every series refilled empty after it, passed at 6706e71)

Consumer port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Requests
     - Outcome
     - Covered by
   * - deltas of one series and of different series
     - Deltas of one series leave in the order in which the arbiter
       forwarded their messages, also while they wait on a refill. Their
       order across series is free.
     - every top-level case (per series order); ``tb_cache_unit``
   * - a confirmed gap while deltas of the old epoch are queued
     - The status delta takes the next slot, ahead of them, and they leave
       stale. Gaps confirmed in quick succession can give a single status
       delta, which carries the newest epoch.
     - gap (queue deep); ``tb_tx_port`` epoch changes (three in a row)
   * - a core reset with a frame in flight
     - TX_CTL falls within a byte and the queued deltas are dropped. The
       next frame starts with a status delta with reason core reset, delta
       sequence number 0. When a gap is also due, the reason is core reset.
     - ``tb_tx_port`` core reset in mid-frame; resets
   * - a transmit reset at the edge that completes a frame
     - The frame counts in ``FRAMES`` only if its last FCS byte entered the
       output register before the reset was sampled. Otherwise TX_CTL falls,
       the frame fails its frame check sequence, and it is resent with the
       same delta sequence numbers.
     - ``tb_tx_port`` transmit reset (1 ns steps across the commit edge)
   * - a header register written as a frame starts
     - The frame may carry a mix of old and new values, within one field as
       well, and an IPv4 header checksum that matches neither, so the
       consumer may drop it. Later frames carry the new values.
     - none

Delta fields
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Requests
     - Outcome
     - Covered by
   * - two operations of one series back to back, one slot (6 core
       cycles) apart
     - The second reads the record that the first wrote back, ``updated``
       included, so its age counts from the first's ``U``. It is 0, or 1
       when ``U`` advanced between the two slots.
     - every top-level case under the age rule at the ports, with messages
       of one series back to back in evict_touch and age_wrap, and
       ``tb_cache_unit`` back_to_back, 200 updates of one series a slot
       apart with every age exact (all passed at d47c3b0). The ports do
       not show whether two operations took adjacent slots.
   * - a slot at the edge where ``U`` advances
     - The slot takes ``U`` before or after the increment, and that choice
       is free. Its age and the value it stores in ``updated`` come from
       the same ``U``, so the ages of consecutive deltas of a series add up
       to the distance of their slots in units.
     - ``tb_level``, with ``U`` advanced at every edge of a slot and in
       commits held by the delta output, every age and ``updated`` checked
       against the slot's ``U`` and the ages of each line added up against
       the slot bounds (passed at d47c3b0). None at the top level, where
       the ports cannot place a slot at the edge and the age rule holds
       for either choice.
   * - operations parked on a refill
     - Each takes ``U`` at its replay. The missing operation's age includes
       the refill, and each later one counts from the last delta of the
       series before it, which may be that of a replay ahead of it.
     - cache_thrash and evict_touch (operations parked on refills) and
       age_spill (a touch parked on a refill from the victim buffer), each
       under the age rule, and ``tb_cache_unit`` refill_age, where two
       parked updates and a parked read must show a ``U`` no earlier than
       the release of their refill (all passed at d47c3b0)
   * - a series refilled from the victim buffer or the SRAM
     - ``updated`` comes with the record, from the youngest buffer entry of
       the series when there is one, unless the refill check clears it. The
       age counts from the last delta of the series before its eviction.
     - age_spill (refills from the victim buffer and the SRAM 200 us and
       250 us after the last delta, ``updated`` read back after them),
       evict_touch and cache_thrash under the age rule, and
       ``tb_cache_unit`` refill_age, with ``updated`` in every spare nibble
       and refills from one and two dirty copies in the victim buffer and
       from the backing store (all passed at d47c3b0)
   * - a book read and an update of one series
     - The read copies ``updated`` as the last operation ahead of it that
       built a delta left it, or zero once that delta lies 65,535 units or
       more before the read's slot and a sweep or the refill check has
       cleared it. ``BOOK_CLOCK`` is the ``U`` of the read's own slot, and
       ``D(BOOK_CLOCK, updated)`` is the distance to that delta when
       ``updated`` is not zero. An update behind the read changes neither.
     - age_spill, age_wrap and age_saturate (``BOOK_CLOCK`` and
       ``updated`` of each copy against the slots), and ``tb_cache_unit``
       (``BOOK_CLOCK`` and ``updated`` of every read against the
       testbench's ``U``), all passed at d47c3b0. book_race places reads
       among updates of their series but compares their spare field
       without ``updated``.
   * - a core reset with records in the cache, the victim buffer and the
       SRAM
     - ``U`` starts again from 1 and every series refills as an empty record
       with ``updated`` zero, so the first delta of every series carries age
       65,535 whatever the SRAM holds. The book buffer keeps its last copy
       and ``BOOK_CLOCK`` with it.
     - age_spill (first changes of series written to the SRAM before four
       core resets carry 65,535), first_touch and resets (passed at
       d47c3b0), and book_reset (``BOOK_CLOCK`` of the last copy read back
       after the reset, and the first deltas after it) and writeback_reset
       (passed at 6706e71)
   * - a confirmed gap between two deltas of one series
     - The age counts across the gap. The crossed and locked flags follow
       the book whether it is stale or not.
     - gap and snapshot_gap, with the age rule and the model's flags on
       every delta (passed at d47c3b0)
   * - a transmit reset with deltas queued
     - The resent deltas keep their flags and age, and only their departure
       changes. The time base and ``U`` run on through the reset.
     - resets and reset_access (every resent delta compared with its
       flags and age, passed at d47c3b0)
   * - a board reset or a loss of PLL A lock in mid-traffic
     - The time base is held at zero and counts again from the release,
       once PLL A has relocked after a lock loss. ``U`` starts at 1 when the
       core leaves reset and every series starts empty, so the first delta
       of each carries 65,535. After a lock loss ``SCRATCH`` and
       ``RESET_CONTROL`` keep their values, and ``STATUS`` shows both PLLs
       unlocked with the core, SRAM and transmit domains in reset.
     - board_reset and lock_loss (second board reset and a 6 us loss, time
       base at zero at the release, ``UPDATE_CLOCK`` and ``BOOK_CLOCK`` on
       either side, passed at 6706e71); lock_loss_a_stop and
       lock_loss_a_drift with PLL A's outputs stopped or drifting during the
       loss (passed at 77dc596), lock_loss_a_halt with them stopped from the
       moment the lock falls (passed at f5a02dc)
   * - a loss of PLL B lock in mid-traffic
     - The core alone is reset. The time base runs on, ``U`` starts at 1,
       each port sends a status delta with reason core reset and numbers
       its deltas from 0 again, and every series is stale until its
       snapshot. ``STATUS`` shows PLL A locked and PLL B unlocked with the
       core in reset.
     - lock_loss_b_stop and lock_loss_b_drift (``clk_core`` stopped or
       drifting during a 6 us loss, passed at 77dc596)
   * - ``U`` wrapping from 2^30 - 1 to 1
     - ``UPDATE_CLOCK`` goes on at 1. A series delta whose previous delta
       lies before the wrap carries the distance across it, and 65,535 once
       that is 65,535 units or more, after any number of wraps, whether its
       record was in the level cache, the victim buffer or the SRAM.
     - update_wrap (three wraps by jumps of ``U``, series touched one, two
       and three wraps after their last delta from the level cache, the
       victim buffer, an SRAM read in flight and the SRAM, small ages
       across each wrap, ``UPDATE_CLOCK``, ``BOOK_CLOCK`` and ``updated``
       across it); ``tb_level`` and ``tb_cache_unit`` (ages and
       ``updated`` across the wrap, ``U`` started 30 units below it), all
       passed at 04b7d6f
   * - a sweep operation and an update or read of the series in its way
     - They are handled in stream order. The update or read sees the
       record after the sweep, and the sweep sees it after the update.
       Neither changes what the other does to the age, because the sweep
       clears only values 65,535 or more units old.
     - ``tb_cache_unit`` sweep_meet (sweeps of two sets among back-to-back
       updates of their series after a jump, then jumps of ``U`` among a
       random stream with book reads), passed at 04b7d6f. The ports do not
       show a sweep, so none at the top level.
   * - a sweep operation of a way that is pending for a refill
     - The sweep is dropped. The record that lands passes the refill check.
     - ``tb_cache_unit`` sweep_ways (the pending way's old value cleared by
       the refill check, ``SWEEP_CLEARED`` without it); update_wrap (T's way
       pending across a whole turn of sweeps), both passed at 04b7d6f
   * - an advance of ``R`` and the era pass of the one before
     - Not possible: a pass ends within about 1,100 core cycles and an era
       lasts 2^27 - 1 units or more.
     - none
   * - a lookup or write-back of a series in a word that the era pass has
       not reached
     - A lookup finds the note of the era before last not current whether
       or not the pass has reached it. A write-back writes its entry's
       note, ``R`` or ``R - 1``, which the pass leaves as it is, or 3.
     - ``tb_spill_era`` (lookups of words 500 and 1 right after an advance,
       write-backs into word 508 as the pass starts and into word 2 once it
       has passed, lookups meeting the pass at words 0 to 15, passed at
       01a72a5); update_wrap (N2 right after its advance, not aimed at a
       word, passed at 04b7d6f)
   * - a record waiting in the victim buffer or an SRAM read in flight
       across advances of ``R``
     - Its note expires in the cycle of the second advance, and the refill
       check then clears ``updated``.
     - ``tb_spill_era`` (a buffer entry over three advances, an SRAM read
       held over three); update_wrap (V3 in the victim buffer and T's read
       held by an SRAM reset across a whole turn, where a kept note would
       be current again), passed at 04b7d6f
   * - a commit held by a full delta output for 2^17 units or more
     - The void pass clears every non-zero ``updated`` in the level cache
       before any other slot, replay or refill, and the next delta of every
       series carries 65,535.
     - ``tb_cache_unit`` void_pass (``U`` advanced 2^17 times under a held
       commit, a young refill let go in mid-pass loaded with zero), passed
       at 04b7d6f. None at the top level, which would hold the transmit
       domain in reset for 4.29 s.

Register writes
~~~~~~~~~~~~~~~

A write to a register that its unit is using takes effect as follows.

=============================== ==============================================
Register                        Effect
=============================== ==============================================
``CONTROL``                     The arbiter applies the new enable from the
                                next core cycle, as line ``STATUS`` bit 0
                                shows, and the MAC two receive clock cycles
                                later. A frame in progress in the MAC is
                                dropped from that point without a frame
                                count, and while the bit is clear the
                                line's waiting messages are discarded.
``DST_MAC_*``, ``DST_IP``,      Written only while ``CONTROL.enable`` is
``DST_PORT``                    clear. Otherwise a frame may be judged
                                against a mix of old and new values, and its
                                counts and messages are not predicted.
``HOLD_CYCLES``                 Takes effect in the next core cycle, for a
                                running timer as well.
transmit header registers       Written only while the port is idle or held
                                in transmit reset. A frame that starts while
                                they change is not predicted.
``BOOK_SERIES``                 Starts a book read unless one is busy.
``RESET_CONTROL``               Takes effect at once. A domain stays in reset
                                while its bit is set. Bit 7 resets the host
                                domain after the write's status byte.
``SCRATCH``                     No effect.
=============================== ==============================================
