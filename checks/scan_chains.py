#!/usr/bin/env python3
# ============================================================================
# scan_chains.py   Chain lengths and polarities traced from the netlist
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Netlist, NetlistError  # noqa: E402

CHAINS = 16


def trace(netlist, index):
    """Return the flops of one chain and the inversions from scan_in to scan_out."""
    net = f"scan_in[{index}]"
    port = f"scan_out[{index}]"
    flops = []
    inversions = 0
    while True:
        reached = netlist.reached(net)
        inputs = [(name, depth) for name, pin, depth in reached if pin == "SI"]
        # The chain ends at the AND gate with test_mode that drives its port.
        for name, pin, depth in reached:
            if inputs or not netlist.cells[name].startswith("AND"):
                continue
            ends = netlist.forward(netlist.pins[name].get("Y", ""))
            if port in ends:
                return flops, inversions + depth + ends[port]
        if len(inputs) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            found = ", ".join(name for name, _ in inputs[:3]) or "no scan input"
            raise NetlistError(f"chain {index} after {where} reaches {found}")
        flop, depth = inputs[0]
        if flop in flops or len(flops) > len(netlist.cells):
            raise NetlistError(f"chain {index} loops at {flop}")
        flops.append(flop)
        inversions += depth + 1
        net = netlist.pins[flop].get("QN", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("header")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        chains = [trace(netlist, index) for index in range(CHAINS)]
    except (OSError, NetlistError) as error:
        sys.exit(f"scan_chains: FAIL {error}")

    scan_flops = {name for name, master in netlist.cells.items() if master.startswith("SDF")}
    chained = {flop for flops, _ in chains for flop in flops}
    if scan_flops - chained:
        sys.exit(f"scan_chains: FAIL {len(scan_flops - chained)} scan flops lie in no chain, "
                 f"such as {sorted(scan_flops - chained)[0]}")

    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    inverts = ", ".join(str(inversions % 2) for _, inversions in chains)
    with open(arguments.header, "w") as header:
        header.write(f"localparam int CHAINS = {CHAINS};\n")
        header.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        header.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")
    for index, (flops, inversions) in enumerate(chains):
        print(f"scan_chains: chain {index:2d}  {len(flops):5d} flops  {inversions:5d} inversions")
    print(f"scan_chains: {len(chained)} flops in {CHAINS} chains written to {arguments.header}")


if __name__ == "__main__":
    main()
