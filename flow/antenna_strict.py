# Strict antenna check

import argparse
import json
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--deck", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--allowed", type=float, required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--report-only", action="store_true")
parser.add_argument("--floor", type=float, default=None)
parser.add_argument("--margin", type=float, default=None)
args = parser.parse_args()


def fail(message):
    print(f"antennas: FAIL, {message}", flush=True)
    sys.exit(1)


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        fail(f"the deck holds {count} copies of the {what}, expected one")
    return text.replace(old, new)


# Check the inputs
deck_folder = os.path.dirname(os.path.abspath(args.deck))
rules_default = os.path.join(deck_folder, "sg13g2_tech_default.json")
rules_kit = os.path.normpath(os.path.join(deck_folder, "../../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json"))
for path in (args.deck, args.gds, rules_default, rules_kit):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
os.makedirs(args.out, exist_ok=True)

# Give the deck absolute paths
# The deck opens its report relative to the layout's folder, so a relative
# output folder loses the report.
args.out = os.path.abspath(args.out)

# Make the kit's deck strict
# The kit's deck sets one diode flag for each gate from the whole net, so a
# diode or driver that only a higher metal joins protects the lower metals
# too. The copy clears that flag, which puts every gate under the limits
# without a diode, and instead zeroes each layer's ratio wherever a diode
# above the deck's own size threshold is joined by that layer or a lower one.
with open(args.deck) as file:
    deck = file.read()
flag = re.search(r"put\('has_diode', area\(d\) > ([0-9.]+) \? 1 : 0\)", deck)
if flag is None:
    fail("the deck's diode flag was not found")
diode_area = flag.group(1)
deck = replace_once(deck, flag.group(0), "put('has_diode', 0)", "diode flag")
deck = replace_once(deck, "{ var => eval(layer.to_s) }",
                    "{ var => eval(layer.to_s), 'd' => diode }", "layer inputs")
deck = replace_once(deck, "\"put('#{ratio_name}', area(#{var}) / area)\"",
                    f"\"put('#{{ratio_name}}', area(d) > {diode_area} ? 0 : area(#{{var}}) / area)\"",
                    "layer ratio")
strict_deck = os.path.join(args.out, "antenna_strict.drc")
with open(strict_deck, "w") as file:
    file.write(deck)
print(f"antennas: strict deck in {strict_deck}, diodes count from {diode_area} um2", flush=True)

# Lower the reported metal ratio to the floor
# The deck reports only gates over its limit. A run-time copy of its rules
# with the limit at the floor lists the worst gates under it too, and each
# is still judged against the kit's own limit.
with open(rules_default) as file:
    rules = json.load(file)
metal_limit = float(rules["drc_rules"]["Ant_b"])
if args.floor is not None:
    if not 0 < args.floor < metal_limit:
        fail(f"the floor {args.floor:g} is not under the limit of {metal_limit:g}")
    rules["drc_rules"]["Ant_b"] = args.floor
    rules_default = os.path.join(args.out, "rules_floor.json")
    with open(rules_default, "w") as file:
        json.dump(rules, file, indent=1)
    print(f"antennas: metal ratios reported from {args.floor:g}, judged against {metal_limit:g}", flush=True)

# Run the deck, or read the report of an earlier run
report = os.path.join(args.out, "antenna.lyrdb")
log = os.path.join(args.out, "klayout.log")
if args.report_only:
    if not os.path.isfile(report):
        fail(f"{report} was not written")
    minutes = None
    print(f"antennas: reading the report of an earlier run, {report}", flush=True)
else:
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)
    command = [args.klayout, "-b", "-r", strict_deck,
               "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={args.threads}",
               "-rd", f"drc_json_default={rules_default}", "-rd", f"drc_json={rules_kit}"]
    print(f"antennas: running the deck on {args.gds}, cell {args.top}, {args.threads} threads", flush=True)
    start = time.time()
    status = subprocess.run(command).returncode
    minutes = (time.time() - start) / 60
    print(f"antennas: deck ended with status {status} after {minutes:.1f} minutes", flush=True)
    if status != 0:
        fail(f"KLayout ended with status {status}")
    if not os.path.isfile(report):
        fail(f"{report} was not written")

# List the deck's rules and the ratio each judges
# Every rule that the deck outputs has a category in the report, empty or
# not, so a missing one means that the run stopped short.
ratio_tags = {}
for kind, layer, tag in re.findall(r"(met|via)_name: '(\w+)',\s*ratio: \"(\w+)\"", deck):
    rules = ("Ant.b", "Ant.e") if kind == "met" else ("Ant.d", "Ant.f")
    for rule in rules:
        ratio_tags[f"{rule}_{layer}"] = (layer, tag)
if len(ratio_tags) != 26:
    fail(f"the deck's cumulative steps gave {len(ratio_tags)} rules, expected 26")
expected = set(ratio_tags) | set(re.findall(r"\.output\('([\w.]+)'", deck))

# Read the report
database = rdb.ReportDatabase("")
try:
    database.load(report)
except RuntimeError as error:
    fail(f"{report} could not be read, {error}")
categories = {}
for category in database.each_category():
    match = re.search(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$", category.description)
    categories[category.rdb_id()] = (category.name(), float(match.group(1)) if match else None)
missing = expected - {name for name, _ in categories.values()}
if missing:
    fail(f"the report lacks the rules {', '.join(sorted(missing))}")

# Place each cell in the top cell
# The report names one instance of a cell below the top as an example, so
# every instance is found in the layout itself.
layout = None
placed = {}


def placements(name):
    global layout
    if name == args.top:
        return [db.DCplxTrans()]
    if name in placed:
        return placed[name]
    if layout is None:
        print(f"antennas: reading {args.gds} to place the markers below {args.top}", flush=True)
        layout = db.Layout()
        layout.read(args.gds)
    cell = layout.cell(name)
    if cell is None:
        fail(f"cell {name} of the report is not in {args.gds}")
    found = []
    for parent in cell.each_parent_inst():
        instance = parent.child_inst().dcell_inst
        for outer in placements(layout.cell(parent.parent_cell_index()).name):
            for inner in instance.each_cplx_trans():
                found.append(outer * inner)
    placed[name] = found
    return found


# Judge each marker
markers = []
unparsed = 0
for item in database.each_item():
    name, limit = categories[item.category_id()]
    cell = database.cell_by_id(item.cell_id())
    shapes = []
    values = {}
    for value in item.each_value():
        if value.is_polygon():
            shapes.append(value.polygon())
        elif value.is_box():
            shapes.append(db.DPolygon(value.box()))
        elif value.is_float() and value.tag_id != 0:
            values[database.tag_name(value.tag_id)] = value.float()
        else:
            shapes = None
            break
    if shapes is None or len(shapes) != 1:
        print(f"antennas: unparsed marker of {name} in {cell.qname()}", flush=True)
        unparsed += 1
        continue
    layer, ratio = None, None
    if name in ratio_tags:
        layer, tag = ratio_tags[name]
        ratio = values.get(tag)
        if ratio is None:
            print(f"antennas: marker of {name} in {cell.qname()} lacks its ratio {tag}", flush=True)
            unparsed += 1
            continue
    # Allow only metal ratios, the rule that the allowance names
    if name.startswith("Ant.b_"):
        limit = metal_limit
        verdict = "under" if ratio <= metal_limit else "allowed" if ratio <= args.allowed else "fail"
    else:
        verdict = "fail"
    spots = placements(cell.name())
    if not spots:
        fail(f"cell {cell.name()} has no instance in {args.top}")
    for trans in spots:
        center = (trans * shapes[0]).bbox().center()
        markers.append({"rule": name, "layer": layer or "-", "ratio": ratio, "limit": limit,
                        "cell": cell.qname(), "x": center.x, "y": center.y, "verdict": verdict})

# Keep the worst marker of each gate shape and rule
# A net over the limit at one metal stays over it at every metal above,
# since the ratios add up, so one gate gives a marker for each.
order = list(ratio_tags)
gates = {}
for marker in markers:
    key = (round(marker["x"], 3), round(marker["y"], 3), marker["rule"].split("_")[0])
    gates.setdefault(key, []).append(marker)
rows = []
for found in gates.values():
    layered = [marker for marker in found if marker["rule"] in ratio_tags]
    if not layered:
        rows += [dict(marker, first="-", markers=1) for marker in found]
        continue
    layered.sort(key=lambda marker: order.index(marker["rule"]))
    worst = max(layered, key=lambda marker: (marker["verdict"] == "fail", marker["ratio"]))
    rows.append(dict(worst, first=layered[0]["layer"], markers=len(found)))
rows.sort(key=lambda row: (row["verdict"] == "fail", (row["ratio"] or 0) / (row["limit"] or 1)), reverse=True)

# Write the summary
failing = sum(1 for row in rows if row["verdict"] == "fail")
allowed = sum(1 for row in rows if row["verdict"] == "allowed")
under = sum(1 for row in rows if row["verdict"] == "under")
worst = max((row for row in rows if row["ratio"] is not None), key=lambda row: row["ratio"], default=None)
verdict = "FAIL" if failing or unparsed else "PASS"

# Hold the worst ratio a margin under the limit
margin_line = []
if args.margin is not None:
    bound = metal_limit * (1 - args.margin / 100)
    kept = worst is not None and worst["ratio"] <= bound
    if not kept:
        verdict = "FAIL"
    margin_line = [f"margin: worst {worst['ratio']:.1f} against {bound:g}, {args.margin:g}% under the limit of "
                   f"{metal_limit:g}: {'pass' if kept else 'FAIL'}" if worst else
                   "margin: no metal ratio reported, so the margin cannot be judged: FAIL"]
lines = [
    f"Strict antenna check of {os.path.abspath(args.gds)}, cell {args.top}",
    f"Deck {strict_deck}, " + (f"{minutes:.1f} minutes" if minutes is not None else "report of an earlier run"),
    f"Ratios over the limit up to {args.allowed:g} may stand",
    "",
    f"{database.num_items()} markers in the report, {len(markers)} once placed in {args.top}, on {len(rows)} gate shapes",
    f"{failing} gate shapes failing, {allowed} allowed, {under} under the limit of {metal_limit:g}"
    + (f" and over the floor of {args.floor:g}" if args.floor is not None else "") + f", {unparsed} markers unparsed",
    "worst metal ratio " + (f"{worst['ratio']:.1f} at ({worst['x']:.3f}, {worst['y']:.3f}) um in {worst['cell']}"
                            if worst else "none reported"),
    *margin_line,
    "",
    f"{'x (um)':>10} {'y (um)':>10}  {'cell':<16} {'rule':<6} {'first over':<10} {'worst at':<10} {'ratio':>8} {'limit':>7}  verdict",
]
for row in rows:
    ratio = f"{row['ratio']:.1f}" if row["ratio"] is not None else "-"
    limit = f"{row['limit']:g}" if row["limit"] is not None else "-"
    lines.append(f"{row['x']:10.3f} {row['y']:10.3f}  {row['cell']:<16} {row['rule'].split('_')[0]:<6} "
                 f"{row['first']:<10} {row['layer']:<10} {ratio:>8} {limit:>7}  {row['verdict']}")
lines += ["", f"antennas: {verdict}"]
summary = os.path.join(args.out, "summary.txt")
with open(summary, "w") as file:
    file.write("\n".join(lines) + "\n")
# Print the head of the summary, which lists every gate shape
shown = 12 + len(margin_line) + 40
print("\n".join(lines[:shown]), flush=True)
if len(lines) > shown + 2:
    print(f"antennas: {len(lines) - shown - 2} more gate shapes in the summary", flush=True)
    print("\n".join(lines[-1:]), flush=True)
print(f"antennas: summary in {summary}", flush=True)
sys.exit(1 if verdict == "FAIL" else 0)
