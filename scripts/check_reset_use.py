#!/usr/bin/env python3
"""Check that no asynchronously asserted reset is used as data outside its own reset.

usage: check_reset_use.py NETLIST.json

The exit code is 0 when nothing is found, 1 for findings, and 2 when the
netlist cannot be checked: a missing section, an unknown cell on a traced
path, or a flip-flop mode of no known meaning.
"""
import collections
import json
import re
import sys
import time

COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_COMB", "DELAYG", "$_TBUF_"}
# cells whose inputs a traced path may end on without being sampled by a flip-flop
ENDPOINTS = {"ODDRX1F", "IDDRX1F", "EHXPLLL", "$scopeinfo"}
RAMS = {"DP16KD", "TRELLIS_DPR16X4"}
FLOP = "TRELLIS_FF"

SUFFIX = re.compile(r"_TRELLIS_FF_Q(_\d+)?$")
GENERATED = re.compile(r"_TRELLIS_FF_|_LUT4_|_CCU2C_|_DPR16X4_|_DP16KD_|\$")


class NetlistError(Exception):
    pass


def bits_of(connection):
    return [bit for bit in connection if isinstance(bit, int)]


def lut_depends(init, pin):
    step = 1 << pin
    return any(init[index] != init[index ^ step] for index in range(16))


def lut_value(init, inputs):
    # inputs in the order A B C D, each 0, 1 or None
    unknown = [pin for pin, value in enumerate(inputs) if value is None]
    base = sum(value << pin for pin, value in enumerate(inputs) if value)
    seen = set()
    for choice in range(1 << len(unknown)):
        index = base
        for position, pin in enumerate(unknown):
            if choice >> position & 1:
                index |= 1 << pin
        seen.add(init[index])
        if len(seen) > 1:
            return None
    return seen.pop()


def ccu2c_outputs(parameters, values):
    init = [parse_init(parameters["INIT0"]), parse_init(parameters["INIT1"])]
    inject = [parameters.get("INJECT1_0", "YES").strip() == "YES",
              parameters.get("INJECT1_1", "YES").strip() == "YES"]
    names = ["CIN", "A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"]
    unknown = [name for name in names if values[name] is None]
    results = {"S0": set(), "S1": set(), "COUT": set()}
    for choice in range(1 << len(unknown)):
        v = dict(values)
        for position, name in enumerate(unknown):
            v[name] = choice >> position & 1
        carry = v["CIN"]
        for half in range(2):
            lut4 = init[half][v[f"A{half}"] | v[f"B{half}"] << 1 | v[f"C{half}"] << 2 | v[f"D{half}"] << 3]
            lut2 = init[half][v[f"A{half}"] | v[f"B{half}"] << 1]
            results[f"S{half}"].add(lut4 ^ (0 if inject[half] else carry))
            carry = (lut4 & carry) | ((1 - lut4) & (0 if inject[half] else lut2))
        results["COUT"].add(carry)
    return {name: (found.pop() if len(found) == 1 else None) for name, found in results.items()}


def parse_init(text):
    text = str(text).strip()
    if not re.fullmatch(r"[01]{16}", text):
        raise NetlistError(f"LUT INIT {text!r} is not 16 binary digits")
    return [int(text[15 - index]) for index in range(16)]


class Netlist:
    def __init__(self, data):
        modules = data.get("modules")
        if not isinstance(modules, dict) or not modules:
            raise NetlistError("no modules section")
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise NetlistError(f"{len(tops)} top modules")
        top = modules[tops[0]]
        for section in ("cells", "netnames", "ports"):
            if section not in top:
                raise NetlistError(f"top module {tops[0]} has no {section} section")
        self.cells = top["cells"]
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.inputs = {}
        for port, entry in top["ports"].items():
            for index, bit in enumerate(entry.get("bits", [])):
                if isinstance(bit, int) and entry.get("direction") in ("input", "inout"):
                    self.inputs[bit] = f"{port}[{index}]"
        for name, cell in self.cells.items():
            for key in ("type", "connections"):
                if key not in cell:
                    raise NetlistError(f"cell {name} has no {key}")
            directions = cell.get("port_directions", {})
            for port, connection in cell["connections"].items():
                if port not in directions:
                    raise NetlistError(f"cell {name} ({cell['type']}) port {port} has no direction")
                for bit in bits_of(connection):
                    if directions[port] == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))
        self.top_src = top.get("attributes", {}).get("src", "").split(":")[0]
        self.scopes = {}
        for name, cell in self.cells.items():
            if cell["type"] == "$scopeinfo":
                self.scopes[name] = cell.get("attributes", {}).get("module_src", "").split(":")[0]
        self.names = collections.defaultdict(list)
        for wire, entry in top["netnames"].items():
            for index, bit in enumerate(entry.get("bits", [])):
                if isinstance(bit, int):
                    self.names[bit].append(wire if len(entry["bits"]) == 1 else f"{wire}[{index}]")
        self.luts = {}
        self.described = {}

    def net(self, cell_name, port):
        connection = self.cells[cell_name]["connections"].get(port)
        if not connection:
            return None
        if len(connection) != 1:
            raise NetlistError(f"cell {cell_name} port {port} is {len(connection)} bits wide")
        return connection[0]

    def lut_init(self, cell_name):
        if cell_name not in self.luts:
            self.luts[cell_name] = parse_init(self.cells[cell_name]["parameters"]["INIT"])
        return self.luts[cell_name]

    def owned(self, name, source_file):
        # a net name of the instance whose module the source file holds
        instance = name.rsplit(".", 1)[0] if "." in name else ""
        module_file = self.scopes.get(instance) if instance else self.top_src
        return module_file == source_file and not GENERATED.search(name)

    def flop_name(self, cell_name):
        # the register's own name, else the instance and the source line
        if cell_name in self.described:
            return self.described[cell_name]
        source_file = self.src(cell_name).split(":")[0]
        q = self.net(cell_name, "Q")
        names = self.names.get(q, [])
        stem = SUFFIX.sub("", cell_name)
        own = sorted(name for name in names if self.owned(name, source_file))
        register_names = [name for name in own if name == stem or name.startswith(stem + "[")]
        if register_names:
            result = register_names[0]
        elif own:
            result = own[0]
        else:
            cell = self.cells[cell_name]
            nearby = list(bits_of(cell["connections"].get("DI", [])))
            for sink, _ in self.sinks.get(q, []):
                directions = self.cells[sink]["port_directions"]
                for port, connection in self.cells[sink]["connections"].items():
                    if directions[port] == "output":
                        nearby.extend(bits_of(connection))
            instances = sorted({name.rsplit(".", 1)[0] for bit in nearby for name in self.names.get(bit, [])
                                if "." in name and self.owned(name, source_file)})
            result = f"{instances[0]}.<{self.src(cell_name)}>" if len(instances) == 1 else stem
        self.described[cell_name] = result
        return result

    def src(self, cell_name):
        # the design's own source, not the library's cell map
        text = self.cells[cell_name].get("attributes", {}).get("src", "")
        for part in text.split("|"):
            if part and "/share/yosys/" not in part:
                return re.sub(r"\.\d+(-\d+\.\d+)?$", "", part)
        return "no source line"

    def net_name(self, bit):
        if bit in self.inputs:
            return self.inputs[bit]
        clean = sorted((name for name in self.names.get(bit, []) if not GENERATED.search(name)),
                       key=lambda n: (len(n), n))
        return clean[0] if clean else f"net {bit}"


class Flop:
    def __init__(self, netlist, name):
        cell = netlist.cells[name]
        parameters = cell.get("parameters", {})
        self.clock = netlist.net(name, "CLK")
        self.d = netlist.net(name, "DI")
        self.ce = netlist.net(name, "CE")
        self.lsr = netlist.net(name, "LSR")
        self.q = netlist.net(name, "Q")
        self.cemux = str(parameters.get("CEMUX", "1")).strip()
        self.lsrmux = str(parameters.get("LSRMUX", "LSR")).strip()
        self.srmode = str(parameters.get("SRMODE", "LSR_OVER_CE")).strip()
        self.regset = str(parameters.get("REGSET", "RESET")).strip()
        if self.cemux not in ("1", "0", "CE", "INV"):
            raise NetlistError(f"{name}: CEMUX {self.cemux!r}")
        if self.lsrmux not in ("LSR", "INV"):
            raise NetlistError(f"{name}: LSRMUX {self.lsrmux!r}")
        if self.srmode not in ("LSR_OVER_CE", "ASYNC"):
            raise NetlistError(f"{name}: SRMODE {self.srmode!r}")
        if self.regset not in ("RESET", "SET"):
            raise NetlistError(f"{name}: REGSET {self.regset!r}")
        if str(parameters.get("CLKMUX", "CLK")).strip() != "CLK":
            raise NetlistError(f"{name}: CLKMUX {parameters.get('CLKMUX')!r}")
        if str(parameters.get("LSRMODE", "LSR")).strip() != "LSR":
            raise NetlistError(f"{name}: LSRMODE {parameters.get('LSRMODE')!r}")
        if not isinstance(self.clock, int):
            raise NetlistError(f"{name}: clock is {self.clock!r}")

    def lsr_active(self, value):
        if value is None:
            return None
        return value if self.lsrmux == "LSR" else 1 - value

    def ce_active(self, value):
        if self.cemux == "1":
            return 1
        if self.cemux == "0":
            return 0
        if value is None:
            return None
        return value if self.cemux == "CE" else 1 - value


class Checker:
    def __init__(self, netlist):
        self.netlist = netlist
        self.flops = {name: Flop(netlist, name) for name, cell in netlist.cells.items() if cell["type"] == FLOP}
        self.find_chains()
        self.leaf_memo = {}
        self.resets = collections.defaultdict(set)
        self.cleared = set()
        for output in self.outputs:
            self.force(output)

    # reset synchronizer chains
    def find_chains(self):
        def async_set(flop):
            return flop.srmode == "ASYNC" and flop.regset == "SET" and isinstance(flop.lsr, int)

        candidates = {name for name, flop in self.flops.items() if async_set(flop)}
        stage = set()
        for name in candidates:
            flop = self.flops[name]
            if flop.d in ("0", "1"):
                stage.add(name)
                continue
            driver = self.netlist.driver.get(flop.d)
            if driver and driver[0] in candidates and driver[1] == "Q":
                previous = self.flops[driver[0]]
                if previous.clock == flop.clock and previous.lsr == flop.lsr:
                    stage.add(name)
        self.stages = stage
        followed = set()
        for name in stage:
            driver = self.netlist.driver.get(self.flops[name].d)
            if driver and driver[0] in stage:
                followed.add(driver[0])
        self.outputs = sorted(stage - followed)

    # leaves of the asynchronous assertion cone of a net
    def leaves(self, bit, path=()):
        if bit in self.leaf_memo:
            return self.leaf_memo[bit]
        if bit in path:
            raise NetlistError(f"combinational loop through {self.netlist.net_name(bit)} in a reset cone")
        netlist = self.netlist
        driver = netlist.driver.get(bit)
        if driver is None:
            result = frozenset([netlist.inputs.get(bit, f"undriven {netlist.net_name(bit)}")])
        else:
            cell_name, port = driver
            kind = netlist.cells[cell_name]["type"]
            if kind == FLOP:
                if cell_name in self.stages:
                    result = self.leaves(self.flops[cell_name].lsr, path + (bit,))
                else:
                    result = frozenset([cell_name])
            elif kind in COMBINATIONAL:
                result = frozenset()
                for source in self.inputs_to(cell_name, port):
                    result |= self.leaves(source, path + (bit,))
            elif kind in ENDPOINTS or kind in RAMS:
                result = frozenset([f"{cell_name}.{port}"])
            else:
                raise NetlistError(f"unknown cell {cell_name} ({kind}) in the cone of a reset")
        self.leaf_memo[bit] = result
        return result

    def inputs_to(self, cell_name, output):
        cell = self.netlist.cells[cell_name]
        directions = cell["port_directions"]
        inputs = []
        for port, connection in cell["connections"].items():
            if directions[port] != "input":
                continue
            if cell["type"] == "LUT4" and not lut_depends(self.netlist.lut_init(cell_name), "ABCD".index(port)):
                continue
            inputs.extend(bits_of(connection))
        return inputs

    # outputs of a cell that a change on one input pin can reach without a clock
    def through(self, cell_name, port):
        cell = self.netlist.cells[cell_name]
        kind = cell["type"]
        if kind == "LUT4":
            if port not in "ABCD" or not lut_depends(self.netlist.lut_init(cell_name), "ABCD".index(port)):
                return []
        elif kind == "TRELLIS_DPR16X4":
            if not port.startswith("RAD"):
                return []
        directions = cell["port_directions"]
        outputs = []
        for name, connection in cell["connections"].items():
            if directions[name] == "output":
                outputs.extend(bits_of(connection))
        return outputs

    # three-valued evaluation of one reset output at 1
    def evaluate(self, cell_name, value):
        cell = self.netlist.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]

        def pin(port):
            connection = connections.get(port)
            if not connection:
                return 0
            bit = connection[0]
            if bit in ("0", "1"):
                return int(bit)
            return value.get(bit)

        if kind == "LUT4":
            return {connections["Z"][0]: lut_value(self.netlist.lut_init(cell_name), [pin(p) for p in "ABCD"])}
        if kind == "CCU2C":
            names = ["CIN", "A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"]
            known = {name: pin(name) for name in names}
            outputs = ccu2c_outputs(cell["parameters"], known)
            return {connections[port][0]: outputs[port] for port in outputs if connections.get(port)}
        if kind == "PFUMX":
            select, one, zero = pin("C0"), pin("ALUT"), pin("BLUT")
            result = one if select == 1 else zero if select == 0 else (one if one == zero else None)
            return {connections["Z"][0]: result}
        if kind == "L6MUX21":
            select, one, zero = pin("SD"), pin("D1"), pin("D0")
            result = one if select == 1 else zero if select == 0 else (one if one == zero else None)
            return {connections["Z"][0]: result}
        if kind == "DELAYG":
            return {connections["Z"][0]: pin("A")}
        return {}

    def force(self, output):
        netlist = self.netlist
        start = self.flops[output].q
        value = {start: 1}
        queue = collections.deque([start])
        touched = set()
        while queue:
            bit = queue.popleft()
            for cell_name, port in netlist.sinks.get(bit, []):
                kind = netlist.cells[cell_name]["type"]
                if kind == FLOP:
                    touched.add(cell_name)
                    continue
                if kind not in COMBINATIONAL:
                    continue
                for out_bit, result in self.evaluate(cell_name, value).items():
                    if isinstance(out_bit, int) and result is not None and out_bit not in value:
                        value[out_bit] = result
                        queue.append(out_bit)

        def known(bit):
            if bit is None:
                return None
            if bit in ("0", "1"):
                return int(bit)
            return value.get(bit)

        for name in touched:
            flop = self.flops[name]
            if flop.lsr is not None and flop.lsr_active(known(flop.lsr)) == 1:
                self.resets[name].add(output)
                if flop.srmode == "ASYNC":
                    self.cleared.add(name)
            elif flop.ce_active(known(flop.ce) if flop.ce is not None else 1) == 1 and known(flop.d) is not None:
                self.resets[name].add(output)

    def reset_leaves(self, output):
        return self.leaves(self.flops[output].lsr)

    def covered(self, flop_name, leaves):
        # every leaf that asserts the source also asserts one of the flip-flop's resets
        own = set()
        for output in self.resets.get(flop_name, ()):
            own |= self.reset_leaves(output)
        return own >= leaves

    # flip-flop and storage inputs that a net reaches through logic
    def reach(self, start):
        netlist = self.netlist
        seen = {start}
        queue = collections.deque([start])
        found = []
        while queue:
            bit = queue.popleft()
            for cell_name, port in netlist.sinks.get(bit, []):
                kind = netlist.cells[cell_name]["type"]
                if kind == FLOP or kind in RAMS and not (kind == "TRELLIS_DPR16X4" and port.startswith("RAD")):
                    found.append((cell_name, port, bit == start))
                    continue
                if kind in ENDPOINTS:
                    continue
                if kind not in COMBINATIONAL and kind not in RAMS:
                    raise NetlistError(f"unknown cell {cell_name} ({kind}) on a path from "
                                       f"{netlist.net_name(start)}")
                for out_bit in self.through(cell_name, port):
                    if out_bit not in seen:
                        seen.add(out_bit)
                        queue.append(out_bit)
        return found

    def ram_outputs(self, cell_name, clock):
        # outputs of a RAM that its contents reach on the given clock
        netlist = self.netlist
        cell = netlist.cells[cell_name]
        connections = cell["connections"]
        if cell["type"] == "TRELLIS_DPR16X4":
            return bits_of(connections.get("DO", [])) if netlist.net(cell_name, "WCK") == clock else []
        outputs = []
        for side in "AB":
            if netlist.net(cell_name, f"CLK{side}") == clock:
                for port, connection in connections.items():
                    if port.startswith(f"DO{side}"):
                        outputs.extend(bits_of(connection))
        return outputs

    def ram_clocks(self, cell_name):
        netlist = self.netlist
        if netlist.cells[cell_name]["type"] == "TRELLIS_DPR16X4":
            return {netlist.net(cell_name, "WCK")}
        return {netlist.net(cell_name, "CLKA"), netlist.net(cell_name, "CLKB")}

    def sources(self):
        # reset outputs, then flags that one of them clears asynchronously
        result = [(output, self.reset_leaves(output), None) for output in self.outputs]
        for name, flop in self.flops.items():
            if name in self.stages or name not in self.cleared:
                continue
            result.append((name, self.leaves(flop.lsr), flop.clock))
        return result

    def run(self):
        netlist = self.netlist
        findings = {}
        unreset = collections.defaultdict(list)
        self.allowed = collections.Counter()
        for source, leaves, own_clock in self.sources():
            start = self.flops[source].q
            for cell_name, port, direct in self.reach(start):
                kind = netlist.cells[cell_name]["type"]
                if kind in RAMS:
                    clocks = self.ram_clocks(cell_name)
                    if own_clock is not None:
                        clocks &= {own_clock}
                    for clock in clocks:
                        unreset[(leaves, clock)].append((source, cell_name))
                    continue
                flop = self.flops[cell_name]
                if own_clock is not None and flop.clock != own_clock:
                    continue
                if port == "CLK":
                    findings.setdefault((source, cell_name), (None, "drives its clock pin"))
                elif port == "LSR" and flop.srmode == "ASYNC":
                    self.allowed["asynchronous set or reset pins"] += 1
                elif port == "DI" and direct:
                    self.allowed["synchronizer stages"] += 1
                elif cell_name in self.stages or self.covered(cell_name, leaves):
                    self.allowed["flip-flops reset with the source"] += 1
                elif self.resets.get(cell_name):
                    findings.setdefault((source, cell_name), (None, self.reset_text(cell_name)))
                else:
                    self.allowed["registers without reset, followed"] += 1
                    unreset[(leaves, flop.clock)].append((source, cell_name))
        for (leaves, clock), seeds in unreset.items():
            for source, reached, seed, why in self.follow(leaves, clock, seeds):
                findings.setdefault((source, reached), (seed, why))
        return [(source, reached, seed, why) for (source, reached), (seed, why) in findings.items()]

    def reset_text(self, flop_name):
        names = sorted(self.netlist.flop_name(output) for output in self.resets[flop_name])
        return "reset by " + ", ".join(names)

    def follow(self, leaves, clock, seeds):
        # state of flip-flops outside every reset, followed to the reset flip-flops it reaches
        netlist = self.netlist
        origin = {}
        queue = collections.deque()
        for source, cell_name in seeds:
            if cell_name not in origin:
                origin[cell_name] = (source, cell_name)
                queue.append(cell_name)
        findings = []
        reported = set()
        while queue:
            node = queue.popleft()
            if netlist.cells[node]["type"] in RAMS:
                starts = self.ram_outputs(node, clock)
            else:
                starts = [self.flops[node].q]
            for start in starts:
                for cell_name, port, _ in self.reach(start):
                    if cell_name in origin:
                        continue
                    kind = netlist.cells[cell_name]["type"]
                    if kind in RAMS:
                        if clock in self.ram_clocks(cell_name):
                            origin[cell_name] = origin[node]
                            queue.append(cell_name)
                        continue
                    flop = self.flops[cell_name]
                    if flop.clock != clock or port == "CLK" or port == "LSR" and flop.srmode == "ASYNC":
                        continue
                    if cell_name in self.stages or self.covered(cell_name, leaves):
                        continue
                    if self.resets.get(cell_name):
                        if cell_name not in reported:
                            reported.add(cell_name)
                            source, seed = origin[node]
                            findings.append((source, cell_name, seed, self.reset_text(cell_name)))
                        continue
                    origin[cell_name] = origin[node]
                    queue.append(cell_name)
        return findings


def register(name):
    return re.sub(r"\[\d+\]$", "", name)


def report(checker, findings):
    netlist = checker.netlist
    direct = collections.OrderedDict()
    through = collections.OrderedDict()
    for source, reached, seed, why in findings:
        head = f"{netlist.flop_name(source)} ({netlist.src(source)})"
        if seed is None:
            key = (head, register(netlist.flop_name(reached)), netlist.src(reached), why)
            direct[key] = direct.get(key, 0) + 1
        else:
            key = (head, register(netlist.flop_name(seed)), netlist.src(seed))
            through.setdefault(key, {}).setdefault(register(netlist.flop_name(reached)), why)
    lines = []
    for (head, reached, src, why), count in sorted(direct.items()):
        bits = f"{count} bits, " if count > 1 else ""
        lines.append(f"{head} reaches {reached} ({bits}{src}), {why}")
    for (head, seed, src), reached in sorted(through.items()):
        examples = ", ".join(f"{name} ({why})" for name, why in sorted(reached.items())[:3])
        lines.append(f"{head} reaches {seed} ({src}), which no reset clears, and through it "
                     f"{len(reached)} registers not reset with it: {examples}")
    return lines


def main(argv):
    if len(argv) != 1 or argv[0].startswith("-"):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    started = time.time()
    try:
        with open(argv[0]) as handle:
            data = json.load(handle)
        checker = Checker(Netlist(data))
        if not checker.outputs:
            raise NetlistError("no reset synchronizer output found")
        findings = checker.run()
        lines = report(checker, findings)
    except (OSError, ValueError, KeyError, NetlistError) as error:
        print(f"check_reset_use: {error}", file=sys.stderr)
        return 2
    flags = sum(1 for source in checker.sources() if source[2] is not None)
    allowed = ", ".join(f"{count} to {what}" for what, count in sorted(checker.allowed.items()))
    summary = (f"{len(checker.outputs)} reset synchronizer outputs and {flags} flip-flops they clear "
               f"asynchronously, reaching {allowed or 'nothing'}, {time.time() - started:.0f} s")
    if lines:
        for line in lines:
            print(f"check_reset_use: {line}")
        print(f"check_reset_use: {len(lines)} findings ({summary})", file=sys.stderr)
        return 1
    print(f"check_reset_use: no reset used as data outside its own reset ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
