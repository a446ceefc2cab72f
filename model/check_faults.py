#!/usr/bin/env python3
"""Show that scripts/check_case.py passes an ideal run and catches each planted fault."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, '..')
sys.path.insert(0, HERE)

from kobmodel import emulate as em  # noqa: E402
from kobmodel import engine as en  # noqa: E402
from kobmodel import formats as fm  # noqa: E402
from kobmodel import registers as rg  # noqa: E402


class Observed:
    def __init__(self, lines):
        self.lines = list(lines)

    def frames(self, partition=None):
        for index, text in enumerate(self.lines):
            parts = text.split()
            if parts[0] == 'frame' and (partition is None or int(parts[1]) == partition):
                yield index, int(parts[1]), float(parts[2]), bytes.fromhex(parts[3])

    def set_frame(self, index, partition, time, data):
        self.lines[index] = 'frame %d %.0f %s' % (partition, time, data.hex())

    def rebuild(self, index, change):
        """Apply change to the list of raw deltas of one frame and write the frame back."""
        parts = self.lines[index].split()
        partition, time, data = int(parts[1]), float(parts[2]), bytes.fromhex(parts[3])
        parsed = fm.parse_frame(data)
        raws = [bytearray(data[42 + 32 * i:74 + 32 * i]) for i in range(len(parsed['deltas']))]
        raws = change(raws)
        self.set_frame(index, partition, time, fm.consumer_frame(partition, [bytes(r) for r in raws],
                                                                 ip_id=parsed['ip_id']))

    def data_delta(self, partition=0, skip=3, want=None):
        """Index of a frame and slot holding a data delta, after skipping a few."""
        for index, p, _, data in self.frames(partition):
            for slot, delta in enumerate(fm.parse_frame(data)['deltas']):
                if delta['op'] != fm.OP_STATUS and (want is None or want(delta)):
                    if skip == 0:
                        return index, slot, delta
                    skip -= 1
        raise LookupError('no data delta')

    def host_record(self, name, last=True):
        addr = rg.lookup(name)
        found = [i for i, text in enumerate(self.lines)
                 if text.split()[0] == 'read' and int(text.split()[1], 16) == addr]
        if not found:
            raise LookupError(name)
        return found[-1] if last else found[0]


def set_field(raw, offset, size, value):
    raw[offset:offset + size] = (value % (1 << (8 * size))).to_bytes(size, 'big')


def fault_price(obs):
    index, slot, _ = obs.data_delta()

    def change(raws):
        set_field(raws[slot], 8, 4, int.from_bytes(raws[slot][8:12], 'big') + 1)
        return raws
    obs.rebuild(index, change)


def fault_stale(obs):
    index, slot, _ = obs.data_delta(skip=20)

    def change(raws):
        raws[slot][7] ^= 0x08
        return raws
    obs.rebuild(index, change)


def fault_crossed(obs):
    index, slot, _ = obs.data_delta(skip=7)

    def change(raws):
        raws[slot][7] ^= 0x10
        return raws
    obs.rebuild(index, change)


def fault_locked(obs):
    """Clear the locked flag of the first locked delta."""
    index, slot, _ = obs.data_delta(skip=0, want=lambda delta: delta['locked'])

    def change(raws):
        raws[slot][7] &= ~0x20
        return raws
    obs.rebuild(index, change)


def fault_age_first(obs):
    """Age 0 instead of 65,535 on the first delta after the first core reset through RESET_CONTROL."""
    end = obs.windows[1][1]
    for index, _, time, data in obs.frames(0):
        if time < end:
            continue
        for slot, delta in enumerate(fm.parse_frame(data)['deltas']):
            if delta['op'] != fm.OP_STATUS:
                def change(raws, slot=slot):
                    set_field(raws[slot], 28, 2, 0)
                    return raws
                obs.rebuild(index, change)
                return
    raise LookupError('no delta after a core reset')


def fault_age_bound(obs):
    """Two units more than the slots allow, on a delta that follows another of its series."""
    index, slot, _ = obs.data_delta(skip=30, want=lambda delta: delta['age'] < 1000)

    def change(raws):
        set_field(raws[slot], 28, 2, int.from_bytes(raws[slot][28:30], 'big') + 3)
        return raws
    obs.rebuild(index, change)


def fault_epoch(obs):
    index, slot, _ = obs.data_delta(skip=11)

    def change(raws):
        set_field(raws[slot], 30, 2, int.from_bytes(raws[slot][30:32], 'big') + 1)
        return raws
    obs.rebuild(index, change)


def fault_reset_counted(obs):
    """Each release of the core reset counted as a change of bit 12 in partition 0's UPDATE_CLOCK."""
    addr = rg.lookup('P0.DIRECTORY.UPDATE_CLOCK')
    for index, text in enumerate(obs.lines):
        parts = text.split()
        if parts[0] == 'read' and int(parts[1], 16) == addr:
            parts[3] = '%08x' % (int(parts[3], 16) + 1)
            obs.lines[index] = ' '.join(parts)


def fault_book_clock(obs):
    add_to_read(obs, 'P1.BOOK_CLOCK', 0, 3)


def fault_updated_lost(obs):
    """The refill from the victim buffer loses updated, so the delta after it shows 65,535."""
    seen = set()
    for index, _, _, data in obs.frames(0):
        for slot, delta in enumerate(fm.parse_frame(data)['deltas']):
            if delta['op'] == fm.OP_STATUS:
                continue
            if delta['series'] in seen and delta['op'] == fm.OP_CHANGE:
                def change(raws, slot=slot):
                    set_field(raws[slot], 28, 2, 65535)
                    return raws
                obs.rebuild(index, change)
                return
            seen.add(delta['series'])
    raise LookupError('no change delta after an earlier delta of its series')


def fault_age_wrapped(obs):
    """The saturated age of partition 1 wrapped to 16 bits instead."""
    index, slot, _ = obs.data_delta(partition=1, skip=0, want=lambda delta: delta['age'] == 65535
                                    and delta['departure'] > 1 << 27)

    def change(raws):
        set_field(raws[slot], 28, 2, 65605 & 0xFFFF)
        return raws
    obs.rebuild(index, change)


def fault_drop_delta(obs):
    for index, _, _, data in obs.frames(0):
        deltas = fm.parse_frame(data)['deltas']
        if len(deltas) > 2 and all(d['op'] != fm.OP_STATUS for d in deltas):
            obs.rebuild(index, lambda raws: raws[:1] + raws[2:])
            return
    raise LookupError('no frame of three deltas')


def fault_swap(obs):
    """Swap the contents of two deltas of one series, keeping the slots' numbers and times."""
    seen = {}
    for index, _, _, data in obs.frames(0):
        for slot, delta in enumerate(fm.parse_frame(data)['deltas']):
            if delta['op'] == fm.OP_STATUS:
                continue
            if delta['series'] in seen and seen[delta['series']][0] == index:
                first = seen[delta['series']][1]

                def change(raws, first=first, slot=slot):
                    a, b = bytes(raws[first]), bytes(raws[slot])
                    raws[first][0:20] = b[0:20]
                    raws[first][28:32] = b[28:32]
                    raws[slot][0:20] = a[0:20]
                    raws[slot][28:32] = a[28:32]
                    return raws
                obs.rebuild(index, change)
                return
            seen[delta['series']] = (index, slot)
    raise LookupError('no frame with two deltas of one series')


def drop_first(obs, partition, want):
    """Leave out the first delta of a port for which want(time, delta) holds."""
    for index, _, time, data in obs.frames(partition):
        deltas = fm.parse_frame(data)['deltas']
        for slot, delta in enumerate(deltas):
            if want(time, delta):
                if len(deltas) == 1:
                    del obs.lines[index]
                else:
                    obs.rebuild(index, lambda raws, slot=slot: raws[:slot] + raws[slot + 1:])
                return
    raise LookupError('no such delta')


def fault_drop_status(obs):
    drop_first(obs, 0, lambda time, delta: delta['op'] == fm.OP_STATUS and delta['epoch'] > 0)


def fault_status_epoch(obs):
    for index, _, _, data in obs.frames(0):
        for slot, delta in enumerate(fm.parse_frame(data)['deltas']):
            if delta['op'] == fm.OP_STATUS:
                def change(raws, slot=slot):
                    raws[slot][31] ^= 1
                    return raws
                obs.rebuild(index, change)
                return


def fault_status_late(obs):
    """A design whose status delta falls due 2 us after the gap is confirmed."""
    obs.lines = em.emulate(obs.stimulus, obs.result, status_ns=2000.0)


def fault_fcs(obs):
    index, partition, time, data = list(obs.frames(0))[5]
    obs.set_frame(index, partition, time, data[:-1] + bytes([data[-1] ^ 0xFF]))


def fault_ip_checksum(obs):
    index, partition, time, data = list(obs.frames(1))[3]
    data = bytearray(data[:-4])
    data[24] ^= 0x01
    obs.set_frame(index, partition, time, bytes(data) + fm.crc32(data).to_bytes(4, 'little'))


def fault_dst_mac(obs):
    index, partition, time, data = list(obs.frames(1))[4]
    data = bytearray(data[:-4])
    data[5] ^= 0x01
    obs.set_frame(index, partition, time, bytes(data) + fm.crc32(data).to_bytes(4, 'little'))


def fault_repeat_frame(obs):
    frames = list(obs.frames(0))
    index, partition, time, data = frames[-1]
    obs.lines.append('frame %d %.0f %s' % (partition, time + 20000, data.hex()))


def fault_dseq(obs):
    index, slot, _ = obs.data_delta(skip=9)

    def change(raws):
        set_field(raws[slot], 24, 4, int.from_bytes(raws[slot][24:28], 'big') + 1)
        return raws
    obs.rebuild(index, change)


def fault_arrival(obs):
    index, slot, _ = obs.data_delta(skip=13)

    def change(raws):
        set_field(raws[slot], 16, 4, int.from_bytes(raws[slot][16:20], 'big') + 20)
        return raws
    obs.rebuild(index, change)


def fault_departure(obs):
    index, slot, _ = obs.data_delta(skip=17)

    def change(raws):
        set_field(raws[slot], 20, 4, int.from_bytes(raws[slot][20:24], 'big') + 12)
        return raws
    obs.rebuild(index, change)


def fault_extra(obs):
    """A delta with a sequence number that no message carried, added to the last frame of the port."""
    frames = list(obs.frames(0))
    index = frames[-1][0]
    _, _, delta = obs.data_delta(skip=2)

    def change(raws):
        extra = bytearray(raws[-1])
        extra[0:20] = fm.delta(delta['series'], delta['seq'] + 100000, delta['op'], delta['side'],
                               delta['level'], delta['stale'], delta['price'], delta['qty'])[0:20]
        set_field(extra, 20, 4, int.from_bytes(extra[20:24], 'big') + 32)
        set_field(extra, 24, 4, int.from_bytes(extra[24:28], 'big') + 1)
        return raws + [extra]
    obs.rebuild(index, change)


def fault_late(obs):
    """Send every consumer frame after the warm-up 700 ns later, departure times included."""
    frames = list(obs.frames())
    cut = frames[len(frames) // 2][2]
    for index, partition, time, data in frames:
        if time >= cut:
            obs.set_frame(index, partition, time + 700, data)

            def change(raws):
                for raw in raws:
                    set_field(raw, 20, 4, int.from_bytes(raw[20:24], 'big') + round(700 / 8))
                return raws
            obs.rebuild(index, change)


def fault_read_value(obs):
    index = obs.host_record('P0.DECODER.OPERATIONS')
    parts = obs.lines[index].split()
    parts[3] = '%08x' % (int(parts[3], 16) + 1)
    obs.lines[index] = ' '.join(parts)


def fault_read_status(obs):
    index = obs.host_record('P1.ARBITER.FORWARDED')
    parts = obs.lines[index].split()
    parts[2] = '01'
    obs.lines[index] = ' '.join(parts)


def fault_book_word(obs):
    index = obs.host_record('P0.BOOK_WORD[0]', last=False)
    parts = obs.lines[index].split()
    parts[3] = '%08x' % (int(parts[3], 16) ^ 0x10)
    obs.lines[index] = ' '.join(parts)


def fault_missing_read(obs):
    del obs.lines[obs.host_record('P0.ARBITER.GAPS')]


def fault_invariant(obs):
    for name in ('P1.DIRECTORY.HITS',):
        index = obs.host_record(name)
        parts = obs.lines[index].split()
        parts[3] = '%08x' % (int(parts[3], 16) + 1)
        obs.lines[index] = ' '.join(parts)


def fault_coverage(obs):
    moved = None
    for name in ('P0.SPILL.REFILL_VICTIM', 'P0.SPILL.REFILL_EMPTY'):
        index = obs.host_record(name)
        parts = obs.lines[index].split()
        value = int(parts[3], 16)
        parts[3] = '%08x' % (0 if moved is None else value + moved)
        moved = value if moved is None else moved
        obs.lines[index] = ' '.join(parts)


def probe_lines(result):
    """Probe records of the ideal design, which accepts a delta 70 ns before its frame can start."""
    lines = []
    for partition in (0, 1):
        for delta, info in zip(result.deltas[partition], result.delta_info[partition]):
            if info['kind'] != 'data':
                continue
            forward = info['forward_ns']
            lines.append('forward %d %08x %04x %.3f' % (partition, delta['seq'], delta['series'], forward))
            lines.append('accept %d %04x %08x %d %.3f' % (partition, delta['series'], delta['seq'], delta['op'],
                                                          forward + em.PIPELINE_NS - 70.0))
    return lines


def fault_slow_service(obs):
    """Accept the deltas of the dirty run 0.7 us later."""
    listed = {s for p, s in obs.stimulus.checks['service_series'] if p == 0}
    for index, text in enumerate(obs.lines):
        parts = text.split()
        if parts[0] == 'accept' and parts[1] == '0' and int(parts[2], 16) in listed:
            parts[5] = '%.3f' % (float(parts[5]) + 700.0)
            obs.lines[index] = ' '.join(parts)


def fault_reset_stale(obs):
    """Clear the stale flag of the first delta of a series after the first core reset that has one."""
    for _, end in obs.windows[1:]:
        for index, _, time, data in obs.frames(0):
            if time < end:
                continue
            for slot, delta in enumerate(fm.parse_frame(data)['deltas']):
                if delta['op'] == fm.OP_SNAPSHOT_START:
                    def change(raws, slot=slot):
                        raws[slot][7] &= ~0x08
                        return raws
                    obs.rebuild(index, change)
                    return
    raise LookupError('no snapshot start after a core reset')


def fault_resend(obs):
    """Change the price of the first delta of the frame that follows a frame cut by a transmit reset."""
    frames = list(obs.frames(0))
    for number, (index, partition, time, data) in enumerate(frames):
        if not fm.fcs_ok(data):
            following = frames[number + 1][0]

            def change(raws):
                set_field(raws[0], 8, 4, int.from_bytes(raws[0][8:12], 'big') ^ 0x100)
                return raws
            obs.rebuild(following, change)
            return
    raise LookupError('no frame cut by a transmit reset')


def add_to_read(obs, name, number, amount):
    """Add amount to the data of read number of a register, counted from the first."""
    addr = rg.lookup(name)
    found = [i for i, text in enumerate(obs.lines)
             if text.split()[0] == 'read' and int(text.split()[1], 16) == addr]
    parts = obs.lines[found[number]].split()
    parts[3] = '%08x' % (int(parts[3], 16) + amount)
    obs.lines[found[number]] = ' '.join(parts)


def fault_old_record(obs):
    """One refill after the core reset read from the SRAM, in the settled reads."""
    add_to_read(obs, 'P0.SPILL.REFILL_SRAM', -2, 1)


def fault_clean_victim(obs):
    """One victim of the run counted clean, with its write-back, in the settled reads."""
    add_to_read(obs, 'P1.DIRECTORY.DIRTY_EVICTIONS', -2, -1)
    add_to_read(obs, 'P1.DIRECTORY.CLEAN_EVICTIONS', -2, 1)
    add_to_read(obs, 'P1.SPILL.WRITEBACKS', -2, -1)


def fault_overflow(obs):
    """Line 1B drops three messages before the second read during the run."""
    add_to_read(obs, 'P1.B.FIFO_OVERFLOW', 2, 3)


def fault_backlog(obs):
    """Partition 0 forwards every message of the run 520 ns later, still before its delta is accepted."""
    after = obs.stimulus.checks['forward_lag_after_ns']
    for index, text in enumerate(obs.lines):
        parts = text.split()
        if parts[0] == 'forward' and parts[1] == '0' and float(parts[4]) > after:
            parts[4] = '%.3f' % (float(parts[4]) + 520.0)
            obs.lines[index] = ' '.join(parts)


def fault_book_clock_reset(obs):
    add_to_read(obs, 'P0.BOOK_CLOCK', 2, -50)


def set_read(obs, name, number, value):
    """Replace the data of read number of a register, counted from the first."""
    addr = rg.lookup(name)
    found = [i for i, text in enumerate(obs.lines)
             if text.split()[0] == 'read' and int(text.split()[1], 16) == addr]
    parts = obs.lines[found[number]].split()
    parts[3] = '%08x' % value
    obs.lines[found[number]] = ' '.join(parts)


def fault_spare_reset(obs):
    set_read(obs, 'P1.BOOK_SPARE_LO', 2, 0)


def fault_held_done(obs):
    set_read(obs, 'P0.BOOK_STATUS', 1, 2)


def shift_stamps(obs, after, shift):
    """Add shift to the arrival and departure of every delta in a frame that starts after a time."""
    for index, partition, time, _ in list(obs.frames()):
        if time < after:
            continue

        def change(raws):
            for raw in raws:
                for offset in (16, 20):
                    stamp = int.from_bytes(raw[offset:offset + 4], 'big')
                    if stamp or offset == 20:
                        set_field(raw, offset, 4, (stamp + shift) & 0xFFFFFFFF)
            return raws
        obs.rebuild(index, change)


def fault_no_restart(obs):
    """Every stamp after a later board reset or a loss of PLL A lock carried on from before it."""
    stimulus = obs.stimulus
    ends = sorted(start + length for start, length in stimulus.board_resets)[1:]
    ends += [loss.end for loss in stimulus.lock_losses if loss.pll == 'a']
    shift_stamps(obs, ends[0], int(ends[0] / en.BYTE_NS))


def loss_end(obs, pll):
    return next(loss.end for loss in obs.stimulus.lock_losses if loss.pll == pll)


def fault_restart_on_b(obs):
    """Every stamp after a loss of PLL B lock counted again from zero, as after a loss of PLL A lock."""
    end = loss_end(obs, 'b')
    shift_stamps(obs, end, -int(end / en.BYTE_NS))


def fault_update_clock_on_b(obs):
    """U of partition 1 run on through a loss of PLL B lock instead of starting again from 1."""
    end = loss_end(obs, 'b')
    carried = int(end / en.BYTE_NS) // 4096
    addr = rg.lookup('P1.DIRECTORY.UPDATE_CLOCK')
    for index, text in enumerate(obs.lines):
        parts = text.split()
        if parts[0] == 'read' and int(parts[1], 16) == addr and float(parts[4]) > end and parts[2] == '00':
            parts[3] = '%08x' % (int(parts[3], 16) + carried)
            obs.lines[index] = ' '.join(parts)


def fault_no_reset_status(obs):
    """No status delta with reason core reset on port 1 after a loss of PLL B lock."""
    end = loss_end(obs, 'b')
    drop_first(obs, 1, lambda time, delta: time > end and delta['op'] == fm.OP_STATUS
               and delta['level'] == fm.REASON_CORE_RESET)


def fault_lock_status(obs):
    """STATUS read during a loss of PLL B lock with PLL B's lock bit set."""
    end = loss_end(obs, 'b')
    for index, text in enumerate(obs.lines):
        parts = text.split()
        if parts[0] == 'read' and int(parts[1], 16) == rg.HOST_STATUS and float(parts[4]) < end - 3000 \
                and float(parts[4]) > end - 6000:
            parts[3] = '%08x' % (int(parts[3], 16) | 2)
            obs.lines[index] = ' '.join(parts)
            return
    raise LookupError('no STATUS read during the loss')


def wrapped_touch(obs, jump=9):
    """Frame, slot and delta of the first delta after a jump, by default the tenth, which ends the first
    whole turn of U."""
    last = obs.stimulus.update_clock['jumps'][jump][0]
    for index, _, time, data in obs.frames(0):
        if time < last:
            continue
        for slot, delta in enumerate(fm.parse_frame(data)['deltas']):
            if delta['op'] != fm.OP_STATUS:
                return index, slot, delta
    raise LookupError('no delta after a whole turn of U')


def fault_age_aliased(obs):
    """The first series touched a whole wrap after its last delta shows the distance modulo the wrap."""
    index, slot, delta = wrapped_touch(obs)

    def change(raws):
        set_field(raws[slot], 28, 2, 298)
        return raws
    obs.rebuild(index, change)


def fault_victim_aliased(obs):
    """The record held in the victim buffer across a whole turn keeps its era note and its old value."""
    index, slot, delta = wrapped_touch(obs, 10)

    def change(raws):
        set_field(raws[slot], 28, 2, 1302)
        return raws
    obs.rebuild(index, change)


def fault_clock_stopped(obs):
    """UPDATE_CLOCK held at 2^30 - 1 after the first wrap, as U did before it wrapped."""
    set_read(obs, 'P0.DIRECTORY.UPDATE_CLOCK', 2, (1 << 30) - 1)


def fault_sweep_behind(obs):
    """One sweep operation short at the reads before the fifth jump."""
    add_to_read(obs, 'P1.DIRECTORY.SWEEPS', 5, -1)


def fault_era_wrong(obs):
    """E one era ahead in AGE_SWEEP after the second wrap."""
    add_to_read(obs, 'P0.DIRECTORY.AGE_SWEEP', -2, 1 << 16)


def fault_none_expired(obs):
    set_read(obs, 'P1.SPILL.REFILL_EXPIRED', -1, 0)


def fault_small_age_lost(obs):
    """The touch of a series changed just before the first wrap carries 65,535 instead of its small age."""
    index, slot, _ = obs.data_delta(skip=0, want=lambda delta: 900 < delta['age'] < 1100)

    def change(raws):
        set_field(raws[slot], 28, 2, 65535)
        return raws
    obs.rebuild(index, change)


def fault_garbage(obs):
    obs.lines.insert(3, 'frame 0 12x4 0011')


FAULTS = [
    ('basic', fault_price, 'price of one delta changed'),
    ('basic', fault_stale, 'stale flag of one delta flipped'),
    ('basic', fault_crossed, 'crossed-book flag flipped'),
    ('resets', fault_locked, 'locked-book flag cleared'),
    ('resets', fault_age_first, 'age 0 on the first delta after a core reset'),
    ('basic', fault_age_bound, 'age three units above the ideal'),
    ('basic', fault_epoch, 'build epoch of one delta changed'),
    ('basic', fault_drop_delta, 'one delta left out of a frame'),
    ('basic', fault_swap, 'two deltas of one series swapped'),
    ('basic', fault_fcs, 'frame check sequence broken'),
    ('basic', fault_ip_checksum, 'IPv4 header checksum broken'),
    ('basic', fault_dst_mac, 'destination MAC changed'),
    ('basic', fault_repeat_frame, 'last frame sent twice'),
    ('basic', fault_dseq, 'delta sequence number skipped'),
    ('basic', fault_arrival, 'arrival time 20 ticks late'),
    ('basic', fault_departure, 'departure time 12 ticks late'),
    ('basic', fault_extra, 'delta that no message caused'),
    ('basic', fault_read_value, 'counter read one too high'),
    ('basic', fault_read_status, 'read answered with status 1'),
    ('basic', fault_book_word, 'book word read back wrong'),
    ('basic', fault_missing_read, 'host read left out'),
    ('basic', fault_invariant, 'HITS one too high'),
    ('gap', fault_drop_status, 'status delta of a gap left out'),
    ('gap', fault_status_epoch, 'epoch of a status delta changed'),
    ('gap', fault_status_late, 'status delta due 2 us after a gap'),
    ('latency', fault_late, 'consumer frames 700 ns late'),
    ('cache_thrash', fault_coverage, 'no refill from the victim buffer'),
    ('dirty_run', fault_slow_service, 'dirty run deltas accepted 0.7 us late'),
    ('resets', fault_reset_stale, 'book marked fresh after a core reset before its snapshot'),
    ('resets', fault_resend, 'resent frame differs from the one cut by the reset'),
    ('first_touch', fault_old_record, 'refill from the SRAM after a core reset'),
    ('first_touch', fault_clean_victim, 'victim of the run counted clean'),
    ('first_touch', fault_overflow, 'line FIFO overflow during the run'),
    ('first_touch', fault_backlog, 'run forwarded 520 ns late'),
    ('age_spill', fault_reset_counted, 'core reset release counted in UPDATE_CLOCK'),
    ('age_spill', fault_book_clock, 'BOOK_CLOCK three units high'),
    ('age_spill', fault_updated_lost, 'updated lost in a refill from the victim buffer'),
    ('age_saturate', fault_age_wrapped, 'age wrapped instead of saturated'),
    ('book_reset', fault_book_clock_reset, 'BOOK_CLOCK changed by a core reset'),
    ('book_reset', fault_spare_reset, 'spare register cleared by a core reset'),
    ('book_reset', fault_held_done, 'book read held on its refill shown done'),
    ('board_reset', fault_no_restart, 'time base run on through a second board reset'),
    ('lock_loss', fault_no_restart, 'time base run on through a loss of PLL A lock'),
    ('lock_loss_a_drift', fault_no_restart, 'time base run on through a loss of PLL A lock'),
    ('lock_loss_b_stop', fault_restart_on_b, 'time base restarted by a loss of PLL B lock'),
    ('lock_loss_b_stop', fault_no_reset_status, 'no core reset status delta after a PLL B loss'),
    ('lock_loss_b_drift', fault_update_clock_on_b, 'U run on through a loss of PLL B lock'),
    ('lock_loss_b_drift', fault_lock_status, 'PLL B lock shown during its loss'),
    ('update_wrap', fault_age_aliased, 'age taken modulo the wrap of U'),
    ('update_wrap', fault_victim_aliased, 'victim buffer note kept across a whole turn'),
    ('update_wrap', fault_clock_stopped, 'UPDATE_CLOCK stopped at 2^30 - 1'),
    ('update_wrap', fault_sweep_behind, 'sweep one operation behind before a jump'),
    ('update_wrap', fault_era_wrong, 'era of AGE_SWEEP one ahead'),
    ('update_wrap', fault_none_expired, 'no SRAM refill found its era note expired'),
    ('update_wrap', fault_small_age_lost, 'small age across the wrap saturated'),
    ('basic', fault_garbage, 'unreadable line'),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--cases', default=os.path.join(ROOT, 'tests', 'cases'))
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'model', 'faults'))
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    script = os.path.join(ROOT, 'scripts', 'check_case.py')

    clean = {}
    failures = 0
    for name in sorted({case for case, _, _ in FAULTS}):
        folder = os.path.join(args.cases, name)
        stimulus = en.load_case(folder)
        result = en.simulate(stimulus)
        lines = em.emulate(stimulus, result) + probe_lines(result)
        clean[name] = (folder, result, lines)
        path = os.path.join(args.work, name + '.observed')
        with open(path, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        code = subprocess.run([sys.executable, script, folder, path], capture_output=True, text=True)
        status = 'ok' if code.returncode == 0 else 'FAILED'
        failures += code.returncode != 0
        print('%-17s ideal run          exit %d  %s' % (name, code.returncode, status))
        if code.returncode:
            print(code.stdout)

    for number, (name, fault, text) in enumerate(FAULTS):
        folder, result, lines = clean[name]
        observed = Observed(lines)
        observed.windows = result.windows
        observed.stimulus = en.load_case(folder)
        observed.result = result
        fault(observed)
        path = os.path.join(args.work, '%s.%s.observed' % (name, fault.__name__[len('fault_'):]))
        with open(path, 'w') as handle:
            handle.write('\n'.join(observed.lines) + '\n')
        code = subprocess.run([sys.executable, script, folder, path, '--errors', '1'],
                              capture_output=True, text=True)
        caught = code.returncode in (1, 2)
        failures += not caught
        first = (code.stdout.splitlines() or [''])[0] if code.returncode == 1 else code.stderr.strip()
        print('%-17s %-55s exit %d  %s' % (name, text, code.returncode, first[:110] if caught else 'NOT CAUGHT'))
    print('%d passed, %d failed' % (len(clean) + len(FAULTS) - failures, failures))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
