#!/usr/bin/env python3
"""Check that every block RAM of a synthesized netlist is written and read in one way.

usage: check_bram.py NETLIST.json

Yosys and nextpnr put the two halves of a 36-bit read in opposite order on
DOA and DOB, and no document or board settles which order the silicon has.
The design is kept to the case where that question reduces to one uniform
exchange of the read halves: every block RAM is a DP16KD (never PDPW16KD,
which nextpnr converts with its own order), both ports have one width, a
36-bit block only reads on port B, every write fills all the used byte
lanes of its word together, and no block has initial contents.
"""
import collections
import json
import re
import sys

INITVALS = [f"INITVAL_{index:02X}" for index in range(64)]
WIDTHS = (1, 2, 4, 9, 18, 36)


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


def group_of(cell_name):
    name = re.sub(r"\.\d+\.\d+$", "", cell_name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"^partition\d+\.", "partition*.", name)


def origin_of(cell):
    source = cell.get("attributes", {}).get("src", "")
    if "brams_map" in source:
        return "Yosys"
    return source.split(":")[0] or "unknown"


def check(netlist):
    module = top_module(netlist)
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
        faults += [f"{cell_name}: {fault}" for fault in cell_faults]

        key = (group_of(cell_name), origin_of(cell), width_a, width_b,
               parameters.get("REGMODE_B", "NOREG"))
        entry = groups.setdefault(key, [0, 0])
        entry[0] += 1
        entry[1] += unused
    if blocks == 0 and not faults:
        raise NetlistError("no DP16KD in the netlist")
    return blocks, groups, faults


def main(argv):
    if len(argv) != 1 or argv[0].startswith("-"):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        with open(argv[0]) as handle:
            netlist = json.load(handle)
        blocks, groups, faults = check(netlist)
    except (OSError, ValueError, KeyError, TypeError, AttributeError, NetlistError) as error:
        print(f"check_bram: {error}", file=sys.stderr)
        return 1
    for (group, origin, width_a, width_b, regmode), (count, unused) in groups.items():
        print(f"check_bram: {count:3d} x {group} ({origin}), widths {width_a}/{width_b}, read {regmode}, "
              f"{unused} unused lanes")
    for fault in faults:
        print(f"check_bram: {fault}", file=sys.stderr)
    if faults:
        print(f"check_bram: {len(faults)} faults in {blocks} block RAMs", file=sys.stderr)
        return 1
    print(f"check_bram: {blocks} DP16KD, one width per block, whole-word writes, no initial contents")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
