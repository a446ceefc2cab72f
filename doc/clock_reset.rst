Clocks and resets
=================

One 25 MHz oscillator feeds PLL A, which makes the transmit and SRAM clocks
and the reference of PLL B, which makes the core clock. The four receive
clocks come from the feed PHYs and the host clock from the USB bridge. Every
clock is treated as asynchronous to every other, except ``clk_tx``,
``clk_sram`` and ``clk_sram_rd``, which share PLL A's VCO but still exchange
no data without a synchronizer. ``rtl/top/kob_clocks.v`` holds both PLLs and
``rtl/top/reset_ctrl.v`` the reset tree.

Clocks
------

=============== ======================================= ========== ==================================
Clock           Source                                  Frequency  Contents
=============== ======================================= ========== ==================================
rx_clk[3:0]     ``feed_rxc`` pins, PCLK inputs of       125 MHz    RGMII receive MAC, UDP filter,
                banks 7 and 2                           +-100 ppm  message CRC of each line
clk_tx          PLL A ``CLKOP``, VCO / 6                125 MHz    both transmit MACs, time base,
                                                                   PHY reset timer, PLL B reference
clk_sram        PLL A ``CLKOS``, VCO / 5                150 MHz    both SRAM controllers and every
                                                                   SRAM pad register
clk_sram_rd     PLL A ``CLKOS2``, VCO / 5, 225 degrees  150 MHz    the two forwarded SRAM clocks
                (4.167 ns after ``clk_sram``)                      only
clk_core        PLL B ``CLKOP``, VCO / 8                87.5 MHz   arbiters, decoders, directories,
                                                                   caches, spill engines, builders,
                                                                   register bus
clk_host        ``usb_clk`` pin, PCLK input of bank 1   60 MHz     USB FIFO interface, command parser
=============== ======================================= ========== ==================================

The nine clocks take nine of the 16 primary clock networks. nextpnr
derives the constraints of the four PLL outputs from the 25 MHz
``FREQUENCY`` of ``osc_25m`` and the PLL dividers, through both PLLs, so the
pin file carries no ``FREQUENCY NET``. The run of ``tb/unit/clocks/run_pnr.sh``
logs::

    Info:     Input frequency of PLL 'clocks.pll_a' is constrained to 25.0 MHz
    Info:     Derived frequency constraint of 125.0 MHz for net clk_tx
    Info:     Derived frequency constraint of 150.0 MHz for net clk_sram
    Info:     Derived frequency constraint of 150.0 MHz for net clk_sram_rd
    Info:     Input frequency of PLL 'clocks.pll_b' is constrained to 125.0 MHz
    Info:     Derived frequency constraint of 87.5 MHz for net clk_core

The derivation follows the connections, not the net names, so ``kob_top`` may
name these nets as it likes, as long as ``osc_25m`` reaches PLL A's ``CLKI``
directly and each PLL output drives its loads without logic in between.

No single VCO serves all three PLL A clocks and the core clock. A VCO that
divides to both 125 and 150 MHz is a multiple of 750 MHz, and 750 MHz is the
only one in the 400 to 800 MHz range. It divides to 125 and 150 MHz but not to
87.5 MHz (750 / 87.5 = 8.57), so the core clock has its own PLL.

PLL A
-----

PLL A is the upper-right PLL (``EHXPLL_UR``), the only PLL whose dedicated
input (``URC_GPLL1T_IN``, pin B29) is in bank 1 with the oscillator.

==================== ======== ===================================================
Parameter            Value    Derivation
==================== ======== ===================================================
``CLKI_DIV``         1        PFD = 25 MHz / 1 = 25 MHz
``FEEDBK_PATH``      CLKOP    feedback through ``clk_tx``'s clock network, so
                              the outputs are aligned with the reference at the
                              I/O logic
``CLKFB_DIV``        5        CLKOP / 5 = 125 / 5 = 25 MHz = PFD
``CLKOP_DIV``        6        VCO = 125 MHz x 6 = 750 MHz
``CLKOP_CPHASE``     5        ``CLKOP_DIV`` - 1, zero phase
``CLKOS_DIV``        5        750 / 5 = 150 MHz (``clk_sram``)
``CLKOS_CPHASE``     4        ``CLKOS_DIV`` - 1, zero phase
``CLKOS2_DIV``       5        750 / 5 = 150 MHz (``clk_sram_rd``)
``CLKOS2_CPHASE``    7        3 VCO periods of delay: 3 x 1.333 ns = 4.000 ns
``CLKOS2_FPHASE``    1        1/8 VCO period: 0.167 ns, so 4.167 ns = 225 degrees
``CLKOS3_ENABLE``    DISABLED spare output
==================== ======== ===================================================

PLL B
-----

PLL B has no pin of its own with the oscillator, so it takes ``clk_tx`` from
PLL A through the primary clock network into its reference selector. nextpnr
places it at the lower-right PLL and routes its ``CLKI`` as::

    X124/Y94/CLKI_PLL <- PLLCSOUT_PLLREFCS <- CLK0_PLLREFCS <- REFCLK0 <- JREFCLK0_0 <- JCLK0 <- G_HPBX0600

while PLL A's ``CLKI`` comes straight from the pad (``X121/Y0/JPADDIA_PIO``).
The run checks both paths and ecppack packs the result.

==================== ======== ===================================================
Parameter            Value    Derivation
==================== ======== ===================================================
``CLKI_DIV``         10       PFD = 125 MHz / 10 = 12.5 MHz
``FEEDBK_PATH``      CLKOP    feedback through ``clk_core``'s clock network
``CLKFB_DIV``        7        CLKOP / 7 = 87.5 / 7 = 12.5 MHz = PFD
``CLKOP_DIV``        8        VCO = 87.5 MHz x 8 = 700 MHz
``CLKOP_CPHASE``     7        ``CLKOP_DIV`` - 1, zero phase
``PLLRST_ENA``       ENABLED  ``RST`` is driven by ``!pll_a_lock``
==================== ======== ===================================================

Both PLLs stay inside the ECP5 limits of the ECP5 and ECP5-5G Family Data
Sheet, section sysCLOCK PLL Timing: input 8 to 400 MHz (25 and 125 MHz),
phase detector 10 to 400 MHz (25 and 12.5 MHz), VCO 400 to 800 MHz (750 and
700 MHz), outputs 3.125 to 400 MHz, and dividers from 1 to 128.
``CPHASE = DIV - 1`` is zero phase, and each ``CPHASE`` step delays an output
by one VCO period and each ``FPHASE`` step by an eighth of one, as in the
simulation model ``tb/models/ecp5_sim.v``.

Lock
----

``pll_a_lock`` is PLL A's ``LOCK``. ``pll_b_lock`` is PLL B's ``LOCK`` and
``pll_a_lock`` together, because PLL B's lock means nothing while its
reference is not locked. PLL B is also held in reset while PLL A is unlocked,
so that it relocks on a clean reference once PLL A has locked again.

Clock crossings
---------------

Every transfer between two clocks goes through one of the library
synchronizers in ``rtl/lib``. None depends on two clocks being related,
including the three clocks of PLL A.

=========== =========== ================================================ ===============================
From        To          Method                                           Carries
=========== =========== ================================================ ===============================
rx_clk[i]   clk_core    dual-clock FIFO per line with Gray pointers,     messages with arrival time and
                        cleared from both sides (``cdc_fifo``)           status
rx_clk[i]   clk_core    toggle synchronizer (``pulse_sync``)             receive clock alive, counter
                                                                         events
clk_core    clk_tx      dual-clock delta queue of 256 entries, Gray      deltas
                        write and freed pointers (``gray_sync``), one
                        per partition, each stepping by one entry
clk_core    clk_tx      level synchronizer with a change toggle and      partition epoch and stale state
                        handshake (``sync_bit``, ``pulse_sync``)
clk_core    clk_sram    dual-clock FIFOs (``cdc_fifo``)                  SRAM commands and write data
clk_sram    clk_core    dual-clock FIFO (``cdc_fifo``)                   read data and completions
clk_host    clk_core    request and acknowledge handshake with a         register bus
                        timeout of 64 host cycles (``sync_bit``)
clk_tx      every       Gray-coded 32-bit time base (``gray_sync``)      timestamps
            stamping
            domain
clk_tx      clk_core    two-flop synchronizer (``sync_bit``) of the      update clock ``U`` of each
                        binary bit ``time_now[12]`` in each cache unit,  partition
                        outside the core reset
each domain its         reset synchronizer (``reset_sync``)              reset state of the other side of
            partners                                                     every crossing
reset_ctrl  each domain reset synchronizer, asserted at once and         board reset, PLL locks, host
                        released on the domain's clock (``reset_sync``)  reset requests
each domain clk_host    two-flop synchronizers (``sync_bit``)            PLL locks and reset state for
                                                                         ``STATUS``
=========== =========== ================================================ ===============================

``clk_sram_rd`` crosses no data: it clocks only the ``ODDRX1F`` of each
forwarded SRAM clock, whose inputs are constant.

The Gray time base changes one bit per ``clk_tx`` cycle, except when the
time base is reset (board reset, loss of PLL A's lock) and returns to zero
in one step. A ``gray_sync`` that samples that step may give one value that
mixes the old and the new bits for one cycle of its own clock: the receive
time of one message or one read of ``TIME``.

Bit 12 of the time base crosses alone. It leaves a ``time_base`` register
and holds for 4,096 ``clk_tx`` cycles (32.8 us), so a two-flop synchronizer
neither misses nor repeats a change. Its synchronizer and the register that
detects a change are not reset with the core, because a cleared synchronizer
would count the first sample after a core reset as a change whenever the
bit is set.

Clock skew and hold
-------------------

nextpnr-ecp5 gives the global clock network no delay, so its hold check
assumes that the launching and the capturing flip-flop of a path see each
clock edge at the same time. A hold check of this device needs the skew of
one primary clock between any two of its loads. No figure for it from the
ECP5 and ECP5-5G Family Data Sheet could be read here, so the check below
assumes 0.45 ns between loads in different tiles (assumed). Two loads in one
tile take the clock from the same tile clock wire, and their skew is taken
as zero (assumed).

nextpnr reports no hold slack. Its log lists hold violations and their
count only when there are some, and for seed 3 it lists none. With
``--detailed-timing-report`` its JSON report gives the minimum and maximum
arrival time at every timing endpoint for each pair of launch and capture
clocks. ``scripts/hold_slack.py`` subtracts each endpoint's hold figure
(speed grade 8 timing data of the Trellis database) from its minimum
arrival over the paths of one clock, leaves out paths from the pads, which
the I/O budgets cover, and groups the worst slack by the distance between
the two ends of the path::

    python3 scripts/hold_slack.py build/pnr/seed3/report.json \
        build/pnr/seed3/routed.json --skew 0.45

With ``--skew`` it fails when a path between tiles has less slack than the
skew. ``make pnr-figures`` runs it with the 0.45 ns of ``SKEW_NS``. Seed 3
of the release run (``make release`` at commit ff0d2ee,
runs/09-release-1.0.md) gives, in ns:

============ ========= ====== ======== ========= ==========
Clock        Endpoints Same   1 to 4   5 to 16   More than
                       tile   tiles    tiles     16 tiles
============ ========= ====== ======== ========= ==========
clk_core     56,653    0.407  0.466    0.699     1.135
clk_sram     3,353     0.407  0.463    0.701     1.485
clk_tx       3,725     0.407  0.466    0.772     1.410
feed_rxc[0]  1,822     0.407  0.466    0.733     1.333
feed_rxc[1]  1,822     0.407  0.466    0.713     1.275
feed_rxc[2]  1,822     0.407  0.466    0.703     1.200
feed_rxc[3]  1,822     0.407  0.466    0.713     1.398
usb_clk      988       0.407  0.473    0.739     1.337
============ ========= ====== ======== ========= ==========

The worst path of every clock is a flip-flop feeding the ``M`` input of
another in the same tile: 0.639 ns of clock to output and routing against
a hold requirement of 0.232 ns. Paths between tiles have at least 0.463 ns
(``clk_sram``), which covers the assumed 0.45 ns by only 13 ps. Paths whose
ends lie more than 16 tiles apart, where the skew of a primary clock is
largest, have at least 1.135 ns. The 551 endpoints fed by nets that carry
arrivals from more than one clock are counted with their smallest arrival,
which can only lower these figures.

On seeds 5 and 4 of the same run the worst ``clk_core`` path between tiles
has 0.408 ns of slack, and the script reports it below the assumed skew.
Seed 1 did not route (runs/09-release-1.0.md).

The installed tools can check the hold slack at zero skew and at nextpnr's
minimum delays, and whether it covers a given skew. They cannot check the
insertion delay or skew of the routed clock tree, because neither nextpnr
nor the Trellis timing data gives the global wires a delay. Nor can they
check a fast process corner: nextpnr has one timing model per speed grade,
and its minimum delays are the smallest values of that model, not a
characterized fast corner. The hold check therefore still rests on an
assumed skew, and a data sheet figure above 0.463 ns for loads a few tiles
apart would leave it unmet.

Resets
------

Every domain has one active-high reset from ``reset_ctrl``. It is asserted
at once (asynchronously) when any of its sources is active and released by a
three-stage ``reset_sync`` on the domain's own clock, so the release falls on
a rising edge of that clock, three edges after the last source goes away.

The core, SRAM and transmit resets do not drive the units directly. Each unit
of each partition, and the host side of the register bus, takes its own
two-stage ``reset_copy`` of the domain reset: set at once with its source and
released two edges after it, so every unit of a domain leaves reset on the
same edge, five edges after the last source goes away. The copies sit next to
the logic they reset, so no reset net crosses the die within one cycle, and
the ``keep`` attribute on their process stops Yosys from merging the copies of
different units back into one flip-flop.

========== ====================================================================
Domain     Copies in each partition
========== ====================================================================
clk_core   line A, line B, arbiter, decoder, cache unit, spill engine, transmit
           port (core side), partition register decode; one more in
           ``kob_top`` for the host side and the bus stages
clk_sram   spill unit (SRAM controller and pads)
clk_tx     transmit port (MAC and queue read side)
========== ====================================================================

============ ============ ==================================================== =================
Reset        Clock        Asserted while                                       ``STATUS`` bit
============ ============ ==================================================== =================
rx_rst[i]    rx_clk[i]    board reset, or ``RESET_CONTROL`` bit i              2 + i
core_rst     clk_core     board reset, PLL A unlocked, PLL B unlocked, or      6
                          ``RESET_CONTROL`` bit 4
sram_rst     clk_sram     board reset, PLL A unlocked, or bit 5                7
tx_rst       clk_tx       board reset, PLL A unlocked, or bit 6                8
host_rst     clk_host     board reset, or for 16 host cycles after a write     none
                          of ``RESET_CONTROL`` bit 7
============ ============ ==================================================== =================

``STATUS`` bit 0 is PLL A's lock, bit 1 PLL B's lock (as ``pll_b_lock``) and
bit 9 the board reset. ``reset_ctrl`` delivers bits 9 to 0 as its ``status``
output, already synchronized to ``clk_host``.

What the reset of one domain alone does is fixed by the specification:

============ ================================================================
Domain       Reset of that domain alone
============ ================================================================
rx_clk[i]    the MAC restarts at the next start of frame, the line FIFO is
             cleared from both sides, and the line is down meanwhile
clk_core     arbiters, decoders, directories, caches, valid maps, delta
             queues and core-side FIFOs clear, every book becomes stale, and
             each transmit MAC sends a status delta with reason core reset
clk_sram     no record is lost: the spill engine reissues every outstanding
             request in order with the next generation and drops completions
             of the old one
clk_tx       TX_CTL falls within three clock edges, so the frame in flight
             fails its frame check, and the port resends from the first delta
             not in a completed frame with the same delta sequence numbers
clk_host     the register transaction in flight is aborted
============ ================================================================

Board reset
~~~~~~~~~~~

``btn_rst_n`` is used as an asynchronous assert without debouncing. A
bouncing button only lengthens the reset, because every release waits for
three edges of the domain's clock after the last bounce.

Stopped clocks
~~~~~~~~~~~~~~

A reset reaches its domain even when the domain's clock is stopped, but the
domain leaves reset only after three edges of its own clock (five for the
units that take a copy). A receive domain
whose PHY clock has stopped therefore stays in reset until the clock returns,
and the core, SRAM and transmit domains stay in reset while their PLL is
unlocked. Nothing in another domain waits for it: the crossings see the
stopped side as held in reset.

Resets sampled outside their domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An asynchronously asserted reset rises between clock edges, so of the
flip-flops that sample it through logic of different lengths, some can see
it at one edge and the rest a cycle later. Inside its own domain that does
no harm, because every flip-flop is then held in reset. Where logic that the
reset does not clear samples it, the reset is taken through a ``reset_sync``
whose last stage has no asynchronous set (``SYNC_ASSERT``). It rises at the
first edge of the sampling clock after its source, it is released three
edges after the source goes away (``sram_down`` five), and every flip-flop
sees the assertion at the same edge.

============================== ========= ======= ====================================
Signal                         Clock     Reset   Sampled outside that reset by
============================== ========= ======= ====================================
``sram_down``                  clk_core  SRAM    spill engine: issue, reissue and
                                                 completion terms
core side of an SRAM FIFO      clk_core  SRAM    spill engine: ready, valid and data
core side of a line FIFO       clk_core  receive line buffer
``core_clear`` of a line       clk_core  receive arbiter (through the reassembly)
                                                 and line counters (through the
                                                 event synchronizers)
``rx_in_reset``                clk_core  receive ``line_up`` and line ``STATUS``
transmit reset copy            clk_tx    transmit transmit MAC: frame commit and
                                                 reference epoch
============================== ========= ======= ====================================

The transmit MAC takes its reset copy through one plain register instead,
used by the output register as well, so a frame is committed exactly when
its last byte has entered the output register.

The core reset resets every user of these signals as well, so the FIFO
clears and ``core_clear`` take it at once, as a synchronous clear from its
first edge. The other side of each of these FIFOs keeps its asynchronous
clear, because its clock may stop while the core must see the FIFO empty,
and the logic behind it is reset by the same sources. A pointer cleared at
once on that side passes two synchronizer stages before the core side can
use it, so the registered clear, one edge later, holds the core side first.

``scripts/check_reset_use.py`` checks the synthesized netlist for this in
``make synth``. It starts from the last flip-flop of every asynchronously set
chain (``reset_sync``, ``reset_copy``) and from every flip-flop that one of
them clears asynchronously, and follows each through logic to the flip-flops
and RAMs it reaches. A flip-flop is reset by a chain output when that output
at 1 drives its LSR active, or its CE active and its D to a constant. A
reached flip-flop passes in these cases:

- the path ends on an asynchronous set or reset pin,
- the path is a plain wire into D (a synchronizer stage),
- the flip-flop is reset with the source, which means that every leaf of the
  source's asynchronous assertion cone (the button, the PLL locks, the host's
  request flip-flops) also asserts one of its resets,
- no reset clears the flip-flop, and everything reset that its state reaches,
  through logic, RAMs and further unreset registers of its own clock, is
  reset with the source.

All copies of one domain reset have the same leaves, so they count as one
reset. That is why data registers whose load is gated by the core reset
pass, while a register loaded under a line clear and read by the arbiter
fails. A flag cleared by a chain is checked only against flip-flops of its
own clock. The follow stops at other clocks, at the DDR registers and at
pins, and a registered copy of a reset counts as data, so the flip-flops it
resets are followed like unreset registers.

Host domain reset
~~~~~~~~~~~~~~~~~

A write of ``RESET_CONTROL`` bit 7 gives ``req_host``, a one-cycle pulse.
``reset_ctrl`` counts 16 host cycles on a counter that only the board reset
clears, so the host reset it causes cannot cut the count short. With the
release, ``host_rst`` is high for 19 host cycles. Bits 0 to 6 are levels:
the domain stays in reset while the bit is set. ``reset_ctrl`` registers them
once on ``clk_host``, so every asynchronous reset source is a flop output.

PHY resets
~~~~~~~~~~

``phy_rst_n[5:0]`` (0 feed 0A, 1 feed 0B, 2 consumer 0, 3 feed 1A, 4 feed 1B,
5 consumer 1) go low at once with the board reset and are released 1,250,000
``clk_tx`` cycles, 10.0 ms, after it ends. The count runs only while PLL A
is locked, so the 10 ms are measured on a clock derived from the oscillator,
and it starts again if PLL A unlocks before the end. Only the board reset
asserts them. A later loss of PLL lock or a domain reset leaves the PHYs and
their links alone.

Verification
------------

================================== =========================================================
Command                            Checks
================================== =========================================================
``tb/unit/clocks/run_sim.sh``      Verilator lint of ``kob_clocks``, then Icarus with the
                                   behavioural PLL: periods 8.000, 6.666, 6.666 and
                                   11.428 ns, ``clk_sram_rd`` 4.167 ns after ``clk_sram``,
                                   PLL B locking after PLL A, its lock gated by PLL A's,
                                   PLL B held in reset and relocking after PLL A does,
                                   then the outputs out of lock: held while stopped,
                                   4 % and -3 % off while drifting, nominal again after
                                   relock with ``clk_sram_rd`` still at 225 degrees, and
                                   PLL B losing its lock when its reference stops or
                                   drifts with its reset forced off (25 checks)
``tb/unit/reset/run_sim.sh``       Verilator lint of ``reset_ctrl``, then Icarus: reset with
                                   stopped clocks, release on the domain's own edge, a
                                   stopped receive clock holding its domain, each request
                                   alone, the 19-cycle host reset, each PLL's lock, the
                                   ``STATUS`` bits and the 10.000 ms PHY reset (50 checks)
``tb/unit/clocks/run_pnr.sh``      full nextpnr run with ``constraints/kob.lpf``: derived
                                   constraints, every clock met, PLL placement and
                                   reference paths, ecppack
================================== =========================================================
