#!/usr/bin/env python3
"""Write the netlist fragments that tests/test_check_bram.py feeds to scripts/check_bram.py."""
import copy
import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))
THIRTY_SIX = format(36, "032b")
EIGHTEEN = format(18, "032b")


def block(enables, data_bits, source):
    """A 36-bit DP16KD in the shape Yosys writes it, data bit k on net 100 + k."""
    connections = {"WEA": ["1"], "WEB": ["0"]}
    for lane, enable in enumerate(enables):
        connections[f"ADA{lane}"] = [enable]
    for bit in range(36):
        net = [100 + bit] if bit < data_bits else ["0"]
        connections[f"DIA{bit}" if bit < 18 else f"DIB{bit - 18}"] = net
    return {
        "type": "DP16KD",
        "parameters": {"DATA_WIDTH_A": THIRTY_SIX, "DATA_WIDTH_B": THIRTY_SIX, "REGMODE_B": "NOREG",
                       "INITVAL_00": "0" * 320},
        "attributes": {"src": source},
        "connections": connections,
    }


def netlist(cells):
    return {
        "creator": "tests/cases/bram/make_fragments.py",
        "modules": {
            "DP16KD": {"attributes": {"blackbox": "1"}, "cells": {}},
            "top": {"attributes": {"top": "1"}, "cells": cells},
        },
    }


def write(name, cells):
    with open(os.path.join(HERE, name), "w") as handle:
        json.dump(netlist(cells), handle, indent=1, sort_keys=True)
        handle.write("\n")


def main():
    mapped = "/usr/local/share/yosys/lattice/brams_map_16kd.v:369.3-487.2"
    good = {
        "unit.mem.0.0": block([7, 7, 7, 7], 36, mapped),
        "unit.mem.0.1": block([7, 7, "0", "0"], 14, mapped),
        "queue.ram": block([8, 8, 8, 8], 23, "rtl/unit/queue.v:10.1-20.2"),
    }
    write("good.json", good)

    cells = copy.deepcopy(good)
    for lane in (2, 3):
        cells["unit.mem.0.0"]["connections"][f"ADA{lane}"] = [9]
    write("bad_byte_enables.json", cells)

    cells = copy.deepcopy(good)
    cells["unit.mem.0.1"]["connections"]["ADA1"] = ["1"]
    write("bad_enable_tied_high.json", cells)

    cells = copy.deepcopy(good)
    cells["unit.mem.0.0"]["parameters"]["DATA_WIDTH_B"] = EIGHTEEN
    write("bad_mixed_width.json", cells)

    cells = copy.deepcopy(good)
    cells["queue.ram"]["parameters"]["INITVAL_05"] = "0" * 300 + "1" + "0" * 19
    write("bad_initval.json", cells)

    cells = copy.deepcopy(good)
    cells["queue.ram"]["parameters"]["INITVAL_3F"] = "0x" + "0" * 79 + "4"
    write("bad_initval_hex.json", cells)

    cells = copy.deepcopy(good)
    cells["unit.mem.0.0"]["connections"]["WEB"] = [11]
    write("bad_port_b_write.json", cells)

    cells = copy.deepcopy(good)
    cells["wide.ram"] = {"type": "PDPW16KD", "parameters": {}, "attributes": {}, "connections": {}}
    write("bad_pdpw16kd.json", cells)

    cells = copy.deepcopy(good)
    cells["unit.mem.0.0"]["parameters"]["DATA_WIDTH_A"] = "wide"
    write("bad_unreadable_width.json", cells)

    cells = copy.deepcopy(good)
    del cells["unit.mem.0.1"]["connections"]["DIB3"]
    write("bad_missing_pin.json", cells)

    write("bad_no_block_ram.json", {})


if __name__ == "__main__":
    main()
