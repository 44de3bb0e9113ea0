#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py   Placed layout held to the floorplan and scan plan
# ============================================================================

import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

from layout import Layout, cell_sizes, read_settings  # noqa: E402

LEAST_CHANNEL = 14.0
UTILIZATION_TOLERANCE = 0.015
ASPECT_TOLERANCE = 0.01
GROUP_HEIGHT_SHARE = 2.0 / 3.0 + 0.02
TOP_SIGNAL_LAYER = 7
ORIENTATIONS = {"N", "FN", "S", "FS"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "SN", "CON", "H", "L"}
EPSILON = 0.001

PIN_SIDES = (
    (r"^cam\d_", "west"),
    (r"^px_(clk|rst_n)$", "west"),
    (r"^(desc_|fab_)", "east"),
    (r"^ring_", "north"),
    (r"^(core_clk|core_rst_n|scan_|test_mode)", "south"),
)


class Report:

    def __init__(self):
        self.failed = 0

    def check(self, name, faults, summary):
        if faults:
            self.failed += 1
            print(f"FAIL  {name:<14} {faults[0]}")
            for fault in faults[1:10]:
                print(f"      {'':<14} {fault}")
            if len(faults) > 10:
                print(f"      {'':<14} and {len(faults) - 10} more")
        else:
            print(f"PASS  {name:<14} {summary}")


def gap(low_a, high_a, low_b, high_b):
    """Distance between two intervals, negative where they overlap."""
    return max(low_b - high_a, low_a - high_b)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    layout = Layout(arguments.def_file)
    sizes = cell_sizes()
    report = Report()

    margin = float(settings["floorplan"]["core_margin"])
    die = layout.die
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    srams = set(settings["libraries"]["srams"])
    macros = layout.macro_boxes({name: sizes[name] for name in srams if name in sizes})

    # ------------------------------------------------------------------------
    # Outline and utilization
    # ------------------------------------------------------------------------

    aspect = float(settings["floorplan"]["aspect"])
    faults = []
    if abs(core_width / core_height - aspect) > ASPECT_TOLERANCE * aspect:
        faults.append(f"core {core_width:.2f} x {core_height:.2f} um is not {aspect}:1")
    report.check("outline", faults, f"core {core_width:.2f} x {core_height:.2f} um")

    used = 0.0
    unknown = set()
    for master, place in layout.components.values():
        if master not in sizes:
            unknown.add(master)
            continue
        if re.match(r"(FILLER|DECAP)", master):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = used / (core_width * core_height)
    target = float(settings["floorplan"]["utilization"])
    faults = [f"utilization {100 * utilization:.1f}% against {100 * target:.0f}%"] \
        if abs(utilization - target) > UTILIZATION_TOLERANCE else []
    faults += [f"no size for cell {master}" for master in sorted(unknown)]
    report.check("utilization", faults, f"{100 * utilization:.1f}% of the core")

    # ------------------------------------------------------------------------
    # SRAMs
    # ------------------------------------------------------------------------

    faults = [f"{name} has orientation {box[4]}" for name, box in sorted(macros.items()) if box[4] not in ORIENTATIONS]
    faults += [f"{name} lies outside the core" for name, box in sorted(macros.items())
               if box[0] < core[0] - EPSILON or box[1] < core[1] - EPSILON
               or box[2] > core[2] + EPSILON or box[3] > core[3] + EPSILON]
    if len(macros) != 21:
        faults.append(f"{len(macros)} SRAMs placed, 21 expected")
    report.check("srams", faults, f"{len(macros)} SRAMs inside the core, flipped only")

    faults = []
    for (name_a, a), (name_b, b) in itertools.combinations(sorted(macros.items()), 2):
        across_x = gap(a[0], a[2], b[0], b[2])
        across_y = gap(a[1], a[3], b[1], b[3])
        if across_x < -EPSILON and across_y < -EPSILON:
            faults.append(f"{name_a} overlaps {name_b}")
        elif across_y < -EPSILON and EPSILON < across_x < LEAST_CHANNEL - EPSILON:
            faults.append(f"{name_a} and {name_b} leave a channel of {across_x:.2f} um")
        elif across_x < -EPSILON and EPSILON < across_y < LEAST_CHANNEL - EPSILON:
            faults.append(f"{name_a} and {name_b} leave a channel of {across_y:.2f} um")
    for name, box in sorted(macros.items()):
        for side, distance in (("west", box[0] - core[0]), ("south", box[1] - core[1]),
                               ("east", core[2] - box[2]), ("north", core[3] - box[3])):
            if EPSILON < distance < LEAST_CHANNEL - EPSILON:
                faults.append(f"{name} stands {distance:.2f} um off the {side} edge")
    report.check("channels", faults, f"every channel 0 or at least {LEAST_CHANNEL} um")

    groups = []
    for name, box in macros.items():
        joined = [group for group in groups if any(
            gap(box[0], box[2], other[0], other[2]) < EPSILON and gap(box[1], box[3], other[1], other[3]) < EPSILON
            for other in group.values())]
        merged = {name: box}
        for group in joined:
            merged.update(group)
            groups.remove(group)
        groups.append(merged)
    faults = []
    tallest = 0.0
    for group in groups:
        height = max(box[3] for box in group.values()) - min(box[1] for box in group.values())
        tallest = max(tallest, height)
        if height > GROUP_HEIGHT_SHARE * core_height:
            faults.append(f"group of {', '.join(sorted(group))} is {height:.1f} um tall")
    report.check("sram groups", faults, f"{len(groups)} groups, the tallest {tallest:.1f} um")

    # ------------------------------------------------------------------------
    # Keep-outs
    # ------------------------------------------------------------------------

    halo = float(settings["floorplan"]["row_halo"])
    faults = []
    for name, (master, place) in layout.components.items():
        if master in srams or place is None or master not in sizes:
            continue
        width, height = sizes[master]
        x, y = place[1], place[2]
        for macro, box in macros.items():
            if (x < box[2] + halo - EPSILON and x + width > box[0] - halo + EPSILON
                    and y < box[3] + halo - EPSILON and y + height > box[1] - halo + EPSILON):
                faults.append(f"{name} lies in the keep-out of {macro}")
    unplaced = [name for name, (master, place) in layout.components.items() if place is None]
    faults += [f"{name} is not placed" for name in unplaced[:5]]
    report.check("keep-outs", faults, f"no cell within {halo} um of an SRAM")

    # ------------------------------------------------------------------------
    # Pins and layers
    # ------------------------------------------------------------------------

    faults = []
    sides = {}
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = pin["place"]
        side = min((("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)),
                   key=lambda entry: entry[1])[0]
        sides[name] = (side, x, y)
        wanted = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, name)), None)
        if wanted is None:
            faults.append(f"{name} has no planned side")
        elif side != wanted:
            faults.append(f"{name} is on the {side} edge, planned {wanted}")
    for camera in range(3):
        upper = max((y for name, (_, _, y) in sides.items() if name.startswith(f"cam{camera}_")), default=0)
        lower = min((y for name, (_, _, y) in sides.items() if name.startswith(f"cam{camera + 1}_")), default=0)
        if upper >= lower:
            faults.append(f"camera {camera} pins are not south of camera {camera + 1}")
    middle = (die[0] + die[2]) / 2
    if "core_clk" in sides and abs(sides["core_clk"][1] - middle) > core_width / 6:
        faults.append(f"core_clk at x {sides['core_clk'][1]:.1f} um is far from the middle")
    ring_x = [x for name, (_, x, _) in sides.items() if name.startswith("ring_")]
    if ring_x and abs(sum(ring_x) / len(ring_x) - middle) > core_width / 4:
        faults.append("the ring pins are far from the middle of the north edge")
    report.check("pins", faults, f"{len(sides)} ports on their planned edges")

    faults = []
    layers = settings["place"]["signal_layers"].split("-") + [settings["pins"]["horizontal_layer"],
                                                             settings["pins"]["vertical_layer"]]
    layers += [pin["layer"] for pin in layout.pins.values() if pin["layer"] and pin["use"] not in ("POWER", "GROUND")]
    for layer in sorted(set(layers)):
        if int(layer.lstrip("M")) > TOP_SIGNAL_LAYER:
            faults.append(f"signals may use {layer}")
    report.check("layers", faults, f"signals on {settings['place']['signal_layers']}, pins on M{TOP_SIGNAL_LAYER} and below")

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------

    pin_net = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            pin_net[connection] = net

    def driver(net):
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN" or pin in OUTPUT_PINS:
                return inst, pin
        return None

    def master(inst):
        return layout.components[inst][0] if inst in layout.components else ""

    def domain(flop):
        point = (flop, "CLK")
        for _ in range(64):
            source = driver(pin_net.get(point, ""))
            if source is None:
                return None
            inst, _ = source
            if inst == "PIN":
                return source[1]
            if master(inst).startswith("ICG"):
                point = (inst, "CLK")
            elif re.match(r"(BUF|INV|HB)", master(inst)):
                point = (inst, "A")
            else:
                return inst
        return None

    def source_flop(flop):
        point = (flop, "D")
        for _ in range(64):
            source = driver(pin_net.get(point, ""))
            if source is None or source[0] == "PIN":
                return None
            inst = source[0]
            if master(inst).startswith(("SDF", "DFF")):
                return inst
            if not re.match(r"(BUF|INV|HB)", master(inst)):
                return None
            point = (inst, "A")
        return None

    def reach(net):
        """The pins that a net reaches directly or through repeaters."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in layout.nets.get(current, []):
                if inst != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", master(inst)):
                    pending.append(pin_net.get((inst, "Y")))
                elif inst != "PIN" and pin not in OUTPUT_PINS:
                    found.append((inst, pin))
        return found

    flops = {name for name, (cell, _) in layout.components.items() if cell.startswith("SDF")}
    chains = int(settings["scan"]["chains"])
    faults = []
    seen = set()
    lengths = []
    for index in range(chains):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        end = None
        while net is not None and len(chain) <= len(flops):
            reached = reach(net)
            loads = [inst for inst, pin in reached if pin == "SI" and inst in flops and inst not in chain]
            if loads:
                chain.append(loads[0])
                net = pin_net.get((loads[0], "QN"))
                continue
            gates = [inst for inst, pin in reached if pin == "A" and master(inst).startswith("AND")]
            if gates:
                gate = gates[0]
                if pin_net.get((gate, "B")) != pin_net.get(("PIN", "test_mode")):
                    faults.append(f"chain {index} output gate {gate} is not gated by test_mode")
                end = pin_net.get((gate, "Y"))
            break
        if end is None or ("PIN", f"scan_out[{index}]") not in layout.nets.get(end, []):
            faults.append(f"chain {index} does not reach scan_out[{index}]")
        domains = {domain(flop) for flop in chain}
        if len(domains) > 1:
            faults.append(f"chain {index} crosses the domains {', '.join(sorted(str(d) for d in domains))}")
        if chain:
            last = chain[-1]
            before = source_flop(last)
            if before is not None and domain(before) != domain(last):
                faults.append(f"chain {index} ends on the first stage {last}")
        seen.update(chain)
        lengths.append(len(chain))
    missing = flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    fanout = int(settings["scan"]["enable_fanout"])
    enable_loads = [connection for connection in layout.nets.get("scan_en", []) if connection[0] != "PIN"]
    if len(enable_loads) > fanout:
        faults.append(f"scan_en drives {len(enable_loads)} pins, more than {fanout}")
    summary = f"{chains} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
    report.check("scan chains", faults, summary)

    if report.failed:
        print(f"floorplan_check: {report.failed} checks failed")
        sys.exit(1)
    print("floorplan_check: all checks passed")


if __name__ == "__main__":
    main()
