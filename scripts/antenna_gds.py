#!/usr/bin/env python3
# ============================================================================
# antenna_gds.py : antenna ratios of a GDS with diodes by layer
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="deming_lpm")
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()


def fail(message):
    print(f"antenna-gds: FAIL, {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Deck
# ----------------------------------------------------------------------------
# The kit's deck takes a net with a diode anywhere on it as protected, even
# where only a higher metal joins the diode to the gate. Here a layer's area
# counts unless a diode is joined to the gate by that layer or those below,
# and every net is held to the ratio without a diode.
decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
with open(os.path.join(decks, "antenna.drc")) as handle:
    deck = handle.read()

edits = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
    (r"(?m)^( *)script_dir = .*$", rf"\1script_dir = '{decks}'", 1),
]
for pattern, replacement, count in edits:
    deck, found = re.subn(pattern, lambda match: match.expand(replacement), deck)
    if found != count:
        fail(f"the kit's antenna deck has {found} places for '{pattern}', not {count}")

os.makedirs(args.work, exist_ok=True)
deck_file = os.path.join(args.work, "antenna_by_layer.drc")
with open(deck_file, "w") as handle:
    handle.write(deck)

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
if not os.path.isfile(args.gds):
    fail(f"no GDS {args.gds}")
report = os.path.join(args.work, "antenna.lyrdb")
if os.path.exists(report):
    os.remove(report)
log_file = os.path.join(args.work, "antenna.log")
command = ["klayout", "-b", "-r", deck_file, "-rd", f"input={os.path.abspath(args.gds)}",
           "-rd", f"topcell={args.top}", "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
with open(log_file, "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
if result.returncode != 0:
    fail(f"klayout ended with status {result.returncode}, see {log_file}")
if not os.path.isfile(report):
    fail(f"klayout wrote no report {report}")

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------
root = ElementTree.parse(report).getroot()
categories = [category.findtext("name") for category in root.iterfind("categories/category")]
if not any(name and name.startswith("Ant.b") for name in categories):
    fail(f"the report {report} has no Ant.b category")

# Every gate over the limit shows in its first failing layer's category and
# in each one above it, so gates are listed once, at their first layer. The
# deck's cumulative ratio of each layer, from the bottom up:
cumulative_ratio = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
                    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
                    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
layer_order = list(cumulative_ratio)
markers = {}
gates = {}
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    texts = [value.text or "" for value in item.iter("value")]
    markers[category] = markers.get(category, 0) + 1
    polygon = next((text for text in texts if text.startswith("polygon")), "")
    ratios = dict(re.findall(r"\[#(\w+)\] float: ([-0-9.e+]+)", " ".join(texts)))
    layer = category.split("_", 1)[1] if "_" in category else ""
    key = (category.split("_")[0], polygon)
    if key in gates and layer in layer_order and layer_order.index(gates[key][0]) <= layer_order.index(layer):
        continue
    gates[key] = (layer, ratios)

print(f"antenna-gds: {args.gds}, {len(categories)} rules")
for category in sorted(markers):
    print(f"antenna-gds: {category}: {markers[category]} markers")
for (rule, polygon), (layer, ratios) in sorted(gates.items(), key=lambda entry: entry[0]):
    corners = [float(number) for number in re.findall(r"-?[0-9.]+", polygon)]
    centre = ""
    if len(corners) >= 4:
        xs, ys = corners[0::2], corners[1::2]
        centre = f"gate at ({(min(xs) + max(xs)) / 2:.2f} {(min(ys) + max(ys)) / 2:.2f})"
    ratio = ratios.get(cumulative_ratio.get(layer, ""), "")
    figure = f", ratio {float(ratio):.1f} from {layer}" if ratio else ""
    print(f"antenna-gds: {rule} {centre}{figure}")
if markers:
    fail(f"{len(gates)} gates over the limit, {sum(markers.values())} markers")
print("antenna-gds: PASS, no antenna marker")
