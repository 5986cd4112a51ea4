#!/bin/sh
mode=$1
verifier=$2
log=$3
limit=${4:-300}

timeout "$limit" "$verifier" > "$log" 2>&1
status=$?
name=$(basename "$verifier")

if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    exit 1
fi
if ! grep -q '^State Space Explored:' "$log"; then
    echo "FAIL $name: verifier stopped without a summary (exit $status)"
    exit 1
fi
summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | sed 's/^[[:space:]]*//')

# The verifier exits 0 even when a cover point is never hit, so the verdict comes from the
# log and not from the exit code alone.
case $mode in
pass)
    if [ "$status" -ne 0 ] || ! grep -q '^[[:space:]]*No error found\.' "$log"; then
        echo "FAIL $name: $(grep -m1 -E 'error\(s\) found|Assertion failed|violated|not hit|unexpected' "$log" | sed 's/^[[:space:]]*//')"
        exit 1
    fi
    echo "PASS $name: $summary"
    ;;
fail)
    expected=$(cat "$5")
    if grep -q '^[[:space:]]*No error found\.' "$log"; then
        echo "FAIL $name: mutant not caught ($summary)"
        exit 1
    fi
    if ! grep -qF "$expected" "$log"; then
        echo "FAIL $name: caught, but not with \"$expected\""
        exit 1
    fi
    echo "CAUGHT $name: $expected ($summary)"
    ;;
*)
    echo "usage: run.sh pass|fail VERIFIER LOG [SECONDS] [EXPECTED_FILE]"
    exit 2
    ;;
esac
