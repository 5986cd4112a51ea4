#!/usr/bin/env bash
# Landing checks: bench with mutants, partition flow to global placement, early sign-off of both levels.
set -uo pipefail

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

verdict_ok() {
    # signoff exits 0 on PASS, OPEN and PARTIAL; a partial run must still have no failed check
    local log=$1
    tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

signoff_step() {
    local log=$1
    shift
    mkdir -p build/ci
    signoff run "$@" 2>&1 | tee "build/ci/$log"
    local status=${PIPESTATUS[0]}
    [[ $status -eq 0 ]] && verdict_ok "build/ci/$log"
}

step lock signoff lock
step bench-top signoff_step bench-top.log signoff/rpk_top.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci-top
step bench-channel signoff_step bench-channel.log signoff/rpk_channel.toml --only lock,design,bench,coverage -j "$jobs" --out build/signoff/ci-channel
step xstate make xstate
step channel-flow make channel-ci
step early-channel signoff_step early-channel.log signoff/rpk_channel.toml --early build/rpk_channel/3_4_scan_stitch.odb -j "$jobs" --out build/signoff/ci-early-channel
step top-synth make top-synth
step early-top signoff_step early-top.log signoff/rpk_top.toml --early build/rpk_top/1_synth.v -j "$jobs" --out build/signoff/ci-early-top

echo "ci: $passed passed, $failed failed"
if [[ $failed -ne 0 ]]; then
    printf 'failed: %s\n' "${failures[@]}"
    exit 1
fi
