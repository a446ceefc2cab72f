#!/bin/sh
# out-of-context timing of rx_line, arbiter and decoder
set -eu
cd "$(dirname "$0")/../../.."

lib="rtl/lib/sync_bit.v rtl/lib/reset_sync.v rtl/lib/pulse_sync.v rtl/lib/gray_sync.v rtl/lib/cdc_fifo.v"
rx="tb/unit/rx/ooc_rgmii_rx_ddr.v rtl/rx/rx_frame.v rtl/rx/line_buffer.v rtl/rx/line_assembly.v rtl/rx/rx_line.v"

scripts/ooc.sh rx_line build/rx/ooc_rx_line "rx_clk=167 clk_core=117" $lib $rx > build/rx/ooc_rx_line.txt 2>&1 &
rx_job=$!
scripts/ooc.sh arbiter build/rx/ooc_arbiter "clk_core=117" rtl/core/arbiter.v > build/rx/ooc_arbiter.txt 2>&1 || true
scripts/ooc.sh decoder build/rx/ooc_decoder "clk_core=117" rtl/core/decoder.v > build/rx/ooc_decoder.txt 2>&1 || true
wait $rx_job || true

status=0
for unit in rx_line arbiter decoder; do
    echo "$unit"
    sed 's/^/  /' build/rx/ooc_$unit.txt
    grep -q "ERROR\|FAIL" build/rx/ooc_$unit.txt && status=1
    grep -q "MHz against" build/rx/ooc_$unit.txt || status=1
done
exit $status
