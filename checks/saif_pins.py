#!/usr/bin/env python3
# ============================================================================
# saif_pins.py   Net activity of a flat netlist rewritten for cell pins
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Netlist, NetlistError  # noqa: E402

LEAST_SHARE = 0.95


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name.lstrip("\\").strip())


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_activity(path, scope):
    """Return the header lines and {net: activity} of the nets directly in scope."""
    header = []
    nets = {}
    stack = []
    in_nets = False
    for line in open(path):
        text = line.strip()
        if text.startswith("(INSTANCE "):
            stack.append(unescape(text.split(None, 1)[1]))
            in_nets = False
        elif text == "(NET":
            in_nets = True
        elif text == ")":
            if in_nets:
                in_nets = False
            elif stack:
                stack.pop()
        elif in_nets and stack == scope:
            match = re.match(r"\((\S+)\s+(\(T0 .*\))\)$", text)
            if match is None:
                raise ValueError(f"unparsed activity line: {text[:100]}")
            nets[unescape(match.group(1))] = match.group(2)
        elif not stack and not text.startswith("(SAIFILE"):
            header.append(text)
    return header, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("activity")
    parser.add_argument("output")
    parser.add_argument("--scope", default="alnasl_dse_tb/dut")
    arguments = parser.parse_args()
    scope = arguments.scope.split("/")

    try:
        netlist = Netlist(arguments.netlist)
        header, nets = read_activity(arguments.activity, scope)
    except (OSError, ValueError, NetlistError) as error:
        sys.exit(f"saif_pins: FAIL {error}")
    if not nets:
        sys.exit(f"saif_pins: FAIL {arguments.activity} has no nets under {arguments.scope}")

    # Each pin takes the activity of its net.
    pins = 0
    missing = 0
    with open(arguments.output, "w") as output:
        output.write("(SAIFILE\n" + "\n".join(header) + "\n")
        for name in scope:
            output.write(f"(INSTANCE {escape(name)}\n")
        output.write("(NET\n")
        for port in netlist.ports:
            if port in nets:
                output.write(f"({escape(port)} {nets[port]})\n")
        output.write(")\n")
        for instance, connections in netlist.pins.items():
            lines = []
            for pin, net in connections.items():
                if not net or "'" in net:
                    continue
                pins += 1
                if net not in nets:
                    missing += 1
                    continue
                lines.append(f"({pin} {nets[net]})")
            if lines:
                output.write(f"(INSTANCE {escape(instance)}\n(NET\n" + "\n".join(lines) + "\n)\n)\n")
        output.write(")\n" * len(scope) + ")\n")

    share = (pins - missing) / pins if pins else 0.0
    print(f"saif_pins: {pins - missing} of {pins} pins given their net's activity ({100 * share:.1f}%)")
    if share < LEAST_SHARE:
        sys.exit(f"saif_pins: FAIL only {100 * share:.1f}% of the pins have activity")


if __name__ == "__main__":
    main()
