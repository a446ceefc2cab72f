Test cases
==========

The top-level testbench is driven by test cases and judged by a reference
model. ``scripts/gen_cases.py`` writes each case as a folder of text files
under ``tests/cases``. The testbench plays the feed frames on the four
receive lines and the commands on the USB bridge, and writes what it sees at
the consumer ports and the bridge to an observed file.
``scripts/check_case.py`` runs the model of ``model/kobmodel`` on the same
case and compares. The model follows the Specification at the level of
messages, deltas and registers. It has no notion of the design's internal
latency, so every case keeps its timing-dependent decisions a stated margin
away from their edges, and the checker applies rules instead of exact
values where a reset makes the outcome open.

Case folder
-----------

============= =================================================================
File          Contents
============= =================================================================
case.json     description, run length, clock offsets, clock stops, board
              resets and checker options
p0a.frames    frames of line A of partition 0, one per line (likewise
              ``p0b``, ``p1a``, ``p1b``). A missing file is a silent line
              whose receive clock runs.
host.cmds     host commands, one per line
============= =================================================================

Lines starting with ``#`` are comments. Every generated file carries one
naming its generator (``generated_by`` in case.json).

================= ==============================================================
case.json key     Meaning
================= ==============================================================
description       what the case covers
duration_ns       end of the run. The testbench goes on past it until every
                  host command has been answered.
ppm               frequency offset of each receive clock (``p0a`` to ``p1b``)
                  and of the 25 MHz oscillator (``clk_osc``), in ppm, positive
                  for a fast clock. The checker takes the time base to count
                  at 125 MHz times (1 + ``clk_osc`` / 10^6).
clock_stops       ``[line, start_ns, end_ns]``: the line's receive clock stops
                  for that interval. No frame is sent meanwhile.
board_resets      ``[start_ns, length_ns]``: ``btn_rst_n`` low, the first at 0
lock_losses       ``{pll, start_ns, length_ns, outputs}``: PLL ``a`` or ``b`` out
                  of lock, a testbench option of the Verification document.
                  Each entry of ``outputs`` is ``{pll, mode, from_ns, to_ns}``
                  with ``percent`` and ``jump_degrees`` for a drift, a window
                  of the loss, counted from its start, in which that PLL's
                  outputs stop or drift. A loss of PLL A may give a window
                  for each PLL, a loss of PLL B for PLL B only, and a window
                  ends at the latest with the loss. A drift lies within
                  10 % either way. There are at most four losses, each
                  starting at least 5 us after the one before ends.
time_base         ``start``: the value that the time base is loaded with as it
                  leaves the first board reset, and ``skips``: ``[at_ns,
                  units]``, the time base advanced by that many units of
                  4,096 ticks from ``at_ns`` on. Both are testbench options of
                  the Verification document.
update_clock      ``start``: ``U`` as the core first leaves reset, and
                  ``jumps``: ``[at_ns, units]``, ``U`` moved on by that many
                  units at ``at_ns``, testbench options of the Verification
                  document
checks            options of the checker (table below)
================= ==============================================================

A frame line is ``<time_ns> <hex bytes> [rxer=<byte>]``. The bytes run from
the destination MAC to the frame check sequence. ``time_ns`` is when the
first preamble byte starts at the receive pins, and the testbench adds the
seven preamble bytes and the SFD in front. With ``rxer=k`` the testbench
asserts RX_ER on byte ``k``, counted from 0 at the first byte after the SFD.
Frames of one line never overlap, and each leaves at least 12 bytes of gap
at the line's own clock rate.

A command line is ``<time_ns> read <addr>`` or ``<time_ns> write <addr>
<data>``, both in hex. Commands run in order, each starting at its time or
when the one before has been answered, whichever is later. Domain resets
are writes of ``RESET_CONTROL``. Every command must be answered within
1.5 us of its start.

Observed file
-------------

========================================== ===================================
Record                                     Written for
========================================== ===================================
``frame <p> <t_start_ns> <hex bytes>``     every frame on consumer port ``p``,
                                           bytes from destination MAC to FCS,
                                           a frame cut by a reset included
``read <addr> <status> <data> <t_ns>``     every read
``write <addr> <status> <t_ns>``           every write
``forward <p> <seq> <series> <t_ns>``      every message that the arbiter
                                           of partition ``p`` forwards
``accept <p> <series> <seq> <op> <t_ns>``  every delta that the transmit
                                           port of partition ``p`` accepts
                                           from the cache unit
========================================== ===================================

``t_start_ns`` is when the first preamble byte starts at the pins and
``t_ns`` when the command's first byte is handed to the bridge. Status and
data are hex. A command left without an answer for 10 us is recorded with
status ``none`` and data ``-``.

The ``forward`` and ``accept`` records are probes inside the design. Their
time is the rising edge of ``clk_core`` at which the handshake takes place.
Sequence number and series are hex and the delta operation is decimal. The
netlist run writes neither, because the nets are gone after synthesis.

What the model predicts
-----------------------

The model takes the release time of message ``k`` of a frame as the frame
start plus ``(8 + 42 + 32(k + 1)) x 8`` ns, at the nominal line rate. Both
lines are assumed to reach the arbiter equally fast, so copies take part in
arbitration in release order, line A first on a tie. From there it applies
the receive filter, the arbiter with its hold timer and line states, the
decoder and the book update of the Specification. Its result holds the
deltas of each partition in build order with the stale flag as built, the
status deltas where they fall due, the final book of every series touched,
the expected counters and the expected value of every host read.

The crossed and locked flags of every delta follow from level 0 of both
sides of the book after the operation, so the model gives them exactly. The
age depends on the slots of the operations, which the model does not time.
It gives 65,535 for the first delta of a series since the core reset and
leaves every other age to the rule at the ports below. It also leaves open
the values of ``U`` that the host reads (``UPDATE_CLOCK``, ``BOOK_CLOCK``
and ``updated`` in bits 31:2 of ``BOOK_SPARE_HI``) and the registers of the
sweep (``AGE_SWEEP`` and ``SWEEPS``), and names instead the delta whose slot
``updated`` must come from. The checker bounds them from the observed
times.

The design's own delays are covered by margins instead. The model runs the
arbitration seven times, with each line 300 ns late, the hold time 500 ns
shorter and longer, and every host command taking effect at its earliest and
latest moment. If any of these runs forwards a different sequence or
confirms a different gap, the model reports the case as having no margin.
The generator refuses such a case and the checker fails it.

================================= ===========================================
Timing assumption                 Value
================================= ===========================================
line latency difference           300 ns
hold timer                        500 ns either side of ``HOLD_CYCLES``
host command duration             at most 1.5 us, effect within it
engine ready after a board reset  10 us after the reset ends
line down after its clock stops   64 core cycles (731 ns)
book buffer valid                 10 us after the ``BOOK_SERIES`` write ends
quiet time around a book read     2 us without an update of that series
================================= ===========================================

A counter is predicted from the events counted before the read. Events
within 2 us (receive), 5 us (arbiter, decoder) or 30 us (directory, spill)
before the read may or may not be included, so the model gives a range and
an exact value only when the range is one number. The cases read counters
once the traffic has settled.

The book buffer registers are predicted from the last book read made before
the access. A core reset clears ``BOOK_STATUS`` and ``BOOK_SERIES`` and
leaves the spare and word registers with the last copy. Those are not
predicted before the first copy, or when a core reset may have cut the read
that made the last one.

A read of a series named by the ``held_book_reads`` option, written while
the SRAM domain is held in reset, waits on the SRAM refill of its series.
The model requires that hold to last until a core reset starts, which drops
the read, so it makes no copy. Until that reset ``BOOK_STATUS`` must read 1
and the spare, word and ``BOOK_CLOCK`` registers the previous copy, and
after it every register but ``BOOK_STATUS`` and ``BOOK_SERIES`` keeps that
copy.

Counters
~~~~~~~~

The directory is modelled with true LRU, dirty state and the valid map. It
is exact while every operation comes at least 2 us after the previous miss
of its partition, because every refill, replay and write-back has then
finished (a miss and its write-back take about 0.6 us in the Derivations
document). Once operations come closer, which way a miss takes and whether
an operation parks depend on refill timing, so the directory and spill
counters fall back to what still holds.

============================ ===================================================
Counters                     Prediction
============================ ===================================================
receive line                 exact, a range for frames near a reset of the line
arbiter                      exact, with ``EXPECTED``, ``EPOCH`` and ``STATUS``,
                             the range over the seven timing runs
decoder                      ``OPERATIONS`` and ``UNKNOWN`` exact
delta counts                 ``DELTAS``, ``NO_CHANGE``, ``LEVEL_MISMATCH`` and
                             ``BOOK_READS`` exact
directory and spill          exact while operations are 2 us apart after
                             misses (``REFILL_VICTIM`` and ``STALL_CYCLES``
                             zero)
misses after that            ``MISSES`` and ``REFILL_EMPTY`` exact (the series
                             touched since the last core reset) while no set
                             has seen more than four series, otherwise at
                             least that number
evictions after that         ``DIRTY_EVICTIONS``, ``CLEAN_EVICTIONS``,
                             ``REFILL_SRAM``, ``REFILL_VICTIM`` and
                             ``WRITEBACKS`` zero in the same condition,
                             otherwise checked by sums
victim buffer after that     ``VB_HIGH_WATER`` zero in the same condition,
                             otherwise 1 to 32 once a dirty eviction has
                             occurred
parking after that           ``HITS``, ``PARKED``, ``REPLAYED`` and
                             ``STALL_CYCLES`` by sums only
SRAM reset                   ``REISSUED`` zero without an SRAM reset
cleared values               ``SWEEP_CLEARED``, ``REFILL_CLEARED`` and
                             ``REFILL_EXPIRED`` zero unless a time base skip
                             or the ``update_clock`` option moves ``U`` on,
                             and then at least the ``counters_min`` of the
                             case. ``SWEEPS`` by the update clock rules.
unit status                  directory and spill ``STATUS`` zero once settled,
                             the spill one only without an SRAM reset, whose
                             generation bit is open
transmit port                from the observed frames since the last core
                             reset. ``FRAMES``, ``DELTAS_SENT`` and
                             ``STATUS_SENT`` count them, ``DELTA_SEQ`` is one
                             past the last delta sequence number,
                             ``QUEUE_HIGH_WATER`` lies between the most deltas
                             in one frame and 256, and ``ABORTED`` is at most
                             the number of transmit resets.
============================ ===================================================

The checker applies the sums of the Specification's Counters section to the
last reads of a case, made after the traffic has settled. Because a reset can
put them out, it leaves out the sum of messages of a partition with a
receive reset through ``RESET_CONTROL``, and both that sum and the count of
evictions against ``MISSES`` in a case with a core reset through
``RESET_CONTROL``.

Checker
-------

The checker reads the case, runs the model (or loads a result saved with
``--save-expected``), decodes the observed file and prints each mismatch
and a summary line. It exits with 0 when everything matches, 1 on any
mismatch and 2 when a file cannot be read. A model warning counts as a
mismatch, because the case then gives no verdict.

Frames
~~~~~~

Every consumer frame must have a good frame check sequence, the header of
the Specification's Transmit frames section with the addresses and ports of
the transmit registers as they stand when the frame starts, a UDP length of
1 to 64 deltas that matches the frame, zero in flag bits 7:6 and never both the crossed and the
locked flag. Frames of a port
must not overlap or break the 12-byte gap. A frame with a bad frame check
sequence is accepted only within a transmit or core reset window, and
outside a core reset window each of its whole deltas must come again in a
later good frame with the same delta sequence number and contents. Delta
sequence numbers count up by one across the good frames of a port from 0,
and restart at 0 only across a core reset window. The IP identification is
not checked.

Deltas
~~~~~~

Deltas are matched to the model per series. Within a series they must come
in the model's order, and across series the order is free. A delta that is
missing, repeated, out of order or not in the model is a mismatch, and every
field of a matched delta but the age is compared, the crossed and locked
flags included. The stale flag must be set when the
delta was built stale or when its epoch differs from the epoch of the last
status delta sent before it on that port (0 before the first), and clear
otherwise.

Status deltas must come in the model's order with reason, epoch, stale set
and zero in every other field but departure and the sequence number. The one
after a confirmed gap must end at the pins within 1,230 ns of the model's
confirmation time. That is the Specification's 1.1 us from confirmation plus
80 ns for release and crossing and 4 core cycles in the arbiter, which come
before confirmation but after the model's time. The one after a core reset
through ``RESET_CONTROL`` must end within 10 us of the release write. The
one after a board reset is not timed.

A header register write takes effect somewhere between the observed start
of the write and the observed start of the next command, so a frame that
starts in that span may carry the old value or the new, field by field. A
gap that a write of ``HOLD_CYCLES`` confirms, because the running timer has
already passed the new limit, is timed from the observed start of that
write instead of the model's confirmation time.

Age
~~~

Every series delta of a port, those of reset windows included, is held to
the rule of the Interface document's Delta fields at the consumer port. The
reference ``j`` is the previous delta of the same series in a good frame of
that port since the last status delta with reason core reset. A delta
without one must carry 65,535. Otherwise, with arrival and departure
unwrapped as below and divided by 4,096 and rounded down,

    ``min(arrival_k - departure_j, 65,535) <= age <= min(departure_k - arrival_j, 65,535)``

A delta resent after a transmit reset must keep its age as well as its
other fields.

Each stretch between board resets, losses of PLL A lock and time base
skips has its own offset from pin time to the time base, taken from the
departures of both ports as below. A stamp is unwrapped to the value
nearest to what that offset gives at the pins, and the offset of a stretch
after a skip is taken nearest to the one before plus the skip. Values then count on without wrapping, so
the rule holds across the wrap of the time base and across a skip. A delta
in a stretch without an offset cannot be checked and is a mismatch.

With jumps of the update clock, each stamp also carries the units that the
jumps have added by its time, placed in pin time by the stretch's offset.
``arrival_k`` and ``arrival_j`` count only the jumps surely landed by then,
and ``departure_k`` and ``departure_j`` every jump that may have, so a jump
that lands while an operation waits for its slot widens the bound instead
of breaking it. A jump is taken to land within 20 ns after its time, and
the offset places a stamp within 100 ns.

Update clock reads
~~~~~~~~~~~~~~~~~~

``U`` takes its start value ``S`` when the core leaves reset, which lies
between the release of the reset (the observed start of the
``RESET_CONTROL`` write, or the end of the board reset) and the departure
of the next status delta with reason core reset on either port. ``S`` is
``update_clock.start`` for the first release and 1 for every other. With
that release at time base values ``R_lo`` to ``R_hi`` and a slot at
``V_lo`` to ``V_hi``, both in units and widened by 8 ticks, and the jumps
made since the release counted as in Age, ``U`` counted without the wrap
must lie in ``S + V_lo - R_hi`` (at least ``S``) to ``S + V_hi - R_lo``.
A read is compared with these counts taken modulo the wrap, 2^30 - 1
followed by 1.

================================= ============================================
Read                              Slot
================================= ============================================
``UPDATE_CLOCK``                  from the observed start of the read to that
                                  of the next command, at most 1.5 us
``BOOK_CLOCK``                    from the observed start of the
                                  ``BOOK_SERIES`` write to that of the read
``updated`` of ``BOOK_SPARE_HI``  the arrival and departure of the delta that
                                  the model names, found on the port
================================= ============================================

``updated`` must be zero when the series built no delta since the core
reset, and bits 1:0 of ``BOOK_SPARE_HI`` are compared exactly. Otherwise it
holds the named delta's ``U``, or zero once that delta may lie 65,535 units
or more before the read's latest slot, and no other value. Where the same
copy has both reads and ``updated`` is not zero, ``D(BOOK_CLOCK, updated)``
must lie between the read's earliest slot less the delta's latest and its
latest slot less the delta's earliest, in whole units. Every ``BOOK_CLOCK``
read of one copy must return one value. A rule whose time base offset or
status delta is missing fails. The spare field of a racing book read is
compared without ``updated``.

The sweep registers are read as ``UPDATE_CLOCK`` is, and compared with the
``U`` of their slot on the assumption that the sweep has caught up with it.

================================= ============================================
Read                              Expected
================================= ============================================
``SWEEPS``                        the steps of ``U[26:17]`` from ``S`` to the
                                  slot's ``U``, one at every multiple of
                                  2^17 and one at each wrap
``AGE_SWEEP``                     ``U[26:17]`` in bits 9:0, and in bits 17:16
                                  the changes of ``U[29:27]`` from ``S`` on,
                                  the wrap included, modulo 3. Every other
                                  bit zero, so no void pass.
spill ``STATUS`` bit 11           zero unless ``U[29:27]`` may have changed
                                  in the 20 us before the read
================================= ============================================

Between every jump and the next, and after the last, each partition must
have a ``SWEEPS`` read, so that a sweep that falls behind its jumps cannot
go unseen.

``tests/model/test_update_clock.py`` runs these rules, and the age rule
with jumps, on a small case through the ideal design of ``kobmodel.emulate``
that crosses the wrap twice, and then on copies with one fault each: a
``UPDATE_CLOCK`` stopped at 2^30 - 1, a ``SWEEPS`` read one short, a wrong
era or cursor in ``AGE_SWEEP``, a jump without a ``SWEEPS`` read after it,
bit 11 of spill ``STATUS`` long after an advance, ``updated`` zero for a
recent delta or aliased for an old one, ``BOOK_CLOCK`` past the wrap and an
aliased age. Each must fail, and zero or the exact value of an old
``updated`` must pass. ``tests/model/test_case_settings.py`` shows the
settings reader refusing a start outside 1 to 2^30 - 1, a jump of 2^27 -
2^17 units or of none, jumps out of order and a 33rd jump.

Time stamps and latency
~~~~~~~~~~~~~~~~~~~~~~~

The time base offset is unknown, so the checker takes it from the
departures. Between board resets and losses of PLL A lock the departures
minus the pin time of each delta's first byte must lie within a spread of 8
ticks (the Specification's 4 ticks either way). The arrival stamp must
then lie within 8 ticks after the last bit of the SFD of a copy of the
message that was released within 300 ns of the first copy. That copy is
taken as the one forwarded.

After every board reset but the first and after every loss of PLL A lock
the time base starts again from zero, so the offset of the stretch that
follows must give it a value of -135 to 10 ticks at the release (the end of
the reset or of the loss). That allows 1 us for PLL A to lock again and the
reset synchronizer to let go, and 10 ticks for the fit. A loss of PLL B lock
leaves the time base running, so one offset must fit the departures on
both sides of it.

Where ``latency_limit_ns`` is given, every delta of a message released after
``latency_after_ns`` must end at the pins within that limit of the last bit
of the frame that carried the forwarded copy. With
``miss_latency_limit_ns``, the first update of a series since the last core
reset, which always misses, gets that limit instead.

Service latency
~~~~~~~~~~~~~~~

The Specification's latencies hold at an idle consumer port. During a run at
the peak rate the port is busy, and a delta's time at the pins includes the
frames queued ahead of it. ``service_limit_ns`` therefore splits the latency
at the delta queue, using the probe records. The service latency of a delta
is the time from the last bit of the frame that carried the forwarded copy
(found by the arrival stamp as above) to the delta's ``accept`` record. The
idle tail is the largest time, over the whole run and both ports, from an
``accept`` record to the last bit of that delta at the pins, taken only over
deltas that found their port idle. Every data delta of the listed series,
from messages released after ``service_after_ns``, must have its service
latency plus the idle tail within the limit.

A delta found its port idle when the last frame to start at the pins before
its acceptance had ended, with its 12-byte interframe gap, by the time of
the acceptance, and the delta leaves in the first slot of the next frame to
start. Acceptance stands for the moment the delta is built. The pins trail
the transmit MAC by a few nanoseconds, so a delta accepted in that sliver is
left out rather than counted. Deltas accepted, or ending at the pins, inside
a transmit or core reset window are left out as well.

The check also needs exactly one ``forward`` record for each listed delta's
sequence number, with the same series and no later than the acceptance, and
an ``accept`` record before the delta's frame starts. If no delta of the run
found its port idle, or no delta of the listed series was sent, the check
cannot run and fails.

Forward lag
~~~~~~~~~~~

With ``forward_lag_limit_ns`` every data delta of a message released after
``forward_lag_after_ns`` must have exactly one ``forward`` record, no later
than the limit after the release of the message's first copy as the model
times it. The lag grows by a message time for every message that waits
ahead of it in the line FIFO, so the limit bounds the FIFO's fill. A
message without a ``forward`` record, or no message to measure, fails the
check. ``tests/model/test_segment_checks.py`` runs this check and
``interval_limits`` on inputs that pass and on inputs that must fail.

Racing book reads
~~~~~~~~~~~~~~~~~

The ``book_race`` option lists ``[partition, series]`` pairs whose book
reads may meet updates of the series or a confirmed gap. The model then
predicts no value for their book registers. It keeps instead the series'
record before and after every update within 30 us of each read, and the
gaps of that span. The checker judges each such read from the observed
times. The write of ``BOOK_SERIES`` starts at its observed time, and its
status byte has been sent by the observed start of the next command, which
the cases make a host block read that follows at once.

- The spare field, the stale bit and every word read back must equal one of
  the kept records. Words of invalid levels are left out.
- That record must include every update whose delta left the port before the
  write started, and no update whose message started at a feed pin after the
  next command started.
- Its stale bit must follow from the record for an epoch between two bounds.
  A gap whose status delta left the port before the write started is in
  force. A gap that the model confirms later than 800 ns (the line and hold
  margins) after the next command started is not.

A read outside these bounds, a record that matches no update, a copy not
read back with ``done`` set, or a stale bit that no allowed epoch gives is a
mismatch. The upper bound on the epoch holds only while the directory does
not stall, so the cases that use the option also check that
``STALL_CYCLES`` stays zero. The summary line counts the racing reads and
those whose bounds left more than one outcome open.

Host reads
~~~~~~~~~~

The observed host records must match ``host.cmds`` one for one. Each must
start no earlier than its time and no later than the model's bound for it,
which assumes 1.5 us per command. Its status must be the expected one, which
is 0 unless the core is in reset (1) or may be (0 or 1), and a status other
than 0 must come with zero data. A read with an expected value must return
it, and a read with a predicted range must fall inside it. Reads of the
transmit counters are compared with the observed frames, and the last reads
of a case, made once the traffic has settled, must satisfy the sums of the
Specification's Counters section.

Reset windows
~~~~~~~~~~~~~

A core reset, through ``RESET_CONTROL``, the board reset or a loss of lock,
has a window from 2 us before its earliest start to 5 us after its latest
end. Which messages inside it are lost cannot be known. A message released
inside it, and every later message of a series that such a message touched
until that series' next snapshot start outside the window, may build a
delta or not. Such a delta is checked by these rules.

- Its series and sequence number belong to such a message, and it comes at
  most once and in sequence order within its series.
- Its operation fits the message type, and side, price and quantity follow
  the message (zero for clear and snapshot deltas).
- It is stale unless its epoch is the port's current epoch.
- After the status delta of a core reset, every delta of a series is stale
  until a snapshot complete delta of that series has been sent.

Every delta outside these sets is checked exactly, a status delta with
reason core reset must follow each core reset, and the books and counters
that the window makes open are read as ranges or not predicted. Receive
resets leave the deltas exact, because the other line carries every
message, and only open the counters of that line and the duplicates. SRAM
and transmit resets leave every delta exact.

Checker options
~~~~~~~~~~~~~~~

========================== ======================================================
``checks`` key             Meaning
========================== ======================================================
latency_limit_ns           hit latency limit, as above
miss_latency_limit_ns      miss latency limit for first updates
latency_after_ns           latency is checked for messages released after this
latency_series             list of ``[partition, series]`` to check, default all
service_limit_ns           service latency plus idle tail limit, as above
service_after_ns           service latency is checked for messages released after
                           this
service_series             list of ``[partition, series]`` for the service
                           latency, default all
status_limit_ns            limit after a confirmed gap (default 1,230)
reset_status_limit_ns      limit after a core reset release (default 10,000)
arrival_copy_margin_ns     copies released this close to the first may carry the
                           arrival stamp (default 300)
arrival_lag_ticks          largest arrival lag after the SFD (default 8)
departure_tolerance_ticks  departure error either way (default 4)
counters_min               ``{name: value}``, last read at least that value
counters_max               ``{name: value}``, last read at most that value
counters_greater           ``[[name, name]]``, first last read above the second
read_limits                ``[{name, time_ns, min, max}]`` for one timed read
interval_limits            ``[{name, per, from_ns, to_ns, min, max}]``: the growth
                           of a counter between two timed reads, or with ``per``
                           its ratio to the growth of another counter
forward_lag_limit_ns       forward lag limit, as above
forward_lag_after_ns       forward lag is checked for messages released after this
segments                   ``[{name, kind, from_ns, to_ns}]``: stretches of the
                           traffic between reads, for ``scripts/segment_summary.py``
book_race                  ``[[partition, series]]`` whose book reads are judged as
                           racing reads, as above
held_book_reads            ``[[partition, series]]`` whose book read under an SRAM
                           reset waits until a core reset drops it, as above
sram_writes_in_core_reset  writes that each SRAM must see at its pins while the
                           core is in reset, counted by the testbench
========================== ======================================================

Names are written as ``P0.DIRECTORY.MISSES`` or ``P1.SPILL.VB_HIGH_WATER``.

Cases
-----

Every case sends traffic on both partitions with the four receive clocks
between -100 and +100 ppm, reads the host and line registers at the start,
and ends with reads of every counter of both partitions and of one or two
books per partition.

================= ================================================================
Case              Covers
================= ================================================================
basic             snapshots, then updates of every kind (insert at each level,
                  fall off level 3, change, delete, clear, no change, wrong
                  level field) on a few series, A and B skewed both ways
cache_thrash      1,040 series in five sets of partition 0, about one miss per
                  625 ns, re-touched victims, back-to-back operations on one
                  missing series, and a second pass that refills from the SRAM;
                  a three-set thrash on partition 1
errors            on one line at a time, with the good copy on the other: bad
                  FCS, bad message CRC, each filter failure, 47 and zero
                  messages, a truncated frame, RX_ER inside a message and inside
                  the FCS, unknown types, and line 1B disabled while its port is
                  changed
gap               both lines losing a message, the same while the output queue is
                  deep, a late copy filling a hole under a longer
                  ``HOLD_CYCLES``, a gap confirmed by the hold timer, one
                  confirmed at once because the other line's clock has stopped,
                  three messages lost at once, and recovery by snapshot
snapshot_gap      a snapshot losing a level message to a gap and staying stale,
                  and a snapshot of an evicted series parked behind its refill
                  while a gap is confirmed, so that it completes under its own
                  epoch and the series is stale afterwards
evict_touch       a dirty least recently used series evicted by a miss in its set
                  and touched by the very next operation, in four patterns per
                  partition, then its book read back
dirty_run         119 consecutive dirty misses, two more than the 117 of
                  the specification, with SRAM refills at the peak
                  rate from the first message of a frame, each delta within
                  the miss latency of 1.85 us by the service measure, then six
                  single misses on an idle port within 1.85 us at the pins
dirty_overrun     260 consecutive dirty misses with SRAM refills at the peak
                  rate, which must fill the victim buffer (``VB_HIGH_WATER``
                  32) and stall the directory without losing a delta or a
                  record
victim_full       the SRAM domain held in reset through 44 dirty misses on
                  never-written series, which fill the victim buffer and stall
                  the directory in mid-traffic, then the release and a refill
                  of every evicted record from the SRAM
idle_corrupt      both lines idle for 30 us, then a message with a bad CRC on one
                  line and the good copy up to 2.9 us later on the other
heartbeat_wrap    heartbeats carrying N before message N, a lost tail found by
                  heartbeats, a tail lost on one line only, feeds starting at
                  2^31 - 25 and 2^32 - 90, and two messages lost across the wrap
latency           single-message frames on idle ports with either line first,
                  hits within 1.5 us and first updates within 1.85 us
resets            core, each receive line, SRAM, transmit and host reset alone in
                  mid-traffic, each followed at once by an access to its domain,
                  with a frame in flight at the transmit reset and write-backs
                  and refills in flight at the SRAM reset, then a core reset
                  after the last book reads, which must leave the book buffer
                  with its last copy
clock_loss        the receive clock of the lagging line of partition 0 and of the
                  leading line of partition 1 stopping for 20 us and 15 us, with
                  reads of the line and arbiter status meanwhile
book_reads        host book reads of a series that hits, one evicted to the
                  SRAM, one never written and one on partition 1, during
                  updates of other series, then reads and writes of partition
                  offsets above the eight blocks
victim_port       44 full frames on all four lines in which every other message
                  misses with a dirty victim and refills the victim of the miss
                  before from the victim buffer, with counters read at five
                  boundaries while the traffic runs
reset_access      reads of partition offsets 0x200, 0x3C2 and 0xFFF of both
                  partitions and a write to 0x200 with the core held in reset,
                  ``DST_PORT`` and ``DST_IP`` of line 1B written while its
                  receive domain is held in reset, and every header register of
                  partition 0 written while the transmit domain is held in reset
                  with a frame in flight
arbiter_meet      ``HOLD_CYCLES`` written while the hold timer runs, to a limit
                  already passed, to one not yet reached and to a longer one, a
                  line holding a message ahead of ``E`` going down by
                  ``CONTROL`` and by a stopped clock, and three jumps of the
                  sequence number that carry ``LOST`` past 2^32
held_reset        line 1A holding a message ahead of ``E`` when its receive
                  domain is reset
book_race         book reads written into bursts of updates of their own series,
                  and reads of a fresh series written from 1.5 us before to 2 us
                  after a gap
first_touch       a core reset, then 90 full frames on all four lines in which
                  every message is the first update of its series since the
                  reset, so the cache fills and every later miss evicts a dirty
                  victim, with counters read at four boundaries and spilled
                  books read back
book_flags        crossed and locked books reached, kept and left at level 0 by
                  inserts, changes, deletes and clears on either side, on a
                  fresh and a stale series, snapshots completing crossed and
                  locked, and prices that differ as signed numbers
age_spill         the age of a series refilled from the victim buffer 200 us
                  after its last delta and from the SRAM 250 us after that,
                  ``BOOK_CLOCK`` and ``updated`` of refilled, spilled and
                  never-written series, four core resets with ``UPDATE_CLOCK``
                  read in the first access after each, and the first changes
                  after them
age_wrap          the time base started 16,384 ticks below its wrap, with
                  deltas, ages and ``UPDATE_CLOCK`` reads on either side of the
                  wrap and across it
age_saturate      the time base skipped by 65,536 units between two deltas of a
                  series, which must carry the saturated age, with
                  ``UPDATE_CLOCK`` and ``BOOK_CLOCK`` read on either side
book_reset        a book read held on the SRAM refill of its series until a core
                  reset drops it, the buffer read while it waits and after the
                  reset, with ``BOOK_CLOCK``, and a new read after the reset
writeback_reset   write-backs held by an SRAM reset, released and met by a core
                  reset 1 us later, then every series changed at a worse price
board_reset       a second board reset in mid-traffic, with ``UPDATE_CLOCK``,
                  ``BOOK_CLOCK`` and the first deltas after it
lock_loss         PLL A out of lock for 6 us in mid-traffic, with host and
                  partition reads during the loss and the reads and first
                  deltas of board_reset after it
lock_loss_a_stop  PLL A out of lock for 6 us in mid-traffic on all four lines,
                  its outputs stopped for 4 us and PLL B's for 4.4 us, with
                  the reads and deltas of lock_loss and an SRAM write-back
                  and refill on each partition after the loss
lock_loss_a_drift the same with PLL A's outputs 4 % fast and PLL B's 3 % slow,
                  each after a phase jump, PLL A's up to the end of the loss
lock_loss_a_halt  the same with the outputs of both PLLs stopped from the
                  moment PLL A's lock falls to the end of the loss, while
                  consumer frames, SRAM refills and write-backs are in flight
lock_loss_b_stop  PLL B out of lock for 6 us in mid-traffic on all four lines,
                  ``clk_core`` stopped from 1 us into the loss to its end,
                  with the reads, deltas and SRAM traffic of lock_loss_a_stop
lock_loss_b_drift the same with ``clk_core`` 5 % fast after a phase jump for
                  4 us
update_wrap       ``U`` started 700 units below its wrap and moved through
                  three wraps by jumps, series touched after one, two and three
                  wraps from the level cache, the victim buffer, an SRAM read
                  in flight and the SRAM, small ages across each wrap, book
                  reads across it and the sweep registers before every jump
================= ================================================================

cache_thrash runs for about 0.8 ms, because more than 1,024 misses at the
Specification's miss rate cannot be shorter. victim_full carries about
270 us of traffic, because its warm-up sends one message per frame, and
victim_port 0.54 ms of full-rate frames, 1,012 misses per partition.
book_race spreads its traffic over about 0.45 ms, because each racing read
is read back before the next write. first_touch carries 1.1 ms of
full-rate frames, 4,140 misses per partition, and takes 45 s to 55 s under
Verilator. update_wrap runs for 3.55 ms, most of it the sweeps that follow
its jumps, and takes about two minutes. The others carry 40 us to 200 us.
Host reads take most of each run.

Both dirty-miss cases first write every series of the run and then four
more series per set, so that each series of the run has been written back
to the SRAM and each of its sets holds four dirty ways. The runs use 33 sets
and take them in turn, so consecutive misses fall in different sets. In
dirty_run the miss latency of the run cannot be measured at the pins,
because the consumer port is busy at the peak rate, so it is checked by the
service measure above. The single misses that follow give the idle tail on
partition 0. ``VB_HIGH_WATER`` and ``STALL_CYCLES`` are read after the run
and recorded without a limit, because the Specification bounds the miss
latency of the run and not the directory's stall cycles. dirty_overrun
checks the stall at the read after its run (``VB_HIGH_WATER`` at least 32
and ``STALL_CYCLES`` at least 1). Both cases check that ``DIRTY_EVICTIONS``
counts at least the dirty victims of the warm-up and the run and
``REFILL_SRAM`` at least the misses of the run, that no delta is missing,
repeated or out of order, and that the books read back at the end match the
model.

At line rate the SRAM drains the buffer faster than dirty misses fill it, so
victim_full fills it by holding the SRAM domain in reset (``RESET_CONTROL``
bit 5) instead. Partition 0 first writes four series in each of 44 sets, one
message per frame, so that misses come 784 ns apart and the directory never
stalls. Every way then holds a dirty record, and the first series written
in each set is the least recent. The reset write follows about 20 us later,
and 4 us after it one frame carries a new series in each of the 44 sets.
None of these series has been written back, so each refill is an empty
record that needs no SRAM read, while each dirty victim still takes a
buffer entry. No write-back starts while the SRAM domain is in reset, so
32 misses fill the buffer's 32 records, the 33rd waits in the miss request
and the 34th stalls at the head of the directory. The 10 messages behind it
wait in the line FIFO, within the 24 that the Specification gives it.

Just before the reset write ``VB_HIGH_WATER`` and ``STALL_CYCLES`` must read
0. Eight microseconds after the last message of the run, with the SRAM still
in reset, ``VB_HIGH_WATER`` must read exactly 32 and ``STALL_CYCLES`` at
least the stall that has run by then. That bound counts 87 cycles per
microsecond from 2 us after the release of the 34th message, which leaves
room for the pipeline ahead of the directory and for the clock offset, and
comes to 744 cycles. The reset is released 5 us later. Every write-back then
completes, the stalled messages are handled, and about 20 us later every
evicted series is changed on both sides. Each of these 44 misses refills
from the SRAM, and its change delta is sent only if the level that the
warm-up wrote came back. Partition 1 keeps updating its cached series across
the reset, which needs no SRAM. The final reads must show at least 88 dirty
evictions, 44 SRAM refills, 220 empty refills and a high water of 32, and
the sums of the Specification must hold.

The figures below come from ``scripts/run_top.sh ci`` at commit 1541818.
Times are those of the read commands.

======================================= ========= ===== ================
Read                                    Time (ns) Value Limit
======================================= ========= ===== ================
``VB_HIGH_WATER`` before the reset      208,915   0     at most 0
``STALL_CYCLES`` before the reset       208,915   0     at most 0
``VB_HIGH_WATER`` with the SRAM held    232,579   32    exactly 32
``STALL_CYCLES`` with the SRAM held     232,579   971   at least 744
``STALL_CYCLES`` at the end             317,917   1,428 none
``DIRTY_EVICTIONS`` at the end          317,917   88    at least 88
``WRITEBACKS`` at the end               317,917   88    ``DIRTY_EVICTIONS``
``REFILL_SRAM`` at the end              317,917   44    at least 44
``REFILL_EMPTY`` at the end             317,917   220   at least 220
``REISSUED`` at the end                 317,917   0     none
======================================= ========= ===== ================

The arbiter forwarded 35 messages of the run, then none until 0.8 us after
the release write, and every delta and book matched the model. The limits
were seen to fail on bad input. Checked against the same observed file, a
limit of 33 gives one mismatch. The same stimulus without the two
``RESET_CONTROL`` writes leaves ``VB_HIGH_WATER`` at 3 and ``STALL_CYCLES``
at 0 at the read during the run, and the checker reports three mismatches.

victim_port is the worst pattern for the victim buffer's read port inside
the Specification's load, worked through in the Derivations document. Each
partition touches five series of one set in turn at every other message,
so each miss evicts the series that the next miss refills, and the messages
between them hit eight series of other sets. The generator follows a
four-way LRU directory of its own and refuses the case unless every miss
and hit falls where planned. The counters of ``SEGMENT_READS`` in
``scripts/gen_cases.py`` are read before the burst, after every eleventh
frame and once the burst has settled. The case checks that every
FIFO_OVERFLOW and LOST read is zero and ``VB_HIGH_WATER`` at most 2, and
that between the settled reads the burst misses exactly one message in two,
every miss evicts a dirty victim, at least 90 % of the refills come from
the buffer and STALL_CYCLES does not grow. Every message must be forwarded
within 512 ns of its release.

reset_access holds the core in reset through ``RESET_CONTROL`` bit 4 while
the three high offsets of both partitions are read and partition 1's
offset 0x200 is written. Each must answer status 1 with zero data, as the
read of ``HOLD_CYCLES`` in the same stretch does, and offsets 0x200 and
0xFFF read zero with status 0 once the core is out of reset. Line 1B is then
held in reset while its ``DST_PORT`` becomes 30211 and its ``DST_IP``
10.0.1.42, with line 1A carrying every message. After the release, four
frames to the new address and port count in ``FRAMES_OK`` of the line, and a
frame to the new address and the old port, and every later frame sent to the
old port, count in ``FRAMES_FILTERED``. Last, both partitions receive a
40-message frame and the transmit domain is held in reset 6 us into it,
which cuts a consumer frame. Every header register of partition 0, and
``PORTS`` of partition 1, is written during the reset. The resent frame and
every later frame must carry the new values, and the frames before the
reset the old ones.

arbiter_meet opens three holes on partition 0 with line B silent for the
message after the hole or 6 us late. A write of 60 cycles 1.2 us after the
hole opens confirms the gap when it lands, so its status delta is timed
from the write. A write of 250 cycles 0.3 us after the hole confirms it by
the timer 2.86 us after the hole, and a write of 900 cycles 0.6 us after
the hole lets the late copy fill it, with no gap. Had the running timer kept
the old limit, the first two status deltas would come about 2.5 us and
1.1 us later than the model's time and the third hole would be confirmed at
4 us. Partition 1 then opens a hole on the leading line, which goes down
before the hold time ends, first through ``CONTROL`` and then because its
receive clock stops. Each time, ``DISCARDED`` must count the held message,
no gap may be confirmed, and the late line's copies are forwarded. The
arrival stamp of such a message is the late line's, 6 us after the first
copy, so the case accepts copies released up to 6.5 us after the first.
Three jumps of about 2^31 - 2^16 on both lines of partition 0 are each
confirmed at once, and ``LOST`` must read their sum and the two single
losses modulo 2^32.

held_reset is the same hole on line 1A, which is reset through
``RESET_CONTROL`` bit 2 while it holds the message. The line FIFO is cleared
without a count, so ``DISCARDED`` must stay zero. The arbiter counts a
discard only while the line FIFO still holds the head, because its
registered copy of the head outlives the FIFO's clear by one cycle.

book_race writes ``BOOK_SERIES`` of each partition four times into a frame
of 24 updates of that series, at messages 6 to 16, and four times from
1.5 us before to 2 us after a gap, with the series fresh before the gap. The
gap is confirmed by heartbeats on both lines after a message lost on both,
so no operation comes between the gap and a read that follows it. Every read
is followed at once by a read of ``SCRATCH``, and is judged by the racing
read rules above, with the whole record read back for the update races and
``BOOK_STATUS`` and the spare field for the gap races.

Flags and age
~~~~~~~~~~~~~

The reference model checks the crossed and locked flags and the age rule on
every delta of every case. The cases below aim at the states and times that
random traffic rarely reaches.

book_flags runs one script of orders on two series of each partition, one
opened by a snapshot and one never opened, so stale. The generator refuses
the case unless the model's deltas show each transition of the table. A
change only replaces a quantity and never moves level 0, so it keeps the
state. A delete of level 0 brings up a worse price, so it can leave either
state, or turn a crossed book locked, but never reach the crossed state. Two
snapshots then complete with a crossed and a locked book, and a third series
takes a bid of 0x80000001 against an ask of 0x7FFFFFFF, crossed as unsigned
numbers and not as signed ones, and locks at 0xFFFFFFFF.

===================== ============================= =============================
Order                 Bid side                      Ask side
===================== ============================= =============================
insert at level 0     reaches crossed and locked    reaches crossed and locked,
                                                    turns locked to crossed
insert below level 0  keeps crossed and locked
change                keeps crossed and locked      keeps locked
delete of level 0     leaves crossed and locked,    leaves crossed and locked,
                      turns crossed to locked       turns crossed to locked
clear                 leaves crossed and locked
===================== ============================= =============================

age_spill fills one set of each partition with series X and three others.
After 200 us a new series of the set evicts X dirty and the next message
touches X, so its refill is copied from the victim buffer and its delta
must count the 200 us (6 units). Four more new series of the set then push
X out and write it back, and 250 us later X refills from the SRAM. Book
reads of X, of a series evicted at the first touch and of a never-written
series follow, each with ``BOOK_CLOCK``. ``REFILL_VICTIM`` must then read at
least 1, ``REFILL_SRAM`` at least 2 and ``DIRTY_EVICTIONS`` at least 5 on
each partition. Four core resets are released 16,384 ns apart, a quarter of
the 65.5 us period of time base bit 12, so that two releases find the bit
set and two find it clear. Each release is placed about 1,000 ticks past a
multiple of 4,096 as the testbench's time base counts, and the bridge reads
``UPDATE_CLOCK`` of both partitions at once after it. No change of bit 12
then falls between the release and the reads, so each must return exactly
1. After the last reset the
first change of X and of another series, both written to the SRAM before,
must carry 65,535.

age_wrap loads the time base with 2^32 - 16,384 as it leaves the board
reset. Bit 12 of that value is clear, so the load itself is no change of
bit 12. The time base wraps about 131 us into the run, while one series of
each partition takes an update every few tens of microseconds, another
takes one before and one after the wrap, and a third takes twelve changes
0.4 us apart across it. ``UPDATE_CLOCK`` is read seven times around the
wrap, which must count once.

age_saturate cannot wait 65,535 units (2.15 s) for a saturated age, which
would take the simulator about 15 hours. The testbench instead skips the
time base by 65,536 units while lines, ports and bridge are idle. It adds
4,096 ticks every 4 ``clk_tx`` cycles, which holds each level of bit 12 for
2.8 core cycles, enough for the two-stage synchronizer of the
Specification to pass every change, so ``U`` advances by 65,536 in 2.1 ms.
Before the skip each partition updates three series and reads
``UPDATE_CLOCK`` and one book. After it the first delta of two series must
carry 65,535 and a second change of one of them a small age.
``UPDATE_CLOCK`` must read about 65,600 and ``BOOK_CLOCK`` less ``updated``
of the quiet series must exceed 65,535, since the register has no 16-bit
limit. The wrap of ``U`` would need 2^30 such steps, so update_wrap reaches
it by jumps instead (Wraps of the update clock).

Every top-level case fails on the first release's RTL, which sends the flags
and the age as zero and answers ``VERSION`` with 0x00010000. In
``make test-top`` at commit 155cdc6, before the RTL of the flags and age was
merged, every simulation passed and the checker failed all 25 cases. Rerun
with every mismatch printed, the checker found none but those of the flags,
the ages, ``VERSION``, ``UPDATE_CLOCK``, ``BOOK_CLOCK`` and ``updated``, and
the buffer-full limits of dirty_overrun, so the rest of every case still
matched the model.

============= ======== ======== ======= ====== ==== ============== ===========
Case          Run (us) Wall (s) Crossed Locked Age  ``U`` reads    ``updated``
============= ======== ======== ======= ====== ==== ============== ===========
book_flags    398      12       42      44     8    0              4
age_spill     1,169    29       0       0      26   16             16
age_wrap      611      14       10      0      24   16             8
age_saturate  2,604    73       0       0      10   8              12
============= ======== ======== ======= ====== ==== ============== ===========

The columns count the mismatches of each kind, the ``VERSION`` read adds one
to each case, and ``U`` reads are those of ``UPDATE_CLOCK`` and
``BOOK_CLOCK``. Wall times are those of the same run with six cases side by
side.

With that RTL merged, ``scripts/run_top.sh ci`` at commit d47c3b0 passed 24
of the 25 cases. dirty_overrun failed only its buffer-full limits
(``VB_HIGH_WATER`` and ``STALL_CYCLES``), as ``tests/known_misses.txt``
lists, and had no mismatch of a flag or an age. The four cases of this
section gave the figures below, again with six cases side by side. Reads
checked are those of ``UPDATE_CLOCK`` and ``BOOK_CLOCK`` and each
``updated`` of ``BOOK_SPARE_HI``, as the checker counts them.

============= ======== ======== ====== ============= ======
Case          Run (us) Wall (s) Deltas Reads checked Result
============= ======== ======== ====== ============= ======
book_flags    398      12       156    4             passed
age_spill     1,169    32       38     26            passed
age_wrap      611      18       50     22            passed
age_saturate  2,604    72       16     16            passed
============= ======== ======== ====== ============= ======

Wraps of the update clock
~~~~~~~~~~~~~~~~~~~~~~~~~

update_wrap starts ``U`` 700 units below its wrap, with the sweep cursor at
1,023 and ``U[29:27]`` at 7, and moves it on by 21 jumps of the
``update_clock`` option: 1,000 units across each of three wraps, and nine
of about 119.3 million units for each of the two whole turns between them.
The generator plans the jumps against the time base's own advance, so that
every touch below lands where it is meant to, moves a jump by a few units
where the cursor would otherwise step between two jumps, and refuses the
case unless it crosses three wraps and no frame starts in the 6 us before
a jump. The jumps are 147 us apart, room for 1,023 sweep operations of ten
core cycles and the reads. Before every jump both partitions read
``UPDATE_CLOCK``, ``AGE_SWEEP`` and ``SWEEPS``, and partition 0 reads spill
``STATUS``, which show that the sweep of the jump before has caught up and
the era pass has ended.

Each partition runs the same plan on its own series. The SRAM domain is
held in reset from before the first wrap to just after the second, so that
records stay in the victim buffer and one SRAM read waits for a whole turn.
Every series below built its last delta before the first wrap unless the
table says otherwise, so its value would give a small age, its distance
modulo 2^30 - 1, if nothing had cleared it.

============ ============================== ===================================
Series       Record when touched            Touched
============ ============================== ===================================
K1, K2, K3   level cache                    one, two and three wraps later,
                                            after the sweep has cleared them
V1           victim buffer                  after the first wrap, at an age of
                                            about 1,000
V2           victim buffer                  after the first long jump, cleared
                                            for its age
V3           victim buffer, a whole turn    after the second wrap, where its
                                            note 0 would be current again
T            SRAM, its read waiting from    its refill lands after the second
             the first wrap to the release  wrap, where the read list's note 0
                                            would be current again
R3, R4       SRAM                           after the second wrap and at the end
                                            of the second turn, where the map's
                                            note 0 would be current again
N1, N2       SRAM, written after the        after the first jump of the second
             second wrap                    turn, note current and value old,
                                            and right after its second advance
                                            of ``R``, note expired, while the
                                            pass runs
P1 to P3,    changed just before and just   soon after, with their small ages,
Q1 to Q3     after each wrap                and each P read across its wrap
============ ============================== ===================================

The generator checks that each of K1 to K3, V3, T, R3 and R4 is touched
within 65,435 units of its old value modulo the wrap, and that the records
outside the cache meet an ``R`` in which their note would be current had it
not expired. The case asks, in each partition, for ``REFILL_CLEARED`` of at
least 7 (V2, V3, T, R3, R4, N1 and N2), ``REFILL_EXPIRED`` of at least 3
(R3, R4 and N2) and ``SWEEP_CLEARED`` of at least 8, the values of the sets
that never hold more than four series, counted by the generator from the
ways that each jump's sweep visits. T is left out of ``REFILL_EXPIRED``,
because its note was current when the valid map was read and expired while
the read waited, and the specification does not say whether that refill
counts. The final ``SWEEPS`` must be 16,385 and ``AGE_SWEEP`` show cursor
0 and ``R`` 2, 17 advances of ``U[29:27]`` from the start.

The figures below come from ``scripts/run_top.sh ci`` with ``TOP_CASES``
set to update_wrap at commit 04b7d6f, the case alone. Reads checked are
those of the update clock rules as the checker counts them.

============= ======== ======== ====== ============= ======
Case          Run (us) Wall (s) Deltas Reads checked Result
============= ======== ======== ====== ============= ======
update_wrap   3,555    117      134    192           passed
============= ======== ======== ====== ============= ======

The final reads gave ``SWEEPS`` 16,385, ``AGE_SWEEP`` 0x20000,
``REFILL_CLEARED`` 7 and ``REFILL_EXPIRED`` 3 on both partitions, and
``SWEEP_CLEARED`` 44 and 45. The case failed on two copies of the RTL of
that commit. With a sweep that never clears a value, K1 to K3 of both
partitions carried ages 299, 449 and 1,451. With an era pass that expires
no note of the valid map, R3 and R4 carried 1,305 and 450, and
``REFILL_CLEARED`` read 5 and ``REFILL_EXPIRED`` 1.

Resets across reads, write-backs and the time base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset drops a book read in flight, but a read of a cached series
copies within a few hundred nanoseconds, less than one host command takes.
book_reset therefore makes the read wait. Each partition writes a series X
and four more of its set, so that X is evicted dirty and written to the
SRAM, and reads a snapshot series into the buffer with ``BOOK_CLOCK``. The
time base is first skipped by 100 units while everything is idle, so that
this copy's ``BOOK_CLOCK`` (103 and 104) cannot match ``U`` after the
reset. The SRAM domain is then held in reset and X is read. Its refill
needs the SRAM, so ``BOOK_STATUS`` must read 1 three microseconds later,
with the buffer still holding the first copy. A core reset follows with
the SRAM still held, and both are released together. After the release
``BOOK_STATUS`` and ``BOOK_SERIES`` must read zero, and the spare, word and
``BOOK_CLOCK`` registers the first copy, ``BOOK_CLOCK`` with the value read
before. New reads of both series must then be empty and stale with
``updated`` zero and a ``BOOK_CLOCK`` of the new period.

writeback_reset first writes four series in each of 24 sets per partition,
so that every way is dirty and the first series of each set is the least
recent. With the SRAM domain held in reset, a fifth series in each set
evicts it, and ``VB_HIGH_WATER`` must read exactly 24. The SRAM release then
starts the write-backs, about 16 SRAM cycles each, and a core reset
written 1 us later cuts them. The testbench counts the writes at each
SRAM's pins while ``dut.core_rst`` is asserted, and the case asks for at
least one. Every series is then changed on the side that it had at a worse
price, so a record that survived the reset would put the new level at 1,
and each delta must be an insert at level 0 with age 65,535.

board_reset and lock_loss update three series of each partition until
0.5 us before a second board reset of 2 us or a 6 us loss of PLL A lock,
after ``UPDATE_CLOCK`` reads and a book read with ``BOOK_CLOCK`` of the
fourth. In lock_loss one more update per partition arrives during the loss,
and the host reads ``UPDATE_CLOCK``, ``STATUS`` and ``SCRATCH``, which must
give status 1, both PLLs unlocked with the core, SRAM and transmit domains
in reset, and the value written before. Once the engine is up, the host
reads ``UPDATE_CLOCK``, ``STATUS``, ``SCRATCH`` and ``RESET_CONTROL``.
Every series then takes a snapshot and updates, from 18 us after the
release, when the reset window has ended and every delta is compared
exactly, and ``UPDATE_CLOCK`` and the book read with ``BOOK_CLOCK`` are
repeated. The time base check above found
the time base at -8 to 2 ticks at the end of the board reset and at -84 to
-74 ticks at the end of the loss, where PLL A locks again 640 ns later.

The figures below come from ``scripts/run_top.sh ci`` at commit 6706e71,
which passed 40 entries with dirty_overrun its known miss in 4 min 17 s.
Wall times are those of that run, with six cases side by side and
``make test-units`` beside it. Reads checked are those of the update clock
rules.

=============== ======== ======== ====== ============= ======
Case            Run (us) Wall (s) Deltas Reads checked Result
=============== ======== ======== ====== ============= ======
book_reset      749      24       34     22            passed
writeback_reset 477      16       388    6             passed
board_reset     523      18       436    18            passed
lock_loss       527      18       438    18            passed
=============== ======== ======== ====== ============= ======

The four run at 28 to 31 us of simulated time per second, the rate of the
other cases, so each takes about 3.5 s of wall time per 100 us.

Each was seen failing on bad input. ``model/check_faults.py`` plants in
book_reset a ``BOOK_CLOCK`` and a spare register changed by the core reset
and a held read shown done, and in board_reset and lock_loss stamps that
run on through the restart, which fail the time base check.
writeback_reset fails when it asks for 5 writes, one more than each SRAM
saw.

Losses of lock
~~~~~~~~~~~~~~

The five cases below share the plan of lock_loss. Each partition snapshots
four series and updates them on both lines across the start of a 6 us
loss, until 2 us before its end, the earliest release. During the loss the
host reads ``UPDATE_CLOCK`` of partition 0 and ``HOLD_CYCLES`` of
partition 1, which must give status 1, and ``STATUS`` and ``SCRATCH``. Once
the reset window has ended the reads, snapshots, updates and book read of
board_reset follow. Each partition then writes a series X and four more
series of its set 2.5 us apart, so that X is evicted dirty and written
back, and changes X 45 us after its first write, which refills it from the
SRAM. The last reads must show at least one write-back and one SRAM refill
on each partition, and the book of X must read back as the model gives it,
so each SRAM domain is shown working after its clock has come back.

================= ==== ============================= =============================
Case              PLL  PLL A outputs                 PLL B outputs
================= ==== ============================= =============================
lock_loss         A    running                       running
lock_loss_a_stop  A    stopped from 1.0 to 5.0 us    stopped from 0.8 to 5.2 us
lock_loss_a_drift A    4 % fast after 120 degrees,   3 % slow after 200 degrees,
                       0.7 to 6.0 us                 0.5 to 5.5 us
lock_loss_a_halt  A    stopped from 0 to 6.0 us      stopped from 0 to 6.0 us
lock_loss_b_stop  B    locked                        stopped from 1.0 to 6.0 us
lock_loss_b_drift B    locked                        5 % fast after 90 degrees,
                                                     1.0 to 5.0 us
================= ==== ============================= =============================

Times are counted from the start of the loss, and a phase jump is in
degrees of the PLL's ``CLKOP``. The ``STATUS`` read during a loss of PLL A
must show both locks clear with the core, SRAM and transmit domains in
reset (0x1C0), and during a loss of PLL B PLL A locked, PLL B clear and the
core alone in reset (0x041). After a loss of PLL A the time base must start
again from zero at the release, and after a loss of PLL B one offset must
fit the departures on both sides. After either, ``U`` must start again
from 1, each port must send a status delta with reason core reset and
number its deltas from 0 again, and every series must stay stale until its
snapshot. The testbench's checks of a loss run throughout.

lock_loss_a_halt stops the outputs of both PLLs in the same instant as PLL
A's lock falls, at 150 us. Each partition first writes five series in each
of 24 sets, so that the first series of each set is written back, and the
reads before the loss come at 67 us, after these writes. The updates end
4 us before the loss, and from 2.5 us before it one frame per partition
changes the 24 first series, each of which refills from the SRAM and evicts
a dirty way. Refills, write-backs and consumer frames are then in flight
as the clocks stop, and every message of that frame is released inside the
reset window. The generator refuses the case if a
delta of a message forwarded in the last 3 us before the loss must be
sent, because a miss that waits for a busy port can have its frame cut by
the loss.

The figures below come from ``scripts/run_top.sh ci`` at commit 77dc596,
with four cases side by side, which passed 32 of 34 CI cases and every
self-test in 5 min 49 s, dirty_overrun and lock_loss_a_halt being known
misses. The lock_loss_a_halt row is of the same command at commit
01f2ed2.

================= ======== ======== ====== ====== =====================
Case              Run (us) Wall (s) Frames Deltas Result
================= ======== ======== ====== ====== =====================
lock_loss         527      18       220    438    passed
lock_loss_a_stop  563      22       227    455    passed
lock_loss_a_drift 563      20       226    439    passed
lock_loss_a_halt  602      22       251    705    failed, then passed
lock_loss_b_stop  562      19       225    462    passed
lock_loss_b_drift 562      21       231    444    passed
================= ======== ======== ====== ====== =====================

lock_loss_a_halt failed at 01f2ed2. The testbench reported the time base
not at zero, TX_CTL high and both SRAMs selected with ``dq`` driven during
the loss. The time base was reset synchronously on ``clk_tx``, so with the
clock stopped it kept its last value until the clock returned. It now takes
its reset asynchronously. TX_CTL comes from the transmit MAC's register
``out_en`` through an ``ODDRX1F`` whose reset is tied low, and the SRAM
controller takes its reset through a register with the pad registers not
reset, so that an access that has left the pads finishes. With a clock
stopped, these registers take the reset only when it starts again. A PHY
and an SRAM sample only at their clock edges, so the interface now gives
the reset three edges of the port's transmit clock to reach TX_CTL, and
four ``sramP_clk`` edges to reach ``ce_n`` and six to reach ``dq``, counted
from the first edge after a stopped clock starts again. The testbench
judges each port at its own edges in the same way. A run of the case with
the SRAM pins printed showed the last four accesses before the loss at the
first four SRAM edges after the clock returned, on SRAM 0 writes whose data
was driven at the fifth and sixth edges. The case passes at the commit that
made these changes. With TX_CTL judged from the first edge it fails
(``TX_CTL high during a loss of PLL A lock``), and with ``dq`` judged from
the fifth edge (``SRAM 0 selected or dq driven``).

Each check of a loss in the testbench was seen failing on a bad input, run
with ``scripts/run_top.sh ci`` and ``TOP_CASES`` set to one case in a copy
of the checkout at 77dc596 with one change.

=============================================== ================= ==================================================
Change                                          Case              First reports
=============================================== ================= ==================================================
the behavioural PLL of commit 5a8df7b, whose    lock_loss_b_stop  clk_tx 1,024 periods 274 ps over nominal,
outputs do not carry the oscillator's offset                      clk_core stopped while its PLL is locked, core
and pause after a loss                                            still in reset after both PLLs locked again
a PLL that counts 1.0005 times the VCO cycles   lock_loss_a_drift clk_tx period 7996.0 ps against 7999.8 ps, and
per reference period                                              1,024 periods 4,094 ps short
``sram_rst`` and the time base reset not taken  lock_loss_a_drift SRAM, transmit or time base reset not held during
from PLL A's lock                                                 a loss of PLL A lock, time base not at zero
``tx_rst`` taken from PLL B's lock, and a core  lock_loss_b_stop  SRAM, transmit or time base reset during a loss
reset that a loss of PLL B holds until the                        of PLL B lock, core still in reset after both
next board reset                                                  PLLs locked again
=============================================== ================= ==================================================

The TX_CTL, SRAM and time base checks failed on the RTL itself in
lock_loss_a_halt before the changes above. The old PLL model gave ``clk_tx`` one period of 608 ns and ``clk_core`` one of
4.7 us after a 6 us loss of PLL A (``kob_clocks`` with the model of
5a8df7b under Icarus), because it measured the first reference period
after the loss across the loss itself. The Icarus run of
``tb/unit/clocks/run_sim.sh`` at 7102201 fails on a copy of the model that
ignores ``drift_percent`` (4 checks), one that keeps running when stopped
(3) and one that never notices a stopped reference (1).

Meetings left to unit testbenches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three meetings cannot be placed from the pins, so ``tb_arbiter`` covers
them.

- A heartbeat on one line and a message with the same number on the other
  in one cycle. Each line crosses from its own receive clock, with a phase
  drawn per run, through its FIFO and reassembly, so the bridge and feed
  pins cannot put two heads in one core cycle. The unit testbench offers
  both heads from the same cycle.
- A counter read in the cycle of an event. A read reaches the core through
  the host crossing, whose delay in core cycles depends on the clock phases.
  The unit testbench finds the edge at which ``FORWARDED`` counts a forward
  and repeats the same stimulus with the read at each edge from three before
  to three after it, and reads ``LOST`` in every cycle across a jump.
- A counter that counts by one passing 2^32 - 1, which would take 2^32
  events. The unit testbench loads ``FORWARDED``, ``DUPLICATES``, ``GAPS``
  and ``LOST`` near 2^32 - 1 by hierarchical assignment and counts past it.

The counters of the other units are not read in the cycle of an event and
are not carried past 2^32 - 1, and no test shows that the high-water
registers never wrap, which their limits of 32 and 256 make moot.
first_touch is the open of a trading day after a core reset, when every
update is the first of its series. Each partition first writes six series
in each of eight sets, so that two of each set are written back to the SRAM
and four are cached. A core reset (``RESET_CONTROL`` bit 4) follows 20 us
later and is released 6 us after that. About 46 us after the release the run
sends 90 full frames on all four lines, 4,140 messages per partition, each a
new level on a series not updated since the reset. Each round of 256
messages takes a new tag in every set, in one fixed set order, so a set
comes back only every 256 misses and never has two misses pending. The
first 1,024 misses take empty ways and every later one evicts a dirty
victim. Every refill must be an empty record, the 48 series written before
the reset included, because the reset clears the valid map. Their earlier
messages carry a better price on the same side, so a record that survived
the reset would put the run's level at 1 and its delta would not match. Six
single messages per partition on idle ports follow, 4 us apart, and give
the idle tail of the service measure. The generator follows a four-way LRU
directory of its own and refuses the case unless every message misses as
planned.

The counters of ``SEGMENT_READS`` are read 8 us after the release, at the
start of the 25th and 58th frames, and once the run has settled. Every
FIFO_OVERFLOW and LOST read must be zero, ``REFILL_SRAM`` and
``REFILL_VICTIM`` must read zero at every boundary, and the decoder,
directory and spill counters zero before the run. Ratios between boundaries
are not checked, because the reads of one boundary span about 14 us while
the misses go on. Once the run has settled the counters follow exactly from
the directory rules and the cleared valid map, with 4,146 first touches per
partition (the run and the singles). Four books per partition are then
read: the first series of the run, which was also in the SRAM before the
reset, the last, one that was cached when the core was reset and one from
the middle of the run. Three of them have been evicted, so their reads
refill from the SRAM and evict dirty victims, and the directory and spill
counters are read again. Every message of the run must be forwarded within
512 ns of its release, as in victim_port, and every delta of the run must
meet the miss latency of 1.85 us by the service measure. ``STALL_CYCLES``
and ``VB_HIGH_WATER`` are recorded without a limit, because the
Specification does not bound them for this pattern.

=================================== ======= ====================
Counter, each partition             Settled After the book reads
=================================== ======= ====================
``MISSES``, ``PARKED``              4,146   4,149
``HITS``                            0       1
``BOOK_READS``                      0       4
``DIRTY_EVICTIONS``, ``WRITEBACKS`` 3,122   3,125
``CLEAN_EVICTIONS``                 0       0
``REFILL_EMPTY``                    4,146   4,146
``REFILL_SRAM``                     0       3
``REFILL_VICTIM``                   0       0
=================================== ======= ====================

The case failed on the release RTL, where it was listed in
``tests/known_misses.txt``, and it passes since local refills took a stage
of their own (commit 2820db1, and again at d47c3b0). The figures below come
from ``make test-top`` at commit c50a3df, on the release RTL. Every delta,
book and exact counter matched the model, and every FIFO_OVERFLOW and LOST
read zero. The 1,024 misses that fill empty ways are taken every 24.0 core
cycles against 23.4 per message of full frames, so the forward lag grows by
6.75 ns per message. The misses with a dirty victim that follow are taken
every 22.7 cycles, and the lag is back under 512 ns after message 1,747. At
the worst about 26 messages wait in each line FIFO, which holds 132, so no
line overflows. The model's range for ``OPERATIONS`` in the reads at the
25th frame fails as well (1,079 read on partition 0, 1,084 to 1,108
expected), because the operations lag the messages by more than the 5 us
that the model allows.

============================== ================= ================= ========
Figure                         Partition 0       Partition 1       Limit
============================== ================= ================= ========
worst forward lag              6,844 ns at       6,804 ns at       512 ns
                               message 1,010     message 1,010
messages over the lag limit    1,621, from 86    1,616, from 88    none
                               to 1,747          to 1,747
deltas over the service limit  532, messages 45  500, messages 45  none
                               to 1,793          to 1,793
worst service latency          8,699 ns          8,459 ns          1,850 ns
``STALL_CYCLES`` by segment    18,705, 5,124, 0  18,654, 5,103, 0  none
``VB_HIGH_WATER``              3                 3                 none
FIFO_OVERFLOW and LOST         0                 0                 0
============================== ================= ================= ========

Messages are numbered from 0 at the first message of the run. The service
latency includes the idle tail of 704 ns, and the stall cycles are those of
the fill and the two dirty segments. The exact counter limits and the
forward lag limit were seen to fail on bad input in
``model/check_faults.py``.

Running
-------

The cases are written, one run is checked and the checker's own test is run
as follows.

.. code-block:: sh

   python3 scripts/gen_cases.py
   python3 scripts/gen_cases.py --only gap
   python3 scripts/check_case.py tests/cases/gap observed.txt
   python3 model/check_faults.py

The long case is written to ``build/model/long`` together with the model's
result, which the checker can load instead of running the model again.

.. code-block:: sh

   python3 scripts/gen_cases.py --long --duration-us 27000
   python3 scripts/check_case.py build/model/long observed.txt \
       --expected build/model/long/expected.json

The long case sends full 46-message frames on all four lines for the chosen
time, every message changing a book, with line 0A 100 ppm fast. After a
1 ms warm-up the rest is split into 25 units: bursts of 1, 2, 3, 4 and 5
units, each followed by a warm stretch of 2 units. A warm stretch draws each
message from 1,250 series in 230 sets, about one miss in three once warm.
In a burst every other message misses with a dirty victim and the messages
between hit series that are cached. The misses come in blocks of 46 that
alternate between five series of one set touched in turn, which refill the
victim of the miss before from the victim buffer, and eight series in each
of 24 sets touched in rotation, which refill series written back long
before from the SRAM. The warm-up writes every burst series once, between
warm messages. The counters of ``SEGMENT_READS`` are read at the start of
every segment and after the last, and the case checks that every
FIFO_OVERFLOW and LOST read is zero, that each burst misses 0.45 to 0.55 of
its messages with at least 0.95 dirty evictions per miss and at least 0.2
refills per miss from each of the SRAM and the buffer, that each warm
stretch misses within 0.05 of the ratio its plan predicts, and that every
message after the warm-up is forwarded within 512 ns of its release. 27 ms
gives 202,770 deltas, which the model handles in about 45 s.

``scripts/segment_summary.py CASE OBSERVED`` prints, for a case that lists
segments, when the reads of each boundary ran and, per segment and
partition, the growth of each counter read and the miss ratio, with
``VB_HIGH_WATER`` and ``QUEUE_HIGH_WATER`` as read at the segment's end.
Both are high waters since the last core reset, so they cover the segment
and everything before it. The script fails when a read is missing or when
the reads of one boundary may run past the next, and ``scripts/run_top.sh``
then fails the case.

``model/check_faults.py`` writes, for sixteen of the cases, the observed file
of an ideal design (``kobmodel.emulate``), which must pass, and then copies
with one planted fault each: a wrong price, stale flag, crossed or locked
flag, epoch, arrival or departure time, an age of 0 on the first delta after
a core reset, an age three units high, an age of 65,535 after a refill from
the victim buffer, a saturated age wrapped to 16 bits, ``UPDATE_CLOCK``
counting the release of a core reset, ``BOOK_CLOCK`` three units high, a
``BOOK_CLOCK`` or spare register changed by a core reset, a held book read
shown done, a time base that runs on through a second board reset or a loss
of PLL A lock, and after a loss of PLL B lock a time base that starts again,
``U`` that runs on, a missing status delta and PLL B shown locked in
``STATUS``, a delta left out, swapped, added or repeated, a
broken FCS, IP checksum or MAC address, a skipped delta sequence number, a
missing or late status delta, late frames, a wrong counter, status, book
word or sum, a missing read, a coverage counter at zero, dirty-run deltas
accepted 0.7 us late, a fresh book after a core reset, a changed resend,
and in first_touch an SRAM refill or a clean victim in the settled reads, a
line FIFO overflow during the run and the run forwarded 520 ns late, and in
update_wrap an age taken modulo the wrap for a cached series and for a
record held in the victim buffer, ``UPDATE_CLOCK`` stopped at 2^30 - 1, a
``SWEEPS`` read one short before a jump, ``R`` one ahead in ``AGE_SWEEP``,
no expired SRAM refill and a small age across the wrap given as 65,535.
Each must fail.
