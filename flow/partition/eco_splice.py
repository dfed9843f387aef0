# Splice the routed patch nets into the patched partition

import json
import os
import sys

import odb

eco_dir = os.environ["ECO_DIR"]

with open(f"{eco_dir}/patch.json") as source:
    touched = json.load(source)["touched"]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# Read the routing session
session = odb.dbDatabase.create()
odb.read_db(session, f"{eco_dir}/route_session.odb")
scratch = session.getChip().getBlock()

# Open the patched partition
patched = odb.dbDatabase.create()
odb.read_db(patched, f"{eco_dir}/patched_unrouted.odb")
block = patched.getChip().getBlock()
ptech = patched.getTech()


def target_via(via):
    name = via.getName()
    found = block.findVia(name)
    if found is None:
        fail(f"block via {name} of the routing session is not in the partition")
    return found


# Copy each touched net's wire, opcode by opcode
layers_used = {}
for name in touched:
    source_net = scratch.findNet(name)
    net = block.findNet(name)
    if source_net is None or net is None:
        fail(f"touched net {name} is missing")
    if net.getWire() is not None:
        fail(f"touched net {name} already has a wire in the partition")
    wire = source_net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            fail(f"touched net {name} was not routed")
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = ptech.findLayer(decoder.getLayer().getName())
            layers_used[layer.getName()] = layers_used.get(layer.getName(), 0) + 1
            encoder.newPath(layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            layer = ptech.findLayer(decoder.getLayer().getName())
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            layer = ptech.findLayer(decoder.getLayer().getName())
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = ptech.findVia(decoder.getTechVia().getName())
            layers_used[via.getName()] = layers_used.get(via.getName(), 0) + 1
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.VIA:
            via = target_via(decoder.getVia())
            layers_used[via.getName()] = layers_used.get(via.getName(), 0) + 1
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder gives a patch's corners by reference only, so read them from the wire's operands
            index = decoder.getJunctionId()
            encoder.addRect(*[wire.getData(index + offset) for offset in range(4)])
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            target = block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName())
            encoder.addITerm(target)
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            fail(f"{name} has a non-default rule")
        else:
            fail(f"unknown wire opcode {opcode} on {name}")
    encoder.end()

print(f"eco: shapes by layer and via {dict(sorted(layers_used.items()))}")
odb.write_db(patched, f"{eco_dir}/6_1_fill.odb")
print(f"eco: wrote {eco_dir}/6_1_fill.odb")
