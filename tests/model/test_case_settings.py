import importlib.util
import json
import os

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SPEC = importlib.util.spec_from_file_location('case_settings', os.path.join(ROOT, 'tb', 'top', 'case_settings.py'))
case_settings = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(case_settings)

PPM = {'p0a': 0, 'p0b': 0, 'p1a': 0, 'p1b': 0, 'clk_osc': 0}


def settings(tmp_path, update_clock):
    folder = tmp_path / 'case'
    folder.mkdir(exist_ok=True)
    (folder / 'case.json').write_text(json.dumps({'duration_ns': 1000, 'ppm': PPM, 'update_clock': update_clock}))
    return [line for line in case_settings.settings(str(folder)).splitlines() if line.startswith('clock_')]


def test_update_clock_lines(tmp_path):
    lines = settings(tmp_path, {'start': (1 << 30) - 1, 'jumps': [[5000, 1], [9000, (1 << 27) - (1 << 17) - 1]]})
    assert lines == ['clock_start 1073741823', 'clock_jump 5000 1', 'clock_jump 9000 134086655']
    assert settings(tmp_path, {}) == []


@pytest.mark.parametrize('update_clock', [
    {'start': 0},
    {'start': 1 << 30},
    {'jumps': [[5000, (1 << 27) - (1 << 17)]]},
    {'jumps': [[5000, 0]]},
    {'jumps': [[5000, 10], [5000, 10]]},
    {'jumps': [[5000 + n, 10] for n in range(33)]},
])
def test_update_clock_limits(tmp_path, update_clock):
    with pytest.raises(ValueError):
        settings(tmp_path, update_clock)
