#!/usr/bin/env python3
# ============================================================================
# root_gates_open.py   Deliberate test bug: root clock gates never close
# ============================================================================

import os
import re
import sys

GATE = re.compile(r"(\\u_clock_reset\.u_gate_\w+\.u_cell\s+\([^;]*?\.SE\()[^()]*(\))")

for path in sys.argv[1:]:
    if not os.path.exists(path):
        continue
    text, count = GATE.subn(r"\g<1>1'b1\2", open(path).read())
    if count != 3:
        sys.exit(f"root_gates_open: {count} root gates found in {path}, 3 expected")
    open(path, "w").write(text)
    print(f"root_gates_open: the root gates of {path} take their test enable as 1")
