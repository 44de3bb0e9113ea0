#!/usr/bin/env python3
# ============================================================================
# remove_output.py   Copy of a flat netlist without one output port
# ============================================================================

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"remove_output: {source} has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^\s*output\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;\s*$", re.M)
    match = declaration.search(text)
    if match is None:
        sys.exit(f"remove_output: no output declaration of {port} in {source}")
    width = match.group(1) or ""
    text = declaration.sub(f"  wire {width}{port}_removed;", text, count=1)
    text = re.sub(r"(?<![\w\\$.])" + re.escape(port) + r"(?=\s*[\[\)\s,;])", port + "_removed", text)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
