#!/usr/bin/env python3
# ============================================================================
# check_views.py : timing view boundary arcs against the routed block
# ============================================================================

import argparse
import sys

import liberty

TOLERANCE_PS = 10.0
CONSTRAINTS = {"setup_rising": "setup", "hold_rising": "hold"}
DELAYS = {"rising_edge": "rising", "falling_edge": "falling"}

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--plan", help="write the arcs for the timing session to this file")
parser.add_argument("--figures", help="compare with the figures of the timing session")
parser.add_argument("--slew", type=float, default=10.0, help="port and clock transition, ps")
parser.add_argument("--load", type=float, default=23.04, help="output load, fF")
parser.add_argument("--delay-derate", type=float, default=1.0,
                    help="late cell-delay derate that the level above applies to the view's delay arcs")
args = parser.parse_args()


def stop(message):
    print("FAIL %s views: %s" % (args.corner, message))
    sys.exit(1)


try:
    root = liberty.parse(args.lib)
    library = root.groups[0]
    cell = library.find("cell")[0]
    tables = liberty.templates(library)
except (OSError, IndexError, liberty.LibertyError) as error:
    stop("%s unreadable: %s" % (args.lib, error))

pins = list(cell.find("pin"))
for bus in cell.find("bus"):
    pins.extend(bus.find("pin"))

# ---------------------------------------------------------------- view arcs
# arcs[(port, kind, clock)] = {transition: [values]}
point = {"related_pin_transition": args.slew, "constrained_pin_transition": args.slew,
         "input_net_transition": args.slew, "total_output_net_capacitance": args.load}
arcs = {}
for pin in pins:
    port = pin.args[0]
    for timing in pin.find("timing"):
        timing_type = timing.get("timing_type")
        clock = timing.get("related_pin")
        if timing_type in CONSTRAINTS:
            kind = CONSTRAINTS[timing_type]
            names = {"rise": "rise_constraint", "fall": "fall_constraint"}
        elif timing_type in DELAYS:
            kind = "output_" + DELAYS[timing_type]
            names = {"rise": "cell_rise", "fall": "cell_fall"}
        else:
            continue
        entry = arcs.setdefault((port, kind, clock), {})

        # An output's tables count its own pin capacitance (the port wire
        # inside the block) into the total net load, so the external load of
        # the timing session is looked up on top of it.
        here = dict(point)
        if kind.startswith("output_"):
            here["total_output_net_capacitance"] += float(pin.get("capacitance", "0"))
        for transition, name in names.items():
            for group in timing.find(name):
                try:
                    entry.setdefault(transition, []).append(liberty.Table(group, tables).lookup(here))
                except (KeyError, liberty.LibertyError) as error:
                    stop("table %s of %s unreadable: %s" % (name, port, error))

if not arcs:
    stop("no boundary arcs in %s" % args.lib)

if args.plan:
    with open(args.plan, "w") as handle:
        for port, kind, clock in sorted(arcs):
            handle.write("%s %s %s\n" % (port, kind, clock))
    print("view arcs: %d written to %s" % (len(arcs), args.plan))
    sys.exit(0)

# ---------------------------------------------------------------- block timing
try:
    with open(args.figures) as handle:
        rows = [line.split() for line in handle if line.strip()]
except (OSError, TypeError) as error:
    stop("figures unreadable: %s" % error)

measured = {}
for row in rows:
    if row[0] == "slew" or row[0] == "load":
        if abs(float(row[1]) - getattr(args, row[0])) > 1e-6:
            stop("timing session used %s %s, the comparison %s" % (row[0], row[1], getattr(args, row[0])))
        continue
    if len(row) != 5:
        stop("unparsed line '%s'" % " ".join(row))
    port, kind, clock, transition, value = row
    measured[(port, kind, clock, transition)] = None if value == "none" else float(value)

failures = 0
worst = {}
for (port, kind, clock), by_transition in sorted(arcs.items()):
    for transition, values in sorted(by_transition.items()):
        name = "%s %s %s %s" % (port, kind, clock, transition)
        key = (port, kind, clock, transition)
        if key not in measured:
            print("FAIL %s %s: not timed in the block session" % (args.corner, name))
            failures += 1
            continue
        block = measured[key]
        if block is None:
            print("FAIL %s %s: view %.1f ps, no path in the routed block" % (args.corner, name, max(values)))
            failures += 1
            continue

        # A view may hold more than one arc of a kind (early and late); the
        # nearest one is compared.
        # The level above derates the view's clock-to-output arcs as cell
        # delays; its setup and hold arcs are checks and carry the block's
        # own derates already.
        if kind.startswith("output_"):
            values = [value * args.delay_derate for value in values]
        view = min(values, key=lambda value: abs(value - block))
        difference = view - block
        group = "%s %s" % (kind, port.split("[")[0])
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, port, transition, view, block)
        if abs(difference) > TOLERANCE_PS:
            print("FAIL %s %s: view %.1f ps, block %.1f ps, %+.1f ps" % (args.corner, name, view, block, difference))
            failures += 1

# One line a port group keeps the report short where everything agrees.
for group, (difference, port, transition, view, block) in sorted(worst.items()):
    ok = abs(difference) <= TOLERANCE_PS
    print("%s %s %s: worst %+.1f ps at %s %s (view %.1f, block %.1f ps), limit %.0f ps" % (
        "PASS" if ok else "FAIL", args.corner, group, difference, port, transition, view, block, TOLERANCE_PS))

print("%s %s views: %d arcs compared at %.0f ps transition and %.2f fF load, delay arcs derated by %.2f" % (
    "PASS" if failures == 0 else "FAIL", args.corner, sum(len(v) for v in arcs.values()), args.slew, args.load,
    args.delay_derate))
sys.exit(1 if failures else 0)
