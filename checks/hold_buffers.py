#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py   Share of standard-cell area taken by hold buffers
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

from layout import Layout, cell_sizes, read_settings  # noqa: E402

LIMIT_PERCENT = 10.0
LEFT_OUT      = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Hold repair names every buffer that it inserts hold1, hold2 and so on, and
# the ECO's rounds eco_hold_1_7579 and so on.
HOLD_NAME     = re.compile(r"^(hold\d+|eco_hold_\d+_\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    try:
        layout = Layout(arguments.def_file)
        srams = set(read_settings(arguments.settings)["libraries"]["srams"])
    except (OSError, KeyError, ValueError, IndexError) as error:
        sys.exit(f"hold_buffers: FAIL {arguments.def_file} cannot be read: {error}")
    sizes = cell_sizes()
    unknown = sorted({master for master, _ in layout.components.values() if master not in sizes})
    if unknown or not layout.components:
        sys.exit(f"hold_buffers: FAIL no LEF size for {len(unknown)} masters, such as {unknown[:1]}")

    cell_area = 0.0
    hold_area = 0.0
    masters = collections.Counter()
    for name, (master, _) in layout.components.items():
        if master in srams or LEFT_OUT.match(master):
            continue
        width, height = sizes[master]
        cell_area += width * height
        if HOLD_NAME.match(name):
            hold_area += width * height
            masters[master] += 1
    if masters and not all(re.match(r"^(BUF|HB)", master) for master in masters):
        sys.exit(f"hold_buffers: FAIL cells named as hold buffers are not all buffers: {dict(masters)}")

    # One repair meets hold at the slow and the fast corner together, so the
    # buffers and their share are the same at both.
    percent = 100.0 * hold_area / cell_area
    kinds = ", ".join(f"{count} {master}" for master, count in masters.most_common())
    print(f"hold_buffers: {sum(masters.values())} hold buffers ({kinds or 'none'}) in {arguments.def_file}")
    print(f"hold_buffers: {hold_area:.1f} of {cell_area:.1f} um2 of standard cells, {percent:.2f}% at SS and FF")
    if percent >= LIMIT_PERCENT:
        print(f"hold_buffers: FAIL hold buffers take {percent:.2f}% of the standard-cell area, not under {LIMIT_PERCENT:.0f}%")
        sys.exit(1)
    print(f"hold_buffers: PASS {percent:.2f}% under {LIMIT_PERCENT:.0f}%")


if __name__ == "__main__":
    main()
