#!/bin/sh
# every full-size run of a release from this checkout, then build/release/summary.md
# usage: scripts/release.sh "SEEDS" COMMITTED_SEED [yosys|exchanged]
set -u
seeds=${1:-3 5 1 4}
committed=${2:-3}
order=${3:-yosys}
out=build/release

case $order in
    yosys|exchanged) ;;
    *) echo "release: the block RAM read order must be yosys or exchanged, not '$order'" >&2; exit 2 ;;
esac

[ -d build/ ] || { echo "release: build/ must be a link to an empty folder outside the checkout" >&2; exit 1; }

# A missing tool would otherwise show only in the summary, after an hour of place and route.
scripts/check_tools.sh release synth pnr-seeds gate long coverage icarus model ||
    { echo "release: stopped before any stage, see the missing tools above" >&2; exit 1; }

before=$(ls -A build/)
rm -rf $out
mkdir -p $out
printf '%s\n' "$before" | sed '/^$/d' > $out/build_before.txt
git rev-parse HEAD > $out/commit.txt
git status --porcelain > $out/changes.txt || rm -f $out/changes.txt
date -u '+%Y-%m-%d %H:%M:%S UTC' > $out/started.txt

# stage NAME COMMAND: one make target with its log, wall time and exit status
stage() {
    name=$1
    shift
    start=$(date +%s)
    "$@" > $out/$name.log 2>&1
    rc=$?
    echo "rc=$rc start=$start end=$(date +%s) log=$out/$name.log command=$*" > $out/$name.stage
    return $rc
}

# Place and route and the netlist smoke test start only after synthesis, because both would
# otherwise rebuild the same netlist at once. The simulations and models share no files with them.
(
    if stage synth make synth BRAM_READ=$order; then
        stage pnr-seeds make pnr-seeds BRAM_READ=$order &
        stage gate make gate BRAM_READ=$order GATE_BRAM_READ=$order &
        wait
    else
        echo "skipped=synthesis failed, so there is no netlist" > $out/pnr-seeds.stage
        echo "skipped=synthesis failed, so there is no netlist" > $out/gate.stage
    fi
) &
stage long make long &

# the short simulations and the models one after another, to leave cores for place and route
(
    stage coverage make coverage
    stage icarus make icarus
    stage model make model
) &
wait

git rev-parse HEAD > $out/commit_end.txt
python3 scripts/release_summary.py $out --seeds $seeds --committed $committed --bram-read $order
