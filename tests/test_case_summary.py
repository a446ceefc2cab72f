"""The entry summary of scripts/run_top.sh on the run folders in tests/cases/summary."""
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNS = os.path.join(ROOT, "tests", "cases", "summary")
SCRIPT = os.path.join(ROOT, "scripts", "case_summary.py")
KNOWN_MISSES = os.path.join(ROOT, "tests", "known_misses.txt")

# summary() taken from the script itself, so that the test runs what CI runs
SUMMARY = 'eval "$(sed -n \'/^summary() {/,/^}/p\' scripts/run_top.sh)" && summary "$@"'


def summary(*folders):
    paths = [os.path.join(RUNS, folder) for folder in folders]
    for path in paths:
        assert os.path.isdir(path), path
    result = subprocess.run(["bash", "-c", SUMMARY, "summary", *paths], cwd=ROOT, capture_output=True,
                            text=True)
    return result.returncode, result.stdout + result.stderr


def test_known_miss_on_exactly_its_limits():
    code, output = summary("known/dirty_overrun")
    assert code == 0, output
    assert "KNOWN MISS dirty_overrun: " in output
    assert "P0.SPILL.VB_HIGH_WATER at 241977 ns is 4, expected at least 32" in output
    assert "P0.DIRECTORY.STALL_CYCLES at 241977 ns is 0, expected at least 1" in output
    assert output.endswith("0 passed, 0 failed\n"), output


@pytest.mark.parametrize("folder, reason", [
    ("delta_mismatch", "P0 series 49990 seq 4291463: price is 16797477, expected 20261"),
    ("lost_frame", "P0 delta sequence 286 at 101646 ns where 261 was due"),
    ("timeout", "simulation timed out after 3600 s"),
    ("simulation_exit", "simulation exit 1: "),
    ("no_result", "no result"),
    ("no_read", "P0.SPILL.VB_HIGH_WATER at 241977 ns has no read to check"),
    ("one_limit", "P0.DIRECTORY.STALL_CYCLES at least 1, which did not fail"),
    ("short_log", "check.log lists 2 of 3 mismatches"),
    ("unreadable_input", "check_case: cannot read the input"),
    ("no_check_log", "its log cannot be read"),
    ("passed", "passes but is listed in tests/known_misses.txt"),
])
def test_other_outcome_of_listed_case_fails(folder, reason):
    code, output = summary(folder + "/dirty_overrun")
    assert code == 1, output
    assert "KNOWN MISS" not in output
    assert "FAILED dirty_overrun: " in output and reason in output, output
    assert output.endswith("0 passed, 1 failed\n"), output


def test_unlisted_case_failing_on_a_limit_fails():
    code, output = summary("unlisted/victim_full")
    assert code == 1, output
    assert "FAILED victim_full: checker: mismatch: P0.SPILL.VB_HIGH_WATER" in output
    assert output.endswith("0 passed, 1 failed\n"), output


def test_failure_beside_known_miss_fails_the_run():
    code, output = summary("known/dirty_overrun", "unlisted/victim_full")
    assert code == 1, output
    assert "KNOWN MISS dirty_overrun: " in output and "FAILED victim_full: " in output
    assert output.endswith("0 passed, 1 failed\n"), output


def test_listed_limits_are_checked_by_their_case():
    listed = open(KNOWN_MISSES).read().splitlines()
    assert listed[:3] == ["dirty_overrun",
                          "    waive P0.SPILL.VB_HIGH_WATER at least 32",
                          "    waive P0.DIRECTORY.STALL_CYCLES at least 1"]
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import case_summary
    misses = case_summary.read_known_misses(KNOWN_MISSES)
    for name, miss in misses.items():
        case = json.load(open(os.path.join(ROOT, "tests", "cases", name, "case.json")))
        limits = {(limit["name"], "at least" if key == "min" else "at most", limit[key])
                  for limit in case["checks"].get("read_limits", []) for key in ("min", "max") if key in limit}
        assert miss["waived"] <= limits, name


@pytest.mark.parametrize("text, message", [
    ("dirty_overrun\n    waive P0.SPILL.VB_HIGH_WATER at least 32\n", "needs at least one waive line and one reason"),
    ("dirty_overrun\n    reason buffer never fills\n", "needs at least one waive line and one reason"),
    ("dirty_overrun  buffer never fills\n", "line 1: unparsed"),
    ("dirty_overrun\n    waive P0.SPILL.VB_HIGH_WATER >= 32\n    reason buffer never fills\n", "line 2: unparsed"),
    ("dirty_overrun\n\n    waive P0.SPILL.VB_HIGH_WATER at least 32\n    reason buffer never fills\n",
     "line 3: '    waive P0.SPILL.VB_HIGH_WATER at least 32' belongs to no case"),
    ("dirty_overrun\n    waive A at least 1\n    reason r\n\ndirty_overrun\n    waive A at least 1\n    reason r\n",
     "listed twice"),
])
def test_malformed_list_fails(tmp_path, text, message):
    path = tmp_path / "known_misses.txt"
    path.write_text(text)
    result = subprocess.run([sys.executable, SCRIPT, str(path), os.path.join(RUNS, "known", "dirty_overrun")],
                            capture_output=True, text=True)
    assert result.returncode == 2, result.stdout
    assert message in result.stdout, result.stdout


def test_missing_list_fails(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "none.txt"),
                             os.path.join(RUNS, "known", "dirty_overrun")], capture_output=True, text=True)
    assert result.returncode == 2 and "cannot read" in result.stdout, result.stdout
