#!/usr/bin/env bash
# Full build and sign-off: both levels from their RTL to GDS, the sign-off command on each, and the project's
# own checks on the final layouts. Every step runs, and the verdict lists the ones that failed.
set -uo pipefail

jobs=${SIGNOFF_JOBS:-8}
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

# Only SIGNOFF PASS counts. The command's exit status is 0 for OPEN and PARTIAL too. The run records its
# figures in runs/signoff.csv, which a release commits.
signoff_level() {
    local config=$1
    local out=$2
    mkdir -p build/signoff
    signoff run "$config" -j "$jobs" --record --out "$out" 2>&1 | tee "$out.log"
    tail -n 1 "$out.log" | grep -q 'SIGNOFF PASS'
}

# LAYOUTS
step channel-layout make channel-route
step top-layout make top-route

# SIGN-OFF COMMAND
step signoff-channel signoff_level signoff/rpk_channel.toml build/signoff/rpk_channel
step signoff-top signoff_level signoff/rpk_top.toml build/signoff/rpk_top

# OWN CHECKS
step xstate make xstate
step scan-channel make scan-sim SCAN_NETLIST=build/rpk_channel/6_final.v
step scan-top make scan-sim-top
step flat-timing make flat-timing
step sram-clock-offset make sram-clock-offset
step targets-channel make targets-channel
step targets-top make targets-top
step cell-kinds-top make cell-kinds-top
step mutant-proofs make -j3 mutant-proofs
step packer-proof make -j3 packer-proof
step gate-proof make -j2 gate-proof
step bench-boundary-return make bench-boundary-return
step bench-boundary-return-bad make bench-boundary-return-bad
step bench-gain-ceiling-bad make bench-gain-ceiling-bad

# HAND-OFF VIEWS
step handoff make handoff
step handoff-read make handoff-read
step handoff-budgets-bad make handoff-budgets-bad

echo "signoff: $passed passed, $failed failed"
if [[ $failed -ne 0 ]]; then
    printf 'failed: %s\n' "${failures[@]}"
    exit 1
fi
