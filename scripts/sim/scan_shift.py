#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import pathlib
import re
import sys
import time
from collections import namedtuple

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import kit
from netlist import NetlistError, read_cell_pins, read_netlists

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = ROOT / "tb" / "scan" / "scan_shift_tb.sv"

BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+"
                    r"|probe_p|probec_p)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(dfxtp|dfxbp|dfrtp|dfrtn|dfrbp|dfstp|dfsbp|dfbbp|dfbbn|edfxtp|edfxbp"
                        r"|dlxtp|dlxtn|dlxbn|dlxbp|dlrtp|dlrtn|dlrbp|dlrbn)_\d+$")

Trace = namedtuple("Trace", "start length inverted flops problem")


def is_scan_flop(pins):
    return "SCD" in pins and "SCE" in pins


class Design:
    """Drivers of every net bit, module by module"""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.children = {}
        self.traces = {}
        for module in modules.values():
            self.index(module)

    def index(self, module):
        drivers = {}
        children = {}

        def add(bit, driver):
            drivers.setdefault(bit, []).append(driver)

        for bit, direction in module.port_bits():
            if direction == "input":
                add(bit, ("port", bit))
        for left, right in module.assigns:
            add(left, ("alias", right))
        for instance in module.instances:
            if instance.master in self.modules:
                child = self.modules[instance.master]
                mapping = {}
                for pin, bits in instance.connections.items():
                    child_bits = child.bits(pin)
                    if bits and len(bits) != len(child_bits):
                        raise NetlistError(f"{module.name}/{instance.name}: pin {pin} has {len(bits)} bits "
                                           f"for {len(child_bits)}")
                    for child_bit, bit in zip(child_bits, bits):
                        mapping[child_bit] = bit
                        if child.directions.get(pin) == "output":
                            add(bit, ("child", instance, child_bit))
                children[instance.name] = mapping
            elif instance.master in self.cells:
                pins = self.cells[instance.master]
                for pin, bits in instance.connections.items():
                    if pins.get(pin) == "output":
                        for bit in bits:
                            add(bit, ("cell", instance, pin))
            else:
                raise NetlistError(f"{module.name}/{instance.name}: no model of cell {instance.master}")
        self.drivers[module.name] = drivers
        self.children[module.name] = children

    def trace(self, module_name, bit):
        """Follow a net back through buffers, inverters, scan flops and partitions to an input port"""
        key = (module_name, bit)
        if key in self.traces:
            return self.traces[key]
        drivers = self.drivers[module_name]
        length = 0
        inverted = False
        flops = []
        seen = set()

        def stop(problem):
            return Trace(None, length, inverted, flops, problem)

        while True:
            if bit.startswith("1'b"):
                result = stop(f"reaches the constant {bit}")
                break
            if bit in seen:
                result = stop(f"loops back to net {bit}")
                break
            seen.add(bit)
            found = drivers.get(bit, [])
            if not found:
                result = stop(f"reaches the undriven net {bit}")
                break
            if len(found) > 1:
                result = stop(f"reaches net {bit} with {len(found)} drivers")
                break
            kind, *rest = found[0]
            if kind == "port":
                result = Trace(bit, length, inverted, flops, None)
                break
            if kind == "alias":
                bit = rest[0]
                continue
            if kind == "child":
                instance, child_bit = rest
                inner = self.trace(instance.master, child_bit)
                length += inner.length
                inverted ^= inner.inverted
                flops += [f"{instance.name}/{name}" for name in inner.flops]
                if inner.problem:
                    result = stop(f"inside {instance.name}: {inner.problem}")
                    break
                outer = self.children[module_name][instance.name].get(inner.start)
                if outer is None:
                    result = stop(f"reaches the unconnected pin {instance.name}/{inner.start}")
                    break
                bit = outer
                continue
            instance, pin = rest
            pins = self.cells[instance.master]
            if is_scan_flop(pins) and pin in ("Q", "Q_N"):
                length += 1
                inverted ^= pin == "Q_N"
                flops.append(instance.name)
                source = instance.connections.get("SCD", [])
                if len(source) != 1:
                    result = stop(f"reaches {instance.name} with its SCD unconnected")
                    break
                bit = source[0]
                continue
            if BUFFER.match(instance.master) or INVERTER.match(instance.master):
                inverted ^= bool(INVERTER.match(instance.master))
                source = instance.connections.get("A", [])
                if len(source) != 1:
                    result = stop(f"reaches {instance.name} with its input unconnected")
                    break
                bit = source[0]
                continue
            result = stop(f"reaches {instance.name} ({instance.master}) pin {pin}")
            break
        self.traces[key] = result
        return result

    def flops(self, module_name, prefix=""):
        """Scan flops and plain flops of a module and everything below it, by path, spare flops left out"""
        scan = []
        plain = []
        for instance in self.modules[module_name].instances:
            if instance.master in self.modules:
                inner_scan, inner_plain = self.flops(instance.master, f"{prefix}{instance.name}/")
                scan += inner_scan
                plain += inner_plain
            elif is_scan_flop(self.cells[instance.master]):
                scan.append(prefix + instance.name)
            elif PLAIN_FLOP.match(instance.master) and not instance.name.startswith("spare_"):
                plain.append(prefix + instance.name)
        return scan, plain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, choices=["tpg_partition", "tpg_top"])
    parser.add_argument("--netlist", required=True, action="append",
                        help="netlist file, the level's own first; give the partition's as well for the top")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="simulation time-out in seconds")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    args.out.mkdir(parents=True, exist_ok=True)
    results = []

    def finish():
        passed = sum(1 for result in results if result)
        print(f"{passed} passed, {len(results) - passed} failed")
        return 0 if results and all(results) else 1

    # Read the netlists and the cell pins
    start = time.time()
    for path in args.netlist:
        if not pathlib.Path(path).is_file():
            print(f"FAIL  netlist {path} is missing")
            results.append(False)
            return finish()
    try:
        print(f"reading {', '.join(args.netlist)}")
        modules = read_netlists(args.netlist)
        cells = read_cell_pins(kit.cell_pin_files())
        if args.top not in modules:
            raise NetlistError(f"module {args.top} is not in the netlists")
        design = Design(modules, cells)
        models = kit.cell_models()
        if args.top == "tpg_top":
            models.append(kit.sram_model(args.out / "models"))
    except (NetlistError, FileNotFoundError, RuntimeError) as error:
        print(f"FAIL  {error}")
        results.append(False)
        return finish()
    top = modules[args.top]
    chains = len(top.bits("scan_in"))
    print(f"read in {time.time() - start:.1f} s: {len(modules)} modules, {chains} chains")

    # Trace each chain back from scan_out[i] to scan_in[i]
    traced = {}
    chain_flops = {}
    for chain in range(chains):
        trace = design.trace(args.top, f"scan_out[{chain}]")
        expected = f"scan_in[{chain}]"
        if trace.problem:
            print(f"trace chain {chain:2d}: after {trace.length} flops {trace.problem}")
        elif trace.start != expected:
            print(f"trace chain {chain:2d}: {trace.length} flops from {trace.start}, not from {expected}")
        elif trace.length == 0:
            print(f"trace chain {chain:2d}: no flop between {expected} and scan_out[{chain}]")
        else:
            polarity = ", inverted" if trace.inverted else ""
            print(f"trace chain {chain:2d}: {trace.length} flops from {trace.flops[-1]} to {trace.flops[0]}{polarity}")
            traced[chain] = trace
        for name in trace.flops:
            chain_flops.setdefault(name, []).append(chain)

    # Count the flops that no chain reaches
    scan_flops, plain_flops = design.flops(args.top)
    off_chain = [name for name in scan_flops if len(chain_flops.get(name, [])) != 1]
    coverage = not off_chain and not plain_flops
    print(f"{'pass' if coverage else 'FAIL'}  flops: {len(scan_flops)} scan flops, {len(off_chain)} on no chain "
          f"or on several, {len(plain_flops)} without scan")
    for name in (off_chain + plain_flops)[:5]:
        print(f"      {name}")
    results.append(coverage)

    # Build the bench
    plusargs = [f"+seed={args.seed}"]
    for chain, trace in traced.items():
        plusargs += [f"+length_{chain}={trace.length}", f"+inverted_{chain}={int(trace.inverted)}"]
    (args.out / "chains.args").write_text("\n".join(plusargs) + "\n")
    executable = args.out / "scan_shift.vvp"
    defines = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"] + (["-DTOP_LEVEL"] if args.top == "tpg_top" else [])
    command = ["iverilog", "-g2012", *defines, "-s", "scan_shift_tb", "-o", executable,
               *models, *args.netlist, BENCH]
    print(f"compiling the bench with Icarus, log {args.out / 'compile.log'}")
    start = time.time()
    status = kit.run_logged(command, args.out / "compile.log", 600)
    if status != 0:
        print((args.out / "compile.log").read_text()[-3000:])
        print("FAIL  the bench does not compile")
        results += [False] * chains
        return finish()
    print(f"compiled in {time.time() - start:.1f} s")

    # Shift every traced chain at once
    log = args.out / "scan_shift.log"
    print(f"simulating, log {log}")
    start = time.time()
    status = kit.run_logged(["vvp", "-n", executable, *plusargs], log, args.timeout, re.compile(r"^(shifting|  )"))
    seconds = time.time() - start
    lines = log.read_text(errors="replace").splitlines()
    verdict = [line for line in lines if line.startswith("SCAN ")]
    if status is None or status != 0 or not verdict:
        reason = "timed out" if status is None else f"ended with status {status}" if status else "gave no verdict"
        print("\n".join(lines[1:][-20:]))
        print(f"FAIL  the simulation {reason} after {seconds:.0f} s")
        results += [False] * chains
        return finish()
    print(f"simulated in {seconds:.1f} s")

    # Report one line per chain
    outcome = {}
    for line in lines:
        match = re.match(r"^CHAIN (\d+) (.*), (pass|FAIL)$", line)
        if match:
            outcome[int(match.group(1))] = (match.group(2), match.group(3) == "pass")
    for chain in range(chains):
        text, passed = outcome.get(chain, ("gave no result", False))
        if chain not in traced:
            text, passed = "not simulated, the trace failed", False
        print(f"{'pass' if passed else 'FAIL'}  chain {chain:2d}: {text}")
        results.append(passed)
    return finish()


if __name__ == "__main__":
    sys.exit(main())
