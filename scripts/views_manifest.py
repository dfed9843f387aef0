#!/usr/bin/env python3
"""Hand-off view headers and manifest"""

import argparse
import hashlib
import os
import pathlib
import shutil
import sys

MARK = "Cukai-TPG hand-off view"
CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
PARTITION_CORNERS = {"ss": "slow", "tt": "typ", "ff": "fast"}
RULES = {"ss": "max", "tt": "nom", "ff": "min"}
COMMENTS = {".lib": ("/*", " * ", " */"), ".lef": (None, "# ", None), ".sdc": (None, "# ", None),
            ".v": (None, "// ", None), ".spef": (None, "// ", None)}


def shown(path, root):
    path = pathlib.Path(path)
    try:
        return str(path.relative_to(root))
    except ValueError:
        return str(path)


def views(args):
    """Every hand-off file with its level, source and the lines of its header"""
    root = pathlib.Path(args.root)
    top = ("top", args.top_run, args.top_commit)
    partition = ("partition", args.partition_run, args.partition_commit)
    sram_note = "SRAM timing from the kit's typical view, without the 10% derate of the constraints: an estimate at this corner"
    entries = [
        ("top/tpg_top.gds", top, args.top_gds, ["GDS of the top, merged by the flow with the partition GDS "
                                                "and the kit's SRAM GDS"]),
        ("top/tpg_top.lef", top, args.top_odb, ["abstract LEF, write_abstract_lef -bloat_occupied_layers"]),
        ("top/tpg_top.v", top, args.top_odb, ["netlist for timing, antenna diodes kept, taps and fill left out"]),
        ("top/tpg_top_pg.v", top, args.top_odb, ["netlist with supply pins, taps kept, fill left out"]),
        ("partition/tpg_partition.gds", partition, args.partition_gds, ["GDS of the partition"]),
        ("partition/tpg_partition.lef", partition, f"{args.partition_views}/tpg_partition.lef",
         ["abstract LEF from make partition-views, copied"]),
        ("partition/tpg_partition.sdc", partition, f"constraints/tpg_partition.sdc at {args.partition_commit}",
         ["the partition's constraints with its port budgets, as signed off"]),
        ("partition/tpg_partition.v", partition, args.partition_odb,
         ["netlist for timing, antenna diodes kept, taps and fill left out"]),
        ("partition/tpg_partition_pg.v", partition, args.partition_odb,
         ["netlist with supply pins, taps kept, fill left out"]),
    ]
    for corner, name in CORNERS.items():
        rules = f"rules.openrcx.sky130A.{RULES[corner]}.calibre"
        entries += [
            (f"top/tpg_top_{corner}.spef", top, args.top_odb,
             [f"parasitics at {name}, OpenRCX with the kit's {rules}"]),
            (f"top/tpg_top_{corner}.lib", top, args.top_odb,
             [f"timing model, mode func, {name}, with the parasitics of tpg_top_{corner}.spef and the clock ports "
              f"driven ideally", "no derates, since write_timing_model leaves out the 5% derates of the constraints", sram_note]),
            (f"partition/tpg_partition_{corner}.spef", partition, args.partition_odb,
             [f"parasitics at {name}, OpenRCX with the kit's {rules}"]),
            (f"partition/tpg_partition_{corner}.lib", partition,
             f"{args.partition_views}/tpg_partition_{PARTITION_CORNERS[corner]}.lib",
             [f"timing model at {name} from make partition-views, copied", "clock tree latency from the routed "
              "partition, with the flow's single extraction (platform rules) at every corner"]),
        ]
    for mode in ("func", "shift"):
        entries += [
            (f"top/tpg_top_{mode}.sdc", top, f"constraints/tpg_top.sdc at {args.top_commit}",
             [f"constraints of mode {mode}, written by write_sdc on {shown(args.top_odb, root)} "
              "with the ss parasitics and the clock tree built"]),
            (f"partition/tpg_partition_{mode}.sdc", partition, f"constraints/tpg_partition.sdc at {args.partition_commit}",
             [f"constraints of mode {mode} with the port budgets, written by write_sdc on "
              f"{shown(args.partition_odb, root)} with the ss parasitics and the clock tree built"]),
        ]
    for report in sorted((pathlib.Path(args.views) / "reports").rglob("*")):
        if report.is_file():
            name = shown(report, args.views)
            alone = name.startswith("reports/clock/partition_")
            script = "clock_report.tcl" if name.startswith("reports/clock/") else "partition_budgets.tcl"
            source = f"scripts/{script} on the {'partition' if alone else 'top and partition'} views"
            entries.append((name, partition if alone else top, source, ["report"]))
    return entries


# Put the header in front of a text view, in place of an older one
def add_header(path, lines):
    style = COMMENTS.get(path.suffix)
    if style is None:
        return
    opening, prefix, closing = style
    header = ([opening] if opening else []) + [prefix + line for line in lines] + ([closing] if closing else [])
    temporary = path.with_name(path.name + ".header")
    with open(path, "rb") as source, open(temporary, "wb") as target:
        target.write(("\n".join(header) + "\n").encode())
        line = source.readline()
        if opening and line.strip() == opening.encode():
            second = source.readline()
            if MARK.encode() not in second:
                target.write(line)
                line = second
            else:
                while line and line.strip() != closing.strip().encode():
                    line = source.readline()
                line = source.readline()
        elif MARK.encode() in line:
            while line.startswith(prefix.encode()):
                line = source.readline()
        target.write(line)
        shutil.copyfileobj(source, target, 1 << 22)
    os.replace(temporary, path)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def write(args):
    root = pathlib.Path(args.root)
    folder = pathlib.Path(args.views)
    tree = "" if args.tree == "clean" else f" ({args.tree})"
    rows = []
    origins = {}
    failures = 0
    for name, (level, run, commit), source, notes in views(args):
        path = folder / name
        if not path.is_file():
            print(f"FAIL  {path} was not built")
            failures += 1
            continue
        if notes != ["report"]:
            add_header(path, [f"{MARK}: {name}", f"tpg_{level} run {run}, commit {commit}",
                              f"source {shown(source, root)}"] + notes
                       + [f"written by make views at commit {args.head}{tree}"])
        origin = pathlib.Path(source)
        if origin.is_file():
            if origin not in origins:
                origins[origin] = checksum(origin)
            source_digest = origins[origin]
        else:
            source_digest = "-"
        rows.append((checksum(path), name, run, commit, shown(source, root), source_digest))
        print(f"views: {name}")
    if failures:
        return 1
    with open(folder / "MANIFEST.txt", "w") as manifest:
        manifest.write(f"# Cukai-TPG hand-off views, written by make views at commit {args.head}{tree}\n")
        manifest.write(f"# Top run {args.top_run} from commit {args.top_commit}, partition run {args.partition_run} "
                       f"from commit {args.partition_commit}\n")
        for verdict in args.verdict:
            manifest.write(f"# {verdict}\n")
        manifest.write("# sha256  file  run  commit  source  source sha256\n")
        for row in rows:
            manifest.write("  ".join(row) + "\n")
    print(f"views: {len(rows)} files in {folder / 'MANIFEST.txt'}")
    return 0


def check(args):
    folder = pathlib.Path(args.views)
    manifest = folder / "MANIFEST.txt"
    failures = []
    listed = set()
    if not manifest.is_file():
        failures.append(f"{manifest} is missing")
    else:
        for line in manifest.read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("  ")
            if len(fields) != 6:
                failures.append(f"unparsed manifest line: {line}")
                continue
            digest, name = fields[0], fields[1]
            listed.add(name)
            path = folder / name
            if not path.is_file():
                failures.append(f"{name} is missing")
            elif checksum(path) != digest:
                failures.append(f"{name} does not match its checksum")
        if not listed:
            failures.append(f"{manifest} lists no file")
    for path in sorted(folder.rglob("*")):
        name = str(path.relative_to(folder))
        if path.is_file() and name != "MANIFEST.txt" and name not in listed:
            failures.append(f"{name} is not in the manifest")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"VIEWS MANIFEST FAIL: {len(failures)} failed items")
        return 1
    print(f"PASS  {len(listed)} files match {manifest}")
    print("VIEWS MANIFEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--views", required=True)
    parser.add_argument("--root", default=".")
    for name in ("head", "tree", "top-run", "top-commit", "partition-run", "partition-commit", "top-odb", "top-gds",
                 "partition-odb", "partition-gds", "partition-views"):
        parser.add_argument(f"--{name}")
    parser.add_argument("--verdict", action="append", default=[])
    args = parser.parse_args()
    return write(args) if args.action == "write" else check(args)


if __name__ == "__main__":
    sys.exit(main())
