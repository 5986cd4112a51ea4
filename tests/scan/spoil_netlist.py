import argparse
import os
import re
import sys
from pathlib import Path

from scan_sim import Design, Failure, Parser, cell_models, trace_chains


# STATEMENT EDITS
# Pins are changed in the netlist text itself, so the copy differs from the original in one or three
# connections and nowhere else.

def statement(text, name):
    local = name.lstrip("\\")
    match = re.search(rf"^\s*\S+\s+\\?{re.escape(local)}\s*\(", text, re.M)
    if not match:
        raise Failure(f"instance {local} is not in the netlist")
    end = text.index(");", match.end())
    return match.start(), end + 2


def connection(text, name, pin):
    start, end = statement(text, name)
    match = re.search(rf"\.{pin}\((\\\S+ |[^()]*)\)", text[start:end])
    if not match:
        raise Failure(f"pin {pin} of {name} is not connected")
    return match.group(1)


def reconnect(text, name, pin, value):
    start, end = statement(text, name)
    body, count = re.subn(rf"\.{pin}\((\\\S+ |[^()]*)\)", lambda _: f".{pin}({value})", text[start:end])
    if count != 1:
        raise Failure(f"pin {pin} of {name} is connected {count} times")
    return text[:start] + body + text[end:]


def top_level(modules, top, design, index):
    name = design.leaves[index][1]
    if name not in {instance.lstrip("\\") for _, instance, _ in modules[top].instances}:
        raise Failure(f"{name} is not an instance of {top}")
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--spoil", required=True, help="the netlist that gets the fault, one of --netlist")
    parser.add_argument("--output", required=True)
    parser.add_argument("--fault", choices=("moved", "clock", "gate"), required=True)
    parser.add_argument("--chain", type=int, default=8)
    parser.add_argument("--into", type=int, default=9)
    options = parser.parse_args()

    try:
        kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
        cells = cell_models([kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
                             kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x64_c2_bm_bist.v"])
        modules = {}
        for netlist in options.netlist:
            modules.update(Parser(Path(netlist).read_text(), netlist).modules())
        spoiled = Path(options.spoil)
        text = spoiled.read_text()
        own = set(Parser(text, spoiled).modules())

        design = Design(modules, options.top, cells)
        chains = {chain["index"]: chain for chain in trace_chains(design, cells, "scan_in", "scan_out")[0]}

        # ONE FLOP MOVED TO ANOTHER CHAIN
        # The middle flop of one chain is taken out and put ahead of the middle flop of the other. Both chains
        # still run from their own scan input to their own scan output.
        if options.fault == "moved":
            if options.top not in own:
                raise Failure(f"{options.top} is not in {spoiled}")
            source = chains[options.chain]["flops"]
            target = chains[options.into]["flops"]
            moved = top_level(modules, options.top, design, source[len(source) // 2])
            after = top_level(modules, options.top, design, source[len(source) // 2 + 1])
            before = top_level(modules, options.top, design, target[len(target) // 2])
            wiring = {name: connection(text, name, "SCD") for name in (moved, after, before)}
            text = reconnect(text, after, "SCD", wiring[moved])
            text = reconnect(text, moved, "SCD", wiring[before])
            text = reconnect(text, before, "SCD", wiring[after])
            print(f"spoil: {moved} moved from chain {options.chain} to chain {options.into}, ahead of {before}")

        # ONE CLOCK BUFFER CUT
        elif options.fault == "clock":
            if options.top not in own:
                raise Failure(f"{options.top} is not in {spoiled}")
            flops = chains[options.chain]["flops"]
            clock = design.find(design.leaves[flops[len(flops) // 2]][2]["CLK"])
            index, _ = design.drivers[clock]
            cell, _, pins = design.leaves[index]
            name = top_level(modules, options.top, design, index)
            if sorted(pins) != ["A", "X"]:
                raise Failure(f"the clock of chain {options.chain} is driven by {cell} {name}, not by a buffer")
            text = reconnect(text, name, "A", "1'b0")
            print(f"spoil: input of clock buffer {name} ({cell}) tied low")

        # ONE CLOCK GATE WITHOUT ITS TEST ENABLE
        else:
            gates = sorted(name.lstrip("\\") for module in own for cell, name, _ in modules[module].instances
                           if cell in cells and {"GCLK", "SCE"} <= set(cells[cell].directions))
            if not gates:
                raise Failure(f"{spoiled} holds no clock gate")
            text = reconnect(text, gates[0], "SCE", "1'b0")
            print(f"spoil: test enable of clock gate {gates[0]} tied low")

        Path(options.output).write_text(text)
    except Failure as failure:
        print(f"spoil: FAILED, {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
