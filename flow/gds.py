# ============================================================================
# gds.py   GDS of alnasl_dse from the final DEF and the kit's cells
# ============================================================================

import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
LAYER_FILE = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
CELL_GDS = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("R", "L", "SL")]
SRAMS = ["fakeregfile_32x46", "fakeram_256x128", "fakeram_256x64",
         "fakeram7_64x256", "fakeram7_256x34", "fakeram7_256x32"]

METALS = {f"M{number}": layer for number, layer in
          zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
DRAWN, LABEL, PIN = 0, 2, 251


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_def(def_path, top):
    technology = db.Technology()
    technology.load(LAYER_FILE)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [TECH_LEF] + CELL_LEFS + [os.path.join(PLATFORM, "lef", f"{sram}.lef") for sram in SRAMS]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_path, options)
    if not layout.has_cell(top):
        sys.exit(f"gds: {def_path} holds no cell {top}")
    return layout


# The libraries are returned with their cells, which live only as long as
# their layouts.
def read_cells():
    libraries = []
    cells = {}
    for path in CELL_GDS:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            cells.setdefault(cell.name, cell)
    return libraries, cells


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

# Each cell from the LEF abstracts takes the kit's layout in its place, and
# the via cells of the DEF stay as they are. The SRAMs have no layout in the
# kit, so they stay empty and count as black boxes at their LEF pins.
def merge_cells(layout, top, cells):
    missing = []
    for cell in list(layout.each_cell()):
        if cell.name == top:
            continue
        name = cell.name
        if name in SRAMS:
            cell.clear()
        elif name in cells:
            cell.clear()
            cell.copy_tree(cells[name])
        elif "_ASAP7_75t_" in name:
            missing.append(name)
    return missing


# The DEF reader draws the block's pins on the pin datatype only, and the
# metal checks read the drawn datatype, so each pin is copied there.
def copy_pins(layout, top_cell):
    copied = 0
    for name, number in METALS.items():
        pin_index = layout.find_layer(number, PIN)
        if pin_index is None:
            continue
        drawn_index = layout.layer(number, DRAWN)
        for shape in top_cell.shapes(pin_index).each():
            if shape.is_text():
                continue
            top_cell.shapes(drawn_index).insert(shape)
            copied += 1
    return copied


def count_labels(layout, top_cell):
    labels = 0
    for number in METALS.values():
        for datatype in (LABEL, PIN, DRAWN):
            index = layout.find_layer(number, datatype)
            if index is not None:
                labels += sum(1 for shape in top_cell.shapes(index).each() if shape.is_text())
    return labels


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    def_path, gds_path, top = sys.argv[1], sys.argv[2], sys.argv[3]
    layout = read_def(def_path, top)
    libraries, cells = read_cells()
    missing = merge_cells(layout, top, cells)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, first {sorted(missing)[:5]}")
    top_cell = layout.cell(top)
    pins = copy_pins(layout, top_cell)
    labels = count_labels(layout, top_cell)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(gds_path, options)
    print(f"gds: {gds_path} with {pins} pin shapes on the drawn datatype and {labels} labels")


if __name__ == "__main__":
    main()
