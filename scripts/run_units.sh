#!/bin/sh
# every unit testbench, four at a time
set -u
out=build/units
mkdir -p $out
scripts="tb/unit/clocks/run_sim.sh tb/unit/reset/run_sim.sh tb/unit/rx/run.sh tb/unit/arbiter/run.sh
tb/unit/cache/run.sh tb/unit/spill/run.sh tb/unit/tx/run.sh tb/unit/host/run.sh"

for script in $scripts; do
    name=$(basename "$(dirname "$script")")
    if [ -x "$script" ]; then
        echo "$script > $out/$name.log 2>&1; echo \$? > $out/$name.rc"
    else
        echo "echo missing $script > $out/$name.log; echo 127 > $out/$name.rc"
    fi
done | xargs -P 4 -I{} sh -c '{}'

passed=0
failed=0
for script in $scripts; do
    name=$(basename "$(dirname "$script")")
    if [ "$(cat $out/$name.rc 2>/dev/null)" = 0 ]; then
        passed=$((passed + 1))
        echo "unit $name: passed"
    else
        failed=$((failed + 1))
        echo "unit $name: FAILED (see $out/$name.log)"
        tail -5 $out/$name.log
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
