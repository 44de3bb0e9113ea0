#!/usr/bin/env python3
# ============================================================================
# scan_enable_low.py   Deliberate test bug: one scan flop loses scan_en
# ============================================================================

import os
import re
import sys

# A flop whose scan input is its own data net would still shift, so the
# first flop with a separate scan input is taken.
FLOP = re.compile(r"\n (SDF\w+) (\\\S+ |\S+) \(([^;]*)\);")

for path in sys.argv[1:]:
    if not os.path.exists(path):
        continue
    text = open(path).read()
    for flop in FLOP.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", flop.group(3)))
        if pins.get("SI") and pins.get("SI") != pins.get("D"):
            start, end = flop.span(3)
            damaged = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", flop.group(3))
            open(path, "w").write(text[:start] + damaged + text[end:])
            print(f"scan_enable_low: {flop.group(2).strip()} of {path} takes scan_en as 0")
            break
    else:
        sys.exit(f"scan_enable_low: no scan flop in {path}")
