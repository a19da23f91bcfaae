#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

REPORTS = ("queries.rpt", "constraints.rpt", "macros.rpt", "supplies.rpt")


def check_queries(lines):
    faults = []
    for line in lines[:-1]:
        match = re.fullmatch(r"matched (\d+): (\S+) (.*)", line)
        if not match:
            return [f"unparsed line: {line}"]
        if int(match.group(1)) == 0:
            faults.append(f"constraint query matches nothing: {match.group(2)} {match.group(3)}")
    if lines[-1] != "end of queries":
        faults.append("report ends early")
    return faults


def check_constraints(lines):
    if lines[0] != "check_setup" or lines[-1] != "end of check_setup":
        return ["report is cut short"]
    return [f"check_setup: {line}" for line in lines[1:-1]]


def check_macros(lines):
    faults = []
    match = re.fullmatch(r"end of macros: (\d+)", lines[-1])
    if not match:
        return ["report ends early"]
    body = lines[:-1]
    if int(match.group(1)) != len(body) or not body:
        faults.append(f"{len(body)} macro lines for {match.group(1)} macros")
    for line in body:
        found = re.fullmatch(r"macro (\S+) (\S+) (\S+) (legal|illegal: .+)", line)
        if not found:
            faults.append(f"unparsed line: {line}")
        elif found.group(4) != "legal":
            faults.append(f"macro {found.group(1)} is {found.group(4)}")
    return faults


def check_supplies(lines):
    faults = []
    match = re.fullmatch(r"end of supplies: (\d+) unconnected", lines[-1])
    if not match:
        return ["report ends early"]
    grids = 0
    for line in lines[:-1]:
        if re.fullmatch(r"unconnected \S+ \S+", line):
            faults.append(f"supply pin {line}")
        elif re.fullmatch(r"grid \S+ connected", line):
            grids += 1
        elif re.fullmatch(r"grid \S+ broken", line):
            faults.append(line)
        else:
            faults.append(f"unparsed line: {line}")
    if grids == 0 and not faults:
        faults.append("no supply grid was checked")
    return faults


CHECKERS = {
    "queries.rpt": check_queries,
    "constraints.rpt": check_constraints,
    "macros.rpt": check_macros,
    "supplies.rpt": check_supplies,
}


def main():
    parser = argparse.ArgumentParser(description="Fail the flow at global placement on the placement checks' reports.")
    parser.add_argument("folder", type=Path, help="folder of the check reports")
    folder = parser.parse_args().folder

    # A missing, empty or cut report fails like a fault does.
    failed = False
    for name in REPORTS:
        path = folder / name
        if not path.is_file():
            print(f"FAIL {name}: missing")
            failed = True
            continue
        lines = [line.rstrip() for line in path.read_text().splitlines() if line.strip()]
        faults = CHECKERS[name](lines) if lines else ["empty"]
        for fault in faults:
            print(f"FAIL {name}: {fault}")
        if not faults:
            print(f"pass {name}")
        failed = failed or bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
