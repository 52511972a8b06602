#!/usr/bin/env python3
# ============================================================================
# stack_scan.py : scan chains through the stack's copies
# ============================================================================

import argparse
import json
import re
import sys

from netlist import Netlist, NetlistError, pin_directions

BUFFER = re.compile(r"^(BUF|HB\d)x")
INVERTER = re.compile(r"^(INV|CKINVDC)x")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")
CHAINS = 16

failures = 0


def verdict(name, ok, detail):
    global failures
    print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
    if not ok:
        failures += 1


def copy_ports(path, cell):
    """Pin directions and bus ranges of the copy, from the block's netlist."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(cell), text, re.M)
    if not start:
        raise NetlistError("module %s not found in %s" % (cell, path))
    end = text.find("endmodule", start.end())
    directions = {}
    ranges = {}
    for direction, msb, lsb, name in PORT.findall(text, start.end(), end):
        directions[name] = direction
        if msb:
            ranges[name] = (int(msb), int(lsb))
    return directions, ranges


def bit_pins(pin, net, ranges):
    """(pin bit, net bit) pairs of one connection, buses taken apart."""
    if pin not in ranges:
        return [(pin, net)]
    msb, lsb = ranges[pin]
    bits = list(range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1))
    if net.startswith("{"):
        parts = [part.strip() for part in net.strip("{}").split(",")]
    elif re.match(r"^\\?[A-Za-z_][\w$]*$", net):
        parts = ["%s[%d]" % (net, bit) for bit in bits]
    else:
        raise NetlistError("connection .%s(%s) is not read" % (pin, net))
    if len(parts) != len(bits):
        raise NetlistError("connection .%s has %d bits for %d" % (pin, len(parts), len(bits)))
    return [("%s[%d]" % (pin, bit), part) for bit, part in zip(bits, parts)]


# ============================================================================
# Trace
# ============================================================================
# Each chain is followed from its scan_in port through the stack's buffers
# into the first copy, from each copy's scan_out to the next copy's scan_in,
# and out at scan_out. The expected shift count is the sum of the copies'
# chain lengths and any scan flops that the stack puts between them.

def trace(args):
    try:
        with open(args.block_chains) as handle:
            block = {chain["chain"]: chain for chain in json.load(handle)}
        ports, ranges = copy_ports(args.block_netlist, args.copy_cell)
        netlist = Netlist(args.netlist, args.top)
        directions = pin_directions(args.models)
        with open(args.block_log) as handle:
            report = handle.read()
    except (OSError, ValueError, KeyError, NetlistError) as error:
        verdict("inputs", False, str(error))
        return 1

    # The block's trace is judged here only on what the stack's chains take
    # from it. Flop coverage and chain balance are the block's own scan check.
    items = {name: word for word, name in re.findall(r"^(PASS|FAIL) ([^:]+):", report, re.M)}
    needed = ["cell models", "flow record"] + ["chain %d structure" % index for index in range(CHAINS)]
    missing = [index for index in range(CHAINS) if index not in block]
    unmet = [name for name in needed if items.get(name) != "PASS"]
    others = ["%s %s" % (name, word) for name, word in items.items() if name not in needed]
    if not missing and not unmet:
        detail = "%d chains traced in %s, %d to %d flops" % (
            len(block), args.copy_cell, min(chain["length"] for chain in block.values()),
            max(chain["length"] for chain in block.values()))
    else:
        detail = "block trace has %s" % ", ".join(
            ["no chain %d" % index for index in missing] +
            ["%s %s" % (name, items.get(name, "missing")) for name in unmet])
    verdict("block chains", not missing and not unmet,
            detail + ("" if not others else " (left to the block's scan check: %s)" % ", ".join(others)))

    directions[args.copy_cell] = ports
    loads = {}
    pins_of = {}
    unknown = set()
    try:
        for name, (cell, pins) in netlist.instances.items():
            cell_pins = directions.get(cell)
            if cell_pins is None:
                if pins:
                    unknown.add(cell)
                continue
            bits = {}
            for pin, net in pins.items():
                direction = cell_pins.get(pin)
                if direction is None:
                    raise NetlistError("pin %s of %s (%s) is not in its model" % (pin, cell, name))
                for bit, bit_net in bit_pins(pin, net, ranges if cell == args.copy_cell else {}):
                    bits[bit] = bit_net
                    if direction != "output" and bit_net and not CONSTANT.match(bit_net):
                        loads.setdefault(bit_net, []).append((name, cell, bit))
            pins_of[name] = bits
    except NetlistError as error:
        verdict("stack netlist", False, str(error))
        return 1
    for left, right in netlist.assigns:
        loads.setdefault(right, []).append((left, "assign", left))
    verdict("cell models", not unknown, "every connected cell of %s has a model" % args.top if not unknown
            else "no model for " + ", ".join(sorted(unknown)[:8]))

    copies = sorted((name for name, (cell, _) in netlist.instances.items() if cell == args.copy_cell),
                    key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    verdict("copies", len(copies) == args.copies,
            "%d instances of %s, %s to %s" % (len(copies), args.copy_cell, copies[0] if copies else "-",
                                             copies[-1] if copies else "-"))

    # The stops after one net: a copy's scan input, a scan flop of the stack
    # or a scan_out port, through buffers, inverters and assigns.
    def stops(net):
        found = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            current, inversions, buffers = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if netlist.ports.get(current) == "output" and current.startswith("scan_out["):
                found.append(("port", current, None, inversions, buffers))
            for name, cell, pin in loads.get(current, []):
                if cell == "assign":
                    pending.append((pin, inversions, buffers))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((pins_of[name].get("Y"), inversions, buffers + 1))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((pins_of[name].get("Y"), inversions + 1, buffers + 1))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, pin, inversions, buffers))
                elif cell == args.copy_cell and pin.startswith("scan_in["):
                    found.append(("copy", name, pin, inversions, buffers))
        return found

    chains = []
    for index in range(CHAINS):
        net = "scan_in[%d]" % index
        place = net
        visited = []
        flops = 0
        buffers = 0
        inversions = 0
        end = None
        problem = None
        if netlist.ports.get(net) != "input" or netlist.ports.get("scan_out[%d]" % index) != "output":
            problem = "scan_in[%d] or scan_out[%d] is not a port of %s" % (index, index, args.top)
        while not problem:
            found = stops(net)
            if len(found) != 1:
                problem = "%d scan loads after %s" % (len(found), place)
                break
            kind, name, pin, inverted, through = found[0]
            inversions += inverted
            buffers += through
            if kind == "port":
                end = name
                break
            if kind == "flop":
                flops += 1
                output = "QN" if "QN" in pins_of[name] else "Q"
                inversions += output == "QN"
                net = pins_of[name].get(output)
                place = name
            else:
                if pin != "scan_in[%d]" % index:
                    problem = "%s leads to %s.%s" % (place, name, pin)
                    break
                if name in visited:
                    problem = "%s entered twice" % name
                    break
                visited.append(name)
                net = pins_of[name].get("scan_out[%d]" % index)
                place = "%s.scan_out[%d]" % (name, index)
            if not net or CONSTANT.match(net):
                problem = "%s is not connected" % place
        if index not in block:
            problem = problem or "chain %d not traced in the block" % index

        # A broken trace still gives the intended length, every copy once,
        # so that the simulation is judged against it.
        length = block[index]["length"] if index in block else 0
        expected = len(copies) * length + flops
        inverted = (len(copies) * (block[index]["inverted"] if index in block else 0) + inversions) % 2
        ok = not problem and end == "scan_out[%d]" % index and visited == copies
        if ok:
            detail = "scan_in[%d], %s to %s in order, scan_out[%d], %d buffers and %d flops of the stack, " \
                     "expected %d x %d + %d = %d shifts%s" % (
                         index, visited[0], visited[-1], index, buffers, flops, len(copies), length, flops,
                         expected, ", inverting" if inverted else "")
        elif problem:
            detail = problem
        else:
            detail = "copies %s, ends at %s" % (" ".join(visited), end)
        verdict("chain %d hops" % index, ok, detail)
        chains.append({"chain": index, "length": expected, "inverted": inverted, "copies": visited,
                       "stack_flops": flops, "copy_length": length, "traced": ok})

    with open(args.out, "w") as handle:
        json.dump(chains, handle, indent=1)
    return 1 if failures else 0


# ============================================================================
# Simulation verdict
# ============================================================================

def judge(args):
    try:
        with open(args.chains) as handle:
            chains = json.load(handle)
        with open(args.log) as handle:
            lines = handle.read().splitlines()
    except (OSError, ValueError) as error:
        verdict("inputs", False, str(error))
        return 1

    # ---------------------------------------------------------------- samples
    samples_in = []
    samples_out = []
    captured = []
    finished = False
    for line in lines:
        words = line.split()
        if not words or words[0] not in ("SHIFT", "CAPTURE"):
            continue
        if words == ["SHIFT", "DONE"]:
            finished = True
        elif words[0] == "SHIFT" and len(words) == 4 and words[1] == str(len(samples_in)) \
                and len(words[2]) == CHAINS and len(words[3]) == CHAINS:
            # The vectors print with bit 15 first.
            samples_in.append(words[2][::-1])
            samples_out.append(words[3][::-1])
        elif words[0] == "CAPTURE" and len(words) == 3 and len(words[2]) == CHAINS:
            captured.append(words[2])
        else:
            verdict("log", False, "unexpected line '%s'" % line)
            return 1

    cycles = len(samples_in)
    longest = max((chain["length"] for chain in chains), default=0)
    verdict("simulation", finished and len(chains) == CHAINS and cycles >= longest + args.pattern + 64,
            "%d shift cycles, a pattern of %d bits, longest chain %d flops" % (cycles, args.pattern, longest))
    if failures:
        return 1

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
    # Every flop starts unknown, so scan_out stays unknown until the pattern
    # arrives. The delay is searched over every shift count, and the figure is
    # what the simulation shows, not the traced length echoed back.
    for chain in chains:
        index = chain["chain"]
        found = [(delay, inverted) for delay in range(1, cycles - 64) for inverted in (0, 1)
                 if matches(index, delay, inverted)]
        expected = (chain["length"], chain["inverted"])
        known = next((cycle for cycle in range(cycles) if samples_out[cycle][index] in "01"), None)
        if found:
            delay, inverted = found[0]
            detail = "pattern out after %d shifts%s, expected %d%s" % (
                delay, " inverted" if inverted else "", chain["length"], " inverted" if chain["inverted"] else "")
        else:
            detail = "pattern never out within %d shifts, expected after %d, %s" % (
                cycles, chain["length"],
                "scan_out[%d] unknown throughout" % index if known is None else
                "scan_out[%d] known from shift %d on" % (index, known))
        verdict("chain %d shift" % index, found == [expected], detail)

    # ---------------------------------------------------------------- capture
    low = [word for word in captured if word != "0" * CHAINS]
    verdict("scan_out gate", len(captured) == 4 and not low,
            "scan_out at 0 on every chain for %d cycles with scan_en low" % len(captured) if captured and not low
            else "scan_out %s with scan_en low" % (low[0] if low else "not sampled"))
    return 1 if failures else 0


# ============================================================================
# Cut hop
# ============================================================================
# A scratch copy of the stack's netlist with one hop changed, on which the
# check must fail: "open" leaves the chain's input of one copy undriven and
# "bypass" feeds it from the input of the copy before, so that one copy's
# chain is skipped.

def cut(args):
    with open(args.netlist) as handle:
        text = handle.read()

    def scan_in(name):
        start = re.search(r"^\s*%s\s+%s\s*\(" % (re.escape(args.copy_cell), name), text, re.M)
        if not start:
            raise SystemExit("cut: %s not found in %s" % (name, args.netlist))
        pins = re.compile(r"\.scan_in\(\{([^}]*)\}\)").search(text, start.end(), text.index(");", start.end()))
        if not pins:
            raise SystemExit("cut: %s has no scan_in concatenation" % name)
        return pins.start(1), pins.end(1)

    target = "u_dec%d" % args.copy
    begin, end = scan_in(target)
    parts = text[begin:end].split(",")
    position = len(parts) - 1 - args.chain
    was = parts[position].strip()
    if args.mode == "open":
        net = "stack_scan_cut"
    else:
        source = scan_in("u_dec%d" % (args.copy - 1))
        net = text[source[0]:source[1]].split(",")[position].strip()
    parts[position] = parts[position].replace(was, net)
    text = text[:begin] + ",".join(parts) + text[end:]
    if args.mode == "open":
        declaration = re.search(r"^ *wire\s", text, re.M)
        text = text[:declaration.start()] + " wire stack_scan_cut;\n" + text[declaration.start():]

    with open(args.out, "w") as handle:
        handle.write(text)
    print("cut: %s.scan_in[%d] on %s instead of %s (%s), in %s" % (target, args.chain, net, was, args.mode, args.out))
    return 0


parser = argparse.ArgumentParser()
parser.add_argument("--copy-cell", default="kakapo")
steps = parser.add_subparsers(dest="step", required=True)

step = steps.add_parser("trace")
step.add_argument("--netlist", required=True)
step.add_argument("--top", default="kakapo_stack")
step.add_argument("--copies", type=int, default=8)
step.add_argument("--block-netlist", required=True)
step.add_argument("--block-chains", required=True, help="chains traced by scan_trace.py in the block")
step.add_argument("--block-log", required=True, help="verdict lines of that trace")
step.add_argument("--models", nargs="+", required=True)
step.add_argument("--out", required=True)

step = steps.add_parser("verdict")
step.add_argument("--chains", required=True, help="chains traced by the trace step")
step.add_argument("--log", required=True, help="simulation log of stack_scan_tb")
step.add_argument("--pattern", type=int, required=True)

step = steps.add_parser("cut")
step.add_argument("--netlist", required=True)
step.add_argument("--copy", type=int, required=True, choices=range(1, 8), help="copy whose scan input is cut")
step.add_argument("--chain", type=int, required=True, choices=range(CHAINS))
step.add_argument("--mode", choices=("open", "bypass"), default="open")
step.add_argument("--out", required=True)

args = parser.parse_args()
sys.exit({"trace": trace, "verdict": judge, "cut": cut}[args.step](args))
