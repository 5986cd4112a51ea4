#!/usr/bin/env python3
"""Power of one sign-off run by kind and by unit, as reStructuredText tables for a run record.

usage: scripts/power_breakdown.py LEVEL SIGNOFF_FOLDER [--period NS]

LEVEL is rpk_top or rpk_channel. SIGNOFF_FOLDER holds the run's report.json, power/instances.tsv and
activity/activity.tcl. Every instance must fall in exactly one unit, and every flip-flop must have an activity
on its Q pin, or the script stops with an error.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

KINDS = [
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
]

# UNITS BY INSTANCE NAME
# The first pattern that matches names the unit. Cells of the level's own module are named by the stage that
# made them.
TOP_UNITS = [
    ("partitions", r"u_channel\d$"),
    ("packer and band alignment", r"(u_packer|u_band_align)/"),
    ("record buffer and bank crossbar", r"(u_record_buffer|u_bank_xbar)/"),
    ("SRAM macros", r"u_bank\d/u_sram_(even|odd)/u_macro$"),
    ("bank units without SRAMs", r"u_bank\d/"),
    ("field bus trees", r"field_tree\d+$"),
    ("read engine", r"u_read_engine/"),
    ("register block and bridge", r"(u_axil_regs|u_reg_bridge)/"),
    ("reset synchronizers and reset tree", r"(u_clk_reset_sync/|u_cfg_reset_sync/|reset_tree\d+$)"),
    ("snapshot stations", r"u_snapshot_(north|south)/"),
    ("port and pin buffers", r"(input\d+|output\d+|partition_pin\d+|.*_port_buffer\d*|slow_edge_buffer\d+)$"),
    ("repair-stage cells", r"(hold\d+|rebuffer\d+|fanout\d+|place\d+|wire\d+|load_slew\d+|max_cap\d+|split\d+)$"),
    ("clock tree", r"(clkbuf_.*|clock_branch\d+|tap_delay\d+|clock_delay\d+|partition_delay\d+|sram_delay\d+"
                   r"|cfg_clock_delay\d+|clkload\d+|delaybuf_.*|clock_gate_copy\d+)$"),
    ("top module logic", r"([^/]*\$_\w+|_\d+_|rpk_top_\d+)$"),
    ("fill, taps and diodes", r"(ANTENNA_\d+|edge\w*|pin_diode_\d+|TAP_\d+|FILLER_\w+|PHY_\w+)$"),
]

CHANNEL_UNITS = [
    ("NCO", r"u_nco/"),
    ("mixer", r"u_mixer/"),
    ("half-band filter I", r"u_halfband_i/"),
    ("half-band filter Q", r"u_halfband_q/"),
    ("AGC and histogram", r"u_agc/"),
    ("requantizer", r"u_requant/"),
    ("register block", r"u_regs/"),
    ("port buffers", r"(input\d+|output\d+)$"),
    ("repair-stage cells", r"(hold\d+|rebuffer\d+|fanout\d+|place\d+|wire\d+|load_slew\d+|max_cap\d+|split\d+)$"),
    ("clock tree", r"(clkbuf_.*|clkload\d+|delaybuf_.*)$"),
    ("channel module logic", r"([^/]*\$_\w+|_\d+_|u_gate_datapath/.*)$"),
    ("fill, taps and diodes", r"(ANTENNA_\d+|edge\w*|pin_diode_\d+|TAP_\d+|FILLER_\w+|PHY_\w+)$"),
]

SKIPPED_CELLS = re.compile(r"sg13g2_(fill|decap|antennanp)")
FLOP_CELLS = re.compile(r"sg13g2_(s?dfr|s?dfb|dll)")
GATE_CELLS = re.compile(r"sg13g2_s?lgcp")


def read_activity(path):
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            if line.startswith("foreach {objects setter}"):
                return rates
            match = pattern.match(line)
            if not match:
                raise SystemExit(f"power_breakdown: unparsed activity line: {line.strip()}")
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    raise SystemExit(f"power_breakdown: {path} ends without the loop that applies the activity")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rpk_top", "rpk_channel"])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--period", type=float, default=7.1428, help="clk period in ns")
    args = parser.parse_args()

    report = json.loads((args.folder / "report.json").read_text())
    power = report["checks"]["power"]
    figures = {name: value["value"] for name, value in power["figures"].items()}
    total_text = next(item["text"] for item in power["items"] if item["name"] == "total")

    rates = read_activity(args.folder / "activity" / "activity.tcl")
    units = TOP_UNITS if args.level == "rpk_top" else CHANNEL_UNITS
    compiled = [(name, re.compile(pattern)) for name, pattern in units]
    sums = collections.OrderedDict((name, collections.Counter()) for name, _ in units)
    points = []

    with open(args.folder / "power" / "instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power_breakdown: unexpected header {header}")
        for line in handle:
            instance, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            if SKIPPED_CELLS.match(cell) and float(total) == 0.0:
                continue
            unit = next((name for name, pattern in compiled if pattern.match(instance)), None)
            if unit is None:
                raise SystemExit(f"power_breakdown: {instance} ({cell}) is in no unit")
            counts = sums[unit]
            counts["cells"] += 1
            counts["total"] += float(total) * 1e3
            counts["internal"] += float(internal) * 1e3
            counts["switching"] += float(switching) * 1e3
            if SKIPPED_CELLS.match(cell):
                counts["cells"] -= 1
            if GATE_CELLS.match(cell):
                counts["gates"] += 1
            if FLOP_CELLS.match(cell):
                pin = instance.replace("/", ".") + ".Q"
                if pin not in rates:
                    raise SystemExit(f"power_breakdown: no activity on {pin}")
                changes = rates[pin] * args.period * 1e-9
                points.append((changes, float(total) * 1e6))
                counts["flops"] += 1
                counts["flop_mw"] += float(total) * 1e3
                counts["changes"] += changes
                if changes < 0.05:
                    counts["still"] += 1

    print(f"Power by kind ({total_text})")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Kind")
    print("     - mW")
    print("   * - total")
    print(f"     - {figures['power_mw']:.3f}")
    for label, key in KINDS:
        print(f"   * - {label}")
        print(f"     - {figures[key]:.3f}")
    print()

    listed = sum(counts["total"] for counts in sums.values())
    print(f"Power by unit (instances summed: {listed:.3f} mW)")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("Unit", "Cells", "mW", "Flip-flops", "Flip-flop mW", "Clock gates", "Changes per cycle",
                    "Flip-flops changing in under 5% of cycles"):
        print(f"   {'* -' if heading == 'Unit' else '  -'} {heading}")
    for name, counts in sums.items():
        flops = counts["flops"]
        mean = f"{counts['changes'] / flops:.3f}" if flops else "-"
        print(f"   * - {name}")
        print(f"     - {counts['cells']}")
        print(f"     - {counts['total']:.3f}")
        print(f"     - {flops}")
        print(f"     - {counts['flop_mw']:.3f}")
        print(f"     - {counts['gates']}")
        print(f"     - {mean}")
        print(f"     - {counts['still']}")
    # A straight line through flip-flop power against changes per cycle gives the cost of a clock edge alone.
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / sum((x - mean_x) ** 2 for x, _ in points)
    print()
    print(f"Flip-flop power, least squares over {count} flip-flops: {mean_y - slope * mean_x:.2f} uW with no "
          f"change plus {slope:.2f} uW per change per cycle.")
    if args.level == "rpk_top":
        print()
        print("The partitions' cells are not in the top's instance list. The sign-off power counts each partition at "
              "its own run's figure, which is in the macro kind above.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
