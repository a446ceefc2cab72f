Verification
============

The top-level testbench ``tb_top`` (``tb/top/tb_top.v``) drives ``kob_top``
at its pins. Models of the board stand in for the four feed PHYs, the two
consumer PHYs, the two SRAMs with their traces and the USB FIFO bridge. A
test case folder gives the frames on each feed line, the host commands and
the clock and reset events. The testbench writes everything that leaves the
consumer ports and every host transaction to an observed file, and checks the
pin protocols itself as the run goes. ``scripts/check_case.py`` then compares
the observed file with the reference model. The same testbench runs under
Verilator, under Icarus for the four-state checks, and on the synthesized
netlist.

Structure
---------

=================== ======================= ==============================================
Instance            Module                  Pins of ``kob_top``
=================== ======================= ==============================================
``dut``             ``kob_top``
``line0..3``        ``rgmii_source``        ``feed_rxc[i]``, ``feed_rxd``, ``feed_rx_ctl``
``port0..1``        ``rgmii_sink``          ``cons_txc[p]``, ``cons_txd``, ``cons_tx_ctl``
``sram0..1_board``  ``sram_traces``         every ``sramP_*`` pin
``sram0..1``        ``nbt_sram``            behind its board traces
``bridge``          ``usb_fifo_bridge``     ``usb_*``
=================== ======================= ==============================================

Line ``i`` is ``p0a``, ``p0b``, ``p1a`` and ``p1b`` for ``i`` from 0 to 3, as
in the interface document. The testbench itself generates ``osc_25m``,
``usb_clk`` and ``btn_rst_n``, pulls ``mdio`` up and checks the remaining
outputs. The models are in ``tb/models``. They share the line scanner
``text_scan.vh`` and use ``tb/models/ecp5_sim.v`` for the ECP5 primitives.

Clocks and resets
-----------------

Every clock edge is placed at an absolute time computed from the clock's
frequency and offset, so that an offset of a fraction of a picosecond per
period accumulates correctly over the run.

============ =========== ========================== ==============================
Clock        Frequency   Offset                     Start
============ =========== ========================== ==============================
osc_25m      25 MHz      ``clk_osc`` ppm of the     time zero
                         case
feed_rxc[i]  125 MHz     the line's ppm             random phase in one period
usb_clk      60 MHz      none                       random phase in one period
============ =========== ========================== ==============================

The phases are drawn from a seed derived from the case folder's name, so a
case always runs with the same phases. A clock stop of the case holds the
line's receive clock low from its start to its end. The PLL outputs come
from the behavioural ``EHXPLLL`` of ``tb/models/ecp5_sim.v``, described
below.

``btn_rst_n`` is low for the first microsecond and for every entry of
``board_resets``. The checks of output pins are armed 2 us after the last
release of ``btn_rst_n``, when ``led[0]`` must show both PLLs locked, and
disarmed while the button is pressed.

Behavioural PLL
~~~~~~~~~~~~~~~

The model counts reference edges and locks on the 16th. It averages the
reference period from the first edge of the count, taking the average again
at every power of two, and an edge more than 1 % off that period starts the
count again. A reference with no edge for 2.5 periods does the same, so a
PLL whose reference stops or drifts loses its lock. ``RST`` and the
testbench's ``lock_lost`` clear the count as well.

Every output is derived from one VCO phase, counted in VCO cycles. An
output toggles each time the phase passes a multiple of half its divider,
counted from its offset of ``CPHASE - (DIV - 1)`` VCO cycles plus
``FPHASE`` eighths. While the PLL is locked, the rate of the phase is set
at every reference edge so that the phase reaches its ideal value one
reference period later. The outputs therefore keep the reference's
frequency, the ``clk_osc`` offset included, over any run length, and the
outputs of one PLL keep their phase relation through a stop or a drift.
Edges fall on whole picoseconds.

Out of lock the outputs follow ``output_mode``, which the testbench sets.

============ ================================================================
Mode         Outputs
============ ================================================================
0 (run)      the last locked frequency
1 (stop)     every output held at its level
2 (drift)    ``drift_percent`` off the last locked frequency, after a jump
             of the phase by ``jump_degrees`` of ``CLKOP``
============ ================================================================

The PLL gives normal outputs again at the end of its window, or at its
relock if that comes first. PLL B takes its reference from ``clk_tx``, so a
loss of PLL A stops or drifts PLL B's reference, and PLL B is also held in
``RST`` by PLL A's lock. Its own outputs then follow its own window.
``tb/unit/clocks/run_sim.sh`` checks the modes and the loss of lock on a
stopped or drifting reference.

Losses of lock
~~~~~~~~~~~~~~

An entry of ``lock_losses`` sets ``lock_lost`` of PLL A or PLL B
(``dut.clocks.pll_a`` or ``pll_b``) for its length. The PLL drops ``LOCK`` at
once and locks again 16 reference edges after the entry ends. After a loss
of PLL A, PLL B follows 16 ``clk_tx`` edges later. Each entry may give a
window for each PLL that it takes out of lock, in which the outputs stop or
drift. The checks stay armed, and a consumer frame may be cut from the
start of the loss until 2 us after both PLLs have locked again. The netlist
run cannot reach the PLL's state, so a case with a lock loss fails there.

Case settings file
~~~~~~~~~~~~~~~~~~

Verilog cannot read JSON, so ``tb/top/case_settings.py`` turns ``case.json``
into a settings file of one entry per line. The testbench and each model read
the entries they need. A missing or malformed ``case.json`` fails the case,
and so does a lock loss entry that breaks the rules of the Test cases
document, which ``tests/test_case_settings.py`` (part of ``make
test-pins``) checks on good and bad entries.

==================================== ========================================
Line                                 Meaning
==================================== ========================================
``duration <ns>``                    ``duration_ns``
``osc <ppm>``                        ``ppm.clk_osc``
``usb <ps>``                         phase of ``usb_clk``
``seed <n>``                         seed of the bridge's stalls
``line <name> <ppm> <ps>``           offset and phase of a receive clock
``stop <name> <start> <end>``        a clock stop, in ns
``reset <start> <length>``           a board reset, in ns
``lock_loss <pll> <start> <length>`` a loss of lock of PLL ``a`` or ``b``,
                                     in ns, at most four
``pll_output <pll> <from> <to> ...`` a window of stopped or drifting
                                     outputs, in ns, followed by the mode
                                     (``stop`` or ``drift``), the drift in
                                     percent of frequency and the phase
                                     jump in degrees of ``CLKOP``
``reset_writes <n>``                 ``checks.sram_writes_in_core_reset``
``time_start <ticks>``               ``time_base.start``
``time_skip <ns> <units>``           an entry of ``time_base.skips``, at
                                     most four
``clock_start <U>``                  ``update_clock.start``
``clock_jump <ns> <units>``          an entry of ``update_clock.jumps``, at
                                     most 32
==================================== ========================================

Time base options
~~~~~~~~~~~~~~~~~

The time base of ``kob_top`` starts from zero at each board reset, and a
run of a few milliseconds reaches neither its wrap nor a saturated age. Two
options of the case move it by hierarchical assignment to ``time_now`` and
``time_gray`` of ``dut.timer``, made between ``clk_tx`` edges so that the
counter carries on from the new value.

- ``time_start`` loads the value at the first falling ``clk_tx`` edge after
  the time base leaves its reset at the first board reset, before the core
  leaves reset. A value with bit 12 clear keeps the load from counting as a
  change of ``U``.
- ``time_skip`` adds 4,096 ticks every 4 ``clk_tx`` cycles, ``units``
  times, from the given time on. Each step changes bit 12 once and holds it
  for 2.8 core cycles, so ``U`` advances by one per step and the time base
  by whole units, as if that much time had passed. A skip of 65,536 units
  takes 2.1 ms of simulated time. The stamps of a frame in flight and a
  ``TIME`` read during a skip are not meaningful, so a case keeps lines,
  ports and bridge idle meanwhile.

Neither option exists in the netlist run, where the nets are gone.

Update clock options
~~~~~~~~~~~~~~~~~~~~

``U`` wraps only after 2^30 - 1 units (9.77 hours), and the age sweep steps
once in 2^17 units (4.29 s), so a run reaches neither through the time
base. Two options of the case load the cache unit of both partitions
(``dut.partition0.cache`` and ``dut.partition1.cache``) by hierarchical
assignment at a falling ``clk_core`` edge, so that the unit carries on from
the new values. The time base is left alone.

- ``clock_start`` acts when the cache units first leave reset after the
  first board reset. It loads ``update_clock`` with the value,
  ``sweep_cursor`` with its bits 26:17 and ``era_bits_seen`` with its bits
  29:27, as if the core had left reset with that ``U``. The era ``R`` stays
  0. Later core resets start ``U`` from 1 as usual.
- ``clock_jump`` adds ``units`` to ``update_clock`` at the first falling
  edge at or after its time, going on at 1 after 2^30 - 1. Nothing else is
  loaded, so the sweep cursor and the era see the jump as elapsed time and
  catch up with it. For that the settings reader refuses a jump of 2^27 -
  2^17 units or more, which could move ``U[26:17]`` by a whole turn or
  ``U[29:27]`` by two, and jumps that are not in time order.

A jump of up to 1,023 cursor steps is followed by as many sweep operations,
each a directory slot that alternates with the stream, and by an era pass
when ``U[29:27]`` changes. A case leaves time for them before the next jump
and shows with reads of ``SWEEPS`` that they ended (Test cases, Update clock
reads). A commit held across a jump would wait through time that the count
of its hold never sees, so a case keeps frames away from each jump. A case
with either option fails in the netlist run.

Models
------

Feed PHY
~~~~~~~~

``rgmii_source`` reads ``<case>/<name>.frames`` one frame ahead of the one it
sends. A missing file leaves the line silent with its clock running. Each
frame starts at the first byte boundary at or after its time, or 12 bytes
after the end of the frame before it if that is later, and never while the
clock is stopped. It is sent as seven bytes of 0x55, the SFD 0xD5 and the
frame bytes. The model steps in quarter periods of its own clock. RXD and
RX_CTL change halfway between clock edges, as from a PHY with its receive
clock delay on. The rising edge carries RXD bits 3:0 and RX_DV, the falling
edge bits 7:4 and RX_DV xor RX_ER. ``rxer=<k>`` asserts RX_ER during byte
``k`` counted from the first byte after the SFD. The model ignores
``phy_rst_n``, because the PHY reset lasts 10 ms, longer than any case.

Consumer PHY
~~~~~~~~~~~~

``rgmii_sink`` samples TXD and TX_CTL 2 ns after each edge of its
``cons_txc``, a quarter period, which stands for the PHY's own transmit clock
delay. A frame runs while TX_EN is high at the rising edge. Its start time is
that of the rising edge where TX_EN is first seen, which is where the first
preamble byte starts at the pins. The sink strips the seven 0x55 bytes and
the SFD and writes the rest to the observed file, a bad FCS included.

A transmit reset may cut a frame anywhere, so TX_CTL falling inside a byte,
or a frame that ends inside its preamble, is accepted only inside a reset
window. A window runs from the start of a host write that sets
``RESET_CONTROL`` bit 4 or 6 until 2 us after the write that clears the last
of them, and from a press of the button until 2 us after its release. The
core reset is included because it clears the delta queue under the frame in
flight. A cut frame is still recorded up to its last whole byte. A wrong
preamble or SFD is always an error.

SRAM
~~~~

``nbt_sram`` is a 1M x 36 pipelined no-bus-latency synchronous SRAM at its
own pins. Every input is sampled at the rising edge of its clock, and
``cke_n`` high makes the edge do nothing. An access at edge ``n`` has
``ce_n`` and ``adv_ld_n`` low, ``we_n`` low for a write, and ``bw_n``
sampled with the write, ``bw_n[k]`` covering ``dq[9k+8:9k]``. Write data is
sampled at edge ``n + 2``. Read data is driven after edge ``n + 2`` and
held past edge ``n + 3`` while ``oe_n`` is low. The memory starts unknown,
and a word that was never written reads as X under Icarus and as random bits
under Verilator, which has no X.

========================================= ========
SRAM figure                               Value
========================================= ========
clock to read data valid                  3.2 ns
read data hold after the next edge, and   1.0 ns
bus turn-on after an edge
clock to high impedance                   3.0 ns
setup of every input, write data included 1.2 ns
hold of every input, write data included  0.3 ns
========================================= ========

The bus carries junk (X, or random bits) whenever the SRAM drives it outside
the valid window, so a capture that is early or late shows up in the data.

``sram_traces`` is the board between the FPGA's pins and the SRAM. It delays
every FPGA output, the forwarded clock included, by one delay and the
returning read data by another, with transport delay elements
(``trace_delay``) so that no pulse is swallowed. The defaults are the assumed
figures of the I/O timing document, section Figures: a PLL clock to output
delay of 2.5 ns (the middle of E3) plus 0.35 ns of flight (B1) out, and the
flight alone back. ``+sram_out_ps`` and ``+sram_in_ps`` set other values.
Because the same delay applies to the clock and to the data, the SRAM's
setup and hold are unaffected. Only the FPGA's read capture moves with the
round trip.

USB FIFO bridge
~~~~~~~~~~~~~~~

``usb_fifo_bridge`` is a synchronous 245 FIFO on ``usb_clk``. It changes
``usb_rxf_n``, ``usb_txe_n`` and its data 7 ns after each rising edge and
samples the FPGA's outputs at the edge. It drives ``usb_d`` whenever
``usb_oe_n`` is low. A byte passes to the FPGA at each edge with
``usb_rd_n`` and ``usb_rxf_n`` low, and from the FPGA at each edge with
``usb_wr_n`` and ``usb_txe_n`` low.

The model runs ``<case>/host.cmds`` in order. A command starts at its time,
or when the one before it has taken its last answer byte if that is later,
and its bytes reach ``usb_rxf_n`` at the next edge. A read sends 0x52 and the
address and takes a status byte and four data bytes. A write sends 0x57, the
address and the data and takes a status byte. So that the FPGA sees flow
control, the model raises ``usb_txe_n`` for one to three cycles in one cycle
in 16, and ``usb_rxf_n`` for one or two cycles before one command byte in 16
other than the first. The command after a write of ``RESET_CONTROL`` that
releases a domain (a bit cleared, or bit 7 set) runs with no stall, so that
its access lands as early as the bridge allows after the reset ends. A command not
answered within 20 us is an error. A board reset abandons the command in
flight.

Checks
------

Each check below counts as a testbench error, and any error makes the run
fail. Messages name the model and the simulated time.

========================================== ============================== ===================
Check                                      Where                          When
========================================== ============================== ===================
no X or Z on ``cons_txd``, ``cons_tx_ctl`` ``rgmii_sink``, at each sample armed
no X or Z on ``feed_txd``, ``feed_tx_ctl`` ``tb_top``, 2 ns after each    armed
and both stay zero                         rising ``feed_txc``
no X or Z on the SRAM controls, address    ``nbt_sram``, each edge        armed
and byte writes
no X or Z on ``usb_rd_n``, ``usb_wr_n``,   ``usb_fifo_bridge``, each edge armed
``usb_oe_n``, ``usb_siwu_n``
no X or Z on ``led``, ``mdc``,             ``tb_top``, each ``osc_25m``   armed
``phy_rst_n``, and ``mdio`` not driven     edge
``led[0]`` high when the checks arm        ``tb_top``                     2 us after a reset
preamble and SFD, TX_ER, cut frames        ``rgmii_sink``                 always
SRAM setup and hold, ``zz`` low, no burst  ``nbt_sram``                   armed, burst always
write data driven on every enabled byte    ``nbt_sram``                   every write
dq driven by both sides                    ``nbt_sram`` at the SRAM pins, always
                                           ``sram_traces`` at the FPGA
                                           pins
``usb_d`` driven by both sides             ``usb_fifo_bridge``            always
``usb_rd_n`` low only after a cycle of     ``usb_fifo_bridge``            always
``usb_oe_n`` low
a byte from the FPGA that no command       ``usb_fifo_bridge``            always
waits for, or an unknown byte
unreadable case files                      every model                    at the start
consumer ports or bridge still busy 2 ms   ``tb_top``                     end of run
after the case duration
a refill loaded in a commit cycle that     ``tb_top``, each ``clk_core``  always
writes back or builds a delta              edge, both partitions
fewer writes at either SRAM's pins with    ``tb_top``                     end of run
``dut.core_rst`` asserted than
``reset_writes``
every PLL output at its nominal period     ``tb_top``, each rising edge   armed, its PLL
within 3 ps, and over 1,024 periods                                       locked and no loss
within 5 ps                                                               under way
no PLL output without an edge for three    ``tb_top``, every 20 ns        as above
nominal periods
the domains of a loss in reset, and the    ``tb_top``, every 50 ns        from 100 ns into a
others not                                                                loss until its PLL
                                                                          locks
time base at zero during a loss of PLL A   ``tb_top``, every 50 ns        as above
TX_CTL low, and no SRAM access or drive    ``tb_top``, each change and    as above, PLL A
on ``dq``, during a loss of PLL A          each SRAM clock edge           only
core, SRAM, transmit and time base resets  ``tb_top``                     1 us after both
released                                                                  PLLs lock again
========================================== ============================== ===================

Contention is judged from the FPGA's pad enables (``sramP_dq_oe`` and
``usb_d_oe`` inside ``kob_top``) in the RTL runs. The netlist has no such
nets, so there the FPGA's drive on ``sramP_dq`` is read from the pins while
the board is not driving them, and a drive that overlaps returning read
data shows as a value other than the one the board sent.

The refill check reads ``fill_load``, ``commit``, ``changed`` and
``has_delta`` of each partition's ``cache_level`` by hierarchical
reference, and the write count takes ``dut.core_rst`` against the SRAM
controls at the SRAM pins. Both exist in the RTL runs only.

The checks of a loss of lock follow the Specification's Reset sources and
lock loss. PLL A unlocked holds ``tx_rst``, ``sram_rst``, ``core_rst`` and
the time base's ``time_rst``, and PLL B unlocked holds ``core_rst`` alone,
so during a loss of PLL B the transmit, SRAM and time base resets must stay
low unless the host or the button holds them. A reset held by a loss that
is still asserted 1 us after both PLLs have locked again is a domain that
hangs. The clock checks find a PLL that does not come back to its nominal
frequency, and a clock that stays stopped after the loss. They read the
four PLL outputs and the reset nets of ``kob_top`` by hierarchical
reference, so they too exist in the RTL runs only. Each kind of fault is
reported once per loss, and each clock fault once per stretch in which the
clock's PLL is locked.

Everything that needs the reference model is left to
``scripts/check_case.py``: frame contents and order, deltas with their
flags and ages, latencies, status deltas and host read data.

End of a run
------------

The run lasts ``duration_ns`` of the case. It then goes on until both
consumer ports have been idle for 20 us and the bridge has run every
command, for at most 2 ms more. The testbench closes the observed file,
prints a summary of what each model saw and ends with ``tb_top: PASS``, or
with ``tb_top: FAIL`` and a non-zero exit status. ``+stop_us=<us>`` ends a run
early without the drain, for short four-state and netlist runs, and the
checker is then not run.

The observed file holds the records of the case format. Frame times have
three decimals, host times one.

================================================= ===========================
Record                                            Written by
================================================= ===========================
``frame <partition> <t_start_ns> <hex>``          ``rgmii_sink``
``read <addr> <status> <data> <t_ns>``            ``usb_fifo_bridge``
``write <addr> <status> <t_ns>``                  ``usb_fifo_bridge``
``forward <p> <seq> <series> <t_ns>``             ``tb_top``
``accept <p> <series> <seq> <op> <t_ns>``         ``tb_top``
================================================= ===========================

A command that got no answer is recorded with status ``none`` and data
``-``.

The ``forward`` and ``accept`` records come from a probe in ``tb_top`` on
``clk_core`` of each partition. It records the arbiter's output handshake
(``fwd_valid`` and ``fwd_ready`` of ``kob_partition``, with bytes 0 to 5 of
``fwd_data``) and the cache unit's delta handshake into the transmit port
(``delta_valid`` and ``delta_ready``, with the series, sequence number and
operation fields of ``delta_data``, taken by the ``DL_`` macros of
``rtl/lib/kob_defs.vh``). Their times have three decimals, like
those of frames. The synthesized netlist keeps none of these nets, so the probe is compiled only
when ``GATE_LEVEL`` is not defined, and a netlist run has no service latency
to check.

Running
-------

========================================== =====================================================
Command                                    Does
========================================== =====================================================
``scripts/run_top.sh ci``                  model self-tests, one Verilator build in
                                           ``build/top/verilator``, every CI case in parallel
                                           (``TOP_JOBS``, default 6) and the checker on each,
                                           then one line per entry and ``N passed, M failed``
``scripts/run_top.sh selftest``            the model self-tests alone
``scripts/run_top.sh icarus CASE [US]``    one case under Icarus, four-state, cut at ``US``
                                           microseconds if given
``scripts/run_top.sh long [DIR]``          the long full-rate case (default
                                           ``build/top/long_case``, written by
                                           ``scripts/gen_cases.py --long`` if missing),
                                           then its checker line and segment table
``scripts/run_top.sh gate CASE [US]``      one case on the netlist of ``scripts/synth.sh``, with
                                           the block RAM model in the netlist's read order or
                                           in ``GATE_BRAM_READ``
``scripts/run_top.sh coverage PERCENT``    the CI cases with ``--coverage-line``, failing below
                                           ``PERCENT`` of the RTL lines
========================================== =====================================================

The CI cases are the folders of ``tests/cases`` other than ``pins``. A case
fails when its folder is missing or unreadable, when the simulation does not
end with ``tb_top: PASS`` within ``TOP_CASE_TIMEOUT`` seconds (default 3600),
when the checker finds a mismatch, or, for a case that lists segments, when
``scripts/segment_summary.py`` finds a read missing or a boundary's reads
running into the next. Each run leaves ``settings``, ``sim.log``,
``observed.txt`` and ``check.log`` in its folder under ``build/top``, the
segment table in ``segments.txt`` where there is one, and the simulated
time and speed in ``speed``.
``TOP_CASES`` narrows the list and ``TOP_MAKE_JOBS`` (default 2) sets the
compile jobs.

A failing case that is listed in ``tests/known_misses.txt`` is reported as a
known miss, and the run goes on to pass, only when its simulation ended with
``tb_top: PASS`` and every mismatch in ``check.log`` is one of the limits
that the list waives for the case. The list gives the case name on a line
of its own, then one indented ``waive`` line per limit (register,
``at least`` or ``at most``, value), then an indented ``reason`` line. The run
fails if the case passes, if a waived limit is met, if ``check.log`` holds
a line that cannot be parsed or fewer mismatches than the checker counted,
or if the list itself cannot be parsed. ``scripts/case_summary.py`` does
the judging.

The netlist run reads ``build/synth/kob_top.json``, writes it out as Verilog
with Yosys and simulates it under Verilator with the Yosys ECP5 cells
(``common_sim.vh`` and ``ccu2c_sim.vh`` of ``/usr/local/share/yosys/ecp5``,
read in place), ``$_TBUF_`` from ``simcells.v``, ``tb/models/ecp5_sim.v``
and ``tb/models/ecp5_bram_sim.v``. The Yosys library declares ``DP16KD``
only as a black box, so ``ecp5_bram_sim.v`` models it: widths 1 to 36,
byte enables, the three write modes, output registers, chip select decode
and both reset modes. A 36-bit read comes out in Yosys's order, bits 17:0
on DOA, or with ``BRAM_READ_EXCHANGED`` on DOB. The run builds the model in
the order recorded in ``build/synth/bram_read.txt`` unless
``GATE_BRAM_READ`` names the other, whose run goes to
``build/top/gate_model_ORDER`` (doc/transmit_host.rst, Block RAM read
order). The self-test of the model compares it with the project's mapping
in both orders, so it cannot tell which order the silicon has.

Model self-tests
~~~~~~~~~~~~~~~~

Each model is run against a scripted partner before it meets the design.

==================================== ==============================================================
Self-test                            Passes when
==================================== ==============================================================
``selftest_loop_*``                  14 frames from ``rgmii_source`` (100 ppm, a clock stop, late
                                     frames, one ``rxer``) come back through IDDRX1F and ODDRX1F
                                     into ``rgmii_sink`` byte for byte, at one fixed latency, with
                                     exactly one TX_ER error, or none inside a reset window
                                     (``selftest_loop_window``)
``selftest_sram_*``                  clean writes, reads, byte writes and a never-written read
                                     check at the capture point, the data is X 1.5 ns past its
                                     hold (Icarus), and each planted fault is caught: address hold,
                                     write data setup, read-to-write turnaround contention,
                                     undriven write data, burst, ``zz``, X on ``ce_n`` (Icarus)
``selftest_traces_*``                read data crosses the board traces into a window shifted by
                                     both delays, and an FPGA drive into returning data is flagged
                                     at the SRAM pins and, under Icarus, at the FPGA pins
``selftest_usb_*``                   eight commands give the expected records, the command after a
                                     reset release starts at once, no error
``selftest_usb_contention_caught``   a partner driving ``usb_d`` under ``usb_oe_n`` is flagged
``selftest_usb_early_read_caught``   a partner lowering ``usb_rd_n`` with ``usb_oe_n`` is flagged
``selftest_bram_netlist``            nine memories mapped to DP16KD give the same read data as
                                     their RTL over 36,000 cycles, the two 36-bit ones through
                                     ``scripts/synth.sh yosys``
``selftest_bram_exchanged``          the same with the 36-bit memories through
                                     ``scripts/synth.sh exchanged`` and the model built with
                                     ``BRAM_READ_EXCHANGED``
==================================== ==============================================================

Release run
-----------

``make release`` runs ``scripts/release.sh`` on the committed seed list and
makes every full-size run from a clean checkout into an empty ``build/``.
Synthesis runs first, then place and route of every seed and the netlist
smoke test side by side. The long run starts with synthesis, and the
coverage run, the four-state run and the Murphi models follow one another
beside it. Each stage leaves its log and a ``.stage`` record in
``build/release``, and ``scripts/release_summary.py`` then writes
``build/release/summary.md``.

======================= ====================================================
Stage                   Make target
======================= ====================================================
synthesis               ``make synth``
place and route         ``make pnr-seeds``
netlist smoke test      ``make gate``
long full-rate run      ``make long``
line coverage           ``make coverage``
four-state run          ``make icarus``
protocol models         ``make model``
======================= ====================================================

Before any stage starts, ``scripts/check_tools.sh`` looks for every program,
Python module and file that these targets and the release script itself
use. They are listed once, in ``scripts/tools.txt``, each with the make
targets that run it and the way ``.ci/run`` provides it. If one is missing,
the release stops at once with nothing written to ``build/``. Each missing
entry is named on its own line with its targets, followed by the
``apt-get`` or ``pip`` command that ``.ci/run`` uses for it, or a note that
``.ci/run`` does not install it. Yosys with its ECP5 simulation library,
nextpnr-ecp5, ecppack, Verilator, Icarus Verilog and ``python3`` are in that
last group, because ``.ci/run`` only checks them. ``.ci/run`` installs the
Debian packages of the table and pytest, then runs the same check on the
targets of ``make ci``.

The check fails on a target that the table does not list, so a new stage
cannot go unchecked, and ``tests/test_check_tools.py`` (part of
``make test-pins``) fails unless the check covers exactly the targets that
``scripts/release.sh`` and ``make ci`` run. The check looks only for the
presence of each tool. It does not check versions, or that nextpnr-ecp5 has
the Python support that the floorplan script needs.

Limits
------

Verilator has no X or Z, so the unknown-value checks and the X read data of
the SRAM act only under Icarus. Under Verilator an early or late read
capture still shows as random data, which the checker sees.

The behavioural PLL's outputs carry the ``clk_osc`` offset of the case, so
the transmit byte time and the time base run at 125 MHz times
(1 + ``clk_osc`` / 10^6), as the checker assumes. The model does not
reproduce how a real PLL slews its frequency while it relocks. Its outputs
leave a stop or a drift in one step.

The netlist run takes the FPGA's drive on ``sramP_dq`` from the pins, so a
drive that starts while the returning read data carries the same value is
not seen, and ``usb_d`` contention is judged by read-back alone.
