#!/bin/sh
# out-of-context timing of every unit on seeds 1 to 3, side by side, into build/ooc/summary.md
# usage: scripts/ooc_units.sh [JOBS]
# fails when a run gives no figure for one of its clocks or a clock misses its target
set -eu
jobs=${1:-8}
out=build/ooc
rm -rf "$out"
mkdir -p "$out"

lib="rtl/lib/sync_bit.v rtl/lib/reset_sync.v rtl/lib/reset_copy.v rtl/lib/pulse_sync.v rtl/lib/gray_sync.v rtl/lib/cdc_fifo.v"
cache="rtl/core/cache_unit.v rtl/core/directory.v rtl/core/cache_level.v rtl/core/cache_bank.v rtl/core/book_update.v"
spill="rtl/spill/spill_unit.v rtl/spill/spill_engine.v rtl/spill/spill_valid_map.v"
spill="$spill rtl/spill/spill_victim_buffer.v rtl/spill/spill_sram.v rtl/spill/spill_sram_ctrl.v rtl/spill/spill_sram_phy.v"
rx="tb/unit/rx/ooc_rgmii_rx_ddr.v rtl/rx/rx_frame.v rtl/rx/line_buffer.v rtl/rx/line_assembly.v rtl/rx/rx_line.v"
tx="tb/unit/tx/ooc_rgmii_tx_ddr.v rtl/tx/tx_port.v rtl/tx/tx_mac.v rtl/tx/tx_queue_ram.v rtl/tx/time_base.v"
host="tb/unit/host/ooc_host_pads.v rtl/host/host_unit.v rtl/host/mdio_master.v"

# unit, top, clocks with their targets, files
cat > "$out/units.txt" <<LIST
cache_unit|cache_unit|clk=117|rtl/lib/sync_bit.v $cache
spill_unit|spill_unit|clk_core=117 clk_sram=200|-DSPILL_FABRIC_IO $lib $spill
rx_line|rx_line|rx_clk=167 clk_core=117|$lib $rx
arbiter|arbiter|clk_core=117|rtl/core/arbiter.v
decoder|decoder|clk_core=117|rtl/core/decoder.v
tx_port|tx_port|clk_tx=167 clk_core=117|$lib $tx
host_unit|host_unit|clk_host=80 clk_core=117|$lib $host
time_base|time_base|clk=167|rtl/tx/time_base.v
LIST

while IFS='|' read -r unit top clocks files; do
    for seed in 1 2 3; do
        echo "SEED=$seed scripts/ooc.sh $top $out/$unit.$seed \"$clocks\" $files > $out/$unit.$seed.txt 2>&1" \
            > "$out/job.$unit.$seed.sh"
    done
done < "$out/units.txt"
ls "$out"/job.*.sh | xargs -P "$jobs" -n 1 sh || true

commit=$(git rev-parse --short HEAD)
status=0
{
    echo "| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Commit |"
    echo "|---|---|---|---|---|---|---|"
    while IFS='|' read -r unit top clocks files; do
        for pair in $clocks; do
            clock=${pair%%=*}
            target=${pair#*=}
            row="| $unit | $clock | $target MHz"
            for seed in 1 2 3; do
                figure=$(awk -v c="$clock" '$1 == c":" && $3 == "MHz" { print $2 }' "$out/$unit.$seed.txt")
                if [ -z "$figure" ]; then
                    echo "ooc: $unit seed $seed gives no figure for $clock (see $out/$unit.$seed.txt)" >&2
                    status=1
                    figure="none"
                elif ! awk -v a="$figure" -v t="$target" 'BEGIN { exit !(a + 0 >= t + 0) }'; then
                    echo "ooc: $unit seed $seed misses $clock: $figure MHz against $target" >&2
                    status=1
                fi
                row="$row | $figure"
            done
            echo "$row | $commit |"
        done
    done < "$out/units.txt"
} > "$out/summary.md"
cat "$out/summary.md"
exit $status
