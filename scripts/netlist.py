# ============================================================================
# netlist.py : flat gate-level netlist reader for the check scripts
# ============================================================================

import re
import sys

INSTANCE = re.compile(
    r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;",
    re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+?)\s*=\s*(\S+?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output|inout)\b")
IDENTIFIER = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)\s*$")


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text.replace(" ", "")


def pin_directions(model_files):
    """Cell name to {pin: direction}, read from Verilog cell models."""
    cells = {}
    for path in model_files:
        with open(path) as handle:
            source = re.sub(r"//[^\n]*", "", handle.read())
        for name, header, body in MODULE.findall(source):
            pins = {}
            for statement in (header + ";" + body).split(";"):
                direction = None
                for piece in statement.split(","):
                    keyword = DIRECTION.match(piece)
                    if keyword:
                        direction = keyword.group(1)
                    pin = IDENTIFIER.search(re.sub(r"\[[^\]]*\]", "", piece))
                    if direction and pin:
                        pins[pin.group(1)] = direction
            cells[name] = pins
    return cells


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
        if not start:
            raise NetlistError("module %s not found in %s" % (top, path))
        end = text.find("endmodule", start.end())
        if end < 0:
            raise NetlistError("module %s has no endmodule" % top)
        body = text[start.end():end]

        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(body):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    self.ports["%s[%d]" % (name, bit)] = direction
            else:
                self.ports[name] = direction

        self.instances = {}
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections)}
            self.instances[name] = (cell, pins)

        self.assigns = [(net_name(left), net_name(right)) for left, right in ASSIGN.findall(body)]
        if not self.instances:
            raise NetlistError("no instances read from %s" % path)

    def connectivity(self, directions):
        """Drivers and loads of every net: net -> [(instance, cell, pin)]."""
        drivers = {}
        loads = {}
        missing = set()
        for name, (cell, pins) in self.instances.items():
            cell_pins = directions.get(cell)
            if cell_pins is None:
                if pins:
                    missing.add(cell)
                continue
            for pin, net in pins.items():
                direction = cell_pins.get(pin)
                if direction is None:
                    raise NetlistError("pin %s of %s (%s) is not in its model" % (pin, cell, name))
                table = drivers if direction == "output" else loads
                table.setdefault(net, []).append((name, cell, pin))
        return drivers, loads, missing


def fail_and_exit(message):
    print("FAIL %s" % message)
    sys.exit(1)
