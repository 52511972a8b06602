#!/usr/bin/env python3
# ============================================================================
# idle_power.py : idle window and idle against full-load power
# ============================================================================

import argparse
import re
import sys

LIMIT = 0.15

parser = argparse.ArgumentParser()
parser.add_argument("--window", metavar="LOG", help="print the idle window that the bench log gives")
parser.add_argument("--logs", nargs="*", default=[], help="bench logs that must end in BENCH PASS")
parser.add_argument("--idle", help="power figures of the idle window")
parser.add_argument("--load", help="power figures of the workload run")
parser.add_argument("--load-limit", type=float, help="largest standard-cell power of the workload run, mW")
args = parser.parse_args()


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        print("FAIL inputs: %s" % error)
        sys.exit(1)


# ---------------------------------------------------------------- window
if args.window:
    text = read_text(args.window)
    found = dict(re.findall(r"^FIGURE (idle_start_ns|idle_end_ns) (\d+)\s*$", text, re.M))
    if len(found) != 2 or int(found["idle_end_ns"]) <= int(found["idle_start_ns"]):
        print("FAIL idle window: no idle_start_ns and idle_end_ns figures in %s" % args.window)
        sys.exit(1)
    print("%s:%s" % (found["idle_start_ns"], found["idle_end_ns"]))
    sys.exit(0)

# ---------------------------------------------------------------- ratio
failures = 0


def verdict(name, ok, detail):
    global failures
    print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
    if not ok:
        failures += 1


for log in args.logs:
    lines = read_text(log).rstrip().splitlines()
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    verdict("bench %s" % log, passed, "ends in BENCH PASS" if passed else "the netlist run did not pass")


def figures(path):
    values = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) != 2:
            print("FAIL %s: unexpected line '%s'" % (path, line))
            sys.exit(1)
        values[words[0]] = float(words[1])
    if "standard_cell_mw" not in values:
        print("FAIL %s: no standard_cell_mw" % path)
        sys.exit(1)
    return values


if not (args.idle and args.load):
    print("FAIL inputs: --idle and --load are both needed")
    sys.exit(1)
idle = figures(args.idle)["standard_cell_mw"]
load = figures(args.load)["standard_cell_mw"]
ratio = idle / load if load > 0 else float("inf")
verdict("idle power", ratio <= LIMIT,
        "%.1f%% of full load (idle %.3f mW, workload %.3f mW, standard cells at TT), limit %.0f%%"
        % (100.0 * ratio, idle, load, 100.0 * LIMIT))
if args.load_limit is not None:
    verdict("workload power", load <= args.load_limit,
            "%.3f mW of standard cells at TT, limit %.1f mW" % (load, args.load_limit))
sys.exit(1 if failures else 0)
