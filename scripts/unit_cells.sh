#!/bin/sh
# synthesis cell counts of each unit alone
# usage: scripts/unit_cells.sh OUTDIR
set -eu
out=$1
mkdir -p "$out"
files=$(find rtl -name '*.v' | sort | tr '\n' ' ')

for unit in rx_line arbiter decoder directory cache_unit spill_unit tx_port host_unit; do
    yosys -q -l "$out/$unit.log" -p "read_verilog -DSYNTHESIS -Irtl/lib $files
        synth_ecp5 -nowidelut -top $unit
        tee -q -o $out/$unit.txt stat" > "$out/$unit.out" 2>&1
    echo "== $unit"
    python3 scripts/report_synth.py "$out/$unit.txt"
done
