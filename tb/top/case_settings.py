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
PLLS = ('a', 'b')
MODES = ('stop', 'drift')
# a loss starts once the PLLs have relocked from the one before and the checks have settled
RELOCK_GAP_NS = 5000
CLOCK_WRAP = (1 << 30) - 1
MAX_CLOCK_JUMPS = 32
# A jump stands for elapsed time only while it moves U[26:17] by fewer than 1,023 steps and U[29:27]
# by at most one, so that the sweep cursor and the era see every step.
JUMP_LIMIT = (1 << 27) - (1 << 17)


def pll_outputs(loss):
    """The output windows of one loss, checked against the PLLs that the loss takes out of lock."""
    windows = loss.get('outputs', [])
    held = ('a', 'b') if loss['pll'] == 'a' else ('b',)
    seen = set()
    for window in windows:
        pll, mode = window['pll'], window['mode']
        begin, end = int(window['from_ns']), int(window['to_ns'])
        percent = float(window.get('percent', 0.0))
        if pll not in held or pll in seen or mode not in MODES or not 0 <= begin < end <= int(loss['length_ns']):
            raise ValueError('bad PLL output window %s' % window)
        if (mode == 'drift') != (0.0 < abs(percent) <= 10.0) or (mode == 'stop' and window.get('jump_degrees')):
            raise ValueError('bad PLL output window %s' % window)
        seen.add(pll)
    return windows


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
    losses = sorted(case.get('lock_losses', []), key=lambda loss: int(loss['start_ns']))
    if len(losses) > 4:
        raise ValueError('at most four losses of lock')
    previous_end = 0
    for loss in losses:
        pll, start, length = loss['pll'], int(loss['start_ns']), int(loss['length_ns'])
        if pll not in PLLS or length <= 0 or start < previous_end + RELOCK_GAP_NS:
            raise ValueError('bad lock loss %s' % loss)
        previous_end = start + length
        out.append('lock_loss %s %d %d' % (pll, start, length))
        for window in pll_outputs(loss):
            out.append('pll_output %s %d %d %s %.3f %.1f' % (
                window['pll'], start + int(window['from_ns']), start + int(window['to_ns']), window['mode'],
                float(window.get('percent', 0.0)), float(window.get('jump_degrees', 0.0))))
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
