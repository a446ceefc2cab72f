Floorplan
=========

The image is placed in three regions of the LFE5U-85F fabric. Partition 0
takes the left half of the die and partition 1 the right half, each next to
its own SRAM and PHY pins. The host block and the time base take a strip at
the top centre, next to the USB bridge pins, and cut a notch out of the top
of both halves. ``scripts/floorplan.py`` creates the regions in nextpnr-ecp5
before placement and constrains every logic cell of those instances to its
region.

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

Corners are inclusive. The three regions tile the logic grid without
overlap, so their capacities add up to the device.

====== =============================== ============== ====== ====== ===
Region Rectangles                      Instances      LUTs   FFs    EBR
====== =============================== ============== ====== ====== ===
left   x 2 to 47, y 2 to 93 and        ``partition0`` 39,728 39,728 101
       x 48 to 63, y 23 to 93
right  x 64 to 79, y 23 to 93 and      ``partition1`` 39,048 39,048 94
       x 80 to 124, y 2 to 93
top    x 48 to 79, y 2 to 22           ``host``,      4,864  4,864  13
                                       ``timer``
====== =============================== ============== ====== ====== ===

The capacities are the sites that nextpnr finds inside each region. The
script prints them with every run.

The split between the halves falls between columns 63 and 64, in the middle
of the 123 logic columns, so the two halves differ by less than 2 % in LUTs.
The left half has more block RAM because the block RAM columns are not
symmetric about the centre. The top strip spans 32 columns centred on the
die and reaches down to the first block RAM row (y 22), so that each half
gives up the same 2,432 LUT sites to it and the strip holds 13 block RAMs.
Its right end lies under the bridge pins and its centre sits between the two
partitions, which the register bus and the time base both have to reach.

The cells of a region may take at most 80 % of its sites of any type (the
fill limit), which leaves the placer room to pack slices around control
sets and carry chains. The unit estimates of the requirements give each
partition 24,000 LUTs and 59 block RAMs and the host block 3,000 LUTs and 4
block RAMs.

====== =========== ======== =========== ========
Region LUTs        LUT fill Block RAM   EBR fill
====== =========== ======== =========== ========
left   24,000      60.4 %   59          58.4 %
right  24,000      61.5 %   59          62.8 %
top    3,000       61.7 %   4           30.8 %
====== =========== ======== =========== ========

The second release extends the cache and builder units by under a tenth.
Taking the whole directory, cache and transmit estimate of 14,000 LUTs, that
adds at most 1,400 LUTs per partition and brings the right region to
65.0 %, still inside the fill limit.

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
``partition0`` left   both receive lines, arbiter, decoder, cache, spill
                      engine and transmit port of partition 0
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
  share a slice with a constrained cell (see below).

Some cells must share a slice with another cell: a LUT that feeds a
flip-flop through ``DI``, the two halves of a carry chain joined by
``FCO`` and ``FCI``, and the LUTs of a distributed RAM fed by its
``TRELLIS_RAMW``. nextpnr packs each such set as one cluster, so all of its
cells must be allowed in the same region. The script joins cells through the
input pins ``DI``, ``FCI``, ``FXA``, ``FXB``, ``WD`` and ``WAD0`` to
``WAD3`` into slice groups. A group whose named cells all belong to one
region goes there whole, which also pulls in a partner named after a
top-level net. A group whose cells name two regions is left free. This
happens because Yosys merges identical logic across the partitions: the
decode of ``bus_addr[11:9]`` in ``kob_partition`` is one LUT, named in
partition 1, that feeds the ``reg_valid_q`` flip-flop of partition 0 through
``DI``. Constraining it with partition 1 leaves nextpnr no legal site for
it, and the heap placer then spends hundreds of millions of attempts before
it gives up on that cell.

The receive MACs and the SRAM controllers get no region of their own. Their
pins are fixed, so the placer already draws them to their banks, and a
smaller region would only add constraints.

Running
-------

The floorplan is applied by adding ``--pre-place scripts/floorplan.py`` to
the nextpnr-ecp5 command of the full image, for example::

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static \
        --json build/synth/kob_top.json --lpf constraints/kob.lpf \
        --pre-place scripts/floorplan.py --write build/pnr/placed.json ...

The script prints the cells matched by each instance path and a table of
cells and sites per region and cell type::

    floorplan: partition0 -> left, 50125 cells
    floorplan: 884 cells joined the region of their slice, 4 left free because their slice spans two regions
    floorplan: region  type          cells  sites   fill
    floorplan: left    TRELLIS_COMB   26852  39728   67.6%

It stops nextpnr with an error, before any region is created, when:

- an instance path matches no cell, for example after an instance was
  renamed or the netlist was written with another delimiter,
- a region receives no cell,
- two regions overlap,
- the cells of a region exceed the fill limit.

A placed netlist written with ``--write`` is checked with::

    python3 scripts/floorplan.py check build/pnr/placed.json

which reads the bel of every constrained cell and exits with status 1 if any
lies outside its region or if an instance path matched no placed cell.

Verification
------------

``tests/test_floorplan.py`` (``python3 -m pytest tests/test_floorplan.py``)
tests the region logic on small cell lists and runs Yosys and nextpnr-ecp5
(``--out-of-context --placer static --no-route``) on a small netlist with
the instance names of ``kob_top`` and one block RAM per unit. It checks that
every constrained cell is placed inside its region, and that nextpnr stops
with the unmatched path when ``partition1`` is renamed.

The full image could not be placed yet, because the cache and spill units
do not exist. A stand-in of full size was built from the units that
elaborate (receive lines, arbiter, decoder, transmit port, host block, time
base, clocks and reset controller) and two stand-in units in place of
``cache_unit`` and ``spill_unit``. These wrap the real ``cache_level`` and
``spill_sram`` modules and add registered logic and block RAM until the
image reaches about the estimated size: 54,295 ``TRELLIS_COMB``, 47,916
flip-flops and 122 block RAMs after packing. The stand-in is not kept in the
repository. Every run used the pin file and seed 1, and the heap runs used
``--threads 1``.

=============== ========= ====================================================
Placer          Floorplan Outcome
=============== ========= ====================================================
static          yes       Stopped after 12 minutes. The block RAM overlap of
                          the analytic phase stayed at 26.2 % from about
                          iteration 600 to iteration 1,972, so legalisation
                          never started.
static          no        The same stall, at the same overlap.
heap            yes,      No legal site for the shared ``reg_valid_q``
                without   decode LUT. Stopped after 250,375,437 attempts on
                slice     that one cell.
                groups
heap            yes       Placed. All 102,008 constrained cells lie inside
                          their regions (``floorplan.py check``).
heap            no        Placed. 5,595 of the same cells lie outside the
                          regions: 4,930 partition cells in the top strip
                          (mostly receive line logic), 607 across the centre
                          line and 58 host and time base cells outside the
                          strip.
=============== ========= ====================================================

The two heap placements compare as follows. The frequencies are nextpnr's
estimates after placement, before routing.

========================= =============== ================
Figure                    Without regions With the regions
========================= =============== ================
HeAP placer time          561 s           1,746 s
of which legalisation     386 s           1,559 s
SA refinement time        626 s           663 s
clk_core                  48.8 MHz        52.1 MHz
clk_sram                  77.9 MHz        73.6 MHz
clk_tx                    84.1 MHz        77.5 MHz
rx_clk[0]                 120.6 MHz       121.3 MHz
rx_clk[1]                 121.4 MHz       84.7 MHz
rx_clk[2]                 79.3 MHz        93.5 MHz
rx_clk[3]                 97.3 MHz        98.0 MHz
clk_host                  109.2 MHz       138.2 MHz
========================= =============== ================

Without regions the heap placer already keeps 99 % of each partition's
cells on its own half, because the pins pull them there. The regions
remove the remaining mixing at the centre line and keep the top strip for
the host block and time base, at three times the HeAP placement time. On the
stand-in they neither help nor hurt the estimated frequencies as a whole.
The stand-in logic is not timed like the real units, so these figures show
only that the floorplan is feasible at full size.

ROUTING

The real image has not been placed with the floorplan. Placement with the
static placer at full size, other seeds, sub-regions for the receive MACs
and SRAM controllers, and hold and clock-crossing checks under the
floorplan were not run.
