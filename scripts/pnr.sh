#!/bin/sh
# place and route of the whole image on one seed
set -eu
seed=${1:-1}
out=build/pnr/seed$seed
mkdir -p $out

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --seed "$seed" \
    --json build/synth/kob_top.json --lpf constraints/kob.lpf \
    --textcfg $out/kob_top.config --report $out/report.json \
    --placed-svg $out/placed.svg --log $out/pnr.log --quiet
