#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# write_timing_model gives the supply ports of the block as plain input pins. They are written back as pg_pin
# groups on voltage maps at the library's nominal voltage, so that a reader does not take them for signals.
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    text = Path(arguments.source).read_text()
    voltage = re.search(r"^\s*nom_voltage\s*:\s*(\S+?)\s*;", text, re.M)
    if not voltage:
        print(f"lib_supply: {arguments.source} has no nom_voltage")
        return 1
    for name, kind in SUPPLIES.items():
        pattern = re.compile(r'^(\s*)pin\("' + name + r'"\) \{\n\s*direction : input;\n\s*capacitance : [0.]+;\n\s*\}\n',
                             re.M)
        found = pattern.findall(text)
        if len(found) != 1:
            print(f"lib_supply: {arguments.source} has {len(found)} plain input pins {name}, expected one")
            return 1
        level = voltage.group(1) if kind == "primary_power" else "0.0"
        text = pattern.sub(lambda match: f'{match.group(1)}pg_pin("{name}") {{\n'
                                         f'{match.group(1)}  voltage_name : {name};\n'
                                         f'{match.group(1)}  pg_type : {kind};\n'
                                         f'{match.group(1)}}}\n', text)
        text, count = re.subn(r"^(\s*voltage_unit\s*:.*\n)", r"\1" + f"  voltage_map ({name}, {level});\n", text,
                              count=1, flags=re.M)
        if count != 1:
            print(f"lib_supply: {arguments.source} has no voltage_unit line")
            return 1
    Path(arguments.target).write_text(text)
    print(f"lib_supply: {arguments.target} written with VDD at {voltage.group(1)} V and VSS as pg_pin")
    return 0


sys.exit(main())
