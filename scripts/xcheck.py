#!/usr/bin/env python3
"""Four-state reset check of pif in Icarus, on the RTL or on a netlist."""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "cases" / "xcheck"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
OUTPUTS = ["map_credit", "map_active", "psh_sof", "psh_active", "fec_valid", "apb_pready", "apb_pslverr"]


def fail(message):
    print(f"xcheck: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]} did not finish: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


# cell models
# Yosys turns each Liberty function into a plain module. The clock gate has only a statetable,
# which read_liberty skips, so its model comes from the harness.
def cell_models(netlist, folder):
    text = netlist.read_text()
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.MULTILINE))
    if not used:
        fail(f"no ASAP7 cell found in {netlist}")
    own = {path.stem for path in HARNESS.glob("*_ASAP7_75t_*.v")}
    flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    libraries = set()
    for cell in used - own:
        suffix = cell.rsplit("_", 1)[1]
        if suffix not in flavours:
            fail(f"cell {cell} has no known threshold flavour")
        for group in ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]:
            found = list(LIBERTY.glob(f"asap7sc7p5t_{group}_{flavours[suffix]}_SS_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"expected one SS Liberty file for {group} {flavours[suffix]} under {LIBERTY}, found {len(found)}")
            libraries.add(found[0])
    models = folder / "cells.v"
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in sorted(libraries))
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {models}"], folder / "cells.log", 600)
    defined = set(re.findall(r"^module (\w+)", models.read_text(), re.MULTILINE))

    # Taps, fillers and decaps are placed without connections and get empty modules.
    connected = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(\s*\.", text, re.MULTILINE))
    physical = sorted(used - own - defined - connected)
    stubs = folder / "physical_cells.v"
    stubs.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in physical))

    missing = sorted(used - own - defined - set(physical))
    if missing:
        fail(f"no model for {', '.join(missing)}")
    return [models, stubs] + sorted(HARNESS.glob("*_ASAP7_75t_*.v"))


def sources(netlist, folder):
    macros = sorted((ROOT / "macros").glob("*.sv"))
    if netlist:
        return ["-g2012", str(netlist)] + [str(path) for path in macros + cell_models(netlist, folder)]
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    for path in files:
        if not path.exists():
            fail(f"missing source {path}")
    return ["-g2012"] + [str(path) for path in files + macros + sorted(HARNESS.glob("*_ASAP7_75t_*.v"))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, help="gate-level netlist instead of the RTL")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "checks" / "xcheck")
    parser.add_argument("--cycles", type=int, help="core_clk cycles after the reset release")
    arguments = parser.parse_args()

    netlist = arguments.netlist.resolve() if arguments.netlist else None
    if netlist and not netlist.exists():
        fail(f"missing netlist {netlist}")
    label = netlist.name if netlist else "rtl"
    folder = arguments.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)

    # build and run
    image = folder / f"{label}.vvp"
    command = ["iverilog", "-o", str(image), "-s", "xcheck_tb"]
    if arguments.cycles:
        command.append(f"-Pxcheck_tb.RUN_CYCLES={arguments.cycles}")
    command += sources(netlist, folder) + [str(HARNESS / "xcheck_tb.sv")]
    run(command, folder / f"{label}.compile.log", 600)
    output = run(["vvp", "-n", str(image)], folder / f"{label}.log", 3600)

    # report lines
    seen = {}
    activity = None
    verdict = None
    window = None
    for line in output.splitlines():
        if re.search(r"\berror\b", line, re.IGNORECASE) and not line.startswith("XCHECK"):
            fail(f"simulator: {line}")
        if not line.startswith("XCHECK"):
            continue
        if match := re.fullmatch(r"XCHECK cycles (\d+) check_from (\d+)", line):
            window = (int(match[1]), int(match[2]))
        elif match := re.fullmatch(r"XCHECK output (\w+) known_from (-?\d+) unknown_cycles (\d+)", line):
            seen[match[1]] = (int(match[2]), int(match[3]))
        elif match := re.fullmatch(r"XCHECK activity map_active_both (\d+) map_credit (\d+) psh_sof (\d+) "
                                   r"ctrl_write (done|pending|error)", line):
            activity = [int(value) for value in match.groups()[:3]] + [match[4]]
        elif match := re.fullmatch(r"XCHECK (PASS|FAIL)( watchdog)?", line):
            verdict = line[len("XCHECK "):]
        else:
            fail(f"unparsed line: {line}")
    if window is None or activity is None or verdict is None or sorted(seen) != sorted(OUTPUTS):
        fail(f"incomplete report in {folder / (label + '.log')}")

    # figures
    print(f"xcheck {label}: {window[0]} core_clk cycles after both resets (40 ns), "
          f"outputs checked from cycle {window[1]}")
    for name in OUTPUTS:
        known, unknown = seen[name]
        since = f"known from cycle {known:>4}" if known <= window[0] else "never known    "
        print(f"  {name:<12} {since}, unknown in {unknown} checked cycles")
    print(f"  lanes on for {activity[0]} cycles, {activity[1]} credits, {activity[2]} superframe starts, "
          f"CTRL write {activity[3]}")

    misses = [name for name in OUTPUTS if seen[name][1]]
    if misses:
        fail(f"unknown after reset: {', '.join(misses)}")
    if activity[3] != "done":
        fail(f"the CTRL write that enables the lanes ended {activity[3]}")
    if activity[0] == 0 or activity[2] == 0:
        fail("the lanes never ran, so their outputs were not checked")
    if verdict != "PASS":
        fail(f"testbench reported {verdict}")
    print("xcheck: PASS")


if __name__ == "__main__":
    main()
