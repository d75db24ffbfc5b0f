#!/usr/bin/env python3
"""Clock latency tables for the integration notes, from the output of scripts/clock_regions.tcl."""

import argparse
import re
import sys

TAPS = {
    "lane0": "``u_lane0_gate``",
    "lane1": "``u_lane1_gate``",
    "tables": "``u_table_gate``",
    "ungated": "``clock_tap_ungated``",
    "pclk": "``apb_clock_tap``",
}
REGION_NAMES = {"lane0": "Lane 0", "lane1": "Lane 1", "tables": "Tables", "ungated": "Ungated", "pclk": "``pclk``"}

HEADER = re.compile(r"clock_regions (func|shift) (slow|fast): (\S+), (.+), (\w+), (\d+) sinks$")
REGION_TITLE = re.compile(r"\s+region\s+sinks\s+min ps\s+max ps\s+gate ps$")
BRANCH_TITLE = re.compile(r"\s+region\s+branch\s+sinks\s+min ps\s+max ps\s+width$")
REGION_ROW = re.compile(r"\s+(\w+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+|-)$")
BRANCH_ROW = re.compile(r"\s+(\w+)\s+(\S+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$")
SKEW = re.compile(r"\s+skew ([\d.]+) ps over all regions and macros")
VERDICT = re.compile(r"clock_regions: (PASS|FAIL) ")


def fail(message):
    sys.exit(f"clock_table: {message}")


# Parse
# Every line must be one of the report's own, so that a changed report format
# stops the table rather than leaving rows out.
def parse(path):
    sections = {}
    current = None
    table = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = HEADER.match(line)
            if match:
                mode, corner, database, parasitics, clock, sinks = match.groups()
                current = {"database": database, "parasitics": parasitics, "clock": clock,
                           "regions": {}, "branches": [], "skew": None}
                sections[(mode, corner)] = current
                table = None
                continue
            if VERDICT.match(line):
                continue
            if current is None:
                fail(f"{path}:{number}: line before the first report header: {line!r}")
            if REGION_TITLE.match(line):
                table = "regions"
                continue
            if BRANCH_TITLE.match(line):
                table = "branches"
                continue
            match = SKEW.match(line)
            if match:
                current["skew"] = float(match.group(1))
                continue
            match = REGION_ROW.match(line)
            if table == "regions" and match:
                region, sinks, early, late, gate = match.groups()
                current["regions"][region] = (int(sinks), float(early), float(late),
                                              None if gate == "-" else float(gate))
                continue
            match = BRANCH_ROW.match(line)
            if table == "branches" and match:
                region, branch, sinks, early, late, _ = match.groups()
                current["branches"].append((region, branch, int(sinks), float(early), float(late)))
                continue
            fail(f"{path}:{number}: unexpected line: {line!r}")
    for key in [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]:
        if key not in sections:
            fail(f"{path} has no {key[0]} {key[1]} report")
        if sections[key]["skew"] is None or not sections[key]["branches"]:
            fail(f"{path}: the {key[0]} {key[1]} report is incomplete")
    return sections


def rows_by_branch(section, regions):
    return {branch: (region, sinks, early, late)
            for region, branch, sinks, early, late in section["branches"] if region in regions}


def figure(value):
    return "none" if value is None else f"{value:.1f}"


def list_table(caption, widths, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


# Tables
# core_clk comes from the func reports and pclk from the shift reports, where
# test_clk drives it; core_clk's figures in shift are the same tree's.
def tables(sections, run):
    slow_core, fast_core = sections[("func", "slow")], sections[("func", "fast")]
    slow_test, fast_test = sections[("shift", "slow")], sections[("shift", "fast")]
    core_regions = ["lane0", "lane1", "tables", "ungated"]

    region_rows = []
    for region in core_regions + ["pclk"]:
        slow = (slow_test if region == "pclk" else slow_core)["regions"].get(region)
        fast = (fast_test if region == "pclk" else fast_core)["regions"].get(region)
        if slow is None or fast is None:
            fail(f"region {region} is missing at one corner")
        if slow[0] != fast[0]:
            fail(f"region {region} has {slow[0]} sinks at SS and {fast[0]} at FF")
        region_rows.append([REGION_NAMES[region], TAPS[region], f"{slow[0]:,}", figure(slow[1]), figure(slow[2]),
                            figure(slow[3]), figure(fast[1]), figure(fast[2]), figure(fast[3])])

    slow = rows_by_branch(slow_core, core_regions) | rows_by_branch(slow_test, ["pclk"])
    fast = rows_by_branch(fast_core, core_regions) | rows_by_branch(fast_test, ["pclk"])
    if set(slow) != set(fast):
        fail("the SS and FF reports list different branches")
    order = {region: index for index, region in enumerate(core_regions + ["pclk"])}
    branch_rows = []
    for branch in sorted(slow, key=lambda name: (order[slow[name][0]], name)):
        region, sinks, slow_early, slow_late = slow[branch]
        _, fast_sinks, fast_early, fast_late = fast[branch]
        if sinks != fast_sinks:
            fail(f"branch {branch} has {sinks} sinks at SS and {fast_sinks} at FF")
        branch_rows.append([TAPS[region], f"``{branch}``", f"{sinks:,}", figure(slow_early), figure(slow_late),
                            figure(fast_early), figure(fast_late)])

    source = f"{slow_core['database']} with {slow_core['parasitics']}"
    lines = [f".. Generated by scripts/clock_table.py from the clock check's report of run {run}. Do not edit.", ""]
    lines += list_table(
        f"Clock latency by region, run {run} ({source}), ps",
        [12, 20, 8, 8, 8, 8, 8, 8, 8],
        ["Region", "Tap", "Sinks", "SS early", "SS late", "SS gate pin", "FF early", "FF late", "FF gate pin"],
        region_rows)
    lines += list_table(
        f"Clock latency by branch, run {run}, ps",
        [16, 40, 8, 9, 9, 9, 9],
        ["Tap", "Branch", "Sinks", "SS early", "SS late", "FF early", "FF late"],
        branch_rows)
    lines.append(f"Skew over all regions and macros in run {run}: {slow_core['skew']:.1f} ps at SS and "
                 f"{fast_core['skew']:.1f} ps at FF.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="clock_regions.txt written by make own-clock-regions")
    parser.add_argument("--run", required=True, help="name of the run that made the report, such as R3")
    parser.add_argument("--out", help="rst file to write; standard output if left out")
    arguments = parser.parse_args()

    text = tables(parse(arguments.report), arguments.run)
    if arguments.out:
        with open(arguments.out, "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
