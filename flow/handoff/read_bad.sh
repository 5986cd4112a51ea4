#!/usr/bin/env bash
set -uo pipefail

views=$(realpath "$HANDOFF_BUILD")
bad=$HANDOFF_WORK/bad
rm -rf "$bad"
mkdir -p "$bad/work"

# SPOILED COPY
# Every view is linked from the hand-off, and the spoiled ones are copies with one fault each.
for folder in gds lef lib verilog spef sdc budgets; do
    mkdir -p "$bad/$folder"
    for file in "$views/$folder"/*; do ln -s "$file" "$bad/$folder/"; done
done
ln -s "$views/work/sdc" "$bad/work/sdc"

spoil() {
    local file=$1
    shift
    rm "$bad/$file"
    "$@" < "$views/$file" > "$bad/$file"
}

# FAULTS
spoil lef/rpk_top.lef sed 's/^  PIN rec_valid$/  PIN rec_valix/; s/^  END rec_valid$/  END rec_valix/'
spoil verilog/rpk_top.pg.v awk '!done && /\.VDD\(VDD\)/ { sub(/\.VDD\(VDD\),?/, ""); done = 1 } { print }'
spoil lib/rpk_top_slow_1p08V_125C.lib sed 's/pg_pin("VDD")/pin("VDD")/'
spoil sdc/rpk_top_func_typ_1p20V_25C.sdc \
    awk '!done && /^set_input_delay .* -max .*adc0_data\[0\]/ { $2 = sprintf("%.6f", $2 + 0.1); done = 1 } { print }'
spoil spef/rpk_top_max.spef awk '/^\*D_NET / { count++ }
    count != 100 || !/^\*D_NET|^\*CONN|^\*CAP|^\*RES|^\*I |^\*P |^[0-9]|^\*END/ { print }'
rm "$bad/gds/rpk_top.gds"
"${HANDOFF_PYTHON:-python3}" - "$views/gds/rpk_top.gds" "$bad/gds/rpk_top.gds" <<'END'
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
partition = layout.cell("rpk_channel")
partition.prune_subcells()
partition.clear_shapes()
layout.write(sys.argv[2])
END

# READ-BACK OF THE SPOILED COPY
make --no-print-directory -f flow/handoff.mk handoff-read HANDOFF_BUILD="$bad" > "$bad/read.log" 2>&1
status=$?
if [[ $status -eq 0 ]]; then
    echo "read-bad: the spoiled views were read without a failure"
    exit 1
fi

# Each fault must stop the read that it concerns with its own line.
failed=0
expect() {
    local log=$1
    local line=$2
    if grep -q -- "$line" "$bad/work/read/$log.log"; then
        echo "read-bad: $log failed with '$line'"
    else
        echo "read-bad: $log did not fail with '$line'"
        failed=1
    fi
}
expect verilog_rpk_top_plain "differ from the pins of rpk_top.lef"
expect verilog_rpk_top_pg "supply pins open"
expect lib "has no pg_pin VDD"
expect sdc_rpk_top_func_typ_1p20V_25C "slacks differ"
expect sdc_rpk_top_shift_slow_1p08V_125C "not annotated"
if ! grep -q "rpk_channel holds no shapes" "$bad/work/read/gds_rpk_top.rpt"; then
    echo "read-bad: gds_rpk_top did not fail with 'rpk_channel holds no shapes'"
    failed=1
else
    echo "read-bad: gds_rpk_top failed with 'rpk_channel holds no shapes'"
fi
exit $failed
