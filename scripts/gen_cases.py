#!/usr/bin/env python3
"""Write the top-level test cases into tests/cases, or a long full-rate case into build/."""

import argparse
import json
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..')
sys.path.insert(0, os.path.join(ROOT, 'model'))

from kobmodel import book as bk  # noqa: E402
from kobmodel import engine as en  # noqa: E402
from kobmodel import formats as fm  # noqa: E402
from kobmodel import registers as rg  # noqa: E402

GENERATOR = 'scripts/gen_cases.py'
START_NS = 17000
SETTLE_NS = 35000
WRAP = 1 << 32


class Feed:
    """Sequence numbers and a shadow of the books of one partition, to choose meaningful updates."""

    def __init__(self, rng, partition, first):
        self.rng = rng
        self.partition = partition
        self.seq = first % WRAP
        self.books = {}

    def message(self, type_, series, side=0, level=0, price=0, qty=0):
        body = fm.message(self.seq, series, type_, side, level, price, qty, stamp=self.seq * 7)
        self.seq = (self.seq + 1) % WRAP
        kind = bk.KIND_OF_TYPE.get(type_)
        if kind is not None:
            record = self.books.setdefault(series, bk.Record(series))
            bk.update(record, kind, side, level, price, qty, 0)
        return body

    def heartbeat(self):
        return fm.heartbeat(self.seq)

    def snapshot(self, series, bids=2, asks=2, mid=None):
        mid = mid if mid is not None else self.rng.randrange(2000, 60000)
        out = [self.message(fm.SNAPSHOT_START, series)]
        for level in range(bids):
            out.append(self.message(fm.NEW, series, 0, level, mid - 1 - 3 * level, self.rng.randrange(1, 500)))
        for level in range(asks):
            out.append(self.message(fm.NEW, series, 1, level, mid + 1 + 3 * level, self.rng.randrange(1, 500)))
        out.append(self.message(fm.SNAPSHOT_END, series))
        return out

    def update(self, series, wrong_level=0.1, quiet=0.15):
        """A random update of one series; about one in seven changes nothing."""
        rng = self.rng
        record = self.books.setdefault(series, bk.Record(series))
        side = rng.randrange(2)
        levels = record.ask if side else record.bid
        reference = levels[0][0] if levels else rng.randrange(2000, 60000)
        choice = rng.random()
        if choice < quiet:
            kind = rng.choice(('missing change', 'missing delete', 'same new', 'deep new'))
            if kind == 'missing change':
                return self.message(fm.CHANGE, series, side, 0, reference + 7777, 5)
            if kind == 'missing delete':
                return self.message(fm.DELETE, series, side, 0, reference + 7777, 0)
            if kind == 'same new' and levels:
                index = rng.randrange(len(levels))
                return self.message(fm.NEW, series, side, index, levels[index][0], levels[index][1])
            if len(levels) == 4:
                worse = levels[3][0] - 50 if side == 0 else levels[3][0] + 50
                return self.message(fm.NEW, series, side, 3, worse, 9)
            return self.message(fm.CHANGE, series, side, 0, reference + 7777, 5)
        if choice < 0.45 or not levels:
            offset = rng.randrange(-12, 13)
            price = max(1, reference + offset)
            position = sum(1 for p, _ in levels if bk.better(side, p, price))
            level = position if rng.random() > wrong_level else rng.randrange(4)
            if any(p == price for p, _ in levels):
                return self.message(fm.CHANGE, series, side, level, price, rng.randrange(1, 900))
            return self.message(fm.NEW, series, side, min(level, 3), price, rng.randrange(1, 900))
        index = rng.randrange(len(levels))
        level = index if rng.random() > wrong_level else rng.randrange(4)
        if choice < 0.8:
            qty = levels[index][1] + rng.randrange(1, 50)
            return self.message(fm.CHANGE, series, side, level, levels[index][0], qty)
        if choice < 0.97:
            return self.message(fm.DELETE, series, side, level, levels[index][0], 0)
        return self.message(fm.CLEAR, series)


class Case:
    def __init__(self, name, description, seed, first_seq=None):
        self.name = name
        self.description = description
        self.rng = random.Random(seed)
        rng = self.rng
        self.ppm = {(p, l): round(rng.uniform(-100, 100), 1) for p in (0, 1) for l in 'ab'}
        self.osc = round(rng.uniform(-50, 50), 1)
        self.frames = {(p, l): [] for p in (0, 1) for l in 'ab'}
        self.busy = {(p, l): 0.0 for p in (0, 1) for l in 'ab'}
        self.host = []
        self.host_late = 0.0
        self.host_nominal = 0.0
        self.stops = []
        self.checks = {}
        first_seq = first_seq or (rng.randrange(1, 1 << 24), rng.randrange(1, 1 << 24))
        self.feeds = [Feed(rng, p, first_seq[p]) for p in (0, 1)]
        self.books_to_read = {0: [], 1: []}
        self.board_resets = [en.POWER_ON]
        self.lock_losses = []

    def byte_ns(self, partition, line):
        return en.BYTE_NS / (1 + self.ppm[(partition, line)] * 1e-6)

    def put(self, partition, line, time, data, rxer=None):
        key = (partition, line)
        time = int(round(time))
        if time < self.busy[key] - 0.5:
            raise ValueError('%s: p%d%s frame at %d ns overlaps the one before (free at %.0f)'
                             % (self.name, partition, line, time, self.busy[key]))
        self.frames[key].append(en.FrameEvent(time, data, rxer))
        self.busy[key] = time + (fm.PREAMBLE_BYTES + len(data) + fm.INTERFRAME_BYTES) \
            * self.byte_ns(partition, line) + 1

    def line_frame(self, partition, line, messages, change):
        change = change or {}
        if change.get('skip'):
            return None, None
        bodies = []
        for index, body in enumerate(messages):
            if index in change.get('drop', ()):
                continue
            if index in change.get('corrupt', ()):
                body = body[:31] + bytes([body[31] ^ 0x5A])
            bodies.append(body)
        if not bodies and 'frame' not in change:
            return None, None
        data = fm.feed_frame(partition, line, bodies, **change.get('frame', {}))
        if 'pad' in change:
            data = data[:-4] + bytes(change['pad'])
            data = data + fm.crc32(data).to_bytes(4, 'little')
        if 'cut' in change:
            data = data[:change['cut']]
        return data, change.get('rxer')

    def send(self, partition, time, messages, skew=0.0, a=None, b=None):
        """One frame on each line, B starting skew ns after A. Returns when both lines are free."""
        frame_a, rxer_a = self.line_frame(partition, 'a', messages, a)
        frame_b, rxer_b = self.line_frame(partition, 'b', messages, b)
        start = max(time, self.busy[(partition, 'a')] if frame_a else 0,
                    self.busy[(partition, 'b')] - skew if frame_b else 0)
        if frame_a:
            self.put(partition, 'a', start, frame_a, rxer_a)
        if frame_b:
            self.put(partition, 'b', start + skew, frame_b, rxer_b)
        return start

    def stream(self, partition, time, messages, per_frame=46, skew=0.0, spacing=0.0):
        """Back-to-back frames of the messages on both lines. Returns the start of the last frame."""
        start = time
        for offset in range(0, len(messages), per_frame):
            start = self.send(partition, start, messages[offset:offset + per_frame], skew)
            start += spacing
        return start

    def free(self, partition=None):
        keys = [k for k in self.busy if partition is None or k[0] == partition]
        return max(self.busy[k] for k in keys)

    def read(self, time, addr):
        self.host.append(en.HostCommand(int(time), 'read', addr))
        self.host_late = max(time, self.host_late + en.HOST_COMMAND_NS)
        self.host_nominal = max(time, self.host_nominal + en.HOST_NOMINAL_NS)

    def write(self, time, addr, data):
        self.host.append(en.HostCommand(int(time), 'write', addr, data))
        self.host_late = max(time, self.host_late + en.HOST_COMMAND_NS)
        self.host_nominal = max(time, self.host_nominal + en.HOST_NOMINAL_NS)

    def after_host(self, time):
        """A time at which a new host command starts at once, whatever the commands before took."""
        return max(time, self.host_late + en.HOST_COMMAND_NS + 1000)

    def reg(self, partition, block, name):
        return rg.address(partition, block, name)

    def book_read(self, time, partition, series, words=range(16), clock=False):
        self.write(time, self.reg(partition, 'book', 'BOOK_SERIES'), series)
        return self.book_read_back(time + 12000, partition, words, clock)

    def book_read_back(self, time, partition, words=range(16), clock=False, series=False):
        names = (('BOOK_STATUS',) + (('BOOK_SERIES',) if series else ()) + ('BOOK_SPARE_LO', 'BOOK_SPARE_HI') +
                 (('BOOK_CLOCK',) if clock else ()))
        for name in names:
            self.read(time, self.reg(partition, 'book', name))
        for word in words:
            self.read(time, rg.address(partition, 'book', 'BOOK_WORD[%d]' % word))
        return time

    def first_reads(self, time):
        for addr in (rg.ID, rg.VERSION, rg.HOST_STATUS):
            self.read(time, addr)
        self.write(time, rg.SCRATCH, 0x5CA1AB1E)
        self.read(time, rg.SCRATCH)
        for partition in (0, 1):
            for line in 'ab':
                for name in ('CONTROL', 'DST_MAC_HI', 'DST_MAC_LO', 'DST_IP', 'DST_PORT', 'STATUS'):
                    self.read(time, self.reg(partition, line, name))
            self.read(time, self.reg(partition, 'arbiter', 'HOLD_CYCLES'))

    def final_reads(self, time=None):
        """Counters of both partitions once everything has settled, then some books."""
        time = self.after_host(time if time is not None else self.free() + SETTLE_NS)
        for addr in (rg.ID, rg.HOST_STATUS, rg.RESET_CONTROL):
            self.read(time, addr)
        for partition in (0, 1):
            for block in ('a', 'b', 'arbiter', 'decoder', 'directory', 'spill', 'tx'):
                for name in rg.COUNTERS[block]:
                    self.read(time, self.reg(partition, block, name))
            for block, name in (('a', 'STATUS'), ('b', 'STATUS'), ('arbiter', 'EXPECTED'),
                                ('arbiter', 'EPOCH'), ('arbiter', 'STATUS'), ('directory', 'STATUS'),
                                ('spill', 'STATUS'), ('tx', 'STATUS')):
                self.read(time, self.reg(partition, block, name))
        chosen = {p: self.books_to_read[p] or sorted(self.feeds[p].books)[:2] for p in (0, 1)}
        for partition in (0, 1):
            time = self.book_read(self.after_host(time), partition, chosen[partition][0])
        for partition in (0, 1):
            for series in chosen[partition][1:2]:
                time = self.book_read(self.after_host(time), partition, series, words=range(4))
        return time

    def stimulus(self):
        duration = int(max(self.host_nominal, self.free()) + 20000)
        return en.Stimulus(lines={k: v for k, v in self.frames.items()}, host=list(self.host),
                           clock_stops=list(self.stops), duration_ns=duration, ppm=dict(self.ppm),
                           clk_osc_ppm=self.osc, board_resets=list(self.board_resets), checks=self.checks,
                           description=self.description, generated_by=GENERATOR,
                           time_base=getattr(self, 'time_base', {}), lock_losses=list(self.lock_losses),
                           update_clock=getattr(self, 'update_clock', {}))


def distinct_sets(rng, count, avoid=()):
    sets = rng.sample([s for s in range(256) if s not in avoid], count)
    return [(rng.randrange(256) << 8) | s for s in sets]


def spread_updates(case, partition, series, count, time, skew, per_frame=(1, 12), gap=(300, 1500)):
    feed = case.feeds[partition]
    messages = [feed.update(case.rng.choice(series)) for _ in range(count)]
    offset = 0
    while offset < len(messages):
        size = case.rng.randint(*per_frame)
        time = case.send(partition, time, messages[offset:offset + size],
                         skew + case.rng.uniform(-40, 40)) + case.rng.uniform(*gap)
        offset += size
    return time


# the cases

def case_basic():
    case = Case('basic', 'Snapshots then updates of every kind on a few series of both partitions, '
                'A and B carrying every message with skew.', 1)
    case.first_reads(13000)
    for partition, skew in ((0, 350.0), (1, -220.0)):
        feed = case.feeds[partition]
        series = distinct_sets(case.rng, 6)
        snapshots = []
        for s in series:
            snapshots += feed.snapshot(s, bids=case.rng.randint(1, 4), asks=case.rng.randint(1, 4))
        time = case.stream(partition, START_NS, snapshots, per_frame=case.rng.randint(5, 17), skew=skew,
                           spacing=400)
        time = spread_updates(case, partition, series, 110, time + 2000, skew)
        messages = feed.snapshot(series[0], 4, 4) + [feed.update(series[0]) for _ in range(6)]
        time = case.send(partition, time + 1000, messages, skew)
        deep = [feed.message(fm.NEW, series[1], 0, level, 100 - level, 5) for level in range(4)]
        deep += [feed.message(fm.NEW, series[1], 0, 0, 200, 6), feed.message(fm.NEW, series[1], 0, 3, 1, 7),
                 feed.message(fm.DELETE, series[1], 0, 2, 99, 0), feed.message(fm.CLEAR, series[1]),
                 feed.message(fm.CLEAR, series[1]), feed.message(fm.SNAPSHOT_END, series[1])]
        case.send(partition, time + 1000, deep, skew)
        case.books_to_read[partition] = series[:2]
    case.final_reads()
    return case


def case_cache_thrash():
    case = Case('cache_thrash', 'More than 1,024 series of partition 0 in five sets of the directory, so that '
                'misses, dirty victims, refills from the victim buffer and the SRAM, and parked operations '
                'all occur; a smaller thrash of three sets on partition 1.', 2)
    case.first_reads(13000)
    rng = case.rng
    plans = {0: (5, 208, 0.8), 1: (3, 48, 0.5)}
    for partition in (0, 1):
        feed = case.feeds[partition]
        count, tags, rate = plans[partition]
        sets = rng.sample(range(256), count)
        tag_order = rng.sample(range(256), tags)
        order = [(tag << 8) | s for tag in tag_order for s in sets]
        messages = []
        recent = []
        for index, series in enumerate(order):
            messages.append(feed.message(fm.NEW, series, index & 1, 0, 1000 + index, 10 + index % 90))
            recent.append(series)
            if index % 7 == 6 and len(recent) > 4 * count:
                victim = recent[-1 - 4 * count]
                messages.append(feed.message(fm.CHANGE, victim, 0, 0, 1000 + order.index(victim), 999))
            if index % 11 == 5:
                messages.append(feed.message(fm.NEW, series, index & 1, 1,
                                             1000 + index + (-3 if index & 1 == 0 else 3), 42))
        for series in order[:60]:
            messages.append(feed.message(fm.DELETE, series, order.index(series) & 1, 0,
                                         1000 + order.index(series), 0))
        per_frame = 8
        frame_ns = (fm.PREAMBLE_BYTES + fm.HEADER_BYTES + 32 * per_frame + 4 + 12) * 8
        spacing = per_frame * 500.0 / rate - frame_ns
        case.stream(partition, START_NS, messages, per_frame=per_frame, skew=rng.uniform(-300, 300),
                    spacing=spacing)
        case.books_to_read[partition] = [order[0], order[-1]]
    case.checks = {
        'counters_min': {'P0.DIRECTORY.MISSES': 1025, 'P0.DIRECTORY.DIRTY_EVICTIONS': 1,
                         'P0.SPILL.REFILL_VICTIM': 1, 'P0.SPILL.REFILL_SRAM': 1,
                         'P1.DIRECTORY.DIRTY_EVICTIONS': 1},
        'counters_greater': [['P0.DIRECTORY.PARKED', 'P0.DIRECTORY.MISSES']],
        'arrival_copy_margin_ns': 100000,
    }
    case.final_reads()
    return case


def case_errors():
    case = Case('errors', 'Receive errors on one line at a time, each covered by the good copy on the other '
                'line: bad FCS, bad message CRC, a filtered frame of every filter reason, a truncated frame, '
                'RX_ER, unknown message types, and a line disabled while its filter is changed.', 3)
    case.first_reads(13000)
    rng = case.rng
    for partition, skew in ((0, 180.0), (1, -260.0)):
        feed = case.feeds[partition]
        series = distinct_sets(rng, 5)
        snapshots = []
        for s in series:
            snapshots += feed.snapshot(s, 3, 3)
        time = case.stream(partition, START_NS, snapshots, per_frame=10, skew=skew, spacing=500)

        def group(size=6):
            return [feed.update(rng.choice(series), quiet=0.0) for _ in range(size)]

        bad = 'a' if partition == 0 else 'b'
        good = 'b' if bad == 'a' else 'a'
        events = [
            {bad: {'frame': {'fcs': 0x12345678}}},
            {bad: {'corrupt': {2}}},
            {good: {'corrupt': {4}}},
            {bad: {'frame': {'dst_mac': 0x024B4F420F0F}}},
            {bad: {'frame': {'ethertype': 0x86DD}}},
            {bad: {'frame': {'ip_version_ihl': 0x65}}},
            {bad: {'frame': {'ip_version_ihl': 0x46}}},
            {bad: {'frame': {'ip_flags': 0x6000}}},
            {bad: {'frame': {'ip_flags': 0x4010}}},
            {bad: {'frame': {'ip_protocol': 6}}},
            {bad: {'frame': {'ip_checksum': 0xBEEF}}},
            {bad: {'frame': {'dst_ip': '10.0.9.9'}}},
            {bad: {'frame': {'ip_total_length': 28 + 32 * 6 + 4}}},
            {bad: {'frame': {'udp_length': 8 + 32 * 5}}},
            {bad: {'frame': {'dst_port': 29999}}},
            {good: {'cut': fm.HEADER_BYTES + 32 * 3 + 17}},
            {bad: {'rxer': fm.HEADER_BYTES + 32 * 4 + 9}},
            {good: {'rxer': fm.HEADER_BYTES + 32 * 6 + 2}},
        ]
        for change in events:
            time = case.send(partition, time + rng.uniform(1500, 2500), group(), skew,
                             a=change.get('a'), b=change.get('b')) + 500

        # 47 messages and an empty frame fail the length rule
        messages = group(47)
        frame = fm.feed_frame(partition, bad, messages)
        time = max(time + 2000, case.busy[(partition, bad)])
        case.put(partition, bad, time, frame)
        empty = fm.feed_frame(partition, bad, [])
        empty = empty[:-4] + bytes(18)
        case.put(partition, bad, case.busy[(partition, bad)] + 200, empty + fm.crc32(empty).to_bytes(4, 'little'))
        case.put(partition, good, max(time + skew, case.busy[(partition, good)]),
                 fm.feed_frame(partition, good, messages[:40]))
        case.put(partition, good, case.busy[(partition, good)] + 100, fm.feed_frame(partition, good, messages[40:]))
        time = case.free(partition) + 1000

        unknown = [feed.update(series[0], quiet=0), feed.message(0, series[1]), feed.message(9, series[2]),
                   feed.message(0xFF, 0xFFFF), feed.update(series[1], quiet=0)]
        time = case.send(partition, time, unknown, skew) + 2000
        case.books_to_read[partition] = series[:2]

    # line 1B off, its port changed, then on again
    feed = case.feeds[1]
    series = sorted(feed.books)
    time = case.after_host(case.free() + 3000)
    control = case.reg(1, 'b', 'CONTROL')
    port = case.reg(1, 'b', 'DST_PORT')
    case.write(time, control, 0)
    case.read(time + 2500, case.reg(1, 'b', 'STATUS'))
    time = case.send(1, time + 6000, [feed.update(rng.choice(series), quiet=0) for _ in range(5)], 200.0)
    time = case.send(1, time + 3000, [feed.update(rng.choice(series), quiet=0) for _ in range(5)], 200.0)
    time = case.after_host(case.free(1) + 3000)
    case.write(time, port, 30123)
    case.write(time + 4000, control, 1)
    case.read(time + 6500, port)
    time += 12000
    messages = [feed.update(rng.choice(series), quiet=0) for _ in range(5)]
    time = case.send(1, time, messages, 200.0, b={'frame': {'dst_port': 30123}}) + 3000
    messages = [feed.update(rng.choice(series), quiet=0) for _ in range(5)]
    case.send(1, time, messages, 200.0)
    case.final_reads()
    return case


def case_gap():
    case = Case('gap', 'Messages lost on both lines: gaps confirmed by both lines passing the hole, by the '
                'hold timer at the default and at a longer HOLD_CYCLES, by the other line being down, and a '
                'late copy that fills the hole within the longer hold; stale deltas and recovery by '
                'snapshot.', 4)
    case.first_reads(13000)
    rng = case.rng
    hold = case.reg(0, 'arbiter', 'HOLD_CYCLES')
    feed = case.feeds[0]
    series = distinct_sets(rng, 5)
    snapshots = []
    for s in series:
        snapshots += feed.snapshot(s, 3, 3)
    time = case.stream(0, START_NS, snapshots, per_frame=12, skew=150.0, spacing=300)

    def group(size=6):
        return [feed.update(rng.choice(series), quiet=0.0) for _ in range(size)]

    # both lines lose the same message
    time = case.send(0, time + 3000, group(), 150.0) + 2000
    time = case.send(0, time, group(), 150.0, a={'drop': {2}}, b={'drop': {2}}) + 2000
    time = case.send(0, time + 4000, group(), 150.0) + 3000

    # recovery of two series by snapshot
    messages = feed.snapshot(series[0], 2, 2) + feed.snapshot(series[1], 1, 3) + group(4)
    time = case.send(0, time, messages, 150.0) + 3000

    # a gap confirmed in the middle of full frames, while the output queue is deep
    burst = [feed.update(rng.choice(series), quiet=0.0) for _ in range(3 * 46)]
    case.send(0, time, burst[:46], 150.0)
    case.send(0, time, burst[46:92], 150.0, a={'drop': {30}}, b={'drop': {30}})
    time = case.send(0, time, burst[92:], 150.0) + 16000
    messages = feed.snapshot(series[0], 2, 2) + feed.snapshot(series[1], 2, 2)
    time = case.send(0, time, messages, 150.0) + 4000

    # a longer hold lets a copy 6 us late fill the hole
    time = case.after_host(time)
    case.write(time, hold, 700)
    case.read(time + 2500, hold)
    time += 8000
    time = case.send(0, time, group(), 6000.0, a={'drop': {1}}) + 12000
    time = case.after_host(time)
    case.write(time, hold, 350)
    time += 6000

    # hold timer: line B silent well past the hold
    time = case.send(0, time, group(), 200.0) + 3000
    time = case.send(0, time, group(), 200.0, a={'drop': {3}}, b={'skip': True}) + 12000
    time = case.send(0, time, group(), 200.0) + 3000

    # line B down: its clock stops, and a hole on A is confirmed at once
    stop = max(case.free(0) + 2000, case.after_host(0))
    case.stops.append((0, 'b', int(stop), int(stop + 20000)))
    case.read(stop + 2000, case.reg(0, 'arbiter', 'STATUS'))
    time = stop + 6000
    case.send(0, time, group(), 0.0, a={'drop': {2}}, b={'skip': True})
    time = case.free(0) + 3000
    time = case.send(0, time, group(), 0.0, b={'skip': True}) + 3000
    case.busy[(0, 'b')] = max(case.busy[(0, 'b')], stop + 20000 + 1000)
    time = max(time, stop + 22000)
    messages = feed.snapshot(series[2], 2, 2) + group(5)
    time = case.send(0, time, messages, 150.0) + 3000
    case.books_to_read[0] = [series[0], series[3]]

    # partition 1: three consecutive messages lost on both lines
    feed1 = case.feeds[1]
    series1 = distinct_sets(rng, 3)
    messages = []
    for s in series1:
        messages += feed1.snapshot(s, 2, 2)
    t1 = case.stream(1, START_NS + 5000, messages, per_frame=8, skew=-300.0, spacing=500)
    updates = [feed1.update(rng.choice(series1), quiet=0) for _ in range(10)]
    t1 = case.send(1, t1 + 5000, updates, -300.0, a={'drop': {4, 5, 6}}, b={'drop': {4, 5, 6}}) + 4000
    updates = [feed1.update(rng.choice(series1), quiet=0) for _ in range(6)]
    case.send(1, t1, updates, -300.0)
    case.final_reads()
    return case


def case_snapshot_gap():
    case = Case('snapshot_gap', 'A snapshot that loses a level message to a confirmed gap and stays stale, and '
                'a snapshot of an evicted series parked behind its refill while a gap is confirmed.', 5)
    case.first_reads(13000)
    rng = case.rng
    feed = case.feeds[0]
    x, others = distinct_sets(rng, 1)[0], distinct_sets(rng, 3)
    snapshots = []
    for s in others:
        snapshots += feed.snapshot(s, 2, 2)
    time = case.stream(0, START_NS, snapshots, per_frame=8, skew=200.0, spacing=300) + 2000

    # snapshot of X loses its second message on both lines
    messages = feed.snapshot(x, 2, 2)
    time = case.send(0, time, messages, 200.0, a={'drop': {2}}, b={'drop': {2}}) + 3000
    messages = [feed.update(x, quiet=0), feed.update(others[0], quiet=0), feed.update(x, quiet=0)]
    time = case.send(0, time, messages, 200.0) + 8000
    time = case.send(0, time, feed.snapshot(x, 1, 1) + [feed.update(x, quiet=0)], 200.0) + 8000

    # Y is evicted by four series of its set, then snapshotted behind a burst of misses
    y = (0x37 << 8) | 0x5C
    thrash = [(tag << 8) | 0x5C for tag in (0x11, 0x12, 0x13, 0x14)]
    messages = [feed.message(fm.NEW, y, 0, 0, 500, 5)] + [feed.message(fm.NEW, s, 1, 0, 700, 6) for s in thrash]
    time = case.send(0, time, messages, 200.0) + 6000
    burst = [feed.message(fm.NEW, (tag << 8) | s, 0, 0, 300, 3)
             for tag, s in zip(rng.sample(range(256), 12), rng.sample(range(256), 12)) if s != 0x5C]
    tail = feed.snapshot(y, 2, 1)
    lost = len(burst) + len(tail)
    tail.append(feed.message(fm.NEW, others[1], 0, 0, 1, 1))
    after = [feed.message(fm.NEW, s, 1, 0, 690 - i, 4) for i, s in enumerate(thrash[:3])]
    messages = burst + tail + after
    time = case.send(0, time, messages, 150.0, a={'drop': {lost}}, b={'drop': {lost}}) + 8000
    time = case.send(0, time, [feed.update(y, quiet=0), feed.update(x, quiet=0)], 150.0) + 4000
    case.books_to_read[0] = [y, x]

    # partition 1: a snapshot across a gap confirmed by the hold timer
    feed1 = case.feeds[1]
    z = distinct_sets(rng, 1)[0]
    t1 = case.send(1, START_NS + 3000, feed1.snapshot(z, 1, 1), 100.0) + 5000
    messages = feed1.snapshot(z, 2, 2)
    t1 = case.send(1, t1, messages, 100.0, a={'drop': {3}}, b={'skip': True}) + 15000
    t1 = case.send(1, t1, [feed1.update(z, quiet=0) for _ in range(3)], 100.0) + 5000
    case.books_to_read[1] = [z]
    case.final_reads()
    return case


def case_evict_touch():
    case = Case('evict_touch', 'A dirty least recently used series X evicted by a miss of Y in its set, with '
                'the very next operation touching X, in several sets and patterns; then the books of X are '
                'read back.', 6)
    case.first_reads(13000)
    rng = case.rng
    for partition, skew in ((0, 120.0), (1, -90.0)):
        feed = case.feeds[partition]
        sets = rng.sample(range(256), 4)
        time = START_NS
        targets = []
        for number, s in enumerate(sets):
            tags = rng.sample(range(256), 6)
            x, a, b, c, y, z = [(t << 8) | s for t in tags]
            setup = [feed.message(fm.NEW, x, 0, 0, 5000, 10), feed.message(fm.NEW, x, 1, 0, 5010, 11)]
            setup += [feed.message(fm.NEW, q, 0, 0, 4000 + i, 7) for i, q in enumerate((a, b, c))]
            time = case.send(partition, time, setup, skew) + 3000
            if number == 0:
                touch = [feed.message(fm.NEW, y, 0, 0, 3000, 3), feed.message(fm.CHANGE, x, 0, 0, 5000, 77)]
            elif number == 1:
                touch = [feed.message(fm.NEW, y, 0, 0, 3000, 3), feed.message(fm.CHANGE, x, 1, 0, 5010, 55),
                         feed.message(fm.NEW, x, 0, 1, 4990, 9), feed.message(fm.DELETE, x, 0, 0, 5000, 0)]
            elif number == 2:
                touch = []
                for step in range(4):
                    touch += [feed.message(fm.NEW, y, 0, step, 3000 - step, 3),
                              feed.message(fm.NEW, z, 0, step, 2000 - step, 4),
                              feed.message(fm.CHANGE, x, 0, 0, 5000, 100 + step)]
            else:
                touch = [feed.message(fm.NEW, y, 0, 0, 3000, 3), feed.message(fm.NEW, z, 0, 0, 2000, 4),
                         feed.message(fm.CHANGE, x, 1, 0, 5010, 66), feed.message(fm.CHANGE, a, 0, 0, 4000, 8)]
            time = case.send(partition, time, touch, skew) + 4000
            targets.append(x)
        case.books_to_read[partition] = targets[:2]
        for x in targets[2:]:
            case.book_read(case.after_host(time + 20000), partition, x)
    case.final_reads(case.free() + 100000)
    return case


def dirty_sets(case, run_tags):
    """Series of a dirty run, written to the SRAM first behind four dirty ways of warm series per set."""
    rng = case.rng
    feed = case.feeds[0]
    sets = rng.sample(range(256), 33)
    tags = rng.sample(range(256), run_tags + 4)
    run_series = [(t << 8) | s for t in tags[0:run_tags] for s in sets]
    warm = [(t << 8) | s for t in tags[run_tags:] for s in sets]
    messages = []
    for group in (run_series, warm):
        for index, series in enumerate(group):
            messages.append(feed.message(fm.NEW, series, 0, 0, 20000 + index, 1 + index % 50))
    time = case.stream(0, START_NS, messages, per_frame=46, skew=250.0) + 20000
    return sets, run_series, warm, time


def dirty_run_messages(case, run_series, count):
    return [case.feeds[0].message(fm.NEW, series, 1, 0, 30000 + index, 2 + index % 60)
            for index, series in enumerate(run_series[:count])]


def quiet_partition(case):
    feed = case.feeds[1]
    series = distinct_sets(case.rng, 4)
    messages = []
    for s in series:
        messages += feed.snapshot(s, 2, 2)
    time = case.stream(1, START_NS + 2000, messages, per_frame=9, skew=-150.0, spacing=800)
    spread_updates(case, 1, series, 40, time + 3000, -150.0)


def case_dirty_run():
    case = Case('dirty_run', 'A run of 119 consecutive dirty misses with refills from the SRAM at the peak '
                'message rate, starting with the first message of a frame. Every delta of the run must meet '
                'the miss latency by the service measure and no record may be lost. Single messages on an '
                'idle port follow, to measure the transmit tail.', 7)
    case.first_reads(13000)
    sets, run_series, warm, time = dirty_sets(case, 4)

    run_start = time
    time = case.stream(0, time, dirty_run_messages(case, run_series, 119), per_frame=46, skew=250.0) + 30000
    case.read(time, case.reg(0, 'spill', 'VB_HIGH_WATER'))
    case.read(time, case.reg(0, 'directory', 'STALL_CYCLES'))

    # isolated misses of untouched sets on an idle port
    time = case.after_host(time) + 5000
    singles_start = time
    singles = distinct_sets(case.rng, 6, avoid=sets)
    for index, series in enumerate(singles):
        case.send(0, time, [case.feeds[0].message(fm.NEW, series, index % 2, 0, 9000 + index, 3)], 250.0)
        time += 4000

    quiet_partition(case)
    case.books_to_read[0] = [run_series[0], warm[0]]
    case.checks = {
        'service_limit_ns': 1850,
        'service_after_ns': int(run_start),
        'service_series': [[0, s] for s in run_series[:119]],
        'latency_limit_ns': 1500,
        'miss_latency_limit_ns': 1850,
        'latency_after_ns': int(singles_start),
        'latency_series': [[0, s] for s in singles],
        'counters_min': {'P0.DIRECTORY.DIRTY_EVICTIONS': 132 + 119, 'P0.SPILL.REFILL_SRAM': 119},
    }
    case.final_reads()
    return case


def case_dirty_overrun():
    case = Case('dirty_overrun', 'A run of 260 consecutive dirty misses with refills from the SRAM at the peak '
                'message rate, longer than the victim buffer carries, which must fill the buffer and stall '
                'the directory without losing a message or a record.', 14)
    case.first_reads(13000)
    _, run_series, _, time = dirty_sets(case, 8)

    time = case.stream(0, time, dirty_run_messages(case, run_series, 260), per_frame=46, skew=250.0) + 45000
    read_at = time
    case.read(time, case.reg(0, 'spill', 'VB_HIGH_WATER'))
    case.read(time, case.reg(0, 'directory', 'STALL_CYCLES'))

    quiet_partition(case)
    case.books_to_read[0] = [run_series[0], run_series[259]]
    case.checks = {
        'read_limits': [{'name': 'P0.SPILL.VB_HIGH_WATER', 'time_ns': int(read_at), 'min': 32},
                        {'name': 'P0.DIRECTORY.STALL_CYCLES', 'time_ns': int(read_at), 'min': 1}],
        'counters_min': {'P0.DIRECTORY.DIRTY_EVICTIONS': 264 + 260, 'P0.SPILL.REFILL_SRAM': 260},
        'arrival_copy_margin_ns': 100000,
    }
    case.final_reads()
    return case


def case_victim_full():
    case = Case('victim_full', 'The SRAM domain held in reset through RESET_CONTROL during a run of 44 dirty '
                'misses on never-written series, so write-backs cannot drain: the victim buffer fills and the '
                'directory stalls in mid-traffic, then the release drains it without losing a delta or a '
                'record, and every evicted record is refilled from the SRAM.', 15)
    case.first_reads(13000)
    rng = case.rng
    feed = case.feeds[0]
    skew = 250.0
    count = 44
    sets = rng.sample(range(256), count)
    tags = rng.sample(range(256), 5)
    victims = [(tags[0] << 8) | s for s in sets]
    warm = [(t << 8) | s for t in tags[1:4] for s in sets]
    fresh = [(tags[4] << 8) | s for s in sets]

    # Four dirty ways per set, the victims least recent. One message per frame keeps misses
    # 784 ns apart, so the directory never stalls before the SRAM reset.
    messages = [feed.message(fm.NEW, s, 0, 0, 20000 + i, 1 + i % 50) for i, s in enumerate(victims)]
    messages += [feed.message(fm.NEW, s, 1, 0, 20100 + i, 2 + i % 40) for i, s in enumerate(victims)]
    messages += [feed.message(fm.NEW, s, 0, 0, 21000 + i, 3 + i % 30) for i, s in enumerate(warm)]
    time = case.stream(0, START_NS, messages, per_frame=1, skew=skew) + 20000

    # SRAM held in reset across the run
    hold = case.after_host(time)
    case.read(hold, case.reg(0, 'spill', 'VB_HIGH_WATER'))
    case.read(hold, case.reg(0, 'directory', 'STALL_CYCLES'))
    case.write(hold, rg.RESET_CONTROL, 1 << rg.RESET_SRAM)
    run_start = hold + en.HOST_COMMAND_NS + 2500
    run = [feed.message(fm.NEW, s, 0, 0, 30000 + i, 5 + i % 60) for i, s in enumerate(fresh)]
    case.send(0, run_start, run, skew)

    def release(index):
        return run_start + (fm.PREAMBLE_BYTES + fm.HEADER_BYTES + fm.MESSAGE_BYTES * (index + 1)) * en.BYTE_NS

    # The 33rd dirty miss waits in the miss request and the 34th stalls the head. Allow 2 us from
    # its release to the decision, then count the stall at 87 cycles/us to leave room for the clock.
    stall_by = release(33) + 2000
    read_at = case.after_host(release(count - 1) + 8000)
    stall_min = int((read_at - stall_by) * 87 / 1000)
    case.read(read_at, case.reg(0, 'spill', 'VB_HIGH_WATER'))
    case.read(read_at, case.reg(0, 'directory', 'STALL_CYCLES'))
    free_at = case.after_host(read_at) + 1000
    case.write(free_at, rg.RESET_CONTROL, 0)

    # The stall must outlast the few cycles that back-to-back misses can stall, and the messages
    # behind the full buffer must fit the 24 that the line FIFO is specified to hold.
    if stall_min < 600 or count - 33 > 24:
        raise SystemExit('victim_full: stall of %d cycles, %d messages behind the full buffer'
                         % (stall_min, count - 33))

    # every victim back from the SRAM, bid then ask
    time = free_at + en.HOST_COMMAND_NS + 20000
    revisit = [feed.message(fm.CHANGE, s, 0, 0, 20000 + i, 100 + i) for i, s in enumerate(victims)]
    revisit += [feed.message(fm.CHANGE, s, 1, 0, 20100 + i, 200 + i) for i, s in enumerate(victims)]
    case.stream(0, time, revisit, per_frame=46, skew=skew)

    # partition 1 hits its cached series, across the SRAM reset too
    feed1 = case.feeds[1]
    series1 = distinct_sets(rng, 4)
    messages = []
    for s in series1:
        messages += feed1.snapshot(s, 2, 2)
    t1 = case.stream(1, START_NS + 2000, messages, per_frame=9, skew=-150.0, spacing=800)
    spread_updates(case, 1, series1, 40, t1 + 3000, -150.0, per_frame=(1, 6), gap=(1500, 3000))
    spread_updates(case, 1, series1, 60, hold - 5000, -150.0, per_frame=(1, 6), gap=(1500, 3000))

    case.books_to_read = {0: [victims[0], fresh[0]], 1: series1[:2]}
    case.checks = {
        'read_limits': [{'name': 'P0.SPILL.VB_HIGH_WATER', 'time_ns': int(hold), 'max': 0},
                        {'name': 'P0.DIRECTORY.STALL_CYCLES', 'time_ns': int(hold), 'max': 0},
                        {'name': 'P0.SPILL.VB_HIGH_WATER', 'time_ns': int(read_at), 'min': 32, 'max': 32},
                        {'name': 'P0.DIRECTORY.STALL_CYCLES', 'time_ns': int(read_at), 'min': stall_min}],
        'counters_min': {'P0.SPILL.VB_HIGH_WATER': 32, 'P0.DIRECTORY.DIRTY_EVICTIONS': 2 * count,
                         'P0.SPILL.REFILL_SRAM': count, 'P0.SPILL.REFILL_EMPTY': 5 * count},
    }
    case.final_reads()
    return case


def case_idle_corrupt():
    case = Case('idle_corrupt', 'Both lines idle for longer than the hold time, then a message with a bad CRC '
                'on one line while the good copy on the other line arrives up to 3 us later; nothing is lost '
                'and no book goes stale.', 8)
    case.first_reads(13000)
    rng = case.rng
    for partition in (0, 1):
        feed = case.feeds[partition]
        series = distinct_sets(rng, 3)
        snapshots = []
        for s in series:
            snapshots += feed.snapshot(s, 2, 2)
        time = case.stream(partition, START_NS + 1000 * partition, snapshots, per_frame=6, skew=100.0,
                           spacing=400)
        for late, bad in ((1000.0, 'a'), (2000.0, 'b'), (2900.0, 'a'), (2900.0, 'b')):
            time += 30000
            messages = [feed.update(rng.choice(series), quiet=0) for _ in range(4)]
            skew = late if bad == 'a' else -late
            change = {'corrupt': {0}}
            time = case.send(partition, time, messages, skew, a=change if bad == 'a' else None,
                             b=change if bad == 'b' else None)
        case.books_to_read[partition] = series[:2]
    case.final_reads()
    return case


def case_heartbeat_wrap():
    case = Case('heartbeat_wrap', 'Heartbeats carrying N before message N, a lost tail found by heartbeats on '
                'idle lines, and feeds that start near 2^31 and cross the 2^32 wrap.', 9,
                first_seq=((1 << 31) - 25, WRAP - 90))
    case.first_reads(13000)
    rng = case.rng
    for partition, skew in ((0, 240.0), (1, -170.0)):
        feed = case.feeds[partition]
        series = distinct_sets(rng, 3)
        snapshots = []
        for s in series:
            snapshots += feed.snapshot(s, 2, 2)
        time = case.stream(partition, START_NS, snapshots, per_frame=7, skew=skew, spacing=300) + 2000
        updates = lambda n: [feed.update(rng.choice(series), quiet=0) for _ in range(n)]

        time = case.send(partition, time, [feed.heartbeat()], skew) + 3000
        time = case.send(partition, time, updates(5), skew) + 3000
        time = case.send(partition, time, [feed.heartbeat()] + updates(3), skew) + 3000
        time = case.send(partition, time, updates(4) + [feed.heartbeat()], skew) + 3000

        # tail lost on both lines, found by the next heartbeats
        time = case.send(partition, time, updates(4), skew, a={'drop': {3}}, b={'drop': {3}}) + 10000
        time = case.send(partition, time, [feed.heartbeat()], skew) + 8000
        time = case.send(partition, time, updates(3), skew) + 3000

        # tail lost on A only; B fills it after A's heartbeat
        time = case.send(partition, time, updates(4), 1200.0, a={'drop': {3}}) + 4000
        time = case.send(partition, time, [feed.heartbeat()], 1200.0) + 4000
        time = case.send(partition, time, updates(3) + feed.snapshot(series[0], 2, 2), skew) + 3000
        case.books_to_read[partition] = series[:2]

    # partition 1 also loses the two messages on each side of the wrap
    feed = case.feeds[1]
    series = sorted(feed.books)
    time = case.free(1) + 3000
    distance = (WRAP - feed.seq - 2) % WRAP
    if distance < 1000:
        fill = [feed.update(rng.choice(series), quiet=0) for _ in range(distance)]
        time = case.stream(1, time, fill, per_frame=10, skew=-170.0, spacing=500) + 3000
        messages = [feed.update(rng.choice(series), quiet=0) for _ in range(6)]
        time = case.send(1, time, messages, -170.0, a={'drop': {1, 2}}, b={'drop': {1, 2}}) + 4000
        case.send(1, time, [feed.update(rng.choice(series), quiet=0) for _ in range(4)], -170.0)
    case.final_reads()
    return case


def case_latency():
    case = Case('latency', 'Single-message frames on an idle output port, with either line first: updates of '
                'warm series must reach the consumer pins within 1.5 us of the end of their frame, and first '
                'updates of series never touched, which miss, within 1.85 us.', 10)
    case.first_reads(13000)
    rng = case.rng
    series = {}
    for partition in (0, 1):
        feed = case.feeds[partition]
        series[partition] = distinct_sets(rng, 6)
        snapshots = []
        for s in series[partition]:
            snapshots += feed.snapshot(s, 3, 3)
        case.stream(partition, START_NS, snapshots, per_frame=10, skew=100.0, spacing=300)
    time = case.free() + 15000
    after = time
    cold = {p: distinct_sets(rng, 6, avoid=[s & 0xFF for s in series[p]]) for p in (0, 1)}
    for step in range(32):
        partition = step % 2
        feed = case.feeds[partition]
        skew = rng.choice((-1, 1)) * rng.uniform(0, 400)
        if step % 5 == 4 and cold[partition]:
            message = feed.message(fm.NEW, cold[partition].pop(), 0, 0, 7000 + step, 5)
        else:
            message = feed.update(rng.choice(series[partition]), quiet=0)
        case.send(partition, time, [message], skew)
        time += 3000 if partition else 500
        case.books_to_read[partition] = series[partition][:2]
    case.checks = {'latency_limit_ns': 1500, 'miss_latency_limit_ns': 1850, 'latency_after_ns': int(after)}
    case.final_reads()
    return case


def case_resets():
    case = Case('resets', 'Each clock domain reset alone through RESET_CONTROL in mid-traffic (core, each '
                'receive line, SRAM, transmit, host), with an access right after each release, then a core '
                'reset after the last book read.', 11)
    case.first_reads(13000)
    rng = case.rng
    series = {}
    for partition in (0, 1):
        feed = case.feeds[partition]
        series[partition] = distinct_sets(rng, 4)
        snapshots = []
        for s in series[partition]:
            snapshots += feed.snapshot(s, 2, 2)
        case.stream(partition, START_NS, snapshots, per_frame=8, skew=150.0 - 300 * partition, spacing=400)
    thrash = [(tag << 8) | 0xA7 for tag in rng.sample(range(256), 7)]

    def traffic(start, end, with_thrash=False):
        times = {}
        for partition in (0, 1):
            feed = case.feeds[partition]
            time = max(start, case.free(partition))
            number = 0
            while time < end:
                size = rng.randint(2, 5)
                messages = []
                for _ in range(size):
                    if with_thrash and partition == 0 and number % 2 == 0:
                        messages.append(feed.message(fm.NEW, thrash[number // 2 % 7], 0, 0,
                                                     100 + number % 13, 1 + number % 90))
                    else:
                        messages.append(feed.update(rng.choice(series[partition]), quiet=0))
                    number += 1
                time = case.send(partition, time, messages, 150.0 - 300 * partition) + rng.uniform(1500, 3000)
            times[partition] = time
        return max(times.values())

    reset = rg.RESET_CONTROL

    # core: traffic runs across the start, stops 2 us before the release and restarts 8 us after it
    hold_start = case.after_host(case.free() + 10000)
    release = hold_start + 6000
    traffic(hold_start - 9000, release - 2500)
    case.write(hold_start, reset, 1 << rg.RESET_CORE)
    case.write(release, reset, 0)
    case.read(release, case.reg(0, 'arbiter', 'EPOCH'))
    case.read(release, case.reg(1, 'arbiter', 'EXPECTED'))
    time = release + 8000
    for partition in (0, 1):
        feed = case.feeds[partition]
        messages = []
        for s in series[partition]:
            messages += feed.snapshot(s, 2, 2)
        case.stream(partition, time, messages, per_frame=9, skew=150.0 - 300 * partition, spacing=300)
    time = traffic(case.free() + 2000, case.free() + 10000)

    # each receive line
    for bit, (partition, line) in enumerate(((0, 'a'), (0, 'b'), (1, 'a'), (1, 'b'))):
        start = case.after_host(time)
        case.write(start + 2000, reset, 1 << bit)
        case.write(start + 6000, reset, 0)
        case.read(start + 6000, case.reg(partition, line, 'STATUS'))
        case.read(start + 6000, case.reg(partition, line, 'FRAMES_OK'))
        time = traffic(start, start + 14000)

    # SRAM with write-backs and refills in flight
    start = case.after_host(time)
    case.write(start + 6000, reset, 1 << rg.RESET_SRAM)
    case.write(start + 9000, reset, 0)
    case.read(start + 9000, case.reg(0, 'spill', 'STATUS'))
    time = traffic(start, start + 20000, with_thrash=True)

    # transmit while a long frame is in flight
    start = case.after_host(time + 2000)
    for partition in (0, 1):
        feed = case.feeds[partition]
        case.send(partition, start, [feed.update(rng.choice(series[partition]), quiet=0) for _ in range(40)],
                  150.0 - 300 * partition)
    case.write(start + 6000, reset, 1 << rg.RESET_TX)
    case.write(start + 8000, reset, 0)
    case.read(start + 8000, case.reg(0, 'tx', 'STATUS'))
    time = traffic(case.free() + 1000, case.free() + 10000)

    # host
    time = case.after_host(time)
    case.write(time, rg.SCRATCH, 0x600DF00D)
    case.write(time + 2000, reset, 0x80)
    case.read(time + 2000, rg.ID)
    case.read(time + 2000, rg.SCRATCH)
    time = traffic(time, time + 8000)
    case.books_to_read = {0: series[0][:2], 1: series[1][:2]}
    time = case.final_reads()

    # a core reset clears the book status and series but keeps the last copy
    time = case.after_host(time) + 5000
    case.write(time, reset, 1 << rg.RESET_CORE)
    case.write(time + 4000, reset, 0)
    time = case.after_host(time + 4000) + 2000
    for partition in (0, 1):
        for name in ('BOOK_SERIES', 'BOOK_STATUS', 'BOOK_SPARE_LO', 'BOOK_SPARE_HI'):
            case.read(time, case.reg(partition, 'book', name))
        for word in range(4):
            case.read(time, rg.address(partition, 'book', 'BOOK_WORD[%d]' % word))
    return case


def case_clock_loss():
    case = Case('clock_loss', 'The receive clock of one line stops for a while in mid-traffic, first the '
                'lagging line of partition 0, then the leading line of partition 1; nothing is lost.', 12)
    case.first_reads(13000)
    rng = case.rng
    series = {}
    for partition in (0, 1):
        feed = case.feeds[partition]
        series[partition] = distinct_sets(rng, 4)
        snapshots = []
        for s in series[partition]:
            snapshots += feed.snapshot(s, 2, 2)
        case.stream(partition, START_NS, snapshots, per_frame=8, skew=200.0, spacing=400)
        case.books_to_read[partition] = series[partition][:2]

    for partition, dead, length in ((0, 'b', 20000), (1, 'a', 15000)):
        feed = case.feeds[partition]
        time = case.free() + 2000
        time = spread_updates(case, partition, series[partition], 12, time, 200.0)
        stop = max(case.free(partition) + 1500, case.after_host(0) - 3000)
        case.stops.append((partition, dead, int(stop), int(stop + length)))
        case.read(stop + 4000, case.reg(partition, dead, 'STATUS'))
        case.read(stop + 4000, case.reg(partition, 'arbiter', 'STATUS'))
        time = stop + 1000
        while time < stop + length - 3000:
            messages = [feed.update(rng.choice(series[partition]), quiet=0) for _ in range(rng.randint(2, 6))]
            time = case.send(partition, time, messages, 0.0, **{dead: {'skip': True}}) + rng.uniform(800, 2000)
        case.busy[(partition, dead)] = max(case.busy[(partition, dead)], stop + length + 1000)
        spread_updates(case, partition, series[partition], 12, stop + length + 2000, 200.0)
    case.final_reads()
    return case


def case_book_reads():
    case = Case('book_reads', 'Host book reads of a series that hits, one that was evicted and misses, one '
                'never written, one updated 5 us before and after its read, and one on partition 1, all '
                'while other series are updated, then accesses to partition offsets outside the eight '
                'blocks.', 13)
    case.first_reads(13000)
    rng = case.rng
    feed = case.feeds[0]
    busy = distinct_sets(rng, 4, avoid=(0x42, 0x43, 0x44, 0x45))
    hit = (0x31 << 8) | 0x42
    evicted = (0x32 << 8) | 0x43
    neighbours = [(t << 8) | 0x43 for t in (0x50, 0x51, 0x52, 0x53)]
    never = (0x33 << 8) | 0x44
    moving = (0x34 << 8) | 0x45
    snapshots = []
    for s in busy + [hit, evicted, moving]:
        snapshots += feed.snapshot(s, 3, 2)
    time = case.stream(0, START_NS, snapshots, per_frame=10, skew=130.0, spacing=300) + 2000
    time = case.send(0, time, [feed.message(fm.NEW, s, 0, 0, 10 + i, 1) for i, s in enumerate(neighbours)],
                     130.0) + 3000
    feed1 = case.feeds[1]
    series1 = distinct_sets(rng, 3)
    snapshots = []
    for s in series1:
        snapshots += feed1.snapshot(s, 2, 2)
    case.stream(1, START_NS, snapshots, per_frame=6, skew=-100.0, spacing=400)

    reads = []
    read = time
    for partition, series in ((0, hit), (0, evicted), (0, never), (0, moving), (1, series1[0])):
        read = case.after_host(read + 30000 if reads else read + 5000)
        case.book_read(read, partition, series)
        reads.append(read)

    # background traffic on the busy series while the reads run
    end = reads[-1] + 20000
    around = [reads[3] - 5000, reads[3] + 5000]
    background = time
    while background < end:
        if around and background >= around[0] - 3000:
            case.send(0, max(background, around.pop(0)), [feed.update(moving, quiet=0)], 130.0)
            background = case.free(0) + 1000
            continue
        messages = [feed.update(rng.choice(busy), quiet=0) for _ in range(rng.randint(2, 5))]
        background = case.send(0, background, messages, 130.0) + rng.uniform(1500, 4000)
    t1 = START_NS + 20000
    while t1 < end:
        messages = [feed1.update(rng.choice(series1[1:]), quiet=0) for _ in range(rng.randint(1, 4))]
        t1 = case.send(1, t1, messages, -100.0) + rng.uniform(2000, 5000)

    case.books_to_read = {0: [busy[0], hit], 1: series1[:2]}
    time = case.final_reads(case.free() + SETTLE_NS)

    # offsets 0x200 to 0xFFF hold no block, so they read as zero even after a book register read,
    # and writes to them, here on the low bits of BOOK_SERIES and line A CONTROL, do nothing
    time = case.after_host(time)
    for partition in (0, 1):
        case.read(time, case.reg(partition, 'book', 'BOOK_SPARE_LO'))
        for offset in (0x200, 0x3C2, 0xFFF):
            case.read(time, rg.partition_base(partition) + offset)
    case.write(time, rg.partition_base(0) + 0x3C0, never)
    case.write(time, rg.partition_base(0) + 0x200, 0)
    for block, name in (('book', 'BOOK_SERIES'), ('book', 'BOOK_STATUS'), ('a', 'CONTROL')):
        case.read(time, case.reg(0, block, name))
    return case


# flag script orders (type, side, price, qty)
FLAG_SCRIPT = (
    (fm.NEW, 0, 100, 5), (fm.NEW, 1, 105, 5),
    (fm.NEW, 0, 106, 5), (fm.CHANGE, 0, 106, 9), (fm.DELETE, 0, 106, 0),
    (fm.NEW, 0, 105, 5), (fm.CHANGE, 1, 105, 7), (fm.NEW, 1, 104, 5), (fm.DELETE, 1, 104, 0),
    (fm.DELETE, 1, 105, 0), (fm.NEW, 1, 103, 5), (fm.CLEAR, 0, 0, 0),
    (fm.NEW, 0, 200, 5), (fm.NEW, 1, 200, 5), (fm.NEW, 0, 199, 5), (fm.DELETE, 0, 200, 0),
    (fm.NEW, 1, 198, 5), (fm.NEW, 0, 198, 4), (fm.DELETE, 1, 198, 0), (fm.NEW, 1, 199, 5), (fm.CLEAR, 0, 0, 0),
    (fm.NEW, 1, 100, 5), (fm.NEW, 0, 101, 5), (fm.NEW, 0, 100, 5), (fm.DELETE, 0, 101, 0),
    (fm.NEW, 1, 99, 5), (fm.DELETE, 1, 99, 0), (fm.CHANGE, 0, 100, 8), (fm.CLEAR, 0, 0, 0),
)

# book state transitions that book_flags must show (0 neither, 1 crossed, 2 locked)
FLAG_TRANSITIONS = (
    (fm.OP_INSERT, 0, 0, 1), (fm.OP_INSERT, 0, 0, 2), (fm.OP_INSERT, 1, 0, 1), (fm.OP_INSERT, 1, 0, 2),
    (fm.OP_INSERT, 1, 2, 1), (fm.OP_INSERT, 0, 1, 1), (fm.OP_INSERT, 0, 2, 2),
    (fm.OP_CHANGE, 0, 1, 1), (fm.OP_CHANGE, 1, 2, 2), (fm.OP_CHANGE, 0, 2, 2),
    (fm.OP_DELETE, 0, 1, 0), (fm.OP_DELETE, 0, 2, 0), (fm.OP_DELETE, 0, 1, 2),
    (fm.OP_DELETE, 1, 1, 0), (fm.OP_DELETE, 1, 2, 0), (fm.OP_DELETE, 1, 1, 2),
    (fm.OP_CLEAR, 0, 1, 0), (fm.OP_CLEAR, 0, 2, 0),
)


def flag_transitions(deltas):
    """(op, side, state before, state after) of every book delta, per series in build order."""
    state = {}
    found = set()
    for delta in deltas:
        if delta['op'] == fm.OP_STATUS:
            continue
        after = 1 if delta['crossed'] else 2 if delta['locked'] else 0
        found.add((delta['op'], delta['side'], state.get(delta['series'], 0), after))
        state[delta['series']] = after
    return found


def case_book_flags():
    case = Case('book_flags', 'Crossed and locked books reached, kept and left at level 0 by inserts, changes, '
                'deletes and clears on either side, on a fresh series and on a stale one, a snapshot that '
                'completes crossed, and prices that compare differently as signed numbers.', 21)
    case.first_reads(13000)
    rng = case.rng
    for partition, skew in ((0, 180.0), (1, -140.0)):
        feed = case.feeds[partition]
        fresh, stale, snapped, wide = distinct_sets(rng, 4)
        offset = 1000 * (partition + 1)
        time = START_NS
        opening = [feed.message(fm.SNAPSHOT_START, fresh), feed.message(fm.NEW, fresh, 0, 0, 50 + offset, 1),
                   feed.message(fm.SNAPSHOT_END, fresh)]
        time = case.send(partition, time, opening, skew) + 2000
        orders = [(series, order) for order in FLAG_SCRIPT for series in (fresh, stale)]
        for index in range(0, len(orders), 3):
            group = orders[index:index + 3]
            messages = [feed.message(type_, series, side, 0, price + offset, qty)
                        for series, (type_, side, price, qty) in group]
            time = case.send(partition, time, messages, skew + rng.uniform(-30, 30)) + rng.uniform(800, 1600)

        # snapshots completing crossed, then locked
        for bid, ask in ((310, 300), (300, 300)):
            messages = [feed.message(fm.SNAPSHOT_START, snapped), feed.message(fm.NEW, snapped, 0, 0, bid + offset, 3),
                        feed.message(fm.NEW, snapped, 1, 0, ask + offset, 4), feed.message(fm.SNAPSHOT_END, snapped)]
            time = case.send(partition, time, messages, skew) + 2000

        # crossed only as unsigned prices
        top = 0xFFFFFFFF
        messages = [feed.message(fm.NEW, wide, 1, 0, 0x7FFFFFFF, 1), feed.message(fm.NEW, wide, 0, 0, 0x80000001, 1),
                    feed.message(fm.DELETE, wide, 0, 0, 0x80000001, 0), feed.message(fm.NEW, wide, 0, 0, 0x7FFFFFFE, 1),
                    feed.message(fm.NEW, wide, 1, 0, 0x7FFFFFFE, 2), feed.message(fm.CLEAR, wide),
                    feed.message(fm.NEW, wide, 1, 0, top, 1), feed.message(fm.NEW, wide, 0, 0, top, 1)]
        time = case.send(partition, time, messages, skew) + 2000
        case.books_to_read[partition] = [fresh, snapped]
    case.final_reads()
    return case


def spill_series(case, partition, time, skew):
    """Series X, three others and a never-written one in a set, X spilled twice 200 us and 250 us apart.

    Returns the series and the time after the last message.
    """
    feed = case.feeds[partition]
    rng = case.rng
    group = rng.randrange(256)
    tags = rng.sample(range(1, 256), 10)
    x, a, b, c, y, d, e, f, g, never = [(tag << 8) | group for tag in tags]
    for index, series in enumerate((x, a, b, c)):
        case.send(partition, time + 2000 * index, [feed.message(fm.NEW, series, 0, 0, 400 + index, 10)], skew)

    # Y evicts X, then X refills from the victim buffer
    start = time + 200000
    case.send(partition, start, [feed.message(fm.NEW, y, 0, 0, 300, 3), feed.message(fm.CHANGE, x, 0, 0, 400, 11)],
              skew)

    # X pushed out and written back, then refilled from the SRAM
    for index, series in enumerate((d, e, f, g)):
        case.send(partition, start + 20000 + 2000 * index, [feed.message(fm.NEW, series, 1, 0, 900 + index, 2)],
                  skew)
    case.send(partition, start + 250000, [feed.message(fm.NEW, x, 1, 0, 410, 12)], skew)
    return {'x': x, 'a': a, 'never': never, 'set': group}, start + 250000 + 5000


def case_age_spill():
    case = Case('age_spill', 'The age of a series refilled from the victim buffer 200 us after its last delta and '
                'from the SRAM 250 us after that, book reads of a refilled, a spilled and a never-written series '
                'with BOOK_CLOCK, then four core resets released a quarter of a bit 12 period apart, each '
                'followed at once by reads of UPDATE_CLOCK, and the first changes after them.', 22)
    case.first_reads(13000)
    plans = {}
    end = 0
    for partition, skew in ((0, 160.0), (1, -120.0)):
        plans[partition], time = spill_series(case, partition, START_NS, skew)
        end = max(end, time)
    time = case.after_host(end + 30000)
    for partition in (0, 1):
        plan = plans[partition]
        for series in (plan['x'], plan['a'], plan['never']):
            time = case.book_read(case.after_host(time), partition, series, words=range(4), clock=True)

    # refill counters before the resets clear them
    time = case.after_host(time)
    limits = []
    for partition in (0, 1):
        for name, least in (('SPILL.REFILL_VICTIM', 1), ('SPILL.REFILL_SRAM', 2), ('DIRECTORY.DIRTY_EVICTIONS', 5)):
            block, register = name.split('.')
            case.read(time, case.reg(partition, block.lower(), register))
            limits.append({'name': 'P%d.%s' % (partition, name), 'time_ns': int(time), 'min': least})
    case.checks = {'read_limits': limits}

    # Releases a quarter of a bit 12 period apart, each about 1,000 ticks past a multiple of 4,096 as
    # the time base counts from the end of the power-on reset, so that no first access meets a change.
    reset = rg.RESET_CONTROL
    release = case.after_host(time) + 10000
    release += (POWER_ON_TIME_NS + 8000 - release) % 32768
    for number in range(4):
        case.write(release - 4000, reset, 1 << rg.RESET_CORE)
        case.write(release, reset, 0)
        for partition in (0, 1):
            case.read(release, case.reg(partition, 'directory', 'UPDATE_CLOCK'))
        release += 16384

    # first changes after the last reset
    time = release + 10000
    for partition, skew in ((0, 160.0), (1, -120.0)):
        feed = case.feeds[partition]
        plan = plans[partition]
        case.send(partition, time, [feed.message(fm.NEW, plan['x'], 0, 0, 700, 1),
                                    feed.message(fm.NEW, plan['a'], 1, 0, 710, 1)], skew)
        case.send(partition, time + 5000, [feed.message(fm.CHANGE, plan['x'], 0, 0, 700, 2)], skew)
        case.books_to_read[partition] = [plan['x'], plan['a']]
    case.final_reads(case.free() + SETTLE_NS)
    for partition in (0, 1):
        case.book_read(case.after_host(case.host_late), partition, plans[partition]['x'], words=range(2), clock=True)
    return case


def clock_reads(case, time):
    for partition in (0, 1):
        case.read(time, case.reg(partition, 'directory', 'UPDATE_CLOCK'))


def case_age_wrap():
    case = Case('age_wrap', 'The time base started 16,384 ticks below its wrap, so that it wraps 131 us into the '
                'run, with series updated on either side of the wrap and across it, UPDATE_CLOCK read around '
                'it, and two snapshot starts of an empty series 200 us apart before an insert.', 23)
    case.time_base = {'start': WRAP - 16384}
    case.first_reads(13000)
    rng = case.rng
    for partition, skew in ((0, 130.0), (1, -170.0)):
        feed = case.feeds[partition]
        steady, long_gap, burst, reopened = distinct_sets(rng, 4)
        plan = [(at, fm.NEW, steady, index & 1, 500 + index, 3)
                for index, at in enumerate((30000, 70000, 110000, 125000, 140000, 170000, 215000))]
        plan += [(40000, fm.NEW, long_gap, 0, 800, 1), (200000, fm.NEW, long_gap, 1, 810, 1)]
        plan += [(111500 + 1200 * index, fm.NEW, burst, 0, 600, 1 + index) for index in range(12)]

        # a repeated snapshot start changes only updated, which must still be written back
        plan += [(5000, fm.SNAPSHOT_START, reopened, 0, 0, 0), (205000, fm.SNAPSHOT_START, reopened, 0, 0, 0),
                 (215500, fm.NEW, reopened, 0, 700, 1)]
        for at, type_, series, side, price, qty in sorted(plan):
            case.send(partition, START_NS + at, [feed.message(type_, series, side, 0, price, qty)], skew)
        case.books_to_read[partition] = [long_gap, steady]
    for at in (80000, 100000, 112000, 119000, 126000, 150000, 190000):
        clock_reads(case, START_NS + at)
    time = case.after_host(START_NS + 240000)
    for partition in (0, 1):
        time = case.book_read(case.after_host(time), partition, case.books_to_read[partition][0], words=range(2),
                              clock=True)
    case.final_reads()
    return case


# the testbench's time base leaves its reset about 20 ns after the power-on reset
POWER_ON_TIME_NS = en.POWER_ON[1] + 20

SKIP_UNITS = 65536
SKIP_STEP_NS = 32


def case_age_saturate():
    case = Case('age_saturate', 'Series updated before and after a skip of the time base by 65,536 units (2.15 s '
                'of update clock), so that their first deltas after it carry the saturated age 65,535, with '
                'UPDATE_CLOCK and a book read with BOOK_CLOCK on either side.', 24)
    case.first_reads(13000)
    rng = case.rng
    plans = {}
    for partition, skew in ((0, 110.0), (1, -150.0)):
        feed = case.feeds[partition]
        again, late, quiet = plans[partition] = distinct_sets(rng, 3)
        case.send(partition, START_NS + 3000, [feed.message(fm.NEW, again, 0, 0, 300, 1),
                                               feed.message(fm.NEW, quiet, 1, 0, 330, 4)], skew)
        case.send(partition, START_NS + 13000, [feed.message(fm.NEW, again, 1, 0, 320, 2)], skew)
        case.send(partition, START_NS + 23000, [feed.message(fm.NEW, late, 0, 0, 310, 1)], skew)
    time = case.after_host(START_NS + 30000)
    clock_reads(case, time)
    for partition in (0, 1):
        time = case.book_read(case.after_host(time), partition, plans[partition][2], words=range(2), clock=True)

    # no frame, delta or host command may meet the skip, whose steps the checker cannot place
    skip_at = int(case.after_host(max(time, case.free())) + 10000)
    resume = skip_at + SKIP_UNITS * SKIP_STEP_NS + 20000
    case.time_base = {'skips': [[skip_at, SKIP_UNITS]]}
    for partition, skew in ((0, 110.0), (1, -150.0)):
        feed = case.feeds[partition]
        again, late, quiet = plans[partition]
        case.send(partition, resume, [feed.message(fm.NEW, again, 0, 1, 290, 1)], skew)
        case.send(partition, resume + 3000, [feed.message(fm.CHANGE, again, 0, 1, 290, 2),
                                             feed.message(fm.NEW, late, 1, 0, 340, 1)], skew)
        case.books_to_read[partition] = [late, quiet]
    clock_reads(case, resume + 10000)
    time = resume + 12000
    for partition in (0, 1):
        time = case.book_read(case.after_host(time), partition, plans[partition][2], words=range(2), clock=True)
    case.final_reads()
    return case


def opened_series(case, count, skews, per_frame=6, levels=2, stagger=0):
    """Series in distinct sets on each partition, each opened by a snapshot, so they start fresh."""
    series = {}
    for partition in (0, 1):
        feed = case.feeds[partition]
        series[partition] = distinct_sets(case.rng, count)
        snapshots = []
        for s in series[partition]:
            snapshots += feed.snapshot(s, levels, levels)
        case.stream(partition, START_NS + stagger * partition, snapshots, per_frame=per_frame,
                    skew=skews[partition], spacing=400)
    return series


def case_reset_access():
    case = Case('reset_access', 'Accesses to units in reset: reads and a write of partition offsets above the '
                'eight blocks while the core is held in reset, the filter of line 1B rewritten while its '
                'receive domain is held in reset, and the header registers of partition 0 rewritten while the '
                'transmit domain is held in reset with deltas queued.', 14)
    case.first_reads(13000)
    rng = case.rng
    reset = rg.RESET_CONTROL
    series = opened_series(case, 3, (140.0, -140.0))
    updates = lambda partition, n: [case.feeds[partition].update(rng.choice(series[partition]), quiet=0)
                                    for _ in range(n)]

    # core held in reset: every partition access answers status 1 with zero data, high offsets too
    time = case.after_host(case.free() + 5000)
    case.write(time, reset, 1 << rg.RESET_CORE)
    # every access keeps clear of both reset edges, so that status 1 is the only answer allowed
    time = case.after_host(time) + 3000
    for partition in (0, 1):
        base = rg.partition_base(partition)
        for offset in (0x200, 0x3C2, 0xFFF):
            case.read(time, base + offset)
    case.write(time, rg.partition_base(1) + 0x200, 0x1234)
    case.read(time, case.reg(0, 'arbiter', 'HOLD_CYCLES'))
    time = case.after_host(time) + 1000
    case.write(time, reset, 0)
    time = case.after_host(time) + 3000
    for offset in (0x200, 0xFFF):
        case.read(time, rg.partition_base(0) + offset)
    time = case.after_host(time) + 8000
    for partition in (0, 1):
        feed = case.feeds[partition]
        snapshots = []
        for s in series[partition]:
            snapshots += feed.snapshot(s, 2, 2)
        case.stream(partition, time, snapshots, per_frame=6, skew=140.0 - 280 * partition, spacing=400)
    time = case.free() + 3000
    for partition in (0, 1):
        case.send(partition, time, updates(partition, 4), 140.0 - 280 * partition)

    # line 1B held in reset while its port and address change; A carries every message meanwhile
    start = case.after_host(case.free() + 2000)
    case.write(start, reset, 1 << 3)
    time = case.after_host(start)
    case.write(time, case.reg(1, 'b', 'DST_PORT'), 30211)
    case.write(time, case.reg(1, 'b', 'DST_IP'), fm.ip_value('10.0.1.42'))
    time = case.after_host(time)
    for number in range(3):
        case.send(1, start + 2000 + 3000 * number, updates(1, 3), 0.0, b={'skip': True})
    time = case.after_host(max(time, case.free(1) + 1500))
    case.write(time, reset, 0)
    case.read(time, case.reg(1, 'b', 'DST_PORT'))
    case.read(time, case.reg(1, 'b', 'DST_IP'))
    new_filter = {'dst_port': 30211, 'dst_ip': '10.0.1.42'}
    time = case.after_host(time) + 6000
    for skew in (-250.0, 250.0, -250.0):
        time = case.send(1, time, updates(1, 4), skew, b={'frame': new_filter}) + 2500
    time = case.send(1, time, updates(1, 4), -200.0, b={'frame': {'dst_ip': '10.0.1.42'}}) + 2500
    time = case.send(1, time, updates(1, 4), -200.0, b={'frame': new_filter}) + 2500
    case.read(case.after_host(time + 3000), case.reg(1, 'b', 'STATUS'))

    # transmit held in reset with a long frame in flight; the resent frame carries the new header
    start = case.after_host(case.free() + 2000)
    for partition in (0, 1):
        case.send(partition, start, updates(partition, 40), 140.0 - 280 * partition)
    case.write(start + 6000, reset, 1 << rg.RESET_TX)
    time = case.after_host(start + 6000)
    headers = (('SRC_MAC_HI', 0x0000024B), ('SRC_MAC_LO', 0x4F42A5A5), ('DST_MAC_HI', 0x0000024B),
               ('DST_MAC_LO', 0x4F42C3C3), ('SRC_IP', fm.ip_value('10.1.0.77')),
               ('DST_IP', fm.ip_value('10.1.0.78')), ('PORTS', (31500 << 16) | 31600))
    for name, value in headers:
        case.write(time, case.reg(0, 'tx', name), value)
    case.write(time, case.reg(1, 'tx', 'PORTS'), (31501 << 16) | 31601)
    time = case.after_host(max(time, case.free() + 2000))
    case.write(time, reset, 0)
    for name, _ in headers:
        case.read(time, case.reg(0, 'tx', name))
    time = case.after_host(time) + 3000
    for partition in (0, 1):
        time = case.send(partition, time, updates(partition, 6), 140.0 - 280 * partition) + 1000
    case.books_to_read = {p: series[p][:2] for p in (0, 1)}
    case.final_reads()
    return case


def case_arbiter_meet():
    case = Case('arbiter_meet', 'HOLD_CYCLES written while the hold timer runs, to a limit the timer has '
                'passed, one it has not reached and a longer one; a line holding a message ahead of the '
                'expected number going down by CONTROL and by a stopped clock; and jumps of the sequence '
                'number that carry LOST past 2^32.', 15)
    case.first_reads(13000)
    rng = case.rng
    reset = rg.RESET_CONTROL
    series = opened_series(case, 3, (120.0, -120.0))
    updates = lambda partition, n: [case.feeds[partition].update(rng.choice(series[partition]), quiet=0)
                                    for _ in range(n)]

    def hole_opens(partition, line, start, skew, index):
        """Release of message index of a frame that starts at start on line A (B skew ns later)."""
        offset = 0.0 if line == 'a' else skew
        return start + offset + (fm.PREAMBLE_BYTES + fm.HEADER_BYTES + 32 * (index + 1)) * en.BYTE_NS

    hold = case.reg(0, 'arbiter', 'HOLD_CYCLES')
    time = case.free() + 3000

    # a limit below the time already run confirms the gap when the write lands (B silent)
    time = case.after_host(time)
    start = case.send(0, time, updates(0, 6), 150.0, a={'drop': {2}}, b={'skip': True})
    opened = hole_opens(0, 'a', start, 150.0, 2)
    case.write(opened + 1200, hold, 60)
    time = case.send(0, max(case.free(0), opened + 12000), updates(0, 6), 150.0) + 3000
    time = case.after_host(time)
    case.write(time, hold, 350)

    # a limit the timer has not reached yet confirms the gap when the timer reaches it
    time = case.after_host(time) + 2000
    start = case.send(0, time, updates(0, 6), 150.0, a={'drop': {1}}, b={'skip': True})
    opened = hole_opens(0, 'a', start, 150.0, 1)
    case.write(opened + 300, hold, 250)
    time = case.send(0, max(case.free(0), opened + 12000), updates(0, 6), 150.0) + 3000
    time = case.after_host(time)
    case.write(time, hold, 350)

    # a longer limit lets a copy 6 us late on B fill the hole after the old limit has passed
    time = case.after_host(time) + 2000
    start = case.send(0, time, updates(0, 6), 6000.0, a={'drop': {1}})
    opened = hole_opens(0, 'a', start, 6000.0, 1)
    case.write(opened + 600, hold, 900)
    time = case.send(0, case.free(0) + 3000, updates(0, 6), 150.0) + 3000
    time = case.after_host(time)
    case.write(time, hold, 350)
    case.read(time, hold)

    # partition 1: the leading line holds a message ahead of E and goes down before the hold
    # expires; its head is discarded and the late line fills the hole
    feed1 = case.feeds[1]
    time = case.after_host(case.free() + 3000)
    start = case.send(1, time, updates(1, 3), 6000.0, a={'drop': {1}})
    opened = hole_opens(1, 'a', start, 6000.0, 1)
    control = case.reg(1, 'a', 'CONTROL')
    case.write(opened + 1100, control, 0)
    case.read(opened + 1100, case.reg(1, 'arbiter', 'STATUS'))
    time = case.after_host(case.free(1) + 1500)
    case.write(time, control, 1)
    time = case.after_host(time) + 3000
    time = case.send(1, time, updates(1, 5), 200.0) + 3000
    discarded = case.reg(1, 'arbiter', 'DISCARDED')
    case.read(case.after_host(time), discarded)

    start = case.send(1, time, updates(1, 3), -6000.0, b={'drop': {1}})
    stop = case.busy[(1, 'b')] + 100
    case.stops.append((1, 'b', int(stop), int(stop + 14000)))
    case.busy[(1, 'b')] = stop + 14000 + 1000
    time = case.send(1, stop + 16000, updates(1, 5), 200.0) + 3000
    case.read(case.after_host(time), discarded)


    # jumps of most of a lap on both lines, each a gap confirmed at once
    feed = case.feeds[0]
    time = case.free(0) + 3000
    for number in range(3):
        feed.seq = (feed.seq + 0x7FFF0000 + 1000 * number) % WRAP
        time = case.send(0, time, updates(0, 4), 150.0) + 8000
    case.books_to_read = {p: series[p][:2] for p in (0, 1)}
    case.checks = {'arrival_copy_margin_ns': 6500}
    case.final_reads()
    return case


def case_held_reset():
    case = Case('held_reset', 'Line 1A holds a message ahead of the expected number when its receive domain '
                'is reset; the line FIFO is cleared without a count and line 1B fills the hole 6 us later.', 16)
    case.first_reads(13000)
    rng = case.rng
    series = opened_series(case, 2, (110.0, 110.0), per_frame=5)
    updates = lambda n: [case.feeds[1].update(rng.choice(series[1]), quiet=0) for _ in range(n)]
    discarded = case.reg(1, 'arbiter', 'DISCARDED')

    time = case.after_host(case.free() + 3000)
    case.read(time, discarded)
    time = case.after_host(time) + 2000
    start = case.send(1, time, updates(3), 6000.0, a={'drop': {1}})
    opened = start + (fm.PREAMBLE_BYTES + fm.HEADER_BYTES + 64) * en.BYTE_NS
    case.write(opened + 500, rg.RESET_CONTROL, 1 << 2)
    time = case.after_host(case.free(1) + 1500)
    case.write(time, rg.RESET_CONTROL, 0)
    time = case.send(1, case.after_host(time) + 6000, updates(5), 200.0) + 3000
    case.read(case.after_host(time), discarded)
    case.books_to_read = {p: series[p] for p in (0, 1)}
    case.checks = {'arrival_copy_margin_ns': 6500}
    case.final_reads()
    return case


def case_book_race():
    case = Case('book_race', 'Host book reads whose BOOK_SERIES write lands in the middle of a burst of updates '
                'of its own series, and reads of a fresh series written from 1.5 us before to 2 us after a gap '
                'that heartbeats confirm, on both partitions.', 17)
    case.first_reads(13000)
    rng = case.rng
    plans = {0: {'updates': (6, 9, 12, 15), 'gaps': (-1500, -300, 200, 1200), 'skew': 90.0},
             1: {'updates': (7, 10, 13, 16), 'gaps': (-800, 0, 600, 2000), 'skew': -120.0}}
    series = opened_series(case, 5, (plans[0]['skew'], plans[1]['skew']), per_frame=8, levels=3, stagger=1000)
    targets = {p: (series[p][0], series[p][1], series[p][2:]) for p in (0, 1)}
    time = case.free() + 5000

    def read(write_at, partition, series):
        # the SCRATCH read starts as soon as the write's status byte is taken, which bounds it
        case.write(write_at, case.reg(partition, 'book', 'BOOK_SERIES'), series)
        case.read(write_at, rg.SCRATCH)

    # writes that land while updates of the series arrive every 256 ns, partition 1 3 us later
    for trial in range(4):
        time = case.after_host(max(time, case.free() + 3000))
        for partition in (0, 1):
            feed = case.feeds[partition]
            skew = plans[partition]['skew']
            burst = [feed.update(targets[partition][0], quiet=0.05) for _ in range(24)]
            start = case.send(partition, time + 3000 * partition, burst, skew)
            index = plans[partition]['updates'][trial]
            read(start + max(0.0, skew) + (fm.PREAMBLE_BYTES + fm.HEADER_BYTES + 32 * index) * en.BYTE_NS,
                 partition, targets[partition][0])
        for partition in (0, 1):
            case.book_read_back(time + 15000, partition)

    # writes around a gap that heartbeats on both lines confirm at once, so that no operation
    # comes between the gap and the read, with the series fresh before it
    for trial in range(4):
        time = case.after_host(max(time, case.free() + 3000))
        for partition in (0, 1):
            feed = case.feeds[partition]
            _, fresh, others = targets[partition]
            skew = plans[partition]['skew']
            messages = [feed.update(rng.choice(others), quiet=0) for _ in range(4)] + [feed.heartbeat()]
            start = case.send(partition, time + 5000 * partition, messages, skew, a={'drop': {3}},
                              b={'drop': {3}})
            confirmed = start + max(0.0, skew) + (fm.PREAMBLE_BYTES + fm.HEADER_BYTES + 32 * 4) * en.BYTE_NS
            read(confirmed + plans[partition]['gaps'][trial], partition, fresh)
        for partition in (0, 1):
            case.book_read_back(time + 17000, partition, words=())
        time = case.after_host(time + 17000) + 1000
        for partition in (0, 1):
            feed = case.feeds[partition]
            case.stream(partition, time, feed.snapshot(targets[partition][1], 3, 3), skew=plans[partition]['skew'])

    case.books_to_read = {p: targets[p][2][:2] for p in (0, 1)}
    case.checks = {'book_race': [[p, s] for p in (0, 1) for s in targets[p][:2]]}
    case.final_reads()
    return case


def case_book_reset():
    case = Case('book_reset', 'A book read held on the SRAM refill of its series, with the SRAM domain in reset, '
                'until a core reset drops it: BOOK_STATUS busy and the buffer with the last copy during the '
                'read, then after the reset BOOK_STATUS and BOOK_SERIES clear while the spare, word and '
                'BOOK_CLOCK registers keep the last copy, and a new read after the reset.', 31)
    case.first_reads(13000)
    rng = case.rng
    plans = {}
    for partition, skew in ((0, 140.0), (1, -160.0)):
        feed = case.feeds[partition]
        group, other = rng.sample(range(256), 2)
        tags = rng.sample(range(1, 256), 6)
        held, *pushers = [(tag << 8) | group for tag in tags[:5]]
        copied = (tags[5] << 8) | other
        case.stream(partition, START_NS, feed.snapshot(copied, 3, 2), per_frame=7, skew=skew)

        # four more series of the set evict the held series dirty, so that it is written to the SRAM
        case.send(partition, START_NS + 4000, [feed.message(fm.NEW, held, 0, 0, 5000, 7),
                                               feed.message(fm.NEW, held, 1, 0, 5010, 8)], skew)
        for index, series in enumerate(pushers):
            case.send(partition, START_NS + 8000 + 2000 * index, [feed.message(fm.NEW, series, 0, 0, 700 + index, 1)],
                      skew)
        plans[partition] = (held, copied)

    # U taken 100 units ahead by a skip of the time base while all is idle, so that the copy's
    # BOOK_CLOCK cannot be mistaken for a value of U after the core reset
    skip_at = int(case.after_host(case.free()) + 10000)
    case.time_base = {'skips': [[skip_at, 100]]}

    # the copy that must survive
    time = case.after_host(skip_at + 100 * SKIP_STEP_NS + 10000)
    for partition in (0, 1):
        time = case.book_read(case.after_host(time), partition, plans[partition][1], clock=True)

    # reads held on the SRAM refill, and the buffer read while they wait
    reset = rg.RESET_CONTROL
    hold = case.after_host(time) + 5000
    case.write(hold, reset, 1 << rg.RESET_SRAM)
    start = case.after_host(hold)
    for partition in (0, 1):
        case.write(start, case.reg(partition, 'book', 'BOOK_SERIES'), plans[partition][0])
    waiting = case.after_host(hold) + 3000
    for partition in (0, 1):
        case.book_read_back(waiting, partition, words=range(4), clock=True, series=True)

    # the core reset drops both reads, and the first accesses after it
    drop = case.after_host(waiting) + 2000
    case.write(drop, reset, (1 << rg.RESET_CORE) | (1 << rg.RESET_SRAM))
    case.write(drop + 4000, reset, 0)
    after = case.after_host(drop + 4000) + 1500
    for partition in (0, 1):
        case.read(after, case.reg(partition, 'directory', 'UPDATE_CLOCK'))
        case.book_read_back(after, partition, clock=True, series=True)

    # a new read of each series after the reset, both empty and stale
    time = case.after_host(after) + 8000
    for partition in (0, 1):
        for series in plans[partition]:
            time = case.book_read(case.after_host(time), partition, series, words=range(4), clock=True)

    # the first changes after the reset
    time = case.after_host(time) + 5000
    for partition, skew in ((0, 140.0), (1, -160.0)):
        feed = case.feeds[partition]
        held, copied = plans[partition]
        case.send(partition, time, [feed.message(fm.NEW, held, 0, 0, 4000, 3),
                                    feed.message(fm.NEW, copied, 1, 0, 9000, 4)], skew)
        case.books_to_read[partition] = [held, copied]
    case.checks = {'held_book_reads': [[p, plans[p][0]] for p in (0, 1)]}
    case.final_reads()
    return case


def case_writeback_reset():
    case = Case('writeback_reset', 'Write-backs held in the victim buffer by an SRAM reset, released and met at '
                'once by a core reset, so that writes are at the SRAM pins while the core is in reset; every '
                'series written before then refills as an empty record.', 32)
    case.first_reads(13000)
    rng = case.rng
    count = 24
    plans = {}
    for partition, skew in ((0, 120.0), (1, -180.0)):
        feed = case.feeds[partition]
        sets = rng.sample(range(256), count)
        tags = rng.sample(range(256), 5)
        victims = [(tags[0] << 8) | s for s in sets]
        warm = [(t << 8) | s for t in tags[1:4] for s in sets]
        fresh = [(tags[4] << 8) | s for s in sets]

        # four dirty ways per set, the victims least recent and priced above any later level
        messages = [feed.message(fm.NEW, s, 0, 0, 30000 + i, 1 + i) for i, s in enumerate(victims)]
        messages += [feed.message(fm.NEW, s, 1, 0, 31000 + i, 2 + i % 40) for i, s in enumerate(warm)]
        case.stream(partition, START_NS, messages, per_frame=4, skew=skew, spacing=1500)
        plans[partition] = (victims, warm, fresh)

    # the SRAM held while one miss in each set evicts a dirty victim
    reset = rg.RESET_CONTROL
    hold = case.after_host(case.free() + 10000)
    case.write(hold, reset, 1 << rg.RESET_SRAM)
    run_at = hold + en.HOST_COMMAND_NS + 2500
    for partition, skew in ((0, 120.0), (1, -180.0)):
        feed = case.feeds[partition]
        fresh = plans[partition][2]
        case.send(partition, run_at, [feed.message(fm.NEW, s, 0, 0, 32000 + i, 3) for i, s in enumerate(fresh)],
                  skew)
    read_at = case.after_host(case.free() + 6000)
    limits = []
    for partition in (0, 1):
        case.read(read_at, case.reg(partition, 'spill', 'VB_HIGH_WATER'))
        limits.append({'name': 'P%d.SPILL.VB_HIGH_WATER' % partition, 'time_ns': int(read_at), 'min': count,
                       'max': count})

    # The release starts the write-backs, about 16 SRAM cycles each, and the core reset follows
    # 1 us later, inside the drain of 24 of them.
    release = case.after_host(read_at) + 1000
    case.write(release, reset, 0)
    case.write(release + 1000, reset, 1 << rg.RESET_CORE)
    case.write(release + 5000, reset, 0)
    case.read(release + 5000, case.reg(0, 'directory', 'UPDATE_CLOCK'))
    case.read(release + 5000, case.reg(1, 'directory', 'UPDATE_CLOCK'))

    # every series back at a lower price, which a record that survived would put below level 0
    time = case.after_host(release + 5000) + 12000
    for partition, skew in ((0, 120.0), (1, -180.0)):
        feed = case.feeds[partition]
        victims, warm, fresh = plans[partition]
        messages = [feed.message(fm.NEW, s, 0, 0, 100 + i, 5) for i, s in enumerate(victims)]
        messages += [feed.message(fm.NEW, s, 0, 0, 200 + i, 6) for i, s in enumerate(fresh)]
        messages += [feed.message(fm.NEW, s, 1, 0, 40000 + i, 7) for i, s in enumerate(warm[:count])]
        case.stream(partition, time, messages, per_frame=8, skew=skew, spacing=1000)
        case.books_to_read[partition] = [victims[0], fresh[0]]
    case.checks = {'read_limits': limits, 'sram_writes_in_core_reset': 1}
    case.final_reads()
    return case


def restart_traffic(case, series, start, end):
    """Updates of all but the first series of each partition, which the book reads take."""
    for partition in (0, 1):
        feed = case.feeds[partition]
        time = max(start, case.free(partition))
        while time < end:
            messages = [feed.update(case.rng.choice(series[partition][1:]), quiet=0)
                        for _ in range(case.rng.randint(2, 5))]
            time = case.send(partition, time, messages, 150.0 - 300 * partition) + case.rng.uniform(1500, 3000)


def restart_before(case, stop, traffic_end, avoid=None, reads_at=START_NS + 30000):
    """Snapshots of four series per partition, updates until traffic_end and the reads before a restart."""
    case.first_reads(13000)
    case.write(13000, rg.SCRATCH, 0x0DDBA11)
    series = {}
    for partition in (0, 1):
        feed = case.feeds[partition]
        series[partition] = distinct_sets(case.rng, 4, avoid[partition] if avoid else ())
        snapshots = []
        for s in series[partition]:
            snapshots += feed.snapshot(s, 2, 2)
        case.stream(partition, START_NS, snapshots, per_frame=8, skew=150.0 - 300 * partition, spacing=400)
    restart_traffic(case, series, START_NS + 10000, traffic_end)
    clock_reads(case, reads_at)
    time = case.after_host(reads_at + 2000)
    for partition in (0, 1):
        time = case.book_read(case.after_host(time), partition, series[partition][0], words=range(2), clock=True)
    if case.host_late + 2000 > stop:
        raise SystemExit('%s: host commands run into the reset' % case.name)
    return series


def restart_after(case, series, ready):
    """The engine is up 10 us after the release, then U counts from 1 and every series starts again.

    The traffic waits for the end of the reset window at ready, so that every delta after it is exact.
    """
    clock_reads(case, ready)
    for addr in (rg.HOST_STATUS, rg.SCRATCH, rg.RESET_CONTROL):
        case.read(ready, addr)
    for partition in (0, 1):
        feed = case.feeds[partition]
        messages = []
        for s in series[partition]:
            messages += feed.snapshot(s, 2, 2)
        case.stream(partition, ready + 6000, messages, per_frame=8, skew=150.0 - 300 * partition, spacing=400)
    restart_traffic(case, series, ready + 12000, ready + 40000)
    clock_reads(case, ready + 30000)
    time = case.after_host(ready + 45000)
    for partition in (0, 1):
        time = case.book_read(case.after_host(time), partition, series[partition][0], words=range(2), clock=True)


def restart_case(case, stop, length, lost):
    """Traffic up to a second board reset or a loss of PLL A lock, and the first accesses after it."""
    series = restart_before(case, stop, stop - 500)

    # during the reset or the loss
    if lost:
        during = stop + 1500
        for addr in (case.reg(0, 'directory', 'UPDATE_CLOCK'), rg.HOST_STATUS, rg.SCRATCH):
            case.read(during, addr)
        for partition in (0, 1):
            feed = case.feeds[partition]
            case.send(partition, stop + 1000, [feed.update(series[partition][1], quiet=0)], 150.0 - 300 * partition)

    restart_after(case, series, stop + length + 12000)
    case.books_to_read = {p: series[p][:2] for p in (0, 1)}
    case.final_reads()
    return case


def case_board_reset():
    case = Case('board_reset', 'A second board reset in mid-traffic, after which the time base starts again from '
                'zero, U from 1 and the first delta of every series carries 65,535, with UPDATE_CLOCK and '
                'BOOK_CLOCK read on either side.', 33)
    stop = 110000
    case.board_resets = [en.POWER_ON, (stop, 2000)]
    return restart_case(case, stop, 2000, lost=False)


def case_lock_loss():
    case = Case('lock_loss', 'A loss of PLL A lock for 6 us in mid-traffic, which holds the transmit, SRAM and '
                'core domains in reset but not the receive and host domains, after which the time base starts '
                'again from zero, U from 1 and the first delta of every series carries 65,535.', 34)
    stop = 110000
    case.lock_losses = [en.LockLoss('a', stop, 6000)]
    return restart_case(case, stop, 6000, lost=True)


def written_back(case, partition, time, skew, avoid):
    """Series X and four more of its set, so that X is evicted dirty, then X refilled from the SRAM."""
    feed = case.feeds[partition]
    group = case.rng.choice([s for s in range(256) if s not in avoid])
    x, *others = [(tag << 8) | group for tag in case.rng.sample(range(1, 256), 5)]
    case.send(partition, time, [feed.message(fm.NEW, x, 0, 0, 600, 4)], skew)
    for index, series in enumerate(others):
        case.send(partition, time + 2500 * (index + 1), [feed.message(fm.NEW, series, 1, 0, 900 + index, 2)], skew)
    case.send(partition, time + 45000, [feed.message(fm.CHANGE, x, 0, 0, 600, 9)], skew)
    return x


def sram_prefill(case):
    """Five series in each of 24 sets per partition, the first of each set written back to the SRAM.

    Returns the sets and, per partition, the first series, whose next updates refill from the SRAM
    and evict a dirty way each, so that both SRAMs read and write for several microseconds.
    """
    sets = {}
    burst = {}
    for partition, skew in ((0, 150.0), (1, -150.0)):
        feed = case.feeds[partition]
        sets[partition] = case.rng.sample(range(256), 24)
        tags = case.rng.sample(range(1, 256), 5)
        ways = [[(tag << 8) | s for s in sets[partition]] for tag in tags]
        messages = [feed.message(fm.NEW, series, 0, 0, 20000 + index, 1 + index % 50)
                    for way in ways for index, series in enumerate(way)]
        case.stream(partition, START_NS, messages, per_frame=24, skew=skew, spacing=1500)
        burst[partition] = ways[0]
    return sets, burst


def pll_loss_case(case, pll, outputs, in_flight=False):
    """Traffic on all four lines through a 6 us loss of lock, then the first accesses, deltas and SRAM refills."""
    stop, length = (150000 if in_flight else 110000), 6000
    case.lock_losses = [en.LockLoss(pll, stop, length, outputs)]

    # Updates run across the start of the loss and stop 2 us before its end, the earliest release.
    # With in_flight the updates stop earlier, and the SRAM burst's frame runs across the start.
    if in_flight:
        busy, burst = sram_prefill(case)
        series = restart_before(case, stop, stop - 4000, busy, reads_at=START_NS + 50000)
        for partition, skew in ((0, 150.0), (1, -150.0)):
            feed = case.feeds[partition]
            case.send(partition, stop - 2500, [feed.message(fm.NEW, series, 1, 0, 30000 + index, 3)
                                               for index, series in enumerate(burst[partition])], skew)
    else:
        busy = None
        series = restart_before(case, stop, stop + length - 2000)
    for addr in (case.reg(0, 'directory', 'UPDATE_CLOCK'), rg.HOST_STATUS, rg.SCRATCH,
                 case.reg(1, 'arbiter', 'HOLD_CYCLES')):
        case.read(stop + 1500, addr)
    restart_after(case, series, stop + length + 12000)

    # a write-back and an SRAM refill on each partition, after the SRAM domain's clock came back
    spilled = {}
    start = case.free() + 3000
    for partition in (0, 1):
        spilled[partition] = written_back(case, partition, start, 150.0 - 300 * partition,
                                          [s & 0xFF for s in series[partition]] + (busy[partition] if busy else []))
    case.books_to_read = {p: [spilled[p], series[p][0]] for p in (0, 1)}
    case.checks = {'counters_min': {'P%d.SPILL.%s' % (p, name): 1 for p in (0, 1)
                                    for name in ('WRITEBACKS', 'REFILL_SRAM')}}
    case.final_reads()
    return case


def case_lock_loss_a_stop():
    case = Case('lock_loss_a_stop', 'A 6 us loss of PLL A lock in mid-traffic on all four lines, during which the '
                'outputs of PLL A stop for 4 us and those of PLL B, which loses its reference, for 4.4 us; the '
                'transmit, SRAM and core domains are held in reset and the time base restarts from zero.', 35)
    return pll_loss_case(case, 'a', [{'pll': 'a', 'mode': 'stop', 'from_ns': 1000, 'to_ns': 5000},
                                     {'pll': 'b', 'mode': 'stop', 'from_ns': 800, 'to_ns': 5200}])


def case_lock_loss_a_drift():
    case = Case('lock_loss_a_drift', 'A 6 us loss of PLL A lock in mid-traffic on all four lines, during which the '
                'outputs of PLL A run 4 % fast after a phase jump and those of PLL B 3 % slow, up to the end of the '
                'loss; the transmit, SRAM and core domains are held in reset and the time base restarts from '
                'zero.', 36)
    return pll_loss_case(case, 'a', [
        {'pll': 'a', 'mode': 'drift', 'from_ns': 700, 'to_ns': 6000, 'percent': 4.0, 'jump_degrees': 120.0},
        {'pll': 'b', 'mode': 'drift', 'from_ns': 500, 'to_ns': 5500, 'percent': -3.0, 'jump_degrees': 200.0}])


def case_lock_loss_a_halt():
    case = Case('lock_loss_a_halt', 'A 6 us loss of PLL A lock whose outputs, and those of PLL B, stop at once as '
                'the lock falls and run again at its end, with consumer frames, SRAM refills and write-backs in '
                'flight; TX_CTL must fall at once and no SRAM access may follow while the domains are in '
                'reset.', 39)
    return pll_loss_case(case, 'a', [{'pll': 'a', 'mode': 'stop', 'from_ns': 0, 'to_ns': 6000},
                                     {'pll': 'b', 'mode': 'stop', 'from_ns': 0, 'to_ns': 6000}], in_flight=True)


def case_lock_loss_b_stop():
    case = Case('lock_loss_b_stop', 'A 6 us loss of PLL B lock in mid-traffic on all four lines, during which '
                'clk_core stops up to the end of the loss; only the core is held in reset, the time base runs on '
                'and U starts again from 1.', 37)
    return pll_loss_case(case, 'b', [{'pll': 'b', 'mode': 'stop', 'from_ns': 1000, 'to_ns': 6000}])


def case_lock_loss_b_drift():
    case = Case('lock_loss_b_drift', 'A 6 us loss of PLL B lock in mid-traffic on all four lines, during which '
                'clk_core runs 5 % fast after a phase jump for 4 us; only the core is held in reset, the time '
                'base runs on and U starts again from 1.', 38)
    return pll_loss_case(case, 'b', [
        {'pll': 'b', 'mode': 'drift', 'from_ns': 1000, 'to_ns': 5000, 'percent': 5.0, 'jump_degrees': 90.0}])


# update clock jumps
CLOCK_JUMP_LIMIT = (1 << 27) - (1 << 17)
WRAP_JUMP = 1000
# A sweep operation takes a directory slot of about seven cycles and alternates with the stream, so a
# jump's catch-up is given ten cycles a step, and the next jump waits for the largest catch-up.
SWEEP_STEP_NS = 10 * en.CORE_NS
JUMP_SPACING_NS = 1023 * SWEEP_STEP_NS + 30000
CURSOR_MARGIN = 64


class ClockPlan:
    """Nominal U of a case, from its start at the core's first release, the time base's units and the jumps."""

    def __init__(self, start, osc_ppm):
        self.start = start
        self.jumps = []
        self.tick_per_ns = (1 + osc_ppm * 1e-6) / en.BYTE_NS

    def count(self, time):
        natural = int((time - POWER_ON_TIME_NS) * self.tick_per_ns) // bk.AGE_UNIT_TICKS
        return self.start + natural + sum(units for at, units in self.jumps if at <= time)

    def steady(self, start, end):
        """Whether U[26:17] and U[29:27] stay put from start to end, with room for the slack of U."""
        low = self.count(start) - 2
        high = self.count(end) + CURSOR_MARGIN
        return bk.sweep_steps(low) == bk.sweep_steps(high)

    def jump(self, time, units):
        if not 0 < units < CLOCK_JUMP_LIMIT:
            raise SystemExit('update_wrap: a jump of %d units' % units)
        self.jumps.append((int(time), int(units)))

    def visits(self, number):
        """Cursor positions that the catch-up of a jump visits, and U while it does."""
        at, units = self.jumps[number]
        before = self.count(at - 1)
        steps = bk.sweep_steps(before + units) - bk.sweep_steps(before)
        first = bk.wrap(before) >> bk.SWEEP_SHIFT
        return {(first + step) % 1024 for step in range(steps)}, before + units


def sweep_reads(case, time):
    """The update clock registers of both partitions, which show that the sweep has caught up."""
    time = case.after_host(time)
    for partition in (0, 1):
        for name in ('UPDATE_CLOCK', 'AGE_SWEEP', 'SWEEPS'):
            case.read(time, case.reg(partition, 'directory', name))
    case.read(time, case.reg(0, 'spill', 'STATUS'))
    return case.after_host(time)


def travel(case, plan, time, target, hook=None, count=9):
    """count jumps, spaced for the largest catch-up, that bring U to the unwrapped count target by the time
    returned, each leaving the cursor clear of a step until the next. The reads before each jump show that
    the catch-up of the one before has ended. hook(number, at) adds traffic after jump number."""
    times = [time + JUMP_SPACING_NS * number for number in range(count)]
    arrive = times[-1] + JUMP_SPACING_NS
    for number, at in enumerate(times):
        end = times[number + 1] if number + 1 < count else arrive
        left = count - number
        units = (target - plan.count(arrive)) // left
        if left == 1:
            units = target - plan.count(arrive)
        plan.jump(at, units)
        # move a jump on by a few units at a time until the cursor stays clear of a step up to the next
        while left > 1 and not plan.steady(at + 1, end):
            plan.jumps.pop()
            units += 1009
            plan.jump(at, units)
        if not plan.steady(at + 1, end):
            raise SystemExit('update_wrap: the cursor steps between the jumps at %d and %d ns' % (at, end))
        if hook is not None:
            hook(number, at)
        if sweep_reads(case, end - 14000) > end:
            raise SystemExit('update_wrap: the reads after the jump at %d ns run into the next' % at)
    if plan.count(arrive) != target:
        raise SystemExit('update_wrap: U reaches %d, not %d' % (plan.count(arrive), target))
    return arrive


def case_update_wrap():
    case = Case('update_wrap', 'U started 700 units below its wrap and moved on by jumps that stand for elapsed '
                'time, three wraps in all. Series changed before a wrap are touched after one, two and three, '
                'from the level cache, from the victim buffer and an SRAM read held by an SRAM reset across a '
                'whole turn, and from the SRAM, where a value or era note kept too long would alias. Series '
                'changed just before and after each wrap show their small true age, books are read across each '
                'wrap, and the sweep registers are read before every jump and at the end.', 35)
    # The behavioural PLL drops an oscillator offset this small, and over the 3.5 ms of the case the
    # checker would place the stamps as much as 9 ticks off, more than the departure tolerance.
    case.osc = 0.0
    case.first_reads(13000)
    rng = case.rng
    plan = ClockPlan(bk.CLOCK_WRAP - 700, case.osc)
    skews = {0: 150.0, 1: -130.0}
    offset = {0: 0.0, 1: 700.0}
    roles = {}
    for partition in (0, 1):
        groups = rng.sample(range(1, 255), 11)
        tags = rng.sample(range(1, 256), 5)
        role = roles[partition] = {}
        role['K'] = [(tag << 8) | groups[0] for tag in tags[:3]]
        role['PQ'] = [(tag << 8) | groups[1] for tag in tags[:4]]
        role['PQ3'] = [(tag << 8) | groups[2] for tag in tags[:2]]
        # R3, R4 and T, then N1 and N2, each with four series that push it out to the SRAM
        role['R'] = [[(tag << 8) | groups[3 + n] for tag in tags] for n in range(3)]
        role['N'] = [[(tag << 8) | groups[6 + n] for tag in tags] for n in range(2)]
        # V1 to V3, each with three series of its set and a fifth, never written, that evicts it
        role['V'] = [[(tag << 8) | groups[8 + n] for tag in tags] for n in range(3)]

    def send(partition, time, series, side, price, qty=1):
        feed = case.feeds[partition]
        case.send(partition, time + offset[partition], [feed.message(fm.NEW, series, side, 0, price, qty)],
                  skews[partition])

    def push_out(time, name):
        """Each series of the named groups, then the four others of its set, so that it is written back."""
        for partition in (0, 1):
            now = time
            for number, group in enumerate(roles[partition][name]):
                for index, series in enumerate(group):
                    send(partition, now, series, index & 1, 1000 + 10 * number + index)
                    now += 2500
        return now

    marks = {}

    def touch(time, name, index, side=1, price=None):
        marks['%s%d' % (name, index)] = time
        for partition in (0, 1):
            series = roles[partition][name][index]
            if isinstance(series, list):
                series = series[0]
            send(partition, time, series, side, price if price is not None else 5000 + int(time) % 997)
        return time + 2500

    # R3, R4 and T written to the SRAM, K cached, and the V sets filled
    after = push_out(START_NS, 'R')
    for partition in (0, 1):
        now = after
        for index, series in enumerate(roles[partition]['K']):
            send(partition, now, series, 0, 500 + index)
            now += 2500
        for number, group in enumerate(roles[partition]['V']):
            for index, series in enumerate(group[:4]):
                send(partition, now, series, 1, 3000 + 10 * number + index)
                now += 2500
    changed = plan.count(START_NS)
    time = now + 15000

    # the SRAM held in reset across the first two wraps, and the fifth series of each V set evicts V into
    # the victim buffer
    reset = rg.RESET_CONTROL
    hold = case.after_host(time)
    case.write(hold, reset, 1 << rg.RESET_SRAM)
    time = hold + en.HOST_COMMAND_NS + 2000
    for partition in (0, 1):
        for number, group in enumerate(roles[partition]['V']):
            send(partition, time + 2500 * number, group[4], 0, 4000 + number)
    time += 10000
    time = touch(time, 'PQ', 0, side=0, price=700)
    time = sweep_reads(case, time + 3000)

    def wrap_jump(time):
        before = plan.count(time)
        plan.jump(time, WRAP_JUMP)
        if not bk.CLOCK_WRAP - WRAP_JUMP + 100 < bk.wrap(before) < bk.CLOCK_WRAP - 100:
            raise SystemExit('update_wrap: the jump at %d ns from U %d is not a wrap' % (time, bk.wrap(before)))
        return time + 20000

    def read_across(time, name, index):
        for partition in (0, 1):
            time = case.book_read(case.after_host(time), partition, roles[partition][name][index], words=range(2),
                                  clock=True)
        return time + 3000

    # first wrap: P1 read and touched across it, V1 refilled from the victim buffer with its small age, and
    # T held on its SRAM read
    time = wrap_jump(time + 2000)
    time = read_across(time, 'PQ', 0)
    time = touch(time, 'V', 0)
    time = touch(time, 'PQ', 0, price=710)
    time = touch(time, 'PQ', 1, side=0, price=720)
    time = touch(time, 'R', 2)
    time = touch(time + 20000, 'PQ', 1, side=0, price=721)
    time = sweep_reads(case, time + 3000)

    # the first whole turn, with V2 refilled from the victim buffer once the first jump has been caught up
    def first_turn(number, at):
        if number == 0:
            touch(at + JUMP_SPACING_NS - 40000, 'V', 1)

    time = travel(case, plan, time + 2000, changed + 300 + bk.CLOCK_WRAP, first_turn)

    # before the second wrap: K1 a whole turn after its last value, P2 changed, K2 read
    time = touch(time, 'K', 0)
    time = touch(time, 'PQ', 2, price=730)
    time = read_across(time, 'K', 1)
    time = sweep_reads(case, time)

    # second wrap: V3 from the victim buffer and T's SRAM read, both a whole turn old with notes of the
    # era that is current again, then the SRAM released, R3 refilled, and N1 and N2 written back
    time = wrap_jump(time + 2000)
    time = read_across(time, 'PQ', 2)
    time = touch(time, 'V', 2)
    release = case.after_host(time + 3000)
    case.write(release, reset, 0)
    marks['release'] = release
    time = touch(release + en.HOST_COMMAND_NS + 8000, 'R', 0)
    time = touch(time, 'PQ', 2, price=731)
    time = touch(time, 'PQ', 3, side=0, price=740)
    time = push_out(time + 5000, 'N')
    time = touch(time + 5000, 'PQ', 3, side=0, price=741)
    time = sweep_reads(case, time + 3000)

    # the second whole turn: N1 refilled with a current note once the first jump has been caught up, and
    # N2 right after the jump that leaves its note in the era before last
    advances = []

    def second_turn(number, at):
        if number == 0:
            touch(at + JUMP_SPACING_NS - 40000, 'N', 0)
        if bk.era_advances(plan.count(at)) != bk.era_advances(plan.count(at - 1)):
            advances.append(at)
            if len(advances) == 2:
                touch(at + 800, 'N', 1)

    time = travel(case, plan, time + 2000, changed + 450 + 2 * bk.CLOCK_WRAP, second_turn)

    # before the third wrap: K2 and R4 two turns after their last values, P3 changed
    time = touch(time, 'K', 1)
    time = touch(time, 'R', 1)
    time = touch(time, 'PQ3', 0, side=0, price=750)
    time = sweep_reads(case, time + 3000)

    # third wrap: K3 three wraps after its last value
    time = wrap_jump(time + 2000)
    time = read_across(time, 'PQ3', 0)
    time = touch(time, 'PQ3', 0, price=751)
    time = touch(time, 'PQ3', 1, side=0, price=760)
    time = touch(time, 'K', 2)
    time = touch(time + 20000, 'PQ3', 1, side=0, price=761)
    sweep_reads(case, time + 3000)

    case.update_clock = {'start': plan.start, 'jumps': [[at, units] for at, units in plan.jumps]}
    case.plan = plan
    case.roles = roles

    # A value kept past a wrap would give these touches, or T's replay at the release, a small age, and an
    # era note kept past its expiry would be current for them. Every note was written in era 0.
    for mark in ('K0', 'K1', 'K2', 'V2', 'release', 'R0', 'R1'):
        value = plan.count(marks[mark])
        if bk.distance(bk.wrap(value), bk.wrap(changed)) >= bk.AGE_LIMIT - 100:
            raise SystemExit('update_wrap: %s at U %d would not alias' % (mark, bk.wrap(value)))
        era = (bk.era_advances(value) - bk.era_advances(plan.start)) % 3
        if mark[0] != 'K' and era not in (0, 1):
            raise SystemExit('update_wrap: %s in era %d finds note 0 not current even unexpired' % (mark, era))
    if (plan.count(case.free()) - 1) // bk.CLOCK_WRAP < 3:
        raise SystemExit('update_wrap: fewer than three wraps')
    for at, _ in plan.jumps:
        for frames in case.frames.values():
            if any(at - 6000 < frame.time_ns <= at for frame in frames):
                raise SystemExit('update_wrap: a frame meets the jump at %d ns' % at)

    # The refill check clears V2, V3, T, R3, R4, N1 and N2. R3, R4 and N2 find their notes expired at
    # the lookup. T's note expires while its read waits, and whether REFILL_EXPIRED counts a note that
    # was current at the lookup is left open, so T is not counted there.
    cleared = swept_values(case, plan)
    case.checks = {'counters_min': {}}
    for partition in (0, 1):
        floor = case.checks['counters_min']
        floor['P%d.DIRECTORY.SWEEP_CLEARED' % partition] = cleared[partition]
        floor['P%d.DIRECTORY.REFILL_CLEARED' % partition] = 7
        floor['P%d.SPILL.REFILL_EXPIRED' % partition] = 3
        case.books_to_read[partition] = [roles[partition]['K'][2], roles[partition]['R'][1][0]]
    case.final_reads()
    return case


def swept_values(case, plan):
    """Values of updated that the sweep must clear in each partition: a series of a set that never holds more
    than four series, once every way of its set has been visited 65,535 or more units after its last delta."""
    stimulus = case.stimulus()
    cleared = {}
    for partition in (0, 1):
        touches = {}
        sets = {}
        for frame in stimulus.lines[(partition, 'a')]:
            for body in feed_messages(frame.data):
                series = (body[4] << 8) | body[5]
                touches.setdefault(series, []).append((frame.time_ns, plan.count(frame.time_ns)))
                sets.setdefault(series & 0xFF, set()).add(series)
        for command in stimulus.host:
            if command.kind == 'write' and command.addr == rg.address(partition, 'book', 'BOOK_SERIES'):
                sets.setdefault(command.data & 0xFF, set()).add(command.data & 0xFFFF)
        visits = [plan.visits(number) + (at,) for number, (at, _) in enumerate(plan.jumps)]
        count = 0
        for series, events in touches.items():
            if len(sets[series & 0xFF]) > 4:
                continue
            ways = {4 * (series & 0xFF) + way for way in range(4)}
            for number, (time, value) in enumerate(events):
                until = events[number + 1][0] if number + 1 < len(events) else en.INFINITY
                seen = set()
                for positions, during, at in visits:
                    if time < at < until and during - value >= bk.AGE_LIMIT + CURSOR_MARGIN:
                        seen |= positions
                if ways <= seen:
                    count += 1
        cleared[partition] = count
    return cleared


def feed_messages(data):
    """Message bodies of a feed frame as the generator built it."""
    count = (len(data) - fm.HEADER_BYTES - 4) // fm.MESSAGE_BYTES
    return [data[fm.HEADER_BYTES + fm.MESSAGE_BYTES * n:fm.HEADER_BYTES + fm.MESSAGE_BYTES * (n + 1)]
            for n in range(count)]


CASES = [case_basic, case_cache_thrash, case_errors, case_gap, case_snapshot_gap, case_evict_touch, case_victim_full,
         case_dirty_run, case_dirty_overrun, case_idle_corrupt, case_heartbeat_wrap, case_latency, case_resets,
         case_clock_loss, case_book_reads, case_reset_access, case_arbiter_meet, case_held_reset, case_book_race,
         case_book_flags, case_age_spill, case_age_wrap, case_age_saturate, case_book_reset, case_writeback_reset,
         case_board_reset, case_lock_loss, case_lock_loss_a_stop, case_lock_loss_a_drift, case_lock_loss_a_halt,
         case_lock_loss_b_stop, case_lock_loss_b_drift, case_update_wrap]


class CacheShadow:
    """Timing-free four-way LRU directory of one partition, used to plan which messages miss."""

    def __init__(self):
        self.sets = {}

    def cached(self, series):
        return series in self.sets.get(series & 0xFF, ())

    def touch(self, series):
        """Returns (missed, victim), victim being the series evicted or None."""
        ways = self.sets.setdefault(series & 0xFF, [])
        if series in ways:
            ways.remove(series)
            ways.append(series)
            return False, None
        victim = ways.pop(0) if len(ways) == 4 else None
        ways.append(series)
        return True, victim


def book_change(feed, states, series):
    """New, change and delete of one level in turn, so that every message changes the book."""
    state = states.get(series, 0)
    price = 1000 + series % 997
    states[series] = (state + 1) % 3
    if state == 0:
        return feed.message(fm.NEW, series, 0, 0, price, 10)
    if state == 1:
        return feed.message(fm.CHANGE, series, 0, 0, price, 11)
    return feed.message(fm.DELETE, series, 0, 0, price, 0)


SEGMENT_READS = (('decoder', 'OPERATIONS'), ('directory', 'MISSES'), ('directory', 'DIRTY_EVICTIONS'),
                 ('spill', 'REFILL_SRAM'), ('spill', 'REFILL_VICTIM'), ('spill', 'REFILL_EMPTY'),
                 ('spill', 'VB_HIGH_WATER'), ('directory', 'STALL_CYCLES'), ('a', 'FIFO_OVERFLOW'),
                 ('b', 'FIFO_OVERFLOW'), ('arbiter', 'LOST'), ('tx', 'QUEUE_HIGH_WATER'))


def segment_reads(case, time):
    """Counters of both partitions read at a segment boundary, while the traffic runs on."""
    time = int(time)
    if case.host_late + en.HOST_COMMAND_NS > time:
        raise ValueError('%s: the reads before %d ns may still run at %.0f ns'
                         % (case.name, time, case.host_late + en.HOST_COMMAND_NS))
    for block, name in SEGMENT_READS:
        for partition in (0, 1):
            case.read(time, case.reg(partition, block, name))
    limits = case.checks.setdefault('read_limits', [])
    for partition in (0, 1):
        for name in ('A.FIFO_OVERFLOW', 'B.FIFO_OVERFLOW', 'ARBITER.LOST'):
            limits.append({'name': 'P%d.%s' % (partition, name), 'time_ns': time, 'max': 0})
    return time


def segment_limits(case, start, end, partition, ratios):
    """Interval limits of one segment: {counter: (min, max)} per OPERATIONS, MISSES per OPERATIONS
    and the other counters per MISSES."""
    limits = case.checks.setdefault('interval_limits', [])
    for name, (low, high) in ratios.items():
        per = 'DECODER.OPERATIONS' if name == 'DIRECTORY.MISSES' else 'DIRECTORY.MISSES'
        item = {'name': 'P%d.%s' % (partition, name), 'per': 'P%d.%s' % (partition, per),
                'from_ns': start, 'to_ns': end}
        if low is not None:
            item['min'] = low
        if high is not None:
            item['max'] = high
        limits.append(item)


def case_victim_port():
    case = Case('victim_port', 'Full-rate frames in which every other message misses, every victim is dirty and '
                'every refill is the victim of the miss before, so the victim buffer read port carries a copy '
                'and a write-back per miss; no FIFO may overflow and nothing may be dropped.', 15)
    case.first_reads(13000)
    rng = case.rng
    frames = 44
    cycles = {}
    hot = {}
    states = {0: {}, 1: {}}
    shadows = {0: CacheShadow(), 1: CacheShadow()}
    for partition in (0, 1):
        sets = rng.sample(range(256), 9)
        cycles[partition] = [(tag << 8) | sets[0] for tag in rng.sample(range(256), 5)]
        hot[partition] = [(rng.randrange(256) << 8) | s for s in sets[1:]]
        messages = [book_change(case.feeds[partition], states[partition], s)
                    for s in hot[partition] + cycles[partition]]
        for series in hot[partition] + cycles[partition]:
            shadows[partition].touch(series)
        case.send(partition, START_NS, messages, 250.0 - 450.0 * partition)

    # five series of one set in turn, so each miss refills the victim of the miss before
    before = segment_reads(case, case.after_host(case.free() + SETTLE_NS))
    start = case.after_host(before + 1000)
    bodies = {0: [], 1: []}
    missed = {0: [], 1: []}
    for partition in (0, 1):
        feed = case.feeds[partition]
        turn = 0
        previous_victim = cycles[partition][0]
        for index in range(frames * 46):
            if index % 2 == partition:
                series = cycles[partition][turn % 5]
                turn += 1
            else:
                series = hot[partition][index // 2 % len(hot[partition])]
            miss, victim = shadows[partition].touch(series)
            if miss != (index % 2 == partition):
                raise ValueError('victim_port: message %d of partition %d does not %s'
                                 % (index, partition, 'miss' if miss else 'hit'))
            if miss:
                if victim is None or series != previous_victim:
                    raise ValueError('victim_port: miss %d does not refill the victim before it' % index)
                previous_victim = victim
                missed[partition].append(series)
            bodies[partition].append(book_change(feed, states[partition], series))

    quarter = frames // 4
    boundaries = [before]
    for number in range(frames):
        frame_start = start
        for partition in (0, 1):
            chunk = bodies[partition][46 * number:46 * (number + 1)]
            frame_start = max(frame_start, case.send(partition, start, chunk, 250.0 - 450.0 * partition))
        if number and number % quarter == 0:
            boundaries.append(segment_reads(case, frame_start))
        start = frame_start + 1
    boundaries.append(segment_reads(case, case.free() + SETTLE_NS))

    case.checks['segments'] = [{'name': 'burst %d/4' % (number + 1), 'kind': 'burst',
                                'from_ns': boundaries[number], 'to_ns': boundaries[number + 1]}
                               for number in range(len(boundaries) - 1)]
    for time in boundaries:
        for partition in (0, 1):
            case.checks['read_limits'].append({'name': 'P%d.SPILL.VB_HIGH_WATER' % partition, 'time_ns': time,
                                               'max': 2})
    for partition in (0, 1):
        segment_limits(case, boundaries[0], boundaries[-1], partition,
                       {'DIRECTORY.MISSES': (0.5, 0.5), 'DIRECTORY.DIRTY_EVICTIONS': (1.0, 1.0),
                        'SPILL.REFILL_VICTIM': (0.9, None)})
        case.checks['interval_limits'].append({'name': 'P%d.DIRECTORY.STALL_CYCLES' % partition,
                                               'from_ns': boundaries[0], 'to_ns': boundaries[-1], 'max': 0})
    case.checks['forward_lag_limit_ns'] = 512
    case.checks['forward_lag_after_ns'] = boundaries[0]
    case.checks['arrival_copy_margin_ns'] = 100000
    case.books_to_read = {p: [cycles[p][0], hot[p][0]] for p in (0, 1)}
    case.final_reads()
    return case


CASES.append(case_victim_port)


def first_touch_message(feed, series, index, before=False):
    """A new level on an empty book. The copy sent before the reset is better on the same side, so a
    record that survived the reset would take the run's level at 1 instead of 0."""
    side = index & 1
    if before:
        return feed.message(fm.NEW, series, side, 0, 20000 if side else 40000, 7)
    return feed.message(fm.NEW, series, side, 0, 30000 + index % 1000, 1 + index % 97)


def case_first_touch():
    case = Case('first_touch', 'A core reset through RESET_CONTROL, then full-rate frames on all four lines in '
                'which every message is the first update of its series since the reset: every refill is an '
                'empty record, the cache fills after 1,024 misses per partition and every later miss evicts '
                'a dirty victim. No FIFO may overflow, nothing may be lost and every miss must meet the miss '
                'latency.', 16)
    case.first_reads(13000)
    rng = case.rng
    frames = 90
    singles = 6
    skews = {0: 250.0, 1: -200.0}
    count = frames * 46 + singles

    # one new tag per set in each round, so a set comes back every 256 misses
    runs = {}
    for partition in (0, 1):
        order = rng.sample(range(256), 256)
        tags = {s: rng.sample(range(256), count // 256 + 1) for s in order}
        runs[partition] = [(tags[order[i % 256]][i // 256] << 8) | order[i % 256] for i in range(count)]

    # Six series in each of eight sets before the reset, so that two of each set are in the SRAM and four
    # in the cache when the core is reset. The run touches all of them again.
    for partition in (0, 1):
        feed = case.feeds[partition]
        earlier = [i for i in range(6 * 256) if i % 256 < 8]
        messages = [first_touch_message(feed, runs[partition][i], i, before=True) for i in earlier]
        case.stream(partition, START_NS + 2000 * partition, messages, per_frame=6, skew=skews[partition],
                    spacing=3000)

    hold = case.after_host(case.free() + 20000)
    case.write(hold, rg.RESET_CONTROL, 1 << rg.RESET_CORE)
    release = hold + 6000
    case.write(release, rg.RESET_CONTROL, 0)

    # every message of the run misses, the first 1,024 into empty ways
    shadows = {0: CacheShadow(), 1: CacheShadow()}
    bodies = {0: [], 1: []}
    for partition in (0, 1):
        feed = case.feeds[partition]
        for index, series in enumerate(runs[partition][:frames * 46]):
            miss, victim = shadows[partition].touch(series)
            if not miss or (victim is None) != (index < 1024):
                raise ValueError('first_touch: message %d of partition %d is not a first touch %s'
                                 % (index, partition, 'into an empty way' if index < 1024 else 'with a victim'))
            bodies[partition].append(first_touch_message(feed, series, index))

    before = segment_reads(case, release + 8000)
    start = case.after_host(before) + 1000
    boundaries = [before]
    for number in range(frames):
        frame_start = start
        for partition in (0, 1):
            chunk = bodies[partition][46 * number:46 * (number + 1)]
            frame_start = max(frame_start, case.send(partition, start, chunk, skews[partition]))
        if number in (24, 57):
            boundaries.append(segment_reads(case, frame_start))
        if number == 0:
            run_start = frame_start
        start = frame_start + 1
    boundaries.append(segment_reads(case, case.free() + SETTLE_NS))

    # single misses on idle ports give the transmit tail of the service measure
    time = case.after_host(boundaries[-1]) + 5000
    singles_start = time
    single_series = {0: [], 1: []}
    for number in range(singles):
        for partition in (0, 1):
            index = frames * 46 + number
            series = runs[partition][index]
            miss, victim = shadows[partition].touch(series)
            if not miss or victim is None:
                raise ValueError('first_touch: single %d of partition %d does not evict' % (number, partition))
            case.send(partition, time + 2000 * partition, [first_touch_message(case.feeds[partition], series,
                                                                                index)], skews[partition])
            single_series[partition].append(series)
        time += 4000

    case.checks['segments'] = [{'name': name, 'kind': 'run', 'from_ns': boundaries[number],
                                'to_ns': boundaries[number + 1]}
                               for number, name in enumerate(('fill', 'dirty 1', 'dirty 2'))]
    for partition in (0, 1):
        for name in ('DIRECTORY.MISSES', 'DIRECTORY.DIRTY_EVICTIONS', 'SPILL.REFILL_SRAM', 'SPILL.REFILL_VICTIM',
                     'SPILL.REFILL_EMPTY', 'DECODER.OPERATIONS', 'DIRECTORY.STALL_CYCLES',
                     'SPILL.VB_HIGH_WATER'):
            case.checks['read_limits'].append({'name': 'P%d.%s' % (partition, name), 'time_ns': before, 'max': 0})
        for time in boundaries[1:]:
            for name in ('SPILL.REFILL_SRAM', 'SPILL.REFILL_VICTIM'):
                case.checks['read_limits'].append({'name': 'P%d.%s' % (partition, name), 'time_ns': time,
                                                   'max': 0})

    case.checks.update({'forward_lag_limit_ns': 512, 'forward_lag_after_ns': int(run_start),
                        'service_limit_ns': 1850, 'service_after_ns': int(run_start),
                        'latency_limit_ns': 1500, 'miss_latency_limit_ns': 1850,
                        'latency_after_ns': int(singles_start),
                        'latency_series': [[p, s] for p in (0, 1) for s in single_series[p]]})

    # Counters once settled, then again after the book reads. Three of the four books were evicted, so
    # their reads refill from the SRAM and evict dirty victims of other sets.
    books = {p: [runs[p][0], runs[p][frames * 46 - 1], runs[p][2 * 256 + 3], runs[p][2000]] for p in (0, 1)}
    case.books_to_read = {p: books[p][:2] for p in (0, 1)}
    settled = case.after_host(case.free() + SETTLE_NS)
    time = case.final_reads(settled)
    for partition in (0, 1):
        for series in books[partition][2:]:
            time = case.book_read(case.after_host(time + 20000), partition, series)
    after = case.after_host(time + 20000)
    for partition in (0, 1):
        for block in ('directory', 'spill'):
            for name in rg.COUNTERS[block]:
                case.read(after, case.reg(partition, block, name))

    for partition in (0, 1):
        if len({s & 0xFF for s in books[partition]}) != 4:
            raise ValueError('first_touch: two books of partition %d share a set' % partition)
        spilled = sum(1 for s in books[partition] if shadows[partition].touch(s)[0])
        if spilled != 3:
            raise ValueError('first_touch: %d of the books of partition %d were evicted' % (spilled, partition))
        dirty = count - 1024
        expected = {settled: {'DIRECTORY.MISSES': count, 'DIRECTORY.PARKED': count, 'DIRECTORY.HITS': 0,
                              'DIRECTORY.DIRTY_EVICTIONS': dirty, 'DIRECTORY.CLEAN_EVICTIONS': 0,
                              'SPILL.REFILL_EMPTY': count, 'SPILL.REFILL_SRAM': 0, 'SPILL.REFILL_VICTIM': 0,
                              'SPILL.WRITEBACKS': dirty},
                    after: {'DIRECTORY.MISSES': count + 3, 'DIRECTORY.PARKED': count + 3, 'DIRECTORY.HITS': 1,
                            'DIRECTORY.BOOK_READS': 4,
                            'DIRECTORY.DIRTY_EVICTIONS': dirty + 3, 'DIRECTORY.CLEAN_EVICTIONS': 0,
                            'SPILL.REFILL_EMPTY': count, 'SPILL.REFILL_SRAM': 3, 'SPILL.REFILL_VICTIM': 0,
                            'SPILL.WRITEBACKS': dirty + 3}}
        for time, values in expected.items():
            for name, value in values.items():
                case.checks['read_limits'].append({'name': 'P%d.%s' % (partition, name), 'time_ns': int(time),
                                                   'min': value, 'max': value})
    return case


CASES.append(case_first_touch)




def long_case(duration_us, seed):
    """Full 46-message frames on both lines of both partitions, in warm stretches and quote bursts."""
    case = Case('long', 'Full-rate frames of 46 messages on all four lines for about %d us, every message '
                'changing a book, with line 0A 100 ppm fast: a warm-up, then bursts of 1 to 5 units in which '
                'every other message misses with a dirty victim, refilled from the SRAM and from the victim '
                'buffer, each followed by a warm stretch of 2 units.' % duration_us, seed)
    case.ppm = {(0, 'a'): 100.0, (0, 'b'): 0.0, (1, 'a'): 0.0, (1, 'b'): -20.0}
    case.osc = 0.0
    case.first_reads(13000)

    # sets of the bursts, eight tags each for the SRAM refills and five in one set for the victim
    # buffer; the warm stretches draw from 1,250 series in the other 230 sets, about one miss in three
    plans = {}
    for partition in (0, 1):
        rng = random.Random(seed * 10 + partition)
        sets = rng.sample(range(256), 256)
        sram_sets, cycle_set, warm_sets = sets[:24], sets[24], sets[25:]
        plans[partition] = {
            'rng': rng,
            'sram': [[(tag << 8) | s for tag in rng.sample(range(256), 8)] for s in sram_sets],
            'cycle': [(tag << 8) | cycle_set for tag in rng.sample(range(256), 5)],
            'pool': rng.sample([(tag << 8) | s for s in warm_sets for tag in range(256)], 1250),
            'shadow': CacheShadow(), 'states': {}, 'turn': 0, 'round': 0, 'block': 0, 'toggle': False,
        }
        plan = plans[partition]
        plan['spare'] = [s for group in zip(*plan['sram']) for s in group] + plan['cycle']

    # the burst series are first written between warm messages, so that the victims they evict come
    # at most one message in two
    def warm_message(plan):
        plan['toggle'] = not plan['toggle']
        if plan['spare'] and plan['toggle']:
            return plan['spare'].pop(0)
        return plan['rng'].choice(plan['pool'])

    def burst_message(plan, index, partition):
        if index % 2 != partition:
            while True:
                series = plan['rng'].choice(plan['pool'])
                if plan['shadow'].cached(series):
                    return series
        plan['block'] += 1
        if (plan['block'] - 1) // 46 % 2 == 0:
            series = plan['cycle'][plan['turn'] % 5]
            plan['turn'] += 1
            return series
        group = plan['sram'][plan['round'] % 24]
        series = group[plan['round'] // 24 % 8]
        plan['round'] += 1
        return series

    if duration_us < 2000:
        raise SystemExit('long: --duration-us must be at least 2000, so that each segment outlasts its reads')
    unit_ns = (duration_us - 1000) * 1000.0 / 25
    segments = [('warm-up', 1000 * 1000.0)]
    for length in (1, 2, 3, 4, 5):
        segments += [('burst', length * unit_ns), ('warm', 2 * unit_ns)]

    time = START_NS
    boundaries = []
    predicted = []
    for kind, length in segments:
        end = time + length
        counts = {p: [0, 0, 0] for p in (0, 1)}
        first = True
        while time < end:
            frame_start = time
            for partition in (0, 1):
                plan = plans[partition]
                messages = []
                for index in range(46):
                    if kind == 'burst':
                        series = burst_message(plan, index, partition)
                    else:
                        series = warm_message(plan)
                    miss, victim = plan['shadow'].touch(series)
                    counts[partition][0] += 1
                    counts[partition][1] += miss
                    counts[partition][2] += victim is not None
                    if kind == 'burst' and miss != (index % 2 == partition):
                        raise ValueError('long: burst message %d of partition %d does not %s'
                                         % (index, partition, 'miss' if miss else 'hit'))
                    messages.append(book_change(case.feeds[partition], plan['states'], series))
                frame_start = max(frame_start, case.send(partition, time, messages,
                                                         300.0 if partition == 0 else -200.0))
            if first:
                boundaries.append(segment_reads(case, case.after_host(frame_start) if not boundaries
                                                else frame_start))
                first = False
            time = frame_start + 1
        predicted.append((kind, counts))
    boundaries.append(segment_reads(case, case.free() + SETTLE_NS))

    case.checks['segments'] = [{'name': '%d %s' % (number, kind), 'kind': kind, 'from_ns': boundaries[number],
                                'to_ns': boundaries[number + 1]}
                               for number, (kind, _) in enumerate(segments)]
    for number, (kind, _) in enumerate(segments):
        for partition in (0, 1):
            if kind == 'burst':
                segment_limits(case, boundaries[number], boundaries[number + 1], partition,
                               {'DIRECTORY.MISSES': (0.45, 0.55), 'DIRECTORY.DIRTY_EVICTIONS': (0.95, None),
                                'SPILL.REFILL_VICTIM': (0.2, None), 'SPILL.REFILL_SRAM': (0.2, None)})
            elif kind == 'warm':
                ratio = predicted[number][1][partition][1] / predicted[number][1][partition][0]
                segment_limits(case, boundaries[number], boundaries[number + 1], partition,
                               {'DIRECTORY.MISSES': (round(ratio - 0.05, 3), round(ratio + 0.05, 3))})
    case.checks['forward_lag_limit_ns'] = 512
    case.checks['forward_lag_after_ns'] = boundaries[1]
    case.final_reads()
    case.predicted = predicted
    return case


def write_case(case, folder, check=True):
    stimulus = case.stimulus()
    result = en.simulate(stimulus)
    if result.warnings:
        raise SystemExit('%s: the model finds no margin:\n  %s' % (case.name, '\n  '.join(result.warnings[:20])))
    if check:
        verify(case, result)
    en.save_case(stimulus, folder)
    return stimulus, result


def verify(case, result):
    """Generator-side checks that each case really covers what its description says."""
    counters = {rg.name_of(a): v for a, v in result.counters.items()}
    problems = []
    for partition in (0, 1):
        name = 'P%d.' % partition
        if counters.get(name + 'A.FIFO_OVERFLOW', 0) or counters.get(name + 'B.FIFO_OVERFLOW', 0):
            problems.append('overflow predicted')
    if case.name == 'errors':
        for partition in (0, 1):
            filtered = sum(counters.get('P%d.%s.FRAMES_FILTERED' % (partition, l), 0) for l in 'AB')
            if filtered < 14:
                problems.append('P%d filtered only %d frames' % (partition, filtered))
            if not counters.get('P%d.DECODER.UNKNOWN' % partition):
                problems.append('no unknown message')
            if counters.get('P%d.ARBITER.GAPS' % partition):
                problems.append('a gap where none may be')
    if case.name in ('idle_corrupt', 'errors', 'clock_loss', 'basic', 'latency', 'evict_touch'):
        for partition in (0, 1):
            if counters.get('P%d.ARBITER.GAPS' % partition, 0):
                problems.append('P%d has a gap' % partition)
    if case.name == 'gap':
        gaps = result.facts[0]['gaps']
        causes = sorted(g['cause'] for g in gaps)
        if causes != ['both', 'both', 'down', 'timer']:
            problems.append('gap causes %s' % causes)
        if result.facts[1]['gaps'][0]['to'] - result.facts[1]['gaps'][0]['from'] != 3:
            problems.append('partition 1 gap is not 3 messages')
    if case.name == 'heartbeat_wrap':
        for partition in (0, 1):
            if len(result.facts[partition]['gaps']) < 1:
                problems.append('P%d no gap from the heartbeat' % partition)
        if [(g['from'], g['to']) for g in result.facts[1]['gaps']][-1:] != [(WRAP - 1, 1)]:
            problems.append('P1 does not lose the messages on each side of the wrap')
    if case.name == 'snapshot_gap':
        ops = [d['op'] for d in result.deltas[0]]
        if ops.count(fm.OP_STATUS) != 3:
            problems.append('P0 status deltas %d' % ops.count(fm.OP_STATUS))
        reads = result.facts[0]['book_reads']
        if not reads or not all(r['stale'] for r in reads):
            problems.append('a book read of partition 0 is not stale')
    if case.name == 'resets':
        if not any(i.get('optional') for p in (0, 1) for i in result.delta_info[p]):
            problems.append('no message falls inside the core reset window')
    if case.name == 'reset_access':
        held = [e for e in result.host if 0x1000 <= e['addr'] < 0x3000 and e['status'] == [1]]
        if len(held) < 8:
            problems.append('only %d partition accesses certain to meet the core in reset' % len(held))
    if case.name == 'arbiter_meet':
        causes = [g['cause'] for g in result.facts[0]['gaps']]
        if causes != ['timer', 'timer', 'both', 'both', 'both']:
            problems.append('P0 gap causes %s' % causes)
        if result.facts[1]['gaps'] or counters.get('P1.ARBITER.DISCARDED') != 2:
            problems.append('P1 does not discard exactly its two held messages without a gap')
    if case.name == 'book_race':
        for partition in (0, 1):
            causes = [g['cause'] for g in result.facts[partition]['gaps']]
            if causes != ['both'] * 4:
                problems.append('P%d gap causes %s' % (partition, causes))
            if len(result.facts[partition]['book_races']) != 8:
                problems.append('P%d has not eight racing reads' % partition)
    if case.name == 'book_flags':
        for partition in (0, 1):
            missing = set(FLAG_TRANSITIONS) - flag_transitions(result.deltas[partition])
            if missing:
                problems.append('P%d lacks the flag transitions %s' % (partition, sorted(missing)))
            completes = [(d['crossed'], d['locked']) for d in result.deltas[partition]
                         if d['op'] == fm.OP_SNAPSHOT_COMPLETE]
            if (1, 0) not in completes or (0, 1) not in completes:
                problems.append('P%d has no snapshot completing crossed and locked' % partition)
            if not any(d['crossed'] and d['stale'] for d in result.deltas[partition]):
                problems.append('P%d has no crossed delta of a stale series' % partition)
    if case.name in ('age_spill', 'age_wrap', 'age_saturate'):
        planned = [(f.time_ns, e.time_ns) for f, e in zip(case.frames[(0, 'a')], case.frames[(0, 'a')][1:])]
        if any(later < earlier for earlier, later in planned):
            problems.append('frames of line 0A out of time order')
        firsts = [i['forward_ns'] for i in result.delta_info[0] if i['kind'] == 'data']
        if case.name == 'age_wrap' and not (firsts[0] < 30000 and any(130000 < t < 150000 for t in firsts)):
            problems.append('no update before the wrap or at it')
        rules = [e for e in result.host if e.get('clock')]
        kinds = {e['clock']['kind'] for e in rules}
        if not {'update_clock', 'book_clock', 'updated'} <= kinds:
            problems.append('clock reads %s' % sorted(kinds))
        if any(i.get('optional') for p in (0, 1) for i in result.delta_info[p]):
            problems.append('a delta is left open by a reset window')
    if case.name == 'book_reset':
        for partition in (0, 1):
            held = [r for r in result.facts[partition]['book_reads'] if r.get('held') is not None]
            busy = [e for e in result.host if e['name'] == 'P%d.BOOK.BOOK_STATUS' % partition and e['expected'] == 1]
            if len(held) != 1 or not busy:
                problems.append('P%d has %d held reads and %d busy reads' % (partition, len(held), len(busy)))
    if case.name.startswith(('board_reset', 'lock_loss')):
        restart = max(case.board_resets[-1][0], max([loss.start for loss in case.lock_losses] + [0]))
        for partition in (0, 1):
            firsts = [i for d, i in zip(result.deltas[partition], result.delta_info[partition])
                      if i['kind'] == 'data' and d['age'] == bk.AGE_LIMIT and i['forward_ns'] > restart]
            if not firsts:
                problems.append('P%d has no first delta after the restart' % partition)
    if case.name.startswith('lock_loss_'):
        bounds = {rg.name_of(a): v for a, v in result.counter_bounds.items()}
        for name in case.checks['counters_min']:
            low, high = bounds.get(name, (None, None))
            if low is None or (high is not None and high < 1):
                problems.append('%s bounded by the model to %s to %s' % (name, low, high))
        for loss in case.lock_losses:
            first = [h for h in result.host if loss.start < h['time_ns'] < loss.end]
            if not any(h['status'] == [1] for h in first):
                problems.append('no partition read answered with status 1 during the loss')
            # a miss of the SRAM burst released just ahead of the window may still wait for the port when
            # the loss cuts its frame
            for partition in (0, 1) if case.name == 'lock_loss_a_halt' else ():
                late = [i['forward_ns'] for i in result.delta_info[partition]
                        if i['kind'] == 'data' and not i['optional'] and 0 < loss.start - i['forward_ns'] < 3000]
                if late:
                    problems.append('P%d delta of a message forwarded at %.0f ns must be sent before the loss'
                                    % (partition, late[0]))
    if problems:
        raise SystemExit('%s: %s' % (case.name, '; '.join(problems)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases'),
                        help='folder for the cases (default tests/cases)')
    parser.add_argument('--only', nargs='*', help='names of the cases to write')
    parser.add_argument('--long', action='store_true', help='write the long full-rate case instead')
    parser.add_argument('--duration-us', type=int, default=2000, help='traffic of the long case (default 2000)')
    parser.add_argument('--seed', type=int, default=20, help='seed of the long case')
    args = parser.parse_args()

    if args.long:
        out = args.out if args.out != parser.get_default('out') else os.path.join(ROOT, 'build', 'model', 'long')
        case = long_case(args.duration_us, args.seed)
        stimulus, result = write_case(case, out, check=False)
        with open(os.path.join(out, 'expected.json'), 'w') as handle:
            json.dump(result.to_json(), handle)
        messages = sum(1 for frames in stimulus.lines.values() for f in frames) * 46
        print('%s: %d message copies, %d deltas' % (out, messages, sum(len(d) for d in result.deltas.values())))
        for kind, counts in case.predicted:
            print('  %-8s' % kind + ''.join('  P%d %6d messages, %5.3f miss, %5.3f evict' % (
                p, c[0], c[1] / c[0], c[2] / c[0]) for p, c in sorted(counts.items())))
        return 0

    for make in CASES:
        name = make.__name__[len('case_'):]
        if args.only and name not in args.only:
            continue
        case = make()
        stimulus, result = write_case(case, os.path.join(args.out, name))
        deltas = sum(len(d) for d in result.deltas.values())
        frames = sum(len(f) for f in stimulus.lines.values())
        print('%-17s %6d frames %6d deltas %4d host commands %8.0f us' % (
            name, frames, deltas, len(stimulus.host), stimulus.duration_ns / 1000.0))
    return 0


if __name__ == '__main__':
    sys.exit(main())
