#!/usr/bin/env python3
# ============================================================================
# stack_ir.py : static drop of the stack's own M8/M9 grid, from the assumed
#               bumps to the copies' M7 pins
# ============================================================================
"""The stack's share of the static IR drop (Kakapo-LDPC specification,
"Power grid and IR drop"): the drop from the assumed bumps, through the M9
straps, the V8 arrays, the M8 straps and the V7 arrays, to the copies' M7
pins. The block's own IR run is fed at those same points, so the two
shares add up.

Each copy draws its power evenly over the V7 arrays that join the stack's
M8 straps to its M7 pins. Sheet and cut resistances are the ones that the
sign-off takes for ASAP7 above M6 (0.401 ohm a square; 8.2 ohm a V7 cut,
6.3 ohm a V8 cut). The network is solved exactly (nodal analysis).

    stack_ir.py --def FINAL.DEF --sources POWER.toml --power-mw P
                [--copies 8] [--volts 0.7] [--limit-pct 2.0]
"""

import argparse
import re
import sys
import tomllib

import numpy

SHEET_OHMS = {"M8": 0.401, "M9": 0.401}
CUT_OHMS = {"V7": 8.2, "V8": 6.3}

failures = 0


def verdict(name, ok, detail):
    global failures
    print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
    if not ok:
        failures += 1


def stop(message):
    print("FAIL stack ir: %s" % message)
    sys.exit(1)


def read_def(path):
    """Units, via definitions {name: (bottom, cut, top, cuts)}, copy boxes and
    the special wiring of each supply net."""
    units, vias, copies, nets = None, {}, [], {}
    section, net = None, None
    stripe = re.compile(r"(?:\+ ROUTED|NEW)\s+(M\d)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(?:\(\s*(\S+)\s+(\S+)\s*\)|(\S+))")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif re.match(r"^(VIAS|COMPONENTS|SPECIALNETS)\b", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "VIAS" and line.strip().startswith("-"):
                name = line.split()[1]
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
                if layers and rowcol:
                    vias[name] = (layers.group(1), layers.group(2), layers.group(3),
                                  int(rowcol.group(1)) * int(rowcol.group(2)))
                else:
                    # A via drawn cut by cut
                    cuts = re.findall(r"\+ RECT (V\d)\b", line)
                    metals = sorted(set(re.findall(r"\+ RECT (M\d)\b", line)))
                    if cuts and len(metals) == 2 and len(set(cuts)) == 1:
                        vias[name] = (metals[0], cuts[0], metals[1], len(cuts))
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+kakapo\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    copies.append((match.group(1), int(match.group(2)), int(match.group(3))))
            elif section == "SPECIALNETS":
                if match := re.match(r"\s*-\s+(\S+)", line):
                    net = match.group(1)
                    nets.setdefault(net, {"stripes": [], "vias": []})
                if net and (match := stripe.search(line)):
                    layer, width, x1, y1 = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
                    if match.group(7):
                        nets[net]["vias"].append((match.group(7), x1, y1))
                    else:
                        x2 = x1 if match.group(5) == "*" else int(match.group(5))
                        y2 = y1 if match.group(6) == "*" else int(match.group(6))
                        nets[net]["stripes"].append((layer, width, x1, y1, x2, y2))
    if units is None:
        stop("%s has no UNITS" % path)
    return units, vias, copies, nets


def solve(units, vias, copies, wiring, bumps, amps_per_copy, copy_size):
    """Worst drop in volts, its place and the number of nodes and sinks."""
    m9 = [(x1, min(y1, y2), max(y1, y2), width) for layer, width, x1, y1, x2, y2 in wiring["stripes"]
          if layer == "M9" and x1 == x2]
    m8 = [(y1, min(x1, x2), max(x1, x2), width) for layer, width, x1, y1, x2, y2 in wiring["stripes"]
          if layer == "M8" and y1 == y2]
    if not m9 or not m8:
        stop("no vertical M9 or horizontal M8 straps in the supply wiring")

    def on_m9(x, y):
        return [index for index, (sx, low, high, width) in enumerate(m9)
                if abs(x - sx) * 2 <= width and low <= y <= high]

    def on_m8(x, y):
        return [index for index, (sy, low, high, width) in enumerate(m8)
                if abs(y - sy) * 2 <= width and low <= x <= high]

    nodes = {}

    def node(key):
        if key not in nodes:
            nodes[key] = len(nodes)
        return nodes[key]

    m9_points = {index: set() for index in range(len(m9))}
    m8_points = {index: set() for index in range(len(m8))}
    edges = []  # (node a, node b, ohms)
    sinks = {}  # node -> copy name

    # V8 arrays join an M8 strap to an M9 strap; V7 arrays over a copy join
    # an M8 strap to the copy's M7 pins, where the copy draws its current.
    for name, x, y in wiring["vias"]:
        if name not in vias:
            stop("via %s is not defined in the DEF" % name)
        bottom, cut, top, cuts = vias[name]
        if cut == "V8":
            strap9, strap8 = on_m9(x, y), on_m8(x, y)
            if len(strap9) != 1 or len(strap8) != 1:
                continue  # a strip's stack down to its own M7, which feeds no copy
            m9_points[strap9[0]].add(y)
            m8_points[strap8[0]].add(x)
            edges.append((node(("M9", strap9[0], y)), node(("M8", strap8[0], x)), CUT_OHMS["V8"] / cuts))
        elif cut == "V7":
            owner = [copy for copy, cx, cy in copies
                     if cx <= x <= cx + copy_size[0] and cy <= y <= cy + copy_size[1]]
            strap8 = on_m8(x, y)
            if len(owner) != 1 or len(strap8) != 1:
                continue  # a strip's own M7 straps
            m8_points[strap8[0]].add(x)
            pin = node(("M7", owner[0], x, y))
            edges.append((node(("M8", strap8[0], x)), pin, CUT_OHMS["V7"] / cuts))
            sinks[pin] = owner[0]

    sources = set()
    for x, y in bumps:
        strap9 = on_m9(x, y)
        if len(strap9) != 1:
            stop("bump point (%g, %g) is on no M9 strap of the net" % (x / units, y / units))
        m9_points[strap9[0]].add(y)
        sources.add(node(("M9", strap9[0], y)))

    for index, points in m9_points.items():
        ordered = sorted(points)
        width = m9[index][3]
        for low, high in zip(ordered, ordered[1:]):
            edges.append((node(("M9", index, low)), node(("M9", index, high)),
                          SHEET_OHMS["M9"] * (high - low) / width))
    for index, points in m8_points.items():
        ordered = sorted(points)
        width = m8[index][3]
        for low, high in zip(ordered, ordered[1:]):
            edges.append((node(("M8", index, low)), node(("M8", index, high)),
                          SHEET_OHMS["M8"] * (high - low) / width))

    if not sinks or not sources:
        stop("%d sinks and %d sources found" % (len(sinks), len(sources)))
    per_copy = {}
    for pin, copy in sinks.items():
        per_copy[copy] = per_copy.get(copy, 0) + 1

    size = len(nodes)
    conductance = numpy.zeros((size, size))
    for a, b, ohms in edges:
        g = 1.0 / ohms
        conductance[a, a] += g
        conductance[b, b] += g
        conductance[a, b] -= g
        conductance[b, a] -= g
    current = numpy.zeros(size)
    for pin, copy in sinks.items():
        current[pin] = -amps_per_copy / per_copy[copy]

    # The bumps are held at the supply: solve for the drop at the other nodes.
    free = numpy.array([index for index in range(size) if index not in sources])
    drop = numpy.zeros(size)
    try:
        drop[free] = numpy.linalg.solve(conductance[numpy.ix_(free, free)], -current[free])
    except numpy.linalg.LinAlgError:
        stop("the grid is not in one piece: the network has no solution")
    keys = {index: key for key, index in nodes.items()}
    worst = max(sinks, key=lambda pin: drop[pin])
    return drop[worst], keys[worst], size, len(sinks), per_copy


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sources", required=True, help="TOML with [power] sources.NET = [[layer, x, y], ...]")
    parser.add_argument("--power-mw", type=float, required=True, help="power of one copy")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--copy-size", type=float, nargs=2, default=(146.88, 293.76), help="um")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    options = parser.parse_args()

    try:
        units, vias, copies, nets = read_def(options.def_path)
        with open(options.sources, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        stop(str(error))
    verdict("copies", len(copies) == options.copies, "%d kakapo instances in the DEF" % len(copies))
    copy_size = (round(options.copy_size[0] * units), round(options.copy_size[1] * units))
    amps = options.power_mw / 1000.0 / options.volts

    for net in ("VDD", "VSS"):
        if net not in nets or net not in sources:
            verdict("drop/%s" % net, False, "no special wiring or no sources for %s" % net)
            continue
        bumps = []
        for layer, x, y in sources[net]:
            if layer != "M9":
                stop("source on %s: only M9 bumps are modelled" % layer)
            bumps.append((round(x * units), round(y * units)))
        drop, where, size, count, per_copy = solve(units, vias, copies, nets[net], bumps, amps, copy_size)
        if len(per_copy) != options.copies:
            verdict("sinks/%s" % net, False, "V7 arrays found over %d copies" % len(per_copy))
        share = 100.0 * drop / options.volts
        verdict("drop/%s" % net, share <= options.limit_pct,
                "%.3f %% (at most %g), %.2f mV at %s V7 (%.3f, %.3f); %d nodes, %d V7 arrays, %d bump points, "
                "%.1f mA a copy" % (share, options.limit_pct, drop * 1e3, where[1], where[2] / units, where[3] / units,
                                    size, count, len(bumps), amps * 1e3))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
