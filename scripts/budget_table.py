#!/usr/bin/env python3
"""Partition budgets against the top: one table from the four sessions of partition_budgets.tcl.

Reads partition_budgets_MODE_CORNER.csv for func and shift at ss (setup, maximum budgets) and ff (hold, minimum
budgets), takes for each port group and side the worst measure over the modes that time it, and writes
partition_budgets.csv and partition_budgets.rst beside them. Fails on a missing or unreadable session file, a
session without its verdict, a group that no mode times on a side, or a negative margin.
"""

import argparse
import csv
import pathlib
import sys

MODES = ("func", "shift")
CORNERS = {"ss": "setup", "ff": "hold"}
COLUMNS = ["ports", "direction", "clock", "mode", "side", "budget_ns", "measured_ns", "margin_ns", "worst_pin",
           "pins_measured", "pins_without_path"]


def read_sessions(folder):
    rows, failures = [], []
    for mode in MODES:
        for corner, side in CORNERS.items():
            path = folder / f"partition_budgets_{mode}_{corner}.csv"
            log = folder / f"partition_budgets_{mode}_{corner}.log"
            if not path.is_file():
                failures.append(f"{path.name} is missing")
                continue
            if not log.is_file() or not any(line.startswith("PARTITION BUDGETS ") for line in log.read_text().splitlines()):
                failures.append(f"{log.name} is missing or gives no verdict")
            with open(path, newline="") as handle:
                reader = csv.DictReader(handle)
                if reader.fieldnames != COLUMNS:
                    failures.append(f"{path.name}: columns {reader.fieldnames}, expected {COLUMNS}")
                    continue
                count = 0
                for row in reader:
                    count += 1
                    if row["mode"] != mode or row["side"] != side:
                        failures.append(f"{path.name}: row for {row['mode']} {row['side']}: {row}")
                        continue
                    try:
                        row["budget"] = float(row["budget_ns"])
                        row["measured"] = float(row["measured_ns"]) if row["measured_ns"] else None
                        row["margin"] = float(row["margin_ns"]) if row["margin_ns"] else None
                    except ValueError:
                        failures.append(f"{path.name}: unparsed row {row}")
                        continue
                    if (row["measured"] is None) != (row["margin"] is None):
                        failures.append(f"{path.name}: unparsed row {row}")
                        continue
                    rows.append(row)
                if not count:
                    failures.append(f"{path.name} has no port group")
    return rows, failures


def combine(rows):
    groups = {}
    for row in rows:
        key = (row["ports"], row["direction"], row["clock"])
        entry = groups.setdefault(key, {"setup": [], "hold": []})
        entry[row["side"]].append(row)
    table, failures = [], []
    for key in sorted(groups, key=lambda k: (k[1], k[2], k[0])):
        line = {"ports": key[0], "direction": key[1], "clock": key[2]}
        for side in ("setup", "hold"):
            sessions = groups[key][side]
            budgets = {row["budget"] for row in sessions}
            if len(budgets) != 1:
                failures.append(f"{key[0]} {side}: budgets differ between modes: {sorted(budgets)}")
            timed = [row for row in sessions if row["margin"] is not None]
            if not timed:
                failures.append(f"{key[0]} {key[1]}: no mode times its {side} side")
                line[side] = None
                continue
            worst = min(timed, key=lambda row: row["margin"])
            line[side] = worst
            if worst["margin"] < 0:
                failures.append(f"{key[0]} {key[1]} {side}: budget {worst['budget']:.3f} ns, top {worst['measured']:.3f} ns, "
                                f"margin {worst['margin']:+.3f} ns in {worst['mode']} at {worst['worst_pin']}")
        table.append(line)
    return table, failures


def write(folder, table):
    with open(folder / "partition_budgets.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["ports", "direction", "clock", "setup_budget_ns", "setup_top_ns", "setup_margin_ns", "setup_mode",
                         "setup_worst_pin", "hold_budget_ns", "hold_top_ns", "hold_margin_ns", "hold_mode", "hold_worst_pin"])
        for line in table:
            cells = [line["ports"], line["direction"], line["clock"]]
            for side in ("setup", "hold"):
                row = line[side]
                cells += ([row["budget_ns"], f"{row['measured']:.3f}", f"{row['margin']:+.3f}", row["mode"], row["worst_pin"]]
                          if row else ["", "", "", "", "not timed"])
            writer.writerow(cells)
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Ports", "     - Clock", "     - Max (ns)", "     - Top, ss (ns)", "     - Margin (ns)",
             "     - Min (ns)", "     - Top, ff (ns)", "     - Margin (ns)"]
    for line in table:
        names = " ".join(f"``{name}``" for name in line["ports"].split())
        lines += [f"   * - {names} {'in' if line['direction'] == 'input' else 'out'}", f"     - ``{line['clock']}``"]
        for side in ("setup", "hold"):
            row = line[side]
            if row:
                lines += [f"     - {row['budget']:.2f}", f"     - {row['measured']:.3f}", f"     - {row['margin']:+.3f}"]
            else:
                lines += ["     - ", "     - not timed", "     - "]
    (folder / "partition_budgets.rst").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path)
    folder = parser.parse_args().folder
    rows, failures = read_sessions(folder)
    table, missed = combine(rows) if rows else ([], ["no session rows read"])
    failures += missed
    if table:
        write(folder, table)
    for failure in failures:
        print(f"FAIL  {failure}")
    for line in table:
        for side in ("setup", "hold"):
            row = line[side]
            if row:
                print(f"BUDGET  {line['direction']:6s} {line['clock']:8s} {line['ports']:44s} {side:5s} budget {row['budget']:6.3f}"
                      f"  top {row['measured']:6.3f}  margin {row['margin']:+7.3f}  {row['mode']} at {row['worst_pin']}")
    worst = [line[side]["margin"] for line in table for side in ("setup", "hold") if line[side]]
    summary = f"{len(table)} port groups, smallest margin {min(worst):+.3f} ns" if worst else "nothing measured"
    print(f"PARTITION BUDGET TABLE {'FAIL' if failures else 'PASS'}: {len(failures)} failed items, {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
