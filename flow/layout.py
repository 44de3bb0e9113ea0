# ============================================================================
# layout.py   Readers for DEF, LEF sizes and flow settings
# ============================================================================

import glob
import os
import re

PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def read_settings(path):
    """Return {group: {key: value}} from the 'set group(key) value' lines."""
    settings = {}
    text = open(path).read()
    pattern = re.compile(r"^set\s+(\w+)\((\w+)\)\s+(\{[^}]*\}|\S+)", re.M)
    for group, key, value in pattern.findall(text):
        settings.setdefault(group, {})[key] = value.strip("{}").split() if value.startswith("{") else value
    return settings


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------

def macro_sizes(names):
    """Return {macro: (width, height)} in um from the platform's LEF files."""
    sizes = {}
    for name in names:
        text = open(os.path.join(PLATFORM_DIR, "lef", name + ".lef")).read()
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
        sizes[name] = (float(width), float(height))
    return sizes


def cell_sizes():
    """Return {cell: (width, height)} in um for every cell of the platform's LEF files."""
    sizes = {}
    for path in sorted(glob.glob(os.path.join(PLATFORM_DIR, "lef", "*.lef"))):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Layout:
    """Die, rows, components and pins of one DEF file, in um."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self._read(path)

    def _read(self, path):
        section = None
        statement = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) / self.units for word in words if _number(word)]
                    self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    self._row(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                self._component(statement)
            elif section == "PINS":
                self._pin(statement)
            else:
                self._net(statement)
            statement = []

    def _row(self, words):
        x = float(words[3]) / self.units
        y = float(words[4]) / self.units
        columns = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
        step = float(words[11]) / self.units if len(words) > 11 and words[10] == "STEP" else 0.0
        self.rows.append((x, y, x + columns * step))

    def _net(self, words):
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[words[1]] = connections

    def _component(self, words):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                x = float(words[index + 2]) / self.units
                y = float(words[index + 3]) / self.units
                place = (word, x, y, words[index + 5])
        self.components[name] = (master, place)

    def _pin(self, words):
        name = words[1]
        pin = {"direction": None, "layer": None, "box": None, "place": None, "use": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
                numbers = [float(w) / self.units for w in words[index + 2:index + 12] if _number(w)]
                pin["box"] = tuple(numbers[:4])
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
        self.pins[name] = pin

    def macro_boxes(self, sizes):
        """Return {instance: (x0, y0, x1, y1, orientation)} for components whose master is in sizes."""
        boxes = {}
        for name, (master, place) in self.components.items():
            if master not in sizes or place is None:
                continue
            width, height = sizes[master]
            _, x, y, orientation = place
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height, orientation)
        return boxes


def _number(word):
    return re.fullmatch(r"-?\d+(\.\d+)?", word) is not None


def tcl_word(name):
    """Quote a port name for Tcl."""
    return "{" + name + "}" if re.search(r"[\[\]$ ]", name) else name
