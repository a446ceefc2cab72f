#!/bin/sh
# run_model.sh BINARY LOG [EXPECTED]
# Without EXPECTED the run must complete with no error. With it the run must
# stop on an error whose report contains EXPECTED.
binary=$1
log=$2
expected=$3
name=$(basename "$binary")

start=$(date +%s)
timeout 300 "$binary" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 124 ]; then
    echo "$name: FAIL, no result within 300 s"
    exit 1
fi

explored=$(sed -n '/^State Space Explored:/,$p' "$log" | grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' | head -n 1 | sed 's/^[[:space:]]*//')
if [ -z "$explored" ] || [ "${explored%% *}" -eq 0 ]; then
    echo "$name: FAIL, the report has no state count (exit status $status)"
    exit 1
fi

if [ -z "$expected" ]; then
    if [ $status -ne 0 ] || ! grep -q '^[[:space:]]*No error found\.' "$log"; then
        echo "$name: FAIL, $(grep -A 2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')"
        exit 1
    fi
    echo "$name: pass, $explored (${seconds} s wall)"
    exit 0
fi

# planted fault: the checker must find it, and find it for the stated reason
found=$(grep -A 2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
if [ $status -eq 0 ] || ! grep -q 'error(s) found' "$log"; then
    echo "$name: FAIL, planted fault not found"
    exit 1
fi
case "$found" in
    *"$expected"*)
        echo "$name: caught, $found, $(grep -c '^Rule ' "$log") steps"
        exit 0 ;;
esac
echo "$name: FAIL, stopped on '$found' instead of '$expected'"
exit 1
