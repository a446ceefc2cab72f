import pytest

from model_support import (ASK, BID, CHANGE, CLEAR, D_CHANGE, D_CLEAR, D_DELETE, DELETE, INSERT, NEW,
                     book_deltas, counter, decoder_reg, directory_reg, arbiter_reg, msg, prices,
                     simulate, singles)

SERIES = 7


def play(*orders, series=SERIES):
    messages = []
    for seq, order in enumerate(orders, start=1):
        kind, side, price, qty = order[:4]
        level = order[4] if len(order) > 4 else 0
        messages.append(msg(seq, series=series, type=kind, side=side, level=level, price=price, qty=qty))
    result = simulate({(0, 'a'): singles(0, 'a', messages)})
    return result, book_deltas(result)


def book(result, series=SERIES):
    entry = result.books[0][series]
    return dict(entry, bid=[tuple(level) for level in entry['bid']], ask=[tuple(level) for level in entry['ask']])


def bids(levels):
    return [(NEW, BID, price, 10) for price in levels]


def test_insert_into_empty_book():
    result, deltas = play((NEW, BID, 100, 25))
    assert len(deltas) == 1
    delta = deltas[0]
    assert (delta['series'], delta['seq'], delta['op']) == (SERIES, 1, INSERT)
    assert (delta['side'], delta['level'], delta['price'], delta['qty']) == (BID, 0, 100, 25)
    assert delta['stale'] == 1
    assert delta['epoch'] == 0
    assert (delta['crossed'], delta['locked'], delta['age']) == (0, 0, 65535)
    assert book(result)['bid'] == [(100, 25)]
    assert book(result)['ask'] == []


def test_bids_are_kept_decreasing():
    result, deltas = play(*bids([100, 90, 80, 95]))
    assert [d['level'] for d in deltas] == [0, 1, 2, 1]
    assert prices(book(result)['bid']) == [100, 95, 90, 80]


def test_asks_are_kept_increasing():
    result, deltas = play(*[(NEW, ASK, price, 5) for price in (100, 110, 120, 105)])
    assert [d['level'] for d in deltas] == [0, 1, 2, 1]
    assert all(d['side'] == ASK for d in deltas)
    assert prices(book(result)['ask']) == [100, 105, 110, 120]


@pytest.mark.parametrize('price, level, after', [
    (105, 0, [105, 100, 90, 80]),
    (95, 1, [100, 95, 90, 80]),
    (85, 2, [100, 90, 85, 80]),
    (75, 3, [100, 90, 80, 75]),
])
def test_insert_at_each_level_drops_level_three(price, level, after):
    result, deltas = play(*bids([100, 90, 80, 70]), (NEW, BID, price, 7, level))
    last = deltas[4:]
    assert len(last) == 1
    assert (last[0]['op'], last[0]['level'], last[0]['price'], last[0]['qty']) == (INSERT, level, price, 7)
    assert prices(book(result)['bid']) == after


def test_insert_at_each_ask_level():
    orders = [(NEW, ASK, price, 5) for price in (100, 110, 120, 130)] + [(NEW, ASK, 115, 6)]
    result, deltas = play(*orders)
    assert (deltas[-1]['op'], deltas[-1]['level']) == (INSERT, 2)
    assert prices(book(result)['ask']) == [100, 110, 115, 120]


def test_new_worse_than_four_levels_changes_nothing():
    result, deltas = play(*bids([100, 90, 80, 70]), (NEW, BID, 60, 5))
    assert len(deltas) == 4
    assert prices(book(result)['bid']) == [100, 90, 80, 70]
    assert counter(result, directory_reg(0, 'NO_CHANGE')) == 1
    assert counter(result, directory_reg(0, 'DELTAS')) == 4


def test_new_at_existing_price_changes_quantity():
    result, deltas = play(*bids([100, 90]), (NEW, BID, 90, 33, 1), (NEW, BID, 90, 33, 1))
    assert len(deltas) == 3
    assert (deltas[2]['op'], deltas[2]['level'], deltas[2]['price'], deltas[2]['qty']) == (D_CHANGE, 1, 90, 33)
    assert book(result)['bid'] == [(100, 10), (90, 33)]
    assert counter(result, directory_reg(0, 'NO_CHANGE')) == 1


def test_change_found_and_not_found():
    result, deltas = play(*bids([100, 90, 80]), (CHANGE, BID, 90, 44, 1), (CHANGE, BID, 85, 1, 1),
                          (CHANGE, BID, 80, 10, 2))
    assert len(deltas) == 4
    assert (deltas[3]['op'], deltas[3]['level'], deltas[3]['qty'], deltas[3]['seq']) == (D_CHANGE, 1, 44, 4)
    assert book(result)['bid'] == [(100, 10), (90, 44), (80, 10)]
    assert counter(result, directory_reg(0, 'NO_CHANGE')) == 2


def test_delete_shifts_levels_up():
    result, deltas = play(*bids([100, 90, 80, 70]), (DELETE, BID, 90, 77, 1))
    last = deltas[-1]
    assert (last['op'], last['level'], last['price'], last['qty']) == (D_DELETE, 1, 90, 0)
    assert prices(book(result)['bid']) == [100, 80, 70]


def test_delete_best_ask():
    result, deltas = play(*[(NEW, ASK, price, 5) for price in (100, 110)], (DELETE, ASK, 100, 5))
    last = deltas[-1]
    assert (last['op'], last['side'], last['level'], last['price'], last['qty']) == (D_DELETE, ASK, 0, 100, 0)
    assert prices(book(result)['ask']) == [110]


def test_delete_not_found():
    result, deltas = play(*bids([100, 90]), (DELETE, BID, 95, 0, 1), (DELETE, ASK, 100, 0))
    assert len(deltas) == 2
    assert prices(book(result)['bid']) == [100, 90]
    assert counter(result, directory_reg(0, 'NO_CHANGE')) == 2


def test_clear_removes_both_sides():
    result, deltas = play((NEW, BID, 100, 1), (NEW, ASK, 110, 1), (CLEAR, ASK, 5, 5, 2), (CLEAR, BID, 0, 0))
    assert len(deltas) == 3
    last = deltas[2]
    assert (last['op'], last['side'], last['level'], last['price'], last['qty']) == (D_CLEAR, 0, 0, 0, 0)
    assert book(result)['bid'] == [] and book(result)['ask'] == []
    assert counter(result, directory_reg(0, 'NO_CHANGE')) == 1


def test_level_mismatch_counts_and_follows_price():
    result, deltas = play((NEW, BID, 100, 1, 3), (NEW, BID, 90, 1, 1), (NEW, BID, 95, 1, 2))
    assert [d['level'] for d in deltas] == [0, 1, 1]
    assert counter(result, directory_reg(0, 'LEVEL_MISMATCH')) == 2


def test_ignored_bits_of_side_and_level():
    messages = [msg(1, type=NEW, side=0x02, level=0x04, price=100, qty=1)]
    result = simulate({(0, 'a'): singles(0, 'a', messages)})
    deltas = book_deltas(result)
    assert (deltas[0]['side'], deltas[0]['level']) == (BID, 0)
    assert counter(result, directory_reg(0, 'LEVEL_MISMATCH')) == 0


def test_unknown_type_consumes_its_number():
    result, deltas = play((NEW, BID, 100, 1), (9, BID, 90, 1), (NEW, BID, 90, 1))
    assert [d['seq'] for d in deltas] == [1, 3]
    assert counter(result, decoder_reg(0, 'UNKNOWN')) == 1
    assert counter(result, decoder_reg(0, 'OPERATIONS')) == 2
    assert counter(result, arbiter_reg(0, 'GAPS')) == 0
    assert counter(result, arbiter_reg(0, 'FORWARDED')) == 3


def flag_pairs(deltas):
    return [(d['crossed'], d['locked']) for d in deltas]


def test_insert_reaches_crossed_and_locked_on_either_side():
    result, deltas = play((NEW, ASK, 100, 1), (NEW, BID, 110, 1), (NEW, BID, 100, 1))
    assert flag_pairs(deltas) == [(0, 0), (1, 0), (1, 0)]
    result, deltas = play((NEW, BID, 100, 1), (NEW, ASK, 100, 1), (NEW, ASK, 90, 1), (NEW, ASK, 120, 1))
    assert flag_pairs(deltas) == [(0, 0), (0, 1), (1, 0), (1, 0)]


def test_change_keeps_the_state():
    result, deltas = play((NEW, BID, 100, 1), (NEW, ASK, 100, 1), (CHANGE, BID, 100, 7), (NEW, ASK, 100, 9))
    assert [d['op'] for d in deltas] == [INSERT, INSERT, D_CHANGE, D_CHANGE]
    assert flag_pairs(deltas) == [(0, 0), (0, 1), (0, 1), (0, 1)]


def test_delete_of_level_0_moves_level_1_up():
    # the book after the delete is locked, where the old level 0 was crossed
    result, deltas = play((NEW, ASK, 100, 1), (NEW, BID, 101, 1), (NEW, BID, 100, 1, 1), (DELETE, BID, 101, 0),
                          (DELETE, BID, 100, 0))
    assert flag_pairs(deltas) == [(0, 0), (1, 0), (1, 0), (0, 1), (0, 0)]
    result, deltas = play((NEW, BID, 100, 1), (NEW, ASK, 105, 1), (NEW, ASK, 99, 1), (DELETE, ASK, 99, 0))
    assert flag_pairs(deltas) == [(0, 0), (0, 0), (1, 0), (0, 0)]


def test_clear_leaves_both_flags_clear():
    result, deltas = play((NEW, BID, 100, 1), (NEW, ASK, 100, 1), (CLEAR, BID, 0, 0))
    assert [d['op'] for d in deltas] == [INSERT, INSERT, D_CLEAR]
    assert flag_pairs(deltas) == [(0, 0), (0, 1), (0, 0)]


def test_prices_compare_unsigned():
    result, deltas = play((NEW, ASK, 0x7FFFFFFF, 1), (NEW, BID, 0x80000001, 1), (DELETE, BID, 0x80000001, 0),
                          (NEW, BID, 0x7FFFFFFF, 1))
    assert flag_pairs(deltas) == [(0, 0), (1, 0), (0, 0), (0, 1)]


def test_first_delta_of_a_series_saturates_and_later_ones_are_bounded():
    result, deltas = play((NEW, BID, 100, 1), (NEW, BID, 90, 1), (NEW, ASK, 120, 1))
    assert [d['age'] for d in deltas] == [65535, None, None]
    other = [msg(1, series=7, price=100), msg(2, series=8, price=50), msg(3, series=7, price=90)]
    result = simulate({(0, 'a'): singles(0, 'a', other)})
    assert [d['age'] for d in book_deltas(result)] == [65535, 65535, None]


def test_series_are_independent():
    messages = [msg(1, series=7, price=100), msg(2, series=8, price=50), msg(3, series=7, price=90)]
    result = simulate({(0, 'a'): singles(0, 'a', messages)})
    assert prices(result.books[0][7]['bid']) == [100, 90]
    assert prices(result.books[0][8]['bid']) == [50]
    assert [d['series'] for d in book_deltas(result)] == [7, 8, 7]
