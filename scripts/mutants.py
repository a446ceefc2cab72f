#!/usr/bin/env python3
"""Planted faults: draw rows into tests/mutants.tsv, and run each against the checks.

usage: mutants.py draw --seed N --count N [--kind rtl|constraints]
       mutants.py run [ID ...]
       mutants.py list
"""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/mutants.tsv"
FIELDS = ["id", "file", "occurrence", "operator", "original", "mutated", "check", "status", "note"]
WORK = os.path.join("build", "mutants")
TIME_LIMIT = 900

# operators, tried in this order on a drawn line
RTL_OPERATORS = [
    ("equal_swap", re.compile(r"==|!="), lambda m: "!=" if m.group(0) == "==" else "=="),
    ("logic_swap", re.compile(r"&&|\|\|"), lambda m: "||" if m.group(0) == "&&" else "&&"),
    ("condition_negate", re.compile(r"\bif \((.*)\)\s*(begin)?\s*$"),
     lambda m: f"if (!({m.group(1)})){' ' + m.group(2) if m.group(2) else ''}"),
    ("constant_step", re.compile(r"(\d+)'d(\d+)"), lambda m: f"{m.group(1)}'d{(int(m.group(2)) + 1) % (1 << int(m.group(1)))}"),
    ("increment_drop", re.compile(r"\+ 1'b1"), lambda m: "+ 1'b0"),
]
LPF_OPERATORS = [
    ("standard_swap", re.compile(r"LVCMOS18|LVCMOS33"), lambda m: "LVCMOS33" if m.group(0) == "LVCMOS18" else "LVCMOS18"),
    ("frequency_halve", re.compile(r"FREQUENCY PORT (\"[^\"]+\") ([\d.]+) MHZ"),
     lambda m: f"FREQUENCY PORT {m.group(1)} {float(m.group(2)) / 2:g} MHZ"),
    ("site_shift", re.compile(r"SITE \"([A-Z]+)(\d+)\""), lambda m: f"SITE \"{m.group(1)}{int(m.group(2)) + 1}\""),
]

CHECKS = [
    ("rtl/core/cache", "tb/unit/cache/run.sh"),
    ("rtl/core/book", "tb/unit/cache/run.sh"),
    ("rtl/core/directory", "tb/unit/cache/run.sh"),
    ("rtl/core/arbiter", "tb/unit/arbiter/run.sh"),
    ("rtl/core/decoder", "tb/unit/arbiter/run.sh"),
    ("rtl/rx/", "tb/unit/rx/run.sh"),
    ("rtl/spill/", "tb/unit/spill/run.sh"),
    ("rtl/tx/", "tb/unit/tx/run.sh"),
    ("rtl/host/", "tb/unit/host/run.sh"),
    ("constraints/", "python3 -m pytest -q tests/test_pins.py"),
]


def save(rows):
    with open(TABLE, "w", newline="") as handle:
        handle.write("# planted faults, drawn by scripts/mutants.py; rows are only added\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def load_rows():
    if not os.path.isfile(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter="\t"))


def check_for(path):
    for prefix, command in CHECKS:
        if path.startswith(prefix):
            return command
    return "TOP_CASES=basic scripts/run_top.sh ci"


def candidates(kind):
    if kind == "constraints":
        files = ["constraints/kob.lpf"]
        operators = LPF_OPERATORS
    else:
        files = sorted(os.path.join(root, name) for root, _, names in os.walk("rtl")
                       for name in names if name.endswith(".v") and not root.endswith("lib"))
        operators = RTL_OPERATORS
    found = []
    for path in files:
        lines = open(path).read().split("\n")
        seen = {}
        for line in lines:
            text = line.strip()
            seen[text] = seen.get(text, 0) + 1
            if not text or text.startswith("//"):
                continue
            for name, pattern, replace in operators:
                match = pattern.search(line)
                if match:
                    mutated = line[:match.start()] + replace(match) + line[match.end():]
                    if mutated != line:
                        found.append((path, seen[text], name, line, mutated))
                    break
    return found


def draw(seed, count, kind):
    rows = load_rows()
    taken = {(row["file"], row["original"], row["occurrence"]) for row in rows}
    pool = [entry for entry in candidates(kind) if (entry[0], entry[3], str(entry[1])) not in taken]
    if len(pool) < count:
        print(f"only {len(pool)} candidate lines for {kind}", file=sys.stderr)
        return 1
    chooser = random.Random(seed)
    next_id = max([int(row["id"]) for row in rows] or [0]) + 1
    for path, occurrence, operator, original, mutated in chooser.sample(pool, count):
        rows.append({"id": str(next_id), "file": path, "occurrence": str(occurrence), "operator": operator,
                     "original": original, "mutated": mutated, "check": check_for(path),
                     "status": "drawn", "note": f"seed {seed}"})
        print(f"{next_id}: {path}: {operator}: {original.strip()}")
        next_id += 1
    save(rows)
    return 0


def apply(row, root):
    path = os.path.join(root, row["file"])
    if not os.path.isfile(path):
        return False
    lines = open(path).read().split("\n")
    wanted = int(row["occurrence"])
    seen = 0
    for index, line in enumerate(lines):
        if line == row["original"]:
            seen += 1
            if seen == wanted:
                lines[index] = row["mutated"]
                with open(path, "w") as handle:
                    handle.write("\n".join(lines))
                return True
    return False


def copy_tree(root):
    if os.path.exists(root):
        shutil.rmtree(root)
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], capture_output=True,
                           text=True, check=True).stdout.split()
    for name in files:
        if name.startswith("build/") or not os.path.isfile(name):
            continue
        target = os.path.join(root, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)
    os.makedirs(os.path.join(root, "build"), exist_ok=True)


def run(ids):
    rows = load_rows()
    failures = 0
    results = []
    for row in rows:
        if ids and row["id"] not in ids:
            continue
        if row["status"] == "equivalent":
            results.append((row["id"], "equivalent, listed", row["note"]))
            continue
        root = os.path.abspath(os.path.join(WORK, row["id"]))
        copy_tree(root)
        if not apply(row, root):
            results.append((row["id"], "LINE GONE", "the line no longer exists; remove the row and draw another"))
            failures += 1
            continue
        lint = subprocess.run("make lint", shell=True, cwd=root, capture_output=True, text=True)
        if lint.returncode != 0 and row["file"].startswith("rtl/"):
            results.append((row["id"], "NOT BUILT", "the fault does not build; remove the row and draw another"))
            failures += 1
            continue
        try:
            # a planted fault is caught by its first failing step, so the checks stop there
            check = subprocess.run(row["check"], shell=True, cwd=root, capture_output=True, text=True,
                                   timeout=TIME_LIMIT, env=dict(os.environ, STOP="1"))
            caught = check.returncode != 0
            detail = (check.stdout + check.stderr).strip().split("\n")[-1][:120]
        except subprocess.TimeoutExpired:
            caught, detail = False, f"check ran past {TIME_LIMIT} s"
        results.append((row["id"], "caught" if caught else "MISSED", detail))
        if not caught:
            failures += 1
    for ident, verdict, detail in results:
        print(f"fault {ident}: {verdict}: {detail}")
    print(f"{sum(1 for r in results if r[1] == 'caught')} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["draw", "run", "list"])
    parser.add_argument("ids", nargs="*")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--kind", choices=["rtl", "constraints"], default="rtl")
    args = parser.parse_args()
    if args.action == "draw":
        return draw(args.seed, args.count, args.kind)
    if args.action == "run":
        return run(args.ids)
    for row in load_rows():
        print("\t".join(row[field] for field in FIELDS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
