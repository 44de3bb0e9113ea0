# ============================================================================
# congestion.py   Map of global route demand from the route guides
# ============================================================================

import re
import sys

import numpy as np

# Preferred direction and track pitch in um of the signal layers.
LAYERS = {
    "M2": ("horizontal", 0.039),
    "M3": ("vertical",   0.036),
    "M4": ("horizontal", 0.048),
    "M5": ("vertical",   0.048),
    "M6": ("horizontal", 0.064),
    "M7": ("vertical",   0.064),
}


def die_size(def_path):
    with open(def_path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                return units, [int(value) for value in match.groups()]
    sys.exit(f"congestion: no die area in {def_path}")


def read_guides(guide_path):
    with open(guide_path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 5 and fields[4] in LAYERS:
                yield [int(value) for value in fields[:4]], fields[4]


# ----------------------------------------------------------------------------
# Demand over capacity
# ----------------------------------------------------------------------------

# Each guide spans whole gcells, and takes one track in each gcell along its
# layer's direction. Capacity counts every track, straps included, so the map
# reads a little low under the power grid.
def demand_map(guide_path, units, die, gcell):
    columns = int(np.ceil((die[2] - die[0]) / gcell))
    rows = int(np.ceil((die[3] - die[1]) / gcell))
    usage = np.zeros((rows, columns))
    capacity = sum(gcell / units / pitch for _, pitch in LAYERS.values())
    for (x1, y1, x2, y2), layer in read_guides(guide_path):
        first_column, last_column = int(x1 // gcell), int(min(columns - 1, (x2 - 1) // gcell))
        first_row, last_row = int(y1 // gcell), int(min(rows - 1, (y2 - 1) // gcell))
        usage[first_row:last_row + 1, first_column:last_column + 1] += 1
    return usage / capacity


def gcell_size(guide_path):
    sizes = []
    for (x1, y1, x2, y2), _ in read_guides(guide_path):
        sizes.append(min(x2 - x1, y2 - y1))
        if len(sizes) > 2000:
            break
    return int(np.median(sizes))


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Blue is empty, green half full and red full or over.
def colours(share):
    share = np.clip(share, 0.0, 1.0)
    red = np.clip(2 * share - 0.5, 0, 1)
    green = np.clip(1.5 - np.abs(2 * share - 1) * 1.5, 0, 1)
    blue = np.clip(1 - 2 * share, 0, 1)
    return (np.stack([red, green, blue], axis=-1) * 255).astype(np.uint8)


def write_picture(share, image_path, scale):
    picture = np.repeat(np.repeat(colours(share[::-1]), scale, axis=0), scale, axis=1)
    with open(image_path, "wb") as image:
        image.write(f"P6 {picture.shape[1]} {picture.shape[0]} 255\n".encode())
        image.write(picture.tobytes())


def main():
    guide_path, def_path, image_path = sys.argv[1:4]
    units, die = die_size(def_path)
    gcell = gcell_size(guide_path)
    share = demand_map(guide_path, units, die, gcell)
    write_picture(share, image_path, 8)
    print(f"congestion: gcell {gcell / units:.2f} um, peak {share.max():.2f}, "
          f"mean {share.mean():.2f}, {np.count_nonzero(share > 0.9)} gcells over 90%")


if __name__ == "__main__":
    main()
