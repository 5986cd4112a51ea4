#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

# The specification's static drop limit per rail, and each level's share of it
RAIL_LIMIT = 3.0
SHARES = {"partition": 1.5, "top": 1.5}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def log_drop(path):
    """The solver's own percentage, with half a unit of its last printed digit as its rounding."""
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*Percentage drop\s*:\s*([0-9]+)\.?([0-9]*)\s*%", line)
            if match:
                digits = len(match.group(2))
                return float(f"{match.group(1)}.{match.group(2) or 0}"), 0.5 * 10 ** -digits
    return None, None


def read_level(name, folder, layout):
    """Worst static drop per rail of one level, in percent of the supply, with a list of faults."""
    faults = []
    drops = {}
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        return drops, [f"{name}: no sign-off report at {report_path}"], ""
    with open(report_path) as handle:
        report = json.load(handle)

    # The report must be of this layout
    if not os.path.isfile(layout):
        faults.append(f"{name}: no layout at {layout}")
    else:
        recorded = report.get("inputs", {}).get(os.path.normpath(os.path.relpath(layout)))
        if recorded is None:
            faults.append(f"{name}: {report_path} does not list {layout} among its inputs")
        elif recorded != digest(layout):
            faults.append(f"{name}: {report_path} was made from another {layout}")

    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        faults.append(f"{name}: {report_path} has no ir result")
        return drops, faults, ""
    for item in check["items"]:
        match = re.match(r"drop/(.+)$", item.get("name", ""))
        if not match:
            continue
        rail = match.group(1)
        figure = re.match(r"([0-9.eE+-]+) %", item.get("text", ""))
        if not figure:
            faults.append(f"{name}: unreadable drop for {rail}: '{item.get('text', '')}'")
            continue
        drops[rail] = float(figure.group(1))
        log = os.path.join(folder, "ir", f"{rail}.log")
        if not os.path.isfile(log):
            faults.append(f"{name}: no solver log {log}")
            continue
        logged, rounding = log_drop(log)
        if logged is None:
            faults.append(f"{name}: no percentage drop in {log}")
        elif abs(logged - drops[rail]) > rounding + 1e-9:
            faults.append(f"{name}: {rail} is {drops[rail]:.4f} % in the report and {logged:g} % in {log}")
    if not drops:
        faults.append(f"{name}: {report_path} gives no drop per rail")
    return drops, faults, check.get("status", "unknown")


def write_sample(folder, layout):
    """A top-level report with VDD over the sum's limit and no VSS figure, for the seen-to-fail run."""
    os.makedirs(os.path.join(folder, "ir"), exist_ok=True)
    report = {
        "name": "rpk_top",
        "verdict": "FAIL",
        "inputs": {os.path.normpath(os.path.relpath(layout)): digest(layout)},
        "checks": {"ir": {"status": "fail", "items": [
            {"name": "drop/VDD", "status": "fail", "text": "2.95 % (at most 1.5), 35.4 mV at sample"}]}},
    }
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    with open(os.path.join(folder, "ir", "VDD.log"), "w") as handle:
        handle.write("Worstcase IR drop: 3.54e-02 V\nPercentage drop  : 2.95 %\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", default=[], metavar=("NAME", "SIGNOFF", "LAYOUT"),
                        help="partition or top, its sign-off output folder and the layout that it judged")
    parser.add_argument("--sample", nargs=2, metavar=("FOLDER", "LAYOUT"), help="write a bad top report and stop")
    arguments = parser.parse_args()

    if arguments.sample:
        write_sample(*arguments.sample)
        print(f"wrote a bad top-level report in {arguments.sample[0]}")
        return 0

    levels = {}
    failed = 0
    for name, folder, layout in arguments.level:
        if name not in SHARES:
            parser.error(f"unknown level {name}")
        drops, faults, status = read_level(name, folder, layout)
        levels[name] = drops
        for fault in faults:
            print(f"FAIL ir_figures: {fault}")
        failed += len(faults)
        if not faults:
            print(f"PASS ir_figures: {name} report in {folder} is of {layout} and agrees with its solver logs")
        for rail, drop in sorted(drops.items()):
            print(f"{name} {rail}: {drop:.4f} % worst static drop from {folder}, share {SHARES[name]:g} %, "
                  f"sign-off's ir check {status}")
    if "partition" not in levels:
        print("FAIL ir_figures: no partition level given")
        return 1

    # Sum per rail
    if "top" not in levels:
        print("N/A ir_sum: the sum per rail needs the top's figures, which this run was not given")
        return 1 if failed else 0
    for rail in sorted(set(levels["partition"]) | set(levels["top"])):
        parts = [levels[name].get(rail) for name in ("partition", "top")]
        if None in parts:
            missing = "partition" if parts[0] is None else "top"
            print(f"FAIL ir_sum {rail}: the {missing} gives no figure for this rail")
            failed += 1
            continue
        total = sum(parts)
        verdict = "PASS" if total <= RAIL_LIMIT else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} ir_sum {rail}: {parts[0]:.4f} % partition + {parts[1]:.4f} % top = {total:.4f} %, "
              f"limit {RAIL_LIMIT:g} %")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
