import bisect
import json
import os
from array import array
from collections import deque
from dataclasses import dataclass, field
from typing import Optional

from . import book as bk
from . import formats as fm
from . import registers as rg

CORE_NS = 1000.0 / 87.5
BYTE_NS = 8.0
LINE_DOWN_NS = 64 * CORE_NS
CLOCK_ALIVE_NS = 200.0
DEFAULT_HOLD_CYCLES = 350

# margins that the cases keep from every timing-dependent decision
LINE_MARGIN_NS = 300.0
HOLD_MARGIN_NS = 500.0

# host commands: longest duration, nominal duration and nominal effect after the start
HOST_COMMAND_NS = 1500.0
HOST_NOMINAL_NS = 700.0
HOST_NOMINAL_EFFECT_NS = 400.0
HOST_RESET_NS = 16 * 1000.0 / 60.0

# uncertainty around resets
RESET_BEFORE_NS = 2000.0
RESET_AFTER_NS = 5000.0
STARTUP_NS = 10000.0
POWER_ON = (0, 1000)

STATUS_LIMIT_NS = 10000.0
# design budget for a gap's status delta: the derived 1.1 us with room for the receive crossing
# and arbiter latency that the estimate leaves out; the requirement allows 10 us
STATUS_GAP_NS = 2000.0
STATUS_SPACING_NS = 5000.0
DIRECTORY_SETTLE_NS = 2000.0
BOOK_READ_NS = 10000.0
BOOK_QUIET_NS = 2000.0
BOOK_RACE_NS = 30000.0

# counters of values of updated cleared for their age, which the case sets a floor for
AGED_COUNTERS = ('SWEEP_CLEARED', 'REFILL_CLEARED', 'REFILL_EXPIRED')

DIRECTORY_COUNTERS = ('HITS', 'MISSES', 'PARKED', 'REPLAYED', 'STALL_CYCLES', 'DIRTY_EVICTIONS',
                      'CLEAN_EVICTIONS', 'REFILL_SRAM', 'REFILL_VICTIM', 'REFILL_EMPTY', 'WRITEBACKS',
                      'VB_HIGH_WATER')

SETTLE_NS = {'a': 2000.0, 'b': 2000.0, 'arbiter': 5000.0, 'decoder': 5000.0,
             'directory': 30000.0, 'spill': 30000.0, 'book': 5000.0}

INFINITY = float('inf')
MOD = 1 << 32
HALF = 1 << 31

LINES = ('a', 'b')
DOMAINS = ('rx0a', 'rx0b', 'rx1a', 'rx1b', 'core', 'sram', 'tx')
# domains that a loss of lock holds in reset, by PLL
LOCK_DOMAINS = {'a': ('core', 'sram', 'tx'), 'b': ('core',)}
# both PLLs relock on 16 reference edges (640 ns and 128 ns), then the reset synchronizers release
RELOCK_NS = 1000.0
RELOCK_NOMINAL_NS = {'a': 500.0, 'b': 200.0}


@dataclass
class FrameEvent:
    time_ns: int
    data: bytes
    rxer: Optional[int] = None


@dataclass
class HostCommand:
    time_ns: int
    kind: str
    addr: int
    data: int = 0


@dataclass
class LockLoss:
    pll: str
    start: int
    length: int
    outputs: list = field(default_factory=list)

    @property
    def end(self):
        return self.start + self.length

    def to_json(self):
        return {'pll': self.pll, 'start_ns': int(self.start), 'length_ns': int(self.length),
                'outputs': self.outputs}


def lock_loss(item):
    if item['pll'] not in LOCK_DOMAINS or int(item['length_ns']) <= 0:
        raise ValueError('bad lock loss %s' % item)
    return LockLoss(item['pll'], int(item['start_ns']), int(item['length_ns']), list(item.get('outputs', [])))


@dataclass
class Stimulus:
    lines: dict
    host: list
    clock_stops: list
    duration_ns: int
    ppm: dict
    clk_osc_ppm: float = 0.0
    board_resets: list = field(default_factory=lambda: [POWER_ON])
    checks: dict = field(default_factory=dict)
    description: str = ''
    generated_by: str = ''
    time_base: dict = field(default_factory=dict)
    lock_losses: list = field(default_factory=list)
    update_clock: dict = field(default_factory=dict)


def ahead(number, expected):
    return 0 < (number - expected) % MOD < HALF


# case files

def line_key(name):
    return int(name[1]), name[2]


def line_name(partition, line):
    return 'p%d%s' % (partition, line)


def load_case(path):
    with open(os.path.join(path, 'case.json')) as handle:
        case = json.load(handle)
    lines = {}
    for partition in (0, 1):
        for line in LINES:
            name = os.path.join(path, line_name(partition, line) + '.frames')
            events = []
            if os.path.exists(name):
                with open(name) as handle:
                    for number, text in enumerate(handle, 1):
                        text = text.strip()
                        if not text or text.startswith('#'):
                            continue
                        parts = text.split()
                        try:
                            rxer = None
                            for extra in parts[2:]:
                                key, value = extra.split('=')
                                if key != 'rxer':
                                    raise ValueError(extra)
                                rxer = int(value)
                            events.append(FrameEvent(int(parts[0]), bytes.fromhex(parts[1]), rxer))
                        except (ValueError, IndexError) as error:
                            raise ValueError('%s line %d: %s' % (name, number, error))
            lines[(partition, line)] = events
    host = []
    name = os.path.join(path, 'host.cmds')
    if os.path.exists(name):
        with open(name) as handle:
            for number, text in enumerate(handle, 1):
                text = text.strip()
                if not text or text.startswith('#'):
                    continue
                parts = text.split()
                try:
                    if parts[1] == 'read' and len(parts) == 3:
                        host.append(HostCommand(int(parts[0]), 'read', int(parts[2], 16)))
                    elif parts[1] == 'write' and len(parts) == 4:
                        host.append(HostCommand(int(parts[0]), 'write', int(parts[2], 16),
                                                int(parts[3], 16)))
                    else:
                        raise ValueError(text)
                except (ValueError, IndexError) as error:
                    raise ValueError('%s line %d: %s' % (name, number, error))
    ppm = {}
    for name, value in case.get('ppm', {}).items():
        if name != 'clk_osc':
            ppm[line_key(name)] = float(value)
    stops = [(int(name[1]), name[2], int(start), int(end))
             for name, start, end in case.get('clock_stops', [])]
    resets = [tuple(int(value) for value in item) for item in case.get('board_resets', [])]
    return Stimulus(lines=lines, host=host, clock_stops=stops, duration_ns=int(case['duration_ns']),
                    ppm=ppm, clk_osc_ppm=float(case.get('ppm', {}).get('clk_osc', 0.0)),
                    board_resets=resets or [POWER_ON], checks=case.get('checks', {}),
                    description=case.get('description', ''),
                    generated_by=case.get('generated_by', ''), time_base=case.get('time_base', {}),
                    lock_losses=[lock_loss(item) for item in case.get('lock_losses', [])],
                    update_clock=case.get('update_clock', {}))


def save_case(stimulus, path):
    os.makedirs(path, exist_ok=True)
    comment = '# generated by %s\n' % stimulus.generated_by if stimulus.generated_by else ''
    ppm = {line_name(p, l): stimulus.ppm.get((p, l), 0.0) for p in (0, 1) for l in LINES}
    ppm['clk_osc'] = stimulus.clk_osc_ppm
    case = {'description': stimulus.description, 'duration_ns': int(stimulus.duration_ns), 'ppm': ppm,
            'clock_stops': [[line_name(p, l), int(s), int(e)] for p, l, s, e in stimulus.clock_stops],
            'board_resets': [[int(s), int(n)] for s, n in stimulus.board_resets],
            'checks': stimulus.checks}
    if stimulus.time_base:
        case['time_base'] = stimulus.time_base
    if stimulus.lock_losses:
        case['lock_losses'] = [loss.to_json() for loss in stimulus.lock_losses]
    if stimulus.update_clock:
        case['update_clock'] = stimulus.update_clock
    if stimulus.generated_by:
        case = dict(generated_by=stimulus.generated_by, **case)
    with open(os.path.join(path, 'case.json'), 'w') as handle:
        items = ['  %s: %s' % (json.dumps(key), json.dumps(value)) for key, value in case.items()]
        handle.write('{\n%s\n}\n' % ',\n'.join(items))
    for (partition, line), events in sorted(stimulus.lines.items()):
        name = os.path.join(path, line_name(partition, line) + '.frames')
        if not events:
            if os.path.exists(name):
                os.remove(name)
            continue
        with open(name, 'w') as handle:
            handle.write(comment)
            for event in events:
                extra = '' if event.rxer is None else ' rxer=%d' % event.rxer
                handle.write('%d %s%s\n' % (event.time_ns, bytes(event.data).hex(), extra))
    with open(os.path.join(path, 'host.cmds'), 'w') as handle:
        handle.write(comment)
        for command in stimulus.host:
            if command.kind == 'read':
                handle.write('%d read %04x\n' % (command.time_ns, command.addr))
            else:
                handle.write('%d write %04x %08x\n' % (command.time_ns, command.addr,
                                                        command.data & 0xFFFFFFFF))


# result

class Result:
    def __init__(self):
        self.deltas = {0: [], 1: []}
        self.delta_info = {0: [], 1: []}
        self.loose = {0: {}, 1: {}}
        self.books = {0: {}, 1: {}}
        self.uncertain_series = {0: set(), 1: set()}
        self.counters = {}
        self.counter_bounds = {}
        self.reads = []
        self.host = []
        self.facts = {0: {}, 1: {}}
        self.windows = []
        self.resets = []
        self.warnings = []
        self.ops = {0: ([], [], []), 1: ([], [], [])}

    def to_json(self):
        def deltas(partition):
            return [dict(d) for d in self.deltas[partition]]
        return {
            'deltas': {str(p): deltas(p) for p in (0, 1)},
            'delta_info': {str(p): self.delta_info[p] for p in (0, 1)},
            'loose': {str(p): [[s, q, m] for (s, q), m in sorted(self.loose[p].items())] for p in (0, 1)},
            'books': {str(p): {str(s): b for s, b in sorted(self.books[p].items())} for p in (0, 1)},
            'uncertain_series': {str(p): sorted(self.uncertain_series[p]) for p in (0, 1)},
            'counters': {'%04x' % a: v for a, v in sorted(self.counters.items())},
            'counter_bounds': {'%04x' % a: list(v) for a, v in sorted(self.counter_bounds.items())},
            'reads': [list(r) for r in self.reads],
            'host': self.host,
            'facts': {str(p): self.facts[p] for p in (0, 1)},
            'windows': self.windows,
            'resets': self.resets,
            'warnings': self.warnings,
        }

    @classmethod
    def from_json(cls, data):
        result = cls()
        for p in (0, 1):
            key = str(p)
            result.deltas[p] = data['deltas'][key]
            result.delta_info[p] = data['delta_info'][key]
            result.loose[p] = {(s, q): m for s, q, m in data['loose'][key]}
            result.books[p] = {}
            for series, book in data['books'][key].items():
                book['bid'] = [tuple(level) for level in book['bid']]
                book['ask'] = [tuple(level) for level in book['ask']]
                result.books[p][int(series)] = book
            result.uncertain_series[p] = set(data['uncertain_series'][key])
            result.facts[p] = data['facts'][key]
        result.counters = {int(a, 16): v for a, v in data['counters'].items()}
        result.counter_bounds = {int(a, 16): tuple(v) for a, v in data['counter_bounds'].items()}
        result.reads = [tuple(r) for r in data['reads']]
        result.host = data['host']
        result.windows = data['windows']
        result.resets = data['resets']
        result.warnings = data['warnings']
        return result


# host command schedule, resets and register values over time

class Interval:
    """A time that is only known to lie between early and late, with a nominal value."""
    __slots__ = ('nominal', 'early', 'late')

    def __init__(self, nominal, early, late):
        self.nominal = nominal
        self.early = early
        self.late = late

    def pick(self, edge):
        return getattr(self, edge)

    def as_list(self):
        return [self.nominal, self.early, self.late]


class Timeline:
    def __init__(self, stimulus, warnings):
        self.stimulus = stimulus
        self.warnings = warnings
        self.commands = []
        self.resets = []
        self.writes = {}
        self.board = []

        resets = sorted(stimulus.board_resets)
        if not resets or resets[0][0] != 0:
            resets.insert(0, POWER_ON)
        for start, length in resets:
            self.board.append((start, start + length))
            end_core = start + length + STARTUP_NS
            for domain in DOMAINS + ('host', 'board'):
                late = end_core if domain == 'core' else start + length
                self.resets.append({'domain': domain, 'cause': 'board',
                                    'start': Interval(start, start, start),
                                    'end': Interval(start + length, start + length, late)})

        # PLL A out of lock holds the domains that it clocks, and PLL B with it, until both relock.
        # PLL B out of lock holds the core alone, and the time base runs on.
        self.losses = []
        self.time_restarts = []
        for loss in sorted(stimulus.lock_losses, key=lambda item: item.start):
            start, end = loss.start, loss.end
            self.losses.append((start, end, loss.pll))
            if loss.pll == 'a':
                self.time_restarts.append((start, end))
            for domain in LOCK_DOMAINS[loss.pll]:
                late = end + RELOCK_NS + (STARTUP_NS if domain == 'core' else 0.0)
                self.resets.append({'domain': domain, 'cause': 'lock', 'start': Interval(start, start, start),
                                    'end': Interval(end + RELOCK_NOMINAL_NS[loss.pll], end, late)})

        self.schedule()

    def schedule(self):
        nominal = early = late = None
        held = 0
        held_since = {}
        for index, command in enumerate(self.stimulus.host):
            time = command.time_ns
            if nominal is None:
                start = Interval(time, time, time)
            else:
                start = Interval(max(time, nominal + HOST_NOMINAL_NS), max(time, early),
                                 max(time, late + HOST_COMMAND_NS))
            nominal, early, late = start.nominal, start.early, start.late
            effect = Interval(start.nominal + HOST_NOMINAL_EFFECT_NS, start.early,
                              start.late + HOST_COMMAND_NS)
            self.commands.append({'command': command, 'start': start, 'effect': effect, 'index': index})

            for begin, finish in self.board:
                if begin <= effect.nominal and effect.early <= finish + STARTUP_NS:
                    held = 0
                    held_since = {}
            if command.kind != 'write':
                continue
            self.writes.setdefault(command.addr, []).append((effect, command.data, index))
            if command.addr != rg.RESET_CONTROL:
                continue
            value = command.data & 0x7F
            for bit, domain in enumerate(DOMAINS):
                mask = 1 << bit
                if value & mask and not held & mask:
                    held_since[domain] = effect
                elif held & mask and not value & mask:
                    self.resets.append({'domain': domain, 'cause': 'host', 'start': held_since.pop(domain),
                                        'end': effect, 'release': index})
            held = value
            if command.data & 0x80:
                end = Interval(effect.nominal + HOST_RESET_NS, effect.early + HOST_RESET_NS,
                               effect.late + HOST_RESET_NS)
                self.resets.append({'domain': 'host', 'cause': 'host', 'start': effect, 'end': end,
                                    'release': index})
                for domain, since in held_since.items():
                    self.resets.append({'domain': domain, 'cause': 'host', 'start': since, 'end': end,
                                        'release': index})
                held = 0
                held_since = {}
        end = self.stimulus.duration_ns
        for domain, since in held_since.items():
            self.resets.append({'domain': domain, 'cause': 'host', 'start': since,
                                'end': Interval(INFINITY, INFINITY, INFINITY)})

    def domain_resets(self, *domains):
        return [r for r in self.resets if r['domain'] in domains]

    def core_resets(self):
        return [r for r in self.resets if r['domain'] == 'core']

    def windows(self, *domains):
        return [(r['start'].early - RESET_BEFORE_NS, r['end'].late + RESET_AFTER_NS)
                for r in self.resets if r['domain'] in domains]

    def register_events(self, addr):
        """Writes and resets of one register as (Interval, value), in order."""
        events = []
        partition = (addr >> 12) - 1 if addr >= 0x1000 else None
        if partition in (0, 1):
            default = rg.reset_values(partition).get(addr, 0)
            domains = ('core', 'board')
        else:
            default = 0
            domains = ('host', 'board')
        for reset in self.resets:
            if reset['domain'] in domains:
                # the specification leaves the host block registers open after a host reset alone
                value = None if reset['domain'] == 'host' and reset['cause'] == 'host' else default
                events.append((reset['start'], value, -1))
        for effect, value, index in self.writes.get(addr, []):
            if addr == rg.RESET_CONTROL:
                value &= 0x7F
            events.append((effect, value, index))
        events.sort(key=lambda item: (item[0].nominal, item[2]))
        return events

    def value(self, addr, time, edge='nominal'):
        value = None
        for interval, new, _ in self.register_events(addr):
            if interval.pick(edge) <= time:
                value = new
        return value

    def changing(self, addr, early, late, before=None):
        """Whether a write or reset of addr may take effect between early and late.

        Writes that come after command number before cannot, because commands run in order.
        """
        for interval, _, index in self.register_events(addr):
            if before is not None and index >= before:
                continue
            if interval.early <= late and early <= interval.late:
                return True
        return False

    def in_reset(self, domains, time, edge='nominal'):
        for reset in self.resets:
            if reset['domain'] in domains and reset['start'].pick(edge) <= time < reset['end'].pick(edge):
                return True
        return False

    def reset_near(self, domains, early, late):
        for reset in self.resets:
            if reset['domain'] not in domains:
                continue
            for edge in (reset['start'], reset['end']):
                if edge.early - 1000.0 <= late and early <= edge.late + 1000.0:
                    return True
        return False


# receive MAC

class Copy:
    __slots__ = ('line', 'seq', 'heartbeat', 'frame_start', 'frame_end', 'sfd', 'release', 'first', 'data')


def filter_reason(data, mac, ip, port):
    if len(data) < fm.HEADER_BYTES:
        return 'short', 0
    if int.from_bytes(data[0:6], 'big') != mac:
        return 'dst_mac', 0
    if data[12] != 0x08 or data[13] != 0x00:
        return 'ethertype', 0
    header = data[14:34]
    if header[0] != 0x45:
        return 'version_ihl', 0
    if ((header[6] << 8) | header[7]) & 0x3FFF:
        return 'fragment', 0
    if header[9] != 17:
        return 'protocol', 0
    if fm.ip_checksum(header) != 0:
        return 'checksum', 0
    if int.from_bytes(header[16:20], 'big') != ip:
        return 'dst_ip', 0
    total = (header[2] << 8) | header[3]
    udp_length = (data[38] << 8) | data[39]
    count = (total - 28) // 32
    if (total - 28) % 32 or not 1 <= count <= fm.MAX_MESSAGES or udp_length != total - 20:
        return 'length', 0
    if ((data[36] << 8) | data[37]) != port:
        return 'dst_port', 0
    return None, count


class Counters:
    """Counter events per register address: time, weight and whether the event is uncertain."""

    def __init__(self):
        self.times = {}
        self.values = {}
        self.prefixes = {}

    def add(self, addr, time, weight=1, uncertain=False):
        times = self.times.get(addr)
        if times is None:
            times = self.times[addr] = array('d')
            self.values[addr] = array('q')
        times.append(time)
        self.values[addr].append(2 * weight + (1 if uncertain else 0))
        self.prefixes.pop(addr, None)

    def prefix(self, addr):
        if addr not in self.prefixes:
            times = self.times.get(addr, array('d'))
            values = self.values.get(addr, array('q'))
            order = sorted(range(len(times)), key=times.__getitem__)
            total = [0]
            certain = [0]
            for index in order:
                weight = values[index] >> 1
                total.append(total[-1] + weight)
                certain.append(certain[-1] + (0 if values[index] & 1 else weight))
            self.prefixes[addr] = ([times[i] for i in order], total, certain)
        return self.prefixes[addr]

    def bounds(self, addr, early, late, settle, windows):
        """Bounds of a read sampled between early and late, or None inside a reset window."""
        last = None
        for start, end in windows:
            if start <= late and early <= end:
                return None
            if end < early and (last is None or end > last[1]):
                last = (start, end)
        times, total, certain = self.prefix(addr)
        upto = lambda time: bisect.bisect_right(times, time)
        start, end = last if last is not None else (-INFINITY, -INFINITY)
        cut = early - settle
        first = bisect.bisect_left(times, start)
        window_end = upto(end)
        middle_end = upto(max(cut, end))
        tail_end = upto(late)
        low = certain[middle_end] - certain[window_end]
        high = (total[window_end] - total[first]) + (total[middle_end] - total[window_end]) \
            + (total[tail_end] - total[middle_end])
        # the lost counter adds whole distances, so its sum can pass 2^32 and wrap
        if high == low:
            return low % MOD, low % MOD
        return low % MOD, (high % MOD if high < MOD else None)

    def count(self, addr):
        return self.prefix(addr)[1][-1]


def receive(partition, line, frames, timeline, counters, warnings):
    copies = []
    base = lambda name: rg.address(partition, line, name)
    domain = 'rx%d%s' % (partition, line)
    resets = timeline.domain_resets(domain)
    stops = [(s, e) for p, l, s, e in timeline.stimulus.clock_stops if p == partition and l == line]
    previous_end = -INFINITY
    addresses = [base(n) for n in ('DST_MAC_HI', 'DST_MAC_LO', 'DST_IP', 'DST_PORT')]
    filter_changes = []
    for addr in addresses:
        filter_changes.extend(interval for interval, _, index in timeline.register_events(addr) if index >= 0)
    control = base('CONTROL')
    control_changes = [interval for interval, _, index in timeline.register_events(control) if index >= 0]

    for number, frame in enumerate(sorted(frames, key=lambda f: f.time_ns)):
        data = bytes(frame.data)
        start = float(frame.time_ns)
        end = start + (fm.PREAMBLE_BYTES + len(data)) * BYTE_NS
        if start < previous_end + fm.INTERFRAME_BYTES * BYTE_NS - 1:
            warnings.append('%s frame at %d ns overlaps the previous frame' % (line_name(partition, line),
                                                                              frame.time_ns))
        previous_end = end
        for stop, restart in stops:
            if start < restart and stop < end + fm.INTERFRAME_BYTES * BYTE_NS:
                warnings.append('%s frame at %d ns falls in a clock stop' % (line_name(partition, line),
                                                                            frame.time_ns))
        for interval in filter_changes:
            if interval.early - 1000.0 < end and start < interval.late + 1000.0:
                warnings.append('%s frame at %d ns meets a filter register write'
                                % (line_name(partition, line), frame.time_ns))
        for interval in control_changes:
            if interval.early - 1000.0 < end and start < interval.late + 1000.0:
                warnings.append('%s frame at %d ns meets a write of CONTROL'
                                % (line_name(partition, line), frame.time_ns))
        if not timeline.value(control, start) & 1:
            continue

        window = False
        hidden = False
        for reset in resets:
            if reset['start'].late <= start and end <= reset['end'].early:
                hidden = True
            elif reset['cause'] != 'board' and reset['start'].early - RESET_BEFORE_NS <= end \
                    and start <= reset['end'].late + RESET_AFTER_NS:
                window = True
        if hidden:
            continue

        mac = ((timeline.value(addresses[0], start) & 0xFFFF) << 32) | timeline.value(addresses[1], start)
        ip = timeline.value(addresses[2], start)
        port = timeline.value(addresses[3], start) & 0xFFFF
        reason, count = filter_reason(data, mac, ip, port)
        if reason is not None:
            counters.add(base('FRAMES_FILTERED'), end, 1, window)
            continue

        size = len(data)
        rxer = frame.rxer if frame.rxer is not None and frame.rxer < size else None
        for index in range(count):
            last = fm.HEADER_BYTES + 32 * index + 31
            if last >= size or (rxer is not None and last >= rxer):
                break
            body = data[last - 31:last + 1]
            release = start + (fm.PREAMBLE_BYTES + last + 1) * BYTE_NS
            if fm.crc32(body[:28]) != int.from_bytes(body[28:], 'big'):
                counters.add(base('MESSAGE_CRC_ERROR'), release, 1, window)
                continue
            counters.add(base('MESSAGES'), release, 1, window)
            copy = Copy()
            copy.line = LINES.index(line)
            copy.seq = int.from_bytes(body[0:4], 'big')
            copy.heartbeat = body[6] == fm.HEARTBEAT
            copy.frame_start = start
            copy.frame_end = end
            copy.sfd = start + fm.PREAMBLE_BYTES * BYTE_NS
            copy.release = release
            copy.first = release
            copy.data = body
            copies.append(copy)

        if size < fm.HEADER_BYTES + 32 * count:
            counters.add(base('FRAMES_TRUNCATED'), end, 1, window)
        elif (size < fm.HEADER_BYTES + 32 * count + fm.FCS_BYTES or rxer is not None
              or not fm.fcs_ok(data)):
            counters.add(base('FRAMES_FCS_ERROR'), end, 1, window)
        else:
            counters.add(base('FRAMES_OK'), end, 1, window)
    return copies


# arbiter

class LineState:
    """Down and disabled intervals of one line for one timing variant."""

    def __init__(self, down, disabled):
        self.down = merge(down)
        self.disabled = merge(disabled)
        self.down_starts = [s for s, _ in self.down]
        self.disabled_starts = [s for s, _ in self.disabled]

    @staticmethod
    def inside(intervals, starts, time):
        index = bisect.bisect_right(starts, time) - 1
        return index >= 0 and time < intervals[index][1]

    def is_down(self, time):
        return self.inside(self.down, self.down_starts, time)

    def is_disabled(self, time):
        return self.inside(self.disabled, self.disabled_starts, time)

    def edges(self):
        return [t for interval in self.down + self.disabled for t in interval if t != INFINITY]


def merge(intervals):
    out = []
    for start, end in sorted(intervals):
        if end <= start:
            continue
        if out and start <= out[-1][1]:
            out[-1] = (out[-1][0], max(out[-1][1], end))
        else:
            out.append((start, end))
    return out


class ArbiterRun:
    def __init__(self, keep):
        self.keep = keep
        self.forwarded = []
        self.stream = array('q')
        self.gaps = []
        self.states = []
        self.counters = Counters()


def line_states(partition, timeline, edge):
    states = []
    shift = {'nominal': 0.0, 'early': -LINE_MARGIN_NS, 'late': LINE_MARGIN_NS}[edge]
    for line in LINES:
        down = []
        for p, l, stop, restart in timeline.stimulus.clock_stops:
            if p == partition and l == line:
                down.append((stop + LINE_DOWN_NS + shift, restart + CLOCK_ALIVE_NS + shift))
        for reset in timeline.domain_resets('rx%d%s' % (partition, line)):
            down.append((reset['start'].pick(edge), reset['end'].pick(edge)))
        disabled = []
        since = None
        for interval, value, _ in timeline.register_events(rg.address(partition, line, 'CONTROL')):
            time = interval.pick(edge)
            if not value & 1 and since is None:
                since = time
            elif value & 1 and since is not None:
                disabled.append((since, time))
                since = None
        if since is not None:
            disabled.append((since, INFINITY))
        states.append(LineState(down + disabled, disabled))
    return states


def arbitrate(partition, copies, timeline, variant, windows, keep):
    delays = variant.get('delays', (0.0, 0.0))
    hold_shift = variant.get('hold', 0.0)
    edge = variant.get('edge', 'nominal')
    run = ArbiterRun(keep)
    add = run.counters.add
    base = lambda name: rg.address(partition, 'arbiter', name)
    a_forwarded, a_duplicates, a_gaps, a_lost, a_heartbeats, a_expiries, a_discarded = (
        base(n) for n in ('FORWARDED', 'DUPLICATES', 'GAPS', 'LOST', 'HEARTBEATS', 'HOLD_EXPIRIES',
                          'DISCARDED'))

    lines = line_states(partition, timeline, edge)
    core = [(r['start'].pick(edge), r['end'].pick(edge)) for r in timeline.core_resets()]
    rx = [[(r['start'].pick(edge), r['end'].pick(edge))
           for r in timeline.domain_resets('rx%d%s' % (partition, line))] for line in LINES]
    holds = sorted((interval.pick(edge), value)
                   for interval, value, _ in timeline.register_events(base('HOLD_CYCLES')))
    hold_times = [t for t, _ in holds]

    def hold_ns(time):
        index = bisect.bisect_right(hold_times, time) - 1
        cycles = holds[index][1] if index >= 0 else DEFAULT_HOLD_CYCLES
        return cycles * CORE_NS + hold_shift

    arrivals = []
    for copy in copies:
        time = copy.release + delays[copy.line]
        if core and any(s <= time < e for s, e in core):
            continue
        if rx[copy.line] and any(copy.frame_start < e and time >= s for s, e in rx[copy.line]):
            continue
        arrivals.append((time, copy.line, copy))
    arrivals.sort(key=lambda item: (item[0], item[1]))

    boundaries = set(hold_times)
    for state in lines:
        boundaries.update(state.edges())
    for start, end in core:
        boundaries.add(start)
        boundaries.add(end)
    boundaries = sorted(b for b in boundaries if abs(b) != INFINITY)
    core_starts = sorted(s for s, _ in core)
    rx_starts = [sorted(s for s, _ in intervals) for intervals in rx]
    rx_index = [0, 0]

    queues = (deque(), deque())
    marks = [None, None]
    expected = None
    epoch = 0
    hole_since = None
    states = run.states
    forwarded = run.forwarded
    stream = run.stream

    index = 0
    count = len(arrivals)
    boundary = 0
    core_index = 0
    now = -INFINITY
    while True:
        t_arrival = arrivals[index][0] if index < count else INFINITY
        t_boundary = boundaries[boundary] if boundary < len(boundaries) else INFINITY
        t_timer = max(now, hole_since + hold_ns(now)) if hole_since is not None else INFINITY
        now = min(t_arrival, t_boundary, t_timer)
        if now == INFINITY:
            break
        while boundary < len(boundaries) and boundaries[boundary] <= now:
            boundary += 1
        while core_index < len(core_starts) and core_starts[core_index] <= now:
            core_index += 1
            queues[0].clear()
            queues[1].clear()
            marks = [None, None]
            expected = None
            epoch = 0
            hole_since = None
            states.append((now, None, 0, False))
        # a receive reset clears its line FIFO without a count
        for line in (0, 1):
            while rx_index[line] < len(rx_starts[line]) and rx_starts[line][rx_index[line]] <= now:
                rx_index[line] += 1
                queues[line].clear()
        while index < count and arrivals[index][0] <= now:
            _, line, copy = arrivals[index]
            queues[line].append(copy)
            index += 1

        # settle every decision that this instant allows
        while True:
            progress = False
            for line in (0, 1):
                queue = queues[line]
                down = lines[line].is_down(now)
                if down:
                    marks[line] = None
                while queue:
                    copy = queue[0]
                    if down:
                        queue.popleft()
                        add(a_discarded, now)
                    elif copy.heartbeat:
                        queue.popleft()
                        add(a_heartbeats, now)
                        if expected is None:
                            expected = copy.seq
                            states.append((now, expected, epoch, False))
                        else:
                            marks[line] = copy.seq
                    elif expected is not None and copy.seq != expected and not ahead(copy.seq, expected):
                        queue.popleft()
                        add(a_duplicates, now)
                    else:
                        break
                    progress = True
            for line in (0, 1):
                if marks[line] is not None and (expected is None or not ahead(marks[line], expected)):
                    marks[line] = None

            if expected is None:
                heads = [(queues[l][0].release + delays[l], l) for l in (0, 1) if queues[l]]
                if not heads:
                    break
                expected = queues[min(heads)[1]][0].seq
                states.append((now, expected, epoch, False))

            for line in (0, 1):
                queue = queues[line]
                if queue and queue[0].seq == expected:
                    copy = queue.popleft()
                    if keep:
                        forwarded.append((copy, now, epoch))
                    if not in_windows(copy.first, windows):
                        stream.append((copy.seq << 16) | epoch)
                    add(a_forwarded, now)
                    expected = (expected + 1) % MOD
                    progress = True
                    break
            if progress:
                continue

            passed = []
            for line in (0, 1):
                if lines[line].is_down(now):
                    continue
                queue = queues[line]
                held = [number for number in (queue[0].seq if queue else None, marks[line])
                        if number is not None and ahead(number, expected)]
                if held:
                    passed.append((line, min(held, key=lambda n: (n - expected) % MOD)))
            if not passed:
                if hole_since is not None:
                    hole_since = None
                    states.append((now, expected, epoch, False))
                break
            if hole_since is None:
                hole_since = now
                states.append((now, expected, epoch, True))
            cause = None
            if len(passed) == 2:
                cause = 'both'
            elif lines[1 - passed[0][0]].is_down(now):
                cause = 'down'
            elif now >= hole_since + hold_ns(now) - 1e-6:
                cause = 'timer'
            if cause is None:
                break
            target = min((number for _, number in passed), key=lambda n: (n - expected) % MOD)
            add(a_gaps, now)
            add(a_lost, now, (target - expected) % MOD)
            if cause == 'timer':
                add(a_expiries, now)
            epoch = (epoch + 1) & 0xFFFF
            run.gaps.append({'time': now, 'from': expected, 'to': target, 'cause': cause, 'epoch': epoch,
                             'hole_since': hole_since})
            expected = target
            hole_since = None
            states.append((now, expected, epoch, False))
    return run


VARIANTS = (
    {'name': 'nominal'},
    {'name': 'line A late', 'delays': (LINE_MARGIN_NS, 0.0)},
    {'name': 'line B late', 'delays': (0.0, LINE_MARGIN_NS)},
    {'name': 'hold short', 'hold': -HOLD_MARGIN_NS},
    {'name': 'hold long', 'hold': HOLD_MARGIN_NS},
    {'name': 'host early', 'edge': 'early'},
    {'name': 'host late', 'edge': 'late'},
)


def in_windows(time, windows):
    for start, end in windows:
        if start <= time <= end:
            return True
    return False


def outcome_difference(reference, other, windows):
    if reference.stream != other.stream:
        for index, (a, b) in enumerate(zip(reference.stream, other.stream)):
            if a != b:
                return ('message %d forwarded as seq %d epoch %d against seq %d epoch %d'
                        % (index, b >> 16, b & 0xFFFF, a >> 16, a & 0xFFFF))
        return '%d messages forwarded against %d' % (len(other.stream), len(reference.stream))
    gaps = [(g['from'], g['to']) for g in reference.gaps if not in_windows(g['time'], windows)]
    gaps2 = [(g['from'], g['to']) for g in other.gaps if not in_windows(g['time'], windows)]
    if gaps != gaps2:
        return 'gaps %s against %s' % (gaps2, gaps)
    return None


# the whole model

def simulate(stimulus, variants=True):
    """Expected outcome of a stimulus.

    The engine is taken to be up 10 us after the power-on reset, and messages released before
    the reset window closes (16 us) are not predicted exactly. Result.warnings lists every
    decision that the stimulus leaves too close to a timing edge.
    """
    result = Result()
    warnings = result.warnings
    timeline = Timeline(stimulus, warnings)
    counters = Counters()
    windows = timeline.windows('core')
    result.windows = [[s, e] for s, e in windows]
    for reset in timeline.resets:
        item = {'domain': reset['domain'], 'cause': reset['cause'], 'start': reset['start'].as_list(),
                'end': reset['end'].as_list()}
        if 'release' in reset:
            item['release'] = reset['release']
        result.resets.append(item)

    last_traffic = 0.0
    for frames in stimulus.lines.values():
        for frame in frames:
            last_traffic = max(last_traffic, frame.time_ns + (8 + len(frame.data)) * BYTE_NS)

    runs = {}
    for partition in (0, 1):
        copies = []
        for line in LINES:
            frames = stimulus.lines.get((partition, line), [])
            copies.extend(receive(partition, line, frames, timeline, counters, warnings))
        first = {}
        for copy in copies:
            if copy.release < first.get(copy.seq, INFINITY):
                first[copy.seq] = copy.release
        for copy in copies:
            copy.first = first[copy.seq]
        up = timeline.board[0][1] + STARTUP_NS
        early = [c for c in copies if c.release < up]
        if early:
            warnings.append('P%d message %d released at %.0f ns, before the engine is up at %.0f ns'
                            % (partition, early[0].seq, early[0].release, up))
        chosen = VARIANTS if variants else VARIANTS[:1]
        runs[partition] = [arbitrate(partition, copies, timeline, variant, windows, index == 0)
                           for index, variant in enumerate(chosen)]
        for variant, run in zip(chosen[1:], runs[partition][1:]):
            difference = outcome_difference(runs[partition][0], run, windows)
            if difference:
                warnings.append('P%d arbitration depends on timing (%s): %s'
                                % (partition, variant['name'], difference))
        gaps = runs[partition][0].gaps
        for first, second in zip(gaps, gaps[1:]):
            if second['time'] - first['time'] < STATUS_SPACING_NS:
                warnings.append('P%d gaps at %.0f and %.0f ns are too close for one status delta each'
                                % (partition, first['time'], second['time']))
        build(partition, runs[partition][0], copies, timeline, counters, result, windows)
        result.facts[partition]['gaps'] = gaps
        result.facts[partition]['last_traffic_ns'] = last_traffic

    expectations(stimulus, timeline, counters, runs, result, windows, last_traffic)
    return result


class Directory:
    """True LRU directory of one partition, exact while every operation comes at least
    DIRECTORY_SETTLE_NS after the previous miss, when every refill, replay and write-back is done."""

    def __init__(self, partition, add):
        self.add = add
        self.address = {name: rg.address(partition, 'directory', name)
                        for name in ('HITS', 'MISSES', 'PARKED', 'REPLAYED', 'DIRTY_EVICTIONS', 'CLEAN_EVICTIONS')}
        self.address.update({name: rg.address(partition, 'spill', name)
                             for name in ('REFILL_SRAM', 'REFILL_EMPTY', 'WRITEBACKS', 'VB_HIGH_WATER')})
        self.broken = None
        self.clear()

    def clear(self):
        self.ways = {}
        self.written = set()
        self.last_miss = -INFINITY
        self.victims = False

    def operation(self, series, time, changed, uncertain):
        count = lambda name: self.add(self.address[name], time, 1, uncertain)
        if self.broken is None and time - self.last_miss < DIRECTORY_SETTLE_NS:
            self.broken = time
        ways = self.ways.setdefault(series & 0xFF, [])
        for way in ways:
            if way[0] == series:
                ways.remove(way)
                ways.append(way)
                way[1] = way[1] or changed
                count('HITS')
                return
        self.last_miss = time
        for name in ('MISSES', 'PARKED', 'REPLAYED'):
            count(name)
        if len(ways) == 4:
            victim = ways.pop(0)
            if victim[1]:
                count('DIRTY_EVICTIONS')
                count('WRITEBACKS')
                self.written.add(victim[0])
                if not self.victims:
                    count('VB_HIGH_WATER')
                    self.victims = True
            else:
                count('CLEAN_EVICTIONS')
        count('REFILL_SRAM' if series in self.written else 'REFILL_EMPTY')
        ways.append([series, changed])


def status_delta(reason, epoch):
    return {'series': fm.STATUS_SERIES, 'seq': 0, 'op': fm.OP_STATUS, 'side': 0, 'level': reason,
            'stale': 1, 'crossed': 0, 'locked': 0, 'price': 0, 'qty': 0, 'age': 0, 'epoch': epoch,
            'reason': reason}


def build(partition, run, copies, timeline, counters, result, windows):
    """Decoder, directory occupancy, books and deltas of the nominal arbitration."""
    warnings = result.warnings
    base = lambda block, name: rg.address(partition, block, name)
    a_operations = base('decoder', 'OPERATIONS')
    a_unknown = base('decoder', 'UNKNOWN')
    a_deltas = base('directory', 'DELTAS')
    a_no_change = base('directory', 'NO_CHANGE')
    a_mismatch = base('directory', 'LEVEL_MISMATCH')
    a_reads = base('directory', 'BOOK_READS')
    a_first = ('first touch', partition)
    add = counters.add
    directory = Directory(partition, add)

    good = {}
    for copy in copies:
        if not copy.heartbeat:
            good.setdefault(copy.seq, []).append(copy)

    # book reads, resets and gaps join the forwarded stream in time order
    items = [(time, 2, copy, epoch) for copy, time, epoch in run.forwarded]
    book_series = base('book', 'BOOK_SERIES')
    hold_writes = [c for c in timeline.commands
                   if c['command'].kind == 'write' and c['command'].addr == base('arbiter', 'HOLD_CYCLES')]
    for command in timeline.commands:
        c = command['command']
        if c.kind == 'write' and c.addr == book_series:
            items.append((command['effect'].nominal, 3, command, None))
    for reset in timeline.core_resets():
        items.append((reset['start'].nominal, 0, reset, None))
        if reset['end'].nominal != INFINITY:
            items.append((reset['end'].nominal, 4, reset, None))
    for gap in run.gaps:
        items.append((gap['time'], 1, gap, None))
    items.sort(key=lambda item: (item[0], item[1]))

    deltas = result.deltas[partition]
    info = result.delta_info[partition]
    loose = result.loose[partition]
    racing = {series for p, series in timeline.stimulus.checks.get('book_race', []) if p == partition}
    held = {series for p, series in timeline.stimulus.checks.get('held_book_reads', []) if p == partition}
    histories = {series: [] for series in racing}
    records = {}
    touched = set()
    uncertain = set()
    sets = {}
    broken = None
    book_reads = []
    epoch_now = 0
    # the last delta of each series since the core reset, which the age counts from
    last_delta = {}
    op_times, op_series, op_changed = result.ops[partition]

    for time, kind, item, epoch in items:
        if kind == 0:
            op_times.append(time)
            op_series.append(-1)
            op_changed.append(False)
            records = {}
            for history in histories.values():
                history.append({'seq': None, 'first_ns': time, 'reset': True})
            sets = {}
            uncertain = set()
            epoch_now = 0
            last_delta = {}
            directory.clear()
            continue

        if kind == 1:
            epoch_now = item['epoch']
            deltas.append(status_delta(fm.REASON_GAP, epoch_now))
            info.append({'kind': 'status', 'trigger_ns': time, 'optional': False})
            # a timer already past a new HOLD_CYCLES confirms when the write lands, which only
            # the observed start of the write pins down
            for command in hold_writes:
                if item['cause'] == 'timer' and command['effect'].nominal == time:
                    info[-1]['hold_command'] = command['index']
            continue

        if kind == 4:
            deltas.append(status_delta(fm.REASON_CORE_RESET, 0))
            info.append({'kind': 'status', 'trigger_ns': item['end'].late, 'cause': item['cause'],
                         'release_command': item.get('release'), 'optional': False})
            continue

        if kind == 3:
            series = item['command'].data & 0xFFFF
            effect = item['effect']
            window = in_windows(time, windows)
            read = {'series': series, 'early': effect.early, 'late': effect.late, 'index': item['index'],
                    'record': None, 'stale': None, 'updated_seq': None}
            if series in racing:
                read['race'] = True
            elif series in held and timeline.in_reset(('sram',), time):
                read['held'] = held_read(timeline, effect, warnings, partition, series)
            elif series not in uncertain and not window:
                record = records.get(series) or bk.Record(series)
                read['record'] = record.copy()
                read['stale'] = record.stale(epoch_now)
                read['updated_seq'] = last_delta.get(series)
            book_reads.append(read)
            op_times.append(time)
            op_series.append(series)
            op_changed.append(2)
            add(a_reads, time, 1, window)
            touch(series, sets, add, a_first, time, window)
            directory.operation(series, time, False, window)
            if broken is None and len(sets[series & 0xFF]) > 4:
                broken = time
            continue

        copy = item
        window = in_windows(copy.first, windows)
        body = copy.data
        kind_of = bk.KIND_OF_TYPE.get(body[6])
        if kind_of is None:
            add(a_unknown, time, 1, window)
            continue
        add(a_operations, time, 1, window)
        series = (body[4] << 8) | body[5]
        side = body[7] & 1
        level = body[8] & 3
        price = int.from_bytes(body[12:16], 'big')
        qty = int.from_bytes(body[16:20], 'big')
        touched.add(series)
        first_touch = touch(series, sets, add, a_first, time, window)
        if broken is None and len(sets[series & 0xFF]) > 4:
            broken = time
        if window:
            uncertain.add(series)
        elif kind_of == bk.KIND_SNAPSHOT_START:
            uncertain.discard(series)
        unsure = series in uncertain
        if unsure:
            last_delta.setdefault(series, None)

        record = records.get(series)
        if record is None:
            record = records[series] = bk.Record(series)
        before = (record.bid[:], record.ask[:], record.snap_epoch, record.snap_open, record.fresh)
        change = bk.update(record, kind_of, side, level, price, qty, epoch)
        op_times.append(time)
        op_series.append(series)
        changed = before != (record.bid, record.ask, record.snap_epoch, record.snap_open, record.fresh)
        record.written = record.written or changed
        op_changed.append(changed)
        if series in histories:
            histories[series].append({'seq': copy.seq, 'forward_ns': time, 'record': record.copy(),
                                      'first_ns': min(c.release for c in good.get(copy.seq, (copy,)))})
        directory.operation(series, time, changed, window)
        copies_here = good.get(copy.seq, (copy,))
        if unsure:
            loose[(series, copy.seq)] = {'type': body[6], 'side': side, 'level': level, 'price': price,
                                         'qty': qty, 'epoch': epoch, 'release_ns': copy.release,
                                         'first_ns': min(c.release for c in copies_here),
                                         'copies': sorted({(c.release, c.sfd, c.frame_end)
                                                           for c in copies_here})}
        if change is None:
            add(a_no_change, time, 1, unsure)
            continue
        op, where, price, qty = change
        add(a_deltas, time, 1, unsure)
        levelled = op in (fm.OP_INSERT, fm.OP_CHANGE, fm.OP_DELETE)
        if levelled and where != level:
            add(a_mismatch, time, 1, unsure)
        # The age is exact only for the first delta of a series since the core reset. Otherwise it
        # depends on the slots of the two operations, which the checker bounds from the port times.
        crossed, locked = bk.flags(record)
        first_delta = series not in last_delta
        last_delta[series] = copy.seq
        deltas.append({'series': series, 'seq': copy.seq, 'op': op, 'side': side if levelled else 0,
                       'level': where, 'stale': int(record.stale(epoch)), 'crossed': crossed,
                       'locked': locked, 'price': price, 'qty': qty,
                       'age': bk.AGE_LIMIT if first_delta else None, 'epoch': epoch})
        info.append({'kind': 'data', 'optional': unsure, 'forward_ns': time, 'first_touch': first_touch,
                     'first_ns': min(c.release for c in copies_here),
                     'copies': sorted({(c.release, c.sfd, c.frame_end) for c in copies_here})})

    for series in touched | {read['series'] for read in book_reads}:
        record = records.get(series) or bk.Record(series)
        result.books[partition][series] = record.book()
    result.uncertain_series[partition] = set(uncertain)

    facts = result.facts[partition]
    facts['book_reads'] = [{'series': r['series'], 'early': r['early'], 'late': r['late'],
                            'index': r['index'], 'stale': r['stale'], 'updated_seq': r['updated_seq'],
                            'held': r.get('held'),
                            'spare': r['record'].spare() if r['record'] else None,
                            'words': r['record'].words() if r['record'] else None}
                           for r in book_reads]
    facts['directory_exact_until'] = broken
    facts['directory_sparse_until'] = directory.broken
    facts['distinct_series'] = sum(len(s) for s in sets.values())
    facts['empty_way_fills'] = sum(min(4, len(s)) for s in sets.values())

    # a racing read may take any prefix of its series' updates and either side of a gap, which
    # the checker bounds from the observed times; every other read keeps clear of both
    races = facts['book_races'] = []
    for read in book_reads:
        if not read.get('race'):
            continue
        history = histories[read['series']]
        low = read['early'] - BOOK_RACE_NS
        high = read['late'] + BOOK_RACE_NS
        state = {'seq': None, 'first_ns': None, 'record': bk.Record(read['series'])}
        window = []
        for entry in history:
            if entry['first_ns'] > high:
                break
            if entry.get('reset'):
                entry = {'seq': None, 'first_ns': entry['first_ns'], 'record': bk.Record(read['series'])}
            if entry['first_ns'] < low:
                state = entry
            else:
                window.append(entry)
        candidates = [{'seq': e['seq'], 'first_ns': e['first_ns'], 'spare': e['record'].spare(),
                       'words': e['record'].words()} for e in [state] + window]
        before = [g for g in run.gaps if g['time'] < low]
        races.append({'index': read['index'], 'series': read['series'], 'candidates': candidates,
                      'epoch_before': before[-1]['epoch'] if before else 0,
                      'gaps': [{'epoch': g['epoch'], 'time': g['time']} for g in run.gaps
                               if low <= g['time'] <= high]})

    # a book read must not meet an update of its own series or a gap
    for read in book_reads:
        if read['record'] is None:
            continue
        low = read['early'] - BOOK_QUIET_NS
        high = read['late'] + BOOK_QUIET_NS
        for other, time, _ in run.forwarded:
            if low <= time <= high and ((other.data[4] << 8) | other.data[5]) == read['series'] \
                    and other.data[6] in bk.KIND_OF_TYPE:
                warnings.append('P%d book read of series %d meets message %d at %.0f ns'
                                % (partition, read['series'], other.seq, time))
        for gap in run.gaps:
            if low <= gap['time'] <= high:
                warnings.append('P%d book read of series %d meets a gap' % (partition, read['series']))


def held_read(timeline, effect, warnings, partition, series):
    """The core reset that drops a book read whose refill waits on the SRAM domain held in reset.

    The SRAM reset must be in force from before the read to after the core reset starts, so the
    refill cannot complete, and no other core reset may come between. Returns the core reset's start.
    """
    core = [r for r in timeline.core_resets() if r['start'].late > effect.late]
    sram = [r for r in timeline.domain_resets('sram') if r['start'].late < effect.early]
    for reset in sorted(core, key=lambda r: r['start'].nominal)[:1]:
        for hold in sram:
            if hold['end'].early > reset['start'].late:
                return reset['start'].late
    warnings.append('P%d book read of series %d is not held on the SRAM reset up to a core reset'
                    % (partition, series))
    return None


def touch(series, sets, add, key, time, uncertain):
    """Count the first touch of a series since the last core reset, which is always a miss."""
    members = sets.setdefault(series & 0xFF, set())
    if series in members:
        return False
    members.add(series)
    add(key, time, 1, uncertain)
    return True


# expected register values

def expectations(stimulus, timeline, counters, runs, result, windows, last_traffic):
    block_of = {}
    for partition in (0, 1):
        for block, start in rg.BLOCKS.items():
            for offset in range(0x40):
                block_of[rg.partition_base(partition) + start + offset] = (partition, block)
    sram_resets = [r for r in timeline.domain_resets('sram') if r['cause'] == 'host']

    def settle(addr):
        return SETTLE_NS.get(block_of[addr][1], 5000.0)

    def bounds(addr, early, late):
        partition, block = block_of[addr]
        if block != 'arbiter':
            return counters.bounds(addr, early, late, settle(addr), windows)
        low = high = None
        for run in runs[partition]:
            b = run.counters.bounds(addr, early, late, settle(addr), windows)
            if b is None:
                return None
            low = b[0] if low is None else min(low, b[0])
            high = b[1] if high is None else (None if b[1] is None else max(high, b[1]))
        return low, high

    def counter(partition, name, addr, early, late):
        facts = result.facts[partition]
        if in_windows(early, windows) or in_windows(late, windows):
            return None
        if name == 'REISSUED':
            return (0, 0) if not sram_resets else (0, None)
        if name not in DIRECTORY_COUNTERS:
            return bounds(addr, early, late)
        # write-backs held by an SRAM reset leave evicted records in the victim buffer, which then
        # serves refills that the model takes from the SRAM
        if name in ('REFILL_SRAM', 'REFILL_VICTIM', 'VB_HIGH_WATER') \
                and any(r['start'].early <= late for r in sram_resets):
            return (0, 32) if name == 'VB_HIGH_WATER' else (0, None)
        sparse = facts['directory_sparse_until']
        if sparse is None or sparse > late:
            if name == 'STALL_CYCLES':
                return 0, 0
            return bounds(addr, early, late)
        overflow = facts['directory_exact_until']
        no_eviction = overflow is None or overflow > late
        if name in ('MISSES', 'REFILL_EMPTY'):
            b = counters.bounds(('first touch', partition), early, late, settle(addr), windows)
            if b is None:
                return None
            return b if no_eviction else (b[0], None)
        if name in ('DIRTY_EVICTIONS', 'CLEAN_EVICTIONS', 'WRITEBACKS', 'REFILL_SRAM', 'REFILL_VICTIM',
                    'VB_HIGH_WATER'):
            if no_eviction:
                return 0, 0
            return (0, 32) if name == 'VB_HIGH_WATER' else (0, None)
        return 0, None

    def line_status(partition, line, early, late, nominal, number=None):
        domain = 'rx%d%s' % (partition, line)
        control = rg.address(partition, line, 'CONTROL')
        if timeline.reset_near((domain,), early, late) or timeline.changing(control, early, late, number):
            return None
        alive = True
        for p, l, stop, restart in stimulus.clock_stops:
            if p == partition and l == line:
                for edge in (stop + LINE_DOWN_NS, restart + CLOCK_ALIVE_NS):
                    if edge - 2 * LINE_MARGIN_NS <= late and early <= edge + 2 * LINE_MARGIN_NS:
                        return None
                if stop + LINE_DOWN_NS <= nominal < restart:
                    alive = False
        in_reset = timeline.in_reset((domain,), nominal)
        enabled = timeline.value(control, nominal) & 1
        return int(bool(enabled) and alive and not in_reset) | (int(alive) << 1) | (int(in_reset) << 2)

    def arbiter_register(partition, name, early, late):
        run = runs[partition][0]
        times = run.__dict__.setdefault('forward_times', [time for _, time, _ in run.forwarded])
        state_times = run.__dict__.setdefault('state_times', [s[0] for s in run.states])
        quiet = early - SETTLE_NS['arbiter']
        if name == 'EXPECTED' and bisect.bisect_right(times, late) != bisect.bisect_right(times, quiet):
            return None
        if bisect.bisect_right(state_times, late) != bisect.bisect_right(state_times, quiet):
            return None
        forward = bisect.bisect_right(times, quiet) - 1
        state = bisect.bisect_right(state_times, quiet) - 1
        expected, epoch, hole = None, 0, False
        if state >= 0:
            _, expected, epoch, hole = run.states[state]
        if forward >= 0 and (state < 0 or times[forward] >= state_times[state]):
            copy, _, epoch = run.forwarded[forward]
            expected = (copy.seq + 1) % MOD
        if name == 'EXPECTED':
            return expected
        if name == 'EPOCH':
            return epoch
        up = []
        for line in LINES:
            status = line_status(partition, line, early, late, (early + late) / 2)
            if status is None:
                return None
            up.append(status & 1)
        return int(expected is not None) | (int(hole) << 1) | (up[0] << 2) | (up[1] << 3)

    clock_rules = {}
    # values of updated grow old enough to be cleared only when the case moves U on by units
    aged = bool(stimulus.update_clock) or bool(stimulus.time_base.get('skips'))

    def book_register(partition, name, offset, early, late, number):
        done = None
        held = None
        for read in result.facts[partition]['book_reads']:
            if read['index'] > number:
                continue
            # a read held on its refill until a core reset drops it never makes a copy
            if read.get('held') is not None:
                held = read
                continue
            if read['early'] <= late and read['late'] + BOOK_READ_NS > early:
                return None
            if read['late'] + BOOK_READ_NS <= early:
                done = read
        cleared = [r for r in timeline.core_resets() if r['start'].early <= late
                   and (done is None or r['end'].late >= done['early'])]
        if any(r['start'].early <= late and early <= r['end'].late + 1000.0 for r in cleared):
            return None
        if held is not None and (done is None or held['index'] > done['index']):
            if early < held['late'] or held['held'] - 1000.0 < late < held['held'] + 1000.0:
                return None
            if late < held['held'] and name == 'BOOK_STATUS':
                return 1
        if name == 'BOOK_STATUS':
            if done is None or any(r['start'].early > done['late'] for r in cleared):
                return 0
            return None if done['stale'] is None else 2 | (int(done['stale']) << 2)

        # the spare and word registers change only at a copy, which a core reset
        # neither clears nor undoes, and hold nothing defined before the first one
        if done is None or done['spare'] is None:
            return None
        if any(r['start'].early <= done['late'] + BOOK_READ_NS for r in cleared):
            return None
        if name == 'BOOK_SPARE_LO':
            return done['spare'] & 0xFFFFFFFF
        # updated and BOOK_CLOCK are values of U, which the checker bounds from the observed times
        if name == 'BOOK_SPARE_HI':
            if done['updated_seq'] is None:
                return done['spare'] >> 32
            clock_rules[number] = {'kind': 'updated', 'low_bits': (done['spare'] >> 32) & 3,
                                   'series': done['series'], 'seq': done['updated_seq'], 'copy': done['index']}
            return None
        if name == 'BOOK_CLOCK':
            clock_rules[number] = {'kind': 'book_clock', 'copy': done['index']}
            return None
        return done['words'][offset - rg.BOOK_WORD]

    def expected_read(command):
        addr = command['command'].addr
        number = command['index']
        early, late, nominal = command['start'].early, command['effect'].late, command['effect'].nominal
        if addr < 0x1000:
            if addr == rg.ID:
                return rg.ID_VALUE, None, [0]
            if addr == rg.VERSION:
                return rg.VERSION_VALUE, None, [0]
            if addr in (rg.SCRATCH, rg.RESET_CONTROL):
                if timeline.changing(addr, early, late, number):
                    return None, None, [0]
                return timeline.value(addr, nominal), None, [0]
            if addr == rg.HOST_STATUS:
                domains = ('rx0a', 'rx0b', 'rx1a', 'rx1b', 'core', 'sram', 'tx', 'board')
                if timeline.reset_near(domains, early, late):
                    return None, None, [0]
                value = 0
                if not any(start <= nominal < end for start, end, pll in timeline.losses if pll == 'a'):
                    value |= 1
                if not any(start <= nominal < end for start, end, _ in timeline.losses):
                    value |= 2
                for bit, domain in enumerate(domains):
                    if timeline.in_reset((domain,), nominal):
                        value |= 1 << (bit + 2)
                return value, None, [0]
            if addr == rg.TIME:
                return None, None, [0]
            return 0, None, [0]
        if addr not in block_of:
            if addr < 0x3000 and timeline.reset_near(('core',), early, late):
                return 0, None, [0, 1]
            if addr < 0x3000 and timeline.in_reset(('core',), nominal):
                return 0, None, [1]
            return 0, None, [0]
        partition, block = block_of[addr]
        if timeline.reset_near(('core',), early, late):
            return None, None, [0, 1]
        if timeline.in_reset(('core',), nominal):
            return None, None, [1]
        offset = addr - rg.partition_base(partition) - rg.BLOCKS[block]
        name = next((n for n, o in rg.BLOCK_REGISTERS[block].items() if o == offset), None)
        if rg.writable(addr):
            if timeline.changing(addr, early, late, number):
                return None, None, [0]
            value = timeline.value(addr, nominal)
            return (value & 0xFFFF if block == 'book' else value), None, [0]
        if block == 'book' and rg.BOOK_WORD <= offset < rg.BOOK_WORD + 16:
            return book_register(partition, 'WORD', offset, early, late, number), None, [0]
        if name is None:
            return 0, None, [0]
        if block == 'book':
            return book_register(partition, name, offset, early, late, number), None, [0]
        if block in LINES and name == 'STATUS':
            return line_status(partition, block, early, late, nominal, number), None, [0]
        if block == 'arbiter' and name in ('EXPECTED', 'EPOCH', 'STATUS'):
            return arbiter_register(partition, name, early, late), None, [0]
        if block == 'directory' and name in ('UPDATE_CLOCK', 'AGE_SWEEP', 'SWEEPS'):
            return None, None, [0]
        if name in AGED_COUNTERS and aged:
            return None, (0, None), [0]
        if block in ('directory', 'spill') and name == 'STATUS':
            quiet = early > last_traffic + SETTLE_NS[block]
            if block == 'spill' and sram_resets:
                return None, None, [0]
            return (0 if quiet else None), None, [0]
        if block == 'tx':
            return None, None, [0]
        bound = counter(partition, name, addr, early, late)
        if bound is None:
            return None, None, [0]
        return (bound[0] if bound[0] == bound[1] else None), bound, [0]

    clock_kinds = {}
    for p in (0, 1):
        clock_kinds[rg.address(p, 'directory', 'UPDATE_CLOCK')] = 'update_clock'
        clock_kinds[rg.address(p, 'directory', 'AGE_SWEEP')] = 'age_sweep'
        clock_kinds[rg.address(p, 'directory', 'SWEEPS')] = 'sweeps'
        clock_kinds[rg.address(p, 'spill', 'STATUS')] = 'era_pass'
    for command in timeline.commands:
        c = command['command']
        entry = {'time_ns': c.time_ns, 'kind': c.kind, 'addr': c.addr, 'data': c.data,
                 'name': rg.name_of(c.addr), 'start': command['start'].as_list(),
                 'effect': command['effect'].as_list(), 'expected': None, 'bounds': None,
                 'status': [0], 'optional': False, 'clock': None}
        if c.kind == 'read':
            value, bound, statuses = expected_read(command)
            entry['clock'] = clock_rules.get(command['index'])
            # a read that the core answers is bounded by the observed times, even close to a reset
            if c.addr in clock_kinds:
                entry['clock'] = {'kind': clock_kinds[c.addr]}
            entry['expected'] = value
            entry['bounds'] = list(bound) if bound is not None else None
            entry['status'] = statuses
            result.reads.append((c.time_ns, c.addr, value))
        elif 0x1000 <= c.addr < 0x3000:
            effect = command['effect']
            if timeline.reset_near(('core',), effect.early, effect.late):
                entry['status'] = [0, 1]
            elif timeline.in_reset(('core',), effect.nominal):
                entry['status'] = [1]
        result.host.append(entry)

    for addr, (partition, block) in sorted(block_of.items()):
        offset = addr - rg.partition_base(partition) - rg.BLOCKS[block]
        name = next((n for n, o in rg.BLOCK_REGISTERS[block].items() if o == offset), None)
        if name is None or block == 'tx' or name not in rg.COUNTERS.get(block, ()):
            continue
        if name == 'SWEEPS':
            continue
        bound = (0, None) if name in AGED_COUNTERS and aged else counter(partition, name, addr, INFINITY, INFINITY)
        if bound is None:
            continue
        result.counter_bounds[addr] = bound
        if bound[0] == bound[1]:
            result.counters[addr] = bound[0]
