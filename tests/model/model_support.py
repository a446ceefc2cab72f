import os
import sys
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

from kobmodel import engine, formats  # noqa: E402

# message types
NEW, CHANGE, DELETE, CLEAR, SNAP_START, SNAP_END, HEARTBEAT = range(1, 8)

# delta operations
INSERT, D_CHANGE, D_DELETE, D_CLEAR, D_SNAP_START, D_SNAP_DONE, STATUS = range(1, 8)

BID, ASK = 0, 1
GAP_REASON, CORE_RESET_REASON = 0, 1

# register map
PARTITION_BASE = {0: 0x1000, 1: 0x2000}
LINE_BLOCK = {'a': 0x000, 'b': 0x040}
RECEIVE = dict(CONTROL=0x00, FRAMES_OK=0x08, FRAMES_FCS_ERROR=0x09, FRAMES_FILTERED=0x0A,
               FRAMES_TRUNCATED=0x0B, MESSAGES=0x0C, MESSAGE_CRC_ERROR=0x0D, FIFO_OVERFLOW=0x0E)
ARBITER = dict(HOLD_CYCLES=0x00, FORWARDED=0x08, DUPLICATES=0x09, GAPS=0x0A, LOST=0x0B,
               HEARTBEATS=0x0C, HOLD_EXPIRIES=0x0D, DISCARDED=0x0E)
DECODER = dict(OPERATIONS=0x08, UNKNOWN=0x09)
DIRECTORY = dict(UPDATE_CLOCK=0x01, AGE_SWEEP=0x02, HITS=0x08, MISSES=0x09, PARKED=0x0A, REPLAYED=0x0B,
                 DELTAS=0x0D, NO_CHANGE=0x0E, LEVEL_MISMATCH=0x0F, DIRTY_EVICTIONS=0x10, CLEAN_EVICTIONS=0x11,
                 BOOK_READS=0x12, SWEEPS=0x13, SWEEP_CLEARED=0x14, REFILL_CLEARED=0x15)
SPILL = dict(STATUS=0x00, REFILL_SRAM=0x08, REFILL_VICTIM=0x09, REFILL_EMPTY=0x0A, WRITEBACKS=0x0B,
             REFILL_EXPIRED=0x0E)
BOOK = dict(BOOK_SERIES=0x00, BOOK_STATUS=0x01, BOOK_SPARE_LO=0x02, BOOK_SPARE_HI=0x03, BOOK_CLOCK=0x04,
            BOOK_WORD=0x10)
RESET_CONTROL = 0x0002
CORE_RESET_BIT = 0x10


def receive_reg(partition, line, name):
    return PARTITION_BASE[partition] + LINE_BLOCK[line] + RECEIVE[name]


def arbiter_reg(partition, name):
    return PARTITION_BASE[partition] + 0x080 + ARBITER[name]


def decoder_reg(partition, name):
    return PARTITION_BASE[partition] + 0x0C0 + DECODER[name]


def directory_reg(partition, name):
    return PARTITION_BASE[partition] + 0x100 + DIRECTORY[name]


def spill_reg(partition, name):
    return PARTITION_BASE[partition] + 0x140 + SPILL[name]


def book_reg(partition, name, word=0):
    return PARTITION_BASE[partition] + 0x1C0 + BOOK[name] + word


def counter(result, addr):
    assert addr in result.counters, 'model gives no expected value for counter 0x%04X' % addr
    return result.counters[addr]


# feed frames built here from the specification, independent of the model's builder

def ipv4_checksum(header):
    total = 0
    for index in range(0, len(header), 2):
        total += (header[index] << 8) | header[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def with_fcs(body):
    return body + zlib.crc32(body).to_bytes(4, 'little')


def default_dst_mac(partition, line):
    return bytes([0x02, 0x4B, 0x4F, 0x42, partition, 'ab'.index(line)])


def default_dst_ip(partition, line):
    return bytes([10, 0, partition, 'ab'.index(line) + 1])


def default_dst_port(partition, line):
    return 30000 + 2 * partition + 'ab'.index(line)


def frame_body(partition, line, messages, count=None):
    payload = b''.join(messages)
    count = len(messages) if count is None else count
    ethernet = default_dst_mac(partition, line) + bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x99]) + b'\x08\x00'
    ip = bytearray(20)
    ip[0] = 0x45
    ip[2:4] = (28 + 32 * count).to_bytes(2, 'big')
    ip[4:6] = (0x1234).to_bytes(2, 'big')
    ip[6:8] = (0x4000).to_bytes(2, 'big')
    ip[8] = 64
    ip[9] = 17
    ip[12:16] = bytes([10, 0, 9, 9])
    ip[16:20] = default_dst_ip(partition, line)
    ip[10:12] = ipv4_checksum(ip).to_bytes(2, 'big')
    udp = bytearray(8)
    udp[0:2] = (40000).to_bytes(2, 'big')
    udp[2:4] = default_dst_port(partition, line).to_bytes(2, 'big')
    udp[4:6] = (8 + 32 * count).to_bytes(2, 'big')
    return bytearray(ethernet + bytes(ip) + bytes(udp) + payload)


def fix_ip_checksum(body):
    body[24:26] = b'\x00\x00'
    body[24:26] = ipv4_checksum(body[14:34]).to_bytes(2, 'big')
    return body


def build_frame(partition, line, messages):
    return with_fcs(bytes(frame_body(partition, line, messages)))


def wire_ns(frame):
    return (len(frame) + 20) * 8


def msg(seq, series=7, type=NEW, side=BID, level=0, price=100, qty=10, crc=None):
    return formats.message(seq & 0xFFFFFFFF, series, type, side=side, level=level, price=price, qty=qty,
                           stamp=0x0102030405060708, crc=crc)


def frames(partition, line, groups, start_ns=2000, spacing_ns=2000):
    events = []
    time = start_ns
    for group in groups:
        data = build_frame(partition, line, group)
        events.append(engine.FrameEvent(time, data))
        time += max(spacing_ns, wire_ns(data) + 96)
    return events


def singles(partition, line, messages, start_ns=2000, spacing_ns=2000):
    return frames(partition, line, [[m] for m in messages], start_ns, spacing_ns)


# every test starts its traffic this long after power-up, when the engine is surely ready
START_NS = 50000


def stimulus(lines, host=(), clock_stops=(), tail_ns=60000, duration_ns=None):
    last = 0
    for events in lines.values():
        for event in events:
            last = max(last, event.time_ns + wire_ns(event.data))
    for command in host:
        last = max(last, command.time_ns)
    keys = [(p, l) for p in (0, 1) for l in 'ab']
    full = {key: [engine.FrameEvent(START_NS + e.time_ns, e.data, e.rxer) for e in lines.get(key, [])]
            for key in keys}
    host = [engine.HostCommand(START_NS + c.time_ns, c.kind, c.addr, c.data) for c in host]
    stops = [(p, l, START_NS + begin, START_NS + end) for p, l, begin, end in clock_stops]
    return engine.Stimulus(lines=full, host=host, clock_stops=stops,
                           duration_ns=START_NS + (duration_ns or last + tail_ns),
                           ppm={key: 0.0 for key in keys})


def simulate(lines, **options):
    return engine.simulate(stimulus(lines, **options))


def book_deltas(result, partition=0):
    return [d for d in result.deltas[partition] if d['op'] != STATUS]


def status_deltas(result, partition=0, reason=None):
    found = [d for d in result.deltas[partition] if d['op'] == STATUS]
    if reason is not None:
        found = [d for d in found if d['reason'] == reason]
    return found


def prices(levels):
    return [price for price, _ in levels]
