import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

BENCH_DIR = Path(__file__).resolve().parent
ROOT = BENCH_DIR.parent.parent

# Icarus reports these for constructs that it simulates correctly: sensitivity to a whole vector where a
# constant part-select would do, and state-dependent path delays of the kit's cells, which are not simulated.
BENIGN = [
    re.compile(r"sorry: constant selects in always_\* processes are not fully supported"),
    re.compile(r"sorry: ifnone with an edge-sensitive path is not supported"),
]

# The channel also runs at the largest allowed HB_COEFFS, for which the reset length was chosen.
RUNS = [
    ("top_between_cfg_edges", "top", ["+core_reset_start=0"]),
    ("top_on_cfg_edge", "top", ["+core_reset_start=1"]),
    ("channel", "channel", []),
    ("channel_k11", "channel_k11", []),
]


class Failure(Exception):
    pass


def design_files(name, override):
    path = ROOT / name
    if not path.is_file():
        raise Failure(f"{name} is missing")
    files = []
    for entry in json.loads(path.read_text())["files"]:
        file = ROOT / entry
        if override and (override / file.name).is_file():
            file = override / file.name
            print(f"xstate: {entry} replaced by {file}")
        files.append(file)
    return files


def kit_files():
    if "PDK_ROOT" not in os.environ:
        raise Failure("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    sram = kit / "sg13g2_sram" / "verilog"
    cells = kit / "sg13g2_stdcell" / "verilog"
    models = [sram / "RM_IHPSG13_1P_256x64_c2_bm_bist.v", sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    libraries = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    return models, libraries


def compile_bench(build, bench, top, files, libraries, parameters=()):
    output = build / f"{bench}.vvp"
    log = build / f"{bench}_compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(output),
               *[f"-P{top}.{parameter}" for parameter in parameters],
               str(BENCH_DIR / f"{top}.sv"), *map(str, files)]
    for library in libraries:
        command += ["-l", str(library)]
    for file in [*files, *libraries]:
        if not file.is_file():
            raise Failure(f"{file} is missing")
    result = subprocess.run(command, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    other = [line for line in (result.stdout + result.stderr).splitlines()
             if line.strip() and not any(pattern.search(line) for pattern in BENIGN)]
    for line in other:
        print(f"xstate: iverilog: {line}")
    if result.returncode != 0 or not output.is_file():
        raise Failure(f"iverilog failed on the {bench} bench, see {log}")
    return output


def run_bench(build, name, program, arguments, timeout):
    log = build / f"{name}.log"
    command = ["vvp", "-n", str(program), f"+name={name}", *arguments]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout or ""
        if isinstance(text, bytes):
            text = text.decode(errors="replace")
        text += f"\ntimed out after {timeout} s\n"
        status = -1
    log.write_text(text)

    passed = 0
    failed = 0
    reached_end = False
    prefix = f"xstate: {name} "
    for line in text.splitlines():
        if not line.startswith(prefix):
            continue
        body = line[len(prefix):]
        if body.startswith("note "):
            continue
        print(line)
        if body.startswith("reached its end "):
            reached_end = True
        elif " passed" in body:
            passed += 1
        elif " FAILED" in body:
            failed += 1
        else:
            print(f"xstate: {name} unparsed line FAILED: {body}")
            failed += 1
    if status != 0:
        print(f"xstate: {name} simulator FAILED with exit status {status}, see {log}")
        failed += 1
    if not reached_end:
        print(f"xstate: {name} FAILED, the run did not reach its end, see {log}")
        failed += 1
    if passed + failed == 0:
        print(f"xstate: {name} FAILED, no checks reported, see {log}")
        failed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/xstate")
    parser.add_argument("--override", help="folder whose RTL files replace those of the same name")
    parser.add_argument("--timeout", type=int, default=300)
    options = parser.parse_args()

    build = Path(options.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    override = Path(options.override).resolve() if options.override else None
    if override and not override.is_dir():
        print(f"xstate: {override} is not a folder")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} not found")
        models, libraries = kit_files()
        top_files = design_files("design.json", override) + models
        channel_files = design_files("designs/rpk_channel.json", override)
        programs = {
            "top": compile_bench(build, "top", "xstate_top_tb", top_files, libraries),
            "channel": compile_bench(build, "channel", "xstate_channel_tb", channel_files, libraries),
            "channel_k11": compile_bench(build, "channel_k11", "xstate_channel_tb", channel_files, libraries,
                                         ["HB_COEFFS=11"]),
        }
        for name, bench, arguments in RUNS:
            run_passed, run_failed = run_bench(build, name, programs[bench], arguments, options.timeout)
            passed += run_passed
            failed += run_failed
    except Failure as failure:
        print(f"xstate: FAILED, {failure}")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
