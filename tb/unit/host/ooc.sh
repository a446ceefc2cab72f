#!/bin/sh
# out-of-context timing of host_unit, with the pad registers in fabric
# usage: tb/unit/host/ooc.sh [OUTDIR] [HOST_MHZ]
set -eu
cd "$(dirname "$0")/../../.."

out=${1:-build/usb/ooc_host_unit}
host_mhz=${2:-80}
files="tb/unit/host/ooc_host_pads.v rtl/host/host_unit.v rtl/host/mdio_master.v
       rtl/lib/sync_bit.v rtl/lib/gray_sync.v"

scripts/ooc.sh host_unit "$out" "clk_host=$host_mhz clk_core=117" $files > "$out.txt"
cat "$out.txt"

# every clock must be reported and meet its target
[ "$(grep -c 'MHz against' "$out.txt")" -eq 2 ]
awk '/MHz against/ { if ($2 + 0 < $5 + 0) bad = 1 } END { exit bad }' "$out.txt"
