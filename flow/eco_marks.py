# ============================================================================
# eco_marks.py   Marks of the ECO's buffers over the layout picture
# ============================================================================
import re
import sys

# The picture is drawn at 0.12 um a pixel, centred on the die.
RESOLUTION_UM = 0.12
RADIUS_PX     = 14


def die_size(def_path):
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", line)
            if match:
                return int(match.group(1)) / 1000.0, int(match.group(2)) / 1000.0
    sys.exit(f"eco_marks: no DIEAREA in {def_path}")


def main():
    def_path, width_px, height_px = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    die_width, die_height = die_size(def_path)
    margin_x = (width_px - die_width / RESOLUTION_UM) / 2
    margin_y = (height_px - die_height / RESOLUTION_UM) / 2

    count = 0
    for cells_path in sys.argv[4:]:
        with open(cells_path) as handle:
            for line in handle:
                name, master, x, y = line.split()
                column = margin_x + float(x) / RESOLUTION_UM
                row = margin_y + (die_height - float(y)) / RESOLUTION_UM
                print(f"circle {column:.0f},{row:.0f} {column + RADIUS_PX:.0f},{row:.0f}")
                count += 1
    if count == 0:
        sys.exit("eco_marks: no added cells")


if __name__ == "__main__":
    main()
