#!/usr/bin/env python3
# ============================================================================
# power_window.py   Power window of a bench run from its RTL log
# ============================================================================

import re
import sys

# The idle window runs from the pipeline enable to the bench's idle check,
# with no camera data and no flush. The full-load window is the line period
# from camera line 1, the first in which every unit of the pipeline has work.
FIRST_LINE = 1
LAST_LINE  = 2


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("idle", "workload"):
        sys.exit("usage: power_window.py idle|workload RTL.log")
    run, path = sys.argv[1], sys.argv[2]
    text = open(path).read()

    enabled = re.search(r"^power_window: pipeline enabled at (\d+) ps$", text, re.M)
    lines = {int(line): int(time) for line, time in
             re.findall(r"^power_window: camera line (\d+) starts at (\d+) ps$", text, re.M)}
    idle_check = re.search(r"^NOTE\s+([\d.]+) ns: idle after setup", text, re.M)

    if run == "idle" and enabled and idle_check:
        start, end = int(enabled.group(1)), int(round(float(idle_check.group(1)) * 1000))
    elif run == "workload" and FIRST_LINE in lines and LAST_LINE in lines:
        start, end = lines[FIRST_LINE], lines[LAST_LINE]
    else:
        sys.exit(f"idle_power: FAIL {path} does not bound the {run} window")
    if end <= start:
        sys.exit(f"idle_power: FAIL the {run} window of {path} is empty")
    print(start, end)


if __name__ == "__main__":
    main()
