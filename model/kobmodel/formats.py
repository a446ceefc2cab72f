import struct
import zlib

MASK32 = 0xFFFFFFFF

MESSAGE_BYTES = 32
DELTA_BYTES = 32
HEADER_BYTES = 42
PREAMBLE_BYTES = 8
FCS_BYTES = 4
INTERFRAME_BYTES = 12
MAX_MESSAGES = 46
MAX_DELTAS = 64

# message types
NEW = 1
CHANGE = 2
DELETE = 3
CLEAR = 4
SNAPSHOT_START = 5
SNAPSHOT_END = 6
HEARTBEAT = 7

# delta operations
OP_INSERT = 1
OP_CHANGE = 2
OP_DELETE = 3
OP_CLEAR = 4
OP_SNAPSHOT_START = 5
OP_SNAPSHOT_COMPLETE = 6
OP_STATUS = 7

STATUS_SERIES = 0xFFFF
REASON_GAP = 0
REASON_CORE_RESET = 1

DELTA_KEYS = ('series', 'seq', 'op', 'side', 'level', 'stale', 'crossed', 'locked',
              'price', 'qty', 'arrival', 'departure', 'dseq', 'age', 'epoch')


def crc32(data):
    return zlib.crc32(bytes(data)) & MASK32


def message(seq, series, type, side=0, level=0, price=0, qty=0, stamp=0, crc=None):
    body = struct.pack('>IHBBB3xIIQ', seq & MASK32, series & 0xFFFF, type & 0xFF,
                       side & 0xFF, level & 0xFF, price & MASK32, qty & MASK32,
                       stamp & 0xFFFFFFFFFFFFFFFF)
    if crc is None:
        crc = crc32(body)
    return body + struct.pack('>I', crc & MASK32)


def heartbeat(next_seq):
    return message(next_seq, 0, HEARTBEAT)


def parse_message(data):
    if len(data) != MESSAGE_BYTES:
        raise ValueError('a message is 32 bytes, got %d' % len(data))
    seq, series, type_, side, level, price, qty, stamp, crc = struct.unpack('>IHBBB3xIIQI', data)
    return {'seq': seq, 'series': series, 'type': type_, 'side': side & 1, 'level': level & 3,
            'price': price, 'qty': qty, 'stamp': stamp, 'crc': crc,
            'crc_ok': crc == crc32(data[:28])}


def mac_value(mac):
    if isinstance(mac, int):
        return mac & 0xFFFFFFFFFFFF
    if isinstance(mac, (bytes, bytearray)):
        return int.from_bytes(mac, 'big')
    return int(mac.replace(':', '').replace('-', ''), 16)


def ip_value(address):
    if isinstance(address, int):
        return address & MASK32
    if isinstance(address, (bytes, bytearray)):
        return int.from_bytes(address, 'big')
    value = 0
    for part in address.split('.'):
        value = (value << 8) | int(part)
    return value


def ip_text(value):
    return '.'.join(str((value >> shift) & 0xFF) for shift in (24, 16, 8, 0))


def ip_checksum(header):
    total = 0
    for i in range(0, len(header), 2):
        total += (header[i] << 8) | header[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def line_index(line):
    if isinstance(line, int):
        return line
    return 'ab'.index(line.lower())


# reset values of the receive filter registers
def feed_dst_mac(partition, line):
    return 0x024B4F420000 | (partition << 8) | line_index(line)


def feed_dst_ip(partition, line):
    return (10 << 24) | (partition << 8) | (line_index(line) + 1)


def feed_dst_port(partition, line):
    return 30000 + 2 * partition + line_index(line)


# source side of the feed, not checked by the engine
def feed_src_mac(partition, line):
    return 0x024B4F423000 | (partition << 8) | line_index(line)


def feed_src_ip(partition, line):
    return (10 << 24) | (partition << 8) | (100 + line_index(line))


def feed_frame(partition, line, messages, *, dst_mac=None, src_mac=None, dst_ip=None, src_ip=None,
               dst_port=None, src_port=None, ethertype=0x0800, ip_flags=0x4000, ip_checksum=None,
               fcs=None, ip_version_ihl=0x45, ip_protocol=17, ip_total_length=None,
               udp_length=None, ip_id=0, ttl=64):
    if isinstance(messages, (bytes, bytearray)):
        payload = bytes(messages)
    else:
        payload = b''.join(messages)
    dst_mac = feed_dst_mac(partition, line) if dst_mac is None else mac_value(dst_mac)
    src_mac = feed_src_mac(partition, line) if src_mac is None else mac_value(src_mac)
    dst_ip = feed_dst_ip(partition, line) if dst_ip is None else ip_value(dst_ip)
    src_ip = feed_src_ip(partition, line) if src_ip is None else ip_value(src_ip)
    dst_port = feed_dst_port(partition, line) if dst_port is None else dst_port
    src_port = feed_dst_port(partition, line) if src_port is None else src_port
    if udp_length is None:
        udp_length = 8 + len(payload)
    if ip_total_length is None:
        ip_total_length = 28 + len(payload)

    ip = bytearray(struct.pack('>BBHHHBBHII', ip_version_ihl, 0, ip_total_length & 0xFFFF,
                               ip_id & 0xFFFF, ip_flags & 0xFFFF, ttl, ip_protocol, 0, src_ip, dst_ip))
    checksum = globals()['ip_checksum'](ip) if ip_checksum is None else ip_checksum
    ip[10:12] = struct.pack('>H', checksum & 0xFFFF)
    udp = struct.pack('>HHHH', src_port & 0xFFFF, dst_port & 0xFFFF, udp_length & 0xFFFF, 0)
    ethernet = dst_mac.to_bytes(6, 'big') + src_mac.to_bytes(6, 'big') + struct.pack('>H', ethertype)
    frame = ethernet + bytes(ip) + udp + payload
    if fcs is None:
        fcs = crc32(frame)
    return frame + struct.pack('<I', fcs & MASK32)


def fcs_ok(data):
    if len(data) < 5:
        return False
    return crc32(data[:-4]) == struct.unpack('<I', bytes(data[-4:]))[0]


def delta(series, seq, op, side=0, level=0, stale=0, price=0, qty=0, arrival=0, departure=0,
          dseq=0, age=0, epoch=0, crossed=0, locked=0):
    flags = (side & 1) | ((level & 3) << 1) | ((stale & 1) << 3) | ((crossed & 1) << 4) | ((locked & 1) << 5)
    return struct.pack('>HIBBIIIIIHH', series & 0xFFFF, seq & MASK32, op & 0xFF, flags,
                       price & MASK32, qty & MASK32, arrival & MASK32, departure & MASK32,
                       dseq & MASK32, age & 0xFFFF, epoch & 0xFFFF)


def parse_delta(data):
    if len(data) != DELTA_BYTES:
        raise ValueError('a delta is 32 bytes, got %d' % len(data))
    series, seq, op, flags, price, qty, arrival, departure, dseq, age, epoch = \
        struct.unpack('>HIBBIIIIIHH', data)
    return {'series': series, 'seq': seq, 'op': op, 'side': flags & 1, 'level': (flags >> 1) & 3,
            'stale': (flags >> 3) & 1, 'crossed': (flags >> 4) & 1, 'locked': (flags >> 5) & 1,
            'price': price, 'qty': qty, 'arrival': arrival, 'departure': departure, 'dseq': dseq,
            'age': age, 'epoch': epoch}


def consumer_frame(partition, deltas, *, ip_id=0, dst_mac=None, src_mac=None, src_ip=None,
                   dst_ip=None, src_port=None, dst_port=None):
    payload = b''.join(deltas)
    dst_mac = (0x024B4F422000 | (partition << 8)) if dst_mac is None else dst_mac
    src_mac = (0x024B4F421000 | (partition << 8)) if src_mac is None else src_mac
    src_ip = ((10 << 24) | (1 << 16) | (partition << 8) | 1) if src_ip is None else src_ip
    dst_ip = ((10 << 24) | (1 << 16) | (partition << 8) | 2) if dst_ip is None else dst_ip
    port = 31000 + partition
    src_port = port if src_port is None else src_port
    dst_port = port if dst_port is None else dst_port
    ip = bytearray(struct.pack('>BBHHHBBHII', 0x45, 0, 28 + len(payload), ip_id & 0xFFFF, 0x4000, 64, 17,
                               0, src_ip, dst_ip))
    ip[10:12] = struct.pack('>H', ip_checksum(ip))
    udp = struct.pack('>HHHH', src_port, dst_port, 8 + len(payload), 0)
    frame = dst_mac.to_bytes(6, 'big') + src_mac.to_bytes(6, 'big') + b'\x08\x00' + bytes(ip) + udp + payload
    return frame + struct.pack('<I', crc32(frame))


def parse_frame(data):
    data = bytes(data)
    result = {'length': len(data), 'dst_mac': None, 'src_mac': None, 'ethertype': None,
              'ip_version': None, 'ip_ihl': None, 'ip_tos': None, 'ip_total_length': None,
              'ip_id': None, 'ip_flags': None, 'ip_ttl': None, 'ip_protocol': None,
              'ip_checksum': None, 'ip_checksum_ok': False, 'src_ip': None, 'dst_ip': None,
              'src_port': None, 'dst_port': None, 'udp_length': None, 'udp_checksum': None,
              'fcs': None, 'fcs_ok': False, 'length_ok': False, 'deltas': [], 'errors': []}
    errors = result['errors']
    if len(data) >= 14:
        result['dst_mac'] = int.from_bytes(data[0:6], 'big')
        result['src_mac'] = int.from_bytes(data[6:12], 'big')
        result['ethertype'] = struct.unpack('>H', data[12:14])[0]
    if len(data) >= 34:
        ip = data[14:34]
        (version_ihl, tos, total, ident, flags, ttl, protocol, checksum, src, dst) = \
            struct.unpack('>BBHHHBBHII', ip)
        result.update(ip_version=version_ihl >> 4, ip_ihl=version_ihl & 15, ip_tos=tos,
                      ip_total_length=total, ip_id=ident, ip_flags=flags, ip_ttl=ttl,
                      ip_protocol=protocol, ip_checksum=checksum, ip_checksum_ok=ip_checksum(ip) == 0,
                      src_ip=src, dst_ip=dst)
    if len(data) >= 42:
        src_port, dst_port, udp_length, udp_checksum = struct.unpack('>HHHH', data[34:42])
        result.update(src_port=src_port, dst_port=dst_port, udp_length=udp_length,
                      udp_checksum=udp_checksum)
    if len(data) >= 4:
        result['fcs'] = struct.unpack('<I', data[-4:])[0]
        result['fcs_ok'] = fcs_ok(data)
    if result['udp_length'] is None:
        errors.append('frame of %d bytes is shorter than its headers' % len(data))
        return result

    payload_bytes = result['udp_length'] - 8
    if payload_bytes < 0:
        payload_bytes = 0
    end = min(HEADER_BYTES + payload_bytes, len(data) - (FCS_BYTES if result['fcs_ok'] else 0))
    for offset in range(HEADER_BYTES, end - DELTA_BYTES + 1, DELTA_BYTES):
        result['deltas'].append(parse_delta(data[offset:offset + DELTA_BYTES]))
    result['length_ok'] = (result['ip_total_length'] is not None
                           and len(data) == 14 + result['ip_total_length'] + FCS_BYTES)

    if result['ethertype'] != 0x0800:
        errors.append('EtherType 0x%04x' % result['ethertype'])
    if result['ip_version'] != 4 or result['ip_ihl'] != 5:
        errors.append('IP version %d IHL %d' % (result['ip_version'], result['ip_ihl']))
    if not result['ip_checksum_ok']:
        errors.append('IP header checksum 0x%04x is wrong' % result['ip_checksum'])
    if result['ip_protocol'] != 17:
        errors.append('IP protocol %d' % result['ip_protocol'])
    if result['ip_tos'] != 0 or result['ip_ttl'] != 64 or result['ip_flags'] != 0x4000:
        errors.append('IP TOS %d TTL %d flags 0x%04x' % (result['ip_tos'], result['ip_ttl'],
                                                        result['ip_flags']))
    if payload_bytes % DELTA_BYTES or not 1 <= payload_bytes // DELTA_BYTES <= MAX_DELTAS:
        errors.append('UDP length %d is not 8 plus 1 to 64 deltas' % result['udp_length'])
    if result['ip_total_length'] != 20 + result['udp_length']:
        errors.append('IP total length %d against UDP length %d' % (result['ip_total_length'],
                                                                   result['udp_length']))
    if result['udp_checksum'] != 0:
        errors.append('UDP checksum 0x%04x is not zero' % result['udp_checksum'])
    if result['fcs_ok'] and not result['length_ok']:
        errors.append('frame of %d bytes against IP total length %d' % (len(data),
                                                                       result['ip_total_length']))
    return result
