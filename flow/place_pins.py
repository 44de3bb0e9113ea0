#!/usr/bin/env python3
# ============================================================================
# place_pins.py   Port placement of alnasl_dse by edge
# ============================================================================

import argparse
import re
import sys

from layout import Layout, macro_sizes, read_settings, tcl_word

TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048
EDGE_TOLERANCE = 0.05


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def snap(value):
    return TRACK_OFFSET + round((value - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH


def free_intervals(low, high, blocked):
    intervals = [(low, high)]
    for start, end in sorted(blocked):
        remaining = []
        for free_low, free_high in intervals:
            if end <= free_low or start >= free_high:
                remaining.append((free_low, free_high))
                continue
            if start > free_low:
                remaining.append((free_low, start))
            if end < free_high:
                remaining.append((end, free_high))
        intervals = remaining
    return intervals


def place_groups(groups, intervals, step):
    """Centre each group of pins on its target inside the nearest free interval."""
    positions = {}
    for names, target in groups:
        span = (len(names) - 1) * step
        best = None
        for low, high in intervals:
            if high - low < span + 2 * step:
                continue
            start = min(max(target - span / 2, low + step), high - step - span)
            distance = abs(start + span / 2 - target)
            if best is None or distance < best[0]:
                best = (distance, start, (low, high))
        if best is None:
            sys.exit(f"place_pins: no room for {names[0]} and {len(names) - 1} more pins")
        _, start, (low, high) = best
        start = snap(start)
        for index, name in enumerate(names):
            positions[name] = start + index * step
        intervals.remove((low, high))
        intervals.extend(free_intervals(low, high, [(start - step, start + span + step)]))
    return positions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("tcl_file")
    arguments = parser.parse_args()

    settings = read_settings("flow/settings.tcl")
    srams = settings["libraries"]["srams"]
    margin = float(settings["floorplan"]["core_margin"])
    channel = float(settings["floorplan"]["channel"])
    horizontal = settings["pins"]["horizontal_layer"]
    vertical = settings["pins"]["vertical_layer"]
    step = int(settings["pins"]["track_step"]) * TRACK_PITCH

    layout = Layout(arguments.def_file)
    boxes = layout.macro_boxes(macro_sizes(srams))
    die_left, die_bottom, die_right, die_top = layout.die
    core = (die_left + margin, die_bottom + margin, die_right - margin, die_top - margin)

    def find(pattern):
        found = sorted((name, box) for name, box in boxes.items() if re.match(pattern, name))
        if not found:
            sys.exit(f"place_pins: no SRAM matches {pattern}")
        return [box for _, box in found]

    # ------------------------------------------------------------------------
    # Free edge intervals
    # ------------------------------------------------------------------------

    north = [(box[0], box[2]) for box in boxes.values() if abs(box[3] - core[3]) < EDGE_TOLERANCE]
    south = [(box[0], box[2]) for box in boxes.values() if abs(box[1] - core[1]) < EDGE_TOLERANCE]
    west = [(box[1], box[3]) for box in boxes.values() if abs(box[0] - core[0]) < EDGE_TOLERANCE]
    east = [(box[1], box[3]) for box in boxes.values() if abs(box[2] - core[2]) < EDGE_TOLERANCE]

    free = {
        "north": free_intervals(core[0], core[2], north),
        "south": free_intervals(core[0], core[2], south),
        "west": free_intervals(core[1], core[3], west),
        "east": free_intervals(core[1], core[3], east),
    }

    # ------------------------------------------------------------------------
    # West: cameras opposite their FIFOs
    # ------------------------------------------------------------------------

    fifos = find(r"^u_cam_fifo_\d[./]u_ram[./]u_macro$")
    west_groups = []
    for camera, box in enumerate(fifos):
        prefix = f"cam{camera}_"
        names = bus(prefix + "data", 32) + [prefix + "valid", prefix + "sol", prefix + "eol", prefix + "ready"]
        west_groups.append((names, (box[1] + box[3]) / 2))
    west_groups.append((["px_clk", "px_rst_n"], fifos[1][3]))

    # ------------------------------------------------------------------------
    # East: descriptor stream around the fabric clock
    # ------------------------------------------------------------------------

    east_names = bus("desc_tdata", 64) + ["desc_tvalid", "desc_tready", "fab_clk", "fab_rst_n", "desc_tlast"]
    east_names += [f"desc_tdata[{bit}]" for bit in range(64, 128)]
    east_groups = [(east_names, (core[1] + core[3]) / 2)]

    # ------------------------------------------------------------------------
    # North: register ring near the middle
    # ------------------------------------------------------------------------

    north_names = bus("ring_in_data", 8) + ["ring_in_valid", "ring_clk", "ring_rst_n", "ring_out_valid"]
    north_names += bus("ring_out_data", 8)
    north_groups = [(north_names, (core[0] + core[2]) / 2)]

    # ------------------------------------------------------------------------
    # South: core clock under the encoder, then the test ports
    # ------------------------------------------------------------------------

    weight = find(r"^u_encoder[./]u_weights[./]u_macro$")[0]
    pin_side = weight[0] if weight[4] in ("N", "FS") else weight[2]
    encoder = [interval for interval in free["south"] if min(abs(interval[0] - pin_side), abs(interval[1] - pin_side)) < channel]
    encoder_centre = sum(encoder[0]) / 2 if encoder else pin_side
    south_groups = [
        (["core_rst_n", "core_clk"], encoder_centre),
        (["scan_clk", "test_mode", "scan_en"], encoder_centre),
        (bus("scan_in", 16), encoder_centre),
        (bus("scan_out", 16), encoder_centre),
    ]

    # ------------------------------------------------------------------------
    # Placement commands
    # ------------------------------------------------------------------------

    placed = {}
    edges = (("west", west_groups), ("east", east_groups), ("north", north_groups), ("south", south_groups))
    for edge, groups in edges:
        for name, position in place_groups(groups, free[edge], step).items():
            if edge == "west":
                placed[name] = (horizontal, die_left, position)
            elif edge == "east":
                placed[name] = (horizontal, die_right, position)
            elif edge == "north":
                placed[name] = (vertical, position, die_top)
            else:
                placed[name] = (vertical, position, die_bottom)

    ports = set(layout.pins)
    missing = sorted(ports - set(placed))
    unknown = sorted(set(placed) - ports)
    if missing or unknown:
        sys.exit(f"place_pins: ports without a side {missing}, names that are no port {unknown}")

    with open(arguments.tcl_file, "w") as output:
        for name in sorted(placed):
            layer, x, y = placed[name]
            output.write(f"place_pin -pin_name {tcl_word(name)} -layer {layer} "
                         f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary\n")


if __name__ == "__main__":
    main()
