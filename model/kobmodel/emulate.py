import argparse
import sys
from collections import deque

from . import book as bk
from . import engine as en
from . import formats as fm
from . import registers as rg

PIPELINE_NS = 600.0
SLOT_NS = 300.0
STATUS_NS = 200.0
COMMAND_NS = 700.0
TIME_BASE = 1000
RELEASE_NS = 500.0
MOD = 1 << 32


class TimeBase:
    """Unwrapped time base of the ideal design and its update clock U.

    The time base counts from the first board reset's end, or from the case's start value, and a
    skip adds its units at once. It starts again from zero at the end of every later board reset
    and, once PLL A has relocked, of every loss of PLL A lock. U counts from each core reset's nominal
    release, from the case's start value at the first, and a jump adds its units at its time.
    """

    def __init__(self, stimulus, result, tick_per_ns):
        options = stimulus.time_base
        self.tick_per_ns = tick_per_ns
        self.base = TIME_BASE
        if 'start' in options:
            self.base = int(options['start']) - int(en.POWER_ON[1] * tick_per_ns)
        self.skips = sorted((int(at), int(count) * bk.AGE_UNIT_TICKS) for at, count in options.get('skips', []))
        self.start = int(stimulus.update_clock.get('start', 1))
        self.jumps = sorted((int(at), int(units)) for at, units in stimulus.update_clock.get('jumps', []))
        ends = sorted(start + length for start, length in stimulus.board_resets)
        self.restarts = sorted(ends[1:] + [loss.end + en.RELOCK_NOMINAL_NS['a']
                                           for loss in stimulus.lock_losses if loss.pll == 'a'])
        self.releases = sorted(r['end'][0] + RELEASE_NS for r in result.resets
                               if r['domain'] == 'core' and r['end'][0] != en.INFINITY)

    def ticks(self, time):
        restart = max([r for r in self.restarts if r <= time], default=None)
        if restart is not None:
            return int((time - restart) * self.tick_per_ns) + sum(t for at, t in self.skips if restart <= at <= time)
        return self.base + int(time * self.tick_per_ns) + sum(t for at, t in self.skips if at <= time)

    def __call__(self, time):
        return self.ticks(time) % MOD

    def period(self, time):
        releases = [r for r in self.releases if r <= time]
        return (releases[-1] if releases else 0.0), (self.start if len(releases) <= 1 else 1)

    def count(self, time):
        """U as an unwrapped count."""
        release, start = self.period(time)
        units = self.ticks(time) // bk.AGE_UNIT_TICKS - self.ticks(release) // bk.AGE_UNIT_TICKS
        return start + units + sum(count for at, count in self.jumps if release <= at <= time)

    def clock(self, time):
        return bk.wrap(self.count(time))

    def age_sweep(self, time):
        count = self.count(time)
        era = (bk.era_advances(count) - bk.era_advances(self.period(time)[1])) % 3
        return ((bk.wrap(count) >> bk.SWEEP_SHIFT) & 0x3FF) | (era << 16)

    def sweeps(self, time):
        return bk.sweep_steps(self.count(time)) - bk.sweep_steps(self.period(time)[1])


def ages(partition, result, time_base):
    """Age of every delta, and the unwrapped U of every data delta's slot by (series, seq).

    The ideal design clears every value of updated once it is 65,535 units old, so an age never
    aliases across a wrap of U.
    """
    out = []
    slots = {}
    last = {}
    for delta, info in zip(result.deltas[partition], result.delta_info[partition]):
        if info['kind'] == 'status':
            if delta['reason'] == fm.REASON_CORE_RESET:
                last = {}
            out.append(0)
            continue
        now = time_base.count(info['forward_ns'] + SLOT_NS)
        before = last.get(delta['series'])
        out.append(bk.AGE_LIMIT if before is None else min(now - before, bk.AGE_LIMIT))
        last[delta['series']] = now
        slots[(delta['series'], delta['seq'])] = now
    return out, slots


def transmit(partition, result, time_base, byte_ns, resets=(), status_ns=STATUS_NS, dead=()):
    tick_per_ns = time_base.tick_per_ns
    data = []
    status = []
    delta_ages, _ = ages(partition, result, time_base)
    for delta, info, age in zip(result.deltas[partition], result.delta_info[partition], delta_ages):
        if info['kind'] == 'status':
            status.append((info['trigger_ns'] + status_ns, delta, info))
        elif not (info['optional'] and any(a <= info['forward_ns'] + PIPELINE_NS <= b for a, b in dead)):
            data.append((info['forward_ns'] + PIPELINE_NS, dict(delta, age=age), info))

    frames = []
    queue = deque()
    free = 0.0
    dseq = 0
    ip_id = 0
    epoch = 0
    next_data = 0
    next_status = 0
    while next_data < len(data) or next_status < len(status) or queue:
        ready = data[next_data][0] if next_data < len(data) else en.INFINITY
        due = status[next_status][0] if next_status < len(status) else en.INFINITY
        start = max(free, min(ready, due, free if queue else en.INFINITY))
        while next_data < len(data) and data[next_data][0] <= start:
            queue.append(data[next_data])
            next_data += 1
        slots = min(fm.MAX_DELTAS, len(queue)) or 1
        payload = []
        for slot in range(slots):
            when = start + (fm.PREAMBLE_BYTES + fm.HEADER_BYTES + fm.DELTA_BYTES * slot) * byte_ns
            if next_status < len(status) and status[next_status][0] <= when:
                _, delta, info = status[next_status]
                next_status += 1
                if delta['reason'] == fm.REASON_CORE_RESET and info.get('cause') in ('host', 'board', 'lock'):
                    dseq = 0
                epoch = delta['epoch']
                payload.append(fm.delta(fm.STATUS_SERIES, 0, fm.OP_STATUS, level=delta['reason'], stale=1,
                                        departure=time_base(when), dseq=dseq, epoch=epoch))
            elif queue:
                _, delta, info = queue.popleft()
                stale = int(bool(delta['stale']) or delta['epoch'] != epoch)
                arrival = time_base(info['copies'][0][1]) + 3
                payload.append(fm.delta(delta['series'], delta['seq'], delta['op'], delta['side'],
                                        delta['level'], stale, delta['price'], delta['qty'], arrival,
                                        time_base(when), dseq, delta['age'], delta['epoch'],
                                        delta['crossed'], delta['locked']))
            else:
                break
            dseq = (dseq + 1) % MOD
        frame = fm.consumer_frame(partition, payload, ip_id=ip_id)
        end = start + (fm.PREAMBLE_BYTES + len(frame)) * byte_ns
        for reset_start, reset_end in resets:
            if start < reset_start < end:
                # TX_CTL falls at once; the frame goes again after the reset with the same numbers
                sent = int((reset_start - start) / byte_ns) - fm.PREAMBLE_BYTES
                frames.append((start, frame[:max(sent, 0)]))
                shift = reset_end + 500.0 - start
                start += shift
                again = []
                for raw in payload:
                    raw = bytearray(raw)
                    departure = (int.from_bytes(raw[20:24], 'big') + round(shift * tick_per_ns)) % MOD
                    raw[20:24] = departure.to_bytes(4, 'big')
                    again.append(bytes(raw))
                frame = fm.consumer_frame(partition, again, ip_id=ip_id)
        ip_id = (ip_id + 1) & 0xFFFF
        frames.append((start, frame))
        free = start + (fm.PREAMBLE_BYTES + len(frame) + fm.INTERFRAME_BYTES) * byte_ns
    return frames


class Directory:
    """Timed estimate of the directory and spill counters, for values the model leaves open.

    The SRAM serves one 16-word burst in BURST_NS (75 % of 150 MHz), refill reads ahead of write-backs,
    and the directory stalls while the 32-record victim buffer is full. This is a stand-in that lets
    the checker be tested, not a performance model of the design.
    """

    BURST_NS = 16 / (150e6 * 0.75) * 1e9
    WRITEBACK_NS = 16 * en.CORE_NS + 200.0
    REFILL_NS = 400.0

    def __init__(self, ops):
        self.times, self.series, self.changed = ops
        self.next = 0
        self.clear()

    def clear(self):
        self.sets = {}
        self.written = set()
        self.victims = deque()
        self.pending = {}
        self.sram = 0.0
        self.late = 0.0
        self.counts = dict.fromkeys(('HITS', 'MISSES', 'PARKED', 'REPLAYED', 'STALL_CYCLES', 'DIRTY_EVICTIONS',
                                     'CLEAN_EVICTIONS', 'REFILL_SRAM', 'REFILL_VICTIM', 'REFILL_EMPTY',
                                     'WRITEBACKS', 'VB_HIGH_WATER', 'REISSUED', 'BOOK_READS'), 0)

    def drain(self, time):
        # a write-back starts whenever the SRAM is idle, and a read that comes meanwhile waits for it
        while self.victims:
            start = max(self.sram, self.victims[0][1] + self.WRITEBACK_NS)
            if start >= time:
                break
            series, _ = self.victims.popleft()
            self.sram = start + self.BURST_NS
            self.written.add(series)
            self.counts['WRITEBACKS'] += 1

    def advance(self, time):
        counts = self.counts
        while self.next < len(self.times) and self.times[self.next] <= time:
            now = max(self.times[self.next], self.late)
            series = self.series[self.next]
            changed = self.changed[self.next]
            self.next += 1
            if series < 0:
                self.clear()
                counts = self.counts
                continue
            if changed == 2:
                counts['BOOK_READS'] += 1
                changed = False
            self.drain(now)
            ways = self.sets.setdefault(series & 0xFF, [])
            way = next((w for w in ways if w[0] == series), None)
            if way is not None:
                ways.remove(way)
                ways.append(way)
                way[1] = way[1] or changed
                if self.pending.get(series, -1.0) > now:
                    counts['PARKED'] += 1
                    counts['REPLAYED'] += 1
                else:
                    counts['HITS'] += 1
                continue
            counts['MISSES'] += 1
            counts['PARKED'] += 1
            counts['REPLAYED'] += 1
            source = 'REFILL_EMPTY'
            if any(s == series for s, _ in self.victims):
                source = 'REFILL_VICTIM'
            elif series in self.written:
                source = 'REFILL_SRAM'
            if len(ways) == 4:
                victim = ways.pop(0)
                if victim[1]:
                    counts['DIRTY_EVICTIONS'] += 1
                    while len(self.victims) >= 32:
                        stalled = max(self.sram, self.victims[0][1] + self.WRITEBACK_NS) + self.BURST_NS
                        counts['STALL_CYCLES'] += int((stalled - now) / en.CORE_NS) + 1
                        now = self.late = stalled
                        self.drain(now + 0.001)
                    self.victims.append((victim[0], now))
                    counts['VB_HIGH_WATER'] = max(counts['VB_HIGH_WATER'], len(self.victims))
                else:
                    counts['CLEAN_EVICTIONS'] += 1
            counts[source] += 1
            if source == 'REFILL_SRAM':
                self.sram = max(self.sram, now) + self.BURST_NS
            self.pending[series] = now + self.REFILL_NS
            ways.append([series, changed])
        self.drain(time)
        return counts


def emulate(stimulus, result, status_ns=STATUS_NS):
    tick_per_ns = (1 + stimulus.clk_osc_ppm * 1e-6) / en.BYTE_NS
    byte_ns = 1.0 / tick_per_ns
    out = []
    frames = {}
    resets = [(r['start'][0], r['end'][0]) for r in result.resets if r['domain'] == 'tx' and r['cause'] == 'host']
    time_base = TimeBase(stimulus, result, tick_per_ns)
    # a delta left open by a later board reset or a loss of lock is lost with the port
    dead = [(start - en.RESET_BEFORE_NS, start + length + en.RELOCK_NS)
            for start, length in sorted(stimulus.board_resets)[1:]
            + [(loss.start, loss.length) for loss in stimulus.lock_losses]]
    slots = {}
    for partition in (0, 1):
        frames[partition] = transmit(partition, result, time_base, byte_ns, resets, status_ns, dead)
        slots[partition] = ages(partition, result, time_base)[1]
        for start, frame in frames[partition]:
            out.append((start, 'frame %d %.0f %s' % (partition, start, frame.hex())))

    directories = {p: Directory(result.ops[p]) for p in (0, 1)}
    core_ends = [r['end'][0] for r in result.resets if r['domain'] == 'core']
    free = 0.0
    for entry in result.host:
        start = max(float(entry['time_ns']), free)
        free = start + COMMAND_NS
        if entry['optional']:
            continue
        statuses = entry['status'] or [0]
        status = 0 if 0 in statuses else statuses[0]
        if entry['kind'] == 'write':
            out.append((start, 'write %04x %02x %.0f' % (entry['addr'], status, start)))
            continue
        value = entry['expected']
        if status != 0:
            out.append((start, 'read %04x %02x 00000000 %.0f' % (entry['addr'], status, start)))
            continue
        rule = entry.get('clock')
        partition = (entry['addr'] >> 12) - 1
        kind = rule['kind'] if rule is not None else None
        if kind == 'update_clock':
            value = time_base.clock(start + SLOT_NS)
        elif kind == 'age_sweep':
            value = time_base.age_sweep(start + SLOT_NS)
        elif kind == 'sweeps':
            value = time_base.sweeps(start + SLOT_NS)
        elif kind == 'book_clock':
            value = time_base.clock(result.host[rule['copy']]['effect'][0] + SLOT_NS)
        elif kind == 'updated':
            # the ideal design has cleared a value 65,535 or more units old
            slot = slots[partition][(rule['series'], rule['seq'])]
            read = time_base.count(result.host[rule['copy']]['effect'][0] + SLOT_NS)
            value = rule['low_bits'] | ((bk.wrap(slot) if read - slot < bk.AGE_LIMIT else 0) << 2)
        if value is None:
            value = estimate(entry, start, frames, directories, core_ends, byte_ns)
            floor = stimulus.checks.get('counters_min', {}).get(entry['name'])
            if floor is not None:
                value = max(value, floor)
        out.append((start, 'read %04x %02x %08x %.0f' % (entry['addr'], status, value & 0xFFFFFFFF, start)))
    out.sort(key=lambda item: item[0])
    return [text for _, text in out]


def estimate(entry, time, frames, directories, core_ends, byte_ns):
    addr = entry['addr']
    if addr >= 0x1000:
        partition = (addr >> 12) - 1
        name = rg.name_of(addr).split('.')[-1]
        block = rg.name_of(addr).split('.')[1] if '.' in rg.name_of(addr) else ''
        if block == 'TX':
            since = max([e for e in core_ends if e < time] + [-1.0])
            done = [f for s, f in frames[partition]
                    if s > since and s + (8 + len(f)) * byte_ns <= time and fm.fcs_ok(f)]
            deltas = [fm.parse_frame(f)['deltas'] for f in done]
            every = [d for ds in deltas for d in ds]
            if name == 'FRAMES':
                return len(done)
            if name == 'DELTAS_SENT':
                return len(every)
            if name == 'STATUS_SENT':
                return sum(1 for d in every if d['op'] == fm.OP_STATUS)
            if name == 'DELTA_SEQ':
                return (every[-1]['dseq'] + 1) % MOD if every else 0
            if name == 'QUEUE_HIGH_WATER':
                return max([sum(1 for d in ds if d['op'] != fm.OP_STATUS) for ds in deltas] + [0])
            if name == 'ABORTED':
                return sum(1 for s, f in frames[partition] if not fm.fcs_ok(f) and s <= time)
            return 0
        counts = directories[partition].advance(time - 5000.0)
        if name in counts and block in ('DIRECTORY', 'SPILL'):
            value = counts[name]
            low, high = entry['bounds'] or (0, None)
            if low <= value and (high is None or value <= high):
                return value
    if entry['bounds'] is not None:
        return entry['bounds'][0]
    return 0


def main():
    parser = argparse.ArgumentParser(description='write the observed file of an ideal design')
    parser.add_argument('case')
    parser.add_argument('observed')
    args = parser.parse_args()
    stimulus = en.load_case(args.case)
    result = en.simulate(stimulus)
    with open(args.observed, 'w') as handle:
        for line in emulate(stimulus, result):
            handle.write(line + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
