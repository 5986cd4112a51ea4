import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Output delay given to every flop and latch of the run-time copy of the kit's cell models. With zero-delay
# models, a register clocked behind a clock gate or buffer can see its neighbour's new Q and lose a bit.
Q_DELAY_NS = 0.1

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class Failure(Exception):
    pass


# NETLIST PARSER
# Enough of structural Verilog for netlists that OpenROAD and Yosys write: ports, wires, assigns, and
# instances with named connections. Nets are kept bit by bit, and an escaped name keeps its backslash.

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # names in header order
        self.directions = {}            # port name to input, output or inout
        self.ranges = {}                # port or wire name to (msb, lsb)
        self.assigns = []               # (left bits, right bits)
        self.instances = []             # (cell, name, {pin: bit references})
        self.primitives = []            # gate and UDP instances of a cell model

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, source):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Failure(f"{self.source}: expected {expected or 'a token'}, found {token}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise Failure(f"{self.source}: expected a number, found {token}")
        return int(token)

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            direction = None
            rng = None
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    direction = token
                    rng = self.range()
                    if self.peek() in ("wire", "reg"):
                        self.take()
                    token = self.take()
                if token == ",":
                    continue
                module.ports.append(token)
                if direction:
                    module.directions[token] = direction
                    if rng:
                        module.ranges[token] = rng
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                rng = self.range()
                while True:
                    name = self.take()
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if rng:
                        module.ranges[name] = rng
                    if self.peek() == "=":
                        self.take("=")
                        module.assigns.append(([name], self.expression()))
                    if self.take() == ";":
                        break
            elif token == "assign":
                while True:
                    left = self.expression()
                    self.take("=")
                    module.assigns.append((left, self.expression()))
                    if self.take() == ";":
                        break
            elif token in ("specify", "function", "task", "initial", "always", "generate", "table"):
                self.skip_block(token)
            elif token in ("parameter", "localparam", "defparam", "timeunit", "timeprecision"):
                while self.take() != ";":
                    pass
            elif re.match(r"\\|[A-Za-z_]", token):
                self.instance(module, token)
            else:
                raise Failure(f"{self.source}: unexpected {token} in module {module.name}")

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return

    def skip_block(self, keyword):
        ends = {"specify": "endspecify", "function": "endfunction", "task": "endtask",
                "generate": "endgenerate", "table": "endtable"}
        if keyword in ends:
            while self.take() != ends[keyword]:
                pass
        else:
            raise Failure(f"{self.source}: behavioural code ({keyword}) in a netlist")

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def expression(self):
        # A list of bit references, each (name, index or range or None) or ("constant", value).
        token = self.take()
        if token == "{":
            parts = []
            while True:
                parts += self.expression()
                if self.take() == "}":
                    return parts
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            width = int(width) if width else 32
            if base == "b":
                text = digits
            elif digits.isdigit() or base == "h":
                text = bin(int(digits, 16 if base == "h" else 10))[2:]
            else:
                raise Failure(f"{self.source}: constant {token} is not supported")
            text = text.rjust(width, "0")[-width:]
            return [("constant", bit) for bit in text]
        if token.isdigit():
            return [("constant", bit) for bit in bin(int(token))[2:].rjust(32, "0")]
        if self.peek() == "[":
            self.take("[")
            first = self.number()
            if self.peek() == ":":
                self.take(":")
                second = self.number()
                self.take("]")
                return [(token, (first, second))]
            self.take("]")
            return [(token, first)]
        return [(token, None)]

    def instance(self, module, cell):
        if self.peek() == "#":
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def indexed_bits(module, name):
    if name not in module.ranges:
        return [(0, name)]
    msb, lsb = module.ranges[name]
    return [(i, f"{name}[{i}]") for i in range(min(msb, lsb), max(msb, lsb) + 1)]


def expand(module, references, prefix):
    bits = []
    for name, index in references:
        if name == "constant":
            bits.append(f"constant {index}")
        elif index is None:
            bits += [prefix + bit for bit in module.bits(name)]
        elif isinstance(index, tuple):
            msb, lsb = index
            step = -1 if msb >= lsb else 1
            bits += [f"{prefix}{name}[{i}]" for i in range(msb, lsb + step, step)]
        else:
            bits.append(f"{prefix}{name}[{index}]")
    return bits


# FLAT DESIGN
# Hierarchical instances are flattened, so a top netlist with the partition's netlist beside it can be traced
# as one. Leaf cells are those of the simulation models.

class Design:
    def __init__(self, modules, top, cells):
        if top not in modules:
            raise Failure(f"module {top} is not in the netlist")
        self.top = modules[top]
        self.parent = {}
        self.leaves = []                # (cell, instance name, {pin: net})
        self.flatten(modules, cells, self.top, "")
        self.loads = {}
        self.drivers = {}
        for index, (cell, name, pins) in enumerate(self.leaves):
            for pin, net in pins.items():
                direction = cells[cell].directions.get(pin.split("[")[0])
                if direction == "input":
                    self.loads.setdefault(self.find(net), []).append((index, pin))
                elif direction == "output":
                    self.drivers[self.find(net)] = (index, pin)
                else:
                    raise Failure(f"pin {pin} of {cell} {name} has no direction in the cell models")
        self.output_ports = {}
        for port in self.top.ports:
            if port not in self.top.directions:
                raise Failure(f"port {port} of {top} has no direction")
            for bit in self.top.bits(port):
                if self.top.directions[port] == "output":
                    self.output_ports.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def flatten(self, modules, cells, module, prefix):
        for left, right in module.assigns:
            left_bits = expand(module, left, prefix)
            right_bits = expand(module, right, prefix)
            if len(left_bits) != len(right_bits):
                raise Failure(f"assign of {len(right_bits)} bits to {len(left_bits)} in {module.name}")
            for a, b in zip(left_bits, right_bits):
                self.join(a, b)
        for cell, name, pins in module.instances:
            local = name.lstrip("\\")
            if cell in modules:
                child = modules[cell]
                child_prefix = f"{prefix}{local}/"
                for pin, references in pins.items():
                    outer = expand(module, references, prefix)
                    inner = [child_prefix + bit for bit in child.bits(pin)]
                    if len(outer) != len(inner):
                        raise Failure(f"{len(outer)} bits on pin {pin} of {len(inner)} in {prefix}{local}")
                    for a, b in zip(outer, inner):
                        self.join(a, b)
                self.flatten(modules, cells, child, child_prefix)
            elif cell in cells:
                flat = {}
                for pin, references in pins.items():
                    bits = expand(module, references, prefix)
                    if len(bits) == 1:
                        flat[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            flat[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                self.leaves.append((cell, prefix + local, flat))
            else:
                raise Failure(f"cell {cell} of {prefix}{local} is neither in the netlists nor in the cell models")


# CELL MODELS

def cell_models(files):
    # Only the port directions and the primitives of each cell are needed, so the bodies are scanned, not parsed.
    cells = {}
    for file in files:
        text = COMMENT.sub(" ", file.read_text())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            cell = Module(match.group(1))
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", match.group(3), flags=re.S)
            for direction, _, names in re.findall(r"\b(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]*);", body):
                for name in re.split(r"\s*,\s*", names.strip()):
                    if name:
                        cell.directions[name] = direction
            cell.primitives = re.findall(r"(?:^|;)\s*([A-Za-z_][A-Za-z0-9_]*)\s*(?:#\s*\([^)]*\)\s*)?\(", body)
            cells[cell.name] = cell
    return cells


def buffer_parity(cell):
    # A cell with one input, one output and only buf and not primitives passes the scan data on.
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or not cell.primitives:
        return None
    if any(name not in ("buf", "not") for name in cell.primitives):
        return None
    return cell.primitives.count("not") % 2


def delayed_copy(source, target):
    text = source.read_text()
    copy, count = re.subn(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", rf"buf #({Q_DELAY_NS}) (\1,", text)
    if count == 0:
        raise Failure(f"no flop outputs found to delay in {source}")
    target.write_text(copy)
    return count


# CHAINS

def trace_chains(design, cells, scan_in, scan_out):
    scan_flops = {index for index, (cell, _, _) in enumerate(design.leaves)
                  if {"SCD", "SCE"} <= set(cells[cell].directions)}
    parities = {name: buffer_parity(cell) for name, cell in cells.items()}
    scan_outputs = {bit for _, bit in indexed_bits(design.top, scan_out)}

    def endpoints(net, parity, seen):
        found = []
        root = design.find(net)
        if root in seen:
            return found
        seen.add(root)
        for port in design.output_ports.get(root, []):
            if port in scan_outputs:
                found.append(("port", port, parity))
        for index, pin in design.loads.get(root, []):
            cell, _, pins = design.leaves[index]
            if index in scan_flops and pin == "SCD":
                found.append(("flop", index, parity))
            elif parities.get(cell) is not None:
                output = next(p for p, d in cells[cell].directions.items() if d == "output")
                if output in pins:
                    found += endpoints(pins[output], parity ^ parities[cell], seen)
        return found

    chains = []
    used = set()
    for index, port in indexed_bits(design.top, scan_in):
        flops = []
        outputs = [(port, 0)]
        while True:
            found = []
            for net, parity in outputs:
                found += endpoints(net, parity, set())
            where = design.leaves[flops[-1]][1] if flops else port
            if not found:
                raise Failure(f"the chain from {port} ends after {where} without reaching a scan output")
            if len(found) > 1:
                names = [design.leaves[f[1]][1] if f[0] == "flop" else f[1] for f in found[:4]]
                raise Failure(f"the chain from {port} branches after {where} to {', '.join(names)}")
            kind, target, parity = found[0]
            if kind == "port":
                chains.append({"index": index, "in": port, "out": target, "flops": flops, "parity": parity})
                break
            if target in used:
                raise Failure(f"{design.leaves[target][1]} is reached twice, the last time from {port}")
            used.add(target)
            flops.append(target)
            pins = design.leaves[target][2]
            outputs = [(pins[pin], parity ^ inverted) for pin, inverted in (("Q", 0), ("Q_N", 1)) if pin in pins]
    missed = scan_flops - used
    if missed:
        names = ", ".join(sorted(design.leaves[index][1] for index in missed)[:5])
        raise Failure(f"{len(missed)} scan flops are on no chain, among them {names}")
    return chains, len(scan_flops)


# CLOCKS OF THE CHAINS

def trace_clocks(design, cells, chains, clocks):
    # The clock pin of every scan flop is followed back through buffers, inverters and clock gates to a clock
    # port. A chain must take one clock, on its rising edge.
    parities = {name: buffer_parity(cell) for name, cell in cells.items()}
    ports = {design.find(bit): bit for clock in clocks for bit in design.top.bits(clock)}
    found = []
    for chain in chains:
        sources = set()
        gated = 0
        gates = set()
        for flop in chain["flops"]:
            _, flop_name, flop_pins = design.leaves[flop]
            if "CLK" not in flop_pins:
                raise Failure(f"scan flop {flop_name} has no clock connection")
            net = flop_pins["CLK"]
            parity = 0
            crossed = []
            for _ in range(256):
                root = design.find(net)
                if root in ports:
                    break
                if root not in design.drivers:
                    raise Failure(f"the clock of {flop_name} is not driven")
                index, pin = design.drivers[root]
                cell, name, pins = design.leaves[index]
                if parities.get(cell) is not None:
                    parity ^= parities[cell]
                    net = pins[next(p for p, d in cells[cell].directions.items() if d == "input")]
                elif pin == "GCLK" and "CLK" in pins:
                    crossed.append(index)
                    net = pins["CLK"]
                else:
                    raise Failure(f"the clock of {flop_name} comes from {cell} {name}")
            else:
                raise Failure(f"the clock of {flop_name} is not traced to a clock port")
            if parity:
                raise Failure(f"{flop_name} takes the falling edge of {ports[root]}")
            sources.add(ports[root])
            if crossed:
                gated += 1
                gates.update(crossed)
        if len(sources) != 1:
            raise Failure(f"chain {chain['index']} mixes the clocks {', '.join(sorted(sources))}")
        found.append((chain["index"], sources.pop(), gated, len(gates)))
    return found


# BENCH

def write_bench(path, design, options, pattern_file, dump_file, cycles):
    top = design.top
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for port in top.ports:
        direction = top.directions[port]
        width = len(top.bits(port))
        declaration = f"[{width - 1}:0] " if port in top.ranges else ""
        if direction == "output":
            lines.append(f"  wire {declaration}{port};")
        else:
            lines.append(f"  reg {declaration}{port};")
        connections.append(f"    .{port}({port})")
    width = len(top.bits(options.scan_in))
    lines += [
        "",
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer dump;",
        "",
        f"  {top.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  initial begin",
    ]
    for port in top.ports:
        if top.directions[port] != "input":
            continue
        if port in options.clocks:
            value = "1'b0"
        elif port in options.resets or port in options.enables:
            value = "1'b1"
        else:
            value = "'0"
        lines.append(f"    {port} = {value};")
    half = options.period / 2
    clocks = " ".join(f"{clock} = 1'b1;" for clock in options.clocks)
    clocks_low = " ".join(f"{clock} = 1'b0;" for clock in options.clocks)
    lines += [
        f'    $readmemb("{pattern_file}", pattern);',
        f'    dump = $fopen("{dump_file}", "w");',
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        f"      #{half / 2:g};",
        f"      {options.scan_in} = pattern[cycle];",
        f"      #{half / 2:g};",
        f'      $fdisplay(dump, "%0d %b", cycle, {options.scan_out});',
        f"      {clocks}",
        f"      #{half:g};",
        f"      {clocks_low}",
        "    end",
        "    $fclose(dump);",
        '    $display("scan: bench reached its end after %0d cycles", cycle);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--build", default="build/scan")
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--resets", nargs="*", default=["rst_n"], help="active-low resets, held high")
    parser.add_argument("--enables", nargs="+", default=["scan_en", "test_mode"], help="held high")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--period", type=float, default=40.0)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--lengths", type=int, nargs="+", help="flops expected on each chain, in chain order")
    parser.add_argument("--complement", action="store_true", help="shift the complement after the pattern")
    options = parser.parse_args()

    passed = 0
    failed = 0
    try:
        # TOOLS AND FILES
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} not found")
        if options.chains < 1:
            raise Failure(f"{options.chains} chains asked for")
        netlists = [Path(netlist) for netlist in options.netlist]
        for netlist in netlists:
            if not netlist.is_file():
                raise Failure(f"netlist {netlist} is missing")
        if "PDK_ROOT" not in os.environ:
            raise Failure("PDK_ROOT is not set")
        kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
        cell_file = kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
        primitives = kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
        sram = kit / "sg13g2_sram" / "verilog"
        macros = [sram / "RM_IHPSG13_1P_256x64_c2_bm_bist.v", sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
        for file in [cell_file, primitives, *macros]:
            if not file.is_file():
                raise Failure(f"{file} is missing")
        build = Path(options.build).resolve()
        build.mkdir(parents=True, exist_ok=True)

        # CHAINS FROM THE NETLIST
        cells = cell_models([cell_file, macros[0]])
        modules = {}
        for netlist in netlists:
            modules.update(Parser(netlist.read_text(), netlist).modules())
        design = Design(modules, options.top, cells)
        for port in [options.scan_in, options.scan_out, *options.clocks, *options.resets, *options.enables]:
            if port not in design.top.directions:
                raise Failure(f"port {port} is not on {options.top}")
        chains, flop_count = trace_chains(design, cells, options.scan_in, options.scan_out)
        print(f"scan: {len(design.leaves)} cells, {flop_count} scan flops, {len(chains)} chains found")
        if len(chains) != options.chains:
            raise Failure(f"{len(chains)} chains found, {options.chains} expected")
        outputs = dict(indexed_bits(design.top, options.scan_out))
        if sorted(outputs) != [chain["index"] for chain in chains]:
            raise Failure(f"{options.scan_in} and {options.scan_out} differ in width")
        for chain in chains:
            print(f"scan: chain {chain['index']} from {chain['in']} to {chain['out']}, {len(chain['flops'])} flops"
                  f"{', inverting' if chain['parity'] else ''}")
            if chain["out"] != outputs[chain["index"]]:
                raise Failure(f"the chain from {chain['in']} ends on {chain['out']}, not on {outputs[chain['index']]}")
            if not chain["flops"]:
                raise Failure(f"the chain from {chain['in']} has no flops")
        for index, clock, gated, gates in trace_clocks(design, cells, chains, options.clocks):
            behind = f"{gated} flops behind {gates} clock gate{'s' if gates > 1 else ''}" if gates else "no clock gate"
            print(f"scan: chain {index} clocked by {clock}, {behind}")
        if options.lengths:
            if len(options.lengths) != len(chains):
                raise Failure(f"{len(options.lengths)} chain lengths expected for {len(chains)} chains")
            wrong = [f"chain {chain['index']} has {len(chain['flops'])} flops where {expected} are expected"
                     for chain, expected in zip(chains, options.lengths) if len(chain["flops"]) != expected]
            if wrong:
                raise Failure(", ".join(wrong))
            print("scan: every chain has its expected length")

        # PATTERN
        # With the complement, every bit of the random part leaves the chain once as sent and once inverted, so
        # each flop is seen to pass both values. Random bits after them fill the shorter chains' last cycles.
        longest = max(len(chain["flops"]) for chain in chains)
        generator = random.Random(2024)
        width = len(chains)
        if options.complement:
            half = longest + 32
            cycles = longest + 2 * half
            patterns = []
            for _ in range(width):
                first = [generator.randint(0, 1) for _ in range(half)]
                tail = [generator.randint(0, 1) for _ in range(longest)]
                patterns.append(first + [1 - bit for bit in first] + tail)
        else:
            cycles = 2 * longest + 64
            patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]
        pattern_file = build / "scan_pattern.mem"
        dump_file = build / "scan_out.txt"
        with open(pattern_file, "w") as memory:
            for cycle in range(cycles):
                memory.write("".join(str(patterns[bit][cycle]) for bit in reversed(range(width))) + "\n")

        # SIMULATION
        cell_copy = build / "sg13g2_stdcell_q_delay.v"
        delayed = delayed_copy(cell_file, cell_copy)
        print(f"scan: {delayed} flop and latch outputs delayed by {Q_DELAY_NS} ns in {cell_copy}")
        bench = build / "scan_shift_tb.v"
        write_bench(bench, design, options, pattern_file, dump_file, cycles)
        program = build / "scan_shift.vvp"
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(program), str(bench),
                   *map(str, netlists), "-l", str(cell_copy), "-l", str(primitives)]
        for macro in macros:
            command += ["-l", str(macro)]
        start = time.monotonic()
        result = subprocess.run(command, capture_output=True, text=True)
        compile_seconds = time.monotonic() - start
        (build / "compile.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            raise Failure(f"iverilog failed, see {build / 'compile.log'}")
        if dump_file.exists():
            dump_file.unlink()
        start = time.monotonic()
        try:
            result = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True,
                                    timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"the simulation did not end in {options.timeout} s")
        print(f"scan: compiled in {compile_seconds:.0f} s, {cycles} cycles simulated in "
              f"{time.monotonic() - start:.0f} s")
        (build / "simulation.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or "scan: bench reached its end" not in result.stdout:
            raise Failure(f"the simulation did not reach its end, see {build / 'simulation.log'}")

        # CHECK
        # Bit t of the pattern enters at rising edge t and is on the scan output before edge t + L on a chain
        # of L flops. Every delay that fits the whole output is listed, so a chain that is shorter or longer
        # than its flop count, or passes nothing, fails.
        observed = {}
        for line in dump_file.read_text().splitlines():
            cycle, bits = line.split()
            observed[int(cycle)] = bits.lower()
        if len(observed) != cycles:
            raise Failure(f"{len(observed)} cycles dumped of {cycles}")
        for chain in chains:
            number = chain["index"]
            length = len(chain["flops"])
            pattern = patterns[number]
            output = [observed[cycle][width - 1 - number] for cycle in range(cycles)]
            matches = []
            for delay in range(1, cycles - 63):
                if all(output[t] == str(pattern[t - delay] ^ chain["parity"]) for t in range(delay, cycles)):
                    matches.append(delay)
            compared = cycles - length
            if matches == [length]:
                print(f"scan: chain {number} passed, {compared} bits out after exactly {length} cycles")
                passed += 1
            else:
                wrong = [t for t in range(length, cycles) if output[t] != str(pattern[t - length] ^ chain["parity"])]
                unknown = sum(1 for t in range(length, cycles) if output[t] not in "01")
                detail = f"first at cycle {wrong[0]}" if wrong else "none"
                print(f"scan: chain {number} FAILED, {len(wrong)} of {compared} bits wrong at a delay of {length} "
                      f"({unknown} unknown, {detail}), delays that fit: {matches or 'none'}")
                failed += 1
    except Failure as failure:
        print(f"scan: FAILED, {failure}")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
