import pytest

from model_support import (engine, arbiter_reg, book_deltas, build_frame, counter, fix_ip_checksum, frame_body, msg,
                     receive_reg, simulate, with_fcs)

FRAME_COUNTERS = ('FRAMES_OK', 'FRAMES_FCS_ERROR', 'FRAMES_FILTERED', 'FRAMES_TRUNCATED')


def three():
    return [msg(1, price=100), msg(2, price=90), msg(3, price=80)]


def run_one(data, rxer=None, partition=0, line='a', host=()):
    event = engine.FrameEvent(2000, bytes(data), rxer)
    return simulate({(partition, line): [event]}, host=host)


def frame_counts(result, partition=0, line='a'):
    return {name: counter(result, receive_reg(partition, line, name)) for name in FRAME_COUNTERS}


def expect_only(result, name, partition=0, line='a'):
    counts = frame_counts(result, partition, line)
    assert counts == {key: int(key == name) for key in FRAME_COUNTERS}


def messages(result, partition=0, line='a'):
    return counter(result, receive_reg(partition, line, 'MESSAGES'))


def seqs(result, partition=0):
    return [d['seq'] for d in book_deltas(result, partition)]


def test_good_frame():
    result = run_one(build_frame(0, 'a', three()))
    assert seqs(result) == [1, 2, 3]
    expect_only(result, 'FRAMES_OK')
    assert messages(result) == 3


@pytest.mark.parametrize('partition, line', [(0, 'b'), (1, 'a'), (1, 'b')])
def test_good_frame_other_lines(partition, line):
    result = run_one(build_frame(partition, line, three()), partition=partition, line=line)
    assert seqs(result, partition) == [1, 2, 3]
    expect_only(result, 'FRAMES_OK', partition, line)


def test_frame_for_another_line_is_filtered():
    result = run_one(build_frame(0, 'a', three()), partition=1, line='b')
    assert seqs(result, 1) == []
    expect_only(result, 'FRAMES_FILTERED', 1, 'b')


def set_bytes(offset, value, fix=True):
    def change(body):
        body[offset:offset + len(value)] = value
        return fix_ip_checksum(body) if fix else body
    return change


def flip(offset, mask, fix=True):
    def change(body):
        body[offset] ^= mask
        return fix_ip_checksum(body) if fix else body
    return change


MUTATIONS = {
    'destination mac': flip(5, 0x01, fix=False),
    'ethertype ipv6': set_bytes(12, b'\x86\xdd', fix=False),
    'vlan tag ethertype': set_bytes(12, b'\x81\x00', fix=False),
    'ip version 6': set_bytes(14, b'\x65'),
    'ihl 6': set_bytes(14, b'\x46'),
    'more fragments': set_bytes(20, b'\x20\x00'),
    'fragment offset': set_bytes(20, b'\x40\x01'),
    'protocol tcp': set_bytes(23, b'\x06'),
    'ip header checksum': flip(25, 0x01, fix=False),
    'destination ip': flip(33, 0x80),
    'ip total length': set_bytes(16, (28 + 32 * 3 + 1).to_bytes(2, 'big')),
    'udp length': set_bytes(38, (8 + 32 * 2).to_bytes(2, 'big'), fix=False),
    'destination port': flip(37, 0x01, fix=False),
}


@pytest.mark.parametrize('name', sorted(MUTATIONS))
def test_filter_rejects(name):
    body = MUTATIONS[name](frame_body(0, 'a', three()))
    result = run_one(with_fcs(bytes(body)))
    assert seqs(result) == []
    expect_only(result, 'FRAMES_FILTERED')
    assert messages(result) == 0


def test_filter_rejects_no_messages():
    body = frame_body(0, 'a', [])
    result = run_one(with_fcs(bytes(body)))
    expect_only(result, 'FRAMES_FILTERED')


def test_filter_rejects_47_messages():
    body = frame_body(0, 'a', [msg(n + 1, price=1000 - n) for n in range(47)])
    result = run_one(with_fcs(bytes(body)))
    expect_only(result, 'FRAMES_FILTERED')
    assert messages(result) == 0


def test_filter_accepts_46_messages():
    body = frame_body(0, 'a', [msg(n + 1, series=n, price=1000 - n) for n in range(46)])
    result = run_one(with_fcs(bytes(body)))
    expect_only(result, 'FRAMES_OK')
    assert messages(result) == 46


def test_runt_is_filtered():
    body = frame_body(0, 'a', three())[:30]
    result = run_one(with_fcs(bytes(body)))
    expect_only(result, 'FRAMES_FILTERED')


def test_udp_checksum_and_sources_not_checked():
    body = frame_body(0, 'a', three())
    body[6:12] = bytes([0x0A, 0x0B, 0x0C, 0x0D, 0x0E, 0x0F])
    body[26:30] = bytes([192, 168, 7, 7])
    body[34:36] = (12345).to_bytes(2, 'big')
    body[40:42] = b'\xbe\xef'
    result = run_one(with_fcs(bytes(fix_ip_checksum(body))))
    assert seqs(result) == [1, 2, 3]
    expect_only(result, 'FRAMES_OK')


def test_bad_fcs_keeps_messages():
    data = bytearray(build_frame(0, 'a', three()))
    data[-1] ^= 0xFF
    result = run_one(data)
    assert seqs(result) == [1, 2, 3]
    expect_only(result, 'FRAMES_FCS_ERROR')
    assert messages(result) == 3


def test_truncated_inside_message():
    body = frame_body(0, 'a', three())
    result = run_one(bytes(body[:42 + 32 + 10]))
    assert seqs(result) == [1]
    expect_only(result, 'FRAMES_TRUNCATED')
    assert messages(result) == 1


def test_truncated_at_message_boundary():
    body = frame_body(0, 'a', three())
    result = run_one(bytes(body[:42 + 64]))
    assert seqs(result) == [1, 2]
    expect_only(result, 'FRAMES_TRUNCATED')
    assert messages(result) == 2


def test_end_inside_fcs_is_fcs_error():
    data = build_frame(0, 'a', three())
    result = run_one(data[:-2])
    expect_only(result, 'FRAMES_FCS_ERROR')
    assert messages(result) == 3


def test_receive_error_inside_message():
    data = build_frame(0, 'a', three())
    result = run_one(data, rxer=42 + 32 + 5)
    assert seqs(result) == [1]
    expect_only(result, 'FRAMES_FCS_ERROR')
    assert messages(result) == 1


def test_receive_error_in_header():
    data = build_frame(0, 'a', three())
    result = run_one(data, rxer=20)
    assert seqs(result) == []
    expect_only(result, 'FRAMES_FCS_ERROR')
    assert messages(result) == 0


def test_receive_error_in_header_of_filtered_frame():
    body = frame_body(0, 'a', three())
    body[5] ^= 0x01
    result = run_one(with_fcs(bytes(body)), rxer=20)
    expect_only(result, 'FRAMES_FILTERED')


def test_receive_error_in_fcs():
    data = build_frame(0, 'a', three())
    result = run_one(data, rxer=len(data) - 2)
    expect_only(result, 'FRAMES_FCS_ERROR')
    assert messages(result) == 3


def test_truncation_wins_over_receive_error():
    body = frame_body(0, 'a', three())
    result = run_one(bytes(body[:42 + 64 + 8]), rxer=42 + 32 + 3)
    expect_only(result, 'FRAMES_TRUNCATED')
    assert messages(result) == 1


def test_message_crc_error():
    group = three()
    group[1] = msg(2, price=90, crc=0x12345678)
    result = run_one(build_frame(0, 'a', group))
    assert 2 not in seqs(result)
    assert {1, 3} <= set(seqs(result))
    expect_only(result, 'FRAMES_OK')
    assert messages(result) == 2
    assert counter(result, receive_reg(0, 'a', 'MESSAGE_CRC_ERROR')) == 1


def test_trailing_bytes_before_fcs():
    body = frame_body(0, 'a', [msg(1)]) + bytes(6)
    result = run_one(with_fcs(bytes(body)))
    expect_only(result, 'FRAMES_OK')
    assert messages(result) == 1


def test_disabled_line_ignores_frames():
    host = [engine.HostCommand(200, 'write', receive_reg(0, 'a', 'CONTROL'), 0)]
    event = engine.FrameEvent(20000, build_frame(0, 'a', three()))
    result = simulate({(0, 'a'): [event]}, host=host)
    assert seqs(result) == []
    assert frame_counts(result) == {key: 0 for key in FRAME_COUNTERS}
    assert messages(result) == 0
    assert counter(result, arbiter_reg(0, 'FORWARDED')) == 0
