from model_support import engine  # noqa: F401

from kobmodel import check

TICKS_PER_NS = 0.125
MOD = 1 << 32
UNIT = 4096


class Base:
    """A time base that reads offset ticks at pin time zero and jumps at each skip."""

    def __init__(self, offset=0, skips=None):
        self.offset = offset
        self.skips = skips or {}

    def ticks(self, time):
        return round(time * TICKS_PER_NS) + self.offset + sum(t for at, t in self.skips.items() if at <= time)

    def clock(self, times):
        clock = check.Clock(TICKS_PER_NS, [0] + sorted(self.skips), dict(self.skips))
        clock.fit([(time, self.ticks(time) % MOD) for time in times], 4)
        return clock


def run(base, deltas, times=None):
    """Mismatches of each delta of one series in port order, the deltas given as pin times and age."""
    clock = base.clock(times or [departure for _, departure, _ in deltas])
    previous = {}
    out = []
    for arrival, departure, age in deltas:
        delta = {'series': 7, 'seq': 1, 'arrival': base.ticks(arrival) % MOD,
                 'departure': base.ticks(departure) % MOD, 'age': age}
        errors = []
        check.check_age(delta, {'first': departure}, previous, clock, errors.append)
        out.append(errors)
    return out


def bounds(base, first, second):
    low = base.ticks(second[0]) // UNIT - base.ticks(first[1]) // UNIT
    high = base.ticks(second[1]) // UNIT - base.ticks(first[0]) // UNIT
    return low, high


def test_first_delta_since_the_core_reset_saturates():
    assert run(Base(), [(20000, 21000, 65535)]) == [[]]
    assert run(Base(), [(20000, 21000, 0)])[0]


def test_previous_delta_of_the_series_is_the_reference():
    # deltas 1 s and 1 ms apart, where the first delta as reference would give 30,548
    base = Base()
    first, second, third = (20000, 21000), (20000 + 1.0e9, 21000 + 1.0e9), (20000 + 1.001e9, 21000 + 1.001e9)
    low, high = bounds(base, second, third)
    assert (low, high) == (30, 30)
    assert bounds(base, first, third)[0] == 30548
    head = [first + (65535,), second + (bounds(base, first, second)[0],)]
    assert run(base, head + [third + (30,)]) == [[], [], []]
    for age in (29, 31, 30548):
        assert run(base, head + [third + (age,)])[2]


def test_quiet_series_saturates():
    deltas = [(20000, 21000, 65535), (20000 + 2.2e9, 21000 + 2.2e9, 65535)]
    assert run(Base(), deltas) == [[], []]
    deltas[1] = deltas[1][:2] + (65534,)
    assert run(Base(), deltas)[1]


def test_ages_across_the_wrap_of_the_time_base():
    # the time base wraps 100 us into the run, between the two deltas
    base = Base(offset=MOD - 12500)
    first, second = (60000, 61000), (200000, 201000)
    low, high = bounds(base, first, second)
    assert 0 < low <= high < 65535
    assert run(base, [first + (65535,), second + (low,)]) == [[], []]
    assert run(base, [first + (65535,), second + (high,)]) == [[], []]
    assert run(base, [first + (65535,), second + (high + 1,)])[1]
    assert run(base, [first + (65535,), second + (low - 1,)])[1]


def test_skip_of_the_time_base_counts_as_age():
    # 65,536 units added at 100 us, as the testbench's skip does
    base = Base(skips={100000: 65536 * UNIT})
    first, second = (60000, 61000), (150000, 151000)
    times = [61000, 151000]
    assert run(base, [first + (65535,), second + (65535,)], times) == [[], []]
    assert run(base, [first + (65535,), second + (13,)], times)[1]
    base = Base(skips={100000: 8 * UNIT})
    low, high = bounds(base, first, second)
    assert 8 < low <= high < 13
    assert run(base, [first + (65535,), second + (low,)], times) == [[], []]
    assert run(base, [first + (65535,), second + (low - 1,)], times)[1]


def test_age_needs_the_time_base():
    clock = check.Clock(TICKS_PER_NS, [0], {})
    errors = []
    check.check_age({'series': 7, 'seq': 1, 'arrival': 0, 'departure': 0, 'age': 65535}, {'first': 5000.0}, {},
                    clock, errors.append)
    assert errors and 'cannot be checked' in errors[0]
