#!/bin/sh
# RTL=<copy of rtl/> runs the same checks against another copy of the sources
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL:-$root/rtl}
out=$root/build/rx/unit_arbiter
mkdir -p "$out"
cd "$out"
status=0

for top in arbiter decoder; do
    echo "lint $top"
    verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT -I"$rtl/lib" \
        "$rtl/core/$top.v" --top-module $top || status=1

    echo "icarus tb_$top"
    if iverilog -g2012 -I"$rtl/lib" -o tb_$top.vvp "$root/tb/unit/arbiter/tb_$top.v" "$rtl/core/$top.v"; then
        timeout 600 vvp -n tb_$top.vvp > icarus_$top.log 2>&1
    else
        echo "compile failed" > icarus_$top.log
    fi
    grep -E "ERROR|PASS|FAIL|cycles|operations|trials" icarus_$top.log | head -40
    grep -q "^PASS tb_$top" icarus_$top.log || status=1

    echo "verilator tb_$top"
    rm -rf obj_$top
    if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I"$rtl/lib" --top-module tb_$top \
        -Mdir obj_$top -o tb_$top -j 2 "$root/tb/unit/arbiter/tb_$top.v" "$rtl/core/$top.v" \
        > verilator_build_$top.log 2>&1; then
        timeout 600 ./obj_$top/tb_$top > verilator_$top.log 2>&1
    else
        tail -20 verilator_build_$top.log
        echo "build failed" > verilator_$top.log
    fi
    grep -E "ERROR|PASS|FAIL|cycles|operations|trials" verilator_$top.log | head -40
    grep -q "^PASS tb_$top" verilator_$top.log || status=1
done

if [ $status -eq 0 ]; then echo "arbiter and decoder unit tests passed"; else echo "arbiter and decoder unit tests FAILED"; fi
exit $status
