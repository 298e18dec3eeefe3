#!/usr/bin/env python3
# ============================================================================
# remove_diodes.py : a GDS with every antenna diode taken out
# ============================================================================

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
diode = layout.cell("sg13g2_antennanp")
if diode is None:
    sys.exit(f"remove_diodes: {source} has no sg13g2_antennanp")

removed = 0
for parent_index in list(diode.each_parent_cell()):
    parent = layout.cell(parent_index)
    for instance in list(parent.each_inst()):
        if instance.cell_index == diode.cell_index():
            instance.delete()
            removed += 1
layout.write(target)
print(f"remove_diodes: {removed} diodes taken out of {source}")
