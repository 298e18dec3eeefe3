#!/usr/bin/env python3
# ============================================================================
# old_condition.py : RTL copy with assertions gated by the synchronized reset
# ============================================================================

import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])

# Every assertion loses its gate on the raw core_rst_n port.
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)
top = target / "deming_lpm.sv"
text = top.read_text()
count = text.count("disable iff (core_srst || !core_rst_n)")
if count == 0:
    sys.exit(f"old_condition.py: no assertion of {top} is gated on core_rst_n")
top.write_text(text.replace("disable iff (core_srst || !core_rst_n)", "disable iff (core_srst)"))
print(f"old_condition.py: {count} assertions gated by core_srst alone")
