Receive path
============

Each feed line has its own ``rx_line``, which takes RGMII at the pins in the
PHY's receive clock and hands whole messages to the core clock. The two lines
of a partition meet in the ``arbiter``, which forwards each sequence number
once, and the ``decoder`` turns each forwarded message into an operation for
the directory. Ports are those of the Microarchitecture document and
registers those of the Interface document, sections on the receive line,
arbiter and decoder.

Receive line
------------

Pipeline
~~~~~~~~

Five IDDRX1F cells capture RXD and RX_CTL on ``rx_clk``. The PHY delays the
clock, so the data is centred on both edges. The rising-edge sample gives
data bits 3:0 and RX_DV, the falling-edge sample gives bits 7:4 and RX_DV
xor RX_ER. The byte then passes an input register, where the preamble and
SFD compares are also made, and two further stages inside ``rx_frame``.

The control stage runs the framing state machine, counts bytes, checks the
headers and counts messages. It hands registered per-byte strobes (first
byte of a message, byte 27, CRC bytes, last byte, end of frame) to the data
stage with the byte. The data stage shifts every byte into a 248-bit
register and runs the message CRC and the frame CRC on every cycle. They are
read only at the strobed bytes, which is sound because RX_DV never drops
inside a frame. Splitting the stages keeps every decision within one or two
LUT levels of a register.

A frame starts at 0xD5 after any number of 0x55 bytes, none included. Any
other byte, or RX_ER, before the SFD discards the burst silently until RX_DV
falls. The arrival time is the time base sampled when the SFD is decoded
(``time_gray`` through ``gray_sync``), and every message of the frame
carries it.

Filter
~~~~~~

Byte numbers count from the first byte after the SFD. Each check compares
the byte pair ending at its byte and is judged one cycle later.

========== ======================================================
Bytes      Check
========== ======================================================
0-5        destination MAC equals ``DST_MAC``
12-13      EtherType 0x0800
14         0x45 (version 4, IHL 5)
16-17      total length is 28 + 32n with n from 1 to 46
20-21      MF clear and fragment offset zero (DF is free)
23         protocol 17
14-33      header checksum sums to 0xFFFF
30-33      destination address equals ``DST_IP``
36-37      destination port equals ``DST_PORT``
38-39      UDP length is 8 + 32n with the same n
========== ======================================================

The verdict is final at byte 41, one byte before the first message, so a
rejected frame never releases anything.

Messages and frame outcome
~~~~~~~~~~~~~~~~~~~~~~~~~~

Message ``k`` occupies bytes 42 + 32k to 73 + 32k. The CRC of its bytes 0 to
27 is complemented at byte 27 and compared with bytes 28 to 31 as they
arrive, most significant byte first. At byte 31 the message is released if
the frame was accepted, no RX_ER has been seen in the frame up to and
including that byte, and the CRC matches. Otherwise it is counted as a CRC
error, except after an RX_ER, when the remaining messages are dropped
without a count.

The frame check sequence is the last four bytes before RX_DV falls, checked
by the residue of the running CRC (0xDEBB20E3 before the final complement).
Each frame that reaches its SFD and carries at least 6 bytes is counted once,
in the first matching row below. Shorter fragments are not counted, which
keeps frame events at least 8 receive cycles apart.

================= ========================================================
Counter           Frame
================= ========================================================
FRAMES_FILTERED   rejected by the filter, or ended before byte 42
FRAMES_TRUNCATED  accepted and ended with messages still to come
FRAMES_FCS_ERROR  accepted and carried an RX_ER anywhere, or a bad residue
FRAMES_OK         every other accepted frame
================= ========================================================

Bytes between the last message and the frame check sequence are covered by
it like padding, so they do not change the outcome. An RX_ER in the header
of an accepted frame counts as an FCS error with nothing released.

Line FIFO
~~~~~~~~~

A message crosses as four 72-bit words, bytes 0-8, 9-17, 18-26 and 27-31
with the arrival time. The writer sends a message only when the crossing
FIFO has room for all four words, so a message that finds the line full is
dropped whole and counted in FIFO_OVERFLOW.

The crossing is a ``cdc_fifo`` of 8 words in distributed RAM, and the depth
sits behind it in a ``line_buffer`` of 512 words (two DP16KD as 512x72) in
the core clock. The 36-bit read order of these blocks is open (Block RAM
read order in the transmit and host design notes). A 512-word ``cdc_fifo``
was tried first. Its write-side level logic (Gray decode, subtract and
compare into the write enable) reached 135 MHz on the default seed and 152
to 170 MHz on three others, so it was not kept. The small crossing never
limits throughput, because a four-word burst returns its read pointer within about 15 receive
cycles and messages arrive at most every 32.

The depth is set by the arbiter. A line that is ahead is held until the
other line fills the hole or the hold timer expires. At 1 Gb/s a message
arrives every 256 ns, so the default hold of 350 core cycles (4.0 us) stores
16 messages. The buffer holds 128 messages, which leaves 112 message times
(28.7 us at full line rate) for a directory stall on top of a full hold.
Reassembly reads one word per core cycle, so a full buffer drains at 21.9
million messages a second against the 3.9 million that arrive, in about
7 us. When the arbiter stops reading altogether, exactly 132 messages are
held before the first overflow. Those are 128 in the buffer, one at
``msg_valid``, one split between the gather register and the buffer output,
and two in the crossing.

Counters, status and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counters sit in the core clock. Each event crosses on its own
``pulse_sync``, and no event repeats within 8 receive cycles. Both ends of
the event synchronizers are reset by either domain's reset, so a reset on
one side cannot leave a toggle that counts later. An event within a few
cycles of a reset can be lost.

``rx_clk`` toggles bit 2 of a free-running counter, which crosses with
``sync_bit``. The clock is alive while that bit has changed within the last
64 core cycles. ``line_up`` is CONTROL.enable, clock alive and the receive
reset (through a ``reset_sync`` asserted on the core clock) released,
registered. It falls 67 to 69 core cycles after the receive clock stops, and
the arbiter takes it through a register of its own, so the line is down for
the arbiter one cycle later. The register keeps the route from the line box
out of the arbiter's confirm logic, which held the worst clk_core path of
the committed seed in the first release 2.1 run at 5e648d5
(runs/17-release-attempt.md).

CONTROL.enable reaches ``rx_clk`` through ``sync_bit`` and the filter
registers are used there as quasi-static values. A frame whose SFD arrives
while disabled is ignored, and disabling ends the frame in flight, neither
counted. Messages already in the line are still delivered and the arbiter
discards them.

Either reset clears both sides of the line FIFO, the line buffer, the
reassembly and a whole message waiting at ``msg_valid``. The word counters
on both sides are reset by local ``reset_sync`` copies of the FIFO's own
clears, so the framing restarts with the pointers. On the core side the
receive reset reaches the clear at a core edge, because the arbiter and the
counters are not reset with the line, so a message at ``msg_valid`` is
either cleared or left whole, never loaded in part. The receive reset alone
restarts the MAC, which follows the preamble through the reset, so a frame
in the first cycle after the reset is received even when its SFD is the
first byte. A receive reset inside a frame discards the rest of it
uncounted. The core reset alone leaves the MAC running, and messages
released after the clear ends are delivered.

Arbiter
-------

State
~~~~~

=============== ==========================================================
Register        Use
=============== ==========================================================
expected        next number to forward (``E``)
have_expected   ``E`` has been taken from a message or heartbeat
seen, next      per line, the number the line has shown ahead of ``E``
                (a held message or a heartbeat)
hold_timer      core cycles since the hole was first seen
view\_*         registered line passed flags and distances to ``E``
view_fresh      nothing changed in the previous cycle
head, seq, beat per line, the registered copy of the line's head
equal, old      per line, the head's number against ``E``, registered
compare_fresh   ``E`` did not move in the previous cycle
epoch           gap epoch
take_a, take_b  the head is taken in this cycle (``a_ready``, ``b_ready``)
=============== ==========================================================

Rules as implemented
~~~~~~~~~~~~~~~~~~~~

Each line's head is copied into the arbiter's own registers together with
its comparison against ``E`` (equal, and old by the sign of the
difference). The copy is judged in the next cycle and the head is taken in
the cycle after, so ready is a register and each line moves at most one
message every 3 cycles. The route from the line box and the 32-bit compare
end in the copy, and the decisions start from registers. The comparison is
stale in the cycle after ``E`` moves, so no head is judged in that cycle,
and a head is taken at most 4 cycles after it reaches the line's output.
A line's head changes only when it is taken or the line is reset. A head
copied just before a line reset may still be judged once, as if the reset
had come a cycle later. The first head
seen after reset, message or heartbeat, sets ``E`` (line A first). A
message equal to ``E`` is forwarded when the output register is free and
``E`` advances. When both heads equal ``E`` in the same cycle, A is
forwarded and B is a duplicate. An old message is a duplicate. A message
ahead of ``E`` stays at the head and sets the line's ``next``. A heartbeat
is taken at once, never moves ``E``, and when ahead of ``E`` sets ``next``
to its number. Every head of a line that is not up, heartbeats included, is
discarded and counted in DISCARDED, because the port carries only
``line_up``. A line that goes down also loses its ``seen`` flag.

A line has passed the hole while ``next`` is ahead of ``E``. The hole is
open while either line has passed, and the timer counts from the first cycle
in which it is open and clears when it closes. A gap is confirmed when both
lines have passed, one has and the other is down, or the timer reaches
HOLD_CYCLES. No gap is confirmed while a head that the arbiter has copied
equals ``E``. A message that first reaches the line's output in the cycle of
a confirmation is copied in the next cycle and judged against the new
``E``, as if it had come a cycle later. On confirmation
``E`` jumps to the lower ``next`` of the lines that have passed, the epoch
increments, LOST adds the distance and HOLD_EXPIRIES counts if no line
condition held. If the other line is still ahead after the jump, its hole
is timed afresh from the jump.

The passed flags and distances are registered before confirmation, so
confirmation waits for a cycle in which nothing changed the state. Such a
cycle also has a fresh head comparison, because every move of ``E`` changes
the state. The arbiter testbench checks in every cycle of a confirmation
that no head which the line has held since the cycle before, and which is
not being taken, equals ``E``, with the missing number reaching a head in
each of 15 cycles around the timer's expiry. Each of those trials must end
in one of two outcomes, the held number forwarded with nothing lost, or the
gap confirmed before it and the stream resumed at the next number under the
new epoch. A copy of the arbiter whose comparison stays fresh after a
confirmation fails that check. The confirmation check itself repeats the
arbiter's own test on the copied heads, so it guards the copies against the
line's output rather than the compare. With the
timer, the gap is confirmed HOLD_CYCLES cycles after the hole opens, and the
held message is forwarded 356 cycles after it reached the head for the
default 350. The STATUS hole bit shows the registered view.

Decoder
-------

Types 1 to 6 become kinds 0 to 5 with the operation fields of the
specification, the arrival time and ``fwd_epoch``. Every other type,
heartbeat included, is counted in UNKNOWN and dropped, although the arbiter
never forwards a heartbeat. ``fwd_ready`` is a register. An operation that
arrives while the cache unit stalls waits in a spare register, and
``fwd_ready`` is low while the spare holds one, so the cache unit's
``op_ready`` ends at the decoder and never reaches the arbiter's send
decision. Without a stall the spare stays empty and adds no latency. The
decoder testbench counts the operations held in the spare and fails with
fewer than 20 of them.

Timing and resources
--------------------

Each unit was placed and routed out of context with ``tb/unit/rx/ooc.sh``.
For ``rx_line``, IDDRX1F is replaced by a fabric stand-in with the same
registers, because nextpnr cannot place IDDRX1F without a pad. Figures are
in MHz, with seeds 1 to 3 run by hand on the same netlists. The arbiter and
decoder rows come from ``scripts/ooc.sh`` at the commit that registered the
line heads and the decoder's ready.

========= ======== ====== ======= ====== ====== ======
Unit      Clock    Target Default Seed 1 Seed 2 Seed 3
========= ======== ====== ======= ====== ====== ======
rx_line   rx_clk   167    185.9   196.4  193.6  185.9
rx_line   clk_core 117    168.0   168.4  164.9  165.9
arbiter   clk_core 117    161.1   171.2  165.8  157.7
decoder   clk_core 117    299.0
========= ======== ====== ======= ====== ====== ======

========= =========== ========== ===== ===================
Unit      Logic cells Flip-flops Block Distributed RAM
                                 RAMs
========= =========== ========== ===== ===================
rx_line   1,660       2,142      2     18 (crossing FIFO)
arbiter   1,463       925        0     0
decoder   308         430        0     0
========= =========== ========== ===== ===================

Verification
------------

``tb/unit/rx/run.sh`` lints ``rx_line`` and runs ``tb_rx_line`` under Icarus
and Verilator with the receive clock 100 ppm fast and 100 ppm slow against
an 87.5 MHz core clock. It covers good frames (1 and 46 messages, short
preambles, DF set), every filter reason, a short fragment, bad FCS, bad
message CRC, truncation inside and between messages and inside the FCS,
RX_ER in a message, the FCS and the header, overflow of a held line, receive
resets in mid-frame, with the line backed up and just before a frame, a core
reset in mid-frame with a register read in its first cycle, disable with new
filter settings, and a stopped receive clock. Every message is compared
whole with its arrival time, and every counter after each case. The receive
reset must reach ``rx_in_reset`` and the line FIFO's core side only at core
edges.

``tb/unit/arbiter/run.sh`` lints ``arbiter`` and ``decoder`` and runs
``tb_arbiter`` and ``tb_decoder`` under both simulators. The arbiter cases
are duplicates, holes filled by the other line, gaps by both lines, by the
timer (350 and 100 cycles) and by a line down, heartbeats equal and ahead,
ties, a start near 2^31, gaps and holes across the 2^32 wrap, a corrupt
message after a long idle with the other copy 300 cycles late, a disabled
line, a heartbeat as the first number, throughput, random skew with loss on
one line and output stalls, and a reset in mid-traffic. Four groups aim at
requests that meet in one cycle: a heartbeat and a message of one number on
the two lines in the same cycle (equal to ``E``, ahead and old, each line
carrying either), a read of ``FORWARDED`` at each edge from three before to
three after the one that counts a forward, ``LOST`` read in every cycle
across a jump of 0x5A5A7FFF, and ``FORWARDED``, ``DUPLICATES``, ``GAPS`` and
``LOST`` loaded near 2^32 - 1 and counted past it.

Icarus does not elaborate ``cdc_fifo`` as written, because ``rd_gray`` is
used before its declaration. The rx script then compiles a copy with that
one declaration moved up and says so. Verilator uses the library unchanged.
