#!/usr/bin/env python3
"""Write the settings file that the top-level testbench reads, from a case folder's case.json."""

import argparse
import json
import os
import random
import sys
import zlib

LINES = ('p0a', 'p0b', 'p1a', 'p1b')
RX_PERIOD_PS = 8000.0
USB_PERIOD_PS = 1.0e6 / 60.0
CLOCK_WRAP = (1 << 30) - 1
MAX_CLOCK_JUMPS = 32
# A jump stands for elapsed time only while it moves U[26:17] by fewer than 1,023 steps and U[29:27]
# by at most one, so that the sweep cursor and the era see every step.
JUMP_LIMIT = (1 << 27) - (1 << 17)


def settings(case_dir, seed=None):
    with open(os.path.join(case_dir, 'case.json')) as handle:
        case = json.load(handle)
    name = os.path.basename(os.path.normpath(case_dir))
    rng = random.Random(zlib.crc32(name.encode()) if seed is None else seed)

    duration = int(case['duration_ns'])
    if duration <= 0:
        raise ValueError('duration_ns must be positive')
    ppm = case['ppm']
    out = ['duration %d' % duration,
           'osc %.6f' % float(ppm['clk_osc']),
           'usb %.1f' % rng.uniform(0.0, USB_PERIOD_PS),
           'seed %d' % rng.randrange(1, 1 << 30)]
    for line in LINES:
        out.append('line %s %.6f %.1f' % (line, float(ppm[line]), rng.uniform(0.0, RX_PERIOD_PS)))
    for line, start, end in case.get('clock_stops', []):
        if line not in LINES or int(end) <= int(start):
            raise ValueError('bad clock stop %s' % [line, start, end])
        out.append('stop %s %d %d' % (line, int(start), int(end)))
    time_base = case.get('time_base', {})
    if 'start' in time_base:
        start = int(time_base['start'])
        if not 0 <= start < 1 << 32:
            raise ValueError('time base start %d is not a 32-bit value' % start)
        out.append('time_start %d' % start)
    skips = time_base.get('skips', [])
    if len(skips) > 4:
        raise ValueError('at most four time base skips')
    for at, count in skips:
        if int(count) <= 0 or int(at) < 0:
            raise ValueError('bad time base skip %s' % [at, count])
        out.append('time_skip %d %d' % (int(at), int(count)))
    for start, length in sorted(case.get('board_resets', [])):
        if int(length) <= 0:
            raise ValueError('bad board reset %s' % [start, length])
        out.append('reset %d %d' % (int(start), int(length)))
    losses = case.get('lock_losses', [])
    if len(losses) > 4:
        raise ValueError('at most four losses of PLL A lock')
    for start, length in sorted(losses):
        if int(length) <= 0 or int(start) <= 0:
            raise ValueError('bad lock loss %s' % [start, length])
        out.append('lock_loss %d %d' % (int(start), int(length)))
    update_clock = case.get('update_clock', {})
    if 'start' in update_clock:
        start = int(update_clock['start'])
        if not 1 <= start <= CLOCK_WRAP:
            raise ValueError('update clock start %d is not a value of U, 1 to 2^30 - 1' % start)
        out.append('clock_start %d' % start)
    jumps = update_clock.get('jumps', [])
    if len(jumps) > MAX_CLOCK_JUMPS:
        raise ValueError('at most %d jumps of the update clock' % MAX_CLOCK_JUMPS)
    previous = 0
    for at, units in jumps:
        if int(at) <= previous:
            raise ValueError('update clock jump at %d ns is not after the one before' % int(at))
        if not 0 < int(units) < JUMP_LIMIT:
            raise ValueError('update clock jump of %d units, which must be 1 to 2^27 - 2^17 - 1' % int(units))
        previous = int(at)
        out.append('clock_jump %d %d' % (int(at), int(units)))
    writes = case.get('checks', {}).get('sram_writes_in_core_reset')
    if writes is not None:
        if int(writes) <= 0:
            raise ValueError('sram_writes_in_core_reset must be positive')
        out.append('reset_writes %d' % int(writes))
    return '\n'.join(out) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('case', help='case folder')
    parser.add_argument('out', help='settings file to write')
    parser.add_argument('--seed', type=int, help='seed of the clock phases (default from the case name)')
    args = parser.parse_args()
    try:
        text = settings(args.case, args.seed)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print('case_settings: %s: %s' % (args.case, error), file=sys.stderr)
        return 1
    with open(args.out, 'w') as handle:
        handle.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
