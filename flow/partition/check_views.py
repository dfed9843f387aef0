#!/usr/bin/env python3
"""Partition timing view check"""

import argparse
import pathlib
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
GROUP = re.compile(r'^\s*(bus|bundle|cell)\s*\(')
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")
CAPACITANCE = re.compile(r"^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
VALUES = re.compile(r'^\s*values\("([^)]*)"\)\s*;')


def read_view(path):
    pins = {}
    tree_paths = []
    pin = None
    timing_type = None
    for line in path.read_text(errors="replace").splitlines():
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            pins[pin] = {"direction": None, "capacitance": None}
            timing_type = None
            continue
        if GROUP.match(line):
            pin = None
            continue
        if pin is None:
            continue
        match = DIRECTION.match(line)
        if match and pins[pin]["direction"] is None:
            pins[pin]["direction"] = match.group(1)
        match = CAPACITANCE.match(line)
        if match and pins[pin]["capacitance"] is None:
            pins[pin]["capacitance"] = float(match.group(1))
        match = TIMING_TYPE.match(line)
        if match:
            timing_type = match.group(1)
        match = VALUES.match(line)
        if match and timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            for value in re.split(r'[",\s]+', match.group(1)):
                if value:
                    tree_paths.append((pin, timing_type, float(value)))
    return pins, tree_paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast", "typ"])
    parser.add_argument("--max-pin-capacitance", type=float, default=0.5, help="pF")
    parser.add_argument("--max-clock-tree", type=float, help="ns, for views written before the tree")
    args = parser.parse_args()

    failures = []
    for corner in args.corners:
        path = args.views / f"tpg_partition_{corner}.lib"
        print(f"Checking {path}")
        if not path.is_file():
            failures.append(f"{path}: missing")
            continue
        pins, tree_paths = read_view(path)
        inputs = {name: pin for name, pin in pins.items() if pin["direction"] == "input"}
        if not inputs:
            failures.append(f"{path}: no input pins read")
            continue
        for name, pin in sorted(inputs.items()):
            if pin["capacitance"] is None:
                failures.append(f"{corner}: input {name} has no capacitance")
            elif pin["capacitance"] > args.max_pin_capacitance:
                failures.append(f"{corner}: input {name} loads {pin['capacitance']:.3f} pF, "
                                f"above {args.max_pin_capacitance} pF")
        worst = max((value for _, _, value in tree_paths), default=0.0)
        print(f"  {len(inputs)} inputs, largest {max(p['capacitance'] or 0 for p in inputs.values()):.4f} pF, "
              f"{len(tree_paths)} clock tree path values, largest {worst:.3f} ns")
        if args.max_clock_tree is not None:
            for name, timing_type, value in tree_paths:
                if value > args.max_clock_tree:
                    failures.append(f"{corner}: {timing_type} of {name} is {value:.3f} ns, "
                                    f"above {args.max_clock_tree} ns")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"View check failed with {len(failures)} faults")
        return 1
    print("View check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
