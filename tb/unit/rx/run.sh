#!/bin/sh
# RTL=<copy of rtl/> runs the same checks against another copy of the sources
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL:-$root/rtl}
out=$root/build/rx/unit_rx
mkdir -p "$out"
cd "$out"
status=0

lib="$rtl/lib/sync_bit.v $rtl/lib/reset_sync.v $rtl/lib/pulse_sync.v $rtl/lib/gray_sync.v"
rx="$rtl/rx/rgmii_rx_ddr.v $rtl/rx/rx_frame.v $rtl/rx/line_buffer.v $rtl/rx/line_assembly.v $rtl/rx/rx_line.v"
tb="$root/tb/unit/rx/tb_rx_line.v $root/tb/models/ecp5_sim.v"

echo "lint rx_line"
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT -I"$rtl/lib" "$root/tb/unit/rx/lint.vlt" \
    "$root/tb/models/ecp5_sim.v" $lib "$rtl/lib/cdc_fifo.v" $rx --top-module rx_line || status=1

iverilog -g2012 -I"$rtl/lib" -o tb_rx_line.vvp $tb $lib "$rtl/lib/cdc_fifo.v" $rx || status=1

for ppm in 100 -100; do
    echo "icarus, receive clock $ppm ppm"
    timeout 900 vvp -n tb_rx_line.vvp +ppm=$ppm > icarus_$ppm.log 2>&1
    grep -E "ERROR|PASS|FAIL|line down|offsets|measured" icarus_$ppm.log | head -40
    grep -q "^PASS tb_rx_line" icarus_$ppm.log || status=1
done

echo "verilator build"
rm -rf obj
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I"$rtl/lib" --top-module tb_rx_line \
    -Mdir obj -o tb_rx_line -j 2 $tb $lib "$rtl/lib/cdc_fifo.v" $rx > verilator_build.log 2>&1 || {
    tail -20 verilator_build.log
    status=1
}

for ppm in 100 -100; do
    echo "verilator, receive clock $ppm ppm"
    timeout 900 ./obj/tb_rx_line +ppm=$ppm > verilator_$ppm.log 2>&1
    grep -E "ERROR|PASS|FAIL|line down|offsets|measured" verilator_$ppm.log | head -40
    grep -q "^PASS tb_rx_line" verilator_$ppm.log || status=1
done

if [ $status -eq 0 ]; then echo "rx unit tests passed"; else echo "rx unit tests FAILED"; fi
exit $status
