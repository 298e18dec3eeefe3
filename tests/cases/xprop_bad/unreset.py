#!/usr/bin/env python3
# ============================================================================
# unreset.py : netlist copy with one block's core reset removed
# ============================================================================

import re
import sys
from pathlib import Path

source, target, instance = sys.argv[1], sys.argv[2], sys.argv[3]

# The instance's synchronous reset pin is tied inactive.
text = Path(source).read_text()
pattern = re.compile(r"(\s%s \((?:(?!\);).)*?\.srst\()core_srst(\))" % re.escape(instance), re.S)
text, count = pattern.subn(r"\g<1>1'b0\g<2>", text)
if count != 1:
    sys.exit(f"unreset.py: {count} reset pins of {instance} in {source}, expected 1")
Path(target).write_text(text)
print(f"unreset.py: core reset of {instance} tied inactive")
