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


def check(netlist, order="yosys"):
    result = subprocess.run([sys.executable, SCRIPT, "--read-order", order, str(netlist)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_good_fragment_passes():
    code, text = check(os.path.join(CASES, "good.json"))
    assert code == 0, text
    assert "3 DP16KD, one width per block" in text
    assert "2 unused lanes, read order yosys" in text
    assert "36-bit reads in the yosys order" in text


def test_exchanged_fragment_passes_in_its_order():
    code, text = check(os.path.join(CASES, "exchanged.json"), "exchanged")
    assert code == 0, text
    assert "36-bit reads in the exchanged order" in text


@pytest.mark.parametrize("name, order, faults", [
    ("good", "exchanged", 3),
    ("exchanged", "yosys", 3),
])
def test_other_order_fails(name, order, faults):
    code, text = check(os.path.join(CASES, name + ".json"), order)
    assert code == 1, text
    other = "exchanged" if order == "yosys" else "yosys"
    assert f"queue.ram: reads in the {other} order, not the {order} order asked for" in text
    assert f"{faults} faults in 3 block RAMs" in text


def test_yosys_map_in_an_exchanged_build_fails():
    code, text = check(os.path.join(CASES, "bad_mixed_orders.json"), "exchanged")
    assert code == 1, text
    assert "unit.mem.0.1: reads in the yosys order (Yosys's own map), not the exchanged order asked for" in text
    assert "1 faults in 3 block RAMs" in text


@pytest.mark.parametrize("name, message, order", [
    ("bad_byte_enables", "unit.mem.0.0: port A byte enables carry 2 different signals", "yosys"),
    ("bad_enable_tied_high", "unit.mem.0.1: port A byte enables carry 2 different signals", "yosys"),
    ("bad_mixed_width", "unit.mem.0.0: mixed port widths 36 and 18", "yosys"),
    ("bad_initval", "queue.ram: initial contents in INITVAL_05", "yosys"),
    ("bad_initval_hex", "queue.ram: initial contents in INITVAL_3F", "yosys"),
    ("bad_port_b_write", "unit.mem.0.0: port B can write in the 36-bit mode", "yosys"),
    ("bad_pdpw16kd", "wide.ram: PDPW16KD", "yosys"),
    ("bad_unreadable_width", "cannot read DATA_WIDTH_A", "yosys"),
    ("bad_missing_pin", "pin DIB3 missing", "yosys"),
    ("bad_no_block_ram", "no DP16KD in the netlist", "yosys"),
    ("bad_unnamed_word", "unit.mem.0.1: no read_data or write_data word is named beside it", "exchanged"),
    ("bad_read_pins", "queue.ram: read pins follow neither order", "yosys"),
    ("bad_write_halves", "unit.mem.0.0: write bits 17:0 are not on DIA", "exchanged"),
])
def test_bad_fragment_fails(name, message, order):
    code, text = check(os.path.join(CASES, name + ".json"), order)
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


@pytest.mark.parametrize("arguments", [
    [],
    [os.path.join(CASES, "good.json")],
    ["--read-order", "nextpnr", os.path.join(CASES, "good.json")],
])
def test_usage(arguments):
    result = subprocess.run([sys.executable, SCRIPT] + arguments, capture_output=True, text=True, cwd=ROOT)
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


def synthesize(tmp_path, top, order="yosys"):
    """One memory of memories.v through the project's flow, scripts/synth.sh."""
    if shutil.which("yosys") is None:
        pytest.fail("yosys not found")
    out = tmp_path / order
    subprocess.run([os.path.join(ROOT, "scripts", "synth.sh"), order, top, str(out),
                    os.path.join(CASES, "memories.v")], check=True, cwd=ROOT)
    assert (out / "bram_read.txt").read_text().strip() == order
    return out / f"{top}.json"


@pytest.mark.parametrize("order", ["yosys", "exchanged"])
def test_whole_word_memory_passes_in_its_order(tmp_path, order):
    code, text = check(synthesize(tmp_path, "whole_words", order), order)
    assert code == 0, text
    assert "widths 36/36" in text
    assert ("(scripts/bram_map.v)" if order == "exchanged" else "(Yosys)") in text


@pytest.mark.parametrize("built, asked", [("yosys", "exchanged"), ("exchanged", "yosys")])
def test_whole_word_memory_fails_in_the_other_order(tmp_path, built, asked):
    code, text = check(synthesize(tmp_path, "whole_words", built), asked)
    assert code == 1, text
    assert f"reads in the {built} order" in text and f"not the {asked} order asked for" in text


@pytest.mark.parametrize("order", ["yosys", "exchanged"])
@pytest.mark.parametrize("top, message", [
    ("byte_lanes", "byte enables carry 4 different signals"),
    ("initialized", "initial contents in INITVAL_00"),
    ("narrow_read", "mixed port widths 36 and 18"),
])
def test_synthesized_memory_fails(tmp_path, top, message, order):
    code, text = check(synthesize(tmp_path, top, order), order)
    assert code == 1, text
    assert message in text


def test_synth_refuses_an_unknown_order(tmp_path):
    result = subprocess.run([os.path.join(ROOT, "scripts", "synth.sh"), "nextpnr", "whole_words", str(tmp_path),
                             os.path.join(CASES, "memories.v")], capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 2
    assert "must be yosys or exchanged" in result.stderr
