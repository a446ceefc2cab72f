import json

import pytest

from model_support import START_NS, msg, singles, stimulus

from kobmodel import check as ck
from kobmodel import emulate as em
from kobmodel import engine as en
from kobmodel import formats as fm

BYTE_NS = 8.0
GAP_NS = 12 * BYTE_NS
# preamble, headers and one delta at an idle port
IDLE_WIRE_NS = (8 + 42 + 32) * BYTE_NS
MISS_LIMIT_NS = 1850.0


class Port:
    """Consumer frames of one port as the checker sees them, built from the transmit frame layout."""

    def __init__(self):
        self.sent = []
        self.spans = []

    def frame(self, start, deltas):
        for slot, (series, seq, op) in enumerate(deltas):
            first = start + (8 + 42 + 32 * slot) * BYTE_NS
            self.sent.append({'delta': {'series': series, 'seq': seq, 'op': op}, 'slot': slot, 'start': start,
                              'first': first, 'last': first + 32 * BYTE_NS})
        self.spans.append((start, start + (8 + 42 + 32 * len(deltas) + 4) * BYTE_NS))
        return self

    def carried(self, series, seq, frame_end, first_ns=None):
        for item in self.sent:
            if (item['delta']['series'], item['delta']['seq']) == (series, seq):
                item['carried_end'] = frame_end
                item['first_ns'] = frame_end - 100.0 if first_ns is None else first_ns
        return self

    def as_checker(self):
        return {'sent': self.sent, 'spans': self.spans}


def probes(partition=0, accepts=(), forwards=()):
    table = {p: {'forward': [], 'accept': []} for p in (0, 1)}
    table[partition]['accept'] = [{'series': s, 'seq': q, 'op': 1, 'time': t} for s, q, t in accepts]
    table[partition]['forward'] = [{'seq': q, 'series': s, 'time': t} for s, q, t in forwards]
    return table


def run(port0, table, limit=MISS_LIMIT_NS, series=None, after=0, port1=None):
    checks = {'service_limit_ns': limit, 'service_after_ns': after}
    if series is not None:
        checks['service_series'] = series
    report = ck.Report('unit')
    ports = {0: port0.as_checker(), 1: (port1 or Port()).as_checker()}
    ck.check_service(checks, ports, table, report, BYTE_NS, [])
    return report


def one_miss(service_ns, tail_ns=70.0 + IDLE_WIRE_NS):
    """A delta accepted service_ns after the end of its feed frame, alone on an idle port."""
    frame_end = 100000.0
    accept = frame_end + service_ns
    start = accept + tail_ns - IDLE_WIRE_NS
    port = Port().frame(start, [(5, 40, fm.OP_INSERT)]).carried(5, 40, frame_end)
    table = probes(accepts=[(5, 40, accept)], forwards=[(5, 40, accept - 500.0)])
    return port, table


def test_idle_delta_sets_the_tail():
    port, table = one_miss(300.0)
    report = run(port, table)
    assert report.errors == []
    assert report.figures['idle tail'] == '726 ns over 1 deltas'
    assert report.figures['service latency'].startswith('1026 ns')
    assert report.figures['forward to accept'] == '500 ns worst'


def test_late_delta_fails():
    # 1,125 ns of service and a tail of 726 ns are 1,851 ns, 1 ns over the miss limit
    port, table = one_miss(1125.0)
    report = run(port, table)
    assert len(report.errors) == 1
    assert 'over the limit of 1850 ns' in report.errors[0]

    port, table = one_miss(1124.0)
    assert run(port, table).errors == []


def test_slow_transmit_tail_makes_a_delta_late():
    # the same service, but an idle port that takes 200 ns longer to reach the pins
    port, table = one_miss(1000.0)
    assert run(port, table).errors == []
    port, table = one_miss(1000.0, tail_ns=70.0 + IDLE_WIRE_NS + 200.0)
    assert 'over the limit' in run(port, table).errors[0]


def test_no_idle_delta_fails():
    # every delta was accepted while a frame was in flight, so no tail can be measured
    port = Port()
    port.frame(9000.0, [(7, 7, fm.OP_INSERT), (8, 8, fm.OP_INSERT)])
    port.frame(10040.0, [(1, 1, fm.OP_INSERT), (2, 2, fm.OP_INSERT)])
    port.frame(11080.0, [(3, 3, fm.OP_INSERT), (4, 4, fm.OP_INSERT)])
    port.carried(3, 3, 10100.0).carried(4, 4, 10150.0)
    table = probes(accepts=[(1, 1, 9900.0), (2, 2, 9950.0), (3, 3, 10200.0), (4, 4, 10250.0)],
                   forwards=[(s, s, 9000.0) for s in (1, 2, 3, 4)])
    report = run(port, table, series=[[0, 3], [0, 4]])
    assert len(report.errors) == 1
    assert 'no delta of the run found its port idle' in report.errors[0]


def test_idle_needs_the_interframe_gap():
    # the previous frame ends at 10,688 ns, so the port is idle from 10,784 ns
    for accept, idle in ((10783.0, False), (10784.0, True)):
        port = Port().frame(10000.0, [(1, 1, fm.OP_INSERT)]).frame(11500.0, [(2, 2, fm.OP_INSERT)])
        samples = ck.idle_tail(port.as_checker(), {(2, 2): [accept]}, BYTE_NS, [])
        assert samples == ([11500.0 + IDLE_WIRE_NS - accept] if idle else [])


def test_only_the_first_slot_of_the_next_frame_is_idle():
    # delta 2 was accepted behind delta 1 before the frame started, and delta 3 came after that frame began
    port = Port().frame(20000.0, [(1, 1, fm.OP_INSERT), (2, 2, fm.OP_INSERT)])
    port.frame(21200.0, [(3, 3, fm.OP_INSERT)])
    accepted = {(1, 1): [19930.0], (2, 2): [19960.0], (3, 3): [20100.0]}
    assert ck.idle_tail(port.as_checker(), accepted, BYTE_NS, []) == [20000.0 + IDLE_WIRE_NS - 19930.0]

    # delta 5 missed the frame that delta 4 started and leaves first in the one after it
    port = Port().frame(30000.0, [(4, 4, fm.OP_INSERT)]).frame(30784.0, [(5, 5, fm.OP_INSERT)])
    accepted = {(4, 4): [29900.0], (5, 5): [29980.0]}
    assert ck.idle_tail(port.as_checker(), accepted, BYTE_NS, []) == [30000.0 + IDLE_WIRE_NS - 29900.0]


def test_status_delta_ahead_leaves_no_idle_sample():
    port = Port().frame(30000.0, [(fm.STATUS_SERIES, 0, fm.OP_STATUS), (1, 1, fm.OP_INSERT)])
    assert ck.idle_tail(port.as_checker(), {(1, 1): [29930.0]}, BYTE_NS, []) == []


def test_largest_idle_sample_is_the_tail():
    port = Port().frame(10000.0, [(1, 1, fm.OP_INSERT)]).frame(20000.0, [(2, 2, fm.OP_INSERT)])
    port.carried(2, 2, 19000.0)
    table = probes(accepts=[(1, 1, 9896.0), (2, 2, 19966.0)], forwards=[(1, 1, 9500.0), (2, 2, 19500.0)])
    report = run(port, table, series=[[0, 2]])
    assert report.errors == []
    assert report.figures['idle tail'] == '760 ns over 2 deltas'
    assert report.figures['service latency'].startswith('%.0f ns' % (966.0 + 760.0))


def test_tail_is_taken_over_both_ports():
    port0, table = one_miss(1000.0)
    port1 = Port().frame(50000.0, [(9, 9, fm.OP_INSERT)])
    table[1]['accept'] = [{'series': 9, 'seq': 9, 'op': 1, 'time': 50000.0 - 200.0}]
    report = run(port0, table, port1=port1)
    assert report.figures['idle tail'] == '856 ns over 2 deltas'
    assert 'over the limit' in report.errors[0]


def test_listed_delta_without_acceptance_fails():
    port, table = one_miss(300.0)
    port.frame(200000.0, [(6, 41, fm.OP_INSERT)]).carried(6, 41, 199000.0)
    report = run(port, table)
    assert len(report.errors) == 1
    assert 'no acceptance' in report.errors[0]


def test_forward_record_must_be_single_and_first():
    port, table = one_miss(300.0)
    table[0]['forward'].append({'seq': 40, 'series': 5, 'time': 99000.0})
    assert 'forwarded 2 times' in run(port, table).errors[0]

    port, table = one_miss(300.0)
    table[0]['forward'][0]['time'] = 100400.0
    assert 'forwarded 1 times' in run(port, table).errors[0]

    port, table = one_miss(300.0)
    table[0]['forward'] = []
    assert 'forwarded 0 times' in run(port, table).errors[0]


def test_unlisted_and_early_deltas_are_not_judged():
    port, table = one_miss(1500.0)
    assert run(port, table, series=[[0, 6]]).errors == ['service latency cannot be measured: no delta of the '
                                                        'listed series was sent']
    assert run(port, table, series=[[1, 5]]).errors[0].endswith('listed series was sent')
    assert run(port, table, after=200000).errors[0].endswith('listed series was sent')
    assert 'over the limit' in run(port, table, series=[[0, 5]]).errors[0]


def test_probe_records_are_read(tmp_path):
    path = tmp_path / 'observed.txt'
    path.write_text('forward 0 0000002a 1234 1500.250\n'
                    'accept 1 0010 ffffffff 3 2000.125\n')
    frames, host, table = ck.read_observed(str(path))
    assert table[0]['forward'] == [{'seq': 42, 'series': 0x1234, 'time': 1500.25}]
    assert table[1]['accept'] == [{'series': 16, 'seq': 0xFFFFFFFF, 'op': 3, 'time': 2000.125}]
    for bad in ('accept 0 0010 0000002a 1500.0', 'forward 2 0000002a 0010 1500.0'):
        path.write_text(bad + '\n')
        with pytest.raises(ck.ParseError):
            ck.read_observed(str(path))


def emulated_case(tmp_path, limit):
    """Single misses on an idle port through the model, the ideal design of kobmodel.emulate and probe
    records that accept each delta 70 ns before its frame starts."""
    messages = [msg(n, series=0x100 + n, price=1000 + n) for n in range(1, 6)]
    lines = {(0, 'a'): singles(0, 'a', messages, spacing_ns=6000),
             (0, 'b'): singles(0, 'b', messages, start_ns=2200, spacing_ns=6000)}
    stim = stimulus(lines)
    stim.checks = {'service_limit_ns': limit, 'service_after_ns': START_NS,
                   'service_series': [[0, 0x100 + n] for n in range(1, 6)]}
    folder = tmp_path / 'case'
    en.save_case(stim, str(folder))
    stim = en.load_case(str(folder))
    result = en.simulate(stim)
    lines = em.emulate(stim, result)
    extra = []
    for text in lines:
        parts = text.split()
        if parts[0] != 'frame':
            continue
        start = float(parts[2])
        for delta in fm.parse_frame(bytes.fromhex(parts[3]))['deltas']:
            if delta['op'] != fm.OP_STATUS:
                extra.append('forward %s %08x %04x %.3f' % (parts[1], delta['seq'], delta['series'], start - 600.0))
                extra.append('accept %s %04x %08x %d %.3f' % (parts[1], delta['series'], delta['seq'], delta['op'],
                                                              start - 70.0))
    observed = tmp_path / 'observed.txt'
    observed.write_text('\n'.join(lines + extra) + '\n')
    return str(folder), str(observed), json.loads((folder / 'case.json').read_text())['checks']


def test_whole_check_on_an_ideal_run(tmp_path):
    folder, observed, checks = emulated_case(tmp_path, MISS_LIMIT_NS)
    assert checks['service_limit_ns'] == MISS_LIMIT_NS
    report = ck.check(folder, observed)
    assert report.errors == []
    assert report.figures['idle tail'].startswith('726 ns')
    assert 'of 5 deltas' in report.figures['service latency']


def test_whole_check_fails_at_a_tight_limit(tmp_path):
    folder, observed, _ = emulated_case(tmp_path, 500.0)
    report = ck.check(folder, observed)
    assert len(report.errors) == 5
    assert all('over the limit of 500 ns' in text for text in report.errors)


def test_whole_check_fails_without_probe_records(tmp_path):
    folder, observed, _ = emulated_case(tmp_path, MISS_LIMIT_NS)
    kept = [t for t in open(observed) if not t.startswith(('forward', 'accept'))]
    with open(observed, 'w') as handle:
        handle.writelines(kept)
    report = ck.check(folder, observed)
    assert report.errors == ['service latency cannot be measured: no delta of the run found its port idle']


def test_reset_windows_give_no_sample():
    port = Port().frame(30000.0, [(1, 1, fm.OP_INSERT)])
    accepted = {(1, 1): [29930.0]}
    assert ck.idle_tail(port.as_checker(), accepted, BYTE_NS, []) == [726.0]
    assert ck.idle_tail(port.as_checker(), accepted, BYTE_NS, [(29000.0, 29950.0)]) == []
    assert ck.idle_tail(port.as_checker(), accepted, BYTE_NS, [(30600.0, 32000.0)]) == []
