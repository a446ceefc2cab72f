"""Lock loss entries of tb/top/case_settings.py."""
import json
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb", "top"))

import case_settings  # noqa: E402


def settings(tmp_path, losses):
    case = {"duration_ns": 200000, "ppm": {"clk_osc": 0.0, "p0a": 0, "p0b": 0, "p1a": 0, "p1b": 0},
            "lock_losses": losses}
    folder = tmp_path / "case"
    folder.mkdir()
    (folder / "case.json").write_text(json.dumps(case))
    return case_settings.settings(str(folder), seed=1).splitlines()


def loss(pll="a", start=100000, length=6000, outputs=()):
    return {"pll": pll, "start_ns": start, "length_ns": length, "outputs": list(outputs)}


def window(pll="a", mode="stop", begin=1000, end=5000, **extra):
    return dict(pll=pll, mode=mode, from_ns=begin, to_ns=end, **extra)


def test_windows_become_absolute_times(tmp_path):
    lines = settings(tmp_path, [loss(outputs=[window(), window("b", "drift", 500, 6000, percent=-3.0,
                                                                jump_degrees=200.0)])])
    assert "lock_loss a 100000 6000" in lines
    assert "pll_output a 101000 105000 stop 0.000 0.0" in lines
    assert "pll_output b 100500 106000 drift -3.000 200.0" in lines


def test_losses_are_sorted(tmp_path):
    lines = settings(tmp_path, [loss("b", 150000), loss("a", 100000)])
    assert [l for l in lines if l.startswith("lock_loss")] == ["lock_loss a 100000 6000", "lock_loss b 150000 6000"]


@pytest.mark.parametrize("losses", [
    [loss("c")],
    [loss(length=0)],
    [loss("a", 100000), loss("b", 108000)],
    [loss("b", outputs=[window("a")])],
    [loss(outputs=[window(end=7000)])],
    [loss(outputs=[window(begin=-1)])],
    [loss(outputs=[window(), window(begin=5000, end=6000)])],
    [loss(outputs=[window(mode="drift")])],
    [loss(outputs=[window(mode="drift", percent=20.0)])],
    [loss(outputs=[window(jump_degrees=90.0)])],
    [loss(outputs=[window(mode="hold")])],
    [loss(start=20000 * n) for n in range(1, 6)],
])
def test_bad_entries_are_refused(tmp_path, losses):
    with pytest.raises(ValueError):
        settings(tmp_path, losses)
