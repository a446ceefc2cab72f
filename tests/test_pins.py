import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECKER = ROOT / "scripts" / "check_pins.py"
CASES = ROOT / "tests" / "cases" / "pins"
LPF = ROOT / "constraints" / "kob.lpf"


def run_checker(lpf, *source):
    result = subprocess.run([sys.executable, str(CHECKER), str(lpf), *map(str, source)],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def yosys_ports(sources, out, top="kob_top"):
    script = ("read_verilog -lib +/lattice/cells_bb_ecp5.v; "
              f"read_verilog -DSYNTHESIS -Irtl/lib {' '.join(map(str, sources))}; "
              f"hierarchy -top {top}; proc; write_json {out}")
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return out


def expected_reason(path):
    first = path.read_text().splitlines()[0]
    match = re.fullmatch(r"# expect: (.+)", first)
    assert match, f"{path.name} does not state its expected reason"
    return match.group(1)


# real constraint file

def test_real_file_against_port_list():
    code, text = run_checker(LPF, "--ports", CASES / "ports.txt")
    assert code == 0, text
    assert "225 port bits on 225 pins" in text


def test_real_file_against_stand_in_netlist(tmp_path):
    netlist = yosys_ports(["tb/unit/clocks/pnr_top.v", "rtl/top/kob_clocks.v", "rtl/top/reset_ctrl.v",
                           "rtl/lib/reset_sync.v", "rtl/lib/sync_bit.v"], tmp_path / "top.json", top="pin_top")
    code, text = run_checker(LPF, "--netlist", netlist)
    assert code == 0, text


def test_real_file_against_kob_top(tmp_path):
    top = ROOT / "rtl" / "top" / "kob_top.v"
    if not top.exists():
        pytest.skip("rtl/top/kob_top.v is not written yet")
    sources = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl").glob("*/*.v"))
    netlist = yosys_ports(sources, tmp_path / "kob_top.json")
    code, text = run_checker(LPF, "--netlist", netlist)
    assert code == 0, text


def test_real_file_places_and_routes(tmp_path):
    result = subprocess.run(["sh", "tb/unit/clocks/run_pnr.sh", str(tmp_path)], cwd=ROOT,
                            capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clk_core: " in result.stdout
    assert "clocks.pll_b at" in result.stdout


# small cases, one fault each

def test_good_small_case_passes():
    code, text = run_checker(CASES / "good_small.lpf", "--ports", CASES / "small_ports.txt")
    assert code == 0, text


@pytest.mark.parametrize("case", sorted(p.name for p in CASES.glob("bad_*.lpf")))
def test_bad_case_fails_for_its_reason(case):
    path = CASES / case
    reason = expected_reason(path)
    code, text = run_checker(path, "--ports", CASES / "small_ports.txt")
    assert code == 1, text
    assert reason in text, f"expected '{reason}' in:\n{text}"


def test_required_bad_cases_present():
    names = {p.name for p in CASES.glob("bad_*.lpf")}
    for required in ("bad_missing_port.lpf", "bad_duplicate_pin.lpf", "bad_3v3_in_1v8_bank.lpf",
                     "bad_rxc_off_pclk.lpf", "bad_unparsable.lpf"):
        assert required in names


# full-size faults planted in a copy of the real file

def planted(tmp_path, old, new):
    text = LPF.read_text()
    assert old in text, old
    path = tmp_path / "kob.lpf"
    path.write_text(text.replace(old, new, 1))
    return path


def site_of(port):
    match = re.search(rf'LOCATE COMP "{re.escape(port)}" SITE "(\w+)";', LPF.read_text())
    assert match, port
    return match.group(1)


def test_full_file_missing_port(tmp_path):
    path = planted(tmp_path, f'LOCATE COMP "sram1_dq[35]" SITE "{site_of("sram1_dq[35]")}";\n', "")
    code, text = run_checker(path, "--ports", CASES / "ports.txt")
    assert code == 1 and "port sram1_dq[35] not constrained" in text, text


def test_full_file_receive_clock_off_pclk(tmp_path):
    clock, data = site_of("feed_rxc[3]"), site_of("feed_rxd[15]")
    text = LPF.read_text()
    text = text.replace(f'"feed_rxc[3]" SITE "{clock}"', f'"feed_rxc[3]" SITE "{data}"')
    text = text.replace(f'"feed_rxd[15]" SITE "{data}"', f'"feed_rxd[15]" SITE "{clock}"')
    path = tmp_path / "kob.lpf"
    path.write_text(text)
    code, out = run_checker(path, "--ports", CASES / "ports.txt")
    assert code == 1 and f"clock input feed_rxc[3] on {data}" in out, out


def test_full_file_3v3_in_1v8_bank(tmp_path):
    path = planted(tmp_path, 'IOBUF PORT "cons_txd[5]" IO_TYPE=LVCMOS18', 'IOBUF PORT "cons_txd[5]" IO_TYPE=LVCMOS33')
    code, text = run_checker(path, "--ports", CASES / "ports.txt")
    assert code == 1 and "cons_txd[5]: LVCMOS33 needs 3.3 V but bank 2" in text, text


def test_full_file_duplicate_pin(tmp_path):
    taken = site_of("sram0_a[3]")
    path = planted(tmp_path, f'"sram0_a[4]" SITE "{site_of("sram0_a[4]")}"', f'"sram0_a[4]" SITE "{taken}"')
    code, text = run_checker(path, "--ports", CASES / "ports.txt")
    assert code == 1 and f"pin {taken} already used by sram0_a[3]" in text, text


def test_full_file_garbage_line(tmp_path):
    path = planted(tmp_path, 'LOCATE COMP "usb_clk"', 'USE PRIMARY NET usb_clk;\nLOCATE COMP "usb_clk"')
    code, text = run_checker(path, "--ports", CASES / "ports.txt")
    assert code == 1 and "cannot parse statement" in text, text


# port sources

def test_netlist_port_not_constrained(tmp_path):
    netlist = yosys_ports([CASES / "small_top_extra.v"], tmp_path / "extra.json")
    code, text = run_checker(CASES / "good_small.lpf", "--netlist", netlist)
    assert code == 1 and "port spare not constrained" in text, text


def test_netlist_matching_small_case(tmp_path):
    netlist = yosys_ports([CASES / "small_top.v"], tmp_path / "small.json")
    code, text = run_checker(CASES / "good_small.lpf", "--netlist", netlist)
    assert code == 0, text


def test_unparsable_port_list(tmp_path):
    ports = tmp_path / "ports.txt"
    ports.write_text("in osc_25m\noutput led[3:0]\n")
    code, text = run_checker(CASES / "good_small.lpf", "--ports", ports)
    assert code == 1 and "cannot parse port line" in text, text


def test_unreadable_netlist(tmp_path):
    netlist = tmp_path / "broken.json"
    netlist.write_text("{ not json")
    code, text = run_checker(CASES / "good_small.lpf", "--netlist", netlist)
    assert code == 1 and "cannot read the netlist" in text, text


def test_missing_constraint_file(tmp_path):
    code, text = run_checker(tmp_path / "none.lpf", "--ports", CASES / "small_ports.txt")
    assert code == 1 and "No such file" in text, text


# pin plan document

def document_rows():
    lines = (ROOT / "doc" / "pin_plan.rst").read_text().splitlines()
    rows = []
    for number, line in enumerate(lines):
        if not (line.startswith("Port ") and "Pins, lowest bit first" in line):
            continue
        border = lines[number + 1]
        spans = [(m.start(), m.end()) for m in re.finditer(r"=+", border)]
        for row in lines[number + 2:]:
            if row.startswith("="):
                break
            cells = [row[start:end].strip() for start, end in spans[:-1]] + [row[spans[-1][0]:].strip()]
            rows.append(cells)
    return rows


def expand_label(label):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", label)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        return [f"{name}[{i}]" for i in range(low, high + 1)]
    return [label]


def test_pin_plan_document_matches_constraints():
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_pins
    pins = check_pins.read_device(check_pins.DEFAULT_DB)
    locate, iobuf, _, _ = check_pins.read_lpf(LPF)
    seen = []
    for port, bank, standard, drive, slew, sites in document_rows():
        bits = expand_label(port)
        assert len(bits) == len(sites.split()), port
        for bit, site in zip(bits, sites.split()):
            assert locate[bit][0] == site, f"{bit}: document {site}, pin file {locate[bit][0]}"
            assert str(pins[site][0]) == bank, f"{bit}: document bank {bank}"
            attrs = iobuf[bit][0]
            assert attrs["IO_TYPE"] == standard, bit
            assert attrs.get("DRIVE", "") == drive, bit
            assert attrs.get("SLEWRATE", "") == slew, bit
            seen.append(bit)
    assert sorted(seen) == sorted(locate), "document and pin file list different ports"
