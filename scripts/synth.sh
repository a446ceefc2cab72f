#!/bin/sh
# whole-design synthesis for the LFE5U-85F, or of one small top for the block RAM tests
# usage: scripts/synth.sh yosys|exchanged [TOP OUTDIR FILE...]
set -eu
order=${1:-}
case $order in
    yosys|exchanged) ;;
    *) echo "synth: the block RAM read order must be yosys or exchanged, not '$order'" >&2; exit 2 ;;
esac
if [ $# -ge 4 ]; then
    top=$2
    out=$3
    shift 3
    files="$*"
else
    top=kob_top
    out=build/synth
    files=$(find rtl -name '*.v' | sort | tr '\n' ' ')
fi
mkdir -p $out
rm -f $out/bram_read.txt

if [ $order = yosys ]; then
    yosys -l $out/synth.log -q -p "
    read_verilog -DSYNTHESIS -Irtl/lib $files
    synth_ecp5 -nowidelut -top $top -json $out/$top.json
    tee -q -o $out/stat.txt stat
    "
else
    # Memories are mapped between two halves of synth_ecp5, so that scripts/bram_map.v takes the
    # 512 x 36 blocks before Yosys's own map sees them. The yosys order keeps the single run,
    # because any split changes the netlist that the releases were closed on.
    yosys -l $out/synth.log -q -p "
    read_verilog -DSYNTHESIS -DBRAM_READ_EXCHANGED -Irtl/lib $files
    synth_ecp5 -nowidelut -top $top -run :map_ram
    memory_libmap -lib +/lattice/lutrams_trellis.txt -lib +/lattice/brams_16kd.txt
    techmap -map scripts/bram_map.v
    synth_ecp5 -nowidelut -top $top -run map_ram: -json $out/$top.json
    tee -q -o $out/stat.txt stat
    "
fi
echo $order > $out/bram_read.txt
