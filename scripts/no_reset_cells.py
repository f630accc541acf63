#!/usr/bin/env python3
# ==============================================================================
# no_reset_cells.py : netlist flip-flops without reset, against the RTL
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import no_reset_registers as rtl  # noqa: E402

TOP = "twfl"
BENCH_PATH = "twfl_tb.dut"
OUTPUT_NAME = "reset_scramble_registers.svh"
DOMAINS = (("clk", "core"), ("aclk", "axi"))

# Flip-flop cells whose models feed the primitive straight from their delayed
# clock and data nets, by cell name without the drive strength
DEPOSIT_CELLS = {"sg13g2_dfrbpq": "delayed_D", "sg13g2_dfrbp": "delayed_D"}
FLOP_CELL = re.compile(r"sg13g2_s?df")
LATCH_CELL = re.compile(r"sg13g2_dl[hl]")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_\d+$")
BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
TIE_HIGH = ("sg13g2_tiehi", "L_HI")
ASYNC_PINS = ("RESET_B", "SET_B")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxzXZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<op>[()\[\]{}.,;:=#])
""", re.VERBOSE)


def tokenize(path):
    with open(path) as handle:
        text = rtl.strip_comments(handle.read())
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        if match.lastgroup == "escaped":
            tokens.append(match.group(0)[1:])
        elif match.lastgroup != "space":
            tokens.append(match.group(0))
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = set()
        self.cells = {}
        self.aliases = {}
        stream = rtl.Stream(tokenize(path), path)
        modules = []
        while stream.peek() is not None:
            if stream.next() != "module":
                continue
            name = stream.next()
            modules.append(name)
            stream.skip_to(";")
            self.module_body(stream)
        if modules != [TOP]:
            raise NetlistError(f"{path}: modules {' '.join(modules)}, expected the flat {TOP} alone")
        if not self.cells:
            raise NetlistError(f"{path}: no cells")

    def module_body(self, stream):
        while True:
            token = stream.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                declared = stream.until((";",))
                stream.expect(";")
                if token == "input":
                    self.declare_inputs(declared)
            elif token == "assign":
                target = net_name(stream.until(("=",)))
                stream.expect("=")
                source = net_name(stream.until((";",)))
                stream.expect(";")
                self.aliases[target] = source
            else:
                self.instance(token, stream)

    def declare_inputs(self, tokens):
        width = None
        if tokens and tokens[0] == "[":
            width = (int(tokens[1]), int(tokens[3]))
            tokens = tokens[5:]
        for name in (token for token in tokens if token != ","):
            if width is None:
                self.inputs.add(name)
            else:
                high, low = width
                for index in range(min(high, low), max(high, low) + 1):
                    self.inputs.add(f"{name}[{index}]")

    def instance(self, cell, stream):
        name = stream.next()
        if name in self.cells:
            raise NetlistError(f"{self.path}: instance {name} twice")
        pins = {}
        stream.expect("(")
        while not stream.take(")"):
            stream.take(",")
            stream.expect(".")
            pin = stream.next()
            pins[pin] = net_name(stream.balanced())
        stream.expect(";")
        self.cells[name] = (cell, pins)

    def drivers(self):
        table = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is not None and pin in OUTPUT_PINS:
                    table[net] = (name, cell, pin)
        return table


def net_name(tokens):
    """A scalar net, a bit of a bus or a constant, else None."""
    if len(tokens) == 1:
        return tokens[0]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{tokens[0]}[{tokens[2]}]"
    return None


def constant_high(net):
    return net is not None and re.fullmatch(r"1|1'[bB]1|1'[hH]1|1'[dD]1", net) is not None


# ------------------------------------------------------------------------------
# Flip-flops without reset
# ------------------------------------------------------------------------------

class Flop:
    def __init__(self, name, cell, clock):
        self.name = name
        self.cell = cell
        self.clock = clock
        self.module = None
        self.problem = None


def resolve(netlist, net):
    seen = set()
    while net in netlist.aliases and net not in seen:
        seen.add(net)
        net = netlist.aliases[net]
    return net


def trace_clock(netlist, drivers, name, net):
    """The top clock port behind a clock pin, through buffers and clock gates."""
    inverted = False
    for _ in range(64):
        net = resolve(netlist, net)
        if net in netlist.inputs:
            if inverted:
                raise NetlistError(f"{name}: inverted clock from {net}")
            return net
        if net not in drivers:
            raise NetlistError(f"{name}: clock net {net} has no driver")
        driver, cell, _ = drivers[net]
        if CLOCK_GATES.match(cell):
            net = netlist.cells[driver][1].get("CLK")
        elif BUFFERS.match(cell):
            net = netlist.cells[driver][1].get("A")
        elif INVERTERS.match(cell):
            net = netlist.cells[driver][1].get("A")
            inverted = not inverted
        else:
            raise NetlistError(f"{name}: clock net {net} driven by {driver} ({cell})")
    raise NetlistError(f"{name}: clock path too deep")


def trace_reset(netlist, drivers, name, net):
    """The cell pin or port at the root of the buffer tree of a clear pin."""
    inverted = False
    for _ in range(64):
        net = resolve(netlist, net)
        if net in netlist.inputs or net not in drivers:
            break
        driver, cell, pin = drivers[net]
        if BUFFERS.match(cell) or INVERTERS.match(cell):
            inverted ^= bool(INVERTERS.match(cell))
            net = netlist.cells[driver][1].get("A")
            continue
        net = (driver, pin)
        break
    if inverted:
        raise NetlistError(f"{name}: clear pin inverted from {net}")
    return net


def reset_free_flops(netlist):
    drivers = netlist.drivers()

    def tied_high(net):
        net = resolve(netlist, net)
        if constant_high(net):
            return True
        driver = drivers.get(net)
        return driver is not None and (driver[1], driver[2]) == TIE_HIGH

    flops = []
    roots = {}
    with_reset = 0
    for name, (cell, pins) in sorted(netlist.cells.items()):
        if LATCH_CELL.match(cell):
            raise NetlistError(f"{name}: latch {cell} in the netlist")
        if not FLOP_CELL.match(cell):
            continue
        if "CLK" not in pins:
            raise NetlistError(f"{name}: {cell} without a clock pin")
        clock = trace_clock(netlist, drivers, name, pins["CLK"])
        if clock not in dict(DOMAINS):
            raise NetlistError(f"{name}: clocked by {clock}")
        resets = [pins[pin] for pin in ASYNC_PINS if pin in pins and not tied_high(pins[pin])]
        if resets:
            with_reset += 1
            for net in resets:
                root = trace_reset(netlist, drivers, name, net)
                roots.setdefault(clock, {}).setdefault(root, 0)
                roots[clock][root] += 1
            continue
        if re.search(r"[,()\"`]", name):
            raise NetlistError(f"{name}: name cannot be passed to a macro")
        flops.append(Flop(name, cell, clock))
    return flops, roots, with_reset


def root_path(root):
    if isinstance(root, tuple):
        return f"{BENCH_PATH}.\\{root[0]} .{root[1]}"
    return f"{BENCH_PATH}.{root}"


def internal_resets(roots):
    """The root that clears most flip-flops of each clock is its internal reset."""
    resets = {}
    for clock, _ in DOMAINS:
        if not roots.get(clock):
            raise NetlistError(f"no flip-flop with a reset on {clock}")
        resets[clock] = max(roots[clock].items(), key=lambda item: item[1])[0]
    return resets


# ------------------------------------------------------------------------------
# Register record of synthesis
# ------------------------------------------------------------------------------

def read_record(path):
    """Source bit to (fate, instance, detail), and instance to source bits."""
    by_source = {}
    by_instance = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise NetlistError(f"{path}:{number}: {len(fields)} fields, expected 6")
            source, fate, instance, _, _, detail = fields
            by_source[source] = (fate, instance, detail)
            if instance != "-":
                by_instance.setdefault(instance, []).append(source)
    if not by_source:
        raise NetlistError(f"{path}: no register bits")
    return by_source, by_instance


def name_source(instance):
    """RTL bit from an instance name, without the tag of its cell kind."""
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", instance)


# ------------------------------------------------------------------------------
# RTL bits
# ------------------------------------------------------------------------------

def rtl_bits(files, defines):
    modules = {}
    for path in files:
        for name, module in rtl.parse_file(path, defines).items():
            if name in modules:
                raise NetlistError(f"module {name} in {modules[name].path} and {path}")
            modules[name] = module
    if TOP not in modules:
        raise NetlistError(f"no module {TOP} in {' '.join(files)}")
    design = rtl.Design(modules)
    design.elaborate(TOP, {}, "", {"clk": "clk", "aclk": "aclk"})

    bits = {}
    for register in design.registers:
        kind = rtl.category(register)
        if kind == "comb":
            continue
        width = register.scope.regs[register.name][0]
        suffixes = [""]
        if width is not None:
            high = register.scope.evaluate(width[0])
            low = register.scope.evaluate(width[1])
            suffixes = [f"[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        for element in register.elements():
            for suffix in suffixes:
                bits[element.lstrip(".") + suffix] = (kind, register.clock, register.module)
    return bits


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(flops, bits, record, netlist):
    by_source, by_instance = record
    found = set()
    scrambled = []
    synchronizers = []
    errors = []

    for flop in flops:
        sources = by_instance.get(flop.name, [name_source(flop.name)])
        entries = [bits.get(source) for source in sources]
        known = [entry for entry in entries if entry is not None]
        flop.module = known[0][2] if known else "unknown"
        kinds = {entry[0] for entry in known}
        if len(known) != len(entries):
            flop.problem = "no register of the RTL"
        elif kinds == {"synchronizer"}:
            synchronizers.append(flop)
            found.update(sources)
            continue
        elif kinds != {"scrambled"}:
            flop.problem = "has a reset in the RTL"
        elif any(entry[1] != flop.clock for entry in known):
            flop.problem = f"clocked by {flop.clock}, by {known[0][1]} in the RTL"
        found.update(sources)
        if flop.problem:
            errors.append(f"{flop.name}: {flop.problem}")
        scrambled.append(flop)

    listed = []
    for source, (kind, clock, module) in sorted(bits.items()):
        if kind != "scrambled" or source in found:
            continue
        fate, instance, detail = by_source.get(source, (None, None, None))
        if fate is None:
            errors.append(f"{source}: not in the netlist, no reason in the register record")
        elif fate == "kept":
            where = "has a reset in" if instance in netlist.cells else "is missing from"
            errors.append(f"{source}: kept as {instance}, which {where} the netlist")
        else:
            listed.append((source, clock, module, f"{fate}, {detail}"))
    return scrambled, synchronizers, listed, errors


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

def summary(bits, scrambled, listed):
    """RTL bits, cells scrambled and bits listed, by clock and module."""
    rows = {}
    for source, (kind, clock, module) in bits.items():
        if kind == "scrambled":
            rows.setdefault((clock, module), [0, 0, 0])[0] += 1
    for flop in scrambled:
        rows.setdefault((flop.clock, flop.module), [0, 0, 0])[1] += 1
    for _, clock, module, _ in listed:
        rows[(clock, module)][2] += 1
    lines = [f"{'clock':<6} {'module':<18} {'rtl':>6} {'cells':>6} {'listed':>6}"]
    for clock, _ in DOMAINS:
        keys = sorted(key for key in rows if key[0] == clock)
        for key in keys:
            lines.append(f"{clock:<6} {key[1]:<18} {rows[key][0]:>6} {rows[key][1]:>6} {rows[key][2]:>6}")
        totals = [sum(rows[key][index] for key in keys) for index in range(3)]
        lines.append(f"{clock:<6} {'total':<18} {totals[0]:>6} {totals[1]:>6} {totals[2]:>6}")
    return lines


def write_report(path, table, synchronizers, listed, errors, netlist_path, with_reset, roots):
    lines = [f"Netlist {netlist_path}: {with_reset} flip-flops with a reset", ""]
    lines.append("Clear pins by clock and the root of their reset tree:")
    for clock, _ in DOMAINS:
        for root, count in sorted(roots.get(clock, {}).items(), key=lambda item: -item[1]):
            lines.append(f"  {clock:<6} {count:>6}  {root_path(root)}")
    lines.append("")
    lines.append("RTL bits without reset, netlist cells scrambled and RTL bits listed with a reason")
    lines += [""] + table + [""]
    lines.append("RTL bits without reset that the netlist does not hold:")
    lines += [f"  {source}  {reason}" for source, _, _, reason in listed] or ["  none"]
    lines += ["", "Reset synchronizer stages, not scrambled:"]
    lines += [f"  {flop.name}" for flop in synchronizers] or ["  none"]
    lines += ["", "Mismatches:"]
    lines += [f"  {error}" for error in errors] or ["  none"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_include(path, table, scrambled, netlist_path, resets):
    lines = [
        "// " + "=" * 76,
        f"// {OUTPUT_NAME} : deposits into the netlist flip-flops without reset",
        "// " + "=" * 76,
        "",
        f"// Generated by scripts/no_reset_cells.py from {netlist_path}, do not edit",
        "",
    ]
    lines += [f"// {line}" for line in table]
    lines.append("")
    for clock, domain in DOMAINS:
        lines.append(f"  `define SCRAMBLE_{domain.upper()}_RESET {root_path(resets[clock])}")
    lines.append("")
    for clock, domain in DOMAINS:
        count = sum(1 for flop in scrambled if flop.clock == clock)
        lines.append(f"  localparam int {domain.upper()}_SCRAMBLE_ELEMENTS = {count};")
        lines.append(f"  localparam int {domain.upper()}_SCRAMBLE_BITS     = {count};")
        lines.append(f"  logic [{max(count, 1) - 1}:0] {domain}_cell_values;")
        lines.append("")

    # Every phase covers all cells before the next one starts
    for clock, domain in DOMAINS:
        members = [flop for flop in scrambled if flop.clock == clock]
        values = f"{domain}_cell_values"
        lines.append(f"  task automatic scramble_{domain}();")
        lines.append("    int deposited = 0;")
        for phase in ("HOLD", "CLOCK", "RELEASE", "CHECK"):
            if phase != "HOLD":
                lines.append("    #(CELL_STEP_NS);")
            for index, flop in enumerate(members):
                cell = f"{BENCH_PATH}.\\{flop.name} "
                data = DEPOSIT_CELLS[re.sub(r"_\d+$", "", flop.cell)]
                if phase == "HOLD":
                    lines.append(f"    `CELL_HOLD({cell}, {data}, {values}[{index}])")
                elif phase == "CLOCK":
                    lines.append(f"    `CELL_CLOCK({cell})")
                elif phase == "RELEASE":
                    lines.append(f"    `CELL_RELEASE({cell}, {data})")
                else:
                    lines.append(f"    `CELL_CHECK({cell}, {values}[{index}], deposited)")
        lines.append("    scrambled_bits = deposited;")
        lines.append("  endtask")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="List the flip-flops without reset of a netlist "
                                                 "and compare them with the RTL.")
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist")
    parser.add_argument("--record", required=True, help="register record of synthesis")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files")
    parser.add_argument("--output", required=True, help="include file to write")
    parser.add_argument("--report", required=True, help="comparison report to write")
    parser.add_argument("--define", action="append", help="define of the RTL, NAME or NAME=VALUE")
    arguments = parser.parse_args()

    bits = rtl_bits(arguments.rtl, arguments.define)
    record = read_record(arguments.record)
    netlist = Netlist(arguments.netlist)
    flops, roots, with_reset = reset_free_flops(netlist)
    resets = internal_resets(roots)
    for flop in flops:
        if re.sub(r"_\d+$", "", flop.cell) not in DEPOSIT_CELLS:
            raise NetlistError(f"{flop.name}: no deposit for cell {flop.cell}")

    scrambled, synchronizers, listed, errors = compare(flops, bits, record, netlist)
    table = summary(bits, scrambled, listed)
    write_report(arguments.report, table, synchronizers, listed, errors, arguments.netlist,
                 with_reset, roots)
    write_include(arguments.output, table, scrambled, arguments.netlist, resets)

    print(f"flip-flops with a reset     {with_reset:>6}")
    print(f"without reset, scrambled    {len(scrambled):>6}")
    print(f"without reset, synchronizer {len(synchronizers):>6}")
    print(f"RTL bits listed with reason {len(listed):>6}")
    for clock, domain in DOMAINS:
        print(f"{domain} reset {root_path(resets[clock])}")
    for line in table:
        print(line)
    for error in errors[:20]:
        print(f"MISMATCH {error}")
    if errors:
        print(f"{len(errors)} mismatches between the netlist and the RTL, see {arguments.report}")
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, rtl.RtlError, OSError) as error:
        print(f"no_reset_cells.py: {error}", file=sys.stderr)
        sys.exit(1)
