#!/usr/bin/env python3
# ============================================================================
# unit_verdict.py   Verdict of one unit test's simulation log
# ============================================================================
"""Read the log of a unit test and print its verdict.

Usage: unit_verdict.py UNIT LOG STATUS

The test passes only where the simulator ended with status 0, the log holds
exactly one count line "[UNIT_tb: ]N passed, M failed" with N above 0 and M
at 0, and no line reports an error or the watchdog. The verdict line is
"unit_UNIT: PASS ..." or "unit_UNIT: FAIL ...".
"""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    unit, log, status = sys.argv[1], Path(sys.argv[2]), sys.argv[3]
    name = f"unit_{unit}"
    if not log.exists():
        print(f"{name}: FAIL no log {log}")
        return 1
    counts = re.compile(rf"^(?:{re.escape(unit)}_tb: )?(\d+) passed, (\d+) failed\s*$")
    found = []
    errors = []
    for line in log.read_text(errors="replace").splitlines():
        match = counts.match(line)
        if match:
            found.append((int(match.group(1)), int(match.group(2))))
        elif re.search(r"\berror\b|watchdog", line, re.IGNORECASE):
            errors.append(line.strip())
    reasons = []
    if status != "0":
        reasons.append(f"the simulator ended with status {status}")
    if len(found) != 1:
        reasons.append(f"{len(found)} count lines, not one")
    elif found[0][1] != 0 or found[0][0] == 0:
        reasons.append(f"{found[0][0]} passed, {found[0][1]} failed")
    if errors:
        reasons.append(f"{len(errors)} error lines, the first: {errors[0]}")
    if reasons:
        print(f"{name}: FAIL " + "; ".join(reasons))
        return 1
    print(f"{name}: PASS {found[0][0]} checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
