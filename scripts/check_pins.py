#!/usr/bin/env python3
"""Check an LPF pin file against the ECP5 device database and the top-level ports.

usage: scripts/check_pins.py LPF (--netlist TOP.json | --ports PORTS.txt) [--top NAME] [--db IODB.json]

PORTS.txt has one port per line, "in|out|inout NAME" or "in|out|inout NAME[MSB:LSB]",
with "#" comments. A one-bit bus is named without an index, as nextpnr names it.
"""

import argparse
import json
import re
import sys

DEFAULT_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

BANK_VOLTS = {0: 3.3, 1: 3.3, 2: 1.8, 3: 1.8, 4: 3.3, 6: 1.8, 7: 1.8, 8: 3.3}

IO_VOLTS = {
    "LVCMOS33": 3.3, "LVTTL33": 3.3, "LVCMOS33D": 3.3,
    "LVCMOS25": 2.5, "LVCMOS25D": 2.5,
    "LVCMOS18": 1.8, "LVCMOS18D": 1.8,
    "LVCMOS15": 1.5, "LVCMOS12": 1.2,
}

DRIVES = {3.3: {"4", "8", "12", "16"}, 2.5: {"4", "8", "12", "16"},
          1.8: {"4", "8", "12", "16"}, 1.5: {"4", "8"}, 1.2: {"4", "8"}}

IOBUF_KEYS = {
    "IO_TYPE": None,
    "DRIVE": None,
    "SLEWRATE": {"FAST", "SLOW"},
    "PULLMODE": {"UP", "DOWN", "NONE", "KEEPER"},
    "HYSTERESIS": {"ON", "OFF"},
    "OPENDRAIN": {"ON", "OFF"},
    "CLAMP": {"ON", "OFF"},
}

CLOCK_MHZ = {"osc_25m": 25.0, "usb_clk": 60.0, "feed_rxc": 125.0}


class Fault(Exception):
    pass


def plan_bank(name):
    """Bank that the board's bank plan gives a port bit, or None when the plan says nothing."""
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", name)
    if match is None:
        return None
    base = match.group(1)
    index = int(match.group(2)) if match.group(2) is not None else 0
    side_bank = {0: 7, 1: 2}
    if base == "osc_25m" or base.startswith("usb_"):
        return 1
    if base in ("btn_rst_n", "led"):
        return 0
    sram = re.fullmatch(r"sram([01])_(\w+)", base)
    if sram:
        partition = int(sram.group(1))
        if sram.group(2) in ("clk", "a", "dq", "bw_n"):
            return {0: 6, 1: 3}[partition]
        return side_bank[partition]
    if base in ("feed_rxc", "feed_rx_ctl", "feed_txc", "feed_tx_ctl"):
        return side_bank.get(index // 2)
    if base in ("feed_rxd", "feed_txd"):
        return side_bank.get(index // 8)
    if base in ("cons_txc", "cons_tx_ctl", "mdc", "mdio"):
        return side_bank.get(index)
    if base == "cons_txd":
        return side_bank.get(index // 4)
    if base == "phy_rst_n":
        return side_bank.get(index // 3)
    return None


def read_device(path):
    try:
        db = json.load(open(path))
        package = db["packages"][PACKAGE]
        meta = {(m["col"], m["row"], m["pio"]): m for m in db["pio_metadata"]}
    except (OSError, ValueError, KeyError) as error:
        raise Fault(f"{path}: cannot read the device database: {error}")
    pins = {}
    for pin, loc in package.items():
        info = meta.get((loc["col"], loc["row"], loc["pio"]))
        if info is None:
            raise Fault(f"{path}: pin {pin} has no metadata")
        pins[pin] = (info["bank"], info.get("function", ""))
    return pins


def base_name(name):
    return name.split("[", 1)[0]


def expand(name, msb, lsb):
    # a one-bit bus carries no index, as nextpnr names it
    if msb is None or msb == lsb:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def read_ports_file(path):
    ports = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Fault(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        match = re.fullmatch(r"(in|out|inout)\s+([A-Za-z_]\w*)(?:\[(\d+):(\d+)\])?", text)
        if not match:
            raise Fault(f"{path}:{number}: cannot parse port line: {line.strip()}")
        direction, name = match.group(1), match.group(2)
        msb = int(match.group(3)) if match.group(3) is not None else None
        lsb = int(match.group(4)) if match.group(4) is not None else None
        for bit in expand(name, msb, lsb):
            if bit in ports:
                raise Fault(f"{path}:{number}: port {bit} listed twice")
            ports[bit] = direction
    if not ports:
        raise Fault(f"{path}: no ports")
    return ports


def read_netlist(path, top):
    try:
        modules = json.load(open(path))["modules"]
    except (OSError, ValueError, KeyError) as error:
        raise Fault(f"{path}: cannot read the netlist: {error}")
    if top is None:
        tops = [name for name, module in modules.items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            raise Fault(f"{path}: cannot tell the top module, give --top")
        top = tops[0]
    if top not in modules:
        raise Fault(f"{path}: no module {top}")
    ports = {}
    directions = {"input": "in", "output": "out", "inout": "inout"}
    for name, port in modules[top].get("ports", {}).items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1:
            bits = [name]
        elif port.get("upto", 0):
            bits = [f"{name}[{offset + width - 1 - k}]" for k in range(width)]
        else:
            bits = [f"{name}[{offset + k}]" for k in range(width)]
        for bit in bits:
            ports[bit] = directions[port["direction"]]
    if not ports:
        raise Fault(f"{path}: module {top} has no ports")
    return ports


def statements(path):
    """Yield (line, words) for each statement of an LPF file."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Fault(f"{path}: {error.strerror}")
    text = "\n".join(re.sub(r"(#|//).*", "", line) for line in text.split("\n"))
    line = 1
    start = None
    current = ""
    for char in text:
        if char == ";":
            if start is None:
                raise Fault(f"{path}:{line}: empty statement")
            yield start, tokenize(current, path, start)
            current = ""
            start = None
            continue
        if start is None and not char.isspace():
            start = line
        if char == "\n":
            line += 1
        current += char
    if start is not None:
        raise Fault(f"{path}:{start}: statement not closed with ';': {current.strip()[:60]}")


def tokenize(text, path, line):
    words = []
    for match in re.finditer(r'"([^"]*)"|(\S+)', text):
        if match.group(2) is not None and '"' in match.group(2):
            raise Fault(f"{path}:{line}: unbalanced quote: {text.strip()[:60]}")
        words.append(match.group(1) if match.group(1) is not None else match.group(2))
    return words


def read_lpf(path):
    locate = {}
    iobuf = {}
    frequency = {}
    nets = {}
    for line, words in statements(path):
        where = f"{path}:{line}"
        verb = words[0].upper()
        if verb == "LOCATE":
            if len(words) != 5 or words[1].upper() != "COMP" or words[3].upper() != "SITE":
                raise Fault(f"{where}: cannot parse LOCATE: {' '.join(words)}")
            port, site = words[2], words[4]
            if port in locate:
                raise Fault(f"{where}: {port} located twice (first at line {locate[port][1]})")
            locate[port] = (site, line)
        elif verb == "IOBUF":
            if len(words) < 4 or words[1].upper() != "PORT":
                raise Fault(f"{where}: cannot parse IOBUF: {' '.join(words)}")
            port = words[2]
            if port in iobuf:
                raise Fault(f"{where}: {port} has two IOBUF statements (first at line {iobuf[port][1]})")
            attrs = {}
            for item in words[3:]:
                match = re.fullmatch(r"(\w+)=(\S+)", item)
                if not match:
                    raise Fault(f"{where}: cannot parse IOBUF attribute: {item}")
                key, value = match.group(1).upper(), match.group(2).upper()
                if key not in IOBUF_KEYS:
                    raise Fault(f"{where}: unknown IOBUF attribute {key}")
                if IOBUF_KEYS[key] is not None and value not in IOBUF_KEYS[key]:
                    raise Fault(f"{where}: {key}={value} is not one of {sorted(IOBUF_KEYS[key])}")
                attrs[key] = value
            iobuf[port] = (attrs, line)
        elif verb == "FREQUENCY":
            if len(words) != 5 or words[1].upper() not in ("PORT", "NET"):
                raise Fault(f"{where}: cannot parse FREQUENCY: {' '.join(words)}")
            scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}.get(words[4].upper())
            try:
                value = float(words[3]) * scale
            except (ValueError, TypeError):
                raise Fault(f"{where}: cannot parse frequency {words[3]} {words[4]}")
            target = frequency if words[1].upper() == "PORT" else nets
            if words[2] in target:
                raise Fault(f"{where}: second FREQUENCY for {words[2]}")
            target[words[2]] = (value, line)
        elif verb in ("BLOCK", "SYSCONFIG"):
            pass
        else:
            raise Fault(f"{where}: cannot parse statement: {' '.join(words)[:60]}")
    return locate, iobuf, frequency, nets


def check(lpf, ports, pins):
    locate, iobuf, frequency, nets = read_lpf(lpf)
    faults = []

    def fault(line, message):
        faults.append((line, message))

    # every port bit constrained, nothing else
    for port in ports:
        if port not in locate:
            fault(0, f"port {port} not constrained: no LOCATE")
        if port not in iobuf:
            fault(0, f"port {port} not constrained: no IOBUF")
    for table, what in ((locate, "LOCATE"), (iobuf, "IOBUF"), (frequency, "FREQUENCY")):
        for port, (_, line) in table.items():
            if port not in ports:
                fault(line, f"{what} of unknown port {port}")

    # pins exist, used once, not configuration or VREF
    used = {}
    for port, (site, line) in sorted(locate.items(), key=lambda item: item[1][1]):
        if site not in pins:
            fault(line, f"{port}: pin {site} does not exist in {PACKAGE}")
            continue
        if site in used:
            fault(line, f"{port}: pin {site} already used by {used[site]}")
        used[site] = port
        bank, function = pins[site]
        if bank == 8:
            fault(line, f"{port}: pin {site} is a configuration pin ({function})")
        if function.startswith("VREF"):
            fault(line, f"{port}: pin {site} is a VREF pin ({function}), kept free")

    # standards, voltages per bank, bank plan
    volts = {}
    for port, (attrs, line) in iobuf.items():
        standard = attrs.get("IO_TYPE")
        if standard is None:
            fault(line, f"{port}: no IO_TYPE")
            continue
        if standard not in IO_VOLTS:
            fault(line, f"{port}: unknown IO_TYPE {standard}")
            continue
        if port not in locate or locate[port][0] not in pins:
            continue
        site = locate[port][0]
        bank = pins[site][0]
        vccio = IO_VOLTS[standard]
        volts.setdefault(bank, {}).setdefault(vccio, []).append(port)
        if BANK_VOLTS.get(bank) != vccio:
            fault(line, f"{port}: {standard} needs {vccio} V but bank {bank} is planned at {BANK_VOLTS.get(bank)} V")
        planned = plan_bank(port)
        if planned is not None and planned != bank:
            fault(line, f"{port}: pin {site} is in bank {bank}, the bank plan puts it in bank {planned}")
        direction = ports.get(port)
        if direction in ("out", "inout"):
            if "DRIVE" not in attrs:
                fault(line, f"{port}: output without DRIVE")
            elif attrs["DRIVE"] not in DRIVES[vccio]:
                fault(line, f"{port}: DRIVE={attrs['DRIVE']} not available for {standard}")
            if "SLEWRATE" not in attrs:
                fault(line, f"{port}: output without SLEWRATE")
        elif direction == "in" and ("DRIVE" in attrs or "SLEWRATE" in attrs):
            fault(line, f"{port}: DRIVE or SLEWRATE on an input")
    for bank, by_volts in sorted(volts.items()):
        if len(by_volts) > 1:
            mixed = ", ".join(f"{v} V ({by_volts[v][0]})" for v in sorted(by_volts))
            fault(0, f"bank {bank} mixes I/O voltages: {mixed}")

    # clock inputs
    for port in ports:
        mhz = CLOCK_MHZ.get(base_name(port))
        if mhz is None:
            continue
        if port not in frequency:
            fault(0, f"clock input {port} has no FREQUENCY PORT")
        elif abs(frequency[port][0] - mhz) > 1e-6:
            fault(frequency[port][1], f"clock input {port} at {frequency[port][0]} MHz, expected {mhz} MHz")
        if port not in locate or locate[port][0] not in pins:
            continue
        site, line = locate[port]
        function = pins[site][1]
        if port == "osc_25m":
            if function != "URC_GPLL1T_IN":
                fault(line, f"osc_25m on {site} ({function or 'no function'}), not on URC_GPLL1T_IN")
        elif not function.startswith("PCLKT"):
            fault(line, f"clock input {port} on {site} ({function or 'no function'}), not on a PCLK pin")

    return faults, locate, iobuf, frequency, nets, volts


def main():
    parser = argparse.ArgumentParser(description="check an LPF against the device and the top-level ports")
    parser.add_argument("lpf")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="Yosys JSON netlist of the top level")
    source.add_argument("--ports", help="plain port list")
    parser.add_argument("--top", help="top module in the netlist")
    parser.add_argument("--db", default=DEFAULT_DB, help="Trellis iodb.json of the device")
    args = parser.parse_args()

    try:
        pins = read_device(args.db)
        ports = read_netlist(args.netlist, args.top) if args.netlist else read_ports_file(args.ports)
        faults, locate, iobuf, frequency, nets, volts = check(args.lpf, ports, pins)
    except Fault as error:
        print(f"check_pins: {error}", file=sys.stderr)
        return 1

    if faults:
        for line, message in sorted(faults):
            where = f"{args.lpf}:{line}" if line else args.lpf
            print(f"check_pins: {where}: {message}", file=sys.stderr)
        print(f"check_pins: {len(faults)} fault(s)", file=sys.stderr)
        return 1

    print(f"check_pins: {args.lpf}: {len(ports)} port bits on {len(locate)} pins, all checks pass")
    for bank in sorted(volts):
        used = sum(len(v) for v in volts[bank].values())
        total = sum(1 for b, _ in pins.values() if b == bank)
        print(f"  bank {bank}: {used} of {total} pins at {list(volts[bank])[0]} V")
    for net, (mhz, _) in sorted(nets.items()):
        print(f"  FREQUENCY NET {net}: {mhz} MHz (net name not checked)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
