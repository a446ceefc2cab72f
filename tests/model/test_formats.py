import zlib

import pytest

from model_support import formats, ipv4_checksum


def deltas_of(frame):
    if 'deltas' in frame:
        return frame['deltas']
    lists = [value for value in frame.values() if isinstance(value, list)]
    assert len(lists) == 1, 'parsed frame has no single list of deltas'
    return lists[0]


def test_crc32_check_value():
    assert formats.crc32(b'123456789') == 0xCBF43926
    assert formats.crc32(b'') == 0


def test_message_layout():
    data = formats.message(0x01020304, 0xA1B2, 2, side=1, level=3, price=0x0A0B0C0D,
                           qty=0x10203040, stamp=0x1122334455667788)
    body = bytes.fromhex('01020304' 'a1b2' '02' '01' '03' '000000' '0a0b0c0d' '10203040'
                         '1122334455667788')
    assert data == body + zlib.crc32(body).to_bytes(4, 'big')


def test_message_known_crc():
    data = formats.message(1, 7, 1, price=100, qty=10)
    body = (1).to_bytes(4, 'big') + (7).to_bytes(2, 'big') + bytes([1, 0, 0, 0, 0, 0]) \
        + (100).to_bytes(4, 'big') + (10).to_bytes(4, 'big') + bytes(8)
    assert data[:28] == body
    assert data[28:] == (0x1F0E21DF).to_bytes(4, 'big')


def test_message_forced_crc():
    data = formats.message(5, 9, 1, crc=0xDEADBEEF)
    assert len(data) == 32
    assert data[28:] == bytes.fromhex('deadbeef')


def test_heartbeat_carries_next_number():
    data = formats.heartbeat(0xFFFFFFFE)
    assert len(data) == 32
    assert data[0:4] == bytes.fromhex('fffffffe')
    assert data[6] == 7
    assert data[28:] == zlib.crc32(data[:28]).to_bytes(4, 'big')


@pytest.mark.parametrize('partition', [0, 1])
@pytest.mark.parametrize('line', ['a', 'b'])
def test_feed_frame_defaults(partition, line):
    index = 'ab'.index(line)
    messages = [formats.message(10 + n, 5, 1, price=100 + n, qty=1) for n in range(3)]
    frame = formats.feed_frame(partition, line, messages)
    assert len(frame) == 14 + 20 + 8 + 96 + 4
    assert frame[0:6] == bytes([0x02, 0x4B, 0x4F, 0x42, partition, index])
    assert frame[12:14] == b'\x08\x00'
    ip = frame[14:34]
    assert ip[0] == 0x45
    assert int.from_bytes(ip[2:4], 'big') == 28 + 96
    assert ip[6:8] == b'\x40\x00'
    assert ip[9] == 17
    assert ipv4_checksum(ip) == 0
    assert ip[16:20] == bytes([10, 0, partition, index + 1])
    udp = frame[34:42]
    assert int.from_bytes(udp[2:4], 'big') == 30000 + 2 * partition + index
    assert int.from_bytes(udp[4:6], 'big') == 8 + 96
    assert frame[42:138] == b''.join(messages)
    assert frame[-4:] == zlib.crc32(frame[:-4]).to_bytes(4, 'little')


def test_feed_frame_overrides():
    messages = [formats.message(1, 5, 1)]
    frame = formats.feed_frame(0, 'a', messages, ethertype=0x86DD, ip_flags=0x2000, ip_checksum=0x1234)
    assert frame[12:14] == b'\x86\xdd'
    assert frame[20:22] == b'\x20\x00'
    assert frame[24:26] == b'\x12\x34'
    assert frame[-4:] == zlib.crc32(frame[:-4]).to_bytes(4, 'little')
    bad = formats.feed_frame(0, 'a', messages, fcs=0x01020304)
    assert bad[-4:] != zlib.crc32(bad[:-4]).to_bytes(4, 'little')


def raw_delta(series, seq, op, flags, price, qty, arrival, departure, dseq, age, epoch):
    return (series.to_bytes(2, 'big') + seq.to_bytes(4, 'big') + bytes([op, flags])
            + price.to_bytes(4, 'big') + qty.to_bytes(4, 'big') + arrival.to_bytes(4, 'big')
            + departure.to_bytes(4, 'big') + dseq.to_bytes(4, 'big') + age.to_bytes(2, 'big')
            + epoch.to_bytes(2, 'big'))


def test_parse_delta_fields():
    data = raw_delta(0x1234, 0xA0B0C0D0, 2, 0x00, 0x01020304, 0x05060708, 0x11111111,
                     0x22222222, 0x33333333, 0x4455, 0x6677)
    delta = formats.parse_delta(data)
    assert delta['series'] == 0x1234
    assert delta['seq'] == 0xA0B0C0D0
    assert delta['op'] == 2
    assert delta['price'] == 0x01020304
    assert delta['qty'] == 0x05060708
    assert delta['arrival'] == 0x11111111
    assert delta['departure'] == 0x22222222
    assert delta['dseq'] == 0x33333333
    assert delta['age'] == 0x4455
    assert delta['epoch'] == 0x6677


@pytest.mark.parametrize('flags, expected', [
    (0x01, dict(side=1, level=0, stale=0, crossed=0, locked=0)),
    (0x04, dict(side=0, level=2, stale=0, crossed=0, locked=0)),
    (0x06, dict(side=0, level=3, stale=0, crossed=0, locked=0)),
    (0x08, dict(side=0, level=0, stale=1, crossed=0, locked=0)),
    (0x10, dict(side=0, level=0, stale=0, crossed=1, locked=0)),
    (0x20, dict(side=0, level=0, stale=0, crossed=0, locked=1)),
])
def test_parse_delta_flags(flags, expected):
    delta = formats.parse_delta(raw_delta(1, 2, 1, flags, 3, 4, 5, 6, 7, 0, 0))
    assert {key: int(delta[key]) for key in expected} == expected


def consumer_frame(deltas, corrupt=False):
    count = len(deltas)
    ethernet = bytes([0x02, 0x4B, 0x4F, 0x42, 0x20, 0x00, 0x02, 0x4B, 0x4F, 0x42, 0x10, 0x00]) + b'\x08\x00'
    ip = bytearray(20)
    ip[0] = 0x45
    ip[2:4] = (28 + 32 * count).to_bytes(2, 'big')
    ip[6:8] = b'\x40\x00'
    ip[8] = 64
    ip[9] = 17
    ip[12:16] = bytes([10, 1, 0, 1])
    ip[16:20] = bytes([10, 1, 0, 2])
    ip[10:12] = ipv4_checksum(ip).to_bytes(2, 'big')
    udp = (31000).to_bytes(2, 'big') * 2 + (8 + 32 * count).to_bytes(2, 'big') + b'\x00\x00'
    body = bytearray(ethernet + bytes(ip) + udp + b''.join(deltas))
    fcs = zlib.crc32(bytes(body)).to_bytes(4, 'little')
    if corrupt:
        body[50] ^= 0x40
    return bytes(body) + fcs


def test_parse_frame():
    deltas = [raw_delta(0x0107, 41, 1, 0x08, 100, 10, 1000, 1100, 5, 0, 0),
              raw_delta(0xFFFF, 0, 7, 0x0A, 0, 0, 0, 1200, 6, 0, 3)]
    frame = formats.parse_frame(consumer_frame(deltas))
    assert frame['fcs_ok']
    parsed = deltas_of(frame)
    assert [d['series'] for d in parsed] == [0x0107, 0xFFFF]
    assert [d['dseq'] for d in parsed] == [5, 6]
    assert parsed[1]['op'] == 7 and parsed[1]['epoch'] == 3


def test_parse_frame_bad_fcs():
    deltas = [raw_delta(0x0107, 41, 1, 0x08, 100, 10, 1000, 1100, 5, 0, 0)]
    assert not formats.parse_frame(consumer_frame(deltas, corrupt=True))['fcs_ok']
