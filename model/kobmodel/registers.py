from .formats import feed_dst_ip, feed_dst_mac, feed_dst_port

ID = 0x0000
VERSION = 0x0001
RESET_CONTROL = 0x0002
SCRATCH = 0x0003
HOST_STATUS = 0x0004
TIME = 0x0005

ID_VALUE = 0x4B4F4231
VERSION_VALUE = 0x00020000

# RESET_CONTROL bits
RESET_RX = (0, 1, 2, 3)
RESET_CORE = 4
RESET_SRAM = 5
RESET_TX = 6
RESET_HOST = 7

BLOCKS = {
    'a': 0x000,
    'b': 0x040,
    'arbiter': 0x080,
    'decoder': 0x0C0,
    'directory': 0x100,
    'spill': 0x140,
    'tx': 0x180,
    'book': 0x1C0,
}

LINE = {
    'CONTROL': 0x00, 'DST_MAC_HI': 0x01, 'DST_MAC_LO': 0x02, 'DST_IP': 0x03, 'DST_PORT': 0x04,
    'STATUS': 0x05, 'FRAMES_OK': 0x08, 'FRAMES_FCS_ERROR': 0x09, 'FRAMES_FILTERED': 0x0A,
    'FRAMES_TRUNCATED': 0x0B, 'MESSAGES': 0x0C, 'MESSAGE_CRC_ERROR': 0x0D, 'FIFO_OVERFLOW': 0x0E,
}
ARBITER = {
    'HOLD_CYCLES': 0x00, 'EXPECTED': 0x01, 'EPOCH': 0x02, 'STATUS': 0x03, 'FORWARDED': 0x08,
    'DUPLICATES': 0x09, 'GAPS': 0x0A, 'LOST': 0x0B, 'HEARTBEATS': 0x0C, 'HOLD_EXPIRIES': 0x0D,
    'DISCARDED': 0x0E,
}
DECODER = {'OPERATIONS': 0x08, 'UNKNOWN': 0x09}
DIRECTORY = {
    'STATUS': 0x00, 'UPDATE_CLOCK': 0x01, 'AGE_SWEEP': 0x02, 'HITS': 0x08, 'MISSES': 0x09, 'PARKED': 0x0A,
    'REPLAYED': 0x0B, 'STALL_CYCLES': 0x0C, 'DELTAS': 0x0D, 'NO_CHANGE': 0x0E, 'LEVEL_MISMATCH': 0x0F,
    'DIRTY_EVICTIONS': 0x10, 'CLEAN_EVICTIONS': 0x11, 'BOOK_READS': 0x12, 'SWEEPS': 0x13,
    'SWEEP_CLEARED': 0x14, 'REFILL_CLEARED': 0x15,
}
SPILL = {
    'STATUS': 0x00, 'REFILL_SRAM': 0x08, 'REFILL_VICTIM': 0x09, 'REFILL_EMPTY': 0x0A,
    'WRITEBACKS': 0x0B, 'VB_HIGH_WATER': 0x0C, 'REISSUED': 0x0D, 'REFILL_EXPIRED': 0x0E,
}
TX = {
    'SRC_MAC_HI': 0x00, 'SRC_MAC_LO': 0x01, 'DST_MAC_HI': 0x02, 'DST_MAC_LO': 0x03,
    'SRC_IP': 0x04, 'DST_IP': 0x05, 'PORTS': 0x06, 'STATUS': 0x07, 'FRAMES': 0x08,
    'DELTAS_SENT': 0x09, 'STATUS_SENT': 0x0A, 'QUEUE_HIGH_WATER': 0x0B, 'ABORTED': 0x0C,
    'DELTA_SEQ': 0x0D,
}
BOOK = {'BOOK_SERIES': 0x00, 'BOOK_STATUS': 0x01, 'BOOK_SPARE_LO': 0x02, 'BOOK_SPARE_HI': 0x03,
        'BOOK_CLOCK': 0x04}
BOOK_WORD = 0x10

BLOCK_REGISTERS = {'a': LINE, 'b': LINE, 'arbiter': ARBITER, 'decoder': DECODER,
                   'directory': DIRECTORY, 'spill': SPILL, 'tx': TX, 'book': BOOK}

COUNTERS = {
    'a': ('FRAMES_OK', 'FRAMES_FCS_ERROR', 'FRAMES_FILTERED', 'FRAMES_TRUNCATED', 'MESSAGES',
          'MESSAGE_CRC_ERROR', 'FIFO_OVERFLOW'),
    'arbiter': ('FORWARDED', 'DUPLICATES', 'GAPS', 'LOST', 'HEARTBEATS', 'HOLD_EXPIRIES',
                'DISCARDED'),
    'decoder': ('OPERATIONS', 'UNKNOWN'),
    'directory': ('HITS', 'MISSES', 'PARKED', 'REPLAYED', 'STALL_CYCLES', 'DELTAS', 'NO_CHANGE',
                  'LEVEL_MISMATCH', 'DIRTY_EVICTIONS', 'CLEAN_EVICTIONS', 'BOOK_READS', 'SWEEPS',
                  'SWEEP_CLEARED', 'REFILL_CLEARED'),
    'spill': ('REFILL_SRAM', 'REFILL_VICTIM', 'REFILL_EMPTY', 'WRITEBACKS', 'VB_HIGH_WATER',
              'REISSUED', 'REFILL_EXPIRED'),
    'tx': ('FRAMES', 'DELTAS_SENT', 'STATUS_SENT', 'QUEUE_HIGH_WATER', 'ABORTED', 'DELTA_SEQ'),
}
COUNTERS['b'] = COUNTERS['a']


def partition_base(partition):
    return 0x1000 * (partition + 1)


def address(partition, block, name):
    base = partition_base(partition) + BLOCKS[block]
    if block == 'book' and name.startswith('BOOK_WORD'):
        return base + BOOK_WORD + int(name[name.index('[') + 1:-1])
    return base + BLOCK_REGISTERS[block][name]


def name_of(addr):
    host = {ID: 'ID', VERSION: 'VERSION', RESET_CONTROL: 'RESET_CONTROL', SCRATCH: 'SCRATCH',
            HOST_STATUS: 'STATUS', TIME: 'TIME'}
    if addr < 0x1000:
        return 'HOST.%s' % host.get(addr, '0x%04x' % addr)
    partition = (addr >> 12) - 1
    if partition not in (0, 1):
        return '0x%04x' % addr
    offset = addr & 0xFFF
    for block, start in BLOCKS.items():
        if start <= offset < start + 0x40:
            inner = offset - start
            if block == 'book' and BOOK_WORD <= inner < BOOK_WORD + 16:
                return 'P%d.BOOK_WORD[%d]' % (partition, inner - BOOK_WORD)
            for name, value in BLOCK_REGISTERS[block].items():
                if value == inner:
                    return 'P%d.%s.%s' % (partition, block.upper(), name)
            return 'P%d.%s+0x%02x' % (partition, block.upper(), inner)
    return '0x%04x' % addr


def lookup(name):
    """Address of a name such as P0.ARBITER.GAPS, P1.BOOK_WORD[3] or HOST.SCRATCH."""
    parts = name.split('.')
    if parts[0] == 'HOST':
        return {'ID': ID, 'VERSION': VERSION, 'RESET_CONTROL': RESET_CONTROL, 'SCRATCH': SCRATCH,
                'STATUS': HOST_STATUS, 'TIME': TIME}[parts[1]]
    partition = int(parts[0][1:])
    if len(parts) == 2:
        return address(partition, 'book', parts[1])
    return address(partition, parts[1].lower(), parts[2])


def reset_values(partition):
    """Reset values of the read-write registers of one partition."""
    values = {}
    for index, line in enumerate('ab'):
        mac = feed_dst_mac(partition, index)
        values[address(partition, line, 'CONTROL')] = 1
        values[address(partition, line, 'DST_MAC_HI')] = mac >> 32
        values[address(partition, line, 'DST_MAC_LO')] = mac & 0xFFFFFFFF
        values[address(partition, line, 'DST_IP')] = feed_dst_ip(partition, index)
        values[address(partition, line, 'DST_PORT')] = feed_dst_port(partition, index)
    values[address(partition, 'arbiter', 'HOLD_CYCLES')] = 350
    src_mac = 0x024B4F421000 | (partition << 8)
    dst_mac = 0x024B4F422000 | (partition << 8)
    values[address(partition, 'tx', 'SRC_MAC_HI')] = src_mac >> 32
    values[address(partition, 'tx', 'SRC_MAC_LO')] = src_mac & 0xFFFFFFFF
    values[address(partition, 'tx', 'DST_MAC_HI')] = dst_mac >> 32
    values[address(partition, 'tx', 'DST_MAC_LO')] = dst_mac & 0xFFFFFFFF
    values[address(partition, 'tx', 'SRC_IP')] = (10 << 24) | (1 << 16) | (partition << 8) | 1
    values[address(partition, 'tx', 'DST_IP')] = (10 << 24) | (1 << 16) | (partition << 8) | 2
    port = 31000 + partition
    values[address(partition, 'tx', 'PORTS')] = (port << 16) | port
    return values


def writable(addr):
    if addr in (RESET_CONTROL, SCRATCH):
        return True
    if addr < 0x1000:
        return False
    partition = (addr >> 12) - 1
    return partition in (0, 1) and (addr in reset_values(partition)
                                    or addr == address(partition, 'book', 'BOOK_SERIES'))
