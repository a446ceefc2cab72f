from model_support import (INSERT, SNAP_END, SNAP_START, book_deltas, counter, directory_reg, msg, prices,
                     simulate, singles, spill_reg)

SET_MATES = [7 + 256 * way for way in range(5)]


def run(messages):
    return simulate({(0, 'a'): singles(0, 'a', messages)})


def thrash():
    first = [msg(n + 1, series=series, price=100 + n) for n, series in enumerate(SET_MATES)]
    second = [msg(n + 6, series=series, price=50 + n) for n, series in enumerate(SET_MATES)]
    return run(first + second)


def test_evicted_books_come_back():
    result = thrash()
    deltas = book_deltas(result)
    assert [d['seq'] for d in deltas] == list(range(1, 11))
    assert [d['level'] for d in deltas] == [0] * 5 + [1] * 5
    assert all(d['op'] == INSERT for d in deltas)
    for n, series in enumerate(SET_MATES):
        assert prices(result.books[0][series]['bid']) == [100 + n, 50 + n]


def test_thrash_counters():
    result = thrash()
    expected = dict(MISSES=10, HITS=0, PARKED=10, REPLAYED=10, DIRTY_EVICTIONS=6, CLEAN_EVICTIONS=0, DELTAS=10)
    got = {name: counter(result, directory_reg(0, name)) for name in expected}
    assert got == expected
    assert counter(result, spill_reg(0, 'REFILL_EMPTY')) == 5
    assert counter(result, spill_reg(0, 'WRITEBACKS')) == 6


def test_second_touch_hits():
    result = run([msg(1, price=100), msg(2, price=90)])
    assert counter(result, directory_reg(0, 'MISSES')) == 1
    assert counter(result, directory_reg(0, 'HITS')) == 1


def test_clean_victim_is_dropped():
    reads = [msg(n + 1, series=series, type=SNAP_END) for n, series in enumerate(SET_MATES)]
    result = run(reads)
    assert book_deltas(result) == []
    assert counter(result, directory_reg(0, 'MISSES')) == 5
    assert counter(result, directory_reg(0, 'CLEAN_EVICTIONS')) == 1
    assert counter(result, directory_reg(0, 'DIRTY_EVICTIONS')) == 0


def test_fresh_state_survives_eviction():
    own = SET_MATES[0]
    messages = [msg(1, series=own, type=SNAP_START), msg(2, series=own, price=100), msg(3, series=own, type=SNAP_END)]
    messages += [msg(4 + n, series=series, price=10) for n, series in enumerate(SET_MATES[1:])]
    messages += [msg(8, series=own, price=90)]
    result = run(messages)
    last = book_deltas(result)[-1]
    assert (last['series'], last['seq'], last['level'], last['stale']) == (own, 8, 1, 0)
    assert result.books[0][own]['fresh']
    assert prices(result.books[0][own]['bid']) == [100, 90]
    assert counter(result, directory_reg(0, 'DIRTY_EVICTIONS')) == 2
