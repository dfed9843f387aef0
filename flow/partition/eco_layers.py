# Compare the patched partition's wiring with release 1.1's, layer by layer

import json
import os
import sys
from collections import defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_shapes import wire_shapes  # noqa: E402

base_odb = os.environ["ECO_BASE_ODB"]
patched_odb = os.environ["ECO_PATCHED_ODB"]
patch_json = os.environ["ECO_PATCH_JSON"]
report_path = os.environ["ECO_REPORT"]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def wiring(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    shapes = {}
    lengths = {}
    for net in block.getNets():
        found = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    found.add((via.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                else:
                    found.add((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        wire = net.getWire()
        if wire is not None:
            lengths[net.getName()] = wire.getLength()
            for owner, x1, y1, x2, y2, _ in wire_shapes(wire):
                found.add((owner.getName(), x1, y1, x2, y2))
        shapes[net.getName()] = found
    fills = {(fill.getTechLayer().getName(), *[getattr(fill.getBox(), name)() for name in ("xMin", "yMin", "xMax", "yMax")])
             for fill in block.getFills()}
    vias = {via.getName(): {box.getTechLayer().getName() for box in via.getBoxes()} for via in database.getTech().getVias()}
    vias.update({via.getName(): {box.getTechLayer().getName() for box in via.getBoxes()} for via in block.getVias()})
    return shapes, fills, vias, lengths, block.getDbUnitsPerMicron()


with open(patch_json) as source:
    touched = set(json.load(source)["touched"])
print(f"eco layers: reading {base_odb}")
base, base_fills, vias, _, dbu = wiring(base_odb)
print(f"eco layers: reading {patched_odb}")
patched, patched_fills, patched_vias, lengths, _ = wiring(patched_odb)
vias.update(patched_vias)


def layers_of(shape):
    return vias.get(shape[0], {shape[0]})


changed = defaultdict(set)
added = defaultdict(set)
untouched = []
for name in sorted(set(base) | set(patched)):
    difference = base.get(name, set()) ^ patched.get(name, set())
    if not difference:
        continue
    if name not in touched:
        untouched.append(name)
    for shape in difference:
        for layer in layers_of(shape):
            changed[layer].add(name)
    for shape in patched.get(name, set()) - base.get(name, set()):
        for layer in layers_of(shape):
            added[layer].add(name)
for shape in base_fills ^ patched_fills:
    changed[shape[0]].add("(fill)")

layer_order = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
lines = [f"{'layer':8s} {'nets changed':>12s} {'new wiring':>10s}  nets with new wiring"]
for layer in layer_order + sorted(set(changed) - set(layer_order)):
    nets = sorted(added.get(layer, set()))
    lines.append(f"{layer:8s} {len(changed.get(layer, set())):12d} {len(nets):10d}  {' '.join(nets)}")
longest = max((lengths.get(name, 0), name) for name in touched)
lines.append(f"touched nets {len(touched)}, longest {longest[1]} at {longest[0] / dbu:.1f} um")
lines.append(f"held layers: {' '.join(layer for layer in layer_order if not changed.get(layer))}")
with open(report_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(line[:160] for line in lines))
if untouched:
    fail(f"{len(untouched)} nets outside the patch changed: {' '.join(untouched[:10])}")
print("eco layers: every changed net is a touched net")
