#!/usr/bin/env python3
"""Write the netlist fragments that tests/test_check_bram.py feeds to scripts/check_bram.py."""
import copy
import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))
THIRTY_SIX = format(36, "032b")
EIGHTEEN = format(18, "032b")


def block(enables, data_bits, source, read_base):
    """A 36-bit DP16KD in the shape Yosys writes it, write bit k on net 100 + k, DOA0 on net read_base."""
    connections = {"WEA": ["1"], "WEB": ["0"]}
    for lane, enable in enumerate(enables):
        connections[f"ADA{lane}"] = [enable]
    for bit in range(36):
        net = [100 + bit] if bit < data_bits else ["0"]
        connections[f"DIA{bit}" if bit < 18 else f"DIB{bit - 18}"] = net
        connections[f"DOA{bit}" if bit < 18 else f"DOB{bit - 18}"] = [read_base + bit]
    return {
        "type": "DP16KD",
        "parameters": {"DATA_WIDTH_A": THIRTY_SIX, "DATA_WIDTH_B": THIRTY_SIX, "REGMODE_B": "NOREG",
                       "INITVAL_00": "0" * 320},
        "attributes": {"src": source},
        "connections": connections,
    }


def words(scope, data_bits, read_base, read_shift=0, write_shift=0):
    """The read_data and write_data words named beside a block, shifted 18 for the exchanged order."""
    write = [100 + bit if bit < data_bits else "0" for bit in range(36)]
    return {
        f"{scope}.read_data": {"hide_name": 0, "bits": [read_base + (bit + read_shift) % 36 for bit in range(36)]},
        f"{scope}.write_data": {"hide_name": 0, "bits": [write[(bit + write_shift) % 36] for bit in range(36)]},
    }


def netlist(cells, netnames):
    return {
        "creator": "tests/cases/bram/make_fragments.py",
        "modules": {
            "DP16KD": {"attributes": {"blackbox": "1"}, "cells": {}},
            "top": {"attributes": {"top": "1"}, "cells": cells, "netnames": netnames},
        },
    }


def write(name, cells, netnames=None):
    with open(os.path.join(HERE, name), "w") as handle:
        json.dump(netlist(cells, netnames or {}), handle, indent=1, sort_keys=True)
        handle.write("\n")


def main():
    mapped = "/usr/local/share/yosys/lattice/brams_map_16kd.v:369.3-487.2"
    good = {
        "unit.mem.0.0": block([7, 7, 7, 7], 36, mapped, 1000),
        "unit.mem.0.1": block([7, 7, "0", "0"], 14, mapped, 1100),
        "queue.ram": block([8, 8, 8, 8], 23, "rtl/unit/queue.v:10.1-20.2", 1200),
    }
    queue_words = words("queue", 23, 1200)
    write("good.json", good, queue_words)

    cells = copy.deepcopy(good)
    cells["queue.ram"]["connections"]["DOA3"] = [1205]
    write("bad_read_pins.json", cells, queue_words)

    # the exchanged order: unit blocks from scripts/bram_map.v, the queue block exchanged by hand
    exchanged = copy.deepcopy(good)
    for name in ("unit.mem.0.0", "unit.mem.0.1"):
        exchanged[name]["attributes"]["src"] = "scripts/bram_map.v:46.1-81.2"
    exchanged_words = {}
    for scope, data_bits, base in (("unit.mem.0.0", 36, 1000), ("unit.mem.0.1", 14, 1100), ("queue", 23, 1200)):
        exchanged_words.update(words(scope, data_bits, base, read_shift=18))
    write("exchanged.json", exchanged, exchanged_words)

    cells = copy.deepcopy(exchanged)
    cells["unit.mem.0.1"]["attributes"]["src"] = mapped
    write("bad_mixed_orders.json", cells, exchanged_words)

    names = dict(exchanged_words)
    del names["unit.mem.0.1.read_data"]
    write("bad_unnamed_word.json", exchanged, names)

    names = dict(exchanged_words)
    names.update(words("unit.mem.0.0", 36, 1000, read_shift=18, write_shift=18))
    write("bad_write_halves.json", exchanged, names)

    cells = copy.deepcopy(good)
    for lane in (2, 3):
        cells["unit.mem.0.0"]["connections"][f"ADA{lane}"] = [9]
    write("bad_byte_enables.json", cells, queue_words)

    cells = copy.deepcopy(good)
    cells["unit.mem.0.1"]["connections"]["ADA1"] = ["1"]
    write("bad_enable_tied_high.json", cells, queue_words)

    cells = copy.deepcopy(good)
    cells["unit.mem.0.0"]["parameters"]["DATA_WIDTH_B"] = EIGHTEEN
    write("bad_mixed_width.json", cells, queue_words)

    cells = copy.deepcopy(good)
    cells["queue.ram"]["parameters"]["INITVAL_05"] = "0" * 300 + "1" + "0" * 19
    write("bad_initval.json", cells, queue_words)

    cells = copy.deepcopy(good)
    cells["queue.ram"]["parameters"]["INITVAL_3F"] = "0x" + "0" * 79 + "4"
    write("bad_initval_hex.json", cells, queue_words)

    cells = copy.deepcopy(good)
    cells["unit.mem.0.0"]["connections"]["WEB"] = [11]
    write("bad_port_b_write.json", cells, queue_words)

    cells = copy.deepcopy(good)
    cells["wide.ram"] = {"type": "PDPW16KD", "parameters": {}, "attributes": {}, "connections": {}}
    write("bad_pdpw16kd.json", cells, queue_words)

    cells = copy.deepcopy(good)
    cells["unit.mem.0.0"]["parameters"]["DATA_WIDTH_A"] = "wide"
    write("bad_unreadable_width.json", cells, queue_words)

    cells = copy.deepcopy(good)
    del cells["unit.mem.0.1"]["connections"]["DIB3"]
    write("bad_missing_pin.json", cells, queue_words)

    write("bad_no_block_ram.json", {})


if __name__ == "__main__":
    main()
