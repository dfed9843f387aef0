#!/usr/bin/env python3
"""Flow log check"""

import argparse
import pathlib
import re
import sys

UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*(not found|no valid objects|matched no)")
TOOL_ERROR = re.compile(r"\[ERROR [A-Z]+-\d+\]")
SETUP_WARNING = re.compile(r"^Warning: There (is|are) \d+ ")
ZERO_COUNTS = ("check_setup warnings", "unconnected supply pins", "illegal macros")


def check_stage_log(path, failures):
    text = path.read_text(errors="replace")
    for line in text.splitlines():
        if UNMATCHED.search(line):
            failures.append(f"{path.name}: constraint matches nothing: {line.strip()}")
        if TOOL_ERROR.search(line):
            failures.append(f"{path.name}: {line.strip()}")
    if path.name == "2_1_floorplan.log":
        section = text.split("Floorplan check_setup", 1)
        if len(section) < 2:
            failures.append(f"{path.name}: no check_setup section")
        else:
            for line in section[1].splitlines()[:40]:
                if SETUP_WARNING.match(line):
                    failures.append(f"{path.name}: {line.strip()}")
    if path.name == "2_4_floorplan_pdn.log":
        for net in ("VDD", "VSS"):
            if f"All shapes on net {net} are connected" not in text:
                failures.append(f"{path.name}: power grid check of {net} missing or failed")


def check_report(path, failures):
    counts = {}
    for line in path.read_text(errors="replace").splitlines():
        match = re.match(r"^([a-z_ ]+): (\d+)$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    for name in ZERO_COUNTS:
        if name not in counts:
            failures.append(f"{path.name}: no count of {name}")
        elif counts[name]:
            failures.append(f"{path.name}: {name}: {counts[name]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, type=pathlib.Path)
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--stages", required=True, nargs="+", help="log names without .log")
    parser.add_argument("--checks", required=True, nargs="+", help="design check reports")
    arguments = parser.parse_args()

    failures = []
    for stage in arguments.stages:
        path = arguments.logs / f"{stage}.log"
        print(f"Reading {path}")
        if not path.is_file():
            failures.append(f"{path}: missing")
            continue
        check_stage_log(path, failures)
    for name in arguments.checks:
        path = arguments.reports / name
        print(f"Reading {path}")
        if not path.is_file():
            failures.append(f"{path}: missing")
            continue
        check_report(path, failures)

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"Flow log check: {len(failures)} failed")
        return 1
    print("Flow log check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
