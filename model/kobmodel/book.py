from . import formats as fm

# operation kinds
KIND_NEW = 0
KIND_CHANGE = 1
KIND_DELETE = 2
KIND_CLEAR = 3
KIND_SNAPSHOT_START = 4
KIND_SNAPSHOT_END = 5
KIND_READ = 6

KIND_OF_TYPE = {fm.NEW: KIND_NEW, fm.CHANGE: KIND_CHANGE, fm.DELETE: KIND_DELETE,
                fm.CLEAR: KIND_CLEAR, fm.SNAPSHOT_START: KIND_SNAPSHOT_START,
                fm.SNAPSHOT_END: KIND_SNAPSHOT_END}

LEVELS = 4

# update clock and age
AGE_UNIT_TICKS = 4096
AGE_LIMIT = 65535
CLOCK_WRAP = (1 << 30) - 1
SWEEP_SHIFT = 17
ERA_SHIFT = 27


class Record:
    __slots__ = ('series', 'bid', 'ask', 'snap_epoch', 'snap_open', 'fresh', 'written')

    def __init__(self, series):
        self.series = series
        self.written = False
        self.bid = []
        self.ask = []
        self.snap_epoch = 0
        self.snap_open = False
        self.fresh = False

    def copy(self):
        other = Record(self.series)
        other.bid = list(self.bid)
        other.ask = list(self.ask)
        other.snap_epoch = self.snap_epoch
        other.snap_open = self.snap_open
        other.fresh = self.fresh
        other.written = self.written
        return other

    def stale(self, epoch):
        return not (self.fresh and self.snap_epoch == epoch)

    def book(self):
        return {'bid': list(self.bid), 'ask': list(self.ask), 'snap_open': self.snap_open,
                'fresh': self.fresh, 'snap_epoch': self.snap_epoch}

    def spare(self):
        bid_valid = (1 << len(self.bid)) - 1
        ask_valid = (1 << len(self.ask)) - 1
        return ((self.series >> 8) | (bid_valid << 8) | (ask_valid << 12) | (self.snap_epoch << 16)
                | (int(self.snap_open) << 32) | (int(self.fresh) << 33))

    def words(self):
        """Bits 31:0 of the 16 record words, None where a written record's level is not valid."""
        if not self.written:
            return [0] * 16
        words = [None] * 16
        for side, levels in enumerate((self.bid, self.ask)):
            for level, (price, qty) in enumerate(levels):
                words[8 * side + 2 * level] = price
                words[8 * side + 2 * level + 1] = qty
        return words


def flags(record):
    """Crossed and locked flags of the book as it stands, from level 0 of both sides."""
    if not record.bid or not record.ask:
        return 0, 0
    bid, ask = record.bid[0][0], record.ask[0][0]
    return int(bid > ask), int(bid == ask)


def wrap(count):
    """U for an unwrapped count of 1 and up: 1 to 2^30 - 1, then 1 again."""
    return (count - 1) % CLOCK_WRAP + 1


def distance(now, stored):
    """D(u, t), the advances of U from a stored value to a later one across at most one wrap."""
    return now - stored if now >= stored else now - stored + CLOCK_WRAP


def age(now, updated):
    """Age of a series delta from U of its slot and the stored updated field (0 when none)."""
    if updated == 0:
        return AGE_LIMIT
    return min(distance(now, updated), AGE_LIMIT)


def sweep_steps(count):
    """Steps of the sweep cursor that U[26:17] has made up to an unwrapped count, from count 1.

    U[26:17] steps at every multiple of 2^17 and once more at the wrap, from 1023 to 0.
    """
    wraps, value = divmod(count - 1, CLOCK_WRAP)
    return (wraps << (30 - SWEEP_SHIFT)) + ((value + 1) >> SWEEP_SHIFT)


def era_advances(count):
    """Changes of U[29:27] up to an unwrapped count, from count 1, the wrap from 7 to 0 included."""
    wraps, value = divmod(count - 1, CLOCK_WRAP)
    return (wraps << (30 - ERA_SHIFT)) + ((value + 1) >> ERA_SHIFT)


def better(side, a, b):
    return a > b if side == 0 else a < b


def update(record, kind, side, level, price, qty, epoch):
    """Apply one operation. Returns (op, level, price, qty) of the delta, or None."""
    if kind == KIND_READ:
        return None

    if kind == KIND_CLEAR:
        if record.bid or record.ask:
            record.bid = []
            record.ask = []
            return (fm.OP_CLEAR, 0, 0, 0)
        return None

    if kind == KIND_SNAPSHOT_START:
        record.bid = []
        record.ask = []
        record.snap_open = True
        record.fresh = False
        record.snap_epoch = epoch
        return (fm.OP_SNAPSHOT_START, 0, 0, 0)

    if kind == KIND_SNAPSHOT_END:
        done = record.snap_open and record.snap_epoch == epoch
        record.snap_open = False
        if done:
            record.fresh = True
            return (fm.OP_SNAPSHOT_COMPLETE, 0, 0, 0)
        return None

    levels = record.ask if side else record.bid
    found = None
    for index, (level_price, _) in enumerate(levels):
        if level_price == price:
            found = index
            break

    if kind in (KIND_NEW, KIND_CHANGE):
        if found is not None:
            if levels[found][1] != qty:
                levels[found] = (price, qty)
                return (fm.OP_CHANGE, found, price, qty)
            return None
        if kind == KIND_CHANGE:
            return None
        position = sum(1 for level_price, _ in levels if better(side, level_price, price))
        if position >= LEVELS:
            return None
        levels.insert(position, (price, qty))
        del levels[LEVELS:]
        return (fm.OP_INSERT, position, price, qty)

    if kind == KIND_DELETE:
        if found is None:
            return None
        del levels[found]
        return (fm.OP_DELETE, found, price, 0)

    raise ValueError('unknown operation kind %r' % kind)
