from model_support import (ASK, BID, CORE_RESET_BIT, NEW, RESET_CONTROL, SNAP_END, SNAP_START, book_reg, counter,
                     directory_reg, engine, msg, simulate, singles)

OWN = 0x0107


def host_reads(series, start_ns=30000):
    commands = [engine.HostCommand(start_ns, 'write', book_reg(0, 'BOOK_SERIES'), series)]
    addresses = [book_reg(0, 'BOOK_STATUS'), book_reg(0, 'BOOK_SPARE_LO'), book_reg(0, 'BOOK_SPARE_HI')]
    addresses += [book_reg(0, 'BOOK_WORD', word) for word in range(16)]
    for index, addr in enumerate(addresses):
        commands.append(engine.HostCommand(start_ns + 20000 + 3000 * index, 'read', addr))
    return commands


def answers(result):
    found = {}
    for _, addr, data in result.reads:
        assert addr not in found, 'address 0x%04X read twice' % addr
        found[addr] = data
    return found


def rule(result, addr):
    return next(entry['clock'] for entry in result.host if entry['addr'] == addr)


def expect(result, status, spare_lo, spare_hi, words, updated_seq=None):
    """updated_seq names the delta whose U the read's updated field must hold, None for zero."""
    got = answers(result)
    assert got[book_reg(0, 'BOOK_STATUS')] == status
    assert got[book_reg(0, 'BOOK_SPARE_LO')] == spare_lo
    spare = rule(result, book_reg(0, 'BOOK_SPARE_HI'))
    if updated_seq is None:
        assert got[book_reg(0, 'BOOK_SPARE_HI')] == spare_hi
        assert spare is None
    else:
        assert got[book_reg(0, 'BOOK_SPARE_HI')] is None
        assert (spare['kind'], spare['low_bits'], spare['series'], spare['seq']) == ('updated', spare_hi, OWN,
                                                                                     updated_seq)
    for word, value in words.items():
        assert got[book_reg(0, 'BOOK_WORD', word)] == value, 'word %d' % word


def test_read_of_fresh_book():
    messages = [msg(1, series=OWN, type=SNAP_START), msg(2, series=OWN, side=BID, price=100, qty=10),
                msg(3, series=OWN, side=BID, price=90, qty=20), msg(4, series=OWN, side=ASK, price=110, qty=5),
                msg(5, series=OWN, type=SNAP_END)]
    result = simulate({(0, 'a'): singles(0, 'a', messages)}, host=host_reads(OWN))
    words = {0: 100, 1: 10, 2: 90, 3: 20, 8: 110, 9: 5}
    expect(result, 0b010, 0x01 | 0b0011 << 8 | 0b0001 << 12, 0b10, words, updated_seq=5)
    assert counter(result, directory_reg(0, 'BOOK_READS')) == 1


def test_read_of_untouched_series():
    result = simulate({}, host=host_reads(0x0A42, start_ns=5000))
    expect(result, 0b110, 0x0A, 0, {word: 0 for word in range(16)})


def test_read_after_levels_without_snapshot():
    messages = [msg(1, series=OWN, type=NEW, side=ASK, price=120, qty=3),
                msg(2, series=OWN, type=NEW, side=ASK, price=115, qty=4)]
    result = simulate({(0, 'a'): singles(0, 'a', messages)}, host=host_reads(OWN))
    words = {8: 115, 9: 4, 10: 120, 11: 3}
    expect(result, 0b110, 0x01 | 0b0011 << 12, 0, words, updated_seq=2)


def test_host_block_identity():
    host = [engine.HostCommand(1000, 'read', 0x0000), engine.HostCommand(4000, 'read', 0x0001)]
    got = answers(simulate({}, host=host, duration_ns=20000))
    assert got == {0x0000: 0x4B4F4231, 0x0001: 0x00020000}


def test_offsets_outside_the_blocks():
    outside = [0x1200, 0x13C0, 0x13C2, 0x1FFF, 0x2200, 0x2FFF]
    host = [engine.HostCommand(5000, 'write', 0x13C0, OWN)]
    host += [engine.HostCommand(8000 + 2000 * index, 'read', addr) for index, addr in enumerate(outside)]
    host += [engine.HostCommand(30000, 'write', RESET_CONTROL, CORE_RESET_BIT)]
    host += [engine.HostCommand(36000 + 2000 * index, 'read', addr) for index, addr in enumerate(outside)]
    host += [engine.HostCommand(60000, 'write', RESET_CONTROL, 0)]
    result = simulate({}, host=host, duration_ns=80000)
    reads = [entry for entry in result.host if entry['kind'] == 'read']
    assert [(entry['addr'], entry['expected']) for entry in reads] == [(addr, 0) for addr in outside * 2]
    assert [entry['status'] for entry in reads] == [[0]] * len(outside) + [[1]] * len(outside)
    assert result.host[0]['status'] == [0]
    assert result.facts[0]['book_reads'] == []
    assert counter(result, directory_reg(0, 'BOOK_READS')) == 0


def test_core_reset_keeps_the_buffer():
    messages = [msg(1, series=OWN, side=BID, price=100, qty=10), msg(2, series=OWN, side=ASK, price=110, qty=5)]
    host = host_reads(OWN)
    registers = [command.addr for command in host[1:]]
    host += [engine.HostCommand(100000, 'write', RESET_CONTROL, CORE_RESET_BIT),
             engine.HostCommand(110000, 'write', RESET_CONTROL, 0)]
    host += [engine.HostCommand(130000 + 3000 * index, 'read', addr)
             for index, addr in enumerate([book_reg(0, 'BOOK_SERIES')] + registers)]
    result = simulate({(0, 'a'): singles(0, 'a', messages)}, host=host, tail_ns=100000)
    reads = [entry for entry in result.host if entry['kind'] == 'read']
    before = {entry['addr']: entry['expected'] for entry in reads[:len(registers)]}
    after = {entry['addr']: entry['expected'] for entry in reads[len(registers):]}
    assert before[book_reg(0, 'BOOK_STATUS')] == 0b110
    assert before[book_reg(0, 'BOOK_WORD', 8)] == 110
    assert after.pop(book_reg(0, 'BOOK_SERIES')) == 0
    assert after.pop(book_reg(0, 'BOOK_STATUS')) == 0
    before.pop(book_reg(0, 'BOOK_STATUS'))
    assert after == before


def test_buffer_undefined_before_the_first_copy():
    host = [engine.HostCommand(5000 + 3000 * index, 'read', addr)
            for index, addr in enumerate([book_reg(0, 'BOOK_STATUS'), book_reg(0, 'BOOK_SPARE_LO'),
                                          book_reg(0, 'BOOK_WORD', 3)])]
    result = simulate({}, host=host, duration_ns=30000)
    assert [entry['expected'] for entry in result.host] == [0, None, None]


def test_clock_registers_are_left_to_the_checker():
    messages = [msg(1, series=OWN, side=BID, price=100, qty=10)]
    host = host_reads(OWN) + [engine.HostCommand(90000, 'read', book_reg(0, 'BOOK_CLOCK')),
                              engine.HostCommand(93000, 'read', directory_reg(0, 'UPDATE_CLOCK'))]
    result = simulate({(0, 'a'): singles(0, 'a', messages)}, host=host)
    write = next(index for index, entry in enumerate(result.host) if entry['kind'] == 'write')
    book_clock, update_clock = result.host[-2:]
    assert book_clock['expected'] is None and book_clock['clock'] == {'kind': 'book_clock', 'copy': write}
    assert update_clock['expected'] is None and update_clock['clock'] == {'kind': 'update_clock'}
