"""scripts/check_bram.py on written netlist fragments and on small memories synthesized here."""
import filecmp
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_bram.py")
CASES = os.path.join(ROOT, "tests", "cases", "bram")


def check(netlist):
    result = subprocess.run([sys.executable, SCRIPT, str(netlist)], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_good_fragment_passes():
    code, text = check(os.path.join(CASES, "good.json"))
    assert code == 0, text
    assert "3 DP16KD, one width per block" in text
    assert "2 unused lanes" in text


@pytest.mark.parametrize("name, message", [
    ("bad_byte_enables", "unit.mem.0.0: port A byte enables carry 2 different signals"),
    ("bad_enable_tied_high", "unit.mem.0.1: port A byte enables carry 2 different signals"),
    ("bad_mixed_width", "unit.mem.0.0: mixed port widths 36 and 18"),
    ("bad_initval", "queue.ram: initial contents in INITVAL_05"),
    ("bad_initval_hex", "queue.ram: initial contents in INITVAL_3F"),
    ("bad_port_b_write", "unit.mem.0.0: port B can write in the 36-bit mode"),
    ("bad_pdpw16kd", "wide.ram: PDPW16KD"),
    ("bad_unreadable_width", "cannot read DATA_WIDTH_A"),
    ("bad_missing_pin", "pin DIB3 missing"),
    ("bad_no_block_ram", "no DP16KD in the netlist"),
])
def test_bad_fragment_fails(name, message):
    code, text = check(os.path.join(CASES, name + ".json"))
    assert code == 1, text
    assert message in text


def test_missing_netlist_fails(tmp_path):
    code, text = check(tmp_path / "absent.json")
    assert code == 1
    assert "No such file" in text


def test_truncated_netlist_fails(tmp_path):
    netlist = tmp_path / "truncated.json"
    netlist.write_text(open(os.path.join(CASES, "good.json")).read()[:400])
    code, text = check(netlist)
    assert code == 1, text


def test_usage():
    result = subprocess.run([sys.executable, SCRIPT], capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 2
    assert "usage" in result.stderr


def test_fragments_match_their_generator(tmp_path):
    shutil.copy(os.path.join(CASES, "make_fragments.py"), tmp_path)
    subprocess.run([sys.executable, str(tmp_path / "make_fragments.py")], check=True)
    written = sorted(name for name in os.listdir(tmp_path) if name.endswith(".json"))
    committed = sorted(name for name in os.listdir(CASES) if name.endswith(".json"))
    assert written == committed
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, CASES, written, shallow=False)
    assert not mismatch and not errors


def synthesize(tmp_path, top):
    if shutil.which("yosys") is None:
        pytest.fail("yosys not found")
    netlist = tmp_path / f"{top}.json"
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {os.path.join(CASES, 'memories.v')}; synth_ecp5 -top {top} -json {netlist}"],
                   check=True, cwd=tmp_path)
    return netlist


def test_whole_word_memory_passes(tmp_path):
    code, text = check(synthesize(tmp_path, "whole_words"))
    assert code == 0, text
    assert "widths 36/36" in text


@pytest.mark.parametrize("top, message", [
    ("byte_lanes", "byte enables carry 4 different signals"),
    ("initialized", "initial contents in INITVAL_00"),
    ("narrow_read", "mixed port widths 36 and 18"),
])
def test_synthesized_memory_fails(tmp_path, top, message):
    code, text = check(synthesize(tmp_path, top))
    assert code == 1, text
    assert message in text
