#!/usr/bin/env python3
# ============================================================================
# slvt_share.py   Share of standard cells in the SLVT flavour
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

from layout import Layout, read_settings  # noqa: E402

LIMIT_PERCENT = 25.0
LEFT_OUT      = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR       = re.compile(r"_ASAP7_75t_(R|L|SL)$")
STORAGE       = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
CLOCK_NAME    = re.compile(r"^clkbuf_|^u_clock_reset\.u_mux_\w+\.u_cell$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    try:
        layout = Layout(arguments.def_file)
        srams = set(read_settings(arguments.settings)["libraries"]["srams"])
    except (OSError, KeyError, ValueError, IndexError) as error:
        sys.exit(f"slvt_share: FAIL {arguments.def_file} cannot be read: {error}")

    counts = {"R": 0, "L": 0, "SL": 0}
    clock_slvt = []
    for name, (master, _) in layout.components.items():
        if master in srams or LEFT_OUT.match(master):
            continue
        flavour = FLAVOUR.search(master)
        if flavour is None:
            sys.exit(f"slvt_share: FAIL {master} is neither a kit cell nor an SRAM")
        counts[flavour.group(1)] += 1
        if flavour.group(1) == "SL" and (STORAGE.match(master) or CLOCK_NAME.match(name)):
            clock_slvt.append(name)
    cells = sum(counts.values())
    if cells == 0:
        sys.exit(f"slvt_share: FAIL {arguments.def_file} has no standard cells")

    percent = 100.0 * counts["SL"] / cells
    print(f"slvt_share: {cells} standard cells, {counts['R']} RVT, {counts['L']} LVT, {counts['SL']} SLVT "
          f"in {arguments.def_file}")
    failed = False
    if percent > LIMIT_PERCENT:
        print(f"slvt_share: FAIL SLVT is {percent:.2f}% of the cells, over {LIMIT_PERCENT:.0f}%")
        failed = True
    else:
        print(f"slvt_share: PASS SLVT is {percent:.2f}% of the cells")

    # Flops, latches, clock gates, clock buffers and test clock muxes stay
    # LVT or RVT, since their leakage runs in every mode.
    if clock_slvt:
        print(f"slvt_share: FAIL {len(clock_slvt)} flops or clock cells in SLVT, first {clock_slvt[0]}")
        failed = True
    else:
        print("slvt_share: PASS no flop or clock cell in SLVT")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
