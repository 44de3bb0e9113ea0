#!/usr/bin/env python3
# ============================================================================
# cell_models.py   Kit cell models for every threshold flavour
# ============================================================================

import glob
import os
import re
import sys

MODEL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
FLAVOURS = ("R", "L", "SL")
CLOCK_TO_OUTPUT_NS = 0.020


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_models.py OUTPUT.v")
    sources = sorted(glob.glob(os.path.join(MODEL_DIR, "asap7sc7p5t_*_RVT_TT_*.v")))
    sources.append(os.path.join(MODEL_DIR, "empty.v"))
    if len(sources) < 6 or not all(os.path.isfile(path) for path in sources):
        sys.exit(f"cell_models: FAIL the kit's cell models are missing from {MODEL_DIR}")

    # The kit ships the RVT models only, and the LVT and SLVT cells behave alike.
    # Register outputs get a small delay, because every kit delay is zero and a
    # flop behind a deeper zero-delay clock path would otherwise take the value
    # that its neighbour has just stored.
    text = "".join(open(path).read() for path in sources)
    text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1, \2);", text)
    if text.count(f"#({CLOCK_TO_OUTPUT_NS})") < 20:
        sys.exit("cell_models: FAIL the register outputs of the kit's models were not found")
    models = []
    for flavour in FLAVOURS:
        models.append(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text))

    with open(sys.argv[1], "w") as output:
        output.write("".join(models))
    count = len(re.findall(r"^module ", models[0], re.M))
    print(f"cell_models: {count} cells in {len(FLAVOURS)} flavours written to {sys.argv[1]}")


if __name__ == "__main__":
    main()
