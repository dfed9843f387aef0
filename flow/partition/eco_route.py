# Route the patch's nets around the held wiring

import json
import os
import sys

import odb
from openroad import Design, Tech

eco_dir = os.environ["ECO_DIR"]
platform = os.environ["PLATFORM_DIR"]
top_layer = os.environ.get("ECO_TOP_LAYER", "met3")
threads = os.environ.get("NUM_CORES", "4")

with open(f"{eco_dir}/patch.json") as source:
    patch = json.load(source)
touched = patch["touched"]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# Route the touched nets alone: every other net is a special wire here
tech = Tech()
tech.readLef(f"{platform}/lef/sky130_fd_sc_hd.tlef")
tech.readLef(f"{platform}/lef/sky130_fd_sc_hd_merged.lef")
design = Design(tech)
design.readDef(f"{eco_dir}/held.def")
scratch = design.getBlock()

# Keep the patch's wires out of the spots where an earlier round broke a rule against a held wire
blockages = []
if os.path.isfile(f"{eco_dir}/blockages.json"):
    with open(f"{eco_dir}/blockages.json") as source:
        blockages = json.load(source)
for layer, x1, y1, x2, y2 in blockages:
    odb.dbObstruction.create(scratch, scratch.getDb().getTech().findLayer(layer), x1, y1, x2, y2)
print(f"eco: {len(blockages)} routing blockages from earlier rounds")
for command in [
    f"set_thread_count {threads}",
    f"set_routing_layers -signal met1-{top_layer}",
    f"global_route -guide_file {eco_dir}/route.guide -verbose",
    f"detailed_route -or_seed 1 -verbose 1 -output_drc {eco_dir}/route_drc.rpt -droute_end_iter 20",
    f"write_db {eco_dir}/route_session.odb",
]:
    print(f"eco: {command}")
    if design.evalTclString(f"catch {{{command}}} ::eco_message") != "0":
        fail(f"{command} stopped: {design.evalTclString('set ::eco_message')}")

# Judge the routing session's violations
# A violation between a touched net and a held net can come from the held wires standing as special wires here,
# which the router checks with other rules, so only one among touched nets stops the patch. The sign-off's routing
# and DRC checks judge the spliced layout.
violations = []
with open(f"{eco_dir}/route_drc.rpt") as report:
    for line in report:
        if line.startswith("violation type"):
            violations.append({"type": line.split(":", 1)[1].strip()})
        elif line.strip().startswith("srcs:"):
            violations[-1]["nets"] = [source[4:] for source in line.split()[1:] if source.startswith("net:")]
        elif line.strip().startswith("bbox"):
            violations[-1]["where"] = line.strip()
print(f"eco: {len(violations)} routing violations in the routing session")
for violation in violations:
    held = [net for net in violation.get("nets", []) if net not in touched]
    print(f"eco:   {violation['type']} {violation.get('nets')} {violation.get('where')}, held nets {held}")
    if not held:
        fail(f"detailed routing left a violation among touched nets, see {eco_dir}/route_drc.rpt")
print(f"eco: routed {len(touched)} touched nets, wrote {eco_dir}/route_session.odb")
