#!/usr/bin/env python3
# ============================================================================
# cut.py : netlist copy with one scan chain cut at its input
# ============================================================================

import re
import sys
from pathlib import Path

source, target, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Every cell pin on the scan input net is tied low; the port stays declared.
text = Path(source).read_text()
text, count = re.subn(r"\.(\w+)\(\s*scan_in\[%d\]\s*\)" % chain, r".\1(1'b0)", text)
if count == 0:
    sys.exit(f"cut.py: no cell pin on scan_in[{chain}] in {source}")
Path(target).write_text(text)
print(f"cut.py: scan_in[{chain}] cut at {count} pins")
