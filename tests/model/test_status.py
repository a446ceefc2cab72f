from model_support import (CORE_RESET_BIT, CORE_RESET_REASON, GAP_REASON, RESET_CONTROL, SNAP_END, SNAP_START, STATUS,
                     arbiter_reg, book_deltas, counter, engine, msg, prices, simulate, singles, status_deltas)


def check_status_fields(delta, reason, epoch):
    assert delta['op'] == STATUS
    assert delta['series'] == 0xFFFF
    assert delta['seq'] == 0
    assert delta['reason'] == reason
    assert delta['level'] == reason
    assert delta['epoch'] == epoch
    assert delta['stale'] == 1
    assert (delta['price'], delta['qty'], delta['side']) == (0, 0, 0)


def test_power_up_sends_core_reset_status():
    result = simulate({}, duration_ns=50000)
    for partition in (0, 1):
        status = status_deltas(result, partition)
        assert len(status) == 1
        check_status_fields(status[0], CORE_RESET_REASON, 0)
        assert book_deltas(result, partition) == []


def gap_lines(lost, count=8):
    messages = [msg(n, price=1000 + n) for n in range(1, count + 1) if n not in lost]
    return {(0, 'a'): singles(0, 'a', messages, start_ns=2000, spacing_ns=12000),
            (0, 'b'): singles(0, 'b', messages, start_ns=2500, spacing_ns=12000)}


def test_one_status_delta_per_gap():
    result = simulate(gap_lines({3, 6}))
    status = status_deltas(result, reason=GAP_REASON)
    assert [d['epoch'] for d in status] == [1, 2]
    for delta, epoch in zip(status, (1, 2)):
        check_status_fields(delta, GAP_REASON, epoch)
    assert [d['epoch'] for d in book_deltas(result)] == [0, 0, 1, 1, 2, 2]
    assert status_deltas(result, 1, reason=GAP_REASON) == []


def test_gap_in_one_partition_only():
    lines = gap_lines({3})
    messages = [msg(n, price=1000 + n) for n in range(1, 6)]
    lines[(1, 'a')] = singles(1, 'a', messages, start_ns=2000)
    result = simulate(lines)
    assert len(status_deltas(result, 0, reason=GAP_REASON)) == 1
    assert status_deltas(result, 1, reason=GAP_REASON) == []
    assert all(d['epoch'] == 0 for d in book_deltas(result, 1))


def test_core_reset_status_and_stale_books():
    before = [msg(1, series=9, type=SNAP_START), msg(2, series=9, type=SNAP_END), msg(3, series=9, price=101)]
    after = [msg(4, series=9, price=54), msg(5, series=9, price=53)]
    lines = gap_lines({3}, count=4)
    lines[(1, 'a')] = (singles(1, 'a', before, start_ns=2000)
                       + singles(1, 'a', after, start_ns=80000))
    host = [engine.HostCommand(55000, 'write', RESET_CONTROL, CORE_RESET_BIT),
            engine.HostCommand(60000, 'write', RESET_CONTROL, 0)]
    result = simulate(lines, host=host, tail_ns=80000)

    for partition in (0, 1):
        resets = status_deltas(result, partition, reason=CORE_RESET_REASON)
        assert len(resets) == 2
        for delta in resets:
            check_status_fields(delta, CORE_RESET_REASON, 0)

    deltas = book_deltas(result, 1)
    assert [d['seq'] for d in deltas] == [1, 2, 3, 4, 5]
    assert [d['stale'] for d in deltas] == [1, 0, 0, 1, 1]
    assert all(d['epoch'] == 0 for d in deltas)
    assert prices(result.books[1][9]['bid']) == [54, 53]
    assert not result.books[1][9]['fresh']
    assert counter(result, arbiter_reg(1, 'FORWARDED')) == 2
    assert counter(result, arbiter_reg(0, 'GAPS')) == 0
