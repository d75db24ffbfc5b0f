#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a pif netlist and check each scan output."""

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
LIBERTY_FLAVORS = ["RVT", "LVT", "SLVT"]
TESTBENCH = os.path.join(PROJECT, "tests", "cases", "scan", "scan_shift_tb.sv")
MACRO_MODELS = sorted(glob.glob(os.path.join(PROJECT, "macros", "*.sv")))
PREAMBLE = 16


class ScanError(Exception):
    pass


def run(command, log_path, what):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            raise ScanError(f"{what} could not start: {error}")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        raise ScanError(f"{what} failed (exit {result.returncode}), see {log_path}:\n" + "\n".join(tail))


def read_chains(path):
    """Chain lengths and lockup counts from the stitching stage's description."""
    if not os.path.isfile(path):
        raise ScanError(f"chain description {path} not found")
    chains = {}
    current = None
    with open(path) as description:
        for line in description:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                current = int(fields[1])
                chains[current] = {"length": int(fields[fields.index("length") + 1]), "flops": [], "lockups": 0}
            elif fields[0] == "flop":
                chains[current]["flops"].append(fields[1])
            elif fields[0] == "lockup":
                chains[current]["lockups"] += 1
    if not chains:
        raise ScanError(f"{path} describes no chain")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise ScanError(f"chain {index} lists {len(chain['flops'])} flops against a length of {chain['length']}")
    return [chains[index] for index in sorted(chains)]


def liberty_files():
    files = []
    for flavor in LIBERTY_FLAVORS:
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(os.path.join(LIBERTY_DIR, f"asap7sc7p5t_{group}_{flavor}_TT_nldm_2*.lib*")))
            if not found:
                raise ScanError(f"no Liberty file for {group} {flavor} in {LIBERTY_DIR}")
            files.append(found[0])
    return files


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def clock_gate_models(files):
    """Models of the integrated clock gates, which Yosys leaves out of read_liberty.

    Only the latch_posedge_precontrol kind is known here: the enable and test pins
    are ORed into a latch that is open while the clock is low, and its output
    ANDs the clock.
    """
    cells = {}
    cell = None
    for path in files:
        with open_text(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = {"name": match.group(1), "kind": None, "pins": {}}
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*clock_gating_integrated_cell\s*:\s*\"?(\w+)", line)
                if match:
                    cell["kind"] = match.group(1)
                    cells[cell["name"]] = cell
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*clock_gate_(enable|test|clock|out)_pin\s*:\s*true", line)
                if match and pin:
                    cell["pins"][match.group(1)] = pin
    models = []
    for name, cell in sorted(cells.items()):
        pins = cell["pins"]
        if cell["kind"] != "latch_posedge_precontrol" or len(pins) != 4:
            raise ScanError(f"clock gate {name} is of kind {cell['kind']} with pins {pins}, which has no model here")
        models.append(
            f"module {name} ({pins['clock']}, {pins['enable']}, {pins['test']}, {pins['out']});\n"
            f"  input {pins['clock']}, {pins['enable']}, {pins['test']};\n"
            f"  output {pins['out']};\n"
            f"  reg enabled;\n"
            f"  always @*\n"
            f"    if (!{pins['clock']}) enabled = {pins['enable']} | {pins['test']};\n"
            f"  assign {pins['out']} = {pins['clock']} & enabled;\n"
            f"endmodule\n"
        )
    return models


def cell_models(work):
    """Cell models from Liberty: Yosys for logic, flops and latches, own code for clock gates."""
    files = liberty_files()
    logic_path = os.path.join(work, "cells_liberty.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {logic_path}"],
        os.path.join(work, "yosys.log"), "Yosys read_liberty")
    with open(logic_path) as models:
        text = models.read()
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", text, re.M))
    gates = [model for model in clock_gate_models(files) if model.split()[1] not in defined]
    path = os.path.join(work, "cells.v")
    with open(path, "w") as models:
        models.write(text)
        models.write("\n".join(gates))
    return path, defined | {model.split()[1] for model in gates}


def physical_cells(netlist, models, work):
    """Empty modules for cells without a logic view, such as taps, if they connect to nothing."""
    masters = set()
    connected = set()
    with open(netlist) as verilog:
        for line in verilog:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)", line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout", "reg"):
                continue
            master = match.group(1)
            masters.add(master)
            if not match.group(3).strip().startswith(")"):
                connected.add(master)
    macros = {os.path.splitext(os.path.basename(path))[0] for path in MACRO_MODELS}
    missing = sorted(masters - models - macros - {"pif"})
    unknown = [master for master in missing if master in connected]
    if unknown:
        raise ScanError("no model for " + ", ".join(unknown))
    path = os.path.join(work, "physical_cells.v")
    with open(path, "w") as empty:
        for master in missing:
            empty.write(f"module {master} ();\nendmodule\n")
    return path, missing


def write_netlist(database, work):
    netlist = os.path.join(work, "pif_scan.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", script],
        os.path.join(work, "write_netlist.log"), "write_verilog")
    return netlist


def make_stimulus(chains, margin, seed):
    """One bit stream a chain, a lone 1 and then random bits. The run lasts twice
    the longest chain plus the margin, so each output shows more than the longest
    chain's worth of the stream."""
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + margin
    generator = random.Random(seed)
    streams = []
    for _ in chains:
        stream = [1] + [0] * (PREAMBLE - 1)
        stream += [generator.randint(0, 1) for _ in range(cycles - PREAMBLE)]
        streams.append(stream)
    return streams


def judge(index, chain, stream, observed):
    """The chain passes when, from its length on, each output bit is the input bit
    shifted in that many edges before, inverted once for each flop."""
    length = chain["length"]
    inversion = length % 2
    cycles = len(observed)
    errors = []
    for cycle in range(length - 1, cycles):
        expected = stream[cycle - length + 1] ^ inversion
        value = observed[cycle]
        if value != str(expected):
            errors.append((cycle, expected, value))
    if not errors:
        return True, (f"chain {index}: {length} flops, {chain['lockups']} lockup latches, "
                      f"{cycles - length + 1} bits checked, output {'inverted' if inversion else 'true'}")

    # Diagnosis: the length, if any, at which the output does follow the input
    settled = observed[cycles // 2:]
    if len(set(settled)) == 1:
        behaviour = f"output stuck at {settled[0]}"
    else:
        behaviour = "output follows no shift of the input"
        for lag in range(1, cycles // 2):
            for flip in (0, 1):
                if all(observed[cycle] == str(stream[cycle - lag + 1] ^ flip)
                       for cycle in range(cycles // 2, cycles)):
                    behaviour = f"output follows the input after {lag} edges{' inverted' if flip else ''}"
                    break
            else:
                continue
            break
    cycle, expected, value = errors[0]
    return False, (f"chain {index}: BROKEN, {len(errors)} of {cycles - length + 1} bits wrong, first at cycle "
                   f"{cycle} (expected {expected}, got {value}); {behaviour}; expected {length} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="Verilog netlist of pif with the chains stitched")
    source.add_argument("--odb", help="database to write the netlist from")
    parser.add_argument("--chains", default=os.path.join(PROJECT, "build", "flow", "scan_chains.txt"),
                        help="chain description written by the stitching stage")
    parser.add_argument("--work", default=os.path.join(PROJECT, "build", "scan"), help="work folder")
    parser.add_argument("--margin", type=int, default=64, help="cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    start = time.time()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    try:
        chains = read_chains(arguments.chains)
        if arguments.odb:
            if not os.path.isfile(arguments.odb):
                raise ScanError(f"database {arguments.odb} not found")
            netlist = write_netlist(os.path.abspath(arguments.odb), work)
        else:
            netlist = os.path.abspath(arguments.netlist)
            if not os.path.isfile(netlist):
                raise ScanError(f"netlist {netlist} not found")
        if len(chains) != 8:
            raise ScanError(f"{len(chains)} chains described, the testbench drives 8")

        models, defined = cell_models(work)
        physical, empty = physical_cells(netlist, defined, work)

        streams = make_stimulus(chains, arguments.margin, arguments.seed)
        cycles = len(streams[0])
        stimulus_path = os.path.join(work, "stimulus.mem")
        with open(stimulus_path, "w") as stimulus:
            for cycle in range(cycles):
                stimulus.write("".join(str(streams[bit][cycle]) for bit in reversed(range(8))) + "\n")

        simulation = os.path.join(work, "scan_shift.vvp")
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", simulation, TESTBENCH, netlist, models, physical]
            + MACRO_MODELS, os.path.join(work, "iverilog.log"), "iverilog")
        trace_path = os.path.join(work, "scan_out.trace")
        if os.path.exists(trace_path):
            os.remove(trace_path)
        run(["vvp", "-n", simulation, f"+stimulus={stimulus_path}", f"+trace={trace_path}", f"+cycles={cycles}"],
            os.path.join(work, "vvp.log"), "vvp")

        with open(trace_path) as trace:
            lines = [line.strip() for line in trace if line.strip()]
        if len(lines) != cycles:
            raise ScanError(f"trace holds {len(lines)} cycles of {cycles}")
        passed = True
        for index, chain in enumerate(chains):
            observed = [line[7 - index] for line in lines]
            ok, message = judge(index, chain, streams[index], observed)
            passed &= ok
            print(message)
    except ScanError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1

    lengths = [chain["length"] for chain in chains]
    summary = (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {cycles} shift cycles, "
               f"netlist {netlist}, {time.time() - start:.0f} s")
    if empty:
        print("cells without logic taken as empty: " + ", ".join(empty))
    if not passed:
        print(f"SCAN SHIFT FAIL: {summary}")
        return 1
    print(f"SCAN SHIFT PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
