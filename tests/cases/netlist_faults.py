#!/usr/bin/env python3
"""Faulty partition netlists for the scan shift and four-state reset checks"""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "sim"))
import kit
from netlist import read_cell_pins, read_netlists
from scan_shift import BUFFER, Design

TOP = "tpg_partition"


def net_text(bit):
    return bit + " " if bit.startswith("\\") else bit


def set_pin(text, instance, pin, bit):
    """Rewrite one pin connection of one instance in the netlist text"""
    header = re.compile(r"^\s*" + re.escape(instance.master) + r"\s+" + re.escape(instance.name) + r"\s*\(",
                        re.MULTILINE)
    match = header.search(text)
    if not match:
        sys.exit(f"instance {instance.name} not found in the netlist text")
    end = text.index(");", match.end())
    block = text[match.start():end]
    connection = re.compile(r"\." + pin + r"\((\\\S+ |[^)\s]+)\s*\)")
    if len(connection.findall(block)) != 1:
        sys.exit(f"pin {pin} of {instance.name} not found once")
    block = connection.sub(lambda _: f".{pin}({net_text(bit)})", block)
    return text[:match.start()] + block + text[end:]


def chain_flop(design, chain, position):
    """Instance of the flop at a position of a chain, counted from scan_out"""
    name = design.trace(TOP, f"scan_out[{chain}]").flops[position]
    return next(instance for instance in design.modules[TOP].instances if instance.name == name)


def port_flop(design, port):
    """The flop that drives an output port through buffers"""
    bit = port
    while True:
        kind, *rest = design.drivers[TOP][bit][0]
        if kind == "alias":
            bit = rest[0]
            continue
        instance, pin = rest
        if BUFFER.match(instance.master):
            bit = instance.connections["A"][0]
            continue
        if pin != "Q":
            sys.exit(f"{port} is driven by {instance.name} pin {pin}, not by a flop")
        return instance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", required=True, choices=["scan", "reset"])
    parser.add_argument("--netlist", required=True, type=pathlib.Path, help="good partition netlist")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="faulty copy to write")
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"netlist {args.netlist} is missing")
    design = Design(read_netlists([args.netlist]), read_cell_pins(kit.cell_pin_files()))
    text = args.netlist.read_text()

    if args.fault == "scan":
        # Swap the scan inputs of two flops, so that chains 1 and 2 cross over
        first = chain_flop(design, 1, 100)
        second = chain_flop(design, 2, 100)
        first_source = first.connections["SCD"][0]
        second_source = second.connections["SCD"][0]
        text = set_pin(text, first, "SCD", second_source)
        text = set_pin(text, second, "SCD", first_source)
        print(f"swapped the SCD nets of {first.name} (chain 1) and {second.name} (chain 2)")

        # Tie one scan enable of chain 3 low, so that the chain traces whole but loses its data in shift
        held = chain_flop(design, 3, 500)
        text = set_pin(text, held, "SCE", "1'b0")
        print(f"tied SCE of {held.name} (chain 3) to 1'b0")
    else:
        # Let the flop behind hit_valid hold its own value, so that nothing clears it
        held = port_flop(design, "hit_valid")
        text = set_pin(text, held, "D", held.connections["Q"][0])
        print(f"connected D of {held.name}, which drives hit_valid, to its own Q")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
