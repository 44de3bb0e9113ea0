#!/usr/bin/env python3
# ============================================================================
# cell_report.py   Cell counts and areas of a gate netlist
# ============================================================================

import collections
import re
import sys

from layout import cell_sizes

FLAVOURS = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}


def kind(master):
    if master.startswith("fake"):
        return "sram"
    if re.match(r"(SDF|DFF|ASYNC_DFF)", master):
        return "flop"
    if master.startswith("ICG"):
        return "clock gate"
    if re.match(r"(BUF|INV|HB)", master):
        return "buffer or inverter"
    if re.match(r"(TAPCELL|FILLER|DECAP)", master):
        return "physical"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def units(text, areas):
    """Cells and area of each unit, each gate given to the unit of the first
    register or SRAM whose fan-in cone reaches it."""
    cell = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    driver = {}
    inputs = {}
    owner = {}
    for master, name, body in cell.findall(text):
        if master not in areas:
            continue
        name = name.lstrip("\\")
        inputs[name] = (master, [])
        for port, net in pin.findall(body):
            net = net.strip()
            if port in OUTPUT_PINS or (master.startswith("fake") and port.startswith("rd_out")):
                driver[net] = name
            else:
                inputs[name][1].append(net)
        if re.match(r"(SDF|DFF|ASYNC_DFF|fake|ICG)", master) or "." in name:
            owner[name] = name.split(".")[0] if "." in name else "top"

    queue = [name for name in owner]
    while queue:
        name = queue.pop()
        for net in inputs[name][1]:
            source = driver.get(net)
            if source is not None and source not in owner:
                owner[source] = owner[name]
                queue.append(source)

    count = collections.Counter()
    area = collections.Counter()
    for name, (master, _) in inputs.items():
        if master.startswith("fake") or re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        unit = owner.get(name, "ports only")
        count[unit] += 1
        area[unit] += areas[master]
    return count, area


def main():
    netlist = sys.argv[1]
    areas = {cell: width * height for cell, (width, height) in cell_sizes().items()}
    instance = re.compile(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(", re.M)
    counts = collections.Counter()
    for master, _ in instance.findall(open(netlist).read()):
        if master in areas:
            counts[master] += 1

    by_kind = collections.Counter()
    area_by_kind = collections.Counter()
    by_flavour = collections.Counter()
    for master, count in counts.items():
        group = kind(master)
        by_kind[group] += count
        area_by_kind[group] += count * areas[master]
        if group not in ("sram", "physical"):
            flavour = next((name for suffix, name in FLAVOURS.items() if master.endswith(suffix)), "other")
            by_flavour[flavour] += count

    cells = sum(count for group, count in by_kind.items() if group not in ("sram", "physical"))
    cell_area = sum(area for group, area in area_by_kind.items() if group not in ("sram", "physical"))

    print(f"netlist {netlist}")
    print(f"{'group':<22}{'cells':>9}{'area um2':>12}")
    for group in ("logic", "flop", "clock gate", "buffer or inverter", "tie", "physical", "sram"):
        if by_kind[group]:
            print(f"{group:<22}{by_kind[group]:>9}{area_by_kind[group]:>12.1f}")
    print(f"{'standard cells':<22}{cells:>9}{cell_area:>12.1f}")
    print(f"{'threshold':<22}{'cells':>9}{'share':>12}")
    for flavour in ("LVT", "RVT", "SLVT", "other"):
        if by_flavour[flavour]:
            print(f"{flavour:<22}{by_flavour[flavour]:>9}{100.0 * by_flavour[flavour] / cells:>11.1f}%")

    if "--units" in sys.argv[2:]:
        unit_count, unit_area = units(open(netlist).read(), areas)
        print(f"{'unit':<22}{'cells':>9}{'area um2':>12}")
        for unit, number in unit_count.most_common():
            print(f"{unit:<22}{number:>9}{unit_area[unit]:>12.1f}")


if __name__ == "__main__":
    main()
