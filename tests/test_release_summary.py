"""scripts/release_summary.py on the hand-written release records in tests/cases/release."""
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "release_summary.py")
CASES = os.path.join(ROOT, "tests", "cases", "release")
SEEDS = ("3", "5", "1", "4")


def build_tree(tmp_path, variant=None, bitstreams=SEEDS):
    """The clean records with a variant's files laid over them and its removed.txt applied."""
    build = tmp_path / "build"
    shutil.copytree(os.path.join(CASES, "clean"), build)
    if variant:
        source = os.path.join(CASES, variant)
        assert os.path.isdir(source), source
        for folder, _, names in os.walk(source):
            for name in names:
                if folder == source and name == "removed.txt":
                    continue
                relative = os.path.relpath(os.path.join(folder, name), source)
                os.makedirs(os.path.dirname(build / relative), exist_ok=True)
                shutil.copyfile(os.path.join(folder, name), build / relative)
        removed = os.path.join(source, "removed.txt")
        if os.path.isfile(removed):
            for relative in open(removed).read().split():
                os.remove(build / relative)
    # a few bytes stand in for each packed bitstream, so that no .bit file is committed
    for seed in bitstreams:
        (build / "pnr" / f"seed{seed}" / "kob_top.bit").write_bytes(b"\xff\x00")
    return build


def summarize(build, *extra):
    result = subprocess.run([sys.executable, SCRIPT, str(build / "release"), "--seeds", *SEEDS,
                             "--committed", "3", *extra], capture_output=True, text=True)
    path = build / "release" / "summary.md"
    assert path.is_file(), result.stdout + result.stderr
    return result.returncode, path.read_text(), result.stdout + result.stderr


def failed_items(summary):
    return summary.split("## Failed\n", 1)[1].split("## Not checked", 1)[0]


def test_clean_set_passes(tmp_path):
    code, summary, output = summarize(build_tree(tmp_path))
    assert code == 0, output
    assert "tree clean" in summary and "Result: passed." in summary
    assert "| synthesis and reset-copy check | `make synth` | 7 min 49 s | passed |" in summary
    assert "| LUT equivalent (LUT4 + 2 per CCU2C + 4 per DPR16X4) | 31,760 |" in summary
    assert "The stages ran side by side in 34 min 48 s of wall time." in summary
    assert "42 reset copy flip-flops" in summary
    assert "| clk_core (MHz) | 87.50 | 88.62 met | 87.90 met | 83.20 MISSED | 62.90 MISSED |" in summary
    assert "| Hold violations |  | 0 | 0 | 0 | 2 |" in summary
    assert "clk_core -> clk_sram, 5.83 of 6.67 ns" in summary
    assert "The release criterion is met: seed 3 is clean, and so is seed 5." in summary
    assert "| Deltas | all 15,012 matched |" in summary
    assert "| Simulated | 2,384.3 us of 2,384.3 us |" in summary
    assert "Per-segment load table: not printed by this run." in summary
    assert "94.9 % of the RTL lines (1,972 of 2,077)" in summary
    assert "| netlist smoke test | basic | passed" in summary
    assert "| pipeline_epochs | pass | 794,226 | 2,786,679 | 9 |" in summary
    assert "`make release BRAM_READ=yosys` at commit" in summary
    assert "Built with `BRAM_READ=yosys`, which puts read bits 17:0 of every 36-bit block RAM on DOA." in summary
    assert "| seed 4 | yosys |" in summary and "| netlist run | netlist yosys, model yosys |" in summary
    assert failed_items(summary).strip() == "None."


def test_other_read_order_than_built_fails(tmp_path):
    code, summary, _ = summarize(build_tree(tmp_path), "--bram-read", "exchanged")
    assert code == 1
    assert "`make release BRAM_READ=exchanged` at commit" in summary
    failed = failed_items(summary)
    assert "block RAM read order of the netlist: recorded as 'yosys', expected 'exchanged'" in failed
    assert "block RAM read order of the seed 1: recorded as 'yosys', expected 'exchanged'" in failed
    assert "expected 'netlist exchanged, model exchanged'" in failed


def test_mixed_read_orders_fail(tmp_path):
    code, summary, _ = summarize(build_tree(tmp_path, "read_order_mixed"))
    assert code == 1
    failed = failed_items(summary)
    assert "block RAM read order of the seed 5: recorded as 'exchanged', expected 'yosys'" in failed
    assert "block RAM read order of the netlist run: recorded as 'netlist yosys, model exchanged'" in failed
    assert "seed 3: recorded" not in failed


def test_unrecorded_read_order_fails(tmp_path):
    code, summary, _ = summarize(build_tree(tmp_path, "read_order_missing"))
    assert code == 1
    assert "block RAM read order of the netlist: cannot read" in failed_items(summary)
    assert "| netlist | not recorded |" in summary


def test_missing_report_fails(tmp_path):
    code, summary, _ = summarize(build_tree(tmp_path, "missing_report"))
    assert code == 1
    failed = failed_items(summary)
    assert "seed 5: not reported: missing" in failed
    assert "1 of 4 seeds are not reported" in failed
    assert "| Clean |  | yes | not reported | no | no |" in summary


def test_seed_stopped_at_the_time_limit_is_reported_not_clean(tmp_path):
    code, summary, output = summarize(build_tree(tmp_path, "stopped_seed"))
    assert code == 0, output
    assert "| clk_core (MHz) | 87.50 | 88.62 met | 87.90 met | not routed in 3,600 s | 62.90 MISSED |" in summary
    assert "| Clean |  | yes | yes | not routed | no |" in summary
    assert "Seed 1 did not finish routing within the 3,600 s that scripts/pnr.sh allows" in summary
    assert "The release criterion is met: seed 3 is clean, and so is seed 5." in summary


def test_long_run_forward_lag_is_kept_as_text(tmp_path):
    code, summary, output = summarize(build_tree(tmp_path, "long_lag"))
    assert code == 0, output
    assert "| Deltas | all 15,012 matched |" in summary
    assert "| Checker | forward lag 187 ns worst of 15012 messages (P1 series 30727 seq 14328543) |" in summary


def test_long_run_without_delta_count_fails(tmp_path):
    code, summary, _ = summarize(build_tree(tmp_path, "long_lag_bad"))
    assert code == 1
    assert "no deltas or frames count" in failed_items(summary)


def test_failing_committed_seed_fails(tmp_path):
    code, summary, _ = summarize(build_tree(tmp_path, "failing_seed"))
    assert code == 1
    assert "84.10 MISSED" in summary
    assert "release criterion: the committed seed 3 is not clean" in failed_items(summary)


def test_unpacked_bitstream_fails(tmp_path):
    code, summary, _ = summarize(build_tree(tmp_path, bitstreams=("3", "1", "4")))
    assert code == 1
    assert "| Bitstream |  | packed | NOT packed | packed | packed |" in summary
    assert "no other seed is clean" in failed_items(summary)


def test_unparsed_coverage_line_fails(tmp_path):
    code, summary, _ = summarize(build_tree(tmp_path, "unparsed_line"))
    assert code == 1
    assert "line coverage: no coverage line in build/release/coverage.log" in failed_items(summary)


def test_coverage_below_target_fails(tmp_path):
    code, summary, _ = summarize(build_tree(tmp_path), "--coverage-target", "95")
    assert code == 1
    assert "measured against 90.0 %, not the 95.0 % target" in failed_items(summary)
    assert "94.9 % is below the 95 % target" in failed_items(summary)


def test_failed_synthesis_skips_its_stages(tmp_path):
    code, summary, _ = summarize(build_tree(tmp_path, "failed_synth"))
    assert code == 1
    failed = failed_items(summary)
    assert "`make synth` exited with 2" in failed
    assert "place and route, four seeds: not run, synthesis failed" in failed
    assert "netlist smoke test: not run, synthesis failed" in failed
    assert "reset-copy check: no check_resets result" in failed
    assert "release criterion: place and route did not run" in failed


def test_dirty_tree_and_used_build_fail(tmp_path):
    code, summary, _ = summarize(build_tree(tmp_path, "dirty_tree"))
    assert code == 1
    assert "tree not clean" in summary
    failed = failed_items(summary)
    assert "1 uncommitted change at the start" in failed
    assert "build/ was not empty at the start (pnr, synth)" in failed


def test_kept_stage_fails(tmp_path):
    code, summary, _ = summarize(build_tree(tmp_path, "kept_stage"))
    assert code == 1
    assert "kept an earlier result" in failed_items(summary)


@pytest.mark.parametrize("variant, reason", [
    ("missing_stage", "four-state run: no record, the stage was never started"),
    ("unparsed_stage", "unparsed stage record"),
])
def test_stage_record_faults_fail(tmp_path, variant, reason):
    code, summary, _ = summarize(build_tree(tmp_path, variant))
    assert code == 1
    assert reason in failed_items(summary)


def test_long_run_mismatch_fails(tmp_path):
    code, summary, _ = summarize(build_tree(tmp_path, "long_mismatch"))
    assert code == 1
    assert "| Deltas | 15,012 checked, 3 mismatches |" in summary
    failed = failed_items(summary)
    assert "long run: the checker found 3 mismatches" in failed
    assert "long run: failed checker" in failed


def test_load_table_is_shown(tmp_path):
    code, summary, output = summarize(build_tree(tmp_path, "load_table"))
    assert code == 0, output
    assert "Per-segment load (build/top/long/check.log):" in summary
    assert "| segment | start us | messages | deltas | misses | queue high water |" in summary
    assert "| 2 | 1200 | 38640 | 7002 | 1102 | 4 |" in summary
    assert "not printed by this run" not in summary


def test_load_table_file_is_shown(tmp_path):
    code, summary, output = summarize(build_tree(tmp_path, "load_file"))
    assert code == 0, output
    assert "Per-segment load (build/top/long/segments.md):" in summary
    assert "| 1 | 41400 | 8010 | 1210 |" in summary


def test_unknown_long_output_fails(tmp_path):
    code, summary, _ = summarize(build_tree(tmp_path, "unknown_long_file"))
    assert code == 1
    assert "counters.txt is not a known output of the long run" in failed_items(summary)


def test_unparsed_load_table_fails(tmp_path):
    code, summary, _ = summarize(build_tree(tmp_path, "load_table_bad"))
    assert code == 1
    assert "unparsed row of the load table" in failed_items(summary)


def test_failed_model_fails(tmp_path):
    code, summary, _ = summarize(build_tree(tmp_path, "model_fail"))
    assert code == 1
    failed = failed_items(summary)
    assert 'Murphi model pipeline_epochs: pipeline_epochs: FAIL, Invariant "update order" failed' in failed
    assert "| pipeline_epochs | FAILED |" in summary


def test_no_release_folder_is_usage(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "none")], capture_output=True, text=True)
    assert result.returncode == 2
