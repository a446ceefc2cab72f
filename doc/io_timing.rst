I/O timing
==========

nextpnr times the paths inside the device but not the pads, so each external
interface has its timing budget here. Every interface is source-synchronous
or registered at the pins, and every data pin must go through the I/O logic
(IOLOGIC or SIOLOGIC) next to its pad, so the figures below depend on the
device's I/O characteristics and the board, not on placement.

Each budget gives the window that the driver guarantees at the receiver's
pins, subtracts the receiver's requirement and every uncertainty, and states
the setup and hold margin that remains. A margin is positive when the
interface works.

Figures
-------

Figures marked (A) are assumptions: board values not yet laid out, device
figures that could not be read from their data sheet here, and data-sheet
values of a typical part where the part is not yet chosen. They must be
replaced by the board's and the chosen parts' values before release. Figures
marked (D) are taken from the document cited.

ECP5 figures are those of the ECP5 and ECP5-5G Family Data Sheet, section
External Switching Characteristics, speed grade 8, as quoted in public
secondary sources. They are marked (A) until checked against the current
revision of the data sheet.

==== ============================================================ ================
Ref  Figure                                                       Value
==== ============================================================ ================
E1   clock pin through primary clock to PIO output register,      5.4 ns max (A)
     clock to output
E2   PIO input register with the zero-hold input delay, primary   1.2 ns / 0 ns (A)
     clock, setup / hold
E3   PLL clock to PIO output register, clock to output            3.5 ns max,
                                                                  1.5 ns min (A)
E4   PIO input register, PLL clock, no input delay, setup / hold  0.7 ns / 0 ns (A)
E5   DDR input, clock and data centred at the pins, clock on a    0.52 ns /
     PCLK pin, ``DELAYG`` in ``SCLK_CENTERED`` mode, setup / hold 0.52 ns (A)
E6   DDR output, clock forwarded aligned with data, data invalid  0.3 ns (A)
     before and after each clock edge
E7   PLL output jitter, each edge                                 0.1 ns (A)
E8   skew between two primary clock nets of one PLL               0.1 ns (A)
B1   SRAM trace flight time, 50 mm at about 7 ps/mm               0.30 to 0.40 ns
                                                                  (A)
B2   length mismatch within an SRAM or RGMII group, 8 mm          0.05 ns (A)
B3   ``usb_clk`` trace flight time                                0.4 to 0.6 ns (A)
B4   bridge data and flag traces longer than the ``usb_clk``      0.2 to 0.3 ns,
     trace                                                        board rule
==== ============================================================ ================

E3 and E4 are referred to the PLL's reference edge, which the PLL's feedback
through the primary clock network aligns with the clock at the I/O logic. The
minimum of E3 is not given by the data sheet.

RGMII receive
-------------

Each feed PHY sends RXD[3:0] and RX_CTL on both edges of RXC, with its own
receive clock delay enabled, so the data is centred on the clock at its pins.
The FPGA captures each bit with ``IDDRX1F`` on the line's receive clock,
which enters on a PCLK pin and reaches the I/O logic through the primary
clock network. A ``DELAYG`` with ``DEL_MODE="SCLK_CENTERED"`` must sit between
each data pad and its ``IDDRX1F``. It balances the clock network delay, and
figure E5 holds only with it (nextpnr sets it to 39 taps). Without it the
input register's hold requirement grows by the clock insertion delay, which
is more than the PHY's 1.2 ns of hold.

The PHY guarantees, at its pins, 1.2 ns of setup and 1.2 ns of hold around
each RXC edge (Reduced Gigabit Media Independent Interface (RGMII) Version
2.0, timing table, TsetupT and TholdT, transmitter with integrated delay)
(D). Clock period is 7.2 ns minimum and duty cycle 45 to 55 % (same table)
(D), so each half period offers at least 3.6 ns, more than the 2.4 ns the
PHY's window needs.

========================================== ======== ========
Item                                       Setup    Hold
========================================== ======== ========
PHY window at its pins (D)                 1.20 ns  1.20 ns
trace mismatch RXC to RXD (B2)             -0.05 ns -0.05 ns
FPGA requirement, E5                       -0.52 ns -0.52 ns
Margin                                     0.63 ns  0.63 ns
========================================== ======== ========

RGMII transmit
--------------

Each consumer PHY (and each feed PHY, whose transmit side is held idle)
receives TXD[3:0] and TX_CTL from ``ODDRX1F`` on ``clk_tx`` and TXC forwarded
by an ``ODDRX1F`` with ``D0=1, D1=0`` on the same clock, so clock and data
leave the FPGA edge aligned. The PHY's transmit clock delay must be enabled.
The PHY then needs data that is aligned with the clock within the skew of an
RGMII transmitter without delay, -0.5 to +0.5 ns (RGMII Version 2.0, timing
table, TskewT) (D), and adds its own delay to centre the clock.

========================================== ======== ========
Item                                       Early    Late
========================================== ======== ========
allowed data to clock skew at the PHY (D)  0.50 ns  0.50 ns
FPGA output skew, E6                       -0.30 ns -0.30 ns
trace mismatch TXC to TXD (B2)             -0.05 ns -0.05 ns
Margin                                     0.15 ns  0.15 ns
========================================== ======== ========

The margin is small because the PHY window is the one of the original RGMII
interface. A PHY data sheet that gives a wider input window for its internal
delay mode raises it. The other remedy is to forward TXC from a 90 degree
PLL output with the PHY delay disabled, which needs a fourth output of PLL A.

SRAM
----

Each partition's SRAM is a 1M x 36 pipelined no-bus-latency synchronous SRAM
with 1.8 V I/O. It registers address and controls on a rising clock edge,
drives read data after the second edge after the address and takes write
data at that same edge, so reads and writes use the data bus at the same
point of the pipeline.

Every SRAM pad register runs on ``clk_sram``: address, controls and byte
writes leave through ``ODDRX1F`` with ``D0 = D1`` (a plain output register),
write data through ``ODDRX1F`` the same way, and read data is captured with
``IDDRX1F`` (``Q0``) on ``clk_sram``. The SRAM clock is forwarded by an
``ODDRX1F`` with ``D0=1, D1=0`` clocked by ``clk_sram_rd``, a second 150 MHz
output of PLL A whose phase sets both the write and the read timing.

The read capture registers cannot run on their own phase-shifted clock:
an ECP5 IOLOGIC has one clock for its input and output registers, so a data
pin that is driven on ``clk_sram`` must also be captured on ``clk_sram``.
nextpnr rejects the other arrangement (``IOLOGIC 'sram0_dq[9]$tr_io$IOL' has
conflicting clocks 'clk_sram' and 'clk_sram_rd'``). Moving the forwarded clock
instead keeps every data path inside one clock domain, with no crossing.

SRAM figures, from the -200 speed grade of a 36 Mbit pipelined NBT SRAM
(36Mb Pipelined and Flow Through Synchronous NBT SRAMs, AC Electrical
Characteristics) used at 150 MHz:

==== ============================================== ===============
Ref  Figure                                         Value
==== ============================================== ===============
S1   clock to read data valid, tKQ                  3.0 ns max (A)
S2   clock to read data invalid, tKQX               1.5 ns min (A)
S3   input setup, tS (address, controls, data)      1.4 ns (A)
S4   input hold, tH                                 0.4 ns (A)
S5   clock to output high impedance                 3.0 ns max (A)
S6   clock to output low impedance                  1.5 ns min (A)
==== ============================================== ===============

Let T = 6.667 ns and let the forwarded clock rise ``a`` after ``clk_sram``
at the I/O logic. Address, controls and write data change at
``t_out`` after a ``clk_sram`` edge, and the SRAM clock rises ``a + t_out``
after it, so at the SRAM the setup time is ``a`` and the hold time ``T - a``,
less skew and jitter. A read issued at edge 0 is sampled by the SRAM at
``a``, and its data is valid at the FPGA pins from
``a + t_out(max) + 2 t_fl(max) + 2T + tKQ`` to
``a + t_out(min) + 2 t_fl(min) + 3T + tKQX``, which is 24.90 ns to 27.67 ns
for ``a = 4.17 ns``. It is captured at the ``clk_sram`` edge at 4T = 26.67 ns.

================================= ======== ======== ======== ========
Margin at a = 4.17 ns (225 deg)   Write    Write    Read     Read
                                  setup    hold     setup    hold
================================= ======== ======== ======== ========
window                            4.17 ns  2.50 ns  1.77 ns  1.00 ns
SRAM requirement S3, S4           -1.40 ns -0.40 ns
FPGA requirement E4                                 -0.70 ns -0.00 ns
output skew E6                    -0.30 ns -0.30 ns
trace mismatch B2                 -0.05 ns -0.05 ns
jitter E7                         -0.10 ns -0.10 ns   incl.    incl.
clock net skew E8                 -0.10 ns -0.10 ns -0.10 ns -0.10 ns
Margin                            2.22 ns  1.55 ns  0.97 ns  0.90 ns
================================= ======== ======== ======== ========

The read window already contains the flight times (B1), the spread of E3 and
the jitter of both edges. Its width, 2.77 ns at the pins, is what sets the
phase: the read margins are balanced near 4.2 ns and the write margins near
3.8 ns, and every phase from 180 to 270 degrees leaves all four positive.

===== ======= ============= ============== ============= ==============
Phase a       Write setup   Write hold     Read setup    Read hold
===== ======= ============= ============== ============= ==============
180   3.33 ns 1.38 ns       2.38 ns        1.80 ns       0.07 ns
207   3.83 ns 1.88 ns       1.88 ns        1.30 ns       0.57 ns
225   4.17 ns 2.22 ns       1.55 ns        0.97 ns       0.90 ns
243   4.50 ns 2.55 ns       1.22 ns        0.63 ns       1.23 ns
270   5.00 ns 3.05 ns       0.72 ns        0.13 ns       1.73 ns
===== ======= ============= ============== ============= ==============

``clk_sram_rd`` is set to 225 degrees (``CLKOS2_CPHASE=7``,
``CLKOS2_FPHASE=1``, 4.167 ns after ``clk_sram``), the phase step nearest the
point where the smaller read margin is largest. 180 degrees, the inverted
``clk_sram``, would leave only 0.07 ns of read hold.

A read therefore returns its data to the capture register at the fourth
``clk_sram`` edge after the edge that launches its address from the pad
register, and ``IDDRX1F`` presents it on ``Q0`` one edge later.

Bus turnaround
~~~~~~~~~~~~~~

After a read, the SRAM may drive until S5 after the clock edge that ends its
data. At ``a = 4.17 ns`` that is 0.5 ns into the data of a write that
follows with one deselect cycle. A read issued at the edge after a write
drives ``dq`` from S6 after the edge that follows the one taking the write
data, about 5.7 ns after the FPGA has released it. The spill engine inserts
two deselect cycles (``ce_n`` high) after a read before a write, which
leaves 6.2 ns between the two drivers. From a write to a read no cycle is
needed, because the read drives the bus an edge after the one that takes
the last write data. A refill reads its 16 words without a break, so the
bus turns from read to write at most once per refill. A miss with a refill
and a write-back then costs at most two cycles in 34, which stays inside
the 70 % efficiency of the SRAM bandwidth budget.

USB FIFO bridge
---------------

The bridge runs its synchronous FIFO mode and drives the 60 MHz
``usb_clk``, which enters on PCLKT1_0 and clocks the host domain. The bridge
changes RXF#, TXE# and read data between 0 and 9 ns after its clock edge and
samples RD#, WR#, OE# and write data on its rising edge with 7.5 ns of setup
and 0 ns of hold (Single Channel Hi-Speed USB to Multipurpose UART/FIFO IC
data sheet, table of synchronous FIFO interface signal timings) (D).

Every bridge input must be captured in a PIO input register (``IFS1P3DX``)
behind a ``DELAYG`` with ``DEL_MODE="SCLK_ZEROHOLD"`` (nextpnr sets 59 taps),
and every bridge output must leave from a PIO output register
(``OFS1P3DX`` for data, ``OFS1P3BX`` for the strobes, which must leave
configuration high), before any logic. The data output enable stays in a
fabric register, and the bridge protocol leaves it a spare cycle at each
end. Both were placed and routed on these pins.
The board must route ``usb_clk`` 0.2 to 0.3 ns (about 30 to 45 mm) shorter
than every data and flag trace (B4), because the bridge gives no hold time
after its clock edge.

======================================= ========= ========
Bridge to FPGA (RXF#, TXE#, read data)  Setup     Hold
======================================= ========= ========
clock period                            16.67 ns
bridge clock to output, max / min (D)   -9.00 ns  0.00 ns
data trace minus clock trace (B4)       -0.30 ns  +0.20 ns
FPGA requirement, E2                    -1.20 ns  -0.00 ns
jitter                                  -0.10 ns
Margin                                  6.07 ns   0.20 ns
======================================= ========= ========

======================================= ========= ========
FPGA to bridge (RD#, WR#, OE#, data)    Setup     Hold
======================================= ========= ========
clock period                            16.67 ns
bridge requirement (D)                  -7.50 ns  -0.00 ns
clock trace, bridge to FPGA (B3)        -0.60 ns  +0.40 ns
FPGA clock to output, E1 max / min (A)  -5.40 ns  +1.00 ns
data trace, FPGA to bridge (B3, B4)     -0.90 ns  +0.60 ns
jitter                                  -0.10 ns
Margin                                  2.17 ns   2.00 ns
======================================= ========= ========

The minimum clock to output of 1.0 ns is assumed (A). The FPGA must release
``usb_d`` before it asserts OE#, because the bridge drives the bus within 9 ns
of OE# (same table) (D).

Drive and slew rate as packed
-----------------------------

The budgets take every output at the drive and slew rate that the pin file
asks for. nextpnr-ecp5 0.11.1 writes the slew rate that the pin file gives
an output into the configuration, but the drive only for LVCMOS33 and
LVCMOS33D. On any other standard it drops ``DRIVE`` and logs ``Trellis
limitation: DRIVE can only be set on 3V3 IO pins``.

The Trellis database shows why. The ``DRIVE`` setting of a PIO (4, 8, 12 or
16 mA, five bits of the PIO tile) was captured on LVCMOS33 outputs only, and
the LVCMOS33 base type itself sets three of those bits, which is the pattern
of 8 mA. The LVCMOS18 base type sets none of them, so a 1.8 V output carries
no drive bits. That is the pattern that the vendor tool produced for an
LVCMOS18 output at its default drive, because the base types were captured
at default settings. The database has no pattern for any other LVCMOS18
drive, and the 3.3 V patterns cannot be taken to give the same current at
1.8 V, since the two base types already differ in these bits. The drive of a
1.8 V bank therefore cannot be set with the installed tools: nextpnr refuses
it, and a flow step that wrote the 3.3 V patterns into the configuration
would program a setting that has never been measured. The flow sets
nothing, and the pin file keeps 8 mA and 4 mA as the board's intent. The
default LVCMOS18 drive is taken as 8 mA (A). The slew rate is one bit, also
captured on LVCMOS33, and is taken to act the same at 1.8 V (A).

``scripts/io_config.py`` reads a text configuration (nextpnr's
``--textcfg``, the input of ecppack) and the pin file. It replays the enum
settings of each pad's PIO tile onto the tile's bits with the Trellis tile
database and decodes the drive and slew rate from those bits::

    python3 scripts/io_config.py build/pnr/seed3/kob_top.config constraints/kob.lpf \
        --bitstream build/pnr/seed3/kob_top.bit

It prints the drive and slew rate asked for and carried by every output
port, and it fails when a located port has no base type in the
configuration, when the configured standard differs from the pin file or
when a line cannot be parsed. With ``--bitstream`` it also unpacks the
bitstream with ``ecpunpack`` and fails unless the drive and slew rate
decoded from it are those of the configuration. ``make pnr-figures`` runs
it with the utilization and hold scripts on the run in ``PNR_RUN``
(``build/pnr/seed3`` by default). The table below summarizes its output for
seed 3 of ``make pnr-seeds`` at commit 2760d1c, and seed 3 of the release
run (commit ff0d2ee) gives the same for every port. "No bits" means that the
configuration sets none of the PIO's drive bits, which is the LVCMOS18
default.

======================================= ===== ======== ============ =============
Outputs                                 Ports Standard Asked        Carried
======================================= ===== ======== ============ =============
SRAM clocks                             2     LVCMOS18 8 mA, FAST   no bits, FAST
SRAM address, byte writes and controls  60    LVCMOS18 8 mA, FAST   no bits, FAST
SRAM data (bidirectional)               72    LVCMOS18 8 mA, FAST   no bits, FAST
consumer TXC, TX_CTL and TXD            12    LVCMOS18 8 mA, FAST   no bits, FAST
feed TXC                                4     LVCMOS18 8 mA, FAST   no bits, FAST
feed TX_CTL and TXD, held idle          20    LVCMOS18 4 mA, SLOW   no bits, SLOW
MDC and PHY resets                      8     LVCMOS18 4 mA, SLOW   no bits, SLOW
MDIO (bidirectional)                    2     LVCMOS18 4 mA, SLOW   no bits, SLOW
USB data (bidirectional), RD#, WR#,     12    LVCMOS33 8 mA, FAST   8 mA, FAST
OE#, SIWU#
LEDs                                    4     LVCMOS33 8 mA, SLOW   8 mA, SLOW
======================================= ===== ======== ============ =============

The bitstream of the same run, read back, agrees on all 196 outputs. It
holds a drive setting (8 mA) on the 16 LVCMOS33 outputs of banks 0 and 1 and
on no pin of the 1.8 V banks, and the fast slew bit on the 150 1.8 V outputs
that ask for it.

The budgets hold at the drive that is carried, as far as the assumed
figures go:

- RGMII transmit rests on E6, the skew between outputs of one standard,
  drive and slew rate. TXC, TX_CTL and TXD of a consumer port carry the same
  drive and slew rate, so the margin stays 0.15 ns whatever the default
  drive is.
- SRAM write and address rest on the same skew. The forwarded clock, the
  address, the controls and the data carry one drive and slew rate, so the
  margins stay 2.22 ns and 1.55 ns.
- SRAM read rests on the absolute clock to output time of the forwarded
  clock (E3). If the default drive makes that time longer than at 8 mA by
  ``d``, the read window moves later by ``d``, the setup margin becomes
  0.97 ns minus ``d`` and the hold margin 0.90 ns plus ``d``. The budget
  holds for ``d`` from -0.90 ns to 0.97 ns.
- The USB bridge outputs are LVCMOS33 and carry the 8 mA asked for.
- The idle feed transmit data and control, MDC, MDIO and the PHY resets ask
  for 4 mA and slow slew. They carry the default drive with slow slew. No
  budget rests on them, and a stronger drive than planned matters only to
  the board's signal integrity review.

Summary
-------

============================ ============== ============= ===========================
Interface                    Setup margin   Hold margin   Depends on
============================ ============== ============= ===========================
RGMII receive                0.63 ns        0.63 ns       E5, ``SCLK_CENTERED``
RGMII transmit               0.15 ns        0.15 ns       E6, PHY delay mode
SRAM write and address       2.22 ns        1.55 ns       S3, S4, E6
SRAM read                    0.97 ns        0.90 ns       E3, E4, S1, S2, the default
                                                          LVCMOS18 drive
USB bridge inputs            6.07 ns        0.20 ns       board trace rule
USB bridge outputs           2.17 ns        2.00 ns       E1
============================ ============== ============= ===========================

The two smallest margins, RGMII transmit and the bridge input hold, rest on
assumed figures and a board rule, and are the first to recheck when the
parts and the layout are fixed.
