import bisect
import json
import os
import statistics

from . import book as bk
from . import engine as en
from . import formats as fm
from . import registers as rg

MOD = 1 << 32
FIELDS = ('series', 'seq', 'op', 'side', 'level', 'price', 'qty', 'epoch', 'crossed', 'locked')
RESENT_FIELDS = FIELDS + ('age',)
UNIT = bk.AGE_UNIT_TICKS
# time base ticks allowed around a slot for the departure error and the synchronizer lag of U
SLOT_MARGIN_TICKS = 8
# the fitted offset of a stretch is known to within the departure tolerance and its spread
RESTART_SLACK_TICKS = 10
# spare field bits that the model predicts, all but updated
SPARE_PREDICTED = (1 << 34) - 1
# a jump lands at the first clk_core falling edge after its time, and a stamp is placed in pin time to
# within the fitted offset
JUMP_LAG_NS = 20.0
JUMP_MARGIN_NS = 100.0
# an era pass ends within about 1,100 core cycles of the advance of E
ERA_PASS_NS = 20000.0


class ParseError(Exception):
    pass


class Report:
    def __init__(self, name, limit=40):
        self.name = name
        self.limit = limit
        self.errors = []
        self.figures = {}

    def error(self, text):
        self.errors.append(text)

    def summary(self):
        figures = ', '.join('%s %s' % (k, v) for k, v in self.figures.items())
        state = 'PASS' if not self.errors else 'FAIL, %d mismatches' % len(self.errors)
        return 'check_case %s: %s (%s)' % (self.name, state, figures)


def signed(value):
    value %= MOD
    return value - MOD if value >= 1 << 31 else value


def read_observed(path):
    frames = {0: [], 1: []}
    host = []
    probes = {0: {'forward': [], 'accept': []}, 1: {'forward': [], 'accept': []}}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith('#'):
                continue
            parts = text.split()
            try:
                if parts[0] == 'frame' and len(parts) == 4:
                    partition = int(parts[1])
                    if partition not in (0, 1):
                        raise ValueError('partition %d' % partition)
                    frames[partition].append((float(parts[2]), bytes.fromhex(parts[3])))
                elif parts[0] == 'read' and len(parts) == 5:
                    status = None if parts[2] == 'none' else int(parts[2], 16)
                    data = None if parts[3] == '-' else int(parts[3], 16)
                    host.append({'kind': 'read', 'addr': int(parts[1], 16), 'status': status, 'data': data,
                                 'time': float(parts[4])})
                elif parts[0] == 'write' and len(parts) == 4:
                    status = None if parts[2] == 'none' else int(parts[2], 16)
                    host.append({'kind': 'write', 'addr': int(parts[1], 16), 'status': status,
                                 'time': float(parts[3])})
                elif parts[0] in ('forward', 'accept') and parts[1] not in ('0', '1'):
                    raise ValueError('partition %s' % parts[1])
                elif parts[0] == 'forward' and len(parts) == 5:
                    probes[int(parts[1])]['forward'].append(
                        {'seq': int(parts[2], 16), 'series': int(parts[3], 16), 'time': float(parts[4])})
                elif parts[0] == 'accept' and len(parts) == 6:
                    probes[int(parts[1])]['accept'].append(
                        {'series': int(parts[2], 16), 'seq': int(parts[3], 16), 'op': int(parts[4]),
                         'time': float(parts[5])})
                else:
                    raise ValueError('unknown record')
            except (ValueError, IndexError) as error:
                raise ParseError('%s line %d: %s: %s' % (path, number, error, text[:80]))
    for partition in frames:
        frames[partition].sort(key=lambda item: item[0])
    return frames, host, probes


class Clock:
    """The time base as a function of pin time, from the departures of both ports.

    Each stretch between board resets and time base skips has its own offset, known to within
    the departure tolerance. Values are kept unwrapped, so that differences of whole units come
    out right across the wrap of the 32-bit time base.

    Jumps of the update clock add their units to U at a pin time without moving the time base.
    Units are therefore counted as time base units plus the jumps made by then, with the jumps
    that may or may not have landed left out of a lower bound and kept in an upper one.
    """

    def __init__(self, tick_per_ns, starts, skips, jumps=()):
        self.tick_per_ns = tick_per_ns
        self.starts = sorted(starts)
        self.skips = skips
        self.jumps = sorted(jumps)
        self.offsets = {}

    def segment(self, time):
        return sum(1 for s in self.starts if s <= time)

    def fit(self, departures, spread):
        values = {}
        for time, departure in departures:
            value = signed(departure - round(time * self.tick_per_ns))
            values.setdefault(self.segment(time), []).append(value)
        # a skip adds its ticks to the offset, which may carry it past 2^31
        previous = None
        for segment in sorted(values):
            items = values[segment]
            skip = self.skips.get(self.starts[segment - 1]) if segment > 0 else None
            if skip is not None and previous is not None and previous[0] == segment - 1:
                reference = previous[1] + skip
                items = [reference + signed(v - reference) for v in items]
            low, high = min(items), max(items)
            if high - low <= 2 * spread + 1:
                self.offsets[segment] = (high - spread - 1, low + spread + 1)
                previous = (segment, (low + high) // 2)
            else:
                previous = None

    def ticks(self, time):
        """Earliest and latest time base value at a pin time, or None where no departure fixes it."""
        offset = self.offsets.get(self.segment(time))
        if offset is None:
            return None
        base = round(time * self.tick_per_ns)
        return base + offset[0], base + offset[1]

    def unwrap(self, value, time):
        """A stamp seen at a pin time, as an unwrapped time base value."""
        near = self.ticks(time)
        if near is None:
            return None
        middle = (near[0] + near[1]) // 2
        return middle + signed(value - middle)

    def time_of(self, value, near):
        """Pin time of an unwrapped time base value, by the offset of the stretch of pin time near."""
        offset = self.offsets.get(self.segment(near))
        if offset is None:
            return None
        return (value - (offset[0] + offset[1]) / 2.0) / self.tick_per_ns

    def jumped(self, time, certain):
        """Units that the jumps have added by a pin time: those surely landed, or those that may have."""
        if certain:
            return sum(units for at, units in self.jumps if at + JUMP_LAG_NS + JUMP_MARGIN_NS <= time)
        return sum(units for at, units in self.jumps if at - JUMP_MARGIN_NS <= time)

    def units(self, value, near, high):
        """Units of an unwrapped time base value seen near a pin time, jumps included, as a lower or upper
        bound."""
        if not self.jumps:
            return value // UNIT
        time = self.time_of(value, near)
        if time is None:
            return None
        return value // UNIT + self.jumped(time, not high)


def check_restarts(timeline, clock, report):
    """The time base starts again from zero after every board reset but the first and every loss of PLL A lock.

    It is held at zero until the reset synchronizer releases it, a few clk_tx cycles after the
    button or, after a loss, after PLL A has relocked, so the stretch's offset must put zero
    at the release or up to RELOCK_NS after it. A loss of PLL B lock leaves it running, which the
    fit of one offset across the loss checks.
    """
    restarts = [('board reset', finish) for _, finish in timeline.board[1:]]
    restarts += [('loss of PLL A lock', finish) for _, finish in timeline.time_restarts]
    for kind, release in restarts:
        near = clock.ticks(release)
        if near is None:
            report.error('time base after the %s ending at %d ns: no departure fixes it' % (kind, release))
            continue
        low = -int(en.RELOCK_NS * clock.tick_per_ns) - RESTART_SLACK_TICKS
        if near[0] < low or near[1] > RESTART_SLACK_TICKS:
            report.error('time base after the %s ending at %d ns reads %d to %d there, not zero up to %d ticks '
                         'before' % (kind, release, near[0], near[1], -low))


def units(ticks):
    return ticks // UNIT


def delta_times(start, slot, tx_byte_ns):
    first = start + (fm.PREAMBLE_BYTES + fm.HEADER_BYTES + fm.DELTA_BYTES * slot) * tx_byte_ns
    return first, first + fm.DELTA_BYTES * tx_byte_ns


def check(case_dir, observed_path, expected=None, result=None):
    name = os.path.basename(os.path.normpath(case_dir))
    report = Report(name)
    try:
        stimulus = en.load_case(case_dir)
    except (OSError, ValueError, KeyError) as error:
        raise ParseError('case %s: %s' % (case_dir, error))
    frames, host, probes = read_observed(observed_path)
    if result is None:
        if expected is not None:
            with open(expected) as handle:
                result = en.Result.from_json(json.load(handle))
        else:
            result = en.simulate(stimulus)
    for warning in result.warnings:
        report.error('model: the case keeps no margin here: %s' % warning)

    checks = stimulus.checks
    timeline = en.Timeline(stimulus, [])
    tx_byte_ns = en.BYTE_NS / (1 + stimulus.clk_osc_ppm * 1e-6)
    tick_per_ns = 1.0 / tx_byte_ns
    core_windows = [tuple(w) for w in result.windows]
    tx_windows = core_windows + timeline.windows('tx')
    skips = {int(at): int(count) * UNIT for at, count in stimulus.time_base.get('skips', [])}
    segment_starts = sorted([s for s, _ in timeline.board] + [s for s, _ in timeline.time_restarts] + list(skips))
    observed_release = {index: record['time'] for index, record in enumerate(host)}
    jumps = [(int(at), int(count)) for at, count in stimulus.update_clock.get('jumps', [])]
    clock = Clock(tick_per_ns, segment_starts, skips, jumps)
    clock.fit(departures(frames, tx_byte_ns), checks.get('departure_tolerance_ticks', 4))
    check_restarts(timeline, clock, report)

    ports = {}
    for partition in (0, 1):
        ports[partition] = check_port(partition, frames[partition], result, timeline, checks, report,
                                      tx_byte_ns, tick_per_ns, core_windows, tx_windows, segment_starts,
                                      observed_release, clock)
    check_host(stimulus, result, host, ports, report, timeline, clock)
    if checks.get('service_limit_ns') is not None:
        check_service(checks, ports, probes, report, tx_byte_ns, tx_windows)
    if checks.get('forward_lag_limit_ns') is not None:
        check_forward_lag(checks, result, probes, report)

    report.figures['frames'] = sum(len(frames[p]) for p in (0, 1))
    report.figures['deltas'] = sum(p['deltas'] for p in ports.values())
    report.figures['status'] = sum(p['status'] for p in ports.values())
    report.figures['host'] = len(host)
    latencies = [p['latency'] for p in ports.values() if p['latency'] is not None]
    if latencies:
        report.figures['max latency'] = '%.0f ns' % max(latencies)
    status_latencies = [p['status_latency'] for p in ports.values() if p['status_latency']]
    if status_latencies:
        report.figures['max gap status latency'] = '%.0f ns' % max(status_latencies)
    return report


def departures(frames, tx_byte_ns):
    """Pin time of the first byte and departure stamp of every delta in a good frame of either port."""
    found = []
    for partition in (0, 1):
        for start, data in frames[partition]:
            parsed = fm.parse_frame(data)
            if parsed['fcs_ok']:
                for slot, delta in enumerate(parsed['deltas']):
                    found.append((delta_times(start, slot, tx_byte_ns)[0], delta['departure']))
    return found


def check_age(got, item, previous, clock, error):
    """The bound of the age at the ports, from the previous delta of the series since the core reset."""
    where = 'series %d seq %d' % (got['series'], got['seq'])
    arrival = clock.unwrap(got['arrival'], item['first'])
    departure = clock.unwrap(got['departure'], item['first'])
    if arrival is not None:
        arrival = clock.units(arrival, item['first'], False)
        departure = clock.units(departure, item['first'], True)
    if arrival is None:
        error('%s: age cannot be checked, no time base offset at %.0f ns' % (where, item['first']))
        return
    before = previous.get(got['series'])
    previous[got['series']] = (arrival, departure)
    if before is None:
        if got['age'] != bk.AGE_LIMIT:
            error('%s: age is %d, expected %d for the first delta of the series since the core reset'
                  % (where, got['age'], bk.AGE_LIMIT))
        return
    low = min(arrival - before[1], bk.AGE_LIMIT)
    high = min(departure - before[0], bk.AGE_LIMIT)
    if not low <= got['age'] <= high:
        error('%s: age is %d, expected %d to %d from the previous delta of the series'
              % (where, got['age'], low, high))


def check_port(partition, frames, result, timeline, checks, report, tx_byte_ns, tick_per_ns, core_windows,
               tx_windows, segment_starts, observed_release, clock):
    label = 'P%d' % partition
    error = lambda text: report.error('%s %s' % (label, text))
    header = header_values(partition, timeline, observed_release)

    # frames and their deltas in send order
    sent = []
    bad = []
    spans = []
    previous_end = None
    for number, (start, data) in enumerate(frames):
        parsed = fm.parse_frame(data)
        end = start + (fm.PREAMBLE_BYTES + len(data)) * tx_byte_ns
        spans.append((start, end))
        if previous_end is not None and start < previous_end + fm.INTERFRAME_BYTES * tx_byte_ns - 1:
            error('frame at %.0f ns starts before the previous frame and its gap have ended' % start)
        previous_end = end
        if not parsed['fcs_ok']:
            if not en.in_windows(start, tx_windows) and not en.in_windows(end, tx_windows):
                error('frame at %.0f ns has a bad FCS outside every reset window' % start)
            bad.append((start, parsed))
            continue
        for text in parsed['errors']:
            error('frame at %.0f ns: %s' % (start, text))
        for key, shift, width, values in header(start):
            field = (parsed[key] >> shift) & ((1 << width) - 1)
            if field not in values:
                error('frame at %.0f ns: %s bits %d to %d are 0x%x, expected %s'
                      % (start, key, shift + width - 1, shift, field, ' or '.join('0x%x' % v for v in values)))
        for slot, delta in enumerate(parsed['deltas']):
            raw = data[fm.HEADER_BYTES + 32 * slot:fm.HEADER_BYTES + 32 * slot + 32]
            first, last = delta_times(start, slot, tx_byte_ns)
            sent.append({'delta': delta, 'flags': raw[7], 'start': start, 'slot': slot, 'first': first,
                         'last': last, 'frame': number, 'slots': len(parsed['deltas'])})

    # delta sequence numbers
    expected_dseq = 0
    previous = None
    for item in sent:
        dseq = item['delta']['dseq']
        if dseq != expected_dseq:
            restarted = dseq == 0 and previous is not None and any(
                s <= item['start'] and e >= previous['start'] for s, e in core_windows)
            if not restarted:
                error('delta sequence %d at %.0f ns where %d was due' % (dseq, item['first'], expected_dseq))
        expected_dseq = (dseq + 1) % MOD
        previous = item

    # deltas of frames that failed must come again with the same numbers
    good_keys = {}
    for item in sent:
        good_keys.setdefault(item['delta']['dseq'], []).append(item)
    for start, parsed in bad:
        if en.in_windows(start, core_windows):
            continue
        for delta in parsed['deltas']:
            later = [i for i in good_keys.get(delta['dseq'], []) if i['start'] > start]
            if delta['op'] == fm.OP_STATUS:
                if not any(i['delta']['op'] == fm.OP_STATUS and i['start'] > start
                           and i['delta']['epoch'] == delta['epoch'] for i in sent):
                    error('status delta of the failed frame at %.0f ns is never sent again' % start)
                continue
            if not any(all(i['delta'][k] == delta[k] for k in RESENT_FIELDS) for i in later):
                error('delta %d (series %d seq %d) of the failed frame at %.0f ns is never sent again '
                      'with the same number' % (delta['dseq'], delta['series'], delta['seq'], start))

    # The time base starts at an unknown moment, so its offset from pin time is taken from the
    # departures of each board-reset segment, which lie within 4 ticks of the pins.
    offsets = {}
    segments = {}
    for item in sent:
        segment = sum(1 for s in segment_starts if s <= item['first'])
        value = signed(item['delta']['departure'] - round(item['first'] * tick_per_ns))
        segments.setdefault(segment, []).append((value, item))
    spread = checks.get('departure_tolerance_ticks', 4)
    for segment, values in segments.items():
        low = min(v for v, _ in values)
        high = max(v for v, _ in values)
        offsets[segment] = (high - spread - 1, low + spread + 1)
        if high - low > 2 * spread + 1:
            middle = statistics.median_low([v for v, _ in values])
            worst = max(values, key=lambda item: abs(item[0] - middle))
            error('departure %d of delta %d is %d ticks off the time base of the other deltas'
                  % (worst[1]['delta']['departure'], worst[1]['delta']['dseq'], worst[0] - middle))

    def arrival_window(time):
        segment = sum(1 for s in segment_starts if s <= time)
        if segment not in offsets:
            return None
        base = round(time * tick_per_ns)
        return base + offsets[segment][0], base + offsets[segment][1] + arrival_lag

    arrival_lag = checks.get('arrival_lag_ticks', 8)
    copy_margin = checks.get('arrival_copy_margin_ns', en.LINE_MARGIN_NS)

    # status deltas and the stale flag by the send-time rule
    model = result.deltas[partition]
    info = result.delta_info[partition]
    model_status = [(d, i) for d, i in zip(model, info) if i['kind'] == 'status']
    observed_status = [item for item in sent if item['delta']['op'] == fm.OP_STATUS]
    status_limit = checks.get('status_limit_ns', en.STATUS_GAP_NS)
    status_worst = 0.0
    reset_limit = checks.get('reset_status_limit_ns', en.STATUS_LIMIT_NS)
    for index, (delta, extra) in enumerate(model_status):
        if index >= len(observed_status):
            error('status delta %d (reason %d epoch %d) never sent' % (index, delta['reason'], delta['epoch']))
            continue
        got = observed_status[index]['delta']
        for key in ('series', 'seq', 'side', 'level', 'stale', 'price', 'qty', 'epoch', 'crossed',
                    'locked', 'age', 'arrival'):
            want = 0 if key == 'arrival' else delta[key]
            if got[key] != want:
                error('status delta %d: %s is %d, expected %d' % (index, key, got[key], want))
        trigger = extra['trigger_ns']
        limit = status_limit
        if extra.get('cause') in ('board', 'lock'):
            continue
        if extra.get('cause') == 'host':
            limit = reset_limit
            if extra.get('release_command') in observed_release:
                trigger = observed_release[extra['release_command']]
        if extra.get('hold_command') in observed_release:
            trigger = observed_release[extra['hold_command']]
        if extra.get('cause') != 'host':
            status_worst = max(status_worst, observed_status[index]['last'] - trigger)
        if observed_status[index]['last'] - trigger > limit:
            error('status delta %d (epoch %d) at the pins %.0f ns after its cause, limit %.0f ns'
                  % (index, delta['epoch'], observed_status[index]['last'] - trigger, limit))
    for item in observed_status[len(model_status):]:
        error('status delta at %.0f ns (reason %d epoch %d) not expected'
              % (item['first'], item['delta']['level'], item['delta']['epoch']))

    # data deltas per series, exact order within a series
    expected_by_series = {}
    for delta, extra in zip(model, info):
        if extra['kind'] == 'data':
            expected_by_series.setdefault(delta['series'], []).append((delta, extra))
    position = {series: 0 for series in expected_by_series}
    loose = result.loose[partition]
    epoch_now = 0
    fresh_since_reset = None
    latency_limit = checks.get('latency_limit_ns')
    miss_limit = checks.get('miss_latency_limit_ns')
    latency_after = checks.get('latency_after_ns', 0)
    latency_series = checks.get('latency_series')
    worst = None
    data_count = 0
    reset_times = [r['start'][1] for r in result.resets if r['domain'] == 'core']
    previous_delta = {}
    for item in sent:
        got = item['delta']
        if item['flags'] & 0xC0:
            error('delta %d has flag bits 7:6 set' % got['dseq'])
        if got['crossed'] and got['locked']:
            error('delta %d has both the crossed and the locked flag set' % got['dseq'])
        if got['op'] == fm.OP_STATUS:
            epoch_now = got['epoch']
            if got['level'] == fm.REASON_CORE_RESET:
                fresh_since_reset = set()
                previous_delta = {}
            continue
        data_count += 1
        series = got['series']
        first_on_port = series not in previous_delta
        check_age(got, item, previous_delta, clock, error)
        expected_list = expected_by_series.get(series, [])
        index = position.get(series, 0)
        match = None
        for j in range(index, len(expected_list)):
            if expected_list[j][0]['seq'] == got['seq']:
                match = j
                break
        entry = None
        if match is not None:
            for skipped in expected_list[index:match]:
                if not skipped[1]['optional']:
                    error('series %d: delta of seq %d missing before seq %d'
                          % (series, skipped[0]['seq'], got['seq']))
            position[series] = match + 1
            delta, extra = expected_list[match]
            if extra['optional']:
                entry = loose.get((series, got['seq']))
            else:
                for key in FIELDS:
                    if got[key] != delta[key]:
                        error('series %d seq %d: %s is %d, expected %d'
                              % (series, got['seq'], key, got[key], delta[key]))
                if delta['age'] is not None and not first_on_port:
                    error('series %d seq %d: the model takes it as the first delta of the series since the '
                          'core reset, but the port sent one before it' % (series, got['seq']))
                want_stale = int(bool(delta['stale']) or got['epoch'] != epoch_now)
                if got['stale'] != want_stale:
                    error('series %d seq %d: stale is %d, expected %d (built %d, epoch %d, port epoch %d)'
                          % (series, got['seq'], got['stale'], want_stale, delta['stale'], got['epoch'],
                             epoch_now))
                copies = extra['copies']
                first = extra['first_ns']
        elif (series, got['seq']) in loose:
            entry = loose[(series, got['seq'])]
        else:
            seen = any(d['seq'] == got['seq'] for d, _ in expected_list[:index])
            error('series %d seq %d: %s delta at %.0f ns' % (series, got['seq'],
                                                              'repeated or reordered' if seen else 'unexpected',
                                                              item['first']))
            continue
        if entry is not None:
            check_loose(got, entry, error)
            copies = entry['copies']
            first = entry['first_ns']
            if got['epoch'] != epoch_now and not got['stale']:
                error('series %d seq %d: sent clear with epoch %d while the port epoch is %d'
                      % (series, got['seq'], got['epoch'], epoch_now))

        # after a core reset a book is stale until its own snapshot completes
        if fresh_since_reset is not None and any(first >= t for t in reset_times):
            if got['op'] == fm.OP_SNAPSHOT_COMPLETE:
                fresh_since_reset.add(series)
            elif got['op'] == fm.OP_SNAPSHOT_START:
                fresh_since_reset.discard(series)
            elif series not in fresh_since_reset and not got['stale']:
                error('series %d seq %d: clear of stale after a core reset before its snapshot completed'
                      % (series, got['seq']))

        # the arrival stamp names the forwarded copy among those released close to the first
        forwarded = []
        windows_seen = []
        for release, sfd, frame_end in copies:
            if release > first + copy_margin:
                continue
            window = arrival_window(sfd)
            if window is None:
                forwarded.append(frame_end)
                continue
            windows_seen.append(signed(got['arrival'] - window[0]))
            if 0 <= signed(got['arrival'] - window[0]) <= window[1] - window[0]:
                forwarded.append(frame_end)
        if not forwarded:
            error('series %d seq %d: arrival %d is %s ticks after the earliest allowed stamp of every copy'
                  % (series, got['seq'], got['arrival'], windows_seen))
            continue
        item['carried_end'] = max(forwarded)
        item['first_ns'] = first

        limit = miss_limit if extra_first_touch(match, expected_list, entry) and miss_limit else latency_limit
        if limit is not None and first >= latency_after and entry is None and (
                latency_series is None or [partition, series] in latency_series):
            latency = item['last'] - max(forwarded)
            worst = latency if worst is None else max(worst, latency)
            if latency > limit:
                error('series %d seq %d: latency %.0f ns over the limit of %.0f ns'
                      % (series, got['seq'], latency, limit))

    for series, expected_list in expected_by_series.items():
        for delta, extra in expected_list[position[series]:]:
            if not extra['optional']:
                error('series %d seq %d: delta never sent (op %d)' % (series, delta['seq'], delta['op']))

    return {'deltas': len(sent), 'status': len(observed_status), 'data': data_count, 'latency': worst,
            'status_latency': status_worst, 'sent': sent, 'bad': bad, 'spans': spans}


# acceptance to last bit at the pins, for each delta that found its port idle
# Idle is judged from the pins, which trail the MAC by a few nanoseconds, so a delta accepted in that
# sliver is left out rather than counted.
def idle_tail(port, accepted, tx_byte_ns, tx_windows):
    starts = [s for s, _ in port['spans']]
    gap = fm.INTERFRAME_BYTES * tx_byte_ns
    samples = []
    for item in port['sent']:
        if item['delta']['op'] == fm.OP_STATUS or item['slot'] != 0:
            continue
        time = accepted_before(accepted, item)
        if time is None or en.in_windows(time, tx_windows) or en.in_windows(item['last'], tx_windows):
            continue
        before = bisect.bisect_right(starts, time)
        if before < len(starts) and starts[before] != item['start']:
            continue
        if before > 0 and port['spans'][before - 1][1] + gap > time:
            continue
        samples.append(item['last'] - time)
    return samples


def accepted_before(accepted, item):
    times = [t for t in accepted.get((item['delta']['series'], item['delta']['seq']), ()) if t < item['start']]
    return max(times) if times else None


def check_service(checks, ports, probes, report, tx_byte_ns, tx_windows):
    limit = checks['service_limit_ns']
    after = checks.get('service_after_ns', 0)
    listed = checks.get('service_series')
    listed = None if listed is None else {(p, s) for p, s in listed}

    accepted = {}
    for partition in (0, 1):
        table = accepted[partition] = {}
        for record in probes[partition]['accept']:
            table.setdefault((record['series'], record['seq']), []).append(record['time'])

    # idle tail over both ports of the run
    samples = []
    for partition in (0, 1):
        samples += idle_tail(ports[partition], accepted[partition], tx_byte_ns, tx_windows)
    if not samples:
        report.error('service latency cannot be measured: no delta of the run found its port idle')
        return
    tail = max(samples)
    report.figures['idle tail'] = '%.0f ns over %d deltas' % (tail, len(samples))

    # listed deltas
    worst = None
    core_worst = None
    count = 0
    for partition in (0, 1):
        label = 'P%d' % partition
        forwards = {}
        for record in probes[partition]['forward']:
            forwards.setdefault(record['seq'], []).append(record)
        seen = set()
        for item in ports[partition]['sent']:
            got = item['delta']
            key = (got['series'], got['seq'])
            if got['op'] == fm.OP_STATUS or key in seen or 'carried_end' not in item:
                continue
            if item['first_ns'] < after or (listed is not None and (partition, got['series']) not in listed):
                continue
            seen.add(key)
            count += 1
            where = '%s series %d seq %d' % (label, got['series'], got['seq'])
            time = accepted_before(accepted[partition], item)
            if time is None:
                report.error('%s: sent at %.0f ns with no acceptance into the delta queue before it'
                             % (where, item['first']))
                continue
            copies = forwards.get(got['seq'], [])
            if len(copies) != 1 or copies[0]['series'] != got['series'] or copies[0]['time'] > time:
                report.error('%s: forwarded %d times %s, accepted at %.0f ns'
                             % (where, len(copies), ['%.0f ns series %d' % (c['time'], c['series'])
                                                     for c in copies], time))
            else:
                core = time - copies[0]['time']
                core_worst = core if core_worst is None else max(core_worst, core)
            service = time - item['carried_end']
            worst = service if worst is None else max(worst, service)
            if service + tail > limit:
                report.error('%s: service latency %.0f ns plus the idle tail %.0f ns is %.0f ns, over the '
                             'limit of %.0f ns' % (where, service, tail, service + tail, limit))
    if count == 0:
        report.error('service latency cannot be measured: no delta of the listed series was sent')
        return
    report.figures['service latency'] = '%.0f ns worst of %d deltas with the tail' % (worst + tail, count)
    if core_worst is not None:
        report.figures['forward to accept'] = '%.0f ns worst' % core_worst


# release of the first copy to the arbiter's output handshake, a measure of the line FIFO fill
def check_forward_lag(checks, result, probes, report):
    limit = checks['forward_lag_limit_ns']
    after = checks.get('forward_lag_after_ns', 0)
    worst = None
    count = 0
    for partition in (0, 1):
        forwards = {}
        for record in probes[partition]['forward']:
            forwards.setdefault(record['seq'], record['time'])
        for delta, info in zip(result.deltas[partition], result.delta_info[partition]):
            if info['kind'] != 'data' or info['optional'] or info['first_ns'] < after:
                continue
            where = 'P%d series %d seq %d' % (partition, delta['series'], delta['seq'])
            time = forwards.get(delta['seq'])
            if time is None:
                report.error('%s: no forward record for the lag check' % where)
                continue
            lag = time - info['first_ns']
            count += 1
            if worst is None or lag > worst[0]:
                worst = (lag, where)
            if lag > limit:
                report.error('%s: forwarded %.0f ns after its first copy was released, over the limit of %.0f ns'
                             % (where, lag, limit))
    if count == 0:
        report.error('forward lag cannot be measured: no delta after %.0f ns' % after)
        return
    report.figures['forward lag'] = '%.0f ns worst of %d messages (%s)' % (worst[0], count, worst[1])


def extra_first_touch(match, expected_list, entry):
    if entry is not None or match is None:
        return False
    return bool(expected_list[match][1].get('first_touch'))


def check_loose(got, entry, error):
    allowed = {fm.NEW: (fm.OP_INSERT, fm.OP_CHANGE), fm.CHANGE: (fm.OP_CHANGE,), fm.DELETE: (fm.OP_DELETE,),
               fm.CLEAR: (fm.OP_CLEAR,), fm.SNAPSHOT_START: (fm.OP_SNAPSHOT_START,),
               fm.SNAPSHOT_END: (fm.OP_SNAPSHOT_COMPLETE,)}.get(entry['type'], ())
    where = 'series %d seq %d' % (got['series'], got['seq'])
    if got['op'] not in allowed:
        error('%s: op %d cannot come from a message of type %d' % (where, got['op'], entry['type']))
        return
    if got['op'] in (fm.OP_INSERT, fm.OP_CHANGE, fm.OP_DELETE):
        want = (entry['side'], entry['price'], 0 if got['op'] == fm.OP_DELETE else entry['qty'])
        if (got['side'], got['price'], got['qty']) != want:
            error('%s: side, price and quantity %s do not follow the message %s'
                  % (where, (got['side'], got['price'], got['qty']), want))
    elif (got['side'], got['level'], got['price'], got['qty']) != (0, 0, 0, 0):
        error('%s: a book-wide delta carries side, level, price or quantity' % where)
    if got['op'] in (fm.OP_CLEAR, fm.OP_SNAPSHOT_START) and (got['crossed'] or got['locked']):
        error('%s: a clear or snapshot start delta carries the crossed or locked flag' % where)


HEADER_FIELDS = (('dst_mac', 32, 16, 'DST_MAC_HI'), ('dst_mac', 0, 32, 'DST_MAC_LO'),
                 ('src_mac', 32, 16, 'SRC_MAC_HI'), ('src_mac', 0, 32, 'SRC_MAC_LO'),
                 ('src_ip', 0, 32, 'SRC_IP'), ('dst_ip', 0, 32, 'DST_IP'),
                 ('src_port', 0, 16, 'PORTS'), ('dst_port', 0, 16, 'PORTS'))


def header_values(partition, timeline, observed_release):
    """Header fields that a frame starting at a given time may carry.

    A write has surely taken effect once the next command has started, and not before its own
    start, so a frame that starts between the two may carry the old value or the new.
    """
    histories = {}
    for key, shift, width, name in HEADER_FIELDS:
        addr = rg.address(partition, 'tx', name)
        if addr in histories:
            continue
        events = []
        for interval, value, index in timeline.register_events(addr):
            if index < 0:
                events.append((interval.early, interval.late, value))
            else:
                early = observed_release.get(index, interval.early)
                late = observed_release.get(index + 1, interval.late)
                events.append((early, late, value))
        histories[addr] = events

    def at(start):
        fields = []
        for key, shift, width, name in HEADER_FIELDS:
            settled = None
            possible = set()
            for early, late, value in histories[rg.address(partition, 'tx', name)]:
                if late <= start:
                    settled = value
                    possible = set()
                elif early <= start:
                    possible.add(value)
            values = {v for v in possible | {settled} if v is not None}
            if key == 'src_port':
                values = {v >> 16 for v in values}
            fields.append((key, shift, width, {v & ((1 << width) - 1) for v in values}))
        return fields
    return at


def check_host(stimulus, result, host, ports, report, timeline, clock):
    error = report.error
    expected = result.host
    observed = list(host)
    matched = []
    cursor = 0
    for entry in expected:
        record = observed[cursor] if cursor < len(observed) else None
        if record is None or record['kind'] != entry['kind'] or record['addr'] != entry['addr']:
            if entry['optional']:
                continue
            if record is None:
                error('host %s of %s at %d ns never answered' % (entry['kind'], entry['name'], entry['time_ns']))
                continue
            error('host record %d is a %s of 0x%04x where a %s of %s was due'
                  % (cursor, record['kind'], record['addr'], entry['kind'], entry['name']))
            return
        cursor += 1
        matched.append((entry, record))
    for record in observed[cursor:]:
        error('host record %s of 0x%04x at %.0f ns was not sent' % (record['kind'], record['addr'],
                                                                    record['time']))

    last_traffic = max([result.facts[p].get('last_traffic_ns', 0) for p in (0, 1)] + [0])
    final = {}
    for entry, record in matched:
        where = '%s of %s at %d ns' % (entry['kind'], entry['name'], entry['time_ns'])
        if record['time'] < entry['time_ns'] - 1:
            error('%s started at %.0f ns, before its time' % (where, record['time']))
        if record['time'] > entry['start'][2] + 1:
            error('%s started at %.0f ns, later than the model allows (%.0f ns)'
                  % (where, record['time'], entry['start'][2]))
        if entry['status'] is not None and record['status'] not in entry['status']:
            error('%s: status %s, expected %s' % (where, record['status'], entry['status']))
        if entry['kind'] == 'read' and record['status'] not in (0, None) and record['data'] != 0:
            error('%s: status %d with data 0x%08x, not zero' % (where, record['status'], record['data']))
        if entry['kind'] != 'read' or record['status'] != 0:
            continue
        data = record['data']
        if data is None:
            error('%s: status 0 without data' % where)
            continue
        if entry['expected'] is not None and data != entry['expected']:
            error('%s: read 0x%08x, expected 0x%08x' % (where, data, entry['expected']))
        bounds = entry['bounds']
        if bounds is not None and entry['expected'] is None:
            low, high = bounds
            if data < low or (high is not None and data > high):
                error('%s: read %d, expected %d to %s' % (where, data, low, high))
        if entry['addr'] >= 0x1000 and record['time'] > last_traffic + en.SETTLE_NS['directory']:
            final[entry['addr']] = (data, record['time'])
        elif entry['addr'] >= 0x1000:
            final.pop(entry['addr'], None)
        check_tx_register(entry, record, ports, result, report)

    check_invariants(result, final, report, timeline)
    check_limits(stimulus.checks, matched, final, report)
    check_book_races(result, matched, ports, report)
    check_clock_reads(result, matched, ports, report, clock, stimulus.update_clock)


def check_book_races(result, matched, ports, report):
    """Book reads that meet updates of their series or a gap, judged from the observed times.

    The record must be the series' record after one prefix of its updates. The prefix holds
    every update whose delta left the port before the write of BOOK_SERIES started and none
    whose message started at the feed pins after the next command started, which bounds the
    write's status byte. The stale bit follows the epoch of one gap or none in between: a gap
    whose status delta left the port before the write is in force, and one that cannot have
    been confirmed before the next command started is not.
    """
    records = {id(entry): record for entry, record in matched}
    order = result.host
    margin = en.LINE_MARGIN_NS + en.HOLD_MARGIN_NS
    message_ns = fm.MESSAGE_BYTES * en.BYTE_NS
    races = free = 0
    for partition in (0, 1):
        book = lambda name: rg.address(partition, 'book', name)
        sent = ports[partition]['sent']
        for race in result.facts[partition].get('book_races', []):
            index = race['index']
            series = race['series']
            where = 'P%d book read of series %d at %d ns' % (partition, series, order[index]['time_ns'])
            write = records.get(id(order[index]))
            after = records.get(id(order[index + 1])) if index + 1 < len(order) else None
            if write is None or after is None or write['status'] != 0:
                report.error('%s: the write or the command after it was not answered' % where)
                continue
            start, status_by = write['time'], after['time']
            values = {}
            for entry in order[index + 1:]:
                if entry['kind'] == 'write' and entry['addr'] == book('BOOK_SERIES'):
                    break
                record = records.get(id(entry))
                if entry['kind'] == 'read' and record is not None and record['status'] == 0:
                    values[entry['addr']] = record['data']
            needed = [book('BOOK_STATUS'), book('BOOK_SPARE_LO'), book('BOOK_SPARE_HI')]
            if any(addr not in values for addr in needed) or values[needed[0]] & 3 != 2:
                report.error('%s: no completed copy was read back' % where)
                continue
            spare = values[needed[1]] | (values[needed[2]] << 32)
            stale = (values[needed[0]] >> 2) & 1
            words = {w: values[book('BOOK_WORD[%d]' % w)] for w in range(16)
                     if book('BOOK_WORD[%d]' % w) in values}

            left = {item['delta']['seq'] for item in sent
                    if item['delta']['series'] == series and item['last'] < start}
            candidates = race['candidates']
            lower = max([k for k, c in enumerate(candidates) if c['seq'] in left] + [0])
            upper = max(k for k, c in enumerate(candidates)
                        if c['seq'] is None or c['first_ns'] - message_ns < status_by)
            status_epochs = [item['delta']['epoch'] for item in sent
                             if item['delta']['op'] == fm.OP_STATUS and item['last'] < start
                             and item['delta']['level'] == fm.REASON_GAP]
            epochs = [race['epoch_before']] + [g['epoch'] for g in race['gaps']
                                               if g['time'] - margin < status_by]
            surely = [k for k, e in enumerate(epochs) if e in status_epochs]
            epochs = epochs[max(surely + [0]):]

            def fits(candidate):
                if candidate['spare'] != spare & SPARE_PREDICTED:
                    return False
                if any(candidate['words'][w] is not None and candidate['words'][w] != v for w, v in words.items()):
                    return False
                fresh, snap_epoch = (spare >> 33) & 1, (spare >> 16) & 0xFFFF
                return stale in {int(not (fresh and snap_epoch == e)) for e in epochs}

            races += 1
            free += int(upper > lower or len(epochs) > 1)
            if upper < lower:
                report.error('%s: a delta left the port before the read and its message came after it' % where)
            elif not any(fits(c) for c in candidates[lower:upper + 1]):
                elsewhere = [k for k, c in enumerate(candidates) if fits(c)]
                report.error('%s: record (stale %d) is none of updates %d to %d of the %d around it%s'
                             % (where, stale, lower, upper, len(candidates) - 1,
                                ', it matches %s' % elsewhere if elsewhere else ''))
    if races:
        report.figures['book races'] = '%d, %d with a free outcome' % (races, free)


def check_tx_register(entry, record, ports, result, report):
    addr = entry['addr']
    partition = (addr >> 12) - 1
    if partition not in (0, 1) or not 0x180 <= (addr & 0xFFF) < 0x1C0:
        return
    offset = (addr & 0xFFF) - 0x180
    name = next((n for n, o in rg.TX.items() if o == offset), None)
    sent = ports[partition]['sent']
    time = record['time']
    if sent and sent[-1]['last'] + 2000.0 > time:
        return
    reset_ends = [r['end'][2] + en.RESET_AFTER_NS for r in result.resets if r['domain'] == 'core']
    reset_starts = [r['start'][1] - en.RESET_BEFORE_NS for r in result.resets if r['domain'] == 'core']
    since = max([e for e in reset_ends if e < time] + [-1.0])
    start = max([s for s in reset_starts if s < time] + [-1.0])
    if since < 0:
        return
    counted = [i for i in sent if i['last'] <= time]
    certain = [i for i in counted if i['start'] > since]
    unsure = [i for i in counted if start <= i['start'] <= since]
    frames = lambda items: len({i['frame'] for i in items})
    data = record['data']
    where = 'read of %s at %.0f ns' % (entry['name'], time)
    limits = {
        'FRAMES': (frames(certain), frames(certain) + frames(unsure)),
        'DELTAS_SENT': (len(certain), len(certain) + len(unsure)),
        'STATUS_SENT': tuple(sum(1 for i in items if i['delta']['op'] == fm.OP_STATUS)
                             for items in (certain, certain + unsure)),
        'STATUS': (0, 0),
    }
    if name == 'DELTA_SEQ' and counted:
        want = (counted[-1]['delta']['dseq'] + 1) % MOD
        limits['DELTA_SEQ'] = (want, want)
    if name == 'QUEUE_HIGH_WATER':
        most = max([sum(1 for i in counted if i['frame'] == f and i['delta']['op'] != fm.OP_STATUS)
                    for f in {i['frame'] for i in certain}] + [0])
        if not most <= data <= 256:
            report.error('%s: %d, expected %d to 256' % (where, data, most))
        return
    if name == 'ABORTED':
        resets = sum(1 for r in result.resets if r['domain'] == 'tx' and r['cause'] == 'host')
        if data > resets:
            report.error('%s: %d frames aborted by %d transmit resets' % (where, data, resets))
        return
    if name in limits:
        low, high = limits[name]
        if not low <= data <= high:
            report.error('%s: %d, the observed frames give %d to %d' % (where, data, low, high))


def check_invariants(result, final, report, timeline):
    core_resets = [r for r in result.resets if r['domain'] == 'core' and r['cause'] != 'board']
    for partition in (0, 1):
        def value(block, name):
            item = final.get(rg.address(partition, block, name))
            return None if item is None else item[0]

        def rule(text, names, test):
            values = [value(block, name) for block, name in names]
            if any(v is None for v in values):
                return
            if not test(*values):
                report.error('P%d counters break %s: %s' % (partition, text,
                                                           ', '.join('%s %d' % (n[1], v)
                                                                     for n, v in zip(names, values))))

        d = lambda name: ('directory', name)
        s = lambda name: ('spill', name)
        rule('MISSES = REFILL_SRAM + REFILL_VICTIM + REFILL_EMPTY',
             [d('MISSES'), s('REFILL_SRAM'), s('REFILL_VICTIM'), s('REFILL_EMPTY')],
             lambda m, a, b, c: m == a + b + c)
        rule('PARKED = REPLAYED', [d('PARKED'), d('REPLAYED')], lambda a, b: a == b)
        rule('HITS + PARKED = OPERATIONS + BOOK_READS',
             [d('HITS'), d('PARKED'), ('decoder', 'OPERATIONS'), d('BOOK_READS')],
             lambda h, p, o, r: h + p == o + r)
        rule('MISSES <= PARKED', [d('MISSES'), d('PARKED')], lambda m, p: m <= p)
        rule('WRITEBACKS = DIRTY_EVICTIONS', [s('WRITEBACKS'), d('DIRTY_EVICTIONS')], lambda w, e: w == e)
        rule('DELTAS + NO_CHANGE = OPERATIONS', [d('DELTAS'), d('NO_CHANGE'), ('decoder', 'OPERATIONS')],
             lambda a, b, o: a + b == o)
        rule('FORWARDED = OPERATIONS + UNKNOWN',
             [('arbiter', 'FORWARDED'), ('decoder', 'OPERATIONS'), ('decoder', 'UNKNOWN')],
             lambda f, o, u: f == o + u)
        rule('VB_HIGH_WATER within 1 to 32 after a dirty eviction',
             [s('VB_HIGH_WATER'), d('DIRTY_EVICTIONS')],
             lambda h, e: h <= 32 and (e == 0 or h >= 1))
        if not core_resets:
            fills = result.facts[partition].get('empty_way_fills')
            if fills is not None:
                rule('DIRTY_EVICTIONS + CLEAN_EVICTIONS = MISSES - %d fills of empty ways' % fills,
                     [d('DIRTY_EVICTIONS'), d('CLEAN_EVICTIONS'), d('MISSES')],
                     lambda a, b, m: a + b == m - fills)
            rx_resets = [r for r in result.resets if r['domain'].startswith('rx%d' % partition)
                         and r['cause'] != 'board']
            if not rx_resets:
                rule('MESSAGES of both lines = FORWARDED + DUPLICATES + HEARTBEATS + DISCARDED',
                     [('arbiter', 'FORWARDED'), ('arbiter', 'DUPLICATES'), ('arbiter', 'HEARTBEATS'),
                      ('arbiter', 'DISCARDED'), ('a', 'MESSAGES'), ('b', 'MESSAGES')],
                     lambda f, d2, h, x, ma, mb: f + d2 + h + x == ma + mb)
        rule('DELTAS + STATUS_SENT = DELTAS_SENT', [d('DELTAS'), ('tx', 'STATUS_SENT'), ('tx', 'DELTAS_SENT')],
             lambda a, b, c: a + b == c)


def check_limits(checks, matched, final, report):
    for key, test, text in (('counters_min', lambda v, limit: v >= limit, 'at least'),
                            ('counters_max', lambda v, limit: v <= limit, 'at most')):
        for name, limit in checks.get(key, {}).items():
            addr = rg.lookup(name)
            item = final.get(addr)
            if item is None:
                report.error('%s has no final read to check against %s %d' % (name, text, limit))
            elif not test(item[0], limit):
                report.error('%s is %d, expected %s %d' % (name, item[0], text, limit))
    for larger, smaller in checks.get('counters_greater', []):
        values = [final.get(rg.lookup(name)) for name in (larger, smaller)]
        if None in values:
            report.error('%s and %s have no final reads to compare' % (larger, smaller))
        elif values[0][0] <= values[1][0]:
            report.error('%s is %d, not above %s at %d' % (larger, values[0][0], smaller, values[1][0]))
    reads = {}
    for entry, record in matched:
        if entry['kind'] == 'read':
            reads.setdefault((entry['addr'], entry['time_ns']), record)

    def read_at(name, time):
        record = reads.get((rg.lookup(name), time))
        if record is None or record['status'] != 0 or record['data'] is None:
            report.error('%s at %d ns has no read to check' % (name, time))
            return None
        return record['data']

    # growth of a counter between two reads, or its ratio to the growth of another
    for limit in checks.get('interval_limits', []):
        start, end = limit['from_ns'], limit['to_ns']
        names = [limit['name']] + ([limit['per']] if 'per' in limit else [])
        values = [(read_at(name, start), read_at(name, end)) for name in names]
        if any(v is None for pair in values for v in pair):
            continue
        growth = [(b - a) % MOD for a, b in values]
        where = '%s from %d to %d ns' % (limit['name'], start, end)
        if 'per' in limit:
            if growth[1] == 0:
                report.error('%s: %s did not grow, so the ratio cannot be checked' % (where, limit['per']))
                continue
            value = growth[0] / growth[1]
            text = '%.3f per %s' % (value, limit['per'])
        else:
            value = growth[0]
            text = '%d' % value
        if 'min' in limit and value < limit['min']:
            report.error('%s grew by %s, expected at least %s' % (where, text, limit['min']))
        if 'max' in limit and value > limit['max']:
            report.error('%s grew by %s, expected at most %s' % (where, text, limit['max']))

    for limit in checks.get('read_limits', []):
        addr = rg.lookup(limit['name'])
        found = [record for entry, record in matched
                 if entry['addr'] == addr and entry['kind'] == 'read' and entry['time_ns'] == limit['time_ns']]
        if not found or found[0]['status'] != 0:
            report.error('%s at %d ns has no read to check' % (limit['name'], limit['time_ns']))
            continue
        data = found[0]['data']
        if 'min' in limit and data < limit['min']:
            report.error('%s at %d ns is %d, expected at least %d' % (limit['name'], limit['time_ns'], data,
                                                                    limit['min']))
        if 'max' in limit and data > limit['max']:
            report.error('%s at %d ns is %d, expected at most %d' % (limit['name'], limit['time_ns'], data,
                                                                   limit['max']))


def core_periods(result, records, ports, clock, first_start=1):
    """Each core reset's release as a pin time and the departure of its status delta.

    U takes its start value when the core leaves reset, which lies between the release and the
    first status delta with reason core reset that either port sends after it. The start is 1,
    or the case's start value for the core's first release.
    """
    periods = []
    for reset in result.resets:
        if reset['domain'] != 'core' or reset['end'][1] == en.INFINITY:
            continue
        release = reset['end'][1]
        if reset['cause'] == 'host' and reset.get('release') is not None:
            record = records.get(reset['release'])
            if record is not None:
                release = record['time']
        status = []
        for partition in (0, 1):
            for item in ports[partition]['sent']:
                delta = item['delta']
                if delta['op'] == fm.OP_STATUS and delta['level'] == fm.REASON_CORE_RESET \
                        and item['first'] >= release:
                    status.append((clock.unwrap(delta['departure'], item['first']), item['first']))
                    break
        start = clock.ticks(release)
        known = start is not None and status and None not in [value for value, _ in status]
        periods.append({'release': release, 'low': start[0] - SLOT_MARGIN_TICKS if known else None,
                        'high': min(status)[0] if known else None,
                        'high_ns': min(status)[1] if known else None, 'start': 1})
    periods.sort(key=lambda period: period['release'])
    if periods:
        periods[0]['start'] = first_start
    return periods


def clock_bounds(periods, clock, early_ns, late_ns, early, late):
    """Unwrapped bounds of U at a slot between pin times early_ns and late_ns, whose time base lies
    between early and late. U is the period's start plus the units and jumps since its release."""
    period = None
    for candidate in periods:
        if candidate['release'] <= early_ns:
            period = candidate
    if period is None or period['low'] is None:
        return None
    high_release = min(period['high'], late)
    low = max(0, units(early) - units(high_release)) + clock.jumped(early_ns, True) \
        - clock.jumped(min(period['high_ns'], late_ns), False)
    high = units(late) - units(period['low']) + clock.jumped(late_ns, False) - clock.jumped(period['release'], True)
    return period['start'] + max(0, low), period['start'] + high


def wrapped_in(value, low, high):
    """Whether U can read value for an unwrapped count between low and high."""
    if not 1 <= value <= bk.CLOCK_WRAP:
        return False
    if high - low + 1 >= bk.CLOCK_WRAP:
        return True
    return (value - bk.wrap(low)) % bk.CLOCK_WRAP <= high - low


def wrapped_text(low, high):
    if high - low + 1 >= bk.CLOCK_WRAP:
        return 'any value'
    return '%d to %d' % (bk.wrap(low), bk.wrap(high))


def age_sweep_values(low, high, start, limit=4096):
    """AGE_SWEEP for every unwrapped count of U from low to high, cursor caught up with U[26:17] and E
    counted in advances of U[29:27] since the start. None when the span has more than limit values."""
    values = set()
    count = low
    base = bk.era_advances(start)
    while count <= high:
        value = bk.wrap(count)
        values.add(((value >> bk.SWEEP_SHIFT) & 0x3FF) | (((bk.era_advances(count) - base) % 3) << 16))
        if len(values) > limit:
            return None
        boundary = ((value >> bk.SWEEP_SHIFT) + 1) << bk.SWEEP_SHIFT
        count += (boundary - value) if boundary <= bk.CLOCK_WRAP else (bk.CLOCK_WRAP - value + 1)
    return values


def check_clock_reads(result, matched, ports, report, clock, update_clock=None):
    """UPDATE_CLOCK, AGE_SWEEP, SWEEPS, spill STATUS bit 11, BOOK_CLOCK and the updated field of
    BOOK_SPARE_HI against the observed times."""
    update_clock = update_clock or {}
    records = {}
    by_entry = {id(entry): record for entry, record in matched}
    for index, entry in enumerate(result.host):
        if id(entry) in by_entry:
            records[index] = by_entry[id(entry)]
    periods = core_periods(result, records, ports, clock, int(update_clock.get('start', 1)))
    position = {id(entry): number for number, (entry, _) in enumerate(matched)}
    moved = bool(update_clock) or any(clock.skips.values())

    def slot(early_ns, late_ns):
        early = clock.ticks(early_ns)
        late = clock.ticks(late_ns)
        if early is None or late is None:
            return None
        return clock_bounds(periods, clock, early_ns, late_ns, early[0] - SLOT_MARGIN_TICKS,
                            late[1] + SLOT_MARGIN_TICKS)

    def start_of(time):
        chosen = [p for p in periods if p['release'] <= time]
        return chosen[-1]['start'] if chosen else 1

    clocks = {}
    spares = []
    sweep_reads = {0: [], 1: []}
    checked = 0
    for entry, record in matched:
        rule = entry.get('clock')
        if rule is None or entry['kind'] != 'read' or record['status'] != 0 or record['data'] is None:
            continue
        where = '%s at %d ns' % (entry['name'], entry['time_ns'])
        partition = (entry['addr'] >> 12) - 1
        data = record['data']
        if rule['kind'] in ('update_clock', 'age_sweep', 'sweeps', 'era_pass'):
            number = position[id(entry)]
            late = record['time'] + en.HOST_COMMAND_NS
            if number + 1 < len(matched):
                late = min(late, matched[number + 1][1]['time'])
            early = record['time']
            if rule['kind'] == 'era_pass':
                early -= ERA_PASS_NS
            bounds = slot(early, late)
            if rule['kind'] == 'era_pass':
                # without jumps or skips U cannot reach the first advance of E within a run
                if bounds is None and not moved:
                    bounds = (1, 1)
                if bounds is None:
                    report.error('%s: bit 11 cannot be checked, the time base or the core reset is not known'
                                 % where)
                    continue
                checked += 1
                if data & (1 << 11) and bk.era_advances(bounds[0]) == bk.era_advances(bounds[1]):
                    report.error('%s: read 0x%08x, an era pass in progress with no advance of E in the %.0f us '
                                 'before' % (where, data, ERA_PASS_NS / 1000.0))
                continue
            if bounds is None:
                report.error('%s: cannot be checked, the time base or the core reset is not known' % where)
                continue
            checked += 1
            start = start_of(record['time'])
            if rule['kind'] == 'update_clock':
                if not wrapped_in(data, *bounds):
                    report.error('%s: read %d, the update clock lies in %s' % (where, data, wrapped_text(*bounds)))
            elif rule['kind'] == 'sweeps':
                sweep_reads[partition].append(record['time'])
                low = bk.sweep_steps(bounds[0]) - bk.sweep_steps(start)
                high = bk.sweep_steps(bounds[1]) - bk.sweep_steps(start)
                if not low <= data <= high:
                    report.error('%s: read %d, the cursor steps of U since the core reset are %d to %d'
                                 % (where, data, low, high))
            else:
                values = age_sweep_values(bounds[0], bounds[1], start)
                if values is None:
                    report.error('%s: cannot be checked, U spans too many cursor steps' % where)
                elif data not in values:
                    shown = ', '.join('0x%05x' % v for v in sorted(values)[:4])
                    report.error('%s: read 0x%08x, the cursor and era of U give %s' % (where, data, shown))
            continue
        if rule['kind'] == 'book_clock':
            write = records.get(rule['copy'])
            span = slot(write['time'], record['time']) if write is not None else None
            # the register changes only at a copy, so every read of one copy returns one value
            if (partition, rule['copy']) in clocks and clocks[(partition, rule['copy'])][0] != data:
                report.error('%s: read %d, an earlier read of the same copy gave %d'
                             % (where, data, clocks[(partition, rule['copy'])][0]))
            clocks.setdefault((partition, rule['copy']), (data, span))
            if span is None:
                report.error('%s: cannot be checked, the time base or the core reset is not known' % where)
                continue
            checked += 1
            if not wrapped_in(data, *span):
                report.error('%s: read %d, the update clock lies in %s' % (where, data, wrapped_text(*span)))
            continue
        spares.append((entry, record, rule, partition, where))

    # every jump must find the sweep caught up before the next one, which the SWEEPS reads show
    jumps = sorted(clock.jumps)
    for partition in (0, 1):
        for number, (at, _) in enumerate(jumps):
            until = jumps[number + 1][0] if number + 1 < len(jumps) else en.INFINITY
            if not any(at < time < until for time in sweep_reads[partition]):
                report.error('P%d SWEEPS: no read between the jump at %d ns and the next, so the sweep is not shown '
                             'to keep up' % (partition, at))

    for entry, record, rule, partition, where in spares:
        data = record['data']
        if data & 3 != rule['low_bits']:
            report.error('%s: read 0x%08x, bits 1:0 expected %d' % (where, data, rule['low_bits']))
        found = [item for item in ports[partition]['sent'] if item['delta']['series'] == rule['series']
                 and item['delta']['seq'] == rule['seq'] and item['delta']['op'] != fm.OP_STATUS]
        if not found:
            report.error('%s: updated cannot be checked, the delta of seq %d was not seen'
                         % (where, rule['seq']))
            continue
        delta, first = found[-1]['delta'], found[-1]['first']
        arrival = clock.unwrap(delta['arrival'], first)
        departure = clock.unwrap(delta['departure'], first)
        arrival_ns = clock.time_of(arrival, first) if arrival is not None else None
        bounds = clock_bounds(periods, clock, arrival_ns - JUMP_MARGIN_NS, first + JUMP_MARGIN_NS, arrival,
                              departure) if arrival_ns is not None else None
        write = records.get(rule['copy'])
        read = slot(write['time'], record['time']) if write is not None else None
        if bounds is None or read is None:
            report.error('%s: updated cannot be checked, the time base or the core reset is not known' % where)
            continue
        checked += 1
        updated = data >> 2
        early, late = read
        # from 65,535 units before the read's slot on, updated may have been cleared
        if updated == 0:
            if late - bounds[0] < bk.AGE_LIMIT:
                report.error('%s: updated is 0, but seq %d lies at most %d units before the read'
                             % (where, rule['seq'], late - bounds[0]))
            continue
        if not wrapped_in(updated, *bounds):
            report.error('%s: updated is %d, U at the slot of seq %d lies in %s'
                         % (where, updated, rule['seq'], wrapped_text(*bounds)))
        book_clock = clocks.get((partition, rule['copy']))
        if book_clock is None:
            continue
        value = book_clock[0]
        low = max(0, early - bounds[1])
        high = late - bounds[0]
        if high < bk.CLOCK_WRAP and not low <= bk.distance(value, updated) <= high:
            report.error('%s: BOOK_CLOCK %d is %d units after updated %d, the slots give %d to %d'
                         % (where, value, bk.distance(value, updated), updated, low, high))
    if checked:
        report.figures['update clock reads'] = checked
