#!/usr/bin/env python3
# ============================================================================
# joint_inputs.py   Endpoint slacks with gate inputs of one signal timed
#                   together and one by one
# ============================================================================
"""Set the router's timer's endpoint reports side by side.

The router's timer can time the inputs of a gate that carry one signal as
switching together (its default, "joint") or one by one, as the sign-off's
timer does ("apart"). For every mode and corner the session writes the 300
worst endpoints of each path group under both settings. This script gives,
for each mode, corner and check, the worst slack under each setting, how
many endpoints of both lists move by more than 1 ps, the largest move and
the endpoint with the least slack among those that move.

Usage: joint_inputs.py SESSION_DIR OUT_FILE MODE_CORNER...

It fails on a missing report, an empty one or a line that it cannot read.
"""

import re
import sys
from pathlib import Path

GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (\S.*?)\s*$")
ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)\s*$")
SKIPPED = re.compile(r"^(\s*|Endpoint\s+Delay\s+Delay\s+Slack|\s+Required Actual|-+)$")

MOVE_PS = 1.0


def read_report(path):
    """Endpoint slacks (ps) by (group, endpoint) of one -format end report."""
    if not path.exists():
        sys.exit(f"joint_inputs: {path} is missing")
    slacks = {}
    group = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = GROUP.match(line)
        if match:
            group = match.group(2)
            continue
        match = ENDPOINT.match(line)
        if match:
            if group is None:
                sys.exit(f"joint_inputs: {path}:{number} has an endpoint before any group")
            slacks[(group, match.group(1))] = float(match.group(5))
            continue
        if SKIPPED.match(line):
            continue
        sys.exit(f"joint_inputs: {path}:{number} cannot be read: {line!r}")
    if not slacks:
        sys.exit(f"joint_inputs: {path} lists no endpoint")
    return slacks


def row(mode_corner, check, joint, apart):
    common = [key for key in joint if key in apart]
    moves = sorted((joint[key] - apart[key], key) for key in common)
    moved = [(joint[key], move, key) for move, key in moves if abs(move) > MOVE_PS]
    largest = min(moves)[0] if moves else 0.0
    closest = min(moved) if moved else None
    mode, corner = mode_corner.split("_")
    return [
        mode, corner, check,
        f"{min(joint.values()):.1f}", f"{min(apart.values()):.1f}",
        str(len(common)), str(len(moved)), f"{largest:+.1f}",
        "none" if closest is None else f"{closest[2][1]} {closest[0]:.1f} ({closest[1]:+.1f})",
    ]


def table(rows, header):
    widths = [max(len(cells[column]) for cells in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in rows]
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    sessions = Path(sys.argv[1])
    out = Path(sys.argv[2])
    rows = []
    for mode_corner in sys.argv[3:]:
        for check in ("setup", "hold"):
            joint = read_report(sessions / f"{mode_corner}_{check}_joint1.rpt")
            apart = read_report(sessions / f"{mode_corner}_{check}_joint0.rpt")
            if {group for group, _ in joint} != {group for group, _ in apart}:
                sys.exit(f"joint_inputs: {mode_corner} {check} lists other path groups under each setting")
            rows.append(row(mode_corner, check, joint, apart))
    header = ["mode", "corner", "check", "worst joint", "worst apart", "endpoints",
              f"moved >{MOVE_PS:.0f}", "largest move", "least slack that moved, joint (move)"]
    text = [
        "Endpoint slacks of the router's timer with the inputs of a gate that carry one",
        "signal timed as switching together (joint) and one by one (apart), on the",
        "300 worst endpoints of each path group under both settings (ps). A move is",
        "joint minus apart; endpoints that only one list holds are not compared.",
        "",
    ] + table(rows, header)
    out.write_text("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
