#!/usr/bin/env python3
"""Check that every block RAM of a synthesized netlist is written and read in one way.

usage: check_bram.py --read-order yosys|exchanged NETLIST.json

Yosys and nextpnr put the two halves of a 36-bit read in opposite order on
DOA and DOB, and no document or board settles which order the silicon has.
The design is kept to the case where that question reduces to one uniform
exchange of the read halves: every block RAM is a DP16KD (never PDPW16KD,
which nextpnr converts with its own order), both ports have one width, a
36-bit block only reads on port B, every write fills all the used byte
lanes of its word together, and no block has initial contents. Every 36-bit
block must read in the order given (yosys: word bits 17:0 on DOA,
exchanged: on DOB). A block placed by Yosys's own map reads in the yosys
order, because that map wires it so. Any other block is judged by its pins
against the words read_data and write_data that scripts/bram_map.v or
tx_queue_block names beside it, and must also write bits 17:0 on DIA.
"""
import collections
import json
import re
import sys

INITVALS = [f"INITVAL_{index:02X}" for index in range(64)]
WIDTHS = (1, 2, 4, 9, 18, 36)
ORDERS = {"yosys": 0, "exchanged": 18}
READ_PINS = [f"DOA{bit}" for bit in range(18)] + [f"DOB{bit}" for bit in range(18)]
WRITE_PINS = [f"DIA{bit}" for bit in range(18)] + [f"DIB{bit}" for bit in range(18)]


class NetlistError(Exception):
    pass


def top_module(netlist):
    tops = [module for module in netlist["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise NetlistError(f"{len(tops)} top modules in the netlist, expected 1")
    return tops[0]


def integer(cell_name, parameters, name, default):
    value = parameters.get(name, default)
    if isinstance(value, int):
        return value
    text = str(value).strip()
    try:
        if re.fullmatch(r"[01]+", text) and len(text) > 8:
            return int(text, 2)
        return int(text, 0)
    except ValueError:
        raise NetlistError(f"{cell_name}: cannot read {name} = {value!r}")


def nonzero_init(cell_name, parameters):
    for name in INITVALS:
        value = parameters.get(name)
        if value is None:
            continue
        text = str(value).strip().lower()
        if re.fullmatch(r"[01x]+", text):
            # nextpnr writes an undefined bit as zero
            if "1" in text:
                return name
        elif re.fullmatch(r"0x[0-9a-f_]+", text):
            if int(text[2:].replace("_", ""), 16):
                return name
        elif re.fullmatch(r"0b[01x_]+", text):
            if "1" in text[2:]:
                return name
        else:
            raise NetlistError(f"{cell_name}: cannot read {name} = {value!r}")
    return None


def pin(cell_name, connections, name):
    if name not in connections or len(connections[name]) != 1:
        raise NetlistError(f"{cell_name}: pin {name} missing or not one bit wide")
    return connections[name][0]


def constant(bit):
    return isinstance(bit, str)


def lanes(width, port):
    """Byte enable pin and data pins of each 9-bit lane of a write port."""
    if width == 36:
        data = [f"DIA{bit}" for bit in range(18)] + [f"DIB{bit}" for bit in range(18)]
        return [(f"ADA{lane}", data[9 * lane:9 * lane + 9]) for lane in range(4)]
    if width == 18:
        return [(f"AD{port}{lane}", [f"DI{port}{bit}" for bit in range(9 * lane, 9 * lane + 9)])
                for lane in range(2)]
    return []


def lane_faults(cell_name, connections, width, port):
    """Faults of one write port whose used lanes do not share one enable."""
    enables = set()
    unused = 0
    for enable_pin, data_pins in lanes(width, port):
        data = [pin(cell_name, connections, name) for name in data_pins]
        if all(constant(bit) for bit in data):
            unused += 1
            continue
        enables.add(str(pin(cell_name, connections, enable_pin)))
    if len(enables) > 1:
        return [f"port {port} byte enables carry {len(enables)} different signals"], unused
    if enables == {"0"}:
        return [f"port {port} byte enables of used lanes are tied low"], unused
    return [], unused


def named_word(netnames, cell_name, word):
    """Bits of the 36-bit word named in the cell's own scope or in the instance around it."""
    for scope in (cell_name, cell_name.rsplit(".", 1)[0]):
        entry = netnames.get(f"{scope}.{word}")
        if entry is not None and len(entry.get("bits", [])) == 36:
            return entry["bits"]
    return None


def orders_of(cell_name, connections, pins, word):
    """The orders whose pin-to-word-bit pairing every connected pin follows."""
    bits = [pin(cell_name, connections, name) for name in pins]
    found = []
    for order, shift in ORDERS.items():
        agree = disagree = 0
        for index, bit in enumerate(bits):
            expected = word[(index + shift) % 36]
            if constant(bit) or constant(expected):
                continue
            if bit == expected:
                agree += 1
            else:
                disagree += 1
        if agree and not disagree:
            found.append(order)
    return found


def order_faults(cell_name, cell, connections, netnames, read_order):
    if origin_of(cell) == "Yosys":
        if read_order != "yosys":
            return [f"reads in the yosys order (Yosys's own map), not the {read_order} order asked for"], "yosys"
        return [], "yosys"
    read_word = named_word(netnames, cell_name, "read_data")
    write_word = named_word(netnames, cell_name, "write_data")
    if read_word is None or write_word is None:
        return ["no read_data or write_data word is named beside it, as scripts/bram_map.v and "
                "tx_queue_block name them, so its order cannot be checked"], None
    faults = []
    if orders_of(cell_name, connections, WRITE_PINS, write_word) != ["yosys"]:
        faults.append("write bits 17:0 are not on DIA")
    reads = orders_of(cell_name, connections, READ_PINS, read_word)
    if len(reads) != 1:
        faults.append("read pins follow neither order")
        return faults, None
    if reads[0] != read_order:
        faults.append(f"reads in the {reads[0]} order, not the {read_order} order asked for")
    return faults, reads[0]


def group_of(cell_name):
    name = re.sub(r"\.\d+\.\d+$", "", cell_name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"^partition\d+\.", "partition*.", name)


def origin_of(cell):
    source = cell.get("attributes", {}).get("src", "")
    if "brams_map" in source:
        return "Yosys"
    return source.split(":")[0] or "unknown"


def check(netlist, read_order):
    module = top_module(netlist)
    netnames = module.get("netnames", {})
    faults = []
    groups = collections.OrderedDict()
    blocks = 0
    for cell_name, cell in sorted(module.get("cells", {}).items()):
        kind = cell.get("type")
        if kind == "PDPW16KD":
            faults.append(f"{cell_name}: PDPW16KD, which nextpnr converts with the other read order")
            continue
        if kind != "DP16KD":
            continue
        blocks += 1
        parameters = cell.get("parameters", {})
        connections = cell.get("connections", {})
        width_a = integer(cell_name, parameters, "DATA_WIDTH_A", 18)
        width_b = integer(cell_name, parameters, "DATA_WIDTH_B", 18)
        for width in (width_a, width_b):
            if width not in WIDTHS:
                raise NetlistError(f"{cell_name}: data width {width} is not a DP16KD width")
        cell_faults = []
        if width_a != width_b:
            cell_faults.append(f"mixed port widths {width_a} and {width_b}")

        unused = 0
        write_a = pin(cell_name, connections, "WEA")
        write_b = pin(cell_name, connections, "WEB")
        if width_a == 36:
            if write_b != "0":
                cell_faults.append("port B can write in the 36-bit mode")
            found, unused = lane_faults(cell_name, connections, 36, "A")
            cell_faults += found
        else:
            for port, write, width in (("A", write_a, width_a), ("B", write_b, width_b)):
                if write != "0":
                    found, skipped = lane_faults(cell_name, connections, width, port)
                    cell_faults += found
                    unused += skipped

        init = nonzero_init(cell_name, parameters)
        if init:
            cell_faults.append(f"initial contents in {init}")

        order = "-"
        if width_b == 36:
            found, order = order_faults(cell_name, cell, connections, netnames, read_order)
            cell_faults += found
        faults += [f"{cell_name}: {fault}" for fault in cell_faults]

        key = (group_of(cell_name), origin_of(cell), width_a, width_b,
               parameters.get("REGMODE_B", "NOREG"), order or "unknown")
        entry = groups.setdefault(key, [0, 0])
        entry[0] += 1
        entry[1] += unused
    if blocks == 0 and not faults:
        raise NetlistError("no DP16KD in the netlist")
    return blocks, groups, faults


def main(argv):
    if len(argv) != 3 or argv[0] != "--read-order" or argv[1] not in ORDERS or argv[2].startswith("-"):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    read_order = argv[1]
    try:
        with open(argv[2]) as handle:
            netlist = json.load(handle)
        blocks, groups, faults = check(netlist, read_order)
    except (OSError, ValueError, KeyError, TypeError, AttributeError, NetlistError) as error:
        print(f"check_bram: {error}", file=sys.stderr)
        return 1
    for (group, origin, width_a, width_b, regmode, order), (count, unused) in groups.items():
        print(f"check_bram: {count:3d} x {group} ({origin}), widths {width_a}/{width_b}, read {regmode}, "
              f"{unused} unused lanes, read order {order}")
    for fault in faults:
        print(f"check_bram: {fault}", file=sys.stderr)
    if faults:
        print(f"check_bram: {len(faults)} faults in {blocks} block RAMs", file=sys.stderr)
        return 1
    print(f"check_bram: {blocks} DP16KD, one width per block, whole-word writes, no initial contents, "
          f"36-bit reads in the {read_order} order")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
