#!/bin/sh
# place and route of the whole image on one seed, with the floorplan, then the bitstream
# usage: scripts/pnr.sh SEED [OUTDIR] [extra nextpnr options]
# exits 0 when routing finished, the floorplan held and the bitstream was packed; a missed clock
# leaves nextpnr's exit code in rc.txt and is judged by scripts/report_pnr.py
set -eu
seed=${1:-1}
out=${2:-build/pnr/seed$seed}
shift $(( $# < 2 ? $# : 2 ))
mkdir -p $out
rm -f $out/routed.json $out/report.json $out/kob_top.config $out/kob_top.bit $out/status.txt
cp build/synth/bram_read.txt $out/bram_read.txt

# The heap placer's limit of attempts per cell, cells squared over 8, overflows an int above 46,341
# cells and falls back to 10,000, so 0 lifts it. A cell solved too far outside its region is never
# legalized at all (doc/floorplan.rst), and the timeout stops such a run, or a route that has not
# converged after an hour, when converging runs take 10 to 25 minutes. Without timing-driven ripup,
# router2 left critical nets on detours of up to 10 ns through congestion.
set +e
timeout "${PNR_TIMEOUT:-3600}" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed "$seed" \
    --placer heap --placer-heap-beta "${PNR_BETA:-0.7}" --placer-heap-cell-placement-timeout 0 \
    --router router2 --tmg-ripup \
    --pre-place scripts/floorplan.py \
    --json build/synth/kob_top.json --lpf constraints/kob.lpf "$@" \
    --textcfg $out/kob_top.config --write $out/routed.json \
    --report $out/report.json --detailed-timing-report \
    --log $out/pnr.log --quiet
rc=$?
set -e
echo "rc=$rc" > $out/rc.txt

fail() {
    echo "pnr seed $seed: $1" | tee $out/status.txt >&2
    exit 1
}

[ $rc -ne 124 ] || fail "stopped after ${PNR_TIMEOUT:-3600} s"
grep -q "^Info: Routing complete" $out/pnr.log || fail "routing did not finish (exit $rc)"
grep -q "^Info: Program finished normally" $out/pnr.log || fail "nextpnr stopped early (exit $rc)"
other=$(grep "^ERROR:" $out/pnr.log | grep -v "^ERROR: Max frequency for clock .*(FAIL at " || true)
[ -z "$other" ] || fail "errors other than missed clocks: $other"
for file in routed.json report.json kob_top.config; do
    [ -s $out/$file ] || fail "no $file written (exit $rc)"
done
python3 scripts/floorplan.py check $out/routed.json > $out/floorplan.txt 2>&1 || fail "floorplan check failed, see $out/floorplan.txt"
ecppack --compress $out/kob_top.config $out/kob_top.bit || fail "ecppack failed"
echo "pnr seed $seed: routed, floorplan held, bitstream packed, nextpnr exit $rc" | tee $out/status.txt
