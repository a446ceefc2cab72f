"""scripts/check_reset_use.py on small netlists synthesized here from tests/cases/reset_use."""
import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_reset_use.py")
CASES = os.path.join("tests", "cases", "reset_use")
LIBRARY = [os.path.join("rtl", "lib", name) for name in ("reset_sync.v", "reset_copy.v", "sync_bit.v")]


def synthesize(tmp_path, top, parameter=None, value=None):
    if shutil.which("yosys") is None:
        pytest.fail("yosys not found")
    netlist = tmp_path / f"{top}_{value}.json"
    setting = f"chparam -set {parameter} {value} {top}; " if parameter else ""
    sources = " ".join(LIBRARY + [os.path.join(CASES, f"{top}.v")])
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {sources}; {setting}synth_ecp5 -nowidelut -top {top} -json {netlist}"],
                   check=True, cwd=ROOT)
    return netlist


def check(netlist):
    result = subprocess.run([sys.executable, SCRIPT, str(netlist)], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


# top, parameter, value, exit code, words every finding line list
CASES_TABLE = [
    ("sram_down", "MENDED", 0, 1, ["down_sync.last", "generation", "issued"]),
    ("sram_down", "MENDED", 1, 0, []),
    ("line_clear", "MENDED", 0, 1, ["clear_sync.last", "msg_data", "last (reset by arbiter_copy"]),
    ("line_clear", "MENDED", 1, 0, []),
    ("whole_domain", "OTHER_ROOT", 0, 0, []),
    ("whole_domain", "OTHER_ROOT", 1, 1, ["first_copy", "data", "sum (reset by second_copy"]),
    ("fifo_flag", "CONSUMER", 0, 1, ["out_valid", "taken", "total (reset by engine_copy"]),
    ("fifo_flag", "CONSUMER", 1, 1, ["out_valid", "reaches total (8 bits"]),
    ("fifo_flag", "CONSUMER", 2, 0, []),
]


@pytest.mark.parametrize("top,parameter,value,code,words", CASES_TABLE,
                         ids=[f"{row[0]}-{row[1]}{row[2]}" for row in CASES_TABLE])
def test_case(tmp_path, top, parameter, value, code, words):
    returned, text = check(synthesize(tmp_path, top, parameter, value))
    assert returned == code, text
    for word in words:
        assert word in text, text
    if code == 0:
        assert "no reset used as data outside its own reset" in text


def test_unknown_cell_on_path_fails(tmp_path):
    returned, text = check(synthesize(tmp_path, "unknown_cell"))
    assert returned == 2, text
    assert "unknown cell buffer (mystery_buffer)" in text


@pytest.fixture(scope="module")
def good_netlist(tmp_path_factory):
    path = synthesize(tmp_path_factory.mktemp("good"), "sram_down", "MENDED", 1)
    return json.loads(path.read_text())


def edited(tmp_path, data, edit):
    copy = json.loads(json.dumps(data))
    edit(copy["modules"]["sram_down"])
    path = tmp_path / "edited.json"
    path.write_text(json.dumps(copy))
    return path


def test_missing_section_fails(tmp_path, good_netlist):
    returned, text = check(edited(tmp_path, good_netlist, lambda top: top.pop("netnames")))
    assert returned == 2, text
    assert "no netnames section" in text


def test_unknown_mode_fails(tmp_path, good_netlist):
    def edit(top):
        flop = next(cell for cell in top["cells"].values() if cell["type"] == "TRELLIS_FF")
        flop["parameters"]["SRMODE"] = "CE_OVER_LSR"
    returned, text = check(edited(tmp_path, good_netlist, edit))
    assert returned == 2, text
    assert "SRMODE" in text


def test_no_synchronizer_fails(tmp_path, good_netlist):
    def edit(top):
        for cell in top["cells"].values():
            if cell["type"] == "TRELLIS_FF":
                cell["parameters"]["SRMODE"] = "LSR_OVER_CE"
    returned, text = check(edited(tmp_path, good_netlist, edit))
    assert returned == 2, text
    assert "no reset synchronizer output" in text


def test_unparsed_netlist_fails(tmp_path, good_netlist):
    path = tmp_path / "cut.json"
    path.write_text(json.dumps(good_netlist)[:5000])
    returned, text = check(path)
    assert returned == 2, text


def test_missing_netlist_fails(tmp_path):
    returned, text = check(tmp_path / "absent.json")
    assert returned == 2, text
