import json

from model_support import (DIRECTORY, PARTITION_BASE, SPILL, START_NS, book_reg, directory_reg, engine, msg,
                           singles, spill_reg, stimulus)

from kobmodel import book as bk
from kobmodel import check as ck
from kobmodel import emulate as em
from kobmodel import formats as fm

# the update clock of the specification, typed in here
WRAP = (1 << 30) - 1
TICKS_PER_NS = 0.125
UNIT = 4096
MOD = 1 << 32


def cursor(value):
    return (value >> 17) & 0x3FF


def era_bits(value):
    return value >> 27


def walk(start, moves):
    """U, cursor steps and era advances after unit advances (1) and jumps (more), each wrapping past
    2^30 - 1 to 1, with steps and advances counted as changes of U[26:17] and U[29:27]."""
    value, steps, advances = start, 0, 0
    for move in moves:
        after = value + move
        if after > WRAP:
            after -= WRAP
        steps += (cursor(after) - cursor(value)) % 1024
        advances += era_bits(after) != era_bits(value)
        value = after
    return value, steps, advances


def test_distance_across_the_wrap():
    assert bk.distance(100, 40) == 60
    assert bk.distance(5, WRAP - 10) == 15
    assert bk.distance(WRAP, 1) == WRAP - 1
    assert bk.wrap(WRAP) == WRAP and bk.wrap(WRAP + 1) == 1 and bk.wrap(2 * WRAP + 7) == 7
    assert bk.age(5, WRAP - 10) == 15
    assert bk.age(70000, 3) == 65535
    assert bk.age(2, 0) == 65535


def test_cursor_and_era_against_the_bits():
    # unit steps across the wrap, then jumps up to the largest a case may make
    start = WRAP - 300
    moves = [1] * 600 + [(1 << 27) - (1 << 17) - 1] * 9 + [1] * 50 + [40000] * 3
    count = start
    for number in range(1, len(moves) + 1):
        value, steps, advances = walk(start, moves[:number])
        count += moves[number - 1]
        assert bk.wrap(count) == value
        assert bk.sweep_steps(count) - bk.sweep_steps(start) == steps
        assert bk.era_advances(count) - bk.era_advances(start) == advances
    assert walk(start, moves)[1] > 9000 and walk(start, moves)[2] == 9


def test_age_sweep_values_list_cursor_and_era():
    start = WRAP - 300
    assert ck.age_sweep_values(start, start + 10, start) == {1023}
    # the wrap steps the cursor to 0 and advances E
    assert ck.age_sweep_values(start + 299, start + 301, start) == {1023, 1 << 16}
    assert ck.age_sweep_values(start, start + 2 * WRAP, start, limit=100) is None


def test_wrapped_bounds():
    assert ck.wrapped_in(3, WRAP - 2, WRAP + 5)
    assert ck.wrapped_in(WRAP, WRAP - 2, WRAP + 5)
    assert not ck.wrapped_in(0, WRAP - 2, WRAP + 5)
    assert not ck.wrapped_in(WRAP - 3, WRAP - 2, WRAP + 5)
    assert not ck.wrapped_in(6, WRAP - 2, WRAP + 5)
    assert ck.wrapped_in(17, 10, 10 + WRAP)


class Base:
    """A time base that reads offset ticks at pin time zero, and jumps of U at pin times."""

    def __init__(self, jumps=()):
        self.jumps = list(jumps)

    def ticks(self, time):
        return round(time * TICKS_PER_NS) + 5000

    def clock(self, times):
        clock = ck.Clock(TICKS_PER_NS, [0], {}, self.jumps)
        clock.fit([(time, self.ticks(time) % MOD) for time in times], 4)
        return clock


def ages(base, deltas):
    clock = base.clock([departure for _, departure, _ in deltas])
    previous = {}
    out = []
    for arrival, departure, age in deltas:
        delta = {'series': 7, 'seq': 1, 'arrival': base.ticks(arrival) % MOD,
                 'departure': base.ticks(departure) % MOD, 'age': age}
        errors = []
        ck.check_age(delta, {'first': departure}, previous, clock, errors.append)
        out.append(errors)
    return out


def test_jumps_count_as_age():
    # 8 units of jump between deltas whose slots lie 3 units of time base apart
    first, second = (60000, 61000), (160000, 161000)
    base = Base([(100000, 8)])
    assert ages(base, [first + (65535,), second + (11,)]) == [[], []]
    assert ages(base, [first + (65535,), second + (3,)])[1]
    assert ages(base, [first + (65535,), second + (10,)])[1]
    assert ages(base, [first + (65535,), second + (12,)])[1]
    # a jump of a whole wrap less ten units, where an age taken from wrapped values of U would be small
    base = Base([(100000, WRAP - 10)])
    assert ages(base, [first + (65535,), second + (65535,)]) == [[], []]
    assert ages(base, [first + (65535,), second + (0,)])[1]
    # a jump that lands while the later delta waits is counted in its upper bound only
    base = Base([(160500, 20)])
    assert ages(base, [first + (65535,), second + (3,)]) == [[], []]
    assert ages(base, [first + (65535,), second + (23,)]) == [[], []]
    assert ages(base, [first + (65535,), second + (2,)])[1]
    assert ages(base, [first + (65535,), second + (24,)])[1]


# a small case through the model and the ideal design of kobmodel.emulate

START = WRAP - 100
BIG = 119304651
SERIES_A, SERIES_B = 0x0105, 0x0206


def read(time, addr):
    return engine.HostCommand(time, 'read', addr)


def write(time, addr, data):
    return engine.HostCommand(time, 'write', addr, data)


def book_read(time, series, clock=True):
    out = [write(time, book_reg(0, 'BOOK_SERIES'), series)]
    names = ('BOOK_STATUS', 'BOOK_SPARE_LO', 'BOOK_SPARE_HI') + (('BOOK_CLOCK',) if clock else ())
    out += [read(time + 12000, book_reg(0, name)) for name in names]
    return out


def clock_reads(time, sweeps=True):
    out = [read(time, directory_reg(0, 'UPDATE_CLOCK')), read(time + 2000, directory_reg(0, 'AGE_SWEEP'))]
    if sweeps:
        out += [read(time + 4000, directory_reg(p, 'SWEEPS')) for p in (0, 1)]
    return out


def wrap_case(tmp_path, skip_reads=None):
    """A changed before a jump across the wrap and again after it, B changed after it and again after
    nine jumps that add a whole wrap and 36 units more."""
    messages = [msg(1, SERIES_A, price=100), msg(2, SERIES_A, price=101), msg(3, SERIES_B, price=200),
                msg(4, SERIES_B, price=201)]
    times = [10000, 65000, 100000, 360000]
    lines = {}
    for line, skew in (('a', 0), ('b', 300)):
        events = []
        for message, time in zip(messages, times):
            events += singles(0, line, [message], start_ns=time + skew)
        lines[(0, line)] = events
    host = [read(3000, directory_reg(0, 'UPDATE_CLOCK'))]
    host += book_read(32000, SERIES_A)
    host += clock_reads(70000)
    host.append(read(78000, spill_reg(0, 'STATUS')))
    host += book_read(80000, SERIES_A)
    jumps = [[START_NS + 30000, 300]]
    for number in range(9):
        at = 120000 + 24000 * number
        jumps.append([START_NS + at, BIG])
        if number == 2:
            host.append(read(at + 2000, spill_reg(0, 'STATUS')))
        if number != skip_reads:
            host += clock_reads(at + 10000)
    host.append(read(345000, spill_reg(0, 'STATUS')))
    host += clock_reads(380000)
    host += book_read(390000, SERIES_A, clock=False)
    host += book_read(420000, SERIES_B)
    stim = stimulus(lines, host=host)
    stim.update_clock = {'start': START, 'jumps': jumps}
    folder = tmp_path / 'case'
    engine.save_case(stim, str(folder))
    stim = engine.load_case(str(folder))
    result = engine.simulate(stim)
    observed = tmp_path / 'observed.txt'
    observed.write_text('\n'.join(em.emulate(stim, result)) + '\n')
    wrap_case.slots = em.ages(0, result, em.TimeBase(stim, result, TICKS_PER_NS))[1]
    return str(folder), str(observed)


def reads_of(path, addr):
    lines = open(path).read().splitlines()
    return lines, [n for n, text in enumerate(lines) if text.startswith('read %04x ' % addr)]


def replace_data(path, addr, number, change):
    lines, found = reads_of(path, addr)
    parts = lines[found[number]].split()
    parts[3] = '%08x' % change(int(parts[3], 16))
    lines[found[number]] = ' '.join(parts)
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def data_of(path, addr, number):
    lines, found = reads_of(path, addr)
    return int(lines[found[number]].split()[3], 16)


def test_ideal_run_across_wraps_passes(tmp_path):
    folder, observed = wrap_case(tmp_path)
    report = ck.check(folder, observed)
    assert report.errors == []
    # U wrapped once at the first jump and again within the nine, so the clock reads are small
    assert data_of(observed, directory_reg(0, 'UPDATE_CLOCK'), 1) < 1000
    assert data_of(observed, directory_reg(0, 'UPDATE_CLOCK'), -1) < 1000
    assert data_of(observed, directory_reg(0, 'SWEEPS'), -1) == 8193
    assert json.load(open(folder + '/case.json'))['update_clock']['start'] == START


def test_update_clock_that_stops_is_caught(tmp_path):
    folder, observed = wrap_case(tmp_path)
    replace_data(observed, directory_reg(0, 'UPDATE_CLOCK'), 1, lambda value: WRAP)
    assert any('update clock lies in' in e for e in ck.check(folder, observed).errors)


def test_sweeps_that_fall_behind_are_caught(tmp_path):
    folder, observed = wrap_case(tmp_path)
    replace_data(observed, directory_reg(1, 'SWEEPS'), 3, lambda value: value - 1)
    errors = ck.check(folder, observed).errors
    assert len(errors) == 1 and 'cursor steps of U' in errors[0]


def test_age_sweep_era_is_checked(tmp_path):
    folder, observed = wrap_case(tmp_path)
    replace_data(observed, directory_reg(0, 'AGE_SWEEP'), 4, lambda value: value ^ (1 << 16))
    errors = ck.check(folder, observed).errors
    assert len(errors) == 1 and 'cursor and era' in errors[0]
    folder, observed = wrap_case(tmp_path)
    replace_data(observed, directory_reg(0, 'AGE_SWEEP'), 4, lambda value: value + 1)
    assert len(ck.check(folder, observed).errors) == 1


def test_jump_without_a_sweeps_read_after_it_fails(tmp_path):
    folder, observed = wrap_case(tmp_path, skip_reads=4)
    errors = ck.check(folder, observed).errors
    assert len(errors) == 2 and all('not shown to keep up' in e for e in errors)


def test_era_pass_long_after_an_advance_is_caught(tmp_path):
    folder, observed = wrap_case(tmp_path)
    # a read 2 us after a jump that advances E may show a pass, the read 48 us after the jump
    # across the wrap must not
    replace_data(observed, spill_reg(0, 'STATUS'), 1, lambda value: value | 0x800)
    assert ck.check(folder, observed).errors == []
    replace_data(observed, spill_reg(0, 'STATUS'), 0, lambda value: value | 0x800)
    errors = ck.check(folder, observed).errors
    assert len(errors) == 1 and 'era pass in progress' in errors[0]


def test_updated_zero_only_once_old(tmp_path):
    folder, observed = wrap_case(tmp_path)
    addr = book_reg(0, 'BOOK_SPARE_HI')
    # the first read of A follows its delta across the wrap by about 300 units
    assert data_of(observed, addr, 0) >> 2 > WRAP - 200
    replace_data(observed, addr, 0, lambda value: value & 3)
    errors = ck.check(folder, observed).errors
    assert len(errors) == 1 and 'updated is 0' in errors[0]

    # the third read of A comes a whole wrap after its last delta, where zero and the value are right
    folder, observed = wrap_case(tmp_path)
    assert data_of(observed, addr, 2) >> 2 == 0
    value = bk.wrap(wrap_case.slots[(SERIES_A, 2)])
    replace_data(observed, addr, 2, lambda data: data | value << 2)
    assert ck.check(folder, observed).errors == []
    replace_data(observed, addr, 2, lambda data: data + 4 * 40)
    errors = ck.check(folder, observed).errors
    assert len(errors) == 1 and 'updated is' in errors[0]


def test_book_clock_across_the_wrap(tmp_path):
    folder, observed = wrap_case(tmp_path)
    addr = book_reg(0, 'BOOK_CLOCK')
    assert data_of(observed, addr, 0) < 1000
    replace_data(observed, addr, 0, lambda value: value + WRAP)
    assert any('BOOK_CLOCK' in e for e in ck.check(folder, observed).errors)


def aliased(path):
    """Give B's second delta the age that a value of updated kept across the wrap would give."""
    lines = open(path).read().splitlines()
    for number, text in enumerate(lines):
        parts = text.split()
        if parts[0] != 'frame' or parts[1] != '0':
            continue
        data = bytes.fromhex(parts[3])
        parsed = fm.parse_frame(data)
        raws = [bytearray(data[42 + 32 * i:74 + 32 * i]) for i in range(len(parsed['deltas']))]
        for slot, delta in enumerate(parsed['deltas']):
            if delta['series'] == SERIES_B and delta['seq'] == 4:
                assert delta['age'] == 65535
                raws[slot][28:30] = (40).to_bytes(2, 'big')
                frame = fm.consumer_frame(0, [bytes(r) for r in raws], ip_id=parsed['ip_id'])
                lines[number] = 'frame 0 %s %s' % (parts[2], frame.hex())
                with open(path, 'w') as handle:
                    handle.write('\n'.join(lines) + '\n')
                return
    raise LookupError('no second delta of B')


def test_age_aliased_across_a_wrap_is_caught(tmp_path):
    folder, observed = wrap_case(tmp_path)
    aliased(observed)
    errors = ck.check(folder, observed).errors
    assert len(errors) == 1 and 'expected 65535 to 65535' in errors[0]


def test_register_map_of_the_new_registers():
    from kobmodel import registers as rg
    assert rg.address(0, 'directory', 'AGE_SWEEP') == PARTITION_BASE[0] + 0x100 + DIRECTORY['AGE_SWEEP']
    for name in ('SWEEPS', 'SWEEP_CLEARED', 'REFILL_CLEARED'):
        assert rg.address(1, 'directory', name) == PARTITION_BASE[1] + 0x100 + DIRECTORY[name]
    assert rg.address(1, 'spill', 'REFILL_EXPIRED') == PARTITION_BASE[1] + 0x140 + SPILL['REFILL_EXPIRED']
