#!/usr/bin/env python3
"""Tabulate nextpnr-ecp5 reports of one or more place-and-route runs.

Exits non-zero when a report is missing or unreadable, or when any clock
misses its constraint on every run given.
"""
import json
import os
import re
import sys


def hold_slack(log_path):
    if not os.path.isfile(log_path):
        return None
    text = open(log_path).read()
    found = re.findall(r"[Ww]orst hold slack[^-\d]*(-?[\d.]+)", text)
    return float(found[-1]) if found else None


def main(folders):
    status = 0
    met_somewhere = {}
    for folder in folders:
        path = os.path.join(folder, "report.json")
        try:
            report = json.load(open(path))
            fmax = report["fmax"]
            use = report["utilization"]
        except (OSError, ValueError, KeyError) as error:
            print(f"{folder}: no usable report ({error})", file=sys.stderr)
            status = 1
            continue
        print(f"== {folder}")
        for name, clock in sorted(fmax.items()):
            ok = clock["achieved"] >= clock["constraint"]
            met_somewhere[name] = met_somewhere.get(name, False) or ok
            print(f"  {name:40s} {clock['achieved']:8.2f} MHz  target {clock['constraint']:7.2f}  {'met' if ok else 'MISSED'}")
        hold = hold_slack(os.path.join(folder, "pnr.log"))
        print(f"  worst hold slack: {'not found in log' if hold is None else f'{hold} ns'}")
        for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL", "DCCA", "MULT18X18D"):
            if kind in use:
                print(f"  {kind:14s} {use[kind]['used']:6d} of {use[kind]['available']}")
    missed = [name for name, ok in met_somewhere.items() if not ok]
    if missed:
        print("missed on every run: " + ", ".join(missed))
        status = status or 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
