#!/bin/sh
# place and route of the whole image on one seed
# usage: scripts/pnr.sh SEED [OUTDIR] [extra nextpnr options]
set -eu
seed=${1:-1}
out=${2:-build/pnr/seed$seed}
shift $(( $# < 2 ? $# : 2 ))
mkdir -p $out

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed "$seed" \
    --placer heap --placer-heap-beta "${PNR_BETA:-0.7}" --router router2 \
    --json build/synth/kob_top.json --lpf constraints/kob.lpf "$@" \
    --textcfg $out/kob_top.config --write $out/routed.json \
    --report $out/report.json --detailed-timing-report \
    --log $out/pnr.log --quiet
