#!/bin/sh
# usage: tb/unit/cache/run.sh [icarus|verilator]...
# RTL_DIR points the runs at another copy of rtl/core, STOP=1 ends at the first failure.
set -u
cd "$(dirname "$0")/../../.."

rtl_dir=${RTL_DIR:-rtl/core}
out=build/cache/sim
simulators=${*:-icarus verilator}
mkdir -p "$out"

level_files="tb/unit/cache/tb_level.v $rtl_dir/cache_level.v $rtl_dir/cache_bank.v $rtl_dir/book_update.v"
unit_files="tb/unit/cache/tb_cache_unit.v $rtl_dir/cache_unit.v $rtl_dir/directory.v rtl/lib/sync_bit.v
    $rtl_dir/cache_level.v $rtl_dir/cache_bank.v $rtl_dir/book_update.v"

passed=0
failed=0

verdict() {
    if [ "$1" -eq 0 ] && grep -q "^PASS " "$2"; then
        passed=$((passed + 1))
        echo "pass  $3"
    else
        failed=$((failed + 1))
        echo "FAIL  $3 (log $2)"
        grep -m 5 "FAIL" "$2"
    fi
}

# lint
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT -Irtl/lib \
    $rtl_dir/cache_unit.v $rtl_dir/directory.v $rtl_dir/cache_level.v \
    $rtl_dir/cache_bank.v $rtl_dir/book_update.v rtl/lib/sync_bit.v --top-module cache_unit > "$out/lint.log" 2>&1
if [ $? -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  lint"
else
    failed=$((failed + 1))
    echo "FAIL  lint (log $out/lint.log)"
fi

runs="tb_level:+seed=1,+ops=4000
tb_level:+seed=2,+ops=4000
tb_level:+seed=3,+ops=3000,+ready=100
tb_level:+seed=4,+ops=3000,+ready=15
tb_cache_unit:+case=evict_touch
tb_cache_unit:+case=twice_evicted
tb_cache_unit:+case=set_full
tb_cache_unit:+case=park_full
tb_cache_unit:+case=fill_window
tb_cache_unit:+case=back_to_back
tb_cache_unit:+case=snapshot
tb_cache_unit:+case=refill_age,+tick=40,+clock_start=794454908
tb_cache_unit:+case=fill_window,+tick=7
tb_cache_unit:+seed=2,+ops=3000
tb_cache_unit:+seed=3,+ops=3000,+pool=8,+sets=8
tb_cache_unit:+seed=4,+ops=3000,+pool=48,+sets=2,+fill_max=200
tb_cache_unit:+seed=5,+ops=3000,+miss_ready=10,+orders=1
tb_cache_unit:+seed=6,+ops=3000,+delta_ready=15
tb_cache_unit:+seed=7,+ops=2000,+book=300
tb_cache_unit:+seed=8,+ops=3000,+reset_at=6000
tb_cache_unit:+seed=9,+ops=3000,+pool=40,+sets=1,+writeback_max=2000,+miss_ready=30
tb_cache_unit:+seed=10,+ops=3000,+book=100,+pause=4,+snap=10
tb_cache_unit:+seed=12,+ops=3000,+book=100,+pause=3,+snap=15,+reset_at=8000
tb_cache_unit:+seed=13,+ops=3000,+book=100,+tick=40
tb_cache_unit:+seed=14,+ops=3000,+pool=8,+sets=8,+tick=7,+delta_ready=15,+reset_at=8000
tb_cache_unit:+seed=15,+ops=3000,+book=100,+tick=40,+clock_start=1073741793
tb_cache_unit:+seed=16,+ops=3000,+book=100,+time_bit=1,+reset_at=8000
tb_cache_unit:+seed=17,+ops=3000,+book=100,+time_start=4294885376,+time_step=103
tb_cache_unit:+case=sweep_ways
tb_cache_unit:+case=sweep_edge
tb_cache_unit:+case=refill_check
tb_cache_unit:+case=sweep_meet,+seed=18,+ops=1500,+book=60
tb_cache_unit:+case=void_pass
tb_cache_unit:+case=victim_note"

for simulator in $simulators; do
    case $simulator in
        icarus)
            iverilog -g2012 -Irtl/lib -Itb/unit/cache -o "$out/tb_level.vvp" $level_files &&
            iverilog -g2012 -Irtl/lib -Itb/unit/cache -o "$out/tb_cache_unit.vvp" $unit_files
            built=$?
            ;;
        verilator)
            verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl/lib -Itb/unit/cache \
                --top-module tb_level -Mdir "$out/vl_level" -j 2 $level_files > "$out/vl_level.log" 2>&1 &&
            verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl/lib -Itb/unit/cache \
                --top-module tb_cache_unit -Mdir "$out/vl_unit" -j 2 $unit_files > "$out/vl_unit.log" 2>&1
            built=$?
            ;;
        *)
            echo "unknown simulator $simulator"
            exit 2
            ;;
    esac
    if [ $built -ne 0 ]; then
        failed=$((failed + 1))
        echo "FAIL  $simulator build"
        continue
    fi

    number=0
    for run in $runs; do
        bench=${run%%:*}
        args=$(echo "${run#*:}" | tr ',' ' ')
        number=$((number + 1))
        log="$out/$simulator.$number.log"
        if [ $simulator = icarus ]; then
            timeout 900 vvp -n "$out/$bench.vvp" $args > "$log" 2>&1
        elif [ $bench = tb_level ]; then
            timeout 900 "$out/vl_level/Vtb_level" $args > "$log" 2>&1
        else
            timeout 900 "$out/vl_unit/Vtb_cache_unit" $args > "$log" 2>&1
        fi
        verdict $? "$log" "$simulator $bench $args"
        if [ "${STOP:-0}" = 1 ] && [ $failed -ne 0 ]; then
            break 2
        fi
    done
done

echo "cache: $passed passed, $failed failed"
[ $failed -eq 0 ]
