Bring-up
========

A first board is checked in five steps, each of which relies on the ones
before it: the clocks, the PHY links, the SRAM domain, the block RAM read
order and then traffic at line rate. Every step reads registers of
doc/interface.rst over the USB bridge and looks at the LEDs. The host block
runs on ``usb_clk`` and needs neither PLL, so its registers answer from the
end of configuration whatever state the clocks are in.

Addresses below are those of partition 0. Partition 1 has the same registers
0x1000 higher (0x2xxx), and line B is 0x040 above line A.

Nothing in the image generates traffic. Steps 4 and 5 need a sender on each
of the four feed lines that replays the frames of a case folder
(``p0a.frames`` to ``p1b.frames``, one frame per line with its send time in
nanoseconds), and a receiver on each consumer port. No host program for this
is part of the project. The testbench's reads and frames are judged by
``scripts/check_case.py`` against the reference model, and a host that
writes its reads and the consumer frames in the same observed format can be
judged in the same way.

Step 1: clocks
--------------

The bridge link is checked first, then the two PLLs and the domain resets.
``TIME`` counts ``clk_tx`` cycles, so two reads a known interval apart give
PLL A's output frequency against the host's clock.

========================= ======== ================================= ===========================================
Register or pin           Address  Passes with                       A failure points to
========================= ======== ================================= ===========================================
``ID``                    0x0000   0x4B4F4231                        the bridge: ``usb_clk``, the FIFO pins of
                                                                     bank 1, the host's driver
``VERSION``               0x0001   0x00020000                        a bitstream of another release
``SCRATCH``               0x0003   reads back what was written       ``usb_d`` bits stuck or shorted
``STATUS`` bit 0          0x0004   1, PLL A locked                   ``osc_25m`` (pin B29) or PLL A
``STATUS`` bit 1          0x0004   1, PLL B locked                   PLL B, whose reference is ``clk_tx``, when
                                                                     bit 0 is set
``STATUS`` bits 8:6, 9    0x0004   0, core, SRAM and transmit out    ``RESET_CONTROL`` (0x0002) not zero, or
                                   of reset, board reset released    ``btn_rst_n`` held low
``TIME``                  0x0005   advances by 125,000,000 a second  PLL A's dividers or the oscillator
                                   within the oscillator's tolerance
``led[0]``                         lit                               as ``STATUS`` bits 1:0
``led[3]``                         blinks at 2.6 Hz                  ``clk_core`` not at 87.5 MHz (2.6 Hz is
                                                                     87.5 MHz over 2^25)
========================= ======== ================================= ===========================================

Step 2: PHY links
-----------------

The six PHYs leave reset 10 ms after the board reset ends with PLL A
locked. Each feed PHY must then drive its receive clock. A line is up while
its clock is alive, its receive domain is out of reset and it is enabled,
so the line and arbiter bits below pass without any traffic.

========================= ======== ================================= ===========================================
Register or pin           Address  Passes with                       A failure points to
========================= ======== ================================= ===========================================
``STATUS`` bits 5:2       0x0004   0, receive domains out of reset   the PHY of that line not clocking, which
                                                                     holds its domain in reset
line ``STATUS`` bit 1     0x1005   1, receive clock alive            the PHY's strap pins (1000 Mb/s RGMII),
                                                                     its reset (``phy_rst_n``) or ``feed_rxc``
line ``STATUS`` bit 0     0x1005   1, line up                        ``CONTROL`` (0x1000) bit 0 cleared
arbiter ``STATUS`` bits   0x1083   1 and 1, both lines up            as the line's own ``STATUS``
3:2
``MDIO_COMMAND``,         0x0006,  a read of each PHY's basic status a PHY at another address than its straps
``MDIO_STATUS``           0x0007   register completes (bit 17) with  give, or ``mdc``/``mdio`` of that side
                                   bit 18 clear and shows its link
``led[1]``, ``led[2]``             lit                               as line ``STATUS`` bit 0
========================= ======== ================================= ===========================================

The consumer PHYs give nothing back in the image's registers. Their links
are seen only through ``MDIO_STATUS`` and at the receivers of step 4.

Step 3: SRAM domain
-------------------

Without traffic nothing reaches the SRAM, so this step only shows that the
SRAM domain and the valid map are ready. The SRAM data path is exercised
by the misses of step 5, after step 4 has settled the block RAM order,
because every refill and write-back also passes the victim buffer and the
record banks.

========================= ======== ================================= ===========================================
Register                  Address  Passes with                       A failure points to
========================= ======== ================================= ===========================================
spill ``STATUS`` bit 9    0x1140   0, SRAM domain out of reset       PLL A, or ``RESET_CONTROL`` bit 5
spill ``STATUS`` bit 10   0x1140   0, valid map cleared              the clear not finishing within 512 cycles,
                                                                     so ``clk_core`` (step 1)
``REISSUED``              0x114D   0                                 an SRAM domain reset after configuration
========================= ======== ================================= ===========================================

Step 4: block RAM read order
----------------------------

The order in which the silicon returns the two halves of a 36-bit block
RAM read is not settled by any document (doc/transmit_host.rst, Block RAM
read order). The image is built for one order (``BRAM_READ``,
``build/synth/bram_read.txt`` and ``bram_read.txt`` beside each seed's
bitstream) and every block RAM of the design follows it. The frames of
``tests/cases/basic`` are replayed once on the four feed lines after a board
reset, and the directory counters of both partitions are read when the
frames have ended.

=================== ======== ====================== =============================================
Register            Address  Passes with            Fails with
=================== ======== ====================== =============================================
``HITS``            0x1108   169 (partition 1: 170) a few, 2 and 9 in the netlist runs with
                                                    the model in the other order
``MISSES``          0x1109   6 (partition 1: 6)     most operations, 156 and 150
=================== ======== ====================== =============================================

The passing values are the reference model's for the case and those of the
netlist run of ``basic`` in either order (doc/transmit_host.rst, Netlist
runs). Counts like those of the failing column mean that the silicon returns
the halves the other way round from the image. The image is then rebuilt
with the other value, ``make pnr BRAM_READ=exchanged`` after an image of the
default order or ``make pnr BRAM_READ=yosys`` after an exchanged one, and
this step is repeated. The exchanged image has not been placed and routed
before, so its timing must be checked in that run. Counts that match neither column point elsewhere, to the frames
sent (``FRAMES_OK`` at 0x1008 and 0x1048, ``FORWARDED`` at 0x1088) or to
the core clock of step 1.

Step 5: traffic at line rate
----------------------------

Misses that refill from the SRAM come first, with the frames of
``tests/cases/cache_thrash`` (1,040 series in five sets of partition 0, a
second pass refilling from the SRAM). Full rate follows with the long case
that ``scripts/gen_cases.py --long`` writes into ``build/model/long``, at
1 Gb/s on all four lines. Each counter is compared with the reference
model's for the case, and the consumer frames are received and checked.

======================================== ============== ================================ =======================================
Register                                 Address        Passes with                      A failure points to
======================================== ============== ================================ =======================================
``REFILL_SRAM``, ``WRITEBACKS``          0x1148, 0x114B the model's counts               the SRAM pins or their timing
                                                                                         (doc/io_timing.rst, SRAM read budget)
``BOOK_WORD[0]`` to ``BOOK_WORD[15]``    0x11D0 to      the model's record after a book  a word or byte lane of ``sram0_dq``
after a book read (``BOOK_SERIES``       0x11DF         read of a refilled series        (``sramP_bw_n``) when only some bits
0x11C0, ``BOOK_STATUS`` 0x11C1 done)                                                     differ
``FIFO_OVERFLOW``                        0x100E, 0x104E 0                                the core falling behind: ``clk_core``,
                                                                                         or ``STALL_CYCLES`` (0x110C) high
``FRAMES_FCS_ERROR``,                    0x1009, 0x100D 0                                RGMII receive timing, the PHY's clock
``MESSAGE_CRC_ERROR``                                                                    delay straps (doc/io_timing.rst)
``LOST``                                 0x108B         0                                a line losing frames, seen in its own
                                                                                         counters above
``QUEUE_HIGH_WATER``                     0x118B         below 256                        a consumer port that cannot drain
``DELTAS_SENT`` less ``STATUS_SENT``     0x1189, 0x118A equal to ``DELTAS`` (0x110D)     deltas dropped between the cache and
                                                        once the queue is empty          the port
consumer frames                                         every frame check sequence good  RGMII transmit timing, whose margin
                                                                                         rests on assumed figures
======================================== ============== ================================ =======================================

``DELTAS_SENT`` less ``STATUS_SENT`` equals ``DELTAS`` only when no core or
transmit reset has come since configuration, because a core reset drops the
queued deltas and a transmit reset resends a frame.

What was run
------------

No board was available, so none of these steps has been carried out. The
values of step 4 come from the netlist runs recorded in
doc/transmit_host.rst. The other passing values follow from the register
definitions of doc/interface.rst and the clock and reset plan.
