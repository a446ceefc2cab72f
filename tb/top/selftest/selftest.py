#!/usr/bin/env python3
"""Inputs and result checks of the pin model self-tests."""

import argparse
import os
import random
import sys

LOOP_PPM = 100.0
LOOP_PHASE_PS = 1733.0
LOOP_STOP_NS = (60000, 70000)
LOOP_RXER = (5, 20)
IFG_BYTES = 12
PREAMBLE_BYTES = 8


def byte_ns(ppm):
    return 8.0 / (1.0 + ppm * 1e-6)


def loop_frames():
    rng = random.Random(7)
    frames = []
    time = 2000
    free = 0.0
    for index in range(12):
        length = rng.choice((60, 64, 65, 200, 1514, 1518)) if index else 64
        data = bytes(rng.randrange(256) for _ in range(length))
        rxer = LOOP_RXER[1] if index == LOOP_RXER[0] else None
        frames.append((time, data, rxer))
        free = max(time, free) + (PREAMBLE_BYTES + length + IFG_BYTES) * 8.0
        if index in (2, 3):
            time += 100
        else:
            time = int(free) + rng.randrange(1, 40) * 8
    frames.append((LOOP_STOP_NS[0] + 3000, bytes(range(80)), None))
    frames.append((LOOP_STOP_NS[1] + 2000, bytes(range(100, 180)), None))
    return frames


def write_inputs(folder):
    os.makedirs(os.path.join(folder, 'loop'), exist_ok=True)
    with open(os.path.join(folder, 'loop', 'p0a.frames'), 'w') as handle:
        handle.write('# written by tb/top/selftest/selftest.py\n')
        for time, data, rxer in loop_frames():
            handle.write('%d %s%s\n' % (time, data.hex(), '' if rxer is None else ' rxer=%d' % rxer))
    with open(os.path.join(folder, 'loop', 'settings'), 'w') as handle:
        handle.write('line p0a %.3f %.1f\n' % (LOOP_PPM, LOOP_PHASE_PS))
        handle.write('stop p0a %d %d\n' % LOOP_STOP_NS)

    os.makedirs(os.path.join(folder, 'usb'), exist_ok=True)
    with open(os.path.join(folder, 'usb', 'host.cmds'), 'w') as handle:
        handle.write('# written by tb/top/selftest/selftest.py\n')
        for line in usb_commands():
            handle.write(line + '\n')
    with open(os.path.join(folder, 'usb', 'settings'), 'w') as handle:
        handle.write('seed 5\n')
    return 0


def usb_commands():
    return ['2000 read 0000', '2000 write 0003 12345678', '2100 read 1a2b', '9000 write 0002 00000010',
            '9000 write 0002 00000000', '9000 read 2f00', '15000 write 2001 cafef00d', '15000 read 0004']


def read_observed(path, kind):
    records = []
    with open(path) as handle:
        for text in handle:
            parts = text.split()
            if parts and parts[0] == kind:
                records.append(parts)
    return records


def compare_loop(folder, observed):
    frames = loop_frames()
    seen = read_observed(observed, 'frame')
    errors = []
    if len(seen) != len(frames):
        errors.append('%d frames sent, %d observed' % (len(frames), len(seen)))
    step = byte_ns(LOOP_PPM)
    free = 0.0
    offsets = []
    for (time, data, rxer), record in zip(frames, seen):
        want = data if rxer is None else data[:rxer]
        got = bytes.fromhex(record[3])
        if got != want:
            errors.append('frame at %d ns: %d bytes observed, %d expected, first difference at %s'
                          % (time, len(got), len(want),
                             next((i for i, (a, b) in enumerate(zip(got, want)) if a != b), min(len(got), len(want)))))
        start = max(time, free)
        if LOOP_STOP_NS[0] <= start < LOOP_STOP_NS[1]:
            start = LOOP_STOP_NS[1]
        offsets.append(float(record[2]) - start)
        free = start + (PREAMBLE_BYTES + len(data)) * step + IFG_BYTES * step
    if offsets:
        low, high = min(offsets), max(offsets)
        print('loop: pin-to-pin offset %.3f to %.3f ns' % (low, high))
        if low < 0 or high > 4 * step or high - low > step + 0.01:
            errors.append('frame start offsets %.3f to %.3f ns are not one fixed latency' % (low, high))
    return report('loop', errors)


def compare_usb(folder, observed):
    expected = {'0000': ('0', '4b4f4231'), '1a2b': ('0', '00001a2b'), '2f00': ('1', '00000000'),
                '0004': ('0', '00000004')}
    seen = read_observed(observed, 'read') + read_observed(observed, 'write')
    seen.sort(key=lambda parts: float(parts[-1]))
    commands = [line.split() for line in usb_commands()]
    errors = []
    if len(seen) != len(commands):
        errors.append('%d commands, %d records' % (len(commands), len(seen)))
    previous = 0.0
    for command, record in zip(commands, seen):
        if record[0] != command[1] or record[1] != command[2]:
            errors.append('record %s for command %s' % (' '.join(record), ' '.join(command)))
            continue
        time = float(record[-1])
        if time < int(command[0]) or time < previous:
            errors.append('%s started at %.1f ns, before its time' % (' '.join(command), time))
        previous = time
        if record[0] == 'read':
            status, data = expected[command[2]]
            if (record[2], record[3]) != (status, data):
                errors.append('read %s gave status %s data %s, expected %s %s'
                              % (command[2], record[2], record[3], status, data))
        elif record[2] != ('1' if command[2].startswith('2') else '0'):
            errors.append('write %s gave status %s' % (command[2], record[2]))
    return report('usb', errors)


def report(name, errors):
    for text in errors:
        print('%s: %s' % (name, text))
    print('%s: %s' % (name, 'PASS' if not errors else 'FAIL'))
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('action', choices=('inputs', 'loop', 'usb'))
    parser.add_argument('folder')
    parser.add_argument('observed', nargs='?')
    args = parser.parse_args()
    if args.action == 'inputs':
        return write_inputs(args.folder)
    if args.observed is None:
        parser.error('an observed file is needed')
    if args.action == 'loop':
        return compare_loop(args.folder, args.observed)
    return compare_usb(args.folder, args.observed)


if __name__ == '__main__':
    sys.exit(main())
