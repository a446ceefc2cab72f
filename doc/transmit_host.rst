Transmit port and host block
============================

Each partition has one ``tx_port``. Its core side (``clk_core``) writes
deltas into a dual-clock queue of 256 entries, and its transmit MAC
(``tx_mac``, ``clk_tx``) packs them into frames of up to 64 slots and drives
the RGMII pins through ODDRX1F cells (``rgmii_tx_ddr``). The ports are those
of the microarchitecture. The parameter ``PARTITION`` sets the reset values
of the header registers. The host block has one ``host_unit`` and the
``time_base``.

Delta queue
-----------

The queue is 256 entries of the 185-bit internal delta in six DP16KD
blocks, written in ``clk_core`` and read in ``clk_tx``. The read data passes
three registers: the block RAM's own, its output register and one in the
fabric. Without the output register the block RAM clock-to-out alone takes
4.26 ns of the 6 ns period at 167 MHz, and with it 0.72 ns. Yosys does not
map the output register, so for synthesis ``tx_queue_ram`` instantiates the
blocks in the 36-bit mode with ``REGMODE`` ``OUTREG`` on both ports, as
nextpnr sets it for that mode, and reads the halves in the order that the
build selects (see Block RAM read order). Simulation uses a behavioural
memory with the same three registers. The MAC loads a queue entry no sooner
than 30 cycles after its address or contents last changed, so the third
register is not seen at the pins. Three 9-bit pointers manage the queue.

======== ========== ============================================ =================
Pointer  Domain     Advances                                     Crosses as
======== ========== ============================================ =================
write    clk_core   by one for each accepted delta               Gray, to clk_tx
read     clk_tx     by one for each queued delta put in a slot   not crossed
freed    clk_tx     to the read pointer when the last byte of a  Gray, to clk_core
                    frame enters the output register
======== ========== ============================================ =================

The queue is full when the write pointer is 256 ahead of the freed pointer,
and ``delta_ready`` is low while it is full or being cleared. Between frames
the read pointer equals the freed pointer. A transmit reset sets it back to
the freed pointer, so the port resends from the first delta that is not in
a completed frame.

============== ================ =================================== ===================
Reset          Write pointer    Freed pointer, next delta sequence  Frame in flight
                                number, epoch of the last status
                                sent, core reset status pending
============== ================ =================================== ===================
core reset     zero             zero, zero, zero, set               ended, not counted
transmit reset kept             kept                                ended, ``ABORTED``
                                                                    counts it
============== ================ =================================== ===================

The core reset reaches ``clk_tx`` through a reset synchronizer, so the
transmit side clears as soon as the core reset is asserted. The core side
stays not ready until it has seen the transmit side leave that clear, and
so never compares against a freed pointer from before the reset. The board
reset always asserts the core reset, so the state that survives a transmit
reset needs no board reset port of its own. The queue accepts deltas during
a transmit reset, because neither of its pointers is reset by it. The port
makes its own ``reset_copy`` of the transmit reset, so the copy is placed in
the port's region of the floorplan beside the MAC that it resets.

Frame assembly
--------------

The sequencer puts one byte per ``clk_tx`` cycle into the output register,
which the ODDRX1F takes at the next edge. A frame is the preamble (7 bytes
of 0x55 and 0xD5), 42 header bytes, the slots of 32 bytes and the frame
check sequence, followed by 12 idle cycles. The next frame starts in the
cycle after the twelfth, so back-to-back frames of 64 slots take 2,114 byte
times and carry 3.784 M deltas/s.

When a frame starts, the slot count is fixed at the number of queued deltas,
at most 64, or 1 when only a status delta is due. The IPv4 total length, the
UDP length and the header checksum follow from it and are ready before the
preamble ends. The identification field is the count of completed frames,
so a resent frame keeps its identification. The CRC takes the byte in the
output register, and the first FCS byte uses the CRC of the last payload
byte directly.

The sequencer decodes its byte and gap counters one cycle ahead into
registered flags, so each decision that steers the output, the loads or the
commit registers comes from one flip-flop. The queue level flags are
registered from the write and freed pointers at the edge where the queued
count would be. Each flag equals its expression in every cycle, and a
simulation assertion in the MAC checks this in every testbench.

================= ==============================================================
Flag              Equals
================= ==============================================================
``header_load``   last preamble byte (``PRE``, byte 7)
``header_end``    last header byte (``HDR``, byte 41)
``slot_end``      last byte of a slot (``SLOT``, byte 31)
``slot_load``     ``header_end``, or ``slot_end`` and not ``last_slot``
``last_slot``     one slot left
``depart``        byte 2 of a slot, where the departure time is written
``frame_end``     last FCS byte (``FCS``, byte 3)
``gap_done``      twelve idle cycles counted
``queued_any``    a queued delta, as the write and freed pointers stood a cycle
                  before
``frame_slots``   the slot count of a frame started now, from the same pointers
================= ==============================================================

A frame completes at the edge where its last FCS byte enters the output
register. The freed pointer, the next delta sequence number and the status
state are updated at that edge, and the ODDRX1F takes the byte at the next
edge whatever happens. A transmit reset sampled at that edge or before
clears the output register instead, so TX_CTL is low at the pins one cycle
later, the frame fails its frame check and nothing is committed.

Slot filling
------------

Each slot is chosen at its load edge ``L``, 32 cycles after the previous
one.

====== ================================================================
Edge   Event
====== ================================================================
L      slot loaded with the status delta if one is due, else the next
       queued delta, with its delta sequence number
L + 1  byte 0 in the output register
L + 2  byte 0 taken by the ODDRX1F and on the pins until L + 3
L + 3  ``time_now`` written into bytes 20 to 23 (departure)
L + 32 next slot loaded
====== ================================================================

Departure is therefore the time base value while byte 0 of the delta is on
the pins. A status delta is due when the epoch differs from the epoch of
the last status delta sent in this frame, or in the last completed frame if
this frame has none yet, or when a core reset status is pending and not yet
sent in this frame. Its reason is core reset when both are due. A queued
delta leaves stale when it was built stale or its epoch differs from the
current one.

The crossed and locked flags (byte 7, bits 4 and 5) and the age (bytes 28
and 29) are copied from the queued delta as the cache unit built them, so a
resent delta carries the same values. A status delta carries zero in all
three.

The due flag and the stale test are registered from the value that the
current epoch takes at the same edge, and a status delta always carries
that epoch. Every delta that follows a status delta on the wire, up to the
next one, was therefore judged against the epoch of that status delta, and
the testbench checks this rule on every delta.

The due flag compares against the epoch of the last status delta placed in
this frame, or in the last completed frame if this frame has none yet. That
epoch is a register of its own (``reference_epoch``): a status slot loads it
with the current epoch, a transmit reset returns it to the epoch of the last
completed frame and a core reset clears it. A commit leaves it as it is,
because the commit moves the frame's status epoch into the completed state.

After a transmit reset the resent deltas keep their numbers as long as the
same status deltas are due as before the reset. If the epoch changed during
the reset, the resent frame starts with a status delta and the queued
deltas behind it move up by one number. The same happens when the cut frame
carried its status delta in a later slot, because the resent frame opens
with it. Every number is still sent once in a good frame.

Epoch crossing
--------------

The core side copies ``epoch`` into a shadow register and flips a toggle.
The transmit side synchronizes the toggle, takes the shadow and returns the
toggle as an acknowledge. The core loads a new value only when the previous
change has been acknowledged, so the transmit side always ends on the
newest epoch, and a burst of changes may show as fewer status deltas.

The change reaches the slot decision one core cycle, two synchronizer
cycles and one capture cycle after ``epoch`` changes, 35.4 ns at most.

==================================================== ==========
Status delta after an epoch change                   Time
==================================================== ==========
crossing to the slot decision                        35.4 ns
a slot loaded just before                            256 ns
load to byte 0 at the pins                           16 ns
status delta at the pins, frame in flight            307.4 ns
rest of the last slot, FCS, gap, preamble, header    1,056 ns
and the status delta, counted from the load edge
last byte of the status delta, worst case            1,091.4 ns
==================================================== ==========

The worst case is a change that becomes visible just after the last slot
of a frame was loaded, and it meets the 1.1 us of the specification.

Counters
--------

The transmit port counters are held in the core domain and cleared only by
the core reset. The transmit side records each completed or aborted frame
in an event word (abort flag, slot count and status count) and signals it
with a toggle through ``pulse_sync``. Events are at least 13 transmit
cycles apart (a 12-cycle gap and one preamble byte), so the word is stable
long before the core reads it. ``DELTA_SEQ`` reads the same counter as
``DELTAS_SENT``, because both start from zero at the core reset and grow by
the slots of each completed frame. The queued count in ``STATUS`` and
``QUEUE_HIGH_WATER`` are the write pointer less the freed pointer as seen in
``clk_core``, so a delta counts as queued until its frame completes.

Time base
---------

``time_base`` counts ``clk_tx`` cycles and registers the binary value
``time_now`` and its Gray code ``time_gray`` at the same edge. Its ``rst``
must come from the board reset and PLL A lock only, never from the
transmit bit of ``RESET_CONTROL``.

Host unit
---------

``host_unit`` runs on the bridge clock ``clk_host``, except for the core
side of the register handshake, which runs on ``clk_core``.

============== === ===== ====================================================
Port           Dir Width Meaning
============== === ===== ====================================================
clk_host       in  1     bridge clock, 60 MHz
host_rst       in  1     host domain reset
usb_d_i        in  8     bridge data from the pad
usb_d_o        out 8     data to the pad, from the output registers
usb_d_oe       out 8     output enable per bit, high while the unit drives
                         the bus
usb_rxf_n      in  1
usb_txe_n      in  1
usb_rd_n       out 1
usb_wr_n       out 1
usb_oe_n       out 1
usb_siwu_n     out 1     held high
mdc            out 2     management clock of bus 0 (left PHYs) and bus 1
                         (right PHYs), low while idle
mdio_o         out 2     management data to the pad
mdio_oe        out 2     management data enable, high while the unit drives
mdio_i         in  2     management data from the pad, asynchronous
req_rx         out 4     ``RESET_CONTROL`` bits 3:0, levels
req_core       out 1     bit 4
req_sram       out 1     bit 5
req_tx         out 1     bit 6
req_host       out 1     one-cycle pulse after a write of bit 7 is answered
pll_a_lock     in  1     asynchronous
pll_b_lock     in  1     asynchronous
reset_status   in  8     asynchronous reset states of receive 0A to 1B, core,
                         SRAM, transmit and the board, ``STATUS`` bits 9:2
time_gray      in  32    time base, Gray code
clk_core       in  1
core_rst       in  1
bus_req        out 1     one-cycle strobe, core domain
bus_we         out 1     held from ``bus_req``
bus_addr       out 16
bus_wdata      out 32
bus_ack        in  1     one-cycle strobe
bus_rdata      in  32    valid with ``bus_ack``
============== === ===== ====================================================

The reset controller stretches ``req_host`` to the 16-cycle host reset.
A partition raises ``bus_ack`` three core cycles after ``bus_req`` for its
unit blocks and four cycles after it for the book block, whose read selects
one of 20 words in two registered steps. Every block samples the register
in the cycle after ``bus_req``.

Bridge pads
~~~~~~~~~~~

``host_pads`` holds the I/O registers of the bridge. Every bridge input
(``usb_d``, ``usb_rxf_n`` and ``usb_txe_n``) passes a ``DELAYG`` in
``SCLK_ZEROHOLD`` mode into an ``IFS1P3DX``, and ``usb_d`` leaves from an
``OFS1P3DX``, as the bridge budget of the I/O timing document assumes.

``usb_rd_n``, ``usb_wr_n`` and ``usb_oe_n`` leave from ``OFS1P3BX``
registers. This preset type comes out of configuration high, whereas an
``OFS1P3DX`` would hold all three strobes low until the first ``usb_clk``
edge, and the bridge would hand over a byte and take one at that edge. The
``PD`` inputs are tied low, and the host reset forces the register inputs
high, so the strobes rise at the first clock edge of a host reset. The
simulation library has no model of ``OFS1P3BX``, so ``host_pads`` uses a
plain register in its place when ``SYNTHESIS`` is not defined.

The bus enable ``usb_d_oe`` stays in the fabric. ``kob_top`` writes the pad
as ``usb_d_oe ? usb_d_o : 1'bz``, and nextpnr then puts an inverter LUT in
front of the pad's T input, which keeps any register out of the IOLOGIC
tristate register. The bridge interface below gives the enable a spare cycle
at each end instead, so its 2 to 5 ns of fabric delay are not part of the
bridge budget.

Bridge interface
~~~~~~~~~~~~~~~~

A strobe decided in one cycle is at the pin in the next, and the flags and
data that the bridge presents at an edge reach the logic one cycle after
that edge. The unit keeps a copy of each strobe as it stands at the pin and
as the bridge sampled it. A byte counts as taken when the sampled
``usb_rd_n`` and the captured ``usb_rxf_n`` were both low at the same edge,
and as sent when the sampled ``usb_wr_n`` and the captured ``usb_txe_n``
were.

While it waits for a command the unit holds ``usb_oe_n`` low and lowers
``usb_rd_n`` from the next cycle. The length of a command is known only
from its first byte, so the unit reads the command byte alone and then the
two or six bytes that follow it. A read is issued only while the bytes still
wanted outnumber the reads in flight, at most two. ``usb_rd_n`` may
therefore stay low at edges where ``usb_rxf_n`` is high, but no byte is
lost when ``usb_rxf_n`` rises and no byte of the next command is ever
taken. With no stalls the three bytes of a read command are taken at the
second, fourth and fifth edge after the one at which ``usb_oe_n`` falls.

Replies are written at half rate. A byte is offered with ``usb_wr_n`` low
for one cycle, the next offer waits until the outcome of that one is known,
and a refused byte is offered again. Full rate cannot be reached with
registered pads. When a byte is offered, whether the bridge took the one
before is not yet known, and if the bridge refuses a byte and takes the next
one, the order cannot be restored. A reply of five bytes takes 9 cycles
without stalls.

======================================== ====================================
Event, counted from the edge at which    Edge
the last command byte is taken
======================================== ====================================
``usb_oe_n`` high at the pin             2
``usb_d`` driven                         3
first ``usb_wr_n`` low at the pin        4
first reply byte taken, host register    5
first reply byte taken, core in reset    6
first reply byte taken, timeout          69
======================================== ====================================

The unit releases the bus at the edge after the last reply byte is taken
and lowers ``usb_oe_n`` one edge later. The bus is therefore never driven
at an edge at which ``usb_oe_n`` is low or was low at the edge before.

Commands
~~~~~~~~

Addresses 0x0000 to 0x00FF are the host registers, answered in the host
domain. Addresses 0x1000 to 0x2FFF go to the core. Every other address is
answered in the host domain with status 0 and zero data. ``RESET_CONTROL``,
``SCRATCH`` and ``MDIO_COMMAND`` are cleared by the host reset, so the reset
requests fall when the host domain is reset. ``STATUS``, ``TIME`` and
``MDIO_STATUS`` are sampled at the cycle the command is executed.

Register handshake
~~~~~~~~~~~~~~~~~~

The host side raises ``host_req`` with the write flag, address, data and a
4-bit tag held steady, and lowers it when the answer or a timeout comes. The
core side answers with ``core_ack``, the tag and the read data, held until
the request falls (four-phase). A new request is raised only while the
acknowledge is low.

============ ===================================================================
Core state   Behaviour
============ ===================================================================
wait low     after a core reset, until the request is seen low, so a request
             standing from before the reset is never served
idle         a request seen high issues ``bus_req`` with its fields and tag
busy         waits for ``bus_ack``. If the request fell meanwhile, the answer
             is dropped and the state returns to idle, otherwise the
             acknowledge rises
acked        lowers the acknowledge when the request falls
============ ===================================================================

The host accepts an acknowledge only when its tag matches the request. The
tag counter is not reset by the host reset, so an answer to an aborted
transaction never matches the next one. A late answer after a timeout is
dropped on the core side, so the following request is served normally, and
a stray acknowledge would still be ignored for its tag.

The timeout is 64 host cycles, counted from the second edge after the
command's last byte is taken. A core in reset, seen through a synchronizer
of ``core_rst``, is answered with status 1 before any request is raised,
and a request in flight when the core enters reset is answered the same
way. A core that never answers leaves the core side busy, and every later
access times out until the core is reset. The host reset lowers the request
and drops the transaction in flight without a reply. A write that reached
the core before the reset may have taken effect.

PHY management
~~~~~~~~~~~~~~

``mdio_master`` runs the two clause 22 management buses in the host domain,
one transaction at a time. A write of ``MDIO_COMMAND`` starts a transaction
on the bus it selects unless one is busy, and ``MDIO_STATUS`` shows its
progress and result. Only the selected bus is clocked.

MDC is ``clk_host`` divided by 30 (``HALF_PERIOD`` of 15 cycles), 2.0 MHz
with 250 ns high and 250 ns low, which keeps the 2.5 MHz limit of clause 22
with room for the tolerance of the bridge clock. A frame is 32 ones of
preamble, the start bits 01, the operation (01 write, 10 read), the PHY and
register addresses, two turnaround bits and 16 data bits, most significant
bit first. The unit changes MDIO at the clock edge at which MDC falls. In a
read it releases MDIO for both turnaround bits and the data, and samples MDIO
through a two-stage synchronizer at the edge at which it raises MDC.

========================================================= =============
Margin                                                    Value
========================================================= =============
unit data at the PHY, setup and hold around MDC rising    250 ns each
PHY data (valid 300 ns after MDC rises) before the sample 166 ns, less
                                                          the MDC pad and
                                                          trace delay
PHY data held after the sample                            33 ns and more
========================================================= =============

The second turnaround bit of a read is sampled as well. A PHY drives it low,
so a high bit sets the no-response flag, and the data then reads 0xFFFF
through the board pull-up. After the last rising edge MDC stays high and
then low for 250 ns each before ``busy`` clears, so the next preamble starts
no earlier than 500 ns after that edge, later than a PHY may still drive
read data (300 ns). A transaction takes 32.25 us.

A host reset stops the buses at once, with MDC low and MDIO released, and
clears ``MDIO_COMMAND`` and ``MDIO_STATUS``. A PHY that was cut off in the
data phase of a read keeps driving MDIO until it has seen the rest of its
clocks. The first transaction on each bus after configuration or a host
reset therefore starts with 32 clocks with MDIO released, which end such a
read, and takes 48.25 us.

Block RAM read order
--------------------

Every block RAM of the design is a DP16KD in the 36-bit mode (512 x 36),
written on port A and read on port B. Yosys maps the inferred memories onto
it, and ``tx_queue_ram`` instantiates the six blocks of each delta queue.
nextpnr-ecp5 0.11.1 writes such a block into its text configuration as EBR
mode ``PDPW16KD`` with ``DATA_WIDTH_R`` 36, which is the only 36-bit setting
that the Project Trellis database holds for the EBR tiles.

==================== =================== ====== ====================================
Memory               Size per partition  Blocks Mapped by
==================== =================== ====== ====================================
line buffers         2 x 512 x 72        8      Yosys, or ``scripts/bram_map.v``
directory sets       256 x 50            4      Yosys, or ``scripts/bram_map.v``
record banks         2 x 512 x 576       64     Yosys, or ``scripts/bram_map.v``
victim buffer        512 x 36            2      Yosys, or ``scripts/bram_map.v``
valid map            512 x 128           8      Yosys, or ``scripts/bram_map.v``
delta queue          256 x 185           12     ``tx_queue_ram``
==================== =================== ====== ====================================

The block counts cover both partitions. Yosys's map and nextpnr's
conversion of a PDPW16KD cell into a DP16KD give a 36-bit word the same
write pins and opposite read pins.

============== ==================================== ====================================
Word bits      Yosys, Lattice library, block RAM    nextpnr, ECP5 packer, PDPW16KD
               map (``$__PDPW16KD_``)               conversion
============== ==================================== ====================================
write 17:0     DIA0 to DIA17                        DIA0 to DIA17, from DI0 to DI17
write 35:18    DIB0 to DIB17                        DIB0 to DIB17, from DI18 to DI35
byte enables   ADA0 to ADA3                         ADA0 to ADA3, from BE0 to BE3
read 17:0      DOA0 to DOA17                        DOB0 to DOB17, from DO0 to DO17
read 35:18     DOB0 to DOB17                        DOA0 to DOA17, from DO18 to DO35
============== ==================================== ====================================

Both tools take a read narrower than 36 bits from DOB. nextpnr routes every
pin by name into the tile, and its ECP5 bitstream writer sets nothing that
moves the halves, so only one of the two read orders can be the silicon's.
Because the write side is the same in both, the difference is not a swap
applied alike to the write and the read port, which would only store the
halves the other way round and could not be seen. It is an exchange of the
read halves alone, and it corrupts every word.

If the silicon's order is not the image's, every memory in the table
returns bits 35:18 of each written word as bits 17:0 and the reverse. The
directory then reads its tags exchanged and nearly every lookup misses, the
record banks return the price and quantity words exchanged, the victim
buffer writes exchanged records to the SRAM, the valid map answers with the
bits of other series, and the delta queue sends every delta with its halves
exchanged. The line buffers are exposed only while they hold a backlog,
because Yosys adds a bypass register to their read port and a word read in
the cycle after it was written comes from that register, not from the
block.

Evidence
~~~~~~~~

The conversion's column is the order of a PDPW16KD whose DO0 is taken as
bit 0 of the read word. Before Yosys's memory mapping was rewritten, its
ECP5 library mapped 512 x 36 memories onto PDPW16KD itself and left the
conversion to nextpnr. The block RAM map of Yosys's ECP5 technology library
of that time (``$__ECP5_PDPW16KD``) took its pins from the 36-bit list of
the library's block RAM connection generator, and that list connects the
read word the other way round. Through both tools the halves were placed as
follows.

============== ======================== ====================== =================
Word bits      Old Yosys list, PDPW16KD nextpnr conversion     DP16KD pins
============== ======================== ====================== =================
write 17:0     DI0 to DI17              DI0 to DI17 to DIA     DIA0 to DIA17
write 35:18    DI18 to DI35             DI18 to DI35 to DIB    DIB0 to DIB17
read 17:0      DO18 to DO35             DO18 to DO35 to DOA    DOA0 to DOA17
read 35:18     DO0 to DO17              DO0 to DO17 to DOB     DOB0 to DOB17
============== ======================== ====================== =================

Read bits 17:0 reached DOA, as Yosys's DP16KD map gives today. The list and
the conversion were added together, in the Yosys pull request "ecp5: Add
support for mapping 36-bit wide PDP BRAMs" and the nextpnr pull request
"ecp5: Adding support for 36-bit wide PDP RAMs", both opened on 1 October
2019, and the Yosys request names the nextpnr one as pending. The exchange
in the list undoes the one in the conversion, which points to one intended
order rather than a slip in either. The two tools therefore agreed when the
conversion was written, and read bits 17:0 on DOA is the order that both
were built against. A hand-instantiated PDPW16KD that takes DO0 as bit 0
gets the other order, which is why ``scripts/check_bram.py`` rejects a
PDPW16KD cell.

This favours the image's default order, but it does not settle the
silicon. Neither tool says how the order was found or whether it was tried
on a device, neither has a simulation model of the block, and no vendor
model, pin list or board was available. The silicon's order is shown only
by a board, at step 4 of doc/bring_up.rst.

The connection generator was read in the Yosys revision that holds the
36-bit list, with the ECP5 block RAM map of the same period, and the
conversion in the ECP5 packer of current nextpnr. The 36-bit pin list that
the generator writes could not be reached, so its content is taken from the
generator.

Build option
~~~~~~~~~~~~

``BRAM_READ`` sets the order for which the image is built. ``make synth``,
``make pnr``, ``make pnr-seeds``, ``make gate`` and ``make release`` take
it, and every block RAM of the design follows it.

========== =================================================== ===============
Value      Synthesis                                           Read 17:0 on
========== =================================================== ===============
yosys      one ``synth_ecp5`` run with Yosys's own map, as     DOA
(default)  released
exchanged  ``synth_ecp5`` stopped before its memory map,       DOB
           ``memory_libmap``, ``scripts/bram_map.v`` for every
           512 x 36 block, then ``synth_ecp5`` from its memory
           map on; ``tx_queue_block`` built with
           ``BRAM_READ_EXCHANGED``
========== =================================================== ===============

The yosys netlist is the released one. At commit 2e7a5ef it equals the
netlist of 5a8df7b cell for cell and net for net, and differs only in the
source locations of ``tx_queue_ram``. The exchanged netlist of
``make synth BRAM_READ=exchanged`` at 2e7a5ef has 25,964 LUT4 against
25,884, and its timing has not been closed. The split alone changes the
netlist, because it changes Yosys's internal names and with them the
results of ABC. The same split run without ``scripts/bram_map.v``, on the
RTL of 2e7a5ef in the yosys order, gave 25,933 LUT4. The default therefore
keeps the single run, so that its image stays the one whose timing the
releases closed.

The order is an argument of ``scripts/synth.sh``, so it is part of the
synthesis stage's key, and ``build/stamps/bram_read`` is rewritten only when
the variable changes, so that make remakes the netlist for the other order.
``build/synth/bram_read.txt`` records the order of the netlist,
``scripts/pnr.sh`` copies it beside each seed's bitstream, the netlist run
writes it into its run folder, and ``make release`` fails when any of them
differs from the order asked for.

Check
~~~~~

``scripts/check_bram.py`` runs in ``make synth`` with the order asked for
(``--read-order``) and keeps the design to the case described here, so
that the read order stays the only open point and is common to every block.
It fails on any of these:

- a PDPW16KD cell, which nextpnr converts with its own order, so the design
  would hold both orders;
- different widths on the two ports, because a narrow port reads one half
  through DOB in both tools and would be exposed differently;
- a 36-bit block that writes on port B;
- used byte lanes of one write with different enables, or enables of used
  lanes tied low. The tools agree on the lanes, so this rule keeps every
  write a whole word rather than guarding against the order;
- a non-zero ``INITVAL``, which Yosys lays out in its own word order;
- a 36-bit block that reads in the other order. A block of Yosys's own map
  is taken to read in the yosys order, because that map wires it so. Every
  other block is judged by its pins against the words ``read_data`` and
  ``write_data`` that ``scripts/bram_map.v`` and ``tx_queue_block`` name
  beside it, and fails when the words are missing, when the read pins
  follow neither order or when write bits 17:0 are not on DIA.

On the netlist of ``make synth`` at commit 2e7a5ef the check passes with 98
DP16KD, 86 mapped by Yosys and 12 instantiated by ``tx_queue_ram``, all
reading in the yosys order, and the same netlist checked with
``--read-order exchanged`` fails with 98 faults. Every used lane of each
block shares the write enable, and the twelve unused lanes (the last block
of each directory, valid map and delta queue) are tied low by Yosys or
carry no data. The netlist of ``make synth BRAM_READ=exchanged`` at the same
commit passes with 98 DP16KD in the exchanged order, 86 through
``scripts/bram_map.v`` and 12 of ``tx_queue_ram``, and fails with 98 faults
when it is checked with ``--read-order yosys``.

Netlist runs
~~~~~~~~~~~~

The block RAM model of the netlist run (``tb/models/ecp5_bram_sim.v``)
reads a 36-bit word in the yosys order, or in the exchanged order when it is
built with ``BRAM_READ_EXCHANGED``. The run takes the netlist's order unless
``GATE_BRAM_READ`` names the other, and a run in the other order goes to
``build/top/gate_model_ORDER``. A model in the netlist's order stands for
silicon that matches the image, and the other stands for silicon that does
not.

The runs below were made at commit 2e7a5ef, two at a time, each in 10 to 12
minutes. Each run of ``basic`` reads ``HITS`` and ``MISSES`` of both
partitions at its end.

============================================================ ========= ========= ===================== ====== ========== ==========
Command                                                      Netlist   Model     Checker               Frames P0 HITS,   P1 HITS,
                                                                                                                 MISSES     MISSES
============================================================ ========= ========= ===================== ====== ========== ==========
``make gate``                                                yosys     yosys     PASS                  84     169, 6     170, 6
``make gate GATE_BRAM_READ=exchanged``                       yosys     exchanged FAIL, 709 mismatches  103    2, 156     9, 150
``make gate BRAM_READ=exchanged``                            exchanged exchanged PASS                  84     169, 6     170, 6
``make gate BRAM_READ=exchanged GATE_BRAM_READ=yosys``       exchanged yosys     FAIL, 709 mismatches  103    2, 156     9, 150
============================================================ ========= ========= ===================== ====== ========== ==========

An image in either order passes when the silicon matches it and fails in
the same way when it does not. The first mismatch of both failing runs is
the first delta of series 460, with age 1 where the model expects 65,535,
and ``MISSES`` shows that nearly every lookup misses. At commit 271a1a4,
before the flags and age, the run of the default netlist with the other
model failed with 534 mismatches and counted 7 and 138 on partition 0.

The self-test of the model (``selftest_bram_netlist`` and
``selftest_bram_exchanged`` in ``scripts/run_top.sh selftest``) synthesizes
the 36-bit memories of ``tb/top/selftest/bram_cases.v`` through
``scripts/synth.sh`` in each order and compares them with their RTL, with the
model in the same order. Both pass in CI, and with the model in the other
order each fails with 19,923 mismatches in 211,735 comparisons.

Verification
------------

``tb/unit/tx/run.sh`` and ``tb/unit/host/run.sh`` lint the units, run each
testbench under Icarus and Verilator (``tb_freed_pointer`` under Icarus
only) and exit non-zero on any failure. The
transmit testbench logs pushes, epoch changes, resets, register reads and
every frame seen at the pins, and ``check_tx.py`` decodes the frames and
checks them.

======================================= ======================================
Check                                   Rule
======================================= ======================================
frame format                            preamble, addresses, IPv4 fields and
                                        checksum, UDP length and zero
                                        checksum, FCS, 1 to 64 slots
packing                                 150 deltas queued under a transmit
                                        reset leave as 64, 64 and 22 slots
full rate                               frames of 64 slots back to back with
                                        exactly 12 idle bytes between them
deltas                                  each pushed delta once in a good frame,
                                        in order, fields as pushed, delta
                                        sequence numbers consecutive from 0
departure                               the time base while byte 0 is on the
                                        pins
stale flag                              built stale or epoch different from
                                        the last status delta before it
status delta                            first after each core reset with
                                        reason 1, at most one per epoch change,
                                        no queued delta loaded after the
                                        change is visible, bounds above for
                                        every change that no transmit reset
                                        delays
transmit reset                          15 resets from the preamble to the
                                        last FCS byte, in 1 ns steps across
                                        the commit edge, one in a status
                                        frame, after which the resent deltas
                                        keep their numbers, and one in a frame
                                        that opens with the status delta of a
                                        new epoch, which opens the resent frame
                                        again
core reset                              queue cleared, counters zero in the
                                        first cycle after, a waiting delta
                                        taken only once the transmit side has
                                        left its clear and within 6 core
                                        cycles, status delta with reason core
                                        reset
registers                               reset values, header writes used by
                                        the next frame, every counter
======================================= ======================================

A zero-delay simulation samples every bit of a Gray pointer at the same
instant, so it cannot show a crossing that changes several bits at once.
``tb_freed_pointer`` drives ``tx_port`` with ``tb/models/gray_sync_skew.v``
compiled in place of ``gray_sync``. The model delays each bit of
``src_gray`` on its way to ``stage1`` by its own random amount, drawn again
at every change, of up to 8 ns. That is the lesser of the two clock periods
and the bound that ``scripts/report_pnr.py`` sets on every routed crossing,
so a pointer that steps by one per transmit cycle is never seen as a mix of
two steps. The testbench runs normal traffic at random loads, then eight
rounds in which the transmit domain is held in reset until the queue holds
256 deltas and six frames leave while the queue is refilled. It runs under
Icarus for seeds 1, 2 and 3, each with its own transmit clock phase.

======================================= ======================================
Check                                   Rule
======================================= ======================================
freed pointer                           every new value of ``freed_core`` lies
                                        between the last value seen and the
                                        transmit side's present value,
                                        modulo 512, at every core edge
queued deltas                           ``write_ptr - freed_core``, ``STATUS``
                                        bits 8:0 and ``QUEUE_HIGH_WATER`` at
                                        most 256, every core cycle and as
                                        read over the register bus
traffic                                 at least 10 frames, 10 changes of
                                        ``freed_core`` and 4 register reads
                                        per round
======================================= ======================================

The host testbench has a model of the bridge, a core register responder with
a chosen answer delay, and a PHY register model on each management bus. The
bridge model draws RXF# and TXE# afresh at every edge, can open a one-cycle
hole a chosen number of cycles after the first RD# or WR# of a command, and
checks the strobes and the bus turnaround at every edge.

======================================= ======================================
Check                                   Rule
======================================= ======================================
host registers                          every value, ``MDIO_COMMAND`` and
                                        ``MDIO_STATUS`` zero after reset,
                                        unlisted addresses zero
flag holes                              an RXF# hole at each of 16 positions
                                        of a write with a read queued behind
                                        it, a TXE# hole at each of 14
                                        positions of a read reply
soak                                    four runs of 120 random commands
                                        queued back to back, with RXF# and
                                        TXE# stalled in 20 to 85 % of cycles.
                                        Every reply as predicted, every
                                        command byte taken once, no extra
                                        reply byte, and each flag seen to rise
                                        under its strobe more than 20 times
reply timing                            5, 6 and 69 edges as in the bridge
                                        interface table
register handshake                      core reads and writes, the timeout, a
                                        late answer followed at once by
                                        another request, a core that never
                                        answers, a core in reset, 26 commands
                                        swept across the end of a core reset,
                                        a write cut by a short core reset and
                                        the same with the host kept from
                                        seeing that reset (never replayed), an
                                        acknowledge forced onto the next
                                        request (rejected by its tag)
host reset                              in mid-transaction with the next
                                        command read in the first cycle after
                                        it, and through ``RESET_CONTROL`` bit 7
management frames                       preamble of 32 ones, start and
                                        operation bits, write turnaround 10,
                                        the unit released through the
                                        turnaround and data of a read and
                                        never driving against the PHY, MDIO
                                        steady 10 ns either side of MDC rising,
                                        MDC period at least 400 ns with 160 ns
                                        high and low
management transactions                 reads and writes on both buses, whose
                                        PHYs share address 1 and differ in
                                        content, a read of an absent PHY, a
                                        command while busy (ignored), the
                                        released clocks ahead of the first
                                        frame on each bus, and a host reset in
                                        the data phase of a read followed by a
                                        read on the same bus
======================================= ======================================

The forced cases stand in for a synchronizer that misses a short pulse. The
PHY on bus 0 answers 290 ns after MDC rises and the one on bus 1 after 1 ns.

=========================================== =========================
Result                                      Value
=========================================== =========================
push to last delta byte at an idle port     701.3 ns
epoch change to status delta, frame in      at most 246.7 ns
flight
epoch change to last byte of its status     at most 1,080.5 ns
delta
back-to-back frames of 64 slots             3.784 M deltas/s
first delta taken after a core reset, with  3 to 4 core cycles
one waiting
host timeout reply after the last command   69 host cycles
byte
core in reset reply after the last command  6 host cycles
byte
host register reply after the last command  5 host cycles
byte
MDC period                                  500 ns
=========================================== =========================

Where two figures are given, Icarus and Verilator order the reset
synchronizers differently by one cycle. The idle-port figure depends on
where the push falls against the transmit clock, which the testbench's
reset sequence sets.

Timing
------

Each unit was placed and routed out of context with ``scripts/ooc.sh``. The
transmit port uses a fabric stand-in for ``rgmii_tx_ddr``
(``tb/unit/tx/ooc_rgmii_tx_ddr.v``), because nextpnr cannot place ODDRX1F
without a pad. The host unit uses ``tb/unit/host/ooc_host_pads.v`` in place
of ``host_pads`` for the same reason (``tb/unit/host/ooc.sh``).

========== ========== ========== ========== ====== ======
Unit       Clock      Target     Achieved   LUTs   FFs
========== ========== ========== ========== ====== ======
tx_port    clk_tx     167 MHz    205.0 MHz  1,660  1,799
tx_port    clk_core   117 MHz    142.1 MHz
host_unit  clk_host   80 MHz     148.7 MHz  560    601
host_unit  clk_core   117 MHz    288.9 MHz
time_base  clk        167 MHz    282.0 MHz  70     63
========== ========== ========== ========== ====== ======

LUTs are the TRELLIS_COMB cells that nextpnr reports, carry cells
included. The transmit port also takes five DP16KD. Its figures are from
commit 3182387 on seed 1 (``SEED=n scripts/ooc.sh tx_port OUT "clk_tx=167
clk_core=117"`` with the files of ``tb/unit/tx/run.sh``, the stand-in in
place of ``rgmii_tx_ddr.v``). Seeds 1 to 5 gave these:

===== ========== ========== ===================================================
Seed  clk_tx     clk_core   Worst ``clk_tx`` path
===== ========== ========== ===================================================
1     205.0 MHz  142.1 MHz  CRC register to CRC register, 4.88 ns
2     205.0 MHz  155.3 MHz  freed pointer to ``queued_any``, 4.88 ns
3     194.0 MHz  158.2 MHz  freed pointer to ``frame_slots``, 5.15 ns
4     202.2 MHz  153.6 MHz  freed pointer to ``frame_slots``, 4.95 ns
5     216.0 MHz  160.5 MHz  output register to CRC register, 4.63 ns
===== ========== ========== ===================================================

The 185-bit delta of the crossed and locked flags and the age takes a sixth
DP16KD. The same flow at commit ad248e8, before the change, and at commit
b833568, after it, gave these on seeds 1 to 3:

===== ===================== ===================== ==========================
Seed  clk_tx before, after  clk_core before,      Worst ``clk_tx`` path after
                            after
===== ===================== ===================== ==========================
1     205.0, 200.8 MHz      142.1, 149.9 MHz      freed pointer to
                                                  ``queued_any``, 4.98 ns
2     205.0, 212.5 MHz      155.3, 158.9 MHz      freed pointer to
                                                  ``frame_slots``, 4.70 ns
3     194.0, 200.9 MHz      158.2, 158.8 MHz      freed pointer to
                                                  ``queued_any``, 4.98 ns
===== ===================== ===================== ==========================

The port grows from 1,660 to 1,683 ``TRELLIS_COMB`` cells and from 1,799 to
1,817 flip-flops, and the new bits only pass through the queue into the slot
register.

With the block RAM read without its output register and the sequencer
decisions decoded in the same cycle (commit f33fc08), the same flow gave
173.6, 164.5 and 166.9 MHz for ``clk_tx`` on seeds 1 to 3, limited by the
block RAM clock-to-out and by the byte counter decode into the commit and
output registers. The loads of the header and slot registers fan out to 336
and 256 flops, and the address part of the header checksum is summed over
two cycles.

The host unit was also placed and routed on the full device with the bridge,
management, LED and button pins of the pin plan (``tb/unit/host/run_pnr.sh``,
seed 1). The script fails unless all 21 bridge registers are packed into the
IOLOGIC, the three strobe registers are of the preset type and the ten input
delays are set to 59 taps. ``usb_clk`` reached 154.3 MHz against 60 MHz.
The longest path from a ``usb_clk`` register to a pad is 4.85 ns, the enable
of ``mdio[0]``, which crosses to the left bank. The ``usb_d`` enables reach
their T inputs 1.86 to 2.91 ns after their inverter LUTs.
