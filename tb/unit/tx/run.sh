#!/bin/sh
# lint, then the transmit port testbench under Icarus and Verilator, then the freed
# pointer crossing under Icarus
set -u
cd "$(dirname "$0")/../../.."

out=build/txhost/unit_tx
rm -rf "$out"
mkdir -p "$out"

port="rtl/tx/tx_port.v rtl/tx/tx_mac.v rtl/tx/tx_queue_ram.v rtl/tx/rgmii_tx_ddr.v rtl/tx/time_base.v
      rtl/lib/sync_bit.v rtl/lib/reset_sync.v rtl/lib/reset_copy.v rtl/lib/pulse_sync.v"
rtl="$port rtl/lib/gray_sync.v"
lint="verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT -Irtl/lib"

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
    fi
}

step lint_tx_port $lint tb/unit/tx/lint.vlt $rtl tb/models/ecp5_sim.v --top-module tx_port
step lint_time_base $lint rtl/tx/time_base.v --top-module time_base

step build_icarus iverilog -g2012 -Irtl/lib -o "$out/tb_icarus" tb/unit/tx/tb_tx_port.v $rtl tb/models/ecp5_sim.v
step sim_icarus vvp -n "$out/tb_icarus" +log="$out/icarus.log"
step check_icarus python3 tb/unit/tx/check_tx.py "$out/icarus.log"

step build_verilator verilator --binary --timing -j 2 -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -Irtl/lib --top-module tb_tx_port -Mdir "$out/verilator" -o tb_verilator \
    tb/unit/tx/tb_tx_port.v $rtl tb/models/ecp5_sim.v
step sim_verilator "$out/verilator/tb_verilator" +log="$out/verilator.log"
step check_verilator python3 tb/unit/tx/check_tx.py "$out/verilator.log"

# freed pointer crossing with a skew of up to 8 ns on each Gray bit, the lesser of the
# two clock periods and the bound that scripts/report_pnr.py puts on routed crossings
step build_freed iverilog -g2012 -Irtl/lib -o "$out/tb_freed" tb/unit/tx/tb_freed_pointer.v \
    tb/models/gray_sync_skew.v $port tb/models/ecp5_sim.v
for seed in 1 2 3; do
    step sim_freed_seed$seed vvp -n "$out/tb_freed" +seed=$seed +gray_skew_ps=8000
done

sed -n '/^segment\|^epoch change\|^idle\|^full\|^core/p' "$out/check_verilator.txt"
grep -h '^tb_freed_pointer: seed' "$out"/sim_freed_seed*.txt
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
