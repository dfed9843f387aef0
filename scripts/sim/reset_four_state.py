#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import pathlib
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import kit

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = ROOT / "tb" / "reset" / "reset_four_state_tb.sv"
ORDERS = ("core_first", "ring_first")


def rtl_files(top):
    folders = ["common", "partition"] + (["top"] if top == "tpg_top" else [])
    files = []
    for folder in folders:
        files += sorted((ROOT / "rtl" / folder).glob("*.sv"))
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, choices=["tpg_partition", "tpg_top"])
    parser.add_argument("--view", action="append", choices=["rtl", "netlist"], required=True)
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist file, the level's own first; give the partition's as well for the top")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--timeout", type=int, default=1200, help="time-out of each simulation in seconds")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    args.out.mkdir(parents=True, exist_ok=True)
    results = []

    for view in args.view:
        folder = args.out / view
        folder.mkdir(parents=True, exist_ok=True)

        # Gather the sources of this view
        try:
            models = kit.cell_models()
            if args.top == "tpg_top":
                models.append(kit.sram_model(folder / "models"))
        except (FileNotFoundError, RuntimeError) as error:
            print(f"FAIL  {view}: {error}")
            results.append(False)
            continue
        if view == "rtl":
            design = rtl_files(args.top)
        else:
            design = [pathlib.Path(path) for path in args.netlist]
            missing = [str(path) for path in design if not path.is_file()]
            if not design or missing:
                print(f"FAIL  {view}: netlist {', '.join(missing) or 'not given'} is missing")
                results.append(False)
                continue

        # Build the bench
        executable = folder / "reset_four_state.vvp"
        defines = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"] + (["-DTOP_LEVEL"] if args.top == "tpg_top" else [])
        command = ["iverilog", "-g2012", *defines, "-s", "reset_four_state_tb", "-o", executable,
                   *models, *design, BENCH]
        print(f"{view}: compiling the bench with Icarus, log {folder / 'compile.log'}")
        start = time.time()
        status = kit.run_logged(command, folder / "compile.log", 600)
        if status != 0:
            print((folder / "compile.log").read_text()[-3000:])
            print(f"FAIL  {view}: the bench does not compile")
            results.append(False)
            continue
        print(f"{view}: compiled in {time.time() - start:.1f} s")

        # Run each release order from an unknown start
        for order in ORDERS:
            log = folder / f"{order}.log"
            print(f"{view} {order}: simulating, log {log}")
            start = time.time()
            status = kit.run_logged(["vvp", "-n", executable, f"+order={order}"], log, args.timeout)
            seconds = time.time() - start
            lines = log.read_text(errors="replace").splitlines()
            verdict = [line for line in lines if line.startswith("RESET ")]
            if status is None or status != 0 or not verdict:
                reason = ("timed out" if status is None else f"ended with status {status}" if status
                          else "gave no verdict")
                print("\n".join(lines[1:][-20:]))
                print(f"FAIL  {view} {order}: the simulation {reason} after {seconds:.0f} s")
                results.append(False)
                continue
            for line in lines:
                if line.startswith(("order ", "E0 at ")):
                    print(f"{view} {order}: {line}")
            print(f"{view} {order}: simulated in {seconds:.1f} s")

            # Report one line per control output
            controls = [re.match(r"^CONTROL (\S+) (.*), (pass|FAIL)$", line) for line in lines]
            controls = [match for match in controls if match]
            if not controls:
                print(f"FAIL  {view} {order}: no control output was judged")
                results.append(False)
            for match in controls:
                name, text, outcome = match.groups()
                print(f"{outcome if outcome == 'FAIL' else 'pass'}  {view} {order} {name}: {text}")
                results.append(outcome == "pass")

    passed = sum(1 for result in results if result)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
