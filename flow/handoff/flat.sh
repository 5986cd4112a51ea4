#!/usr/bin/env bash
set -uo pipefail

out=$1
views=$HANDOFF_BUILD
work=$HANDOFF_WORK/flat
sessions="func_slow func_fast shift_slow shift_fast"
rm -rf "$out" "$work"
mkdir -p "$out" "$work/spef/rpk_top" "$work/spef/rpk_channel"

# HAND-OFF PARASITICS UNDER THE FLOW'S NAMES
for level in rpk_top rpk_channel; do
    ln -s "$(realpath "$views/spef/${level}_max.spef")" "$work/spef/$level/slow_1p08V_125C.spef"
    ln -s "$(realpath "$views/spef/${level}_min.spef")" "$work/spef/$level/fast_1p32V_m40C.spef"
done

# FLAT TIMING
# The project's flat timing runs on the hand-off netlists and SPEF. It exits with an error when a session
# fails, which is a finding to copy here, so only a session without its summary stops the hand-off.
make --no-print-directory -f flow/flat.mk flat-timing FLAT_BUILD="$work/sessions" FLAT_JOBS="$HANDOFF_THREADS" \
    TOP_PARASITICS=extracted TOP_FINAL_DB="$HANDOFF_TOP_DB" TOP_FINAL_NETLIST="$views/verilog/rpk_top.v" \
    TOP_SPEF_DIR="$work/spef/rpk_top" CHANNEL_FINAL_NETLIST="$views/verilog/rpk_channel.v" \
    CHANNEL_SPEF_DIR="$work/spef/rpk_channel" FLAT_CHANNEL_VIEWS="$views/lib" > "$out/flat_timing.rpt" 2>&1
status=$?
echo "make flat-timing exit status $status" >> "$out/flat_timing.rpt"
for session in $sessions; do
    if ! grep -Eq ': (PASS|FAIL)$' "$work/sessions/$session/summary.txt" 2>/dev/null; then
        echo "flat: session $session wrote no summary"
        tail -n 5 "$out/flat_timing.rpt"
        exit 1
    fi
    mkdir -p "$out/$session"
    cp "$work/sessions/$session/"{summary.txt,reference.rpt,setup_paths.rpt,hold_paths.rpt,unannotated.rpt} \
        "$out/$session/"
done

# PATHS ACROSS THE PARTITION EDGES
for session in $sessions; do
    mode=${session%_*}
    corner=${session#*_}
    spef_corner=$([[ $corner == slow ]] && echo slow_1p08V_125C || echo fast_1p32V_m40C)
    env FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_OUT="$work/sessions/$session" \
        HANDOFF_OUT="$out/$session/crossing.rpt" HANDOFF_PATH_COUNT="$HANDOFF_PATH_COUNT" \
        TOP_NETLIST="$views/verilog/rpk_top.v" CHANNEL_NETLIST="$views/verilog/rpk_channel.v" \
        TOP_SPEF="$work/spef/rpk_top/$spef_corner.spef" CHANNEL_SPEF="$work/spef/rpk_channel/$spef_corner.spef" \
        sta -no_init -no_splash -exit -threads "$HANDOFF_THREADS" flow/handoff/flat_crossing.tcl \
        > "$work/crossing_$session.log" 2>&1
    if ! grep -q "^crossing $mode $corner: " "$out/$session/crossing.summary.txt" 2>/dev/null; then
        echo "flat: no crossing report for $session"
        tail -n 5 "$work/crossing_$session.log"
        exit 1
    fi
done

# SUMMARY
{
    echo "# Written by flow/handoff/flat.sh, run $HANDOFF_RUN: make flat-timing on the hand-off netlists and SPEF,"
    echo "# and the paths that cross a partition edge in the same sessions. make flat-timing exit status $status."
    for session in $sessions; do cat "$out/$session/summary.txt"; done
    for session in $sessions; do cat "$out/$session/reference.rpt"; done
    for session in $sessions; do cat "$out/$session/crossing.summary.txt"; done
} > "$out/summary.txt"
cat "$out/summary.txt"
