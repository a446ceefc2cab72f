#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/top
export PYTHONPATH=$PWD/model

ci_cases=${TOP_CASES:-"update_wrap basic cache_thrash errors gap snapshot_gap evict_touch dirty_run dirty_overrun victim_full idle_corrupt
                       heartbeat_wrap latency resets clock_loss book_reads victim_port reset_access arbiter_meet held_reset
                       book_race first_touch book_flags age_spill age_wrap age_saturate book_reset writeback_reset
                       board_reset lock_loss lock_loss_a_stop lock_loss_a_drift lock_loss_a_halt
                       lock_loss_b_stop lock_loss_b_drift"}
jobs=${TOP_JOBS:-6}
make_jobs=${TOP_MAKE_JOBS:-2}
case_timeout=${TOP_CASE_TIMEOUT:-3600}

models="tb/models/ecp5_sim.v tb/models/rgmii_source.v tb/models/rgmii_sink.v tb/models/trace_delay.v
        tb/models/sram_traces.v tb/models/nbt_sram.v tb/models/usb_fifo_bridge.v"
rtl=$(find rtl -name '*.v' | sort)
verilator_flags="--binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -Irtl/lib -Itb/models"

usage() {
    cat <<EOF
usage: scripts/run_top.sh MODE [ARGS]
  ci                      model self-tests, then every CI case under Verilator and the checker
  selftest                model self-tests under Icarus and Verilator
  icarus CASE [STOP_US]   one case under Icarus with the four-state checks
  long [CASE_DIR]         the long full-rate case under Verilator (default build/top/long_case)
  gate CASE [STOP_US]     one case on the synthesized netlist, with the block RAM model reading 36-bit
                          words in the order the netlist was built for, or in GATE_BRAM_READ
                          (yosys or exchanged)
  coverage PERCENT        CI cases with line coverage, failing below PERCENT of the RTL lines
EOF
    exit 2
}

# one result line per entry, "passed ..." or "failed REASON"
note() {
    echo "$2" > "$1/result"
}

# run_case RUN_DIR CASE_DIR CHECK SIMULATOR [PLUSARGS]
run_case() {
    local run=$1 case_dir=$2 check=$3
    shift 3
    rm -rf "$run"
    mkdir -p "$run"
    if [ ! -d "$case_dir" ] || [ ! -r "$case_dir/case.json" ]; then
        note "$run" "failed missing or unreadable case folder $case_dir"
        return
    fi
    if ! python3 tb/top/case_settings.py "$case_dir" "$run/settings" 2> "$run/settings.log"; then
        note "$run" "failed $(tail -n 1 "$run/settings.log")"
        return
    fi

    local start end status
    start=$(date +%s.%N)
    local extra=""
    [ -n "${collect_coverage:-}" ] && extra="+verilator+coverage+file+$run/coverage.dat"
    timeout "$case_timeout" "$@" +case="$case_dir" +settings="$run/settings" +observed="$run/observed.txt" \
        $extra > "$run/sim.log" 2>&1
    status=$?
    end=$(date +%s.%N)

    local simulated speed
    simulated=$(sed -n 's/^tb_top: simulated \([0-9.]*\) us/\1/p' "$run/sim.log")
    speed=$(python3 -c "print('%.1f' % (float('${simulated:-0}') / max($end - $start, 1e-3)))")
    echo "${simulated:-0} $speed" > "$run/speed"

    if [ $status -eq 124 ]; then
        note "$run" "failed simulation timed out after $case_timeout s"
        return
    fi
    if [ $status -ne 0 ] || ! grep -q '^tb_top: PASS' "$run/sim.log"; then
        local reason
        reason=$(grep -m 1 -E 'tb_top:|nbt_sram|rgmii_s|usb_fifo|%Error|Error|error' "$run/sim.log")
        note "$run" "failed simulation exit $status: ${reason:-no PASS line}"
        return
    fi
    if [ "$check" = no ]; then
        note "$run" "passed $simulated us simulated at $speed us/s, checker not run on a cut run"
        return
    fi
    local expected=""
    [ -r "$case_dir/expected.json" ] && expected="--expected $case_dir/expected.json"
    python3 scripts/check_case.py "$case_dir" "$run/observed.txt" $expected > "$run/check.log" 2>&1
    local checked=$?

    # The segment table is judged even when the checker fails, so that a known miss waives no part of it.
    if grep -q '"segments"' "$case_dir/case.json" &&
            ! python3 scripts/segment_summary.py "$case_dir" "$run/observed.txt" > "$run/segments.txt" 2>&1; then
        note "$run" "failed segment summary: $(grep -m 1 'segment_summary' "$run/segments.txt")"
        return
    fi
    if [ $checked -ne 0 ]; then
        note "$run" "failed checker: $(grep -m 1 -E 'mismatch|check_case' "$run/check.log")"
        return
    fi
    note "$run" "passed $simulated us simulated at $speed us/s"
}

# entry results and the closing count
# a listed known miss counts only when its checker failed on exactly the limits that the list waives
summary() {
    python3 scripts/case_summary.py tests/known_misses.txt "$@"
}

build_verilator() {
    local dir=$1
    shift
    mkdir -p "$dir"
    echo "building the Verilator testbench in $dir"
    if ! verilator $verilator_flags -j "$make_jobs" "$@" --top-module tb_top -Mdir "$dir" -o tb_top \
            $models tb/top/tb_top.v $rtl > "$dir/build.log" 2>&1; then
        grep -m 5 -E '%Error|error' "$dir/build.log"
        return 1
    fi
}

# CI cases in parallel
run_cases() {
    local runs=$1 binary=$2
    shift 2
    local name running=0
    for name in $ci_cases; do
        run_case "$runs/$name" "tests/cases/$name" yes "$binary" "$@" &
        running=$((running + 1))
        if [ $running -ge "$jobs" ]; then
            wait -n
            running=$((running - 1))
        fi
    done
    wait
}

# pin models against scripted partners
selftest() {
    local dir=$out/selftest vl="verilator $verilator_flags -j $make_jobs"
    local loop="tb/models/ecp5_sim.v tb/models/rgmii_source.v tb/models/rgmii_sink.v tb/top/selftest/tb_rgmii_loop.v"
    local sram="tb/models/nbt_sram.v tb/top/selftest/tb_sram.v"
    local usb="tb/models/usb_fifo_bridge.v tb/top/selftest/tb_usb.v"
    local traces="tb/models/trace_delay.v tb/models/sram_traces.v tb/models/nbt_sram.v tb/top/selftest/tb_traces.v"
    local loop_args="+case=$dir/loop +settings=$dir/loop/settings +stop_ns=120000 +tx_er=1"
    local usb_args="+case=$dir/usb +settings=$dir/usb/settings"
    rm -rf "$dir"
    mkdir -p "$dir"
    python3 tb/top/selftest/selftest.py inputs "$dir" || return 1
    entries=""

    # entry NAME PATTERN COMMAND passes when the log holds PATTERN
    entry() {
        local name=$1 pattern=$2
        shift 2
        mkdir -p "$dir/$name"
        if "$@" > "$dir/$name/log" 2>&1 && grep -q "$pattern" "$dir/$name/log"; then
            note "$dir/$name" "passed"
        else
            local reason
            reason=$(grep -m 1 -E 'FAIL|rror|caught' "$dir/$name/log")
            note "$dir/$name" "failed ${reason:-no PASS line}"
        fi
        entries="$entries $dir/$name"
    }

    # block RAM model against Yosys's mapping of small memories, the 36-bit ones through the
    # project's flow in each read order with the model in the same order. Each simulation takes
    # half a minute, so both run in the background beside the other self-tests.
    local cells=/usr/local/share/yosys/ecp5 memory order define
    local bram_runs=""
    : > "$dir/bram_gate.v"
    for memory in bram_w18 bram_bytes bram_w9 bram_w4 bram_w1 bram_old bram_new; do
        yosys -q -p "read_verilog tb/top/selftest/bram_cases.v; synth_ecp5 -nowidelut -top $memory;
                     rename $memory ${memory}_gate; write_verilog -noattr $dir/$memory.v" > "$dir/bram_yosys.log" 2>&1 &&
            cat "$dir/$memory.v" >> "$dir/bram_gate.v"
    done
    for order in yosys exchanged; do
        cp "$dir/bram_gate.v" "$dir/bram_gate_$order.v"
        for memory in bram_w36 bram_deep; do
            scripts/synth.sh $order $memory "$dir/bram_$order" tb/top/selftest/bram_cases.v > "$dir/bram_yosys.log" 2>&1 &&
                yosys -q -p "read_json $dir/bram_$order/$memory.json; rename $memory ${memory}_gate;
                             write_verilog -noattr $dir/bram_$order/$memory.v" >> "$dir/bram_yosys.log" 2>&1 &&
                cat "$dir/bram_$order/$memory.v" >> "$dir/bram_gate_$order.v"
        done
        define=""
        [ $order = exchanged ] && define=-DBRAM_READ_EXCHANGED
        if iverilog -g2012 -DNO_INCLUDES $define -I$cells -s tb_bram -o "$dir/bram_$order.vvp" $cells/common_sim.vh \
                $cells/ccu2c_sim.vh tb/models/ecp5_bram_sim.v tb/top/selftest/bram_cases.v "$dir/bram_gate_$order.v" \
                tb/top/selftest/tb_bram.v > "$dir/bram_${order}_build.log" 2>&1; then
            (vvp -n "$dir/bram_$order.vvp"; echo "vvp exit $?") > "$dir/bram_${order}_sim.log" 2>&1 &
            bram_runs="$bram_runs $!"
        fi
    done

    iverilog -g2012 -Itb/models -o "$dir/loop.vvp" $loop &&
        entry selftest_loop_icarus 'loop: PASS' \
            sh -c "vvp -n $dir/loop.vvp $loop_args +observed=$dir/loop/icarus.txt | grep 'tb_rgmii_loop: PASS' &&
                   python3 tb/top/selftest/selftest.py loop $dir/loop $dir/loop/icarus.txt"
    entry selftest_loop_window 'loop: PASS' \
        sh -c "vvp -n $dir/loop.vvp $loop_args +cut_allowed +observed=$dir/loop/window.txt | grep 'tb_rgmii_loop: PASS' &&
               python3 tb/top/selftest/selftest.py loop $dir/loop $dir/loop/window.txt"
    $vl --top-module tb_rgmii_loop -Mdir "$dir/loop_vl" -o loop $loop > "$dir/loop_build.log" 2>&1 &&
        entry selftest_loop_verilator 'loop: PASS' \
            sh -c "$dir/loop_vl/loop $loop_args +observed=$dir/loop/verilator.txt | grep 'tb_rgmii_loop: PASS' &&
                   python3 tb/top/selftest/selftest.py loop $dir/loop $dir/loop/verilator.txt"

    iverilog -g2012 -Itb/models -o "$dir/sram.vvp" $sram &&
        entry selftest_sram_icarus 'tb_sram: PASS' vvp -n "$dir/sram.vvp"
    $vl --top-module tb_sram -Mdir "$dir/sram_vl" -o sram $sram > "$dir/sram_build.log" 2>&1 &&
        entry selftest_sram_verilator 'tb_sram: PASS' "$dir/sram_vl/sram"

    iverilog -g2012 -Itb/models -o "$dir/traces.vvp" $traces &&
        entry selftest_traces_icarus 'tb_traces: PASS' vvp -n "$dir/traces.vvp"
    $vl --top-module tb_traces -Mdir "$dir/traces_vl" -o traces $traces > "$dir/traces_build.log" 2>&1 &&
        entry selftest_traces_verilator 'tb_traces: PASS' "$dir/traces_vl/traces"

    iverilog -g2012 -Itb/models -o "$dir/usb.vvp" $usb &&
        entry selftest_usb_icarus 'usb: PASS' \
            sh -c "vvp -n $dir/usb.vvp $usb_args +observed=$dir/usb/icarus.txt | grep 'tb_usb: PASS' &&
                   python3 tb/top/selftest/selftest.py usb $dir/usb $dir/usb/icarus.txt"
    $vl --top-module tb_usb -Mdir "$dir/usb_vl" -o usb $usb > "$dir/usb_build.log" 2>&1 &&
        entry selftest_usb_verilator 'usb: PASS' \
            sh -c "$dir/usb_vl/usb $usb_args +observed=$dir/usb/verilator.txt | grep 'tb_usb: PASS' &&
                   python3 tb/top/selftest/selftest.py usb $dir/usb $dir/usb/verilator.txt"
    entry selftest_usb_contention_caught 'bus contention' \
        sh -c "$dir/usb_vl/usb $usb_args +observed=$dir/usb/contention.txt +fault=contention; true"
    entry selftest_usb_early_read_caught 'without usb_oe_n low' \
        sh -c "vvp -n $dir/usb.vvp $usb_args +observed=$dir/usb/early.txt +fault=early_read; true"

    [ -z "$bram_runs" ] || wait $bram_runs
    for order in yosys exchanged; do
        name=selftest_bram_exchanged
        [ $order = yosys ] && name=selftest_bram_netlist
        if [ -r "$dir/bram_${order}_sim.log" ]; then
            entry $name 'tb_bram: PASS' sh -c "cat $dir/bram_${order}_sim.log; grep -q '^vvp exit 0$' $dir/bram_${order}_sim.log"
        else
            mkdir -p "$dir/$name"
            note "$dir/$name" "failed netlist build, see $dir/bram_${order}_build.log"
            entries="$entries $dir/$name"
        fi
    done

    for name in loop_verilator sram_verilator traces_verilator usb_verilator; do
        [ -e "$dir/selftest_$name/result" ] || {
            mkdir -p "$dir/selftest_$name"
            note "$dir/selftest_$name" "failed Verilator build, see $dir/${name%_verilator}_build.log"
            entries="$entries $dir/selftest_$name"
        }
    done
    for name in loop_icarus sram_icarus traces_icarus usb_icarus; do
        [ -e "$dir/selftest_$name/result" ] || {
            mkdir -p "$dir/selftest_$name"
            note "$dir/selftest_$name" "failed Icarus build"
            entries="$entries $dir/selftest_$name"
        }
    done
    selftest_entries=$entries
}

mode=${1:-}
[ -n "$mode" ] || usage
shift

case $mode in
    selftest)
        selftest
        summary $selftest_entries
        ;;

    ci)
        selftest
        runs=$out/ci
        rm -rf "$runs"
        mkdir -p "$runs"
        entries="$selftest_entries"
        if build_verilator "$out/verilator"; then
            run_cases "$runs" "$out/verilator/tb_top"
        else
            for name in $ci_cases; do
                mkdir -p "$runs/$name"
                note "$runs/$name" "failed Verilator build, see $out/verilator/build.log"
            done
        fi
        for name in $ci_cases; do
            entries="$entries $runs/$name"
        done
        summary $entries
        ;;

    icarus)
        [ $# -ge 1 ] || usage
        case_dir=$1
        [ -d "$case_dir" ] || case_dir=tests/cases/$1
        stop=${2:-}
        dir=$out/icarus
        mkdir -p "$dir"
        echo "building the Icarus testbench in $dir"
        if ! iverilog -g2012 -Irtl/lib -Itb/models -s tb_top -o "$dir/tb_top.vvp" $models tb/top/tb_top.v $rtl \
                > "$dir/build.log" 2>&1; then
            grep -m 5 -i error "$dir/build.log"
            mkdir -p "$dir/$(basename "$case_dir")"
            note "$dir/$(basename "$case_dir")" "failed Icarus build, see $dir/build.log"
        elif [ -n "$stop" ]; then
            run_case "$dir/$(basename "$case_dir")" "$case_dir" no vvp -n "$dir/tb_top.vvp" +stop_us="$stop"
        else
            run_case "$dir/$(basename "$case_dir")" "$case_dir" yes vvp -n "$dir/tb_top.vvp"
        fi
        summary "$dir/$(basename "$case_dir")"
        ;;

    long)
        case_dir=${1:-$out/long_case}
        if [ $# -eq 0 ] && [ ! -r "$case_dir/case.json" ]; then
            python3 scripts/gen_cases.py --long --out "$case_dir" || exit 1
        fi
        build_verilator "$out/verilator" || exit 1
        TOP_CASE_TIMEOUT=${TOP_CASE_TIMEOUT:-36000}
        case_timeout=$TOP_CASE_TIMEOUT
        run_case "$out/long" "$case_dir" yes "$out/verilator/tb_top" +progress_us=100
        grep -E '^tb_top:' "$out/long/sim.log"
        tail -n 1 "$out/long/check.log" 2>/dev/null
        cat "$out/long/segments.txt" 2>/dev/null
        summary "$out/long"
        ;;

    gate)
        [ $# -ge 1 ] || usage
        case_dir=$1
        [ -d "$case_dir" ] || case_dir=tests/cases/$1
        stop=${2:-}
        netlist=build/synth/kob_top.json
        netlist_order=$(cat build/synth/bram_read.txt 2>/dev/null || echo unknown)
        case ${GATE_BRAM_READ:-yosys} in
            yosys|exchanged) ;;
            *) echo "GATE_BRAM_READ must be yosys or exchanged, not '${GATE_BRAM_READ}'" >&2; exit 2 ;;
        esac
        model_order=${GATE_BRAM_READ:-$netlist_order}
        bram_define=""
        [ "$model_order" = exchanged ] && bram_define=-DBRAM_READ_EXCHANGED
        # a run whose model reads in another order than the netlist was built for is kept apart
        dir=$out/gate
        [ "$model_order" = "$netlist_order" ] || dir=$out/gate_model_$model_order
        mkdir -p "$dir"
        cells=/usr/local/share/yosys/ecp5
        run=$dir/$(basename "$case_dir")
        mkdir -p "$run"
        if [ ! -r $netlist ]; then
            note "$run" "failed no netlist at $netlist (make synth)"
        elif [ "$netlist_order" != yosys ] && [ "$netlist_order" != exchanged ]; then
            note "$run" "failed no block RAM read order recorded in build/synth/bram_read.txt (make synth)"
        elif ! yosys -q -p "read_json $netlist; write_verilog -noattr $dir/kob_top.v" > "$dir/yosys.log" 2>&1; then
            note "$run" "failed yosys could not write the netlist, see $dir/yosys.log"
        # The netlist model takes gcc more than a quarter of an hour at -Os, so it is built at -O0.
        elif ! verilator $verilator_flags -j "$make_jobs" --output-groups 0 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
                -DGATE_LEVEL -DNO_INCLUDES $bram_define --top-module tb_top \
                -Mdir "$dir/verilator" -o tb_top -I$cells $cells/common_sim.vh $cells/ccu2c_sim.vh \
                /usr/local/share/yosys/simcells.v tb/models/ecp5_bram_sim.v $models tb/top/tb_top.v \
                "$dir/kob_top.v" > "$dir/build.log" 2>&1; then
            note "$run" "failed netlist testbench build, see $dir/build.log"
        elif [ -n "$stop" ]; then
            run_case "$run" "$case_dir" no "$dir/verilator/tb_top" +stop_us="$stop"
        else
            run_case "$run" "$case_dir" yes "$dir/verilator/tb_top"
        fi
        echo "netlist $netlist_order, model $model_order" > "$run/bram_read"
        echo "block RAM read order: netlist $netlist_order, model $model_order"
        summary "$run"
        ;;

    coverage)
        [ $# -ge 1 ] || usage
        target=$1
        runs=$out/coverage
        rm -rf "$runs"
        mkdir -p "$runs"
        if ! build_verilator "$out/coverage_build" --coverage-line; then
            echo "FAILED coverage build"
            echo "0 passed, 1 failed"
            exit 1
        fi
        collect_coverage=yes
        run_cases "$runs" "$out/coverage_build/tb_top"
        entries=""
        for name in $ci_cases; do
            entries="$entries $runs/$name"
        done
        summary $entries
        cases_ok=$?
        python3 - "$runs" "$target" $ci_cases <<'PY'
import os, subprocess, sys
runs, target, names = sys.argv[1], float(sys.argv[2]), sys.argv[3:]
data = [os.path.join(runs, n, 'coverage.dat') for n in names if os.path.exists(os.path.join(runs, n, 'coverage.dat'))]
if not data:
    print('coverage: no coverage data written')
    sys.exit(1)
info = os.path.join(runs, 'coverage.info')
subprocess.run(['verilator_coverage', '--write-info', info] + data, check=True)
files = {}
name = None
for text in open(info):
    if text.startswith('SF:'):
        name = os.path.relpath(text[3:].strip())
    elif text.startswith('DA:') and name and name.startswith('rtl/'):
        line, count = text[3:].split(',')[:2]
        hits = files.setdefault(name, {})
        hits[int(line)] = hits.get(int(line), 0) + int(count)
total = sum(len(h) for h in files.values())
covered = sum(1 for h in files.values() for c in h.values() if c > 0)
for name in sorted(files):
    hits = files[name]
    print('coverage %-36s %5.1f %% of %d lines' % (name, 100.0 * sum(1 for c in hits.values() if c) / len(hits), len(hits)))
percent = 100.0 * covered / total if total else 0.0
print('coverage: %d of %d RTL lines, %.1f %% (target %.1f %%)' % (covered, total, percent, target))
sys.exit(0 if percent >= target else 1)
PY
        coverage_ok=$?
        [ $cases_ok -eq 0 ] && [ $coverage_ok -eq 0 ]
        ;;

    *)
        usage
        ;;
esac
