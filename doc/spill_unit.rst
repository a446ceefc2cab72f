Spill unit
==========

``spill_unit`` holds the backing table of one partition. The spill engine
runs on ``clk_core`` and owns the victim buffer, the valid map and the lists
of outstanding SRAM requests. The SRAM controller and the pad logic run on
``clk_sram``. Five ``cdc_fifo`` instances connect the two. ``clk_sram_rd``
clocks only the ``ODDRX1F`` that forwards the SRAM clock.

=================== ===================================================
Module              Contents
=================== ===================================================
spill_unit          spill_engine and spill_sram
spill_engine        miss decision, request lists, generation, refill
                    assembly, write-back push, era notes, registers
spill_victim_buffer staging register and the 512x36 block RAM
spill_valid_map     valid bit and era note of 65,536 series in 11 block
                    RAMs, era pass
spill_sram          crossing FIFOs and reset crossings
spill_sram_ctrl     scheduler of 16-word read and write bursts
spill_sram_phy      command, data and capture pipeline, pad registers
=================== ===================================================

Normal operation
----------------

A miss is taken when the decision stage is free and the valid map can take
a lookup. A dirty victim also needs a free buffer entry and a free staging
register, and its entry must not be the one that a refill is being copied
from. It takes the entry at the tail of the buffer in the same cycle, so any
later miss sees it. The decision stage then chooses the refill source: the
youngest buffer entry of the series, an empty record when the valid map bit
is clear, or an SRAM read. The choice is made three cycles after the miss is
taken, when the valid map answers.

A refill from the SRAM joins the read list, which frees the decision stage
at once, and its command is sent when the read data FIFO has room for its 16
words. A local refill (an empty record or a copy from the victim buffer) is
handed over to the local refill stage in the next cycle, so the decision
stage takes a miss every 5 cycles while the local stage works on the one
before. An empty record is loaded into the refill register in one cycle, as
a synchronous clear of its flip-flops with ``series[15:8]`` in ``S[7:0]``. A
copy reads the 16 words of the entry through the block RAM's read port and
shifts them into the refill register in pairs, as an SRAM refill is shifted
in from the read data FIFO. Every refill is delivered as one ``fill_valid``
transfer with its miss entry number, and the local stage goes first when
both kinds are ready.

Each pair, and the clear of an empty record, passes a register stage before
it reaches the refill register. The stage holds the pair (``pair_word``) and,
for each of the eight 72-bit pairs of ``fill_record``, a copy of the shift
and clear enables, so the read data FIFO's take drives 16 flip-flops instead
of the 576 enables of the register. The copies carry ``keep``, because
synthesis would otherwise merge them into one. ``fill_valid`` rises in the
cycle after the last pair or the clear has left the stage, and no other
refill starts while it is there.

Write-backs leave the buffer in allocation order. Each sets the valid map bit
of its series as it starts, pushes its 16 words into the write data FIFO and
then sends its command, once its last word has entered the FIFO and the set
has been written. The next write-back starts in the cycle of the last word
of the one before, so the words of consecutive write-backs follow each other
without a gap. Completions are taken in every cycle, and each frees the
entry at the head of the buffer. An entry freed while a refill is being
copied from it keeps its words, because its record is then in the SRAM and
no dirty victim is loaded into it until the copy ends.

=============================== ===============================================
Stage                           Cycles per miss
=============================== ===============================================
decision stage                  5 for a local refill, 4 for an SRAM refill, and
                                no miss is taken in the 2 cycles of a valid
                                map set
empty record                    1, and the refill register is free again 4
                                cycles after the load when ``fill_ready``
                                follows one cycle after ``fill_valid``
victim buffer copy              16 port reads, 19 cycles from hand-over to
                                ``fill_valid``
staging of a dirty victim       16, the next dirty victim taken in the last
write-back                      16 port reads
=============================== ===============================================

The Derivations document works out the sustained rate of consecutive misses
from these figures.

Miss handshake
--------------

``miss_ready`` is one of two flip-flops, chosen by ``miss_victim_dirty``
and gated by ``rst``. One is set when a miss with a clean victim or none can
be taken, and the other when a miss with a dirty victim can. Both are loaded
with the conditions above as they will stand in the next cycle, so a take
that the engine sees in cycle ``t`` was decided from its state in cycle
``t - 1`` and the changes of that cycle. A taken miss holds the decision
stage, and with it both flags, until its source is chosen three or more
cycles later, so the buffer terms need only the changes that come without a
take. Those that can close the port are covered as follows.

=================================== =========================================
Change in cycle ``t - 1``           Flag cleared for cycle ``t``
=================================== =========================================
miss taken                          both, through the decision stage
write-back start                    both, because its valid map set holds the
                                    lookup port in the next two cycles
valid map set pending or in its     both
write cycle
core reset, valid map clear         both, while the reset and the clear last
era pass reading or holding a word  both, because the pass holds or writes
                                    the word in the next cycle
copy handed over from the entry at  dirty
the tail of the ring
=================================== =========================================

A completion that frees an entry, the end of a staging and the end of a copy
open the port in the next cycle, as the unregistered condition does. The
read list term is one cycle late when a read leaves the list, which never
delays a miss, because the list is full only while all 8 miss entries wait
on SRAM reads and the cache unit then has no miss to offer. A simulation
assertion stops the run when a miss is taken while the unregistered
condition is false. With the write-back start, or the hand-over of a copy,
left out of the flags, it stopped ``tb_spill_unit`` runs of
``tb/unit/spill/run.sh``.

SRAM command timing
-------------------

Each record is 16 word accesses at ``{series, word}``, words 0 to 15. The
controller keeps one read and one write burst. A read burst runs without a
break, and it may start between two words of a write burst, which resumes
after it. Edges below are ``clk_sram`` rising edges, counted from the edge
at which an access enters the command registers. ``a`` is the phase of
``clk_sram_rd`` (225 degrees, 4.17 ns), so SRAM edge ``n`` falls at edge 1
plus ``a``.

==== =================================== ===================================
Edge Read                                Write
==== =================================== ===================================
0    command registers                   command registers, data stage 1
1    command leaves the pad registers,   as for a read, data stage 2
     SRAM edge ``n`` at 1 + ``a``
2                                        data stage 3
3    SRAM edge ``n + 2`` at 3 + ``a``,   data and output enable at the pads,
     data driven 3.2 ns later            taken at SRAM edge ``n + 2``
4                                        completion pushed
5    ``IDDRX1F`` captures the word
6    ``Q0`` presents it
7    word registered, pushed in pairs
==== =================================== ===================================

The capture edge follows the pin behaviour of the interface document, in
which read data appears after edge ``n + 2``. With ``t`` the sum of the pad
delay and both flight times, the word is valid at the FPGA pins from edge 4
plus ``a + t - 3.47`` ns to edge 4 plus ``a + t + 1.0`` ns, so at 225 degrees
edge 5 lies inside the window for any ``t`` from 1.5 to 6.0 ns. The unit
testbenches also run 207 degrees with ``t`` = 2.1 ns and 270 degrees with
``t`` = 4.3 ns.

The data bus needs two deselect cycles after a read before a write. The SRAM
may drive for 3.0 ns after edge ``n + 3``, and the FPGA drives write data
from ``a`` before the SRAM edge that takes it, which with one deselect cycle
is only 2.5 ns after that edge. From a write to a read no cycle is needed.
Both counts are parameters of the controller (``READ_TO_WRITE`` and
``WRITE_TO_READ``). Alternating 16-word reads and writes take 34 cycles per
32 words, 94 % of the 150 MHz word rate.

Controller registers
--------------------

The controller holds the next command of each kind in a register of its own
and the next two write data words in a two-slot ring, so a word stays in the
slot it was written to until it is issued. Every decision that steers a group
of registers is itself a register, loaded at each edge from the values that
the burst state takes at that edge. Each equals the expression below in
every cycle, and a simulation assertion in the controller checks this in
every testbench.

=============== ===============================================================
Register        Equals
=============== ===============================================================
``issue_read``  ``read_busy`` and ``write_hold_done``
``issue_write`` not ``read_busy``, ``write_busy``, ``data_ready`` and
                ``read_hold_done``
``read_room``   no read command held and ``rst`` low (``read_cmd_ready``)
``write_room``  no write command held and ``rst`` low (``write_cmd_ready``)
``data_room``   fewer than two words in the ring and ``rst`` low
                (``write_data_ready``)
=============== ===============================================================

The three room flags take ``rst_next``, the value that the registered
controller reset takes at the next edge, so the reset net lies on no FIFO
take. A FIFO take then depends on the FIFO's own registers and one flag, and
the issue decisions drive the address and data registers through one LUT.

``cdc_fifo`` clears ``out_valid`` and sets ``wr_full`` asynchronously with
its clear, so ``rd_valid`` and ``wr_ready`` are those registers alone and
carry no term of the clear. The clear of the five FIFOs is one net in
``clk_sram`` after synthesis merges their synchronizers, and it spans the
unit.

FIFOs
-----

================ ========= ======== =================================================
FIFO             Width     Depth    Derivation
================ ========= ======== =================================================
read command     22 bits   4        The credit below allows two reads in flight.
write command    22 bits   4        A command follows its 16 words, and the data
                                    FIFO holds two records, so at most two commands
                                    wait.
write data       36 bits   32 words Two records, so one write-back is pushed while
                                    the controller drains the previous one.
read data        78 bits   16 pairs Two refills, so a refill read is sent while the
                                    previous record drains (32 words of credit).
write completion 6 bits    8        The controller starts a burst only with three
                                    places free, because its view of the level is a
                                    cycle old and two completions may be on the way.
================ ========= ======== =================================================

Commands carry ``{generation, entry, series}``, where ``entry`` is the miss
entry of a read or the buffer slot of a write-back. Read data pairs and
completions carry ``{generation, entry}`` back. Words travel to the core in
pairs, so the engine takes a record in eight core cycles and keeps pace with
a burst.

The engine counts credit in words, 32 after any reset. A read command takes
16, and each pair of the current generation taken from the read data FIFO
returns 2.

Victim buffer
-------------

The buffer is a ring of 32 entries with head, sent, issue and tail pointers
(completion, command, next write-back and next victim). Entry ``e`` holds
word ``w`` of its record at address ``{e, w}`` of one 512x36 block RAM. A
dirty victim is loaded into a 576-bit staging register and written in 16
cycles. The next dirty victim can be loaded in the cycle of the last write,
which still takes the old contents of the register, and a miss with a clean
victim or none is taken at any time. Series numbers and in-use bits are kept
in flip-flops. The youngest entry of a series is the highest match below the
tail when the ring has wrapped there, and otherwise the highest match. The
matches are registered at the take, and the choice between the two sets of
matches is registered again before the encoder.

The read port serves refill copies first and write-back words between them.
A write-back may start on an entry in the cycle in which its staging writes
the last word, because it reads one word per cycle from word 0. The buffer
fills when the SRAM falls behind the misses, and a dirty miss then waits in
``miss_ready``.

Valid map
---------

The map is 512 words of 384 bits in 11 block RAMs, indexed by
``series[15:7]``. Bits 127:0 of a word hold the valid bits of its 128
series and bits 383:128 their 2-bit era notes, series ``s`` in bits
``128 + 2s + 1`` to ``128 + 2s``. After a core reset the map is cleared in
512 cycles, during which ``miss_ready`` is low and ``STATUS`` bit 10 is
set. A lookup answers in three cycles with ``lookup_written`` and the raw
note ``lookup_note``, each picked from the block RAM output in two steps.
A set is a read-modify-write of two cycles, issued when a write-back
starts. It writes the valid bit and the note of the write-back's buffer
entry, and no request is taken in its write cycle.

Every bit written is either the bit as read or the bit of a write register,
a single LUT behind the block RAM output, because the block RAM's
clock-to-output and the routing to and from its column leave no room for
more (Results). The registers (``keep``, one per series, and ``load``, one
per bit) are loaded in the cycle before the write. For a set, ``keep``
marks every series but the set's own and ``load`` carries a valid bit of 1
and the entry's note. During the clear both are zero. A read in the cycle
of a write is never used, so the map carries ``no_rw_check`` and yosys adds
no collision bypass behind its output.

The map keeps a copy of the era (``era_seen``). When the era differs from
it and no pass runs, the copy is updated and the era pass starts at word 0
with ``expire_now`` naming the era before last, ``R + 1`` (modulo 3). The
pass reads a word, holds it for a cycle while ``load`` takes its valid bits
and its notes with every note equal to ``expire_now`` set to 3, and writes
it back in the next cycle, in which it may read the next word. A word
therefore takes two cycles, and the map 1,024 cycles with nothing else
waiting. The pass reads only in a cycle in which no set is pending and no
miss is offered that the engine would take, and no request is accepted
while it holds or writes a word, so a set never writes back a word that
the pass has read. An advance that comes while a pass runs is taken up
when it ends, which cannot happen within an era. ``pass_busy`` is spill
``STATUS`` bit 11.

The engine keeps its ready flags twice. ``open_clean`` and ``open_dirty``
are the flags of the Miss handshake section without the pass, and tell the
map whether a miss on offer would be taken. ``ready_clean`` and
``ready_dirty`` are the same flags cleared for a cycle in which the pass
holds or writes a word (``pass_next``), through the flip-flops' synchronous
reset, which keeps the term off the long path from ``wb_start``. A miss
offered while the pass holds a word is therefore taken two cycles later at
most, and the pass uses only the cycles that misses and sets leave free.

The victim buffer and the valid map use the 36-bit block RAM mode, whose
read order is open (Block RAM read order in the transmit and host design
notes).

Era notes
---------

Every record outside the level cache carries the era in which it was
evicted, as a 2-bit note that is current when it equals ``R`` or ``R - 1``
(modulo 3) and expired at 3. The engine keeps ``era_seen``, and in the
cycle in which ``era`` differs from it every note held in a register that
equals the era before last is set to 3. These are the notes of the 32
victim buffer entries (``vb_note``), the 8 read list entries
(``read_note``), the write-back whose set is pending (``wb_note``) and the
refill offered to the cache (``fill_note``). A note copied from one of them
is expired as it is copied, so a copy made in the cycle of an advance is
expired too.

=============================== ==============================================
Note                            Taken from
=============================== ==============================================
victim buffer entry             ``era`` at ``miss_take`` of a dirty victim
read list entry                 the valid map lookup of its miss, or 3 when
                                that note is not current
valid map set                   ``wb_note``, copied from the entry at the
                                start of the write-back
refill from the SRAM            the read list head, expired as it is read
refill from the victim buffer   the entry copied, expired as it is read
empty refill                    ``era``
=============================== ==============================================

A lookup of a word that the pass has not reached yet may return a note of
the era before last. Such a note is not current, and the read list stores 3
in its place, so a later advance cannot make it current again. The notes
of the refill under copy or assembly are read from their sources, which
are expired in place, at the cycle that hands the refill to ``fill_valid``.

``fill_current`` is ``fill_note`` compared with ``era`` and the era before
it, one LUT after the two registers. The cache unit registers it with the
rest of its refill check. SRAM refill decisions whose lookup note is not
current are counted in ``REFILL_EXPIRED``.

Generation and reissue
----------------------

``sram_down`` is the SRAM reset taken into ``clk_core`` by a five-stage
reset synchronizer, two stages longer than the clear inside ``cdc_fifo``, so
the engine sees the reset for as long as the FIFOs are held empty. The SRAM
reset does not reset the engine, so ``sram_down`` and the FIFOs' core sides
take it at a core edge (Clocks and resets, Resets sampled outside their
domain), and every register of the engine sees the same first cycle of the
reset. In its first cycle the engine flips the generation, restores the
credit, drops a partly assembled SRAM refill and a write-back push in
progress, and moves the issue pointers of the read list and of the buffer
back to their heads. Every request sent and not completed is then sent again
in its original order under the new generation, reads and write-backs each
in their own order. A refill that has already been assembled is delivered
and not read again.

A miss can be taken during and after the reset. Its SRAM read joins the read
list behind the reissued reads, and its write-back joins the buffer behind the
reissued write-backs. Data and completions of the old generation are dropped.
A completion of the current generation that does not belong to the oldest
request of its kind stops the simulation with a message.

A core reset clears the engine, the valid map with its notes and every
FIFO, abandons an era pass, and also resets the SRAM controller, so a write
burst whose data was cleared with the FIFO is abandoned. Accesses that have
left the command registers still finish at the pads, so no write leaves a
partial word.

Registers
---------

====== ================ ==============================================================
Offset Name             Meaning
====== ================ ==============================================================
0x00   STATUS           bits 5:0 buffer entries in use, bit 8 generation, bit 9
                        ``sram_down``, bit 10 valid map clearing, bit 11 era
                        pass
0x08   REFILL_SRAM      refills whose source was the SRAM, counted at the decision
0x09   REFILL_VICTIM    refills served from the victim buffer
0x0A   REFILL_EMPTY     refills of never-written series
0x0B   WRITEBACKS       write-back completions of the current generation
0x0C   VB_HIGH_WATER    most buffer entries in use
0x0D   REISSUED         requests sent and not completed when an SRAM reset came
0x0E   REFILL_EXPIRED   SRAM refill decisions whose valid map note was not
                        current
====== ================ ==============================================================

Results
-------

Out-of-context timing with ``scripts/ooc.sh`` and the pad registers replaced
by flip-flops (``-DSPILL_FABRIC_IO``) on seeds 1 to 3 (``SEED=n
scripts/ooc.sh spill_unit OUT "clk_core=117 clk_sram=200" -DSPILL_FABRIC_IO``
with the files of ``tb/unit/spill/run.sh``) gave the figures below at commit
022908e, which registers ``miss_ready``. The figures in brackets are those
of commit 2820db1, before the pair stage, whose unit RTL is that of 34a2ea5.

===== ===================== ===================== ==========================================
Seed  clk_core              clk_sram              Worst ``clk_core`` path
===== ===================== ===================== ==========================================
1     127.6 MHz (133.5)     242.9 MHz (246.3)     valid map block RAM to ``lookup_group``,
                                                  7.84 ns
2     136.0 MHz (128.6)     243.6 MHz (241.0)     ``decide_pick`` to ``decide_entry``,
                                                  7.36 ns
3     135.5 MHz (126.5)     254.5 MHz (264.0)     valid map block RAM to ``lookup_group``,
                                                  7.38 ns
===== ===================== ===================== ==========================================

The targets are 117 MHz and 200 MHz. At 2820db1 the worst ``clk_core`` paths
ran from the ring pointers through the buffer-full and copy terms of
``miss_ready`` into the take and the staging load, eight or nine LUT levels
(``vb_tail`` to ``vb_used``, 7.49 ns on seed 1, and ``vb_tail`` to
``staging_last``, 7.90 ns on seed 3). The pair stage alone (commit 0b33b76)
gave 129.4, 130.2 and 114.6 MHz, still on those paths, with ten levels from
``vb_tail`` to ``vb_used`` on seed 3. With the registered flags the worst
paths are the valid map's bit select behind its block RAM output (three LUT
levels after a 4.1 ns clock-to-output) and the encoder that picks the
youngest entry. That encoder was the worst path before its input choice was
registered (ten levels from ``decide_match_low`` to ``decide_entry``,
117.9 MHz on seed 3). The worst ``clk_sram`` paths are the controller's
issue and data registers. The unit uses 3,837 ``TRELLIS_COMB`` cells (3,843
at 2820db1), 3,701 flip-flops (3,602), 53 LUT RAM blocks and 5 block RAMs.

With the controller taking FIFO words through combinational ready terms
(commit f33fc08, whose RTL is that of 2760d1c), the same flow gave 212.8,
206.4 and 197.6 MHz on seeds 1 to 3, limited by the write data take into the
data registers.

The era notes and the era pass were timed with the same flow and files at
commits b6fa2de and 4508b51. At b6fa2de the map merged a set or a pass
into the word as read in two LUT levels of wide fan-in, behind the block
RAM output and a collision bypass. Every seed missed the target, seed 1
on the path from a block RAM of the map through that merge to its own data
input (8.87 ns, of which 3.71 ns routing). Commit 4508b51 leaves out the bypass, merges from the
write registers in one LUT, registers the set's note at the start of the
write-back instead of reading it from the entry through its expiry, and
closes the ready flags for the pass through their synchronous reset.

===== ============ ============ ============ ===================================
Seed  clk_core     clk_core     clk_sram     Worst ``clk_core`` path at 4508b51
      b6fa2de      4508b51      4508b51
===== ============ ============ ============ ===================================
1     112.7 MHz    125.6 MHz    221.1 MHz    ``vb_issue`` through ``wb_start``
                                             to the reset of ``wb_word``,
                                             7.96 ns
2     116.8 MHz    129.8 MHz    216.9 MHz    block RAM of the valid map to its
                                             own data input, one LUT, 7.70 ns
3     114.3 MHz    125.5 MHz    238.0 MHz    ``vb_issue`` through ``wb_start``
                                             to the reset of ``wb_word``,
                                             7.97 ns
===== ============ ============ ============ ===================================

Against commit 022908e the unit grows from 3,837 to 5,321
``TRELLIS_COMB`` cells and from 3,701 to 4,159 flip-flops, and from 5 to
12 block RAMs. Most of the growth is the valid map's merge and write
registers (512 flip-flops and one LUT per bit). The ``clk_core`` figures are
2 to 7 % below those of 022908e and the ``clk_sram`` figures 7 to 11 %,
although the SRAM side is unchanged, because the larger map moves the
placement.

Simulation figures come from ``tb/unit/spill/run.sh``, the SRAM figure at
commit bfb6c71 and the others at commit 0b33b76, which added the pair stage:

================================================= ===============================
Figure                                            Value
================================================= ===============================
SRAM words per cycle, reads and writes both       92.6 % (139 M words/s)
waiting
refill latency, miss taken to fill, from the      318 ns mean, 319 ns max
SRAM, misses 263 ns apart, all victims dirty
the same from the victim buffer                   288 ns mean, 297 ns max
the same for an empty record                      87 ns mean, 102 ns max
buffer high water over 2,000 such misses          4 entries
copy from the victim buffer, hand-over to refill  19 cycles
================================================= ===============================

Every refill read from the SRAM keeps pace with misses 256 ns apart. A run
in which every refill is served from the victim buffer is limited by the
buffer's one read port, which then carries a copy and a write-back of 16
words each per miss, 32 core cycles. Such a run (unit testbench with
``+pool=12 +repeat=100 +steady=1 +dirty=100``) stalls on a full buffer from
its 62nd miss when misses are offered every 22 core cycles (251 ns). At 31
cycles it uses three entries and at 32 cycles and more never more than two.
The stated load, one miss in two messages, spaces misses 44.8 cycles apart,
and the Derivations document works this case and the runs of consecutive
misses through.

Verification
------------

``tb/unit/spill/run.sh`` lints the unit and runs five testbenches under
Icarus and Verilator and a sixth under Verilator. Those that include the
SRAM side use unrelated core and SRAM clocks and a pin-level SRAM model that
drives read data only inside its valid window and checks setup, hold and bus
contention.

=============== =================================================================
Testbench       Checks
=============== =================================================================
tb_spill_sram   crossings, controller and pads against a behavioural core side:
                every refill equals the last completed write-back, completions
                return in order with their tags, read data never overflows its
                FIFO, SRAM and core resets in mid-traffic, and ``sram_down``
                and every core-side flag change only at a core edge
tb_spill_engine the engine alone: completions and read data held across two SRAM
                resets are dropped, the requests outstanding at each reset are
                sent again under the next generation, a miss taken in the first
                cycle after a reset is served, and the counters
tb_spill_era    the engine alone with ``era`` driven by the testbench: a record
                evicted in one era and written back in the next keeps its
                entry's note, so its SRAM refill is current after one advance
                and not after two or three, and counts in ``REFILL_EXPIRED``;
                a record in the victim buffer is current for two advances and
                not after, and its copies never count; an SRAM read held over
                three advances arrives not current; right after an advance a
                lookup of a word that the pass has not reached and of one it
                has passed both find the note of the era before last, while
                write-backs of entries taken in the era before, set as the
                pass starts into a word that it has not reached and then
                into one that it has passed, keep their notes; lookups meet
                the pass at words 0 to 15; every
                pass shows in ``STATUS`` bit 11 and ends within 1,200 cycles;
                and a core reset in mid-pass clears the map, the pass and the
                counter, after which a pass runs again
tb_spill_unit   random misses with clean and dirty victims from a behavioural
                cache: every refill is the newest record of its series, a
                never-written series is never read from the SRAM, write-backs
                land, every refill source is used, a series is refilled from
                the buffer while an older copy waits there, the buffer fills
                and stalls a dirty miss, the counters add up, the valid map
                clears in 512 cycles with ``miss_ready`` low, and SRAM and core
                resets in mid-traffic, each followed by a miss in the first cycle
                after it, lose nothing. ``unit_verilator_copies`` offers misses
                back to back, most refilled from the buffer while its port and
                the completions serve write-backs, and reports the copy time
tb_spill_stress the engine alone against a behavioural SRAM side with random
                handshakes and completion delays, and a small pool of series
                so that most misses find their series in the buffer, through
                SRAM resets that keep or drop the old generation's transfers
                and core resets: every refill is the newest record of its
                series, no SRAM read is sent for a series that waits in the
                buffer or was never written back, the SRAM ends with the newest
                record of every series written back, the refill counters add
                up to the misses, and ``WRITEBACKS``, ``VB_HIGH_WATER`` and
                ``REISSUED`` equal the testbench's own counts. A run with
                ``+coverage=1`` also fails unless a completion meets a miss of
                its series in one cycle, a dirty victim is held off an entry
                under copy and the buffer fills
tb_miss_run     ``cache_unit`` and ``spill_unit`` together, every operation a
                miss: every delta equals the book model's, books read back at
                the end equal the model, the refill counters match the stream,
                and each phase of the stream (empty record with no victim,
                empty record with a dirty victim, SRAM refill with a dirty
                victim, copy from the buffer with a dirty victim) is taken
                within its limit of cycles per miss, or offered at the line's
                message rate with at most two operations waiting
=============== =================================================================

The limits of ``tb_miss_run`` in ``run.sh`` are 15.00 cycles per miss for
an empty record with no victim, 16.50 with a dirty victim, 22.40 for an SRAM
refill with a dirty victim and 33.00 for the copy from the buffer with a
dirty victim. With the RTL of commit 4e9d305, which takes 24.00, 22.66,
22.37 and 36.70 cycles, the runs fail on the first, second and fourth limit
and on the line-rate run, which left 119 operations waiting. The SRAM limit,
which 4e9d305 meets, is the same check.

Faults of the era notes planted in copies of the engine and valid map of
commit 04b7d6f were run through ``tb_spill_era``. A map note taken from
``R`` at the write-back's issue instead of its entry, a read list note that
never expires and a map pass that expires nothing each fail under Icarus.
A victim buffer note that never expires fails under Verilator at the copy
made three advances after the eviction, and passes under Icarus, because
``fill_current`` is a continuous assignment of a function that reads
``era``, and Icarus evaluates it again only when its argument changes.

Copies of the engine with one planted fault each were run through the five
``tb_spill_stress`` runs of ``run.sh`` at commit e6f2056. A dirty victim
loaded into an entry under copy gives a wrong refill in the Verilator runs
of seeds 3 and 7. A youngest choice that ignores the tail, a sent pointer
kept over an SRAM reset and a high water one below the count fail all five
runs. Write-backs left out of ``REISSUED`` and write-backs counted at their
command fail three. A run with every victim clean fails the coverage check.

The testbenches other than ``tb_spill_era`` hold ``era`` at 0, so no era
pass runs and every note is current. At commit 4508b51 ``run.sh`` passed all
36 of the steps it then had. The simulation figures of Results come out
unchanged, and ``tb_miss_run`` takes 14.66 and 16.00 cycles per miss for
empty records and 31.82 for copies from the buffer, as at the release, so
the notes and the port terms of the pass cost no miss throughput while the
era stands still. ``tb_spill_era`` covers the era pass, the expiry of the
notes, ``fill_current`` and ``REFILL_EXPIRED``, and with it ``run.sh``
passes all 40 of its steps at commit f5546e3.
