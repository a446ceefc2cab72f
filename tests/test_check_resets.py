"""scripts/check_resets.py on small netlists synthesized here, and on the RTL's count."""
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_resets.py")
CASE = os.path.join(ROOT, "tests", "cases", "resets", "two_units.v")
COPY = os.path.join(ROOT, "rtl", "lib", "reset_copy.v")


def synthesize(tmp_path, copy_source):
    if shutil.which("yosys") is None:
        pytest.fail("yosys not found")
    netlist = tmp_path / "two_units.json"
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {CASE} {copy_source}; synth_ecp5 -top two_units -json {netlist}"],
                   check=True, cwd=tmp_path)
    return netlist


def check(netlist, expect):
    result = subprocess.run([sys.executable, SCRIPT, str(netlist), "--expect", str(expect)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_copies_stay_apart(tmp_path):
    code, text = check(synthesize(tmp_path, COPY), 4)
    assert code == 0, text


def test_merged_copies_fail(tmp_path):
    # the same module without keep: yosys merges the two chains
    text = open(COPY).read()
    assert "(* keep *)" in text
    plain = tmp_path / "reset_copy.v"
    plain.write_text(text.replace("(* keep *)", ""))
    code, text = check(synthesize(tmp_path, plain), 4)
    assert code == 1
    assert "expected 4" in text


def test_rtl_count():
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import check_resets
    cwd = os.getcwd()
    os.chdir(ROOT)
    try:
        assert check_resets.expected_from_rtl() == 2 + 2 * 2 * 10
    finally:
        os.chdir(cwd)
