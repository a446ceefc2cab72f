from model_support import engine

from kobmodel import book as bk
from kobmodel import check
from kobmodel import formats as fm
from kobmodel import registers as rg

SERIES = 0x0107


def record_after(prices, fresh_epoch=0):
    record = bk.Record(SERIES)
    record.written = True
    record.snap_epoch = fresh_epoch
    record.fresh = True
    record.bid = [(price, 10) for price in prices]
    return record


def race_result(gaps=(), epoch_before=0):
    """Three updates of the series released at 1,000, 1,256 and 1,512 ns, read by command 0."""
    result = engine.Result()
    records = [record_after([]), record_after([100]), record_after([100, 90]), record_after([100, 90, 80])]
    candidates = []
    for index, record in enumerate(records):
        candidates.append({'seq': None if index == 0 else 40 + index,
                           'first_ns': None if index == 0 else 744.0 + 256 * index,
                           'spare': record.spare(), 'words': record.words()})
    result.facts[0]['book_races'] = [{'index': 0, 'series': SERIES, 'candidates': candidates,
                                      'epoch_before': epoch_before, 'gaps': list(gaps)}]
    return result, records


def host(result, write_ns, next_ns, record, stale=0):
    """Matched host entries for the write, the read after it and the read-back of one copy."""
    book = lambda name: rg.address(0, 'book', name)
    spare = record.spare()
    reads = [(book('BOOK_STATUS'), 2 | stale << 2), (book('BOOK_SPARE_LO'), spare & 0xFFFFFFFF),
             (book('BOOK_SPARE_HI'), spare >> 32)]
    reads += [(book('BOOK_WORD[%d]' % w), v or 0) for w, v in enumerate(record.words())]
    entries = [({'kind': 'write', 'addr': book('BOOK_SERIES'), 'time_ns': int(write_ns)},
                {'kind': 'write', 'status': 0, 'time': write_ns}),
               ({'kind': 'read', 'addr': rg.SCRATCH, 'time_ns': int(write_ns)},
                {'kind': 'read', 'status': 0, 'data': 0, 'time': next_ns})]
    for addr, data in reads:
        entries.append(({'kind': 'read', 'addr': addr, 'time_ns': int(next_ns) + 12000},
                        {'kind': 'read', 'status': 0, 'data': data, 'time': next_ns + 12000}))
    result.host = [entry for entry, _ in entries]
    return entries


def sent(*items):
    out = []
    for series, seq, op, epoch, last in items:
        out.append({'delta': {'series': series, 'seq': seq, 'op': op, 'epoch': epoch, 'level': 0},
                    'last': last})
    return {0: {'sent': out}, 1: {'sent': []}}


def judge(result, matched, ports):
    report = check.Report('race')
    check.check_book_races(result, matched, ports, report)
    return report.errors


def test_read_takes_an_update_between_the_bounds():
    result, records = race_result()
    ports = sent((SERIES, 41, fm.OP_INSERT, 0, 1900.0))
    matched = host(result, 2000.0, 2300.0, records[2])
    assert judge(result, matched, ports) == []


def test_read_missing_an_update_whose_delta_had_left_fails():
    result, records = race_result()
    ports = sent((SERIES, 41, fm.OP_INSERT, 0, 1900.0), (SERIES, 42, fm.OP_INSERT, 0, 1950.0))
    matched = host(result, 2000.0, 2300.0, records[1])
    assert any('none of updates 2 to 3' in e for e in judge(result, matched, ports))


def test_read_with_an_update_that_came_after_the_status_byte_fails():
    result, records = race_result()
    matched = host(result, 800.0, 950.0, records[2])
    assert any('none of updates 0 to 1' in e for e in judge(result, matched, ports=sent()))


def test_torn_record_fails():
    result, records = race_result()
    torn = records[3].copy()
    torn.bid = [(100, 10), (90, 10), (81, 10)]
    torn.written = True
    matched = host(result, 2000.0, 2300.0, torn)
    assert any('none of updates' in e for e in judge(result, matched, sent()))


def test_stale_bit_follows_a_gap_whose_status_delta_had_left():
    result, records = race_result(gaps=[{'epoch': 1, 'time': 5000.0}])
    ports = sent((fm.STATUS_SERIES, 0, fm.OP_STATUS, 1, 6200.0))
    assert judge(result, host(result, 7000.0, 7300.0, records[3], stale=1), ports) == []
    result, records = race_result(gaps=[{'epoch': 1, 'time': 5000.0}])
    assert any('stale 0' in e for e in judge(result, host(result, 7000.0, 7300.0, records[3], stale=0), ports))


def test_stale_bit_before_a_gap_that_came_later():
    result, records = race_result(gaps=[{'epoch': 1, 'time': 5000.0}])
    assert judge(result, host(result, 3000.0, 3300.0, records[3], stale=0), sent()) == []
    result, records = race_result(gaps=[{'epoch': 1, 'time': 5000.0}])
    assert any('stale 1' in e for e in judge(result, host(result, 3000.0, 3300.0, records[3], stale=1), sent()))
    result, records = race_result(gaps=[{'epoch': 1, 'time': 5000.0}])
    assert judge(result, host(result, 4500.0, 4800.0, records[3], stale=1), sent()) == []


def test_copy_not_read_back_fails():
    result, records = race_result()
    matched = host(result, 2000.0, 2300.0, records[2])
    matched[2][1]['data'] = 1
    assert any('no completed copy' in e for e in judge(result, matched, sent()))


def test_header_written_between_commands_may_carry_either_value():
    addr = rg.address(0, 'tx', 'SRC_IP')
    stimulus = engine.Stimulus(lines={}, host=[engine.HostCommand(20000, 'write', addr, 0x0A01004D),
                                               engine.HostCommand(20000, 'read', rg.SCRATCH)],
                               clock_stops=[], duration_ns=40000, ppm={})
    timeline = engine.Timeline(stimulus, [])
    header = check.header_values(0, timeline, {0: 20000.0, 1: 20400.0})
    values = lambda time: {key: v for key, _, _, v in header(time) if key == 'src_ip'}['src_ip']
    old = rg.reset_values(0)[addr]
    assert values(19000.0) == {old}
    assert values(20200.0) == {old, 0x0A01004D}
    assert values(20500.0) == {0x0A01004D}
