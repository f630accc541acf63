#!/usr/bin/env python3
# ==============================================================================
# held_arrival_plan.py : cut of the held arrival in a routed netlist
# ==============================================================================

import argparse
import itertools
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
REGISTER = re.compile(r"^sg13g2_(s?dfr|dll|dlh)")
ARRIVAL = re.compile(r"^u_detector_(alpha|beta|zero)\.arrival_(tod|frac)_q\[(\d+)\]$")
MODE = "u_regs.trigger_mode_q"
ACCUMULATOR = "u_distance.acc_q"
MODES = ("alpha", "beta", "zero")
WIDTHS = {"tod": 56, "frac": 9}
MAX_FANOUT = 8

# Cells that may take the place of a net whose term mixes a partial mux of
# the arrival with other nets, tried in this order
REBUILD_CELLS = ("sg13g2_and2_1", "sg13g2_or2_1", "sg13g2_nand2_1", "sg13g2_nor2_1",
                 "sg13g2_xor2_1", "sg13g2_xnor2_1", "sg13g2_nand2b_1", "sg13g2_nor2b_1",
                 "sg13g2_a21o_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_mux2_1",
                 "sg13g2_and3_1", "sg13g2_or3_1", "sg13g2_nand3_1", "sg13g2_nor3_1")


class PlanError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist and cell functions
# ------------------------------------------------------------------------------

def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    cells = {}
    for match in re.finditer(r"\b(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", body, re.S):
            net = pin.group(2).strip()
            if net.startswith("\\"):
                net = net[1:].strip()
            pins[pin.group(1)] = net
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        raise PlanError(f"{path} holds no cell")
    return cells


def liberty_functions(path):
    text = open(path).read()
    functions = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
            if function:
                pins[pin.group(1)] = python_expression(function.group(1))
        functions[match.group(1)] = pins
    if not functions:
        raise PlanError(f"{path} holds no cell function")
    return functions


# Liberty's !, *, + and ^ as Python's operators on 0 and 1
def python_expression(function):
    function = function.replace(" ", "")
    result = []
    index = 0
    while index < len(function):
        char = function[index]
        if char == "!":
            if function[index + 1] == "(":
                depth = 0
                for end in range(index + 1, len(function)):
                    depth += {"(": 1, ")": -1}.get(function[end], 0)
                    if depth == 0:
                        break
                result.append("(1^" + python_expression(function[index + 1:end + 1]) + ")")
                index = end + 1
            else:
                name = re.match(r"\w+", function[index + 1:]).group(0)
                result.append(f"(1^{name})")
                index += 1 + len(name)
        elif char == "*":
            result.append("&")
            index += 1
        elif char == "+":
            result.append("|")
            index += 1
        else:
            name = re.match(r"\w+", function[index:])
            token = name.group(0) if name else char
            result.append(token)
            index += len(token)
    return "".join(result)


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))

    def is_register(self, name):
        return bool(REGISTER.match(self.cells[name][0]))

    def output(self, name):
        outputs = [net for pin, net in self.cells[name][1].items() if pin in OUTPUT_PINS and net]
        return outputs[0] if outputs else None

    def inputs(self, name):
        return [(pin, net) for pin, net in self.cells[name][1].items() if pin not in OUTPUT_PINS]

    def loads(self, net):
        return len(self.sinks.get(net, []))


def register_name(cell):
    return cell.split("$")[0]


# ------------------------------------------------------------------------------
# Cone of the accumulator
# ------------------------------------------------------------------------------

def accumulator_cone(netlist):
    starts = [name for name in netlist.cells
              if name.startswith(ACCUMULATOR + "[") and netlist.is_register(name)]
    if len(starts) != 64:
        raise PlanError(f"{len(starts)} accumulator flip-flops found, 64 expected")
    cone = set()
    stack = [netlist.cells[name][1]["D"] for name in starts]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        cell = netlist.driver[net][0]
        if netlist.is_register(cell) or cell in cone:
            continue
        cone.add(cell)
        stack.extend(net for pin, net in netlist.inputs(cell))
    return cone


class Support:
    # Registers behind each net of the cone; anything else ends a path
    def __init__(self, netlist, cone):
        self.netlist = netlist
        self.cone = cone
        self.memo = {}

    def __call__(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            if current not in self.netlist.driver:
                self.memo[current] = frozenset(["const:" + current])
                continue
            cell, pin = self.netlist.driver[current]
            if self.netlist.is_register(cell):
                self.memo[current] = frozenset([register_name(cell) + ("'" if pin == "Q_N" else "")])
                continue
            if cell not in self.cone:
                self.memo[current] = frozenset(["outside:" + cell])
                continue
            inputs = [n for p, n in self.netlist.inputs(cell)]
            if not expanded:
                stack.append((current, True))
                stack.extend((n, False) for n in inputs if n not in self.memo)
                continue
            result = set()
            for n in inputs:
                result |= self.memo[n]
            self.memo[current] = frozenset(result)
        return self.memo[net]


def arrival_positions(support):
    positions = set()
    for name in support:
        match = ARRIVAL.match(name)
        if match:
            positions.add((match.group(2), int(match.group(3))))
        elif not name.startswith(MODE + "["):
            return None
    return positions


# ------------------------------------------------------------------------------
# Evaluation
# ------------------------------------------------------------------------------

def evaluate(netlist, net, values, memo):
    if net in memo:
        return memo[net]
    if net in values:
        return values[net]
    if net == "1'b0":
        return 0
    if net == "1'b1":
        return 1
    if net not in netlist.driver:
        raise PlanError(f"net {net} has no driver and no value")
    cell, pin = netlist.driver[net]
    master, pins = netlist.cells[cell]
    if netlist.is_register(cell):
        value = values[register_name(cell)]
        value = 1 - value if pin == "Q_N" else value
    else:
        arguments = {p: evaluate(netlist, n, values, memo) for p, n in netlist.inputs(cell)}
        value = eval(netlist.functions[master][pin], {}, arguments) & 1
    memo[net] = value
    return value


def arrival_values(kind, bit, mode, alpha, beta, zero):
    values = {f"u_detector_{name}.arrival_{kind}_q[{bit}]": value
              for name, value in zip(MODES, (alpha, beta, zero))}
    values[MODE + "[0]"] = mode & 1
    values[MODE + "[1]"] = mode >> 1
    return values


# The RTL takes alpha for mode 0, beta for 1 and zero otherwise. A net is the
# mux (T), its complement (N) or only a part of it (P).
def classify(netlist, net, kind, bit):
    same = inverse = True
    for mode in range(4):
        for bits in itertools.product((0, 1), repeat=3):
            value = evaluate(netlist, net, arrival_values(kind, bit, mode, *bits), {})
            chosen = bits[min(mode, 2)]
            same &= value == chosen
            inverse &= value != chosen
    return "T" if same else "N" if inverse else "P"


# ------------------------------------------------------------------------------
# Mixed terms
# ------------------------------------------------------------------------------

# A cut net that is only part of the mux meets the rest of the mux and other
# nets in a term. The term is rebuilt from the held bit and those other nets
# by one new cell, which takes over every load of the term.
def rebuild(netlist, support, cone, kind, bit, partial_sink):
    # Mode decodes count with the arrival side, since the mux reads them
    def arrival_only(net):
        positions = arrival_positions(support(net))
        return positions is not None and positions <= {(kind, bit)}

    term_cell = partial_sink
    for _ in range(4):
        term = netlist.output(term_cell)
        region = set()
        leaves = []
        stack = [term]
        while stack:
            net = stack.pop()
            if arrival_only(net) or net not in netlist.driver:
                continue
            cell = netlist.driver[net][0]
            if netlist.is_register(cell) or cell in region:
                continue
            names = support(net)
            if not any(ARRIVAL.match(name) for name in names):
                if net not in leaves:
                    leaves.append(net)
                continue
            region.add(cell)
            stack.extend(n for p, n in netlist.inputs(cell))
        if len(leaves) <= 2:
            table = {}
            factored = True
            for leaf_values in itertools.product((0, 1), repeat=len(leaves)):
                for mode in range(3):
                    for bits in itertools.product((0, 1), repeat=3):
                        values = arrival_values(kind, bit, mode, *bits)
                        values.update(dict(zip(leaves, leaf_values)))
                        key = (bits[mode],) + leaf_values
                        value = evaluate(netlist, term, values, {})
                        if table.setdefault(key, value) != value:
                            factored = False
            if factored:
                outside = [sink for sink in netlist.sinks[term] if sink[0] not in cone]
                if outside:
                    raise PlanError(f"term {term} of {kind}[{bit}] has loads outside the cone: {outside}")
                return term, leaves, table
        sinks = netlist.sinks[term]
        if len(sinks) != 1:
            break
        term_cell = sinks[0][0]
    raise PlanError(f"no term of {kind}[{bit}] after {partial_sink} factors through the mux")


def match_cell(netlist, table, leaves):
    width = 1 + len(leaves)
    for master in REBUILD_CELLS:
        function = netlist.functions.get(master, {})
        outputs = [pin for pin in function if pin in OUTPUT_PINS]
        if len(outputs) != 1:
            continue
        expression = function[outputs[0]]
        pins = sorted(set(re.findall(r"[A-Z]\w*", expression)))
        if len(pins) != width:
            continue
        for order in itertools.permutations(pins):
            for held_pin in ("Q", "QN"):
                good = True
                for key, value in table.items():
                    arguments = dict(zip(order, (key[0] if held_pin == "Q" else 1 - key[0],) + key[1:]))
                    if eval(expression, {}, arguments) & 1 != value:
                        good = False
                        break
                if good:
                    return master, outputs[0], list(zip(order, [held_pin] + leaves))
    raise PlanError(f"no cell builds the table {table}")


# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

def plan(netlist):
    cone = accumulator_cone(netlist)
    support = Support(netlist, cone)

    # Sets are walked in sorted order, so that the plan is the same in
    # every run whatever the hash seed
    single = {}
    for cell in sorted(cone):
        net = netlist.output(cell)
        positions = arrival_positions(support(net)) if net else None
        if positions and len(positions) == 1:
            single[net] = next(iter(positions))

    kinds = {net: classify(netlist, net, *position) for net, position in single.items()}

    # Cut pins: loads in the cone of a net of one position, whose cell is not
    # itself of one position
    cuts = defaultdict(list)
    for net, position in single.items():
        for cell, pin in netlist.sinks[net]:
            if cell in cone and netlist.output(cell) not in single:
                cuts[position].append((net, cell, pin))

    # Everything after a cut must stay inside the cone
    changed = set()
    stack = sorted(cell for entries in cuts.values() for net, cell, pin in entries)
    while stack:
        cell = stack.pop()
        if cell in changed:
            continue
        changed.add(cell)
        for sink, pin in netlist.sinks[netlist.output(cell)]:
            if netlist.is_register(sink):
                if not sink.startswith(ACCUMULATOR + "["):
                    raise PlanError(f"{cell} after a cut reaches the register {sink}")
            elif sink not in cone:
                raise PlanError(f"{cell} after a cut reaches {sink} outside the cone")
            else:
                stack.append(sink)

    lines = []
    counts = defaultdict(int)
    for kind, width in WIDTHS.items():
        for bit in range(width):
            position = (kind, bit)
            if position not in cuts:
                raise PlanError(f"no cut net carries {kind}[{bit}]")
            register = f"u_distance.held_{kind}_q[{bit}]"

            # Data from the mux output with the most room, or its complement
            # through an inverter
            candidates = [net for net, at in single.items() if at == position and kinds[net] in "TN"]
            candidates.sort(key=lambda net: (kinds[net] != "T", netlist.loads(net), net))
            source = next((net for net in candidates if netlist.loads(net) < MAX_FANOUT), None)
            if source is None:
                raise PlanError(f"no mux output of {kind}[{bit}] has room for one more load")
            lines.append(f"hold {register} {source} {'buffer' if kinds[source] == 'T' else 'invert'}")
            counts["invert" if kinds[source] == "N" else "direct"] += 1

            for net, cell, pin in sorted(cuts[position]):
                if kinds[net] in "TN":
                    lines.append(f"rewire {register} {cell} {pin} {'Q' if kinds[net] == 'T' else 'QN'}")
                    counts["pins"] += 1
                    continue
                term, leaves, table = rebuild(netlist, support, cone, kind, bit, cell)
                master, output, pins = match_cell(netlist, table, leaves)
                inputs = " ".join(f"{p}={n}" for p, n in pins)
                loads = " ".join(f"{c}/{p}" for c, p in netlist.sinks[term])
                lines.append(f"rebuild {register} {master} {output} {term} {inputs} loads {loads}")
                counts["rebuilt"] += 1
    return lines, counts, len(cone)


def main():
    parser = argparse.ArgumentParser(description="held arrival cut of a routed netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        netlist = Netlist(read_netlist(arguments.netlist), liberty_functions(arguments.liberty))
        lines, counts, cone_size = plan(netlist)
    except PlanError as error:
        print(f"held_arrival_plan: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as file:
        file.write(f"# Generated by eco/held_arrival_plan.py from {arguments.netlist}, do not edit\n")
        file.write("\n".join(sorted(set(lines), key=lines.index)) + "\n")
    print(f"Cone of the accumulator: {cone_size} cells")
    print(f"Held bits: {counts['direct']} from the mux, {counts['invert']} through an inverter")
    print(f"Cut pins: {counts['pins']} rewired, {counts['rebuilt']} terms rebuilt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
