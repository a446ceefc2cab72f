#!/bin/sh
# whole-design synthesis for the LFE5U-85F
set -eu
out=build/synth
mkdir -p $out
files=$(find rtl -name '*.v' | sort | tr '\n' ' ')

yosys -l $out/synth.log -q -p "
read_verilog -DSYNTHESIS -Irtl/lib $files
synth_ecp5 -nowidelut -top kob_top -json $out/kob_top.json
tee -q -o $out/stat.txt stat
"
