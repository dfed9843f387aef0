#!/usr/bin/env python3
# Compare two sets of partition views

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="folder of the earlier views")
parser.add_argument("--after", required=True, help="folder of the later views")
parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
arguments = parser.parse_args()

token = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# Read a Liberty file into nested groups of (kind, name, attributes, children)
def parse(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S).replace("\\\n", " ")
    words = token.findall(text)
    root = ("file", "", {}, [])
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        if position + 1 < len(words) and words[position + 1] == "(":
            end = words.index(")", position)
            arguments = [item.strip('"') for item in words[position + 2:end] if item != ","]
            if end + 1 < len(words) and words[end + 1] == "{":
                group = (word, ",".join(arguments), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1][2][word] = arguments
                position = end + 1
                if position < len(words) and words[position] == ";":
                    position += 1
            continue
        if position + 1 < len(words) and words[position + 1] == ":":
            end = words.index(";", position)
            stack[-1][2][word] = " ".join(item.strip('"') for item in words[position + 2:end])
            position = end + 1
            continue
        position += 1
    if len(stack) != 1:
        fail(f"{path} has unbalanced groups")
    return root


def numbers(values):
    found = []
    for value in values if isinstance(values, list) else [values]:
        found.extend(float(item) for item in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", value))
    return found


# Collect every pin's capacitance and every arc's tables
def figures(root):
    found = {}
    cells = [group for library in root[3] for group in library[3] if group[0] == "cell"]
    if not cells:
        fail("no cell in the view")
    for pin in (group for group in cells[0][3] if group[0] == "pin"):
        for key in ("capacitance", "max_capacitance", "max_transition"):
            if key in pin[2]:
                found[(pin[1], key)] = numbers(pin[2][key])
        for arc in (group for group in pin[3] if group[0] == "timing"):
            name = f"{arc[2].get('timing_type', 'combinational')} from {arc[2].get('related_pin', '-')}"
            for table in arc[3]:
                found[(pin[1], f"{name} {table[0]}")] = numbers(table[2].get("values", []))
    return found


changed = 0
largest = []
for corner in arguments.corners:
    before = figures(parse(f"{arguments.before}/tpg_partition_{corner}.lib"))
    after = figures(parse(f"{arguments.after}/tpg_partition_{corner}.lib"))
    print(f"views compare {corner}: {len(before)} figures before, {len(after)} after")
    for key in sorted(set(before) | set(after)):
        if key not in before or key not in after:
            print(f"  {corner} {key[0]} {key[1]}: only {'after' if key in after else 'before'}")
            changed += 1
            continue
        old, new = before[key], after[key]
        if len(old) != len(new):
            print(f"  {corner} {key[0]} {key[1]}: {len(old)} values before, {len(new)} after")
            changed += 1
        elif old != new:
            worst = max(range(len(old)), key=lambda index: abs(new[index] - old[index]))
            largest.append((abs(new[worst] - old[worst]), f"{corner} {key[0]} {key[1]}", old[worst], new[worst]))
            print(f"  {corner} {key[0]} {key[1]}: largest change {new[worst] - old[worst]:+.4f}"
                  f" ({old[worst]:.4f} to {new[worst]:.4f})")
            changed += 1
with open(f"{arguments.before}/tpg_partition.lef") as first, open(f"{arguments.after}/tpg_partition.lef") as second:
    same_lef = first.read() == second.read()
print("views compare: largest changes")
for size, name, old, new in sorted(largest, reverse=True)[:12]:
    print(f"  {name}: {old:.4f} to {new:.4f} ({new - old:+.4f})")
print(f"views compare: {changed} figures differ, LEF {'identical' if same_lef else 'differs'}")
