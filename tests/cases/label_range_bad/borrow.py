#!/usr/bin/env python3
# ============================================================================
# borrow.py : RTL copy whose label range check ignores the borrow
# ============================================================================

import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
LINE = 32
OLD = "assign label_in_range = offset[20:9] == 12'd0;"
NEW = "assign label_in_range = offset[19:9] == 12'd0;"

lines = (source / "lpm_label_stage.sv").read_text().splitlines(keepends=True)
if len(lines) < LINE or lines[LINE - 1].strip() != OLD:
    sys.exit(f"borrow.py: line {LINE} of {source / 'lpm_label_stage.sv'} is not '{OLD}'")
lines[LINE - 1] = lines[LINE - 1].replace(OLD, NEW)

if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)
(target / "lpm_label_stage.sv").write_text("".join(lines))
print(f"borrow.py: line {LINE} of {target / 'lpm_label_stage.sv'} now reads '{NEW}'")
