#!/usr/bin/env python3
"""Write the summary of a release run from the records that scripts/release.sh leaves.

usage: release_summary.py RELEASE_DIR [--build DIR] [--seeds N ...] [--committed N]
                          [--coverage-target PERCENT] [--bram-read yosys|exchanged]

The stage outputs are read from the build folder, by default the parent of
RELEASE_DIR, and the summary is written to RELEASE_DIR/summary.md in every case.
Exit status 1 when a stage failed or did not run, a figure cannot be read, the
release criterion is not met, the netlist, a seed or the netlist run records
another block RAM read order than the one asked for, or the run was not made
at one commit of a clean checkout into an empty build folder.
"""
import argparse
import datetime
import json
import os
import re
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
sys.path.insert(0, SCRIPTS)

import report_pnr  # noqa: E402
import report_synth  # noqa: E402

STAGES = (
    ("synth", "synthesis and reset-copy check"),
    ("pnr-seeds", "place and route, four seeds"),
    ("long", "long full-rate run"),
    ("coverage", "line coverage"),
    ("gate", "netlist smoke test"),
    ("icarus", "four-state run"),
    ("model", "Murphi models"),
)
GATE_CASE = "basic"
ICARUS_CASE = "resets"
READ_ORDERS = {"yosys": "DOA", "exchanged": "DOB"}

STAGE_LINE = re.compile(r"^rc=(\d+) start=(\d+) end=(\d+) log=(\S+) command=(.+)$")
SKIP_LINE = re.compile(r"^skipped=(.+)$")
RESET_LINE = re.compile(r"^check_resets: (\d+) reset copy flip-flops, one chain per instance$", re.M)
CHECK_LINE = re.compile(r"^check_case (\S+): (PASS|FAIL, (\d+) mismatches) \((.*)\)$", re.M)
SIMULATED_LINE = re.compile(r"^tb_top: simulated ([\d.]+) us$", re.M)
PORTS_LINE = re.compile(r"^tb_top: ports received (\d+) and (\d+) frames, (\d+) with errors", re.M)
COVERAGE_LINE = re.compile(r"^coverage: (\d+) of (\d+) RTL lines, ([\d.]+) % \(target ([\d.]+) %\)$", re.M)
CASES_LINE = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)
KNOWN_LINE = re.compile(r"^KNOWN MISS (\S+): ", re.M)
MODEL_LINE = re.compile(r"^(\S+): pass, (\d+) states, (\d+) rules fired in [\d.]+s\. \((\d+) s wall\)$")
CONFIGS_LINE = re.compile(r"^CONFIGS := (.+)$", re.M)
COUNT_ITEM = re.compile(r"^([a-z]+) (\d+)$")

# files of the long run that hold no load table; any other file must hold one
LONG_FILES = {"case.json", "expected.json", "host.cmds", "observed.txt", "check.log", "sim.log",
              "result", "settings", "settings.log", "speed"}
CELL_SPLIT = re.compile(r"\s*\|\s*|\t+|\s{2,}")
LINE_PREFIX = re.compile(r"^(?:(?:\d+ )?([\w.]+: ))?")


class Unreadable(Exception):
    pass


class Summary:
    def __init__(self):
        self.failed = []
        self.unchecked = []
        self.text = []

    def fail(self, item, reason):
        self.failed.append((item, reason))

    def note(self, item, reason):
        self.unchecked.append((item, reason))

    def add(self, *lines):
        self.text.extend(lines)

    def table(self, head, rows):
        self.add("| " + " | ".join(head) + " |", "|" + "---|" * len(head))
        for row in rows:
            self.add("| " + " | ".join(str(cell) for cell in row) + " |")
        self.add("")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise Unreadable(f"{path} is not text")


def number(value):
    return f"{value:,}"


def wall(seconds):
    hours, seconds = divmod(seconds, 3600)
    minutes, seconds = divmod(seconds, 60)
    if hours:
        return f"{hours} h {minutes:02d} min {seconds:02d} s"
    return f"{minutes} min {seconds:02d} s" if minutes else f"{seconds} s"


def read_stage(release, name):
    path = os.path.join(release, name + ".stage")
    if not os.path.isfile(path):
        return {"ran": False, "reason": "no record, the stage was never started"}
    text = read_text(path).strip()
    skipped = SKIP_LINE.match(text)
    if skipped:
        return {"ran": False, "reason": "not run, " + skipped.group(1)}
    match = STAGE_LINE.match(text)
    if not match:
        raise Unreadable(f"unparsed stage record in {path}: {text!r}")
    rc, start, end = (int(match.group(i)) for i in (1, 2, 3))
    return {"ran": True, "rc": rc, "start": start, "end": end, "wall": end - start, "log": match.group(4),
            "command": match.group(5)}


def log_text(build, stage):
    """A stage's log, looked up below the build folder whatever folder it was run from."""
    parts = stage["log"].split("/")
    path = os.path.join(build, *parts[1:]) if parts[0] == "build" else stage["log"]
    return read_text(path)


def check_tree(summary, release):
    found = {}
    for name in ("commit", "commit_end", "changes", "build_before", "started"):
        try:
            found[name] = read_text(os.path.join(release, name + ".txt")).strip()
        except Unreadable as error:
            found[name] = None
            summary.fail("checkout", str(error))
    commit = found["commit"]
    if commit is not None and not re.fullmatch(r"[0-9a-f]{40}", commit):
        summary.fail("checkout", f"no commit recorded (read {commit!r})")
        commit = None
    if commit and found["commit_end"] is not None and found["commit_end"] != commit:
        summary.fail("checkout", f"HEAD moved to {found['commit_end'][:12]} during the run")
    changes = found["changes"]
    if changes:
        count = len(changes.splitlines())
        summary.fail("checkout", f"the tree had {count} uncommitted change{'s' if count > 1 else ''} at the start")
    if found["build_before"]:
        entries = found["build_before"].split()
        summary.fail("build folder", "build/ was not empty at the start (" + ", ".join(entries[:8])
                     + (", ..." if len(entries) > 8 else "") + "), so earlier results may have been kept")
    clean = "clean" if changes == "" else "not clean" if changes else "state unknown"
    return commit, clean, found["started"]


def stage_table(summary, release, build):
    stages, rows = {}, []
    for name, label in STAGES:
        try:
            stage = read_stage(release, name)
        except Unreadable as error:
            stage = {"ran": False, "reason": str(error)}
        stages[name] = stage
        if not stage["ran"]:
            summary.fail(label, stage["reason"])
            rows.append((label, f"make {name}", "", "not run: " + stage["reason"], ""))
            continue
        result = "passed" if stage["rc"] == 0 else f"FAILED, exit {stage['rc']}"
        if stage["rc"] != 0:
            summary.fail(label, f"`{stage['command']}` exited with {stage['rc']}, see {stage['log']}")
        try:
            if "inputs unchanged, kept" in log_text(build, stage):
                summary.fail(label, "a flow stage kept an earlier result instead of running")
        except Unreadable as error:
            summary.fail(label, str(error))
        rows.append((label, f"`{stage['command']}`", wall(stage["wall"]), result, stage["log"]))
    summary.add("## Stages", "")
    summary.table(("Stage", "Command", "Wall time", "Result", "Log"), rows)
    spans = [(stage["start"], stage["end"]) for stage in stages.values() if stage["ran"]]
    if spans:
        first, last = min(start for start, _ in spans), max(end for _, end in spans)
        summary.add(f"The stages ran side by side in {wall(last - first)} of wall time.", "")
    return stages


def section(summary, title, stage):
    summary.add(f"## {title}", "")
    if not stage["ran"]:
        summary.add("Not run.", "")
    return stage["ran"]


def synthesis(summary, build, stage):
    if not section(summary, "Synthesis", stage):
        return
    try:
        counts, luts, ebr = report_synth.read_counts(os.path.join(build, "synth", "stat.txt"))
    except report_synth.StatError as error:
        summary.fail("synthesis utilization", str(error))
        summary.add("No utilization could be read.", "")
    else:
        rows = [(cell, number(counts[cell])) for cell in report_synth.CELLS if cell in counts]
        rows += [("LUT equivalent (LUT4 + 2 per CCU2C + 4 per DPR16X4)", number(luts)), ("block RAM", number(ebr))]
        summary.table(("Cell", "Count"), rows)
    try:
        copies = RESET_LINE.search(log_text(build, stage))
    except Unreadable as error:
        copies = None
        summary.fail("reset-copy check", str(error))
    if copies:
        summary.add(f"The reset-copy check found {copies.group(1)} reset copy flip-flops, one chain per instance.", "")
    else:
        summary.fail("reset-copy check", f"no check_resets result in {stage['log']}")


def seed_record(build, seed):
    folder = os.path.join(build, "pnr", f"seed{seed}")
    run = report_pnr.read_run(folder)
    rows = report_pnr.check_crossings(run)
    bounded = [(label, delay, bound) for label, delay, bound, _, _ in rows if bound is not None]
    if not bounded:
        raise report_pnr.ReportError(f"{folder} lists no clock crossing")
    worst = max(bounded, key=lambda row: row[1] / row[2])
    over = sum(1 for _, delay, bound in bounded if delay > bound)
    status = read_text(os.path.join(folder, "status.txt"))
    bitstream = os.path.join(folder, "kob_top.bit")
    packed = "bitstream packed" in status and os.path.isfile(bitstream) and os.path.getsize(bitstream) > 0
    met = all(achieved >= target for achieved, target in run["clocks"].values())
    return {"clocks": run["clocks"], "hold": run["hold"], "worst": worst, "over": over, "packed": packed,
            "use": run["use"], "clean": met and run["hold"] == 0 and over == 0 and packed}


def place_and_route(summary, build, stage, seeds, committed):
    summary.add("## Place and route", "")
    if not stage["ran"]:
        summary.add("Not run, so the release criterion is not met.", "")
        summary.fail("release criterion", "place and route did not run")
        return
    # a seed that scripts/pnr.sh stopped at its time limit is reported as not routed, and not clean
    records = {}
    unrouted = {}
    for seed in seeds:
        try:
            records[seed] = seed_record(build, seed)
        except (report_pnr.ReportError, Unreadable) as error:
            limit = report_pnr.stopped_after(os.path.join(build, "pnr", f"seed{seed}"))
            if limit is not None:
                unrouted[seed] = limit
            else:
                summary.fail(f"seed {seed}", f"not reported: {error}")

    targets = {}
    for seed, record in records.items():
        for name, (_, target) in record["clocks"].items():
            if targets.setdefault(name, target) != target:
                summary.fail(f"seed {seed}", f"{name} is constrained to {target:.2f} MHz, other seeds to "
                             f"{targets[name]:.2f}")
    head = ["", "Target"] + [f"seed {seed}" + (" (committed)" if seed == committed else "") for seed in seeds]
    rows = []
    for name in sorted(targets):
        cells = []
        for seed in seeds:
            if seed in unrouted:
                cells.append(f"not routed in {unrouted[seed]:,} s")
            elif seed not in records:
                cells.append("not reported")
            elif name not in records[seed]["clocks"]:
                cells.append("absent")
                summary.fail(f"seed {seed}", f"no figure for {name}")
            else:
                achieved, target = records[seed]["clocks"][name]
                cells.append(f"{achieved:.2f} {'met' if achieved >= target else 'MISSED'}")
        rows.append([f"{name} (MHz)", f"{targets[name]:.2f}"] + cells)

    def line(label, show):
        rows.append([label, ""] + [show(records[seed]) if seed in records else
                                   "not routed" if seed in unrouted else "not reported" for seed in seeds])

    line("Hold violations", lambda r: str(r["hold"]))
    line("Worst crossing (routed delay of bound)",
         lambda r: f"{r['worst'][0]}, {r['worst'][1]:.2f} of {r['worst'][2]:.2f} ns")
    line("Crossings over their bound", lambda r: str(r["over"]))
    line("Bitstream", lambda r: "packed" if r["packed"] else "NOT packed")
    line("Clean", lambda r: "yes" if r["clean"] else "no")
    summary.table(head, rows)
    for seed, limit in unrouted.items():
        summary.add(f"Seed {seed} did not finish routing within the {limit:,} s that scripts/pnr.sh allows, "
                    "so it has no timing figures and is not clean.", "")

    if committed in records:
        use = records[committed]["use"]
        kinds = [kind for kind, _ in report_pnr.RESOURCES if kind in use]
        summary.add(f"Placed utilization of seed {committed}:", "")
        summary.table(("Resource", "Used", "Available"),
                      [(kind, number(use[kind]["used"]), number(use[kind]["available"])) for kind in kinds])

    others = [seed for seed in seeds if seed != committed and seed in records and records[seed]["clean"]]
    reasons = []
    if committed not in seeds:
        reasons.append(f"the committed seed {committed} is not among the seeds run")
    elif committed not in records or not records[committed]["clean"]:
        reasons.append(f"the committed seed {committed} is not clean")
    if not others:
        reasons.append("no other seed is clean")
    if len(records) + len(unrouted) != len(seeds):
        reasons.append(f"{len(seeds) - len(records) - len(unrouted)} of {len(seeds)} seeds are not reported")
    if reasons:
        summary.fail("release criterion", ", ".join(reasons))
        summary.add("The release criterion (the committed seed clean, one other clean, all reported) is "
                    "NOT met: " + ", ".join(reasons) + ".", "")
    else:
        summary.add(f"The release criterion is met: seed {committed} is clean, and so "
                    f"{'is seed' if len(others) == 1 else 'are seeds'} {', '.join(map(str, others))}. "
                    f"All {len(seeds)} seeds are reported.", "")


def read_order(summary, build, order, seeds):
    """The block RAM read order recorded beside the netlist, each seed and the netlist run."""
    summary.add("## Block RAM read order", "")
    summary.add(f"Built with `BRAM_READ={order}`, which puts read bits 17:0 of every 36-bit block RAM on "
                f"{READ_ORDERS[order]}.", "")
    records = [("netlist", os.path.join(build, "synth", "bram_read.txt"), order)]
    for seed in seeds:
        folder = os.path.join(build, "pnr", f"seed{seed}")
        if os.path.isdir(folder):
            records.append((f"seed {seed}", os.path.join(folder, "bram_read.txt"), order))
    gate = os.path.join(build, "top", "gate", GATE_CASE)
    if os.path.isdir(gate):
        records.append(("netlist run", os.path.join(gate, "bram_read"), f"netlist {order}, model {order}"))
    rows = []
    for item, path, expected in records:
        try:
            found = read_text(path).strip()
        except Unreadable as error:
            summary.fail(f"block RAM read order of the {item}", str(error))
            rows.append((item, "not recorded"))
            continue
        if found != expected:
            summary.fail(f"block RAM read order of the {item}", f"recorded as {found!r}, expected {expected!r}")
        rows.append((item, found))
    summary.table(("Product", "Recorded order"), rows)


def split_cells(text):
    return [cell.strip() for cell in CELL_SPLIT.split(text.strip().strip("|")) if cell.strip()]


def parse_table(lines, source):
    """Cells of a text table whose header starts with the word segment."""
    for index, text in enumerate(lines):
        prefix = LINE_PREFIX.match(text)
        cells = split_cells(text[prefix.end():])
        if len(cells) < 2 or cells[0].lower() != "segment":
            continue
        rows = []
        for row_text in lines[index + 1:]:
            row_prefix = LINE_PREFIX.match(row_text)
            if not row_text.strip() or row_prefix.group(1) != prefix.group(1):
                break
            body = row_text[row_prefix.end():]
            if re.fullmatch(r"[\s|:-]+", body):
                continue
            row = split_cells(body)
            if len(row) != len(cells) and not row[0][:1].isdigit():
                break
            if len(row) != len(cells):
                raise Unreadable(f"unparsed row of the load table in {source}: {row_text.strip()!r}")
            rows.append(row)
        if not rows:
            raise Unreadable(f"the load table in {source} has a header and no rows")
        return cells, rows
    return None


def load_tables(build):
    """The long run's per-segment load tables, with the file each came from."""
    sources = []
    for folder in (os.path.join(build, "top", "long"), os.path.join(build, "model", "long")):
        if os.path.isdir(folder):
            for name in sorted(os.listdir(folder)):
                if name in ("check.log", "sim.log") or (name not in LONG_FILES and not name.endswith(".frames")):
                    sources.append(os.path.join(folder, name))
    tables, mentions = [], []
    for path in sources:
        name = os.path.basename(path)
        if name.endswith(".json"):
            try:
                entries = json.loads(read_text(path))
                head = list(entries[0])
                rows = [[str(entry[key]) for key in head] for entry in entries]
            except (ValueError, TypeError, KeyError, IndexError, AttributeError) as error:
                raise Unreadable(f"unparsed load table {path}: {error}")
            if "segment" not in (key.lower() for key in head):
                raise Unreadable(f"{path} is not a known output of the long run and has no segment field")
            tables.append((head, rows, path))
            continue
        lines = read_text(path).splitlines()
        found = parse_table(lines, path)
        if found:
            tables.append((found[0], found[1], path))
        elif name in ("check.log", "sim.log"):
            mentions += [f"{path}: {text.strip()}" for text in lines if "segment" in text.lower()]
        else:
            raise Unreadable(f"{path} is not a known output of the long run and holds no table headed by segment")
    if mentions and not tables:
        raise Unreadable("segment lines without a table: " + mentions[0])
    return tables


def long_run(summary, build, stage):
    if not section(summary, "Long run", stage):
        return
    folder = os.path.join(build, "top", "long")
    try:
        result = read_text(os.path.join(folder, "result")).strip()
        check = CHECK_LINE.search(read_text(os.path.join(folder, "check.log")))
        sim = read_text(os.path.join(folder, "sim.log"))
        case = json.loads(read_text(os.path.join(build, "model", "long", "case.json")))
        duration_us = float(case["duration_ns"]) / 1000.0
    except (Unreadable, ValueError, KeyError, TypeError) as error:
        summary.fail("long run", f"figures not readable: {error}")
        summary.add("No figures could be read.", "")
        return
    simulated = SIMULATED_LINE.search(sim)
    ports = PORTS_LINE.search(sim)
    if not check or not simulated or not ports:
        missing = [name for name, found in (("checker result", check), ("simulated time", simulated),
                                            ("port counts", ports)) if not found]
        summary.fail("long run", "no " + ", ".join(missing) + f" in {folder}")
        summary.add("The figures could not be read.", "")
        return
    # the checker's counts are 'name number' items; other items, such as the forward lag, are kept as text
    items = [item.strip() for item in re.split(r",\s+(?![^(]*\))", check.group(4))]
    figures = {}
    remarks = []
    for item in items:
        count = COUNT_ITEM.match(item)
        if count:
            figures[count.group(1)] = int(count.group(2))
        else:
            remarks.append(item)
    if "deltas" not in figures or "frames" not in figures:
        summary.fail("long run", f"unparsed checker figures {check.group(4)!r}: no deltas or frames count")
        return
    deltas = figures["deltas"]
    simulated_us = float(simulated.group(1))
    if not result.startswith("passed"):
        summary.fail("long run", result)
    if check.group(2) != "PASS":
        summary.fail("long run", f"the checker found {check.group(3)} mismatches")
    if simulated_us + 0.05 < duration_us:
        summary.fail("long run", f"stopped at {simulated_us:,.1f} us of the case's {duration_us:,.1f} us")
    errors = int(ports.group(3))
    if errors:
        summary.fail("long run", f"{errors} consumer frames with errors")
    matched = f"all {number(deltas)} matched" if check.group(2) == "PASS" else \
        f"{number(deltas)} checked, {check.group(3)} mismatches"
    summary.table(("Figure", "Value"), (
        ("Simulated", f"{simulated_us:,.1f} us of {duration_us:,.1f} us"),
        ("Deltas", matched),
        ("Consumer frames", f"{number(int(ports.group(1)))} and {number(int(ports.group(2)))}, {errors} with errors"),
        ("Result", result),
    ) + tuple(("Checker", remark) for remark in remarks))
    try:
        tables = load_tables(build)
    except Unreadable as error:
        summary.fail("long run load table", str(error))
        summary.add("The per-segment load table could not be read.", "")
        return
    if not tables:
        summary.add("Per-segment load table: not printed by this run.", "")
        summary.note("long run load table", "not printed by this run")
    for head, rows, path in tables:
        summary.add(f"Per-segment load ({os.path.relpath(path, os.path.dirname(os.path.abspath(build)))}):", "")
        summary.table(head, rows)


def coverage(summary, build, stage, target):
    if not section(summary, "Line coverage", stage):
        return
    try:
        log = log_text(build, stage)
    except Unreadable as error:
        summary.fail("line coverage", str(error))
        return
    found = COVERAGE_LINE.search(log)
    cases = CASES_LINE.findall(log)
    if not found or not cases:
        summary.fail("line coverage", f"no {'coverage line' if not found else 'case count'} in {stage['log']}")
        summary.add("The figures could not be read.", "")
        return
    covered, total = int(found.group(1)), int(found.group(2))
    percent, logged_target = float(found.group(3)), float(found.group(4))
    if total == 0 or abs(100.0 * covered / total - percent) > 0.05:
        summary.fail("line coverage", f"{percent} % does not follow from {covered} of {total} lines")
    if logged_target != target:
        summary.fail("line coverage", f"measured against {logged_target} %, not the {target} % target")
    if percent < target:
        summary.fail("line coverage", f"{percent:.1f} % is below the {target:.0f} % target")
    passed, failed = (int(value) for value in cases[-1])
    known = KNOWN_LINE.findall(log)
    summary.add(f"{percent:.1f} % of the RTL lines ({number(covered)} of {number(total)}) against the "
                f"{target:.0f} % target. Cases: {passed} passed, {failed} failed"
                + (f", known misses {', '.join(known)}" if known else "") + ".", "")


def one_case(summary, build, stage, label, kind, case):
    if not stage["ran"]:
        return (label, case, "not run")
    path = os.path.join(build, "top", kind, case, "result")
    try:
        result = read_text(path).strip()
    except Unreadable as error:
        summary.fail(label, str(error))
        return (label, case, "no result")
    if not result.startswith("passed"):
        summary.fail(label, result)
        return (label, case, "FAILED: " + result)
    return (label, case, result)


def models(summary, build, stage):
    if not section(summary, "Murphi models", stage):
        return
    try:
        configs = CONFIGS_LINE.search(read_text(os.path.join(ROOT, "murphi", "Makefile")))
    except Unreadable:
        configs = None
    if not configs:
        summary.fail("Murphi models", "no CONFIGS list in murphi/Makefile")
        return
    try:
        log = log_text(build, stage)
    except Unreadable:
        log = ""
    rows = []
    for name in configs.group(1).split():
        path = os.path.join(build, "murphi", name + ".pass")
        text = read_text(path).strip() if os.path.isfile(path) else ""
        match = MODEL_LINE.match(text)
        if match and match.group(1) == name:
            rows.append((name, "pass", number(int(match.group(2))), number(int(match.group(3))), match.group(4)))
            continue
        reason = next((line for line in log.splitlines() if line.startswith(name + ": ")),
                      f"unparsed result {text!r}" if text else "no result")
        summary.fail(f"Murphi model {name}", reason)
        rows.append((name, "FAILED", "", "", ""))
    summary.table(("Configuration", "Result", "States", "Rules fired", "Wall s"), rows)


def main(argv):
    parser = argparse.ArgumentParser(description="Write the summary of a release run.")
    parser.add_argument("release")
    parser.add_argument("--build")
    parser.add_argument("--seeds", type=int, nargs="+", default=[3, 5, 1, 4])
    parser.add_argument("--committed", type=int, default=3)
    parser.add_argument("--coverage-target", type=float, default=90.0)
    parser.add_argument("--bram-read", choices=sorted(READ_ORDERS), default="yosys")
    args = parser.parse_args(argv)
    if not os.path.isdir(args.release):
        print(f"release_summary: no folder {args.release}", file=sys.stderr)
        return 2
    build = args.build or os.path.dirname(os.path.normpath(args.release)) or "."

    summary = Summary()
    commit, clean, started = check_tree(summary, args.release)
    stages = stage_table(summary, args.release, build)
    synthesis(summary, build, stages["synth"])
    read_order(summary, build, args.bram_read, args.seeds)
    place_and_route(summary, build, stages["pnr-seeds"], args.seeds, args.committed)
    long_run(summary, build, stages["long"])
    coverage(summary, build, stages["coverage"], args.coverage_target)
    summary.add("## Netlist and four-state runs", "")
    summary.table(("Run", "Case", "Result"), (
        one_case(summary, build, stages["gate"], "netlist smoke test", "gate", GATE_CASE),
        one_case(summary, build, stages["icarus"], "four-state run", "icarus", ICARUS_CASE),
    ))
    models(summary, build, stages["model"])

    summary.note("I/O paths", "pad paths are listed by scripts/report_pnr.py without a verdict; their timing "
                 "budgets are in doc/io_timing.rst and are not checked by this run")
    summary.note("hold", "nextpnr models no delay on the ECP5 global clock network, so its hold check "
                 "leaves out clock skew")
    summary.note("netlist and four-state runs", f"one case each ({GATE_CASE}, {ICARUS_CASE})")

    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")
    verdict = "passed" if not summary.failed else f"FAILED ({len(summary.failed)} items below)"
    head = [
        "# Release run",
        "",
        f"`make release BRAM_READ={args.bram_read}` at commit {commit or 'unknown'}, tree {clean}, "
        f"started {started or 'at an unknown time'}, summary written {written}. Result: {verdict}.",
        "",
    ]
    tail = ["## Failed", ""]
    tail += [f"- {item}: {reason}" for item, reason in summary.failed] or ["None."]
    tail += ["", "## Not checked", ""]
    tail += [f"- {item}: {reason}" for item, reason in summary.unchecked]
    path = os.path.join(args.release, "summary.md")
    with open(path, "w") as handle:
        handle.write("\n".join(head + summary.text + tail) + "\n")

    print(f"release: {verdict}, see {path}")
    for item, reason in summary.failed:
        print(f"  {item}: {reason}")
    return 1 if summary.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
