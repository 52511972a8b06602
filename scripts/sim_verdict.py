#!/usr/bin/env python3
# ============================================================================
# sim_verdict.py : verdict lines of a self-checking simulation log
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--label", required=True, help="prefix of each printed item")
parser.add_argument("--done", required=True, help="line that the testbench prints last")
parser.add_argument("--items", nargs="+", required=True, help="items that must each have a verdict")
args = parser.parse_args()

try:
    with open(args.log) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    print("FAIL %s: %s" % (args.label, error))
    sys.exit(1)

verdicts = {}
for line in lines:
    match = re.match(r"^(PASS|FAIL) (.+?): (.*)$", line)
    if match:
        verdicts.setdefault(match.group(2), []).append((match.group(1), match.group(3)))

failures = 0
for item in args.items:
    found = verdicts.pop(item, [])
    if len(found) != 1:
        print("FAIL %s %s: %d verdicts in %s" % (args.label, item, len(found), args.log))
        failures += 1
        continue
    result, detail = found[0]
    print("%s %s %s: %s" % (result, args.label, item, detail))
    failures += result == "FAIL"

for item, found in sorted(verdicts.items()):
    print("FAIL %s %s: verdict for an item that the check does not know" % (args.label, item))
    failures += 1

if args.done not in lines:
    print("FAIL %s: the log has no '%s' line, so the run did not finish" % (args.label, args.done))
    failures += 1
sys.exit(1 if failures else 0)
