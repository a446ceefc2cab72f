import importlib.util
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "dirty_run.py"

spec = importlib.util.spec_from_file_location("dirty_run", SCRIPT)
dirty_run = importlib.util.module_from_spec(spec)
spec.loader.exec_module(dirty_run)


def test_refills_between_write_back_words():
    # the figures of doc/derivations.rst, Run of dirty misses
    assert dirty_run.longest_run("frames", whole=False) == (117, 114)
    assert dirty_run.longest_run("average", whole=False)[0] == 124
    assert dirty_run.longest_run("unframed", whole=False)[0] == 95


def test_whole_write_backs_give_the_earlier_count():
    assert dirty_run.longest_run("frames", whole=True) == (119, 117)
    assert dirty_run.longest_run("average", whole=True)[0] == 127
    assert dirty_run.longest_run("unframed", whole=True)[0] == 97


def test_a_larger_buffer_carries_a_longer_run(monkeypatch):
    base = dirty_run.longest_run("frames", whole=False)[0]
    monkeypatch.setattr(dirty_run, "BUFFER", 40)
    assert dirty_run.longest_run("frames", whole=False)[0] > base


def test_expect_fails_on_other_figures():
    run = subprocess.run([sys.executable, str(SCRIPT), "--expect", "119", "124", "95"], capture_output=True, text=True)
    assert run.returncode == 1 and "counted [117, 124, 95]" in run.stderr
    run = subprocess.run([sys.executable, str(SCRIPT), "--expect", "117", "124", "95"], capture_output=True, text=True)
    assert run.returncode == 0, run.stderr
