# ==========================================================================
# unit_faults.py   Broken copies of the RTL for the unit tests
# ==========================================================================
"""Broken RTL copies that a unit test must fail on.

    unit_faults.py names               the faults
    unit_faults.py unit NAME           the unit test that must fail on NAME
    unit_faults.py file NAME           the RTL file that NAME changes
    unit_faults.py write NAME OUTPUT   writes the broken copy of that file
"""

import sys
from pathlib import Path

RTL = Path(__file__).resolve().parent.parent.parent / "rtl"

# Each fault replaces text that occurs exactly once in its file.
FAULTS = {
    # The request toggle kept through a core reset alone: the core half
    # makes the last access again after the release.
    "ring_request_toggle_kept": (
        "ring", "ring_node.sv",
        "if (crossing_rst) begin\n      request_toggle <= 1'b0;",
        "if (rst) begin\n      request_toggle <= 1'b0;"),
    # Word 4 of the selected recipe written without a recopy.
    "recipe_word4_not_copied": (
        "reg_bank", "reg_bank.sv",
        "(table_address[2:0] <= 3'd4 || table_address[2:0] == 3'd7)",
        "(table_address[2:0] <= 3'd3 || table_address[2:0] == 3'd7)"),
    # The row buffer's restart toggle flips at every rising edge of ENABLE,
    # so two edges before a line start cancel.
    "row_restart_flips_twice": (
        "reg_bank", "reg_bank.sv",
        "if (row_restart_toggle == row_restart_taken) begin",
        "if (1'b1) begin"),
    # A table write before the encoder's copy flips the copy toggle back.
    "recipe_copy_flips_twice": (
        "reg_bank", "reg_bank.sv",
        "&& recipe_write_toggle == encode_recipe_write_taken) begin",
        ") begin"),
    # The flush flag on every entry of a flush line, not on its first.
    "flush_flag_on_every_entry": (
        "front", "stitcher.sv",
        "assign pixel_flush = pixel_first && first_flush;",
        "assign pixel_flush = first_flush && state == STATE_FILL;"),
}


def write(name, output):
    _, file, original, broken = FAULTS[name]
    text = (RTL / file).read_text()
    if text.count(original) != 1:
        sys.exit(f"unit_faults: the text of {name} occurs {text.count(original)} times in rtl/{file}")
    Path(output).write_text(text.replace(original, broken))


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "names":
        print(" ".join(FAULTS))
    elif len(sys.argv) == 3 and sys.argv[1] == "unit" and sys.argv[2] in FAULTS:
        print(FAULTS[sys.argv[2]][0])
    elif len(sys.argv) == 3 and sys.argv[1] == "file" and sys.argv[2] in FAULTS:
        print(FAULTS[sys.argv[2]][1])
    elif len(sys.argv) == 4 and sys.argv[1] == "write" and sys.argv[2] in FAULTS:
        write(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
