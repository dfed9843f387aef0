# Metal-only patch of the neighbor OR

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_shapes import wire_shapes  # noqa: E402

base_odb = os.environ["ECO_BASE_ODB"]
eco_dir = os.environ["ECO_DIR"]
strips = 16

# Field layout of the register ring: 25 bits a strip, the mask at bit 23 of the field
field_width = 25
mask_bit = 23

tech = Tech()
design = Design(tech)
design.readDb(base_odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    fail(f"net {net.getName()} has no driver")


# Find each strip's armed register, its next-state net and its mask register
registers = {}
masks = {}
for inst in block.getInsts():
    name = inst.getName()
    match = re.match(r"u_hit_start/armed\\\[(\d+)\\\]\$", name)
    if match:
        registers[int(match.group(1))] = inst
    match = re.match(r"u_ring_node/settings\\\[(\d+)\\\]\$", name)
    if match and int(match.group(1)) % field_width == mask_bit:
        masks[int(match.group(1)) // field_width] = inst
if sorted(registers) != list(range(strips)) or sorted(masks) != list(range(strips)):
    fail(f"found armed registers {sorted(registers)} and mask registers {sorted(masks)}")

cones = []
for strip in range(strips):
    register = registers[strip]
    next_state = register.findITerm("D").getNet()
    mask = masks[strip].findITerm("Q").getNet()

    # Check the mask by its load in the strip's threshold stage
    front = f"g_front\\[{strip}\\].u_strip_front/"
    if not any(iterm.getInst().getName().startswith(front) for iterm in mask.getITerms()):
        fail(f"{mask.getName()} does not reach {front}")
    cones.append({
        "strip": strip,
        "register": register,
        "next_state": next_state,
        "mask": mask,
        "points": [centre(register), centre(driver(next_state).getInst()), centre(masks[strip])],
    })

# Collect the free inverters and NOR gates of every spare cluster
clusters = {}
for inst in block.getInsts():
    match = re.match(r"spare_(\d+)_(inverter|nor)_(\d)$", inst.getName())
    if not match:
        continue
    cluster = int(match.group(1))
    low = block.findNet(f"spare_{cluster}_low")
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if any(iterm.getNet() != low for iterm in inputs) or any(iterm.getNet() is not None for iterm in outputs):
        continue
    slots = clusters.setdefault(cluster, {"inverter": [], "nor": [], "place": centre(inst)})
    slots[match.group(2)].append(inst)
pairs = []
for cluster in sorted(clusters):
    slots = clusters[cluster]
    slots["inverter"].sort(key=lambda inst: inst.getName())
    slots["nor"].sort(key=lambda inst: inst.getName())
    for inverter, gate in zip(slots["inverter"], slots["nor"]):
        pairs.append({"cluster": cluster, "inverter": inverter, "nor": gate, "place": slots["place"]})
print(f"eco: {len(pairs)} free inverter and NOR pairs in {len(clusters)} clusters")


# Assign a pair to each strip at the least total wire, by the Hungarian method
def assign(cost):
    rows, columns = len(cost), len(cost[0])
    infinity = float("inf")
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column0 = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0 = owner[column0]
            delta = infinity
            column1 = 0
            for column in range(1, columns + 1):
                if not used[column]:
                    current = cost[row0 - 1][column - 1] - u[row0] - v[column]
                    if current < least[column]:
                        least[column] = current
                        way[column] = column0
                    if least[column] < delta:
                        delta = least[column]
                        column1 = column
            for column in range(columns + 1):
                if used[column]:
                    u[owner[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if owner[column0] == 0:
                break
        while column0:
            column1 = way[column0]
            owner[column0] = owner[column1]
            column0 = column1
    result = [None] * rows
    for column in range(1, columns + 1):
        if owner[column]:
            result[owner[column] - 1] = column - 1
    return result


if len(pairs) < strips:
    fail(f"only {len(pairs)} spare pairs for {strips} strips")
cost = [[sum(distance(pair["place"], point) for point in cone["points"]) for pair in pairs] for cone in cones]
choice = assign(cost)

# Build each strip's cone: next = NOR(INV(old next), mask)
touched = set()
record = []
for cone, index in zip(cones, choice):
    pair = pairs[index]
    strip = cone["strip"]
    inverter, gate = pair["inverter"], pair["nor"]
    low = block.findNet(f"spare_{pair['cluster']}_low")
    for inst in (inverter, gate):
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                iterm.disconnect()
    inverted = odb.dbNet.create(block, f"eco_armed_inverted_{strip}")
    masked = odb.dbNet.create(block, f"eco_armed_next_{strip}")
    inverter.findITerm("A").connect(cone["next_state"])
    inverter.findITerm("Y").connect(inverted)
    gate.findITerm("A").connect(inverted)
    gate.findITerm("B").connect(cone["mask"])
    gate.findITerm("Y").connect(masked)
    cone["register"].findITerm("D").disconnect()
    cone["register"].findITerm("D").connect(masked)
    for inst in (inverter, gate):
        inst.setDoNotTouch(True)
    touched.update([cone["next_state"].getName(), cone["mask"].getName(), low.getName(), inverted.getName(),
                    masked.getName()])
    record.append({
        "strip": strip,
        "register": cone["register"].getName(),
        "cluster": pair["cluster"],
        "inverter": inverter.getName(),
        "nor": gate.getName(),
        "next_state": cone["next_state"].getName(),
        "mask": cone["mask"].getName(),
        "wire_estimate_um": round(cost[strip][index] / dbu, 1),
    })
    print(f"eco: strip {strip:2d} from cluster {pair['cluster']:2d} ({inverter.getName()}, {gate.getName()}), "
          f"{cost[strip][index] / dbu:.0f} um of pin distance")

# Drop the old wiring of every touched net
for name in sorted(touched):
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)
design.evalTclString(f"write_db {eco_dir}/patched_unrouted.odb")
design.evalTclString(f"write_verilog {eco_dir}/patched.v")

# Hold every other wire as a special wire, for a routing session that sees only the touched nets
held = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.getName() in touched:
        continue
    swire = odb.dbSWire.create(net, "ROUTED")
    for owner, x1, y1, x2, y2, origin in wire_shapes(wire):
        if origin is not None:
            odb.dbSBox.create(swire, owner, origin[0], origin[1], "NONE")
        else:
            odb.dbSBox.create(swire, owner, x1, y1, x2, y2, "NONE")
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
design.evalTclString(f"write_def {eco_dir}/held.def")

with open(f"{eco_dir}/patch.json", "w") as out:
    json.dump({"touched": sorted(touched), "strips": record, "held_nets": held}, out, indent=1)
print(f"eco: {len(touched)} touched nets, {held} nets held as special wires")
