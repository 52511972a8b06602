#!/usr/bin/env python3
# ============================================================================
# scan_trace.py : scan chains traced through the routed netlist
# ============================================================================

import argparse
import json
import re
import sys

from netlist import Netlist, NetlistError, pin_directions

BUFFER = re.compile(r"^(BUF|HB\d)x")
INVERTER = re.compile(r"^(INV|CKINVDC)x")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^DLLx")
GATE = re.compile(r"^AND2x")
CHAINS = 16

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="kakapo")
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--record", help="chain list written by the layout flow")
parser.add_argument("--out", required=True)
parser.add_argument("--spare-prefix", default="spare_")
args = parser.parse_args()

failures = 0


def verdict(name, ok, detail):
    global failures
    print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
    if not ok:
        failures += 1


try:
    netlist = Netlist(args.netlist, args.top)
    directions = pin_directions(args.models)
    drivers, loads, missing = netlist.connectivity(directions)
except (OSError, NetlistError) as error:
    print("FAIL netlist: %s" % error)
    sys.exit(1)

unknown = sorted(missing)
verdict("cell models", not unknown, "every connected cell has a model" if not unknown
        else "no model for " + ", ".join(unknown[:8]))

for left, right in netlist.assigns:
    loads.setdefault(right, []).append(("assign " + left, "assign", left))


# The enable of the scan_out gate must come from the scan_en port, through
# buffers only.
def from_scan_en(net):
    for _ in range(64):
        if net == "scan_en":
            return True
        driven = drivers.get(net, [])
        if len(driven) != 1 or not BUFFER.match(driven[0][1]):
            return False
        net = netlist.instances[driven[0][0]][1].get("A", "")
    return False


# Follow one net through buffers and inverters, and the AND gate that holds
# scan_out at 0 outside shift, to the scan element that takes it. Functional loads of a flop output are skipped, so exactly one
# SI pin, lockup latch or scan_out port must be found.
def next_element(net):
    found = []
    stack = [(net, 0, [])]
    seen = set()
    while stack:
        current, inversions, path = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            found.append(("port", current, inversions, path))
        for name, cell, pin in loads.get(current, []):
            if cell == "assign":
                stack.append((pin, inversions, path + ["assign"]))
            elif BUFFER.match(cell) and pin == "A":
                stack.append((netlist.instances[name][1]["Y"], inversions, path + [name]))
            elif INVERTER.match(cell) and pin == "A":
                stack.append((netlist.instances[name][1]["Y"], inversions + 1, path + [name]))
            elif GATE.match(cell) and pin == "A" and from_scan_en(netlist.instances[name][1].get("B", "")):
                stack.append((netlist.instances[name][1]["Y"], inversions, path + [name]))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inversions, path))
            elif LATCH.match(cell) and pin == "D":
                found.append(("latch", name, inversions, path))

    # The ring outputs leave through latches of the same kind, so a latch
    # counts as a lockup latch only where it leads on to a scan_out port.
    if len(found) > 1:
        found = [step for step in found if step[0] != "latch" or
                 any(after[0] == "port" for after in next_element(netlist.instances[step[1]][1].get("Q", "")))]
    return found


chains = []
for index in range(CHAINS):
    port = "scan_in[%d]" % index
    if netlist.ports.get(port) != "input" or netlist.ports.get("scan_out[%d]" % index) != "output":
        verdict("chain %d ports" % index, False, "%s or scan_out[%d] missing" % (port, index))
        continue

    net = port
    flops = []
    latches = []
    inversions = 0
    buffers = 0
    end = None
    problem = None
    last_kind = None
    while True:
        steps = next_element(net)
        if len(steps) != 1:
            problem = "%d scan loads after %s" % (len(steps), flops[-1] if flops else port)
            break
        kind, name, inverted, path = steps[0]
        if kind != "port":
            last_kind = kind
        inversions += inverted
        buffers += len(path)
        if kind == "port":
            end = name
            break
        cell, pins = netlist.instances[name]
        if kind == "flop":
            if name in flops:
                problem = "loop at %s" % name
                break
            flops.append(name)
            if "QN" in pins:
                inversions += 1
                net = pins["QN"]
            elif "Q" in pins:
                net = pins["Q"]
            else:
                problem = "%s has no output connected" % name
                break
        else:
            latches.append(name)
            net = pins.get("Q")
            if net is None:
                problem = "%s has no output connected" % name
                break

    if problem:
        verdict("chain %d structure" % index, False, problem)
        continue
    ok = end == "scan_out[%d]" % index and len(latches) == 1 and last_kind == "latch"
    verdict("chain %d structure" % index, ok,
            "%d flops, %d lockup latch, %d buffers, inverters and gates, %s to %s, %s" %
            (len(flops), len(latches), buffers, port, end,
             "inverting" if inversions % 2 else "non-inverting"))
    chains.append({"chain": index, "length": len(flops), "inverted": inversions % 2,
                   "first": flops[0] if flops else None, "last": flops[-1] if flops else None,
                   "latch": latches[0] if latches else None, "flops": flops})

# ---------------------------------------------------------------- coverage of flops
# The spare flops hold no state and stay off the chains until a fix uses
# them (Kakapo-LDPC specification, section 9.4).
on_chains = set(name for chain in chains for name in chain["flops"])
all_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
spare_flops = [name for name in all_flops if name.lstrip("\\").startswith(args.spare_prefix)]
off_chain = [name for name in all_flops if name not in on_chains and name not in spare_flops]
verdict("flops on chains", not off_chain and not on_chains.intersection(spare_flops),
        "%d of %d scan flops stitched, %d spare flops left off%s" % (
            len(on_chains), len(all_flops) - len(spare_flops), len(spare_flops),
            "" if not off_chain else ", first left out: " + off_chain[0]))

lengths = [chain["length"] for chain in chains if chain["chain"] < 15]
if lengths:
    verdict("core chain balance", max(lengths) - min(lengths) <= 1,
            "lengths %d to %d" % (min(lengths), max(lengths)))

# ---------------------------------------------------------------- flow record
if args.record:
    try:
        with open(args.record) as handle:
            rows = [line.split() for line in handle if line.strip() and not line.startswith("chain")]
        record = {int(row[0]): int(row[2]) for row in rows}
    except (OSError, ValueError, IndexError) as error:
        verdict("flow record", False, "%s unreadable: %s" % (args.record, error))
    else:
        traced = {chain["chain"]: chain["length"] for chain in chains}
        differ = [index for index in range(CHAINS) if record.get(index) != traced.get(index)]
        verdict("flow record", not differ,
                "lengths agree with %s" % args.record if not differ else
                "chains %s differ from %s" % (", ".join(map(str, differ)), args.record))

with open(args.out, "w") as handle:
    json.dump(chains, handle, indent=1)

sys.exit(1 if failures or len(chains) != CHAINS else 0)
