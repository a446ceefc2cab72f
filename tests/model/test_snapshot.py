from model_support import (BID, D_SNAP_DONE, D_SNAP_START, GAP_REASON, INSERT, NEW, SNAP_END, SNAP_START,
                     book_deltas, msg, simulate, singles, status_deltas)

SERIES = 0x0123


def order(seq, kind, price=0, qty=0):
    return msg(seq, series=SERIES, type=kind, side=BID, price=price, qty=qty)


def both_lines(messages, lost=()):
    kept = [m for m in messages if int.from_bytes(m[0:4], 'big') not in lost]
    return {(0, 'a'): singles(0, 'a', kept, start_ns=2000),
            (0, 'b'): singles(0, 'b', kept, start_ns=2500)}


def run(messages, lost=()):
    result = simulate(both_lines(messages, lost))
    return result, book_deltas(result), result.books[0][SERIES]


def test_snapshot_start_clears_and_opens():
    result, deltas, book = run([order(1, NEW, 100, 1), order(2, NEW, 90, 1), order(3, SNAP_START)])
    start = deltas[-1]
    assert (start['op'], start['seq'], start['stale'], start['price'], start['qty']) == (D_SNAP_START, 3, 1, 0, 0)
    assert book['bid'] == [] and book['ask'] == []
    assert book['snap_open'] and not book['fresh']
    assert book['snap_epoch'] == 0


def test_snapshot_completes_fresh():
    result, deltas, book = run([order(1, SNAP_START), order(2, NEW, 100, 5), order(3, SNAP_END),
                                order(4, NEW, 90, 5)])
    assert [d['op'] for d in deltas] == [D_SNAP_START, INSERT, D_SNAP_DONE, INSERT]
    assert [d['stale'] for d in deltas] == [1, 1, 0, 0]
    assert deltas[2]['seq'] == 3
    assert book['fresh'] and not book['snap_open']
    assert [tuple(level) for level in book['bid']] == [(100, 5), (90, 5)]


def test_snapshot_end_without_start():
    result, deltas, book = run([order(1, NEW, 100, 5), order(2, SNAP_END), order(3, NEW, 90, 5)])
    assert [d['op'] for d in deltas] == [INSERT, INSERT]
    assert all(d['stale'] == 1 for d in deltas)
    assert not book['fresh']


def test_second_end_changes_nothing():
    result, deltas, book = run([order(1, SNAP_START), order(2, SNAP_END), order(3, SNAP_END)])
    assert [d['op'] for d in deltas] == [D_SNAP_START, D_SNAP_DONE]
    assert book['fresh'] and not book['snap_open']


def test_snapshot_across_gap_stays_stale():
    messages = [order(1, SNAP_START), order(2, NEW, 100, 5), order(3, NEW, 90, 5), order(4, SNAP_END),
                order(5, NEW, 80, 5)]
    result, deltas, book = run(messages, lost={3})
    assert [d['seq'] for d in deltas] == [1, 2, 5]
    assert D_SNAP_DONE not in [d['op'] for d in deltas]
    assert [d['epoch'] for d in deltas] == [0, 0, 1]
    assert deltas[-1]['stale'] == 1
    assert not book['fresh'] and not book['snap_open']
    assert book['snap_epoch'] == 0
    assert len(status_deltas(result, reason=GAP_REASON)) == 1


def test_fresh_series_goes_stale_after_gap():
    messages = [order(1, SNAP_START), order(2, SNAP_END), order(3, NEW, 100, 5), order(4, NEW, 95, 5),
                order(5, NEW, 90, 5)]
    result, deltas, book = run(messages, lost={4})
    assert [d['seq'] for d in deltas] == [1, 2, 3, 5]
    assert [d['stale'] for d in deltas] == [1, 0, 0, 1]
    assert deltas[-1]['epoch'] == 1
    assert book['fresh'] and book['snap_epoch'] == 0


def test_new_snapshot_after_gap_is_fresh_under_new_epoch():
    messages = [order(1, NEW, 100, 5), order(2, NEW, 95, 5), order(3, SNAP_START), order(4, NEW, 90, 5),
                order(5, SNAP_END), order(6, NEW, 85, 5)]
    result, deltas, book = run(messages, lost={2})
    assert [d['op'] for d in deltas] == [INSERT, D_SNAP_START, INSERT, D_SNAP_DONE, INSERT]
    assert [d['stale'] for d in deltas] == [1, 1, 1, 0, 0]
    assert [d['epoch'] for d in deltas] == [0, 1, 1, 1, 1]
    assert book['fresh'] and book['snap_epoch'] == 1
