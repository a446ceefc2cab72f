#!/bin/sh
# lint, then the host unit testbench under Icarus and Verilator
set -u
cd "$(dirname "$0")/../../.."

out=${1:-build/usb/unit_host}
rm -rf "$out"
mkdir -p "$out"

rtl="rtl/host/host_unit.v rtl/host/host_pads.v rtl/host/mdio_master.v rtl/tx/time_base.v
     rtl/lib/sync_bit.v rtl/lib/reset_sync.v rtl/lib/gray_sync.v"
tb="tb/unit/host/tb_host_unit.v tb/unit/host/mdio_phy.v tb/models/ecp5_sim.v"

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

# the testbench closes with "N passed, M failed"; only M = 0 with N > 0 passes
clean_close() {
    "$@" && grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$out/$name.txt"
}

step lint_host_unit verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT -Irtl/lib \
    tb/models/ecp5_sim.v rtl/host/host_unit.v rtl/host/host_pads.v rtl/host/mdio_master.v \
    rtl/lib/sync_bit.v rtl/lib/gray_sync.v --top-module host_unit

step build_icarus iverilog -g2012 -Irtl/lib -o "$out/tb_icarus" $tb $rtl
step sim_icarus clean_close vvp -n "$out/tb_icarus"

step build_verilator verilator --binary --timing -j 2 -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -Irtl/lib --top-module tb_host_unit -Mdir "$out/verilator" -o tb_verilator $tb $rtl
step sim_verilator clean_close "$out/verilator/tb_verilator"

grep -h '^host\|^timeout\|^core\|^soak\|^strobes\|^mdc\|passed,' "$out/sim_icarus.txt" "$out/sim_verilator.txt"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
