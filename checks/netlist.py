# ============================================================================
# netlist.py   Reader of flat gate-level Verilog netlists
# ============================================================================

import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "SN", "CON", "H", "L"}
REPEATER = re.compile(r"^(BUF|INV|HB)")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
KEYWORDS = {"module", "wire", "reg", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Netlist:
    """Instances of one flat module, with the pins on each net."""

    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.ports = []
        self._read(path)

    def _read(self, path):
        text = open(path).read()
        if "endmodule" not in text:
            raise NetlistError(f"{path} has no endmodule")
        body = text[:text.rindex("endmodule")]
        for statement in body.split(";"):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self._port(words[1])
                continue
            if words[0] == "assign":
                raise NetlistError(f"{path} joins nets by assign, which this reader does not follow")
            if words[0] in KEYWORDS:
                continue
            match = INSTANCE.match(statement)
            if match is None:
                raise NetlistError(f"unparsed statement: {' '.join(statement.split())[:120]}")
            master, name, ports = match.groups()
            name = name.strip()
            connections = {pin: (net or "").strip() for pin, net in CONNECTION.findall(ports)}
            self.cells[name] = master
            self.pins[name] = connections
            for pin, net in connections.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def _port(self, declaration):
        bus = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", declaration.strip())
        if bus is None:
            self.ports.append(declaration.strip())
            return
        high, low, name = int(bus.group(1)), int(bus.group(2)), bus.group(3)
        for index in range(min(high, low), max(high, low) + 1):
            self.ports.append(f"{name}[{index}]")

    def forward(self, net):
        """Nets that a net drives directly or through repeaters, each with the inversions on the way."""
        found = {net: 0}
        pending = [net]
        while pending:
            current = pending.pop()
            for name, pin in self.loads.get(current, []):
                master = self.cells[name]
                output = self.pins[name].get("Y", "")
                if pin == "A" and REPEATER.match(master) and output not in found:
                    found[output] = found[current] + master.startswith("INV")
                    pending.append(output)
        return found

    def reached(self, net):
        """Pins other than repeater inputs that a net reaches, each with the inversions on the way."""
        found = []
        for current, inversions in self.forward(net).items():
            for name, pin in self.loads.get(current, []):
                if not (pin == "A" and REPEATER.match(self.cells[name])):
                    found.append((name, pin, inversions))
        return found
