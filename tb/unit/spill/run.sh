#!/bin/sh
# STOP=1 ends at the first failure.
set -u
cd "$(dirname "$0")/../../.."

out=build/spill/unit
rm -rf "$out"
mkdir -p "$out"

lib="rtl/lib/sync_bit.v rtl/lib/reset_sync.v rtl/lib/reset_copy.v rtl/lib/cdc_fifo.v"
sram_rtl="rtl/spill/spill_sram.v rtl/spill/spill_sram_ctrl.v rtl/spill/spill_sram_phy.v"
unit_rtl="rtl/spill/spill_unit.v rtl/spill/spill_engine.v rtl/spill/spill_valid_map.v rtl/spill/spill_victim_buffer.v $sram_rtl"
models="tb/unit/spill/sram_board.v tb/unit/spill/sram_model.v tb/unit/spill/delay_line.v tb/models/ecp5_sim.v"
lint="verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT --timing -Irtl/lib"

passed=0
failed=0
step() {
    name=$1
    shift
    if "$@" > "$out/$name.txt" 2>&1; then
        passed=$((passed + 1))
        echo "pass $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
        tail -n 25 "$out/$name.txt"
        if [ "${STOP:-0}" = 1 ]; then
            echo "$passed passed, $failed failed, stopped at the first failure"
            exit 1
        fi
    fi
}

# a run passes only if the testbench says so at its end
clean_close() {
    "$@" && grep -q '^PASS tb_' "$out/$name.txt"
}

step lint_spill_unit $lint tb/unit/spill/lint.vlt tb/models/ecp5_sim.v $lib $unit_rtl --top-module spill_unit

# controller, pads and crossings against the pin-level model
step build_sram_icarus iverilog -g2012 -Irtl/lib -o "$out/sram_icarus" -s tb_spill_sram \
    tb/unit/spill/tb_spill_sram.v $models $lib $sram_rtl
step build_sram_verilator verilator --binary --timing -j 2 -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -Irtl/lib --top-module tb_spill_sram -Mdir "$out/sram_verilator" -o tb_verilator \
    tb/unit/spill/tb_spill_sram.v $models $lib $sram_rtl

# the clock plan's 225 degrees, and 207 and 270 degrees at the shortest and longest pad and trace delays
step sram_icarus_seed1 clean_close vvp -n "$out/sram_icarus" +seed=1 +operations=1500
step sram_icarus_phase207 clean_close vvp -n "$out/sram_icarus" +seed=2 +operations=1500 \
    +phase=3833 +out_delay=1800 +in_delay=300
step sram_icarus_phase270 clean_close vvp -n "$out/sram_icarus" +seed=3 +operations=1500 \
    +phase=5000 +out_delay=3900 +in_delay=400
step sram_verilator_seed1 clean_close "$out/sram_verilator/tb_verilator" +seed=1 +operations=6000
step sram_verilator_phase207 clean_close "$out/sram_verilator/tb_verilator" +seed=4 +operations=4000 \
    +phase=3833 +out_delay=1800 +in_delay=300
step sram_verilator_phase270 clean_close "$out/sram_verilator/tb_verilator" +seed=5 +operations=4000 \
    +phase=5000 +out_delay=3900 +in_delay=400
step sram_verilator_resets clean_close "$out/sram_verilator/tb_verilator" +seed=7 +operations=8000 \
    +resets=12 +core_resets=3
step sram_verilator_saturated clean_close "$out/sram_verilator/tb_verilator" +seed=8 +operations=6000 +saturate=1

# engine alone, with completions of the old generation held across SRAM resets
engine_rtl="rtl/spill/spill_engine.v rtl/spill/spill_valid_map.v rtl/spill/spill_victim_buffer.v"
step build_engine_icarus iverilog -g2012 -o "$out/engine_icarus" -s tb_spill_engine tb/unit/spill/tb_spill_engine.v $engine_rtl
step build_engine_verilator verilator --binary --timing -j 2 -Wno-lint -Wno-style --top-module tb_spill_engine \
    -Mdir "$out/engine_verilator" -o tb_verilator tb/unit/spill/tb_spill_engine.v $engine_rtl
step engine_icarus clean_close vvp -n "$out/engine_icarus"
step engine_verilator clean_close "$out/engine_verilator/tb_verilator"

# era notes of the victim buffer, the read list and the valid map, the era pass and its meetings
step build_era_icarus iverilog -g2012 -o "$out/era_icarus" -s tb_spill_era tb/unit/spill/tb_spill_era.v $engine_rtl
step build_era_verilator verilator --binary --timing -j 2 -Wno-lint -Wno-style --top-module tb_spill_era \
    -Mdir "$out/era_verilator" -o tb_verilator tb/unit/spill/tb_spill_era.v $engine_rtl
step era_icarus clean_close vvp -n "$out/era_icarus"
step era_verilator clean_close "$out/era_verilator/tb_verilator"

# spill unit against a behavioural cache, random misses with dirty and clean victims, SRAM and core
# resets in mid-traffic with a miss in the first cycle after each, then a steady run of dirty misses
step build_unit_icarus iverilog -g2012 -Irtl/lib -o "$out/unit_icarus" -s tb_spill_unit \
    tb/unit/spill/tb_spill_unit.v $models $lib $unit_rtl
step build_unit_verilator verilator --binary --timing -j 2 -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -Irtl/lib --top-module tb_spill_unit -Mdir "$out/unit_verilator" -o tb_verilator \
    tb/unit/spill/tb_spill_unit.v $models $lib $unit_rtl

step unit_icarus_seed1 clean_close vvp -n "$out/unit_icarus" +seed=1 +misses=600
step unit_icarus_phase207 clean_close vvp -n "$out/unit_icarus" +seed=2 +misses=600 \
    +phase=3833 +out_delay=1800 +in_delay=300
step unit_verilator_seed1 clean_close "$out/unit_verilator/tb_verilator" +seed=1 +misses=3000
step unit_verilator_seed2 clean_close "$out/unit_verilator/tb_verilator" +seed=2 +misses=3000 +fill_stall=70
step unit_verilator_resets clean_close "$out/unit_verilator/tb_verilator" +seed=3 +misses=4000 \
    +resets=16 +core_resets=2
step unit_verilator_phase270 clean_close "$out/unit_verilator/tb_verilator" +seed=4 +misses=2000 \
    +phase=5000 +out_delay=3900 +in_delay=400
step unit_verilator_dirty_run clean_close "$out/unit_verilator/tb_verilator" +seed=5 +misses=2000 \
    +gap=22 +steady=1 +dirty=100 +fill_stall=0 +resets=0 +core_resets=0 +coverage=0 +pool=256 +repeat=5

# misses back to back, most refilled from the buffer while write-backs and completions share it
step unit_verilator_copies clean_close "$out/unit_verilator/tb_verilator" +seed=5 +misses=2000 \
    +gap=0 +steady=1 +dirty=25 +fill_stall=0 +resets=0 +core_resets=0 +coverage=0 +pool=24 +repeat=100

# engine alone against a behavioural SRAM side with random handshakes, a small pool of series so
# that most misses find their series in the buffer, SRAM resets that keep or drop old transfers and
# core resets, the refills, the SRAM contents and the counters checked exactly
step build_stress_icarus iverilog -g2012 -o "$out/stress_icarus" -s tb_spill_stress tb/unit/spill/tb_spill_stress.v $engine_rtl
step build_stress_verilator verilator --binary --timing -j 2 -Wno-lint -Wno-style --top-module tb_spill_stress \
    -Mdir "$out/stress_verilator" -o tb_verilator tb/unit/spill/tb_spill_stress.v $engine_rtl
step stress_icarus_seed3 clean_close vvp -n "$out/stress_icarus" +seed=3 +misses=1500 +coverage=1
step stress_verilator_seed3 clean_close "$out/stress_verilator/tb_verilator" +seed=3 +misses=4000 +coverage=1
step stress_verilator_seed7 clean_close "$out/stress_verilator/tb_verilator" +seed=7 +misses=4000 +coverage=1
step stress_verilator_resets clean_close "$out/stress_verilator/tb_verilator" +seed=11 +misses=4000 +clears=16 \
    +keep=60 +core_resets=2 +pool=40 +capacity=8 +done_delay=100
step stress_verilator_fast clean_close "$out/stress_verilator/tb_verilator" +seed=12 +misses=4000 +data_stall=0 \
    +slow_phase=0 +command_stall=0 +fill_stall=10 +done_delay=0 +pool=12 +capacity=4

# cache unit and spill unit together, every operation a miss of a series untouched since the core
# reset, offered back to back and at the line's message rate, then misses refilled from the buffer
cache_rtl="rtl/core/cache_unit.v rtl/core/directory.v rtl/core/cache_level.v rtl/core/cache_bank.v rtl/core/book_update.v"
step build_run_verilator verilator --binary --timing -j 2 -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -Irtl/lib -Itb/unit/cache --top-module tb_miss_run -Mdir "$out/run_verilator" -o tb_verilator \
    tb/unit/spill/tb_miss_run.v $models $lib $unit_rtl $cache_rtl
step miss_run_back_to_back clean_close "$out/run_verilator/tb_verilator" +ops=4096 +span=2048 \
    +limit_empty=1500 +limit_empty_dirty=1650 +limit_sram=2240
step miss_run_line_rate clean_close "$out/run_verilator/tb_verilator" +seed=2 +ops=6144 +span=2048 +period=224 +backlog=2
step miss_run_victim clean_close "$out/run_verilator/tb_verilator" +seed=3 +one_set=1 +ops=1000 +limit_victim=3300

grep -h '^efficiency' "$out/sram_verilator_saturated.txt"
grep -h '^refill latency\|^counters' "$out/unit_verilator_dirty_run.txt"
grep -h '^copies\|^next miss' "$out/unit_verilator_copies.txt"
grep -h '^completions' "$out"/stress_*.txt
grep -h '^phase\|^offered' "$out"/miss_run_*.txt
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
