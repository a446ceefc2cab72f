#!/bin/sh
# usage: tb/unit/reset/run_sim.sh [OUTDIR]
set -eu
out=${1:-build/pins/sim}
mkdir -p "$out"

verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT -Irtl/lib \
    rtl/top/reset_ctrl.v rtl/lib/reset_sync.v rtl/lib/sync_bit.v --top-module reset_ctrl
iverilog -g2012 -Irtl/lib -o "$out/reset.vvp" tb/unit/reset/tb_reset_ctrl.v rtl/top/reset_ctrl.v rtl/lib/reset_sync.v rtl/lib/sync_bit.v
vvp -n "$out/reset.vvp"
