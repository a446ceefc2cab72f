Floorplan
=========

The image is placed in three regions of the LFE5U-85F fabric. Partition 0
takes the left half of the die and partition 1 the right half, each next to
its own SRAM and PHY pins. The host block and the time base are confined to
a strip at the top centre, below the USB bridge pins, which overlaps the
inner top corners of both halves. ``scripts/floorplan.py`` creates the
regions in nextpnr-ecp5 before placement and constrains the logic cells of
those instances to them.

Device grid
-----------

Coordinates are those of the nextpnr grid, which are the Trellis column (x)
and row (y). The figures below were read from the bels that nextpnr-ecp5
0.11.1 reports for ``--85k``.

=================== ============================= ============================
Resource            Columns (x)                   Rows (y)
=================== ============================= ============================
logic tiles         2 to 124                      2 to 93, except the block
                                                  RAM and DSP rows
block RAM (DP16KD)  pairs from 4 to 120, none     22, 46, 70 and 82, with 52
                    from 65 to 68                 blocks in each row
DSP (MULT18X18D)    pairs from 4 to 119           10, 34 and 58
left I/O            0                             11 to 92
right I/O           126                           11 to 92
top I/O             4 to 121                      0
=================== ============================= ============================

Each logic tile holds 8 LUT4 and 8 flip-flops, so 123 columns of 85 logic
rows give the device's 83,640 LUTs and as many flip-flops.

The I/O banks sit on the edges as follows.

==== ====== ======================= ==========================================
Bank Edge   Position                Signals
==== ====== ======================= ==========================================
7    left   y 11 to 44              feed PHYs 0A and 0B (y 38 to 44), consumer
                                    PHY 0, SRAM 0 controls
6    left   y 47 to 92              SRAM 0 clock, address, data, byte writes
2    right  y 11 to 44              feed PHYs 1A and 1B (y 38 to 44), consumer
                                    PHY 1, SRAM 1 controls
3    right  y 47 to 92              SRAM 1 clock, address, data, byte writes
1    top    x 69 to 121             USB bridge (x 71 to 87), oscillator
                                    (x 121)
0    top    x 4 to 65               LEDs, reset button
==== ====== ======================= ==========================================

Regions
-------

Each region is one rectangle, with inclusive corners. Each partition has a
default region below the top strip and four unit boxes: the receive lines
in the top corner beside the strip, the transmit port against the consumer
PHY pins (y 26 to 32), the arbiter and decoder between the lines and the
cache, and the SRAM controller against the SRAM pins. A fifth box holds the
level cache along its two rows of block RAMs, which are on fixed sites. The
directory, the rest of the cache unit, the spill engine and the register
decode of the partition take the default region, except that each boxed
unit's copy of the register request (``port[n]``) goes to its unit's
region. The request's own decode, which synthesis names after ``bus_req``
and which feeds copies in several boxes, is left free. The right-hand boxes
mirror the left-hand ones about the centre of the die.

=============== ========================= =================================
Region          Rectangle                 Instances
=============== ========================= =================================
top             x 48 to 79, y 2 to 22     ``host``, ``timer``
left            x 2 to 63, y 23 to 93     ``partition0``
right           x 64 to 124, y 23 to 93   ``partition1``
left_lines      x 2 to 47, y 2 to 33      ``partition0.line_a``,
                                          ``partition0.line_b``
right_lines     x 80 to 124, y 2 to 33    ``partition1.line_a``,
                                          ``partition1.line_b``
left_tx         x 2 to 35, y 23 to 50     ``partition0.tx``
right_tx        x 91 to 124, y 23 to 50   ``partition1.tx``
left_arbiter    x 16 to 55, y 34 to 50    ``partition0.arbiter``,
                                          ``partition0.decoder``
right_arbiter   x 71 to 110, y 34 to 50   ``partition1.arbiter``,
                                          ``partition1.decoder``
left_sram       x 2 to 21, y 34 to 93     ``partition0.spill.sram``
right_sram      x 105 to 124, y 34 to 93  ``partition1.spill.sram``
left_level      x 3 to 58, y 60 to 92     ``partition0.cache.level``
right_level     x 66 to 121, y 60 to 92   ``partition1.cache.level``
=============== ========================= =================================

The register request copies of the receive lines (``port[0]``, ``port[1]``),
the arbiter and decoder (``port[2]``, ``port[3]``) and the transmit port
(``port[6]``) go to those units' boxes. In the partition region the
refinement displaced some of them up to 10 tiles toward their units, above
the region's top edge. A box for the cache unit around its block RAMs left
router2 unconverged and was withdrawn (runs/07-timing-driven-ripup.md).
With the block RAMs spread over 16 of the 24 sites of each row, the placer
still packed partition 1's record register and book update into a block of
about 18 by 18 tiles above the rows on one seed (runs/13-release-1.1.md),
so the level cache alone is now boxed over the rows
(runs/14-flags-age-closure.md). In
the default region the annealer displaced cells of the request decode up to
11 tiles into the receive line boxes, so that decode is left free
(runs/11-spread-cache-sites.md).

The top strip belongs to the host block alone. No other region overlaps it,
so the host cells always find free sites of their control sets. With the
partitions allowed into the strip, the heap placer once failed to legalize
a host flip-flop after 10,000 attempts. Together the regions cover every
logic tile. The unit boxes overlap their partition's default region and one
another, which leaves the placer room at their borders.

The unit boxes keep each unit nearly as compact as it is when timed out of
context. With the partitions' two halves alone, the placer spread the
arbiter over some 25 columns and 20 rows and the transmit MAC over 50
columns, and the worst paths of ``clk_core`` and ``clk_tx`` were routes of
3 ns inside one unit (runs/03-unit-floorplan.md).

The cells of a region may take at most 80 % of its sites of any type (the
fill limit), which leaves the placer room to pack slices around control
sets and carry chains. The cells of a smaller region count against every
larger region that it overlaps. The script prints the fill of every region
with each run. The receive lines fill 36 % of their boxes' flip-flops, the
transmit ports 25 %, the arbiter boxes 30 % of their LUTs, and the SRAM
controllers 9 % of their flip-flops. The SRAM boxes are 20 columns wide:
at 12 columns the controller was laid out along 40 rows of its pins, and
the worst clk_sram path ran 41 rows from its reset copy to the data
register.

The arbiter boxes lie below the line boxes and reach from under the line
boxes' outer part to the cache. The heap placer legalizes a cell by trying
sites in a window around the cell's solved location, and it clamps the
window to half the width and height of the cell's region without moving
its centre into the region. A cell that the solver puts further outside its
region than that is never placed. With arbiter boxes 26 columns wide, the
line FIFO outputs drew partition 1's ``next_a``, ``next_b`` and ``reg_we``
registers that far out on every seed of the 8f7e1d7 netlist. With 40
columns every seed was placed.

The same rule keeps each receive line's message reassembly
(``line_assembly``, the registers that hold the message the arbiter
compares) in the line box, although the arbiter's compare starts there.
Assigned to the arbiter box, it left the placer spinning on two of four
seeds, and the line buffers' block RAMs, which solve near the line logic,
on every seed.

The second release extends the cache and builder units by under a tenth.
Those units sit in the default regions, whose LUT fill is under 30 % over
the whole region, but the level cache bands between and around block RAM
rows 70 and 82 reach 52 to 56 % of their LUTs (runs/10-congestion-cause.md).

Level cache block RAMs
----------------------

The 32 block RAMs of each partition's level cache are placed on fixed
sites. Bank 0 takes row 70 and bank 1 row 82, and word w of both banks
takes the same column, so the two blocks that feed one word of the
record register lie 12 rows apart in one column and neighbouring words lie
side by side, two or three columns apart. Left to the placer, the blocks of
one partition spread over rows 46, 70 and 82 and some 45 columns, and the
routing of the 576-bit record paths between them was where router2 failed to
converge. Packed at a pitch of two columns, over 34 columns of each row,
the record loop's own wiring (bank read data, the record as read and its
copies, the book update and the bank write data) used 72 to 79 % of the
general wires between the two rows and held most of the overuse of the seed
that never routed (runs/10-congestion-cause.md). The blocks therefore take
16 of the 24 sites of each row in each half, over some 50 columns.

========== ===================================================================
Partition  Columns of words 0 to 15
========== ===================================================================
0          55, 53, 49, 46, 42, 40, 35, 33, 28, 26, 22, 19, 15, 13, 8, 6
1          69, 71, 75, 78, 82, 84, 89, 91, 96, 98, 102, 105, 109, 111, 116, 118
========== ===================================================================

Word 0 lies on the side towards the middle of the die in both partitions.
The sites leave eight sites of rows 70 and 82 in each half to the spill
engine and row 46 to the transmit queue and the directory. The script finds the
blocks by their Yosys names
(``partitionN.cache.level.bank[B].ram.memory.0.W``) and stops nextpnr
unless it finds all 64.

Delta queue block RAMs
----------------------

Since release 2.1 the valid map of each partition takes 11 block RAMs
instead of 4, and the spill engine 12 with its victim buffer. On seed 1 of
the first runs the placer put the valid map's blocks on the row 46 sites
inside the transmit boxes and pushed the delta queue's blocks up to 11
tiles out of their boxes (runs/16-age-closure.md). The six blocks of each
queue are therefore pinned to row 46 like the level cache's blocks.

========== ===================================================================
Partition  Columns of blocks 0 to 5
========== ===================================================================
0          22, 24, 26, 28, 31, 33
1          91, 93, 96, 98, 100, 102
========== ===================================================================

The script finds them as ``partitionN.tx.queue.blocks[K].ram.ram`` and
stops nextpnr unless it finds all 12.

Valid map block RAMs
--------------------

The 11 block RAMs of each partition's valid map are placed on fixed sites
at the outer edge of the die, beside the SRAM controller: eight in row 46
and three in the free sites of row 70 between the level cache's blocks.
Partition 1 takes the mirror image of partition 0's sites (column x to
124 - x). Left to the placer, partition 1's blocks went to the middle of
the die on some seeds, in columns 64 to 93 of rows 46 and 70, and the valid
map's logic, the cells that read, merge and write all 384 bits of a map
word, settled around them and into partition 1's level cache band (rows 60
to 92). Of the four seeds that failed to route at commit 41f4a22, three had
most of their overused wires in that band and one around the valid map's
logic. With the blocks pinned, all five seeds tried on the release 2.2
netlist routed (runs/19-valid-map-sites.md).

========== ===================================================================
Partition  Sites of blocks 0 to 10 (column, row)
========== ===================================================================
0          (4, 46), (6, 46), (8, 46), (10, 46), (13, 46), (15, 46), (17, 46),
           (19, 46), (4, 70), (10, 70), (17, 70)
1          (120, 46), (118, 46), (116, 46), (114, 46), (111, 46), (109, 46),
           (107, 46), (105, 46), (120, 70), (114, 70), (107, 70)
========== ===================================================================

Every block holds 36 bits of the same 512 map words, so the order of the
blocks over the sites does not matter. The script finds them as
``partitionN.spill.engine.valid_map.map.0.K`` and stops nextpnr unless it
finds all 22. The victim buffer and the directory stay free within the
partition region.

Utilization by unit
-------------------

The table compares each unit of the routed image with the requirement's
estimate. It was generated by ``scripts/unit_utilization.py`` from the
routed netlist of seed 3 of the release run (``make release`` at commit
ff0d2ee, runs/09-release-1.0.md)::

    python3 scripts/unit_utilization.py build/pnr/seed3/routed.json \
        --report build/pnr/seed3/report.json --rst

``make pnr-figures`` writes it to ``build/figures`` with the I/O and hold
figures of the same run.

LUTs are the ``TRELLIS_COMB`` cells as nextpnr counts them: logic LUT4,
carry halves and the LUTs of distributed RAM. Distributed RAM counts the
``TRELLIS_RAMW`` write ports. Counts and estimates are for all instances of a
unit together. The script gives each cell to the unit of the RTL file that
its ``src`` attribute names first, and a cell from a shared file (the
library synchronizers and FIFOs, ``kob_top``) or without one by its
flattened instance name. A carry half that nextpnr created takes the unit of
its carry chain. Where both the file and the name decide, they agree on
30,949 of 30,959 cells, and the file wins. The script stops on a cell that
fits no unit, and its totals equal nextpnr's own counts. Clock, reset and
constant cells have a row of their own without an estimate.

=============================================== ===== ====== =========== ====== ========= ========== ============ ====================
Unit                                            Count LUTs   LUTs (est.) FFs    Dist. RAM Block RAMs BRAMs (est.) Beyond 25 %
=============================================== ===== ====== =========== ====== ========= ========== ============ ====================
RGMII receive MAC and UDP filter                4     6,653  8,000       7,932  72        8          8
A/B line arbiter and gap detector               2     2,581  3,000       1,586  0         0          8            BRAM under
Message decoder                                 2     605    3,000       862    0         0          2            LUT under BRAM under
Series directory and set allocator              2     406    7,000       298    0         4          8            LUT under BRAM under
Level cache and book update                     2     10,573 16,000      7,900  168       64         64           LUT under
Spill and refill engine with SRAM controller    2     7,632  6,000       6,769  106       10         16           LUT over BRAM under
Delta builder and RGMII transmit MAC            2     3,285  5,000       3,579  0         10         12           LUT under
Host bridge, register bus, timestamps, counters 1     2,259  3,000       1,514  0         0          4            BRAM under
Clocks, resets and constant drivers                   84                 89     0         0
Total                                                 34,078 51,000      30,529 346       96         122
=============================================== ===== ====== =========== ====== ========= ========== ============ ====================

The image takes 34,078 LUTs and 96 block RAMs against the estimate's 51,000
and 122. These differences are larger than a quarter:

- Arbiter, no block RAM against 8. The arbiter stores no message. It judges
  the heads of the two line buffers, which belong to the receive lines
  (2 DP16KD each), and keeps only the expected number, each line's next
  number and the hold timer.
- Decoder, 605 LUTs against 3,000 and no block RAM against 2. The message
  has a fixed layout with a dense series index, so decoding selects fixed
  fields and a 3-bit kind into an operation register and its spare. No
  lookup table is needed.
- Directory, 406 LUTs against 7,000 and 4 block RAMs against 8. The dense
  series index addresses the set directly (bits 7:0) and bits 15:8 are the
  tag, so a lookup reads one 50-bit set word from 2 DP16KD per partition
  and compares four 8-bit tags, with 6 pairwise LRU bits. There is no hash
  and no associative search. The miss entries and park queues, which hold
  the pending refills, are in ``cache_unit`` and counted with the level
  cache.
- Level cache, 10,573 LUTs against 16,000. A slot reads the whole record,
  updates it and writes it back before the next slot reads, so the
  read-modify-write is not overlapped and needs no bypass for back-to-back
  updates of one series. Each word of a record has its own block RAM, so a
  record moves without word multiplexers, and the book update works on one
  record at a time. The 64 block RAMs match the estimate.
- Spill engine and SRAM controller, 7,632 LUTs against 6,000 and 10 block
  RAMs against 16. Every miss compares its series with all 32 entries of the
  victim buffer (about 580 LUTs per partition), so that a refill can come
  from a dirty victim that has not yet been written back. Records move
  between 576-bit registers and the 36-bit victim buffer and FIFOs word by
  word through 16-way multiplexers (about 500 LUTs per partition at the
  buffer input). The five crossing FIFOs between ``clk_core`` and
  ``clk_sram`` are distributed RAM (48 of the 53 write ports of each
  partition, the read request list taking the other 5), so block RAM is
  used only for the victim buffer (1) and the valid map (4) of each
  partition.
- Delta builder and transmit MAC, 3,285 LUTs against 5,000. The cache unit
  forms each delta's fields in its commit cycle, so the builder only queues
  the internal deltas and the MAC sends them one byte per cycle,
  adding the sequence number, departure time and stale flag.
- Host block, no block RAM against 4 (2,259 LUTs against 3,000). The
  bridge carries one register transaction at a time, the book buffers sit in
  the cache units, and the counters are in each unit's register slave and
  counted with their units.

Release 2.0
~~~~~~~~~~~

The same script on seed 3 of the release 2.0 run (``make release`` at
commit 558a4f5, runs/15-release-2.0.md) gives the table below, with each
unit's growth against the table above. The growth includes the changes of
release 1.1 (the first-touch refill path, the registered refill and miss
handshake, the kept operation copies and the book block's two-step read)
as well as the flags and age.

=============================================== ====== ================ ====== ================ ========== ================
Unit                                            LUTs   Growth           FFs    Growth           Block RAMs Growth
=============================================== ====== ================ ====== ================ ========== ================
RGMII receive MAC and UDP filter                6,671  +18 (0.3 %)      7,932  0                8          0
A/B line arbiter and gap detector               2,583  +2 (0.1 %)       1,586  0                0          0
Message decoder                                 605    0                862    0                0          0
Series directory and set allocator              392    -14 (3.4 %)      298    0                4          0
Level cache and book update                     11,024 +451 (4.3 %)     8,485  +585 (7.4 %)     64         0
Spill and refill engine with SRAM controller    7,693  +61 (0.8 %)      7,093  +324 (4.8 %)     10         0
Delta builder and RGMII transmit MAC            3,277  -8 (0.2 %)       3,615  +36 (1.0 %)      12         +2 (20 %)
Host bridge, register bus, timestamps, counters 2,484  +225 (10.0 %)    1,846  +332 (21.9 %)    0          0
Clocks, resets and constant drivers             83     -1               89     0                0          0
Total                                           34,812 +734 (2.2 %)     31,806 +1,277 (4.2 %)   98         +2
=============================================== ====== ================ ====== ================ ========== ================

The host row grows by a tenth in LUTs and by a fifth in flip-flops because
it counts the register decode of ``kob_partition``, where the book block's
read now selects its answer in two registered steps (release 1.1). Each
partition keeps four 32-bit candidate words and the word of the other book
registers, 160 flip-flops, and the two partitions account for 320 of the
332. The delta builder's block RAMs grow by a fifth, because the 185-bit
delta needs a sixth block per queue (below). No other unit grows by a
tenth.

Release 2.1
~~~~~~~~~~~

The same script on seed 3 of the release 2.1 run (``make release`` at
commit 892de70, runs/18-release-2.1.md) gives the table below, with each
unit's growth against release 2.0.

=============================================== ====== ================ ====== ================ ========== ================
Unit                                            LUTs   Growth           FFs    Growth           Block RAMs Growth
=============================================== ====== ================ ====== ================ ========== ================
RGMII receive MAC and UDP filter                6,669  -2 (0.0 %)       7,932  0                8          0
A/B line arbiter and gap detector               2,596  +13 (0.5 %)      1,590  +4 (0.3 %)       0          0
Message decoder                                 604    -1 (0.2 %)       862    0                0          0
Series directory and set allocator              467    +75 (19.1 %)     298    0                4          0
Level cache and book update                     11,843 +819 (7.4 %)     8,793  +308 (3.6 %)     64         0
Spill and refill engine with SRAM controller    10,706 +3,013 (39.2 %)  8,009  +916 (12.9 %)    24         +14
Delta builder and RGMII transmit MAC            3,311  +34 (1.0 %)      3,615  0                12         0
Host bridge, register bus, timestamps, counters 2,479  -5 (0.2 %)       1,846  0                0          0
Clocks, resets and constant drivers             88     +5               89     0                0          0
Total                                           38,763 +3,951 (11.3 %)  33,034 +1,228 (3.9 %)   112        +14
=============================================== ====== ================ ====== ================ ========== ================

The spill engine grows by two fifths in LUTs and from 10 to 24 block RAMs,
because each partition's valid map holds a 2-bit era note beside each valid
bit, 384 bits a word in 11 blocks, and its era pass and the registered
merge of its writes (doc/spill_unit.rst) add some 1,500 LUTs per
partition. The spill engine's block RAMs now exceed the estimate's 16 by 8.
The level cache grows by 7.4 % for the sweep, the void pass, the refill
check, the modular age and four counters, and the directory by a fifth,
for the forced way of a sweep. No other unit grows by a tenth. The
estimate's counts are neither padded nor cut to match.

Release 2.2
~~~~~~~~~~~

The same script on seed 3 of the release 2.2 run (``make release`` at
commit 72ecca8, runs/19-valid-map-sites.md) gives the table below, with each
unit's growth against release 2.1.

=============================================== ====== ================ ====== ================ ========== ================
Unit                                            LUTs   Growth           FFs    Growth           Block RAMs Growth
=============================================== ====== ================ ====== ================ ========== ================
RGMII receive MAC and UDP filter                6,684  +15 (0.2 %)      7,928  -4 (0.1 %)       8          0
A/B line arbiter and gap detector               2,597  +1 (0.0 %)       1,590  0                0          0
Message decoder                                 606    +2 (0.3 %)       862    0                0          0
Series directory and set allocator              420    -47 (10.1 %)     298    0                4          0
Level cache and book update                     11,814 -29 (0.2 %)      8,793  0                64         0
Spill and refill engine with SRAM controller    10,769 +63 (0.6 %)      8,010  +1 (0.0 %)       24         0
Delta builder and RGMII transmit MAC            3,328  +17 (0.5 %)      3,634  +19 (0.5 %)      12         0
Host bridge, register bus, timestamps, counters 2,502  +23 (0.9 %)      1,844  -2 (0.1 %)       0          0
Clocks, resets and constant drivers             83     -5               97     +8               0          0
Total                                           38,803 +40 (0.1 %)      33,056 +22 (0.1 %)      112        0
=============================================== ====== ================ ====== ================ ========== ================

Only the receive lines, the spill unit, the transmit MAC and the
library's synchronizer and FIFO changed, each by under 1 %. The other units'
RTL did not change, so their figures, the directory's 47 fewer LUTs (a
tenth) among them, show the variation of synthesis and packing alone.

Growth for the flags and age
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change of the second release alone is given in synthesis cell counts,
without the changes of release 1.1. Each unit is synthesized alone by ``scripts/unit_cells.sh OUT``
(Yosys ``synth_ecp5 -nowidelut``, then ``stat``), at commit ad248e8 before
the change and at commit b833568 after it. Counts are for one instance. LUTs
are the LUT equivalent of ``scripts/report_synth.py``: LUT4, two per CCU2C
and four per ``TRELLIS_DPR16X4``.

=============================================== =========== ============ =========== ============== =============
Unit                                            Module      LUTs         Growth      FFs            Block RAMs
=============================================== =========== ============ =========== ============== =============
RGMII receive MAC and UDP filter                rx_line     1,618        0           2,127          2
A/B line arbiter and gap detector               arbiter     1,392        0           925            0
Message decoder                                 decoder     290          0           430            0
Series directory and set allocator              directory   177          0           149            2
Level cache and book update, with the directory cache_unit  5,300, 5,479 +179, 3.4 % 4,104, 4,264   34, 34
Spill and refill engine with SRAM controller    spill_unit  3,596, 3,586 -10, 0.3 %  3,471          5
Delta builder and RGMII transmit MAC            tx_port     1,565, 1,599 +34, 2.2 %  1,789, 1,807   5, 6
Host bridge, register bus, timestamps, counters host_unit   550, 543     -7, 1.3 %   601            0
=============================================== =========== ============ =========== ============== =============

Where two figures are given they are before and after, and one figure is
the same at both commits. The whole design, from ``make synth``, grows from
32,217 to 32,765 LUTs (1.7 %), from 30,704 to 31,057 flip-flops (1.1 %) and
from 96 to 98 block RAMs. The cache unit, without the 177 LUTs of its
directory, grows by 3.5 % in LUTs. It has 46 more CCU2C, the carry chains of
the age subtraction and the ``U`` count (15 each) and of the compare of the
two level 0 prices (16).
The spill engine is unchanged and the host unit changes only its
``VERSION`` constant, so their figures show the variation of synthesis
alone.

Only the delta builder's block RAM grows by a tenth or more, from five to
six per partition (a fifth). The internal delta grows from 167 to 185 bits,
past the 180 bits of five blocks in the 36-bit mode, and each queue keeps its
256 entries. The two builders now take the 12 block RAMs that the
requirement's table estimates. No unit grows by a tenth in LUTs or
flip-flops.

Placement rules
---------------

Yosys flattens ``kob_top`` and names each cell with its instance path joined
by dots (``partition0.cache.<net>_LUT4_Z``). nextpnr keeps these names but
builds no hierarchy from them, and its own delimiter is a slash, so the
script matches the cell names as text. A cell belongs to an instance when
its name begins with the instance path and a dot. The longest matching path
decides, so a sub-region for a unit can be added later without touching the
partition rules.

============== ====== ====================================================
Instance path  Region Contents
============== ====== ====================================================
``partition0`` left   cache, spill engine and register decode of partition
                      0, and each unit without a box of its own
``partition1`` right  the same units of partition 1
``host``       top    USB bridge interface, command parser, register bus
                      master
``timer``      top    time base
============== ====== ====================================================

Only cells that take fabric sites are constrained (``TRELLIS_COMB``,
``TRELLIS_FF``, ``TRELLIS_RAMW``, ``DP16KD``, ``MULT18X18D`` and
``ALU54B``). The I/O registers (``IDDRX1F`` and ``ODDRX1F``) are packed into
the I/O logic of their pins and named after the pin, so they follow the pin
plan. The following cells are left free, and the placer puts them where
their connections pull them:

- the register bus pipeline registers of ``kob_top`` (``stage1_*``,
  ``stage2_*``, ``return1_*``, ``return2_*``), which must spread along the
  path between the top strip and the partitions,
- the reset controller, whose synchronizers belong near the logic of each
  clock domain,
- the status LED logic and the PLLs,
- cells that Yosys named after a net of another level, such as a few host
  LUTs named after the ``usb_rxf_n`` and ``usb_txe_n`` ports, unless they
  share a slice with a constrained cell (see below),
- logic cells whose every load lies in another region, such as the pop of
  a line buffer decided in the arbiter and the counter enables decided in
  the level cache, unless they share a slice with a constrained cell.
  Constrained to their own box, such cells were pulled towards their loads
  and left by the annealer up to 14 tiles outside it
  (runs/14-flags-age-closure.md). The hook reads the loads from the nets
  that each cell drives, and the check from the nets of the placed
  netlist.

Some cells must share a slice with another cell: a LUT that feeds a
flip-flop through ``DI``, the two halves of a carry chain joined by
``FCO`` and ``FCI``, and the LUTs of a distributed RAM fed by its
``TRELLIS_RAMW``. nextpnr packs each such set as one cluster, so all of its
cells must be allowed in the same region. The script joins cells through the
input pins ``DI``, ``FCI``, ``FXA``, ``FXB``, ``WD`` and ``WAD0`` to
``WAD3`` into slice groups. A group whose named cells all belong to one
region goes there whole, which also pulls in a partner named after a
top-level net. A group whose cells name two regions is left free. This
happens because Yosys merges identical logic across the partitions. In one
netlist the decode of the register address that both partitions made from
the same pipeline registers became a single LUT, named in partition 1, that
fed the ``reg_valid_q`` flip-flop of partition 0 through ``DI``.
Constrained with partition 1 it had no legal site, and the heap placer spent
250,375,437 attempts on it before it stopped with an error.

A cell with no connection at all, such as the ``$RAMW_BLOCK`` placeholders
that nextpnr adds for distributed RAM, is left free too. The heap placer
puts such a cell on a random site without looking at its region, so a
constraint would gain nothing and only leave the cell outside its region.

Running
-------

The floorplan is applied by adding ``--pre-place scripts/floorplan.py`` to
the nextpnr-ecp5 command of the full image, for example::

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer heap \
        --json build/synth/kob_top.json --lpf constraints/kob.lpf \
        --pre-place scripts/floorplan.py --write build/pnr/routed.json ...

The script prints the cells matched by each instance path and a table of
cells and sites per region and cell type, here from the release 2.2 run::

    floorplan: partition0 -> left, 14159 cells
    floorplan: 1357 cells joined the region of their slice
    floorplan: 199 cells left free because their slice spans two regions, 692 because they have no connection
    floorplan: 13 register request decode cells left free
    floorplan: 126 logic cells left free because all their loads lie in other regions
    floorplan: 98 level cache, delta queue and valid map block RAMs on fixed sites
    floorplan: region  type          cells  sites   fill
    floorplan: left    TRELLIS_COMB    7987  32736   24.4%

It stops nextpnr with an error, before any region is created, when:

- an instance path matches no cell, for example after an instance was
  renamed or the netlist was written with another delimiter,
- a region receives no cell,
- a region is not one rectangle or has its corners swapped,
- the cells of a region exceed the fill limit.

A netlist written with ``--write`` is checked with::

    python3 scripts/floorplan.py check build/pnr/routed.json

which reads the bel of every constrained cell. It exits with status 1 if a
cell lies more than 8 tiles outside its region, is not placed, or if an
instance path matched no cell. Cells up to 8 tiles outside are listed as
displaced. The annealer that refines the placement moves a cell onto a
chosen site and puts the cell it finds there on the old site without
checking that cell's region, so a constrained cell can land as far outside
as one move reaches. With the two halves alone this left 7 cells within 3
tiles of a region's edge. With the unit boxes it left register-bus
flip-flops of the default regions up to 7 tiles away, inside the receive
line boxes, which sets the margin at 8 tiles.

Verification
------------

``tests/test_floorplan.py`` (``python3 -m pytest tests/test_floorplan.py``)
tests the region logic on small cell lists and runs Yosys and nextpnr-ecp5
(``--out-of-context --placer static --no-route``) on a small netlist with
the instance names of ``kob_top`` and one block RAM per unit. It checks that
every constrained cell is placed inside its region, and that nextpnr stops
with the unmatched path when ``partition1`` is renamed.

The full image was placed and routed with the options of ``scripts/pnr.sh``
(heap placer at density 0.7, router2, seed 1) and ``--threads 1``, once with
the floorplan and once without. After packing it has 33,733
``TRELLIS_COMB``, 29,591 flip-flops and 96 block RAMs. The frequencies after
placement are nextpnr's estimates before routing.

=============================== =============== ================
Figure                          Without regions With the regions
=============================== =============== ================
HeAP placer time                156 s           165 s
SA refinement time              329 s           360 s
constrained cells more than 3   1,397           0
tiles outside their region
cells displaced by 1 to 3 tiles 1,691           7
clk_core after placement        67.0 MHz        73.1 MHz
clk_sram after placement        90.1 MHz        83.6 MHz
clk_tx after placement          112.3 MHz       102.0 MHz
routing                         about 5,000     routed after 59
                                overused wires  router2 iterations
                                from iteration
                                9 to 22, then
                                stopped
clk_core routed                 not routed      70.6 MHz
clk_sram routed                 not routed      106.5 MHz
clk_tx routed                   not routed      114.1 MHz
rx_clk[0] to rx_clk[3] routed   not routed      134.5 to 158.6 MHz
clk_host routed                 not routed      96.1 MHz
=============================== =============== ================

Without regions, 1,832 cells of partition 1 were placed in the left half and
1,205 of the 1,311 host and time base cells outside the strip, between
columns 26 and 85 and down to row 40. A single seed was run, so the
difference in routing is not yet a measured property of the floorplan.

The routed image with the floorplan still fails clk_core, clk_sram and
clk_tx. The worst path of each starts at a reset flip-flop that serves both
partitions and spends most of its time crossing the die: ``core_rst`` of
``kob_top`` at (52, 8) with 7.3 ns of routing to the spill engine of
partition 0 (14.2 ns in all), and the SRAM and transmit resets, whose
flip-flops Yosys merged into one cell named in partition 0, with 8.3 ns and
7.6 ns of routing to partition 1. A registered copy of each reset inside
each partition, kept from merging, would take these paths off the centre
line.

Two other layouts were placed on the same image and rejected. L-shaped
partition regions stalled the placer, as described under Regions. Disjoint
regions (the strip as a column from x 56 to 71 and y 2 to 45, the
partitions beside it and the lower centre in no region) still left one cell
displaced, pushed out of the centre columns the 6,516 partition cells that
the placer without regions had put there, and did not route: router2
overuse rose from 5,164 at iteration 19 to 7,115 at iteration 30.

A stand-in of the estimated size was placed as well, built before the
cache and spill units existed: the receive, arbiter, decoder, transmit,
host, time base, clock and reset units of that time, and two stand-in units
that wrap ``cache_level`` and ``spill_sram`` and add registered logic and
block RAM. It packs to 54,295 ``TRELLIS_COMB``, 47,916 flip-flops and 122
block RAMs, and the layout takes 63.2 % of the LUTs and 56.5 % of the block
RAMs of the left half and 64.1 % and 61.0 % of the right half. The stand-in
is not kept in the repository. With the layout above, the heap placer's
legaliser made no progress in its third iteration for more than 30 minutes,
and the run was stopped. An earlier L-shaped layout placed the same
stand-in with every constrained cell inside its region, in 1,746 s of
analytic placement against 561 s without regions. On this stand-in the
static placer never reached legalisation, with or without the floorplan:
the block RAM overlap of its analytic phase stayed at 26.2 % from about
iteration 600 to iteration 1,972.

This comparison used one seed and no unit boxes. The runs that followed,
with other seeds, the unit boxes, the pinned block RAMs, the static placer,
and hold and clock-crossing checks, are recorded in runs/.
