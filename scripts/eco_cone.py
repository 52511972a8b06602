# ============================================================================
# eco_cone.py : fan-in cones of changed registers for the ECO
# ============================================================================
"""Reads the netlist that synthesis made of the new RTL and writes, as Tcl
lists for the ECO stage, the gates that drive the data pins of the changed
registers, back to the registers, macros and ports that feed them."""

import argparse
import fnmatch
import re
import sys

from netlist import Netlist, NetlistError, net_name

MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
PIN = re.compile(r"^\s*PIN\s+(\S+)")
DIRECTION = re.compile(r"^\s*DIRECTION\s+(\S+)\s*;")
END = re.compile(r"^\s*END\s+(\S+)")

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                found = MACRO.match(line)
                if found:
                    macro = found.group(1)
                    directions[macro] = {}
                    continue
                found = PIN.match(line)
                if found and macro:
                    pin = found.group(1)
                    continue
                found = DIRECTION.match(line)
                if found and macro and pin:
                    directions[macro][pin] = found.group(1)
                    continue
                found = END.match(line)
                if found and found.group(1) == pin:
                    pin = None
                elif found and found.group(1) == macro:
                    macro = None
    return directions


def tcl_word(text):
    if text.startswith("\\"):
        text = text[1:]
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    try:
        netlist = Netlist(args.netlist, args.top)
    except NetlistError as error:
        sys.exit("FAIL eco cone: %s" % error)

    # A kept module is flat in the layout, its cells named INSTANCE/CELL, so
    # the cone stops at its outputs.
    drivers = {}
    hierarchy = set()
    for name, (master, pins) in netlist.instances.items():
        if master not in directions:
            try:
                module = Netlist(args.netlist, master)
            except NetlistError:
                sys.exit("FAIL eco cone: no LEF view or module of %s (%s)" % (master, name))
            hierarchy.add(name)
            for port, direction in module.ports.items():
                if direction != "output" or port not in pins:
                    continue
                inner = [(cell, pin) for cell, (cell_master, cell_pins) in module.instances.items()
                         for pin, net in cell_pins.items()
                         if net == port and directions.get(cell_master, {}).get(pin) == "OUTPUT"]
                if len(inner) != 1:
                    sys.exit("FAIL eco cone: output %s of %s has %d drivers" % (port, name, len(inner)))
                drivers[pins[port]] = ("%s/%s" % (name.lstrip("\\"), inner[0][0].lstrip("\\")), inner[0][1])
            continue
        if master in args.macros:
            bus_directions = {pin.split("[")[0]: direction for pin, direction in directions[master].items()}
            for pin, text in pins.items():
                if bus_directions.get(pin) != "OUTPUT":
                    continue
                for bit, net in enumerate(reversed(text.strip("{}").split(","))):
                    drivers[net_name(net)] = (name, "%s[%d]" % (pin, bit))
            continue
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                sys.exit("FAIL eco cone: %s has no pin %s" % (master, pin))
            if direction == "OUTPUT" and net:
                if net in drivers:
                    sys.exit("FAIL eco cone: net %s has two drivers" % net)
                drivers[net] = (name, pin)
    inputs = {name for name, direction in netlist.ports.items() if direction == "input"}

    # changed registers
    registers = [name for name, (master, _) in netlist.instances.items()
                 if SEQUENTIAL.match(master) and any(fnmatch.fnmatchcase(name.lstrip("\\"), pattern)
                                                     for pattern in args.registers)]
    for pattern in args.registers:
        if not any(fnmatch.fnmatchcase(name.lstrip("\\"), pattern) for name in registers):
            sys.exit("FAIL eco cone: no register matches %s" % pattern)

    # backwards from each data pin
    cells = {}
    boundary = {}
    front = [netlist.instances[name][1]["D"] for name in registers]
    seen = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            boundary[net] = ("port", net, "")
            continue
        if net not in drivers:
            sys.exit("FAIL eco cone: net %s has no driver" % net)
        name, pin = drivers[net]
        if "/" in name:
            boundary[net] = ("module", name, pin)
            continue
        master, pins = netlist.instances[name]
        if SEQUENTIAL.match(master):
            boundary[net] = ("register", name, pin)
            continue
        if master in args.macros:
            boundary[net] = ("macro", name, pin)
            continue
        cells[name] = (master, pins)
        for other, other_net in pins.items():
            if directions[master][other] == "INPUT" and other_net:
                front.append(other_net)

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_cone.py from %s\n" % args.netlist)
        out.write("set eco_cone_cells {\n")
        for name in sorted(cells):
            master, pins = cells[name]
            connections = " ".join("%s %s" % (pin, tcl_word(net)) for pin, net in sorted(pins.items()) if net)
            out.write("  {%s %s {%s}}\n" % (tcl_word(name), master, connections))
        out.write("}\n")
        out.write("set eco_cone_inputs {\n")
        for net in sorted(boundary):
            kind, name, pin = boundary[net]
            out.write("  {%s %s %s %s}\n" % (tcl_word(net), kind, tcl_word(name), tcl_word(pin)))
        out.write("}\n")
        out.write("set eco_cone_registers {\n")
        for name in sorted(registers):
            out.write("  {%s %s}\n" % (tcl_word(name), tcl_word(netlist.instances[name][1]["D"])))
        out.write("}\n")

    kinds = {}
    for kind, _, _ in boundary.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print("eco cone: %d registers, %d gates, inputs %s" % (
        len(registers), len(cells), ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items()))))


if __name__ == "__main__":
    main()
