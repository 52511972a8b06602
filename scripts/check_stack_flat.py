#!/usr/bin/env python3
# ============================================================================
# check_stack_flat.py : flat stack timing against the block's timing views
# ============================================================================

import argparse
import os
import sys

TOLERANCE_PS = 10.0
SETUP_CORNERS = ("SS",)
HOLD_CORNERS = ("SS", "FF")

parser = argparse.ArgumentParser()
parser.add_argument("--inputs", nargs="*", help="files that must exist before the timing runs")
parser.add_argument("--corner", help="the corner, then the mode of the constraints")
parser.add_argument("--flat", help="figures of the flat run")
parser.add_argument("--liberty", help="figures of the run with the block's view")
args = parser.parse_args()

failures = 0


def verdict(name, ok, detail):
    global failures
    print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
    if not ok:
        failures += 1


# ---------------------------------------------------------------- inputs
if args.inputs is not None:
    missing = [path for path in args.inputs if not os.path.isfile(path)]
    verdict("stack inputs", not missing, "all %d present" % len(args.inputs) if not missing
            else "missing " + ", ".join(missing))
    sys.exit(1 if missing else 0)


def figures(path):
    values = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 4:
                    verdict("%s figures" % args.corner, False, "unparsed line '%s' in %s" % (line.strip(), path))
                    sys.exit(1)
                values[tuple(words[:3])] = words[3]
    except (OSError, TypeError) as error:
        verdict("%s figures" % args.corner, False, str(error))
        sys.exit(1)
    return values


flat = figures(args.flat)
view = figures(args.liberty)

# ---------------------------------------------------------------- flat slack
for side, corners in (("setup", SETUP_CORNERS), ("hold", HOLD_CORNERS)):
    if args.corner.split()[0] not in corners:
        continue
    value = flat.get(("all", "all", side), "none")
    try:
        ok = float(value) >= 0.0
    except ValueError:
        ok = False
    verdict("%s flat %s" % (args.corner, side), ok, "worst slack %s ps" % value)

# ---------------------------------------------------------------- boundary
for key in sorted(key for key in view if key[0] != "all"):
    copy, bus, side = key
    name = "%s %s %s %s" % (args.corner, copy, bus, side)
    pair = (flat.get(key, "missing"), view[key])
    if "missing" in pair:
        verdict(name, False, "nets not found (flat %s, view %s)" % pair)
        continue
    if pair == ("none", "none"):
        continue
    if "none" in pair:
        verdict(name, False, "timed in one run only (flat %s, view %s)" % pair)
        continue
    difference = float(pair[1]) - float(pair[0])
    verdict(name, abs(difference) <= TOLERANCE_PS,
            "slack flat %.1f ps, from the view %.1f ps, %+.1f ps, limit %.0f ps"
            % (float(pair[0]), float(pair[1]), difference, TOLERANCE_PS))

sys.exit(1 if failures else 0)
