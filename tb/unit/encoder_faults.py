# ==========================================================================
# encoder_faults.py   Broken copies of the encoder for its unit test
# ==========================================================================

import sys
from pathlib import Path

SOURCE = Path(__file__).resolve().parent.parent.parent / "rtl" / "encoder.sv"

# Each fault replaces one whole line of rtl/encoder.sv, which must occur
# there exactly once.
FAULTS = {
    "layer2_bank": (
        "  localparam logic LAYER2_BANK = LAYER2_SLOTS % 2 == 1;",
        "  localparam logic LAYER2_BANK = LAYER2_SLOTS % 2 == 0;"),
    "layer3_bank": (
        "  localparam logic LAYER3_BANK = LAYER3_SLOTS % 2 == 1;",
        "  localparam logic LAYER3_BANK = LAYER3_SLOTS % 2 == 0;"),
    "layer2_distance": (
        "  localparam int LAYER2_SLOTS  = (LAYER1_LAST - LAYER2_FIRST + SLOT_CYCLES - 1) / SLOT_CYCLES;",
        "  localparam int LAYER2_SLOTS  = (LAYER1_LAST - LAYER2_FIRST + SLOT_CYCLES - 1) / SLOT_CYCLES + 1;"),
    "word4_tree_cycles": (
        "        weight_file[tree_cycle] <= read_word[64*(tree_cycle % 4) +: 64];",
        "        weight_file[tree_cycle] <= read_word[64*((tree_cycle + tree_cycle / 16) % 4) +: 64];"),
    "column_lane": (
        "            column_weights[tree][column] <= weight_file[tree_cycle][8*column +: 8];",
        "            column_weights[tree][column] <= weight_file[tree_cycle][8*(column ^ (tree_cycle / 18)) +: 8];"),
    "extra_capture": (
        "    if (tag_cycle[PRODUCT_STAGE] == 3'(EXTRA_CYCLE)) begin",
        "    if (tag_cycle[PRODUCT_STAGE] == 3'(EXTRA_CYCLE + 1)) begin"),
    "reset_full_copy": (
        "            copy_index    <= copy_full ? 3'd0 : 3'(WEIGHT_WORDS);",
        "            copy_index    <= 3'd0;"),
    "write_constants_only": (
        "                   | (recipe_write_request != encode_recipe_write_taken)",
        "                   | 1'b0"),
    "enable_constants_only": (
        "  assign copy_full = (restart_request != encode_restart_taken)",
        "  assign copy_full = 1'b0"),
    "constants_word": (
        "  assign copy_word   = (copy_index == 3'(WEIGHT_WORDS)) ? 3'd7 : copy_index;",
        "  assign copy_word   = (copy_index == 3'(WEIGHT_WORDS)) ? 3'd6 : copy_index;"),
    "first_read_old_recipe": (
        "  assign copy_recipe = copy_first ? recipe_requested : recipe_active;",
        "  assign copy_recipe = recipe_active;"),
    "access_copies_constants": (
        "            weight_table_acknowledge <= 1'b0;",
        "            weight_table_acknowledge <= 1'b0; reset_copy <= 1'b1;"),
    "line_not_held": (
        "                      & ~(between_lines & (copy_pending | access_request))",
        "                      & ~(between_lines & access_request)"),
    "load_pending_kept": (
        "      load_pending <= 2'd0;",
        "      load_pending <= {load_pending[0], (control_state == CONTROL_COPY_READ) && (copy_index != 3'(WEIGHT_WORDS))};"),
}


def write(name, output):
    original, broken = FAULTS[name]
    lines = SOURCE.read_text().split("\n")
    hits = [index for index, line in enumerate(lines) if line.rstrip() == original]
    if len(hits) != 1:
        sys.exit(f"encoder_faults: {name}: the line to change occurs {len(hits)} times in {SOURCE}")
    lines[hits[0]] = broken
    Path(output).write_text("\n".join(lines))


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "names":
        print(" ".join(FAULTS))
    elif len(sys.argv) == 4 and sys.argv[1] == "write":
        write(sys.argv[2], sys.argv[3])
    else:
        sys.exit("usage: encoder_faults.py names | encoder_faults.py write NAME OUTPUT.sv")


if __name__ == "__main__":
    main()
