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
categories = [category.findtext("name") for category in root.iter("category")]
if not any(name and name.startswith("Ant.b") for name in categories):
    fail(f"the report {report} has no Ant.b category")

markers = {}
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    markers.setdefault(category, []).append(values)

print(f"antenna-gds: {args.gds}, {len(categories)} rules")
for category in sorted(markers):
    print(f"antenna-gds: {category}: {len(markers[category])} markers")
    for values in markers[category][:20]:
        print(f"  {' '.join(values)}")
if markers:
    fail(f"{sum(len(items) for items in markers.values())} antenna markers")
print("antenna-gds: PASS, no antenna marker")
