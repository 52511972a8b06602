#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : simulated scan shift against the traced chains
# ============================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, help="chains traced by scan_trace.py")
parser.add_argument("--log", required=True, help="simulation log of scan_flush_tb")
args = parser.parse_args()

try:
    with open(args.chains) as handle:
        chains = json.load(handle)
    with open(args.log) as handle:
        lines = handle.read().splitlines()
except (OSError, ValueError) as error:
    print("FAIL inputs: %s" % error)
    sys.exit(1)

# ---------------------------------------------------------------- samples
samples_in = []
samples_out = []
finished = False
for line in lines:
    if not line.startswith("SHIFT"):
        continue
    words = line.split()
    if words[1:] == ["DONE"]:
        finished = True
        continue
    if len(words) != 4 or int(words[1]) != len(samples_in) or len(words[2]) != 16 or len(words[3]) != 16:
        print("FAIL log: unexpected line '%s'" % line)
        sys.exit(1)
    # The vectors print with bit 15 first.
    samples_in.append(words[2][::-1])
    samples_out.append(words[3][::-1])

failures = 0


def verdict(name, ok, detail):
    global failures
    print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
    if not ok:
        failures += 1


cycles = len(samples_in)
longest = max((chain["length"] for chain in chains), default=0)
verdict("simulation", finished and len(chains) == 16 and cycles >= 2 * longest + 64,
        "%d shift cycles for %d chains, longest %d flops" % (cycles, len(chains), longest))
if failures:
    sys.exit(1)


def matches(chain, delay, inverted):
    flip = {"0": "1", "1": "0"}
    for cycle in range(delay, cycles):
        expected = samples_in[cycle - delay][chain]
        if inverted:
            expected = flip.get(expected, expected)
        if samples_out[cycle][chain] != expected:
            return False
    return True


# ---------------------------------------------------------------- chains
# The delay is searched over every shift count, so the figure is what the
# simulation shows and not the traced length echoed back.
for chain in chains:
    index = chain["chain"]
    found = [(delay, inverted) for delay in range(1, cycles - 64) for inverted in (0, 1)
             if matches(index, delay, inverted)]
    expected = (chain["length"], chain["inverted"])
    unknown = sum(1 for cycle in range(chain["length"], cycles) if samples_out[cycle][index] not in "01")
    if found:
        delay, inverted = found[0]
        detail = "pattern out after %d shifts%s, netlist has %d flops%s" % (
            delay, " inverted" if inverted else "", chain["length"],
            " inverting" if chain["inverted"] else "")
    else:
        detail = "pattern never appears at scan_out[%d] (%d unknown samples after %d shifts)" % (
            index, unknown, chain["length"])
    verdict("chain %d shift" % index, found == [expected], detail)

sys.exit(1 if failures else 0)
