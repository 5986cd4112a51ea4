#!/usr/bin/env python3
import argparse
import math
import re
import textwrap
from pathlib import Path

SETUP_CORNER = "slow_1p08V_125C"
HOLD_CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
GROUPS = [
    ("adc_data", r"adc_data\["),
    ("band outputs", r"band_(i4|q4|i2|q2|valid)"),
    ("band_enable", r"band_enable$"),
    ("rst_n", r"rst_n$"),
    ("register inputs", r"reg_(addr|wdata|write|read)"),
    ("reg_rdata", r"reg_rdata\["),
    ("test inputs", r"(scan_en|test_mode|scan_in\[)"),
    ("scan_out", r"scan_out\["),
]


def group_of(pin):
    for name, pattern in GROUPS:
        if re.match(pattern, pin):
            return name
    raise SystemExit(f"budgets: partition pin {pin} belongs to no group")


def number(text):
    return None if text == "none" else float(text)


def read_raw(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split()
    rows = [dict(zip(header, line.split())) for line in lines[1:]]
    if not rows or any(len(line.split()) != len(header) for line in lines[1:]):
        raise SystemExit(f"budgets: {path} is empty or has a short line")
    return rows


# The partition's own budgets, as numbers from its clk port edge, and its loads, from its hand-off SDC.
def read_partition(path):
    delays = {}
    loads = {}
    drivers = {}
    delay = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\] -(max|min) -add_delay "
                       r"\[get_ports \{(\S+)\}\]$")
    load = re.compile(r"^set_load (?:-pin_load )?(\S+) \[get_ports \{(\S+)\}\]$")
    driver = re.compile(r"^set_driving_cell -lib_cell (\S+) .*\[get_ports \{(\S+)\}\]$")
    for line in Path(path).read_text().splitlines():
        if found := delay.match(line):
            delays[(found.group(4), found.group(3))] = float(found.group(2))
        elif found := load.match(line):
            loads[found.group(2)] = float(found.group(1))
        elif found := driver.match(line):
            drivers[found.group(2)] = found.group(1)
    if not delays:
        raise SystemExit(f"budgets: no port delays in {path}")
    return {"delays": delays, "loads": loads, "drivers": drivers}


# BUDGETS OF ONE MODE AND CORNER
# Each partition pin gets the worst of the four copies: the latest input and the largest output delay for
# -max, the earliest input and the smallest output delay for -min. An input is counted from the clk pin's
# early arrival for -max and its late one for -min, an output the other way round, since the partition's own
# tree starts at that pin and the top's pessimism on it stays in.
def budgets(rows):
    pins = {}
    for row in rows:
        pin = pins.setdefault(row["pin"], {"direction": row["direction"], "states": set(), "max": None, "min": None,
                                           "slew_max": None, "slew_min": None, "driver": None, "load": None})
        pin["states"].add(row["state"])
        if row["state"] != "timed":
            continue
        period = float(row["period"])
        setup = float(row["setup_uncertainty"])
        hold = float(row["hold_uncertainty"])
        late = float(row["clock_late"])
        early = float(row["clock_early"])
        if row["direction"] == "input":
            high = number(row["arrival_max"])
            high = None if high is None else high - early
            low = number(row["arrival_min"])
            low = None if low is None else low - late
        else:
            high = number(row["required_max"])
            high = None if high is None else period - setup - (high - late)
            low = number(row["required_min"])
            low = None if low is None else hold - (low - early)
        if high is not None and (pin["max"] is None or high > pin["max"][0]):
            pin["max"] = (high, row["instance"])
        if low is not None and (pin["min"] is None or low < pin["min"][0]):
            pin["min"] = (low, row["instance"])
        if row["direction"] == "input":
            slew = float(row["slew_max"])
            if pin["slew_max"] is None or slew > pin["slew_max"][0]:
                pin["slew_max"] = (slew, row["instance"])
                pin["driver"] = row["driver"]
            slew = float(row["slew_min"])
            if pin["slew_min"] is None or slew < pin["slew_min"]:
                pin["slew_min"] = slew
        elif pin["load"] is None or float(row["load_pf"]) > pin["load"][0]:
            pin["load"] = (float(row["load_pf"]), row["instance"])
    return pins


def write_sdc(path, mode, corner, pins, partition_sdc, run, sources):
    kept = []
    for line in Path(partition_sdc).read_text().splitlines():
        if line.startswith(("# Written by", "# Clock arrivals", "# Port delays")):
            continue
        if re.match(r"^set_(input_delay|output_delay|driving_cell|input_transition|load) ", line):
            continue
        kept.append(line)
    cases = {match.group(1) for match in re.finditer(r"^set_case_analysis \S+ \[get_ports \{(\S+)\}\]",
                                                      "\n".join(kept), re.M)}
    lines = [
        f"# Written by flow/handoff/budgets.py for rpk_channel in {mode} mode at {corner}, run {run}.",
        f"# Top timing from {sources}.",
        "# Delays count from the clk edge at the partition's clk pin, and each pin has the worst of u_channel0 to",
        "# u_channel3. An input gets the transition at the pin, since the top's wire sets it more than the cell",
        "# that drives it. The driving cell is named above each input.",
    ]
    lines += kept
    untimed = []
    for name in sorted(pins):
        pin = pins[name]
        constants = [state for state in pin["states"] if state.startswith("constant_")]
        if constants:
            if len(pin["states"]) != 1 or len(constants) != 1:
                raise SystemExit(f"budgets: {name} is constant on some copies only in {mode} mode")
            if name not in cases:
                lines.append(f"set_case_analysis {constants[0][-1]} [get_ports {{{name}}}]")
            continue
        if pin["max"] is None and pin["min"] is None:
            untimed.append(name)
            continue
        if pin["direction"] == "input":
            lines.append(f"# {name}: {pin['driver']} on {pin['slew_max'][1]}")
        verb = "set_input_delay" if pin["direction"] == "input" else "set_output_delay"
        for side in ("max", "min"):
            if pin[side] is not None:
                lines.append(f"{verb} {pin[side][0]:.6f} -clock [get_clocks {{clk}}] -{side} -add_delay "
                             f"[get_ports {{{name}}}]")
        if pin["direction"] == "input":
            lines.append(f"set_input_transition -max {pin['slew_max'][0]:.6f} [get_ports {{{name}}}]")
            lines.append(f"set_input_transition -min {pin['slew_min']:.6f} [get_ports {{{name}}}]")
        else:
            lines.append(f"set_load {pin['load'][0]:.6f} [get_ports {{{name}}}]")
    if untimed:
        lines.append(f"# No timed path of the top reaches {' '.join(untimed)} in {mode} mode.")
    Path(path).write_text("\n".join(lines) + "\n")


# TABLE
# Setup is compared at the setup corner and hold at both corners, and both sides count from the reference
# register's clock arrival. The hand-off SDC's delay S counts from the clk port edge, with the reference
# arrival under the partition's own clk driver (Rd) added to an input and taken off an output. The top's ask T
# counts from the clk pin, and the reference arrival behind the top's tree (Rt) is taken off an input and added
# to an output. Rd and Rt are late for -max and early for -min.
#   input   partition S - Rd, top T - Rt
#   output  partition S + Rd, top T + Rt
# The margin is partition less top for -max and top less partition for -min, so the driver's delay Rd - Rt takes
# from the input -max and output -min margins and adds to the other two. A negative margin is a budget miss.
def table_rows(mode, by_corner, partition, reference):
    rows = []
    checks = [("max", SETUP_CORNER)] + [("min", corner) for corner in HOLD_CORNERS]
    pins = by_corner[SETUP_CORNER]
    by_group = {}
    for name, pin in pins.items():
        by_group.setdefault(group_of(name), []).append(name)
    for group, _ in GROUPS:
        members = by_group.get(group, [])
        if not members:
            continue
        direction = pins[members[0]]["direction"]
        for side, corner in checks:
            worst = None
            arrival = reference[corner]["late" if side == "max" else "early"]
            driven = reference[corner]["driven_late" if side == "max" else "driven_early"]
            sign = -1 if direction == "input" else 1
            for name in members:
                value = by_corner[corner][name][side]
                if not value:
                    continue
                budget = partition[corner]["delays"].get((name, side))
                if budget is None:
                    raise SystemExit(f"budgets: the partition has no -{side} delay on {name} at {corner}")
                top = value[0] + sign * arrival
                budget += sign * driven
                margin = budget - top if side == "max" else top - budget
                if worst is None or margin < worst[0]:
                    worst = (margin, top, budget, name, value[1])
            if worst is None:
                rows.append([mode, group, direction, side, corner, "untimed", "", "", "", ""])
                continue
            margin, top, budget, name, instance = worst
            rows.append([mode, group, direction, side, corner, f"{top:.3f}", f"{budget:.3f}", f"{margin:+.3f}",
                         name, instance])
        own = partition[SETUP_CORNER]
        slews = [(pins[name]["slew_max"], name) for name in members if pins[name]["slew_max"]]
        if slews:
            (slew, instance), name = max(slews)
            drivers = sorted({pins[name]["driver"] for name in members if pins[name]["driver"]})
            assumed = sorted({own["drivers"].get(name, "none") for name in members})
            rows.append([mode, group, direction, "slew", SETUP_CORNER, f"{slew:.3f}", "/".join(assumed), "", name,
                         instance])
            rows.append([mode, group, direction, "driver", SETUP_CORNER, " ".join(drivers), "", "", "", ""])
        loads = [(pins[name]["load"], name) for name in members if pins[name]["load"]]
        if loads:
            (load, instance), name = max(loads)
            assumed = own["loads"].get(name)
            if assumed is None:
                raise SystemExit(f"budgets: the partition has no load on {name}")
            rows.append([mode, group, direction, "load", SETUP_CORNER, f"{load:.3f}", f"{assumed:.3f}",
                         f"{assumed - load:+.3f}", name, instance])
    return rows


# REFERENCE REGISTER
# The partition's own port delays count from the clock arrival at its reference register, the one nearest the
# mean arrival of its registers. The top's budgets are moved there by the register's latency behind the clk pin
# without the sg13g2_buf_4 that the partition's constraints put on clk, since the top drives the pin from its
# own tree. In run R21 that driver made the reference 0.143 ns later at slow and 0.042 ns at fast. Stand-alone,
# the driver delays the reference and the partition's other registers alike, so the count holds there too.
def partition_latency(path):
    found = re.search(r"^# Port delays on clk count from the arrival at (\S+), (\S+) ns late and (\S+) ns early\.$",
                      Path(path).read_text(), re.M)
    if not found:
        raise SystemExit(f"budgets: no clock arrival line in {path}")
    try:
        return found.group(1), float(found.group(2)), float(found.group(3))
    except ValueError:
        raise SystemExit(f"budgets: unparsed clock arrival line in {path}")


# The views' file holds the register's clock pin, its late and early arrival without the driver and with it.
# The one with the driver must be what the hand-off SDC added, or the two come from different layouts.
def reference_arrivals(views, partition_sdc, corner):
    path = Path(views) / f"rpk_channel_{corner}.reference"
    if not path.is_file():
        raise SystemExit(f"budgets: no reference arrivals in {path}")
    lines = path.read_text().splitlines()
    fields = lines[0].split() if len(lines) == 1 else []
    values = [float(field) for field in fields[1:] if re.fullmatch(r"-?\d+\.\d+", field)]
    if len(fields) != 5 or len(values) != 4:
        raise SystemExit(f"budgets: unparsed reference line in {path}")
    late, early, driven_late, driven_early = values
    pin, stated_late, stated_early = partition_latency(partition_sdc)
    if pin != fields[0]:
        raise SystemExit(f"budgets: {partition_sdc} counts from {pin}, {path} names {fields[0]}")
    if abs(stated_late - driven_late) > 0.001 or abs(stated_early - driven_early) > 0.001:
        raise SystemExit(f"budgets: {partition_sdc} and {path} differ on the arrival at {pin}")
    return {"pin": pin, "late": late, "early": early, "driven_late": stated_late, "driven_early": stated_early}


# The pins of one group share its worst budget. The top's routing moves single bits between builds: from run
# R12 to run R14 reg_wdata[8] came 1.5 ns later while the worst of the register inputs moved by 0.05 ns.
def own_budgets(by_corner, reference, max_margin, min_margin):
    highs = {}
    lows = {}
    members = {}
    for name, pin in by_corner[SETUP_CORNER].items():
        group = group_of(name)
        members.setdefault(group, []).append(name)
        sign = -1 if pin["direction"] == "input" else 1
        if pin["max"] is not None:
            high = pin["max"][0] + sign * reference[SETUP_CORNER]["late"]
            highs[group] = max(highs.get(group, high), high)
        for corner in HOLD_CORNERS:
            if by_corner[corner][name]["min"] is not None:
                low = by_corner[corner][name]["min"][0] + sign * reference[corner]["early"]
                lows[group] = min(lows.get(group, low), low)
    result = {}
    for group, names in members.items():
        high = math.ceil((highs[group] + max_margin) * 1000) / 1000 if group in highs else None
        low = math.floor((lows[group] - min_margin) * 1000) / 1000 if group in lows else None
        if high is None and low is None:
            continue
        for name in names:
            result[name] = (by_corner[SETUP_CORNER][name]["direction"], high, low)
    return dict(sorted(result.items()))


def write_own_budgets(path, by_mode, margin, shift_max_margin, run, sources):
    text = (f"Generated by flow/handoff/budgets.py (make channel-budgets) from the top's timing of run {run}, "
            f"read from {sources}. Each pin has the worst of u_channel0 to u_channel3 and of the pins of its group, "
            f"-max at {SETUP_CORNER} and -min at {' and '.join(HOLD_CORNERS)}, in ns from the clock arrival at the "
            "partition's reference register (the one nearest the mean arrival of its registers) as the top's tree "
            "gives it, that is without the sg13g2_buf_4 on clk of rpk_channel.sdc, "
            f"with {margin:.3f} ns added for the top's variation ({shift_max_margin:.3f} ns to the maximum delays of "
            "the shift mode, whose 40 ns period leaves room and whose scan wires vary more). Ports that no timed "
            "path of the top reaches keep the budgets of rpk_channel.sdc.")
    lines = ["# " + line for line in textwrap.wrap(text, 110)]
    for mode in sorted(by_mode):
        lines.append("")
        lines.append(f"# {mode.upper()} MODE")
        lines.append(f"set own_budgets({mode}) {{")
        for name, (direction, high, low) in by_mode[mode].items():
            values = " ".join("none" if value is None else f"{value:.3f}" for value in (high, low))
            lines.append(f"  {{{name}}} {{{direction} {values}}}")
        lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"budgets: {sum(len(pins) for pins in by_mode.values())} pin budgets written to {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", nargs="+", required=True)
    parser.add_argument("--partition-sdc", required=True)
    parser.add_argument("--reference", required=True, help="the partition's views with its reference arrivals")
    parser.add_argument("--run", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--out")
    parser.add_argument("--own-budgets", help="write the partition's own budgets to this file instead")
    parser.add_argument("--margin", type=float, default=0.15)
    parser.add_argument("--shift-max-margin", type=float, default=1.0)
    arguments = parser.parse_args()

    rows = [row for path in arguments.raw for row in read_raw(path)]
    if arguments.own_budgets:
        by_mode = {}
        for mode in sorted({row["mode"] for row in rows}):
            by_corner = {}
            reference = {}
            for corner in [SETUP_CORNER] + [corner for corner in HOLD_CORNERS if corner != SETUP_CORNER]:
                selected = [row for row in rows if row["mode"] == mode and row["corner"] == corner]
                if not selected:
                    raise SystemExit(f"budgets: no top timing in {mode} mode at {corner}")
                by_corner[corner] = budgets(selected)
                reference[corner] = reference_arrivals(arguments.reference, Path(arguments.partition_sdc) /
                                                       f"rpk_channel_{mode}_{corner}.sdc", corner)
            max_margin = arguments.shift_max_margin if mode == "shift" else arguments.margin
            by_mode[mode] = own_budgets(by_corner, reference, max_margin, arguments.margin)
        write_own_budgets(arguments.own_budgets, by_mode, arguments.margin, arguments.shift_max_margin, arguments.run,
                          arguments.sources)
        return
    if not arguments.out:
        raise SystemExit("budgets: --out or --own-budgets is needed")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("rpk_channel_budgets*"):
        old.unlink()
    table = [["mode", "group", "direction", "check", "corner", "top", "partition", "margin", "pin", "copy"]]
    references = {}
    for mode in sorted({row["mode"] for row in rows}):
        corners = sorted({row["corner"] for row in rows if row["mode"] == mode})
        if set(corners) != set(HOLD_CORNERS) | {SETUP_CORNER}:
            raise SystemExit(f"budgets: {mode} mode has corners {corners}")
        by_corner = {}
        partition = {}
        reference = {}
        for corner in corners:
            by_corner[corner] = budgets([row for row in rows if row["mode"] == mode and row["corner"] == corner])
            partition_sdc = Path(arguments.partition_sdc) / f"rpk_channel_{mode}_{corner}.sdc"
            partition[corner] = read_partition(partition_sdc)
            reference[corner] = reference_arrivals(arguments.reference, partition_sdc, corner)
            references[corner] = reference[corner]
            write_sdc(out / f"rpk_channel_budgets_{mode}_{corner}.sdc", mode, corner, by_corner[corner],
                      partition_sdc, arguments.run, arguments.sources)
        table += table_rows(mode, by_corner, partition, reference)
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    text = [f"# Written by flow/handoff/budgets.py from the top's timing, run {arguments.run}. Delays in ns from the",
            "# clock arrival at the partition's reference register as the top's tree gives it, slews in ns, loads in",
            "# pF. The top's ask is moved from the partition's clk pin by the register's arrival without the",
            "# partition's own clk driver, and the partition's budget from its clk port by the arrival with that",
            "# driver, which its hand-off SDC added. A margin is the partition's own budget less what the top asks, so",
            "# a negative margin is a budget miss. Slew and load rows compare with the driving cell and load that the",
            "# partition was signed off with."]
    for corner in sorted(references):
        arrivals = references[corner]
        text.append(f"# Reference at {corner}: {arrivals['pin']}, {arrivals['late']:.3f} ns late and "
                    f"{arrivals['early']:.3f} ns early behind the top's tree, {arrivals['driven_late']:.3f} and "
                    f"{arrivals['driven_early']:.3f} ns with the driver.")
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    (out / "rpk_channel_budgets.txt").write_text("\n".join(text) + "\n")
    misses = [row for row in table[1:] if row[7].startswith("-")]
    print(f"budgets: {len(table) - 1} rows, {len(misses)} with a negative margin")
    if misses:
        for row in misses:
            print(f"budgets: {row[0]} {row[1]} {row[3]} at {row[4]}: {row[7]} ns on {row[8]} of {row[9]}")
        raise SystemExit(f"budgets: the top misses {len(misses)} of the partition's budgets, see {out}/rpk_channel_budgets.txt")


main()
