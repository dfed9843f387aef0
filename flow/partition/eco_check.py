# Check the spliced partition with the router's own rules, against release 1.1's

import json
import os
import sys

from openroad import Design, Tech

eco_dir = os.environ["ECO_DIR"]
check_odb = os.environ["ECO_CHECK_ODB"]
baseline = os.environ.get("ECO_BASELINE") == "1"
threads = os.environ.get("NUM_CORES", "4")
spacing = 140


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_report(path):
    violations = []
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type"):
                violations.append({"type": line.split(":", 1)[1].strip(), "nets": []})
            elif line.startswith("srcs:"):
                violations[-1]["nets"] = sorted(item[4:] for item in line.split()[1:] if item.startswith("net:"))
            elif line.startswith("bbox"):
                corners = line.replace("(", " ").replace(")", " ").replace(",", " ").split()
                violations[-1]["box"] = [round(float(corners[index]) * 1000) for index in (2, 3, 5, 6)]
                violations[-1]["layer"] = corners[-1]
    return violations


# Run the router's checker on the whole layout
if not os.path.isfile(check_odb):
    fail(f"{check_odb} does not exist")
tech = Tech()
design = Design(tech)
design.readDb(check_odb)
report = f"{eco_dir}/{'base' if baseline else 'patched'}_drc.rpt"
for command in [f"set_thread_count {threads}", f"drt::check_drc -output_file {report}"]:
    if design.evalTclString(f"catch {{{command}}} ::eco_message") != "0":
        fail(f"{command} stopped: {design.evalTclString('set ::eco_message')}")
if not os.path.isfile(report):
    fail(f"the checker wrote no report {report}")
violations = read_report(report)
print(f"eco check: {len(violations)} violations in {check_odb}")
if baseline:
    sys.exit(0)

# Keep what release 1.1 has already, and block the spot of each new one for the next routing round
with open(f"{eco_dir}/patch.json") as source:
    touched = set(json.load(source)["touched"])
known = {(item["type"], tuple(item["nets"]), tuple(item["box"])) for item in read_report(f"{eco_dir}/base_drc.rpt")}
new = [item for item in violations if (item["type"], tuple(item["nets"]), tuple(item["box"])) not in known]
blockages_path = f"{eco_dir}/blockages.json"
blockages = json.load(open(blockages_path)) if os.path.isfile(blockages_path) else []
for item in new:
    print(f"eco check: new {item['type']} {item['nets']} at {item['box']} on {item['layer']}")
    if not set(item["nets"]) & touched:
        fail(f"a violation among held nets only: {item}")
    x1, y1, x2, y2 = item["box"]
    blockages.append([item["layer"], x1 - spacing, y1 - spacing, x2 + spacing, y2 + spacing])
if not new:
    print("eco check: no violation beyond release 1.1's")
    sys.exit(0)
with open(blockages_path, "w") as out:
    json.dump(blockages, out)
print(f"eco check: {len(new)} new violations, {len(blockages)} blockages for the next round")
sys.exit(2)
