#!/usr/bin/env python3
# ============================================================================
# utilization.py   Core utilization and outline aspect from a DEF
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

from layout import Layout, cell_sizes  # noqa: E402

TARGET_PERCENT     = 54.0
TOLERANCE_PERCENT  = 1.0
TARGET_ASPECT      = 1.5
ASPECT_TOLERANCE   = 0.01
LEFT_OUT           = re.compile(r"^(FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    try:
        layout = Layout(arguments.def_file)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"utilization: FAIL {arguments.def_file} cannot be read: {error}")
    if not layout.rows or not layout.components:
        sys.exit(f"utilization: FAIL {arguments.def_file} has no rows or no components")

    # Core as the placer takes it from the rows
    sizes = cell_sizes()
    core_x0 = min(x0 for x0, _, _ in layout.rows)
    core_y0 = min(y for _, y, _ in layout.rows)
    core_x1 = max(x1 for _, _, x1 in layout.rows)
    row_height = sizes["TAPCELL_ASAP7_75t_R"][1]
    core_y1 = max(y for _, y, _ in layout.rows) + row_height
    core_width = core_x1 - core_x0
    core_height = core_y1 - core_y0

    # Cells, taps and macros
    used = 0.0
    counted = 0
    unknown = sorted({master for master, _ in layout.components.values() if master not in sizes})
    if unknown:
        sys.exit(f"utilization: FAIL no LEF size for {len(unknown)} masters, such as {unknown[0]}")
    for master, _ in layout.components.values():
        if LEFT_OUT.match(master):
            continue
        width, height = sizes[master]
        used += width * height
        counted += 1

    percent = 100.0 * used / (core_width * core_height)
    aspect = core_width / core_height
    print(f"utilization: core {core_width:.3f} x {core_height:.3f} um, aspect {aspect:.3f}")
    print(f"utilization: {counted} instances of {used:.1f} um2 fill {percent:.2f}% of the core")

    faults = []
    if abs(percent - TARGET_PERCENT) > TOLERANCE_PERCENT:
        faults.append(f"utilization {percent:.2f}% is outside {TARGET_PERCENT:.0f} +- {TOLERANCE_PERCENT:.1f}%")
    if abs(aspect - TARGET_ASPECT) > ASPECT_TOLERANCE * TARGET_ASPECT:
        faults.append(f"aspect {aspect:.3f} is not 3:2 within {100 * ASPECT_TOLERANCE:.0f}%")
    for fault in faults:
        print(f"utilization: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"utilization: PASS {percent:.2f}% in a {aspect:.3f} outline")


if __name__ == "__main__":
    main()
