#!/bin/sh
# usage: tb/unit/clocks/run_sim.sh [OUTDIR]
set -eu
out=${1:-build/pins/sim}
mkdir -p "$out"

verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT -Irtl/lib tb/unit/clocks/lint.vlt \
    rtl/top/kob_clocks.v tb/models/ecp5_sim.v --top-module kob_clocks
iverilog -g2012 -o "$out/clocks.vvp" tb/unit/clocks/tb_kob_clocks.v rtl/top/kob_clocks.v tb/models/ecp5_sim.v
vvp -n "$out/clocks.vvp"
