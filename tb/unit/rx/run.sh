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
rx="$rtl/rx/rgmii_rx_ddr.v $rtl/rx/rx_frame.v $rtl/rx/line_buffer.v $rtl/rx/rx_line.v"
tb="$root/tb/unit/rx/tb_rx_line.v $root/tb/models/ecp5_sim.v"

echo "lint rx_line"
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT -I"$rtl/lib" \
    "$root/tb/models/ecp5_sim.v" $lib "$rtl/lib/cdc_fifo.v" $rx --top-module rx_line || status=1

# icarus rejects cdc_fifo as written (rd_gray is used before its declaration),
# so when that is the only complaint it gets a copy with the declaration moved up
fifo="$rtl/lib/cdc_fifo.v"
if ! iverilog -g2012 -I"$rtl/lib" -o tb_rx_line.vvp $tb $lib "$fifo" $rx 2> icarus.log; then
    if grep -q "Unable to bind wire/reg/memory .rd_gray." icarus.log; then
        echo "note: icarus runs with cdc_fifo declarations reordered"
        python3 - "$fifo" cdc_fifo_icarus.v <<'PY'
import sys
text = open(sys.argv[1]).read()
line = "    reg [ADDR_W:0] rd_gray = 0;\n"
anchor = "    localparam DEPTH = 1 << ADDR_W;\n"
assert text.count(line) == 1 and text.count(anchor) == 1
open(sys.argv[2], "w").write(text.replace(line, "").replace(anchor, anchor + line))
PY
        fifo=$out/cdc_fifo_icarus.v
        iverilog -g2012 -I"$rtl/lib" -o tb_rx_line.vvp $tb $lib "$fifo" $rx || status=1
    else
        cat icarus.log
        status=1
    fi
fi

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
