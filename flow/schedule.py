# ============================================================================
# schedule.py   SRAM clock offsets and their constraint file
# ============================================================================

import sys

LIMIT = 60.0
MARGIN = 10.0
LEAST = 5.0

# The blob table takes its address from the parent table's read, so it must
# not move ahead of the flops with it.
NEVER_EARLY = ("u_blob_merger.u_blobs.u_macro",)


def read_table(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table if line.strip()]


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def plan(slack_path, plan_path):
    rows = []
    for entry in read_table(slack_path):
        read_slack = float(entry["read_slack"])
        write_slack = float(entry["write_slack"])
        if entry["pin"].split("/")[0] in NEVER_EARLY:
            continue
        if read_slack >= MARGIN or write_slack <= MARGIN:
            continue
        offset = min(LIMIT, write_slack - MARGIN, MARGIN - read_slack)
        if offset >= LEAST:
            rows.append((entry["pin"], offset, read_slack, write_slack))

    with open(plan_path, "w") as out:
        out.write("pin\toffset\tread_slack\twrite_slack\n")
        for pin, offset, read_slack, write_slack in rows:
            out.write(f"{pin}\t{offset:.1f}\t{read_slack:.1f}\t{write_slack:.1f}\n")
    print(f"schedule: {len(rows)} SRAM clock pins planned early")


# ----------------------------------------------------------------------------
# Constraint file
# ----------------------------------------------------------------------------

BANNER = """# ============================================================================
# schedule.sdc   SRAM clock offsets of the built core_clk tree
# ============================================================================

# The tree delivers these offsets itself, so they are given as ideal latency
# only while the clocks are ideal.
"""


def write(realized_path, plan_path, sdc_path):
    planned = {row["pin"]: row for row in read_table(plan_path)}
    lines = [BANNER]
    count = 0
    for row in read_table(realized_path):
        offset = float(row["offset"])
        if abs(offset) > LIMIT:
            sys.exit(f"schedule: {row['pin']} is {offset:.1f} ps off, over the limit of {LIMIT:.0f} ps")
        if abs(offset) < 1.0:
            continue
        plan_row = planned[row["pin"]]
        lines.append(f"# {row['pin']} runs {-offset:.0f} ps early, because its read data reached the flops")
        lines.append(f"# with {float(plan_row['read_slack']):.0f} ps of slack while its inputs kept {float(plan_row['write_slack']):.0f} ps.")
        lines.append("if {![info exists ::clock_tree_built] || !$::clock_tree_built} {")
        lines.append(f"    set_clock_latency {offset:.1f} [get_pins {{{row['pin']}}}]")
        lines.append("}")
        lines.append("")
        count += 1
    if count == 0:
        lines.append("# No SRAM read path needed an early clock.")
    with open(sdc_path, "w") as out:
        out.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"schedule: {count} offsets written to {sdc_path}")


if __name__ == "__main__":
    if sys.argv[1] == "plan":
        plan(sys.argv[2], sys.argv[3])
    elif sys.argv[1] == "write":
        write(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit("schedule: plan SLACKS PLAN, or write REALIZED PLAN SDC")
