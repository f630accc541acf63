# ==============================================================================
# read_views.py : reads back the hand-off views and compares them
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--pin-order", required=True)
parser.add_argument("--scan-chains", required=True)
parser.add_argument("--sdc", action="append", required=True)
parser.add_argument("--corner", action="append", required=True)
parser.add_argument("--mode", action="append", choices=("func", "test"), required=True)
parser.add_argument("handoff")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

handoff = Path(args.handoff)
lines = []
failures = []


def say(text=""):
    print(text)
    lines.append(text)


def fail(text):
    say(f"FAIL {text}")
    failures.append(text)


def view(name):
    path = handoff / name
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{name}: missing or empty")
        return None
    return path


class Unparsed(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise Unparsed(f"no module {top}")
    ports = {}
    masters = {}
    for statement in match.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            declared = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
            if not declared:
                raise Unparsed(f"port declaration '{statement}'")
            direction, msb, lsb, name = declared.groups()
            if msb is None:
                ports[name] = direction
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
        elif words[0] in ("wire", "assign"):
            continue
        elif re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, flags=re.S):
            masters[words[0]] = masters.get(words[0], 0) + 1
        else:
            raise Unparsed(f"statement '{statement[:60]}'")
    return ports, masters


# ------------------------------------------------------------------------------
# LEF and DEF readers
# ------------------------------------------------------------------------------

LEF_BLOCKS = ("MACRO", "PIN", "PORT", "OBS", "UNITS", "PROPERTYDEFINITIONS")


def read_lef(path, top):
    tokens = re.sub(r"#[^\n]*", "", path.read_text()).split()
    macro = None
    pin = None
    stack = []
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in LEF_BLOCKS:
            name = tokens[index + 1] if word in ("MACRO", "PIN") else word
            stack.append(name)
            index += 2 if word in ("MACRO", "PIN") else 1
            if word == "MACRO" and name == top:
                macro = {"size": None, "pins": {}, "obstructions": set()}
            elif word == "PIN" and stack[0] == top:
                pin = {"direction": None, "use": "SIGNAL", "rects": [], "layers": set(), "diode": False}
                macro["pins"][name] = pin
            elif word == "OBS":
                pin = None
            continue
        if word == "END":
            if not stack:
                if tokens[index + 1:index + 2] == ["LIBRARY"]:
                    break
                raise Unparsed("END outside a block")
            name = stack.pop()
            if index + 1 < len(tokens) and tokens[index + 1] == name:
                index += 1
            if name not in ("PORT", "OBS") and stack and stack[-1] == top:
                pin = None
            index += 1
            continue
        try:
            end = tokens.index(";", index)
        except ValueError:
            raise Unparsed(f"statement without ';' at '{word}'")
        statement = tokens[index:end]
        index = end + 1
        if macro is None or not stack or stack[0] != top:
            continue
        keyword = statement[0]
        if keyword == "SIZE":
            if len(statement) != 4 or statement[2] != "BY":
                raise Unparsed(f"SIZE {' '.join(statement)}")
            macro["size"] = (float(statement[1]), float(statement[3]))
        elif keyword == "LAYER" and stack[-1] == "OBS":
            macro["obstructions"].add(statement[1])
        elif keyword == "LAYER" and pin is not None:
            pin["layers"].add(statement[1])
        elif keyword == "RECT" and pin is not None and stack[-1] == "PORT":
            if len(statement) != 5:
                raise Unparsed(f"RECT {' '.join(statement)}")
            pin["rects"].append(tuple(float(value) for value in statement[1:]))
        elif pin is not None and keyword == "DIRECTION":
            pin["direction"] = statement[1]
        elif pin is not None and keyword == "USE":
            pin["use"] = statement[1]
        elif pin is not None and keyword == "ANTENNADIFFAREA":
            pin["diode"] = True
    if macro is None or macro["size"] is None:
        raise Unparsed(f"no MACRO {top} with a SIZE")
    return macro


def read_die(path):
    units = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if units is None or len(numbers) != 4:
                    raise Unparsed(f"DIEAREA '{line.strip()}'")
                return ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
            if words[:1] == ["COMPONENTS"]:
                break
    raise Unparsed("no DIEAREA")


def pin_edge(rects, width, height, tolerance=0.005):
    edges = set()
    for x0, y0, x1, y1 in rects:
        if abs(y1 - height) < tolerance:
            edges.add("north")
        if abs(y0) < tolerance:
            edges.add("south")
        if abs(x0) < tolerance:
            edges.add("west")
        if abs(x1 - width) < tolerance:
            edges.add("east")
    return "+".join(sorted(edges)) if edges else "inside"


def read_pin_order(path):
    match = re.search(r"set\s+pin_order\s*\{([^}]*)\}", path.read_text())
    if not match:
        raise Unparsed("no pin_order list")
    return match.group(1).split()


# Chains are numbered in the order of the list, each clock taking its count
def read_scan_chains(path):
    match = re.search(r"set\s+scan_chains\s*\{([^}]*)\}", path.read_text())
    if not match:
        raise Unparsed("no scan_chains list")
    words = match.group(1).split()
    clocks = []
    for clock, count in zip(words[0::2], words[1::2]):
        clocks += [clock] * int(count)
    if not clocks or len(words) % 2:
        raise Unparsed(f"scan_chains '{match.group(1).strip()}'")
    return clocks


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    position = 0
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unparsed(f"character {text[position]!r} at offset {position}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token.strip('"') if token.startswith('"') else token)
    return tokens


def liberty_group(tokens, index):
    # A group is name (arguments) { body }, and the body holds simple
    # attributes, complex attributes and groups.
    body = []
    while index < len(tokens):
        name = tokens[index]
        if name == "}":
            return body, index + 1
        if tokens[index + 1] == ":":
            end = tokens.index(";", index)
            body.append((name, " ".join(tokens[index + 2:end]), None))
            index = end + 1
        elif tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [token for token in tokens[index + 2:close] if token != ","]
            if tokens[close + 1] == "{":
                children, index = liberty_group(tokens, close + 2)
                body.append((name, arguments, children))
            else:
                body.append((name, arguments, None))
                index = close + 2 if tokens[close + 1] == ";" else close + 1
        else:
            raise Unparsed(f"'{name} {tokens[index + 1]}' in a group")
    raise Unparsed("group without its closing brace")


def read_liberty(path):
    tokens = liberty_tokens(path.read_text())
    if tokens[:2] != ["library", "("]:
        raise Unparsed("no library group")
    library_name = tokens[2]
    try:
        body, index = liberty_group(tokens, tokens.index(")") + 2)
    except (ValueError, IndexError):
        raise Unparsed("the file ends inside a group")
    if index != len(tokens):
        raise Unparsed("text after the library group")
    types = {}
    cells = []
    for name, arguments, children in body:
        if name == "type" and children is not None:
            attributes = {key: value for key, value, sub in children if sub is None}
            types[arguments[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
        if name == "cell" and children is not None:
            cells.append((arguments[0], children))
    if len(cells) != 1:
        raise Unparsed(f"{len(cells)} cells, one expected")
    cell_name, cell = cells[0]

    ports = {}
    clocks = []
    arcs = {}
    for name, arguments, children in cell:
        if children is None or name not in ("pin", "bus"):
            continue
        attributes = {key: value for key, value, sub in children if sub is None}
        if name == "pin":
            bits = [arguments[0]]
        else:
            bit_from, bit_to = types[attributes["bus_type"]]
            bits = [f"{arguments[0]}[{bit}]" for bit in range(min(bit_from, bit_to), max(bit_from, bit_to) + 1)]
        for bit in bits:
            ports[bit] = attributes.get("direction")
            arcs.setdefault(bit, [])
        if attributes.get("clock") == "true":
            clocks.append(arguments[0])

        # A timing group of a bus holds for each of its bits
        for key, value, sub in children:
            if key == "timing" and sub is not None:
                for bit in bits:
                    arcs[bit].append(timing_arc(sub))
            elif key == "pin" and sub is not None:
                arcs.setdefault(value[0], [])
                arcs[value[0]] += [timing_arc(group) for inner, _, group in sub
                                   if inner == "timing" and group is not None]
    return library_name, cell_name, ports, clocks, arcs


def timing_arc(group):
    attributes = {key: value for key, value, sub in group if sub is None}
    return attributes.get("related_pin"), attributes.get("timing_type", "combinational")


# ------------------------------------------------------------------------------
# SPEF, SDC, GDS and report readers
# ------------------------------------------------------------------------------

def read_spef(path):
    header = {}
    nets = 0
    with open(path, "rb") as file:
        for line in file:
            if line.startswith(b"*D_NET"):
                nets += 1
            elif not nets and line.startswith((b"*DESIGN ", b"*C_UNIT", b"*T_UNIT", b"*R_UNIT")):
                key, _, value = line.decode().strip().partition(" ")
                header[key] = value.strip('"')
    if "*DESIGN" not in header or "*C_UNIT" not in header:
        raise Unparsed("no *DESIGN or *C_UNIT in the header")
    return header, nets


def read_sdc_clocks(path):
    text = path.read_text()
    values = dict(re.findall(r"^\s*set\s+(\w+)\s+([-\d.]+)\s*$", text, flags=re.M))
    clocks = []
    ports = []
    for line in re.findall(r"^\s*create_clock\s.*$", text, flags=re.M):
        name = re.search(r"-name\s+(\S+)", line)
        period = re.search(r"-period\s+\$?(\S+)", line)
        port = re.search(r"\[get_ports\s+\{?(\w+)\}?\]", line)
        if not (name and period and port):
            raise Unparsed(f"'{line.strip()}'")
        clocks.append((name.group(1), values.get(period.group(1), period.group(1))))
        ports.append(port.group(1))
    if not clocks:
        raise Unparsed("no create_clock")
    return clocks, ports


def read_gds(path, top):
    # A GDS file begins with its HEADER record (type 0x00, two-byte data),
    # and every structure carries its name in a STRNAME record (type 0x06).
    data = path.read_bytes()
    if data[2:4] != b"\x00\x02":
        raise Unparsed("no HEADER record")
    name = top.encode()
    if len(name) % 2:
        name += b"\x00"
    record = (len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name
    return len(data), record in data


def read_latency(path):
    latency = {}
    clock = None
    edge = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["Clock"] and len(words) == 2:
            clock = words[1]
        elif "->" in words:
            edge = words[0]
        elif words[-1:] == ["latency"] and len(words) == 3 and clock and edge == "rise":
            latency.setdefault(clock, []).append((float(words[0]), float(words[1])))
    if not latency:
        raise Unparsed("no latency lines")
    return latency


# ------------------------------------------------------------------------------
# Netlist and SDC
# ------------------------------------------------------------------------------

say(f"Hand-off views of {args.top} in {handoff}")
say()

netlist_ports = {}
path = view(f"{args.top}.v")
if path:
    try:
        netlist_ports, masters = read_netlist(path, args.top)
        instances = sum(masters.values())
        fill = sum(count for master, count in masters.items() if re.match(r"sg13g2_(fill|decap)_", master))
        scan = sum(count for master, count in masters.items() if master.startswith("sg13g2_sdf"))
        diodes = masters.get("sg13g2_antennanp", 0)
        macros = sum(count for master, count in masters.items() if not master.startswith("sg13g2_"))
        directions = list(netlist_ports.values())
        say(f"Netlist {path.name}: {instances} instances, {instances - fill} without fill, "
            f"{scan} scan flip-flops, {macros} macros, {diodes} antenna diodes")
        say(f"  ports: {len(netlist_ports)} bits, {directions.count('input')} inputs, "
            f"{directions.count('output')} outputs")
        if scan == 0:
            fail(f"{path.name}: no scan flip-flops")
    except (Unparsed, ValueError) as error:
        fail(f"{path.name}: unparsed, {error}")

sdc_clock_ports = set()
for name in args.sdc:
    path = view(name)
    if path:
        try:
            clocks, ports = read_sdc_clocks(path)
            sdc_clock_ports.update(ports)
            say(f"SDC {name}: clocks " + ", ".join(f"{clock} {period} ns" for clock, period in clocks))
        except Unparsed as error:
            fail(f"{name}: unparsed, {error}")

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

say()
path = view(f"{args.top}.lef")
if path:
    try:
        macro = read_lef(path, args.top)
        die = read_die(Path(args.def_file))
        width, height = macro["size"]
        say(f"LEF {path.name}: macro {width} x {height} um, die of the DEF {die[0]} x {die[1]} um")
        if abs(width - die[0]) > 0.001 or abs(height - die[1]) > 0.001:
            fail("LEF size differs from the die")

        signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        edges = {}
        for name, pin in signals.items():
            edges.setdefault(pin_edge(pin["rects"], width, height), []).append(name)
        say(f"  signal pins: {len(signals)}, by edge: "
            + ", ".join(f"{edge} {len(names)}" for edge, names in sorted(edges.items())))
        off_north = sorted(name for edge, names in edges.items() if edge != "north" for name in names)
        if off_north:
            fail(f"pins off the north edge: {' '.join(off_north)}")

        # Pin order, each bus from its lowest bit
        def bit_key(name):
            match = re.fullmatch(r"(.*)\[(\d+)\]", name)
            return (match.group(1), int(match.group(2))) if match else (name, -1)

        expected = []
        for group in read_pin_order(Path(args.pin_order)):
            expected += sorted((name for name in netlist_ports or signals if bit_key(name)[0] == group), key=bit_key)
        north = sorted(edges.get("north", []), key=lambda name: min(rect[0] for rect in signals[name]["rects"]))
        first = next((index for index, (seen, wanted) in enumerate(zip(north, expected)) if seen != wanted), None)
        if north == expected:
            say(f"  pin order west to east: {len(north)} pins as flow/pin_order.tcl gives, "
                f"{north[0]} to {north[-1]}")
        elif first is not None:
            fail(f"pin order differs at position {first}: {north[first]} where {expected[first]} belongs")
        else:
            fail(f"pin order has {len(north)} pins on the north edge against {len(expected)} listed")

        for name, pin in sorted(supplies.items()):
            say(f"  supply pin {name} ({pin['use'].lower()}): {len(pin['rects'])} shapes on {' '.join(sorted(pin['layers']))}")
            if pin["layers"] != {"TopMetal1"}:
                fail(f"supply pin {name} is not on TopMetal1 alone")
        if not {"POWER", "GROUND"} <= {pin["use"] for pin in supplies.values()}:
            fail("LEF lacks a power or a ground pin")
        obstructed = sorted(macro["obstructions"])
        say(f"  obstructions: {' '.join(obstructed)}")
        wanted_layers = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
        if not wanted_layers <= macro["obstructions"]:
            fail(f"obstructions miss {' '.join(sorted(wanted_layers - macro['obstructions']))}")

        inputs = [name for name, pin in signals.items() if pin["direction"] == "INPUT"]
        unprotected = sorted(name for name in inputs if not signals[name]["diode"])
        say(f"  input pins with diffusion area (a diode on the net): {len(inputs) - len(unprotected)} of {len(inputs)}")
        if unprotected:
            fail(f"input pins without diffusion area: {' '.join(unprotected)}")

        lef_ports = {name: pin["direction"].lower() for name, pin in signals.items()}
        if netlist_ports and lef_ports != netlist_ports:
            fail("LEF pins differ from the netlist's ports")
    except (Unparsed, ValueError, IndexError, OSError) as error:
        fail(f"{path.name}: unparsed, {error}")

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

def has_arc(arcs, related, kinds):
    return any(pin == related and kind.startswith(kinds) for pin, kind in arcs)


def check_scan_arcs(name, arcs, chain_clocks, clock_ports):
    for clock in sorted(clock_ports):
        for check in ("setup", "hold"):
            if not has_arc(arcs["scan_en"], clock, check):
                fail(f"{name}: scan_en has no {check} arc to {clock}")
    for chain, clock in enumerate(chain_clocks):
        if not has_arc(arcs.get(f"scan_in[{chain}]", []), clock, "setup"):
            fail(f"{name}: scan_in[{chain}] has no setup arc to {clock}")
        if not has_arc(arcs.get(f"scan_out[{chain}]", []), clock, ("rising_edge", "falling_edge")):
            fail(f"{name}: scan_out[{chain}] has no clock-to-output arc from {clock}")
    if arcs["test_mode"]:
        fail(f"{name}: timing arcs on test_mode, which must have none")


chain_clocks = []
try:
    chain_clocks = read_scan_chains(Path(args.scan_chains))
except (Unparsed, ValueError, OSError) as error:
    fail(f"{args.scan_chains}: unparsed, {error}")

# The functional views hold scan_en and test_mode by case analysis, so these
# pins carry no arc there. The test view holds test_mode alone.
say()
for mode in args.mode:
    for corner in args.corner:
        library_wanted = f"{args.top}_{corner}" if mode == "func" else f"{args.top}_{mode}_{corner}"
        path = view(f"{library_wanted}.lib")
        if not path:
            continue
        try:
            library, cell, ports, clocks, arcs = read_liberty(path)
            count = sum(len(pin_arcs) for pin_arcs in arcs.values())
            say(f"Liberty {path.name}: library {library}, cell {cell}, {len(ports)} pins, "
                f"clocks {' '.join(sorted(clocks))}, {count} timing arcs")
            if library != library_wanted:
                fail(f"{path.name}: library {library}, not {library_wanted}")
            if cell != args.top:
                fail(f"{path.name}: cell {cell}, not {args.top}")
            if netlist_ports and ports != netlist_ports:
                missing = sorted(set(netlist_ports) - set(ports))
                extra = sorted(set(ports) - set(netlist_ports))
                turned = sorted(name for name in set(ports) & set(netlist_ports) if ports[name] != netlist_ports[name])
                fail(f"{path.name}: ports differ from the netlist's, missing {missing[:5]}, "
                     f"extra {extra[:5]}, other direction {turned[:5]}")
            else:
                say("  ports equal to the netlist's")
            if set(clocks) != sdc_clock_ports:
                fail(f"{path.name}: clocks {sorted(clocks)}, the SDC defines {sorted(sdc_clock_ports)}")
            for clock in sorted(clocks):
                kinds = {kind for pin, kind in arcs[clock]}
                if not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
                    fail(f"{path.name}: clock {clock} lacks its clock tree arcs")
            if mode == "func":
                held = [pin for pin in ("scan_en", "test_mode") if arcs[pin]]
                if held:
                    fail(f"{path.name}: arcs on {' '.join(held)}, which case analysis holds")
                continue

            before = len(failures)
            check_scan_arcs(path.name, arcs, chain_clocks, sdc_clock_ports)
            if len(failures) == before:
                clocks_of_chains = " ".join(f"{clock} {chain_clocks.count(clock)}" for clock in dict.fromkeys(chain_clocks))
                say(f"  scan_en setup and hold to {' and '.join(sorted(sdc_clock_ports))}, "
                    f"scan_in setup and scan_out clock-to-output arcs on {len(chain_clocks)} chains "
                    f"({clocks_of_chains}), test_mode without arcs")
        except (Unparsed, ValueError, IndexError, KeyError) as error:
            fail(f"{path.name}: unparsed, {error}")

# ------------------------------------------------------------------------------
# Parasitics and clock latency
# ------------------------------------------------------------------------------

say()
spef_nets = {}
for corner in args.corner:
    path = view(f"{args.top}_{corner}.spef")
    if not path:
        continue
    try:
        header, nets = read_spef(path)
        spef_nets[corner] = nets
        say(f"SPEF {path.name}: corner {corner}, design {header['*DESIGN']}, "
            f"capacitance unit {header['*C_UNIT']}, {nets} nets")
        if header["*DESIGN"] != args.top or nets == 0:
            fail(f"{path.name}: design {header['*DESIGN']} with {nets} nets")
    except (Unparsed, UnicodeDecodeError) as error:
        fail(f"{path.name}: unparsed, {error}")
if len(set(spef_nets.values())) > 1:
    fail(f"SPEF net counts differ between corners: {spef_nets}")

say()
for corner in args.corner:
    path = view(f"clock_latency_{corner}.rpt")
    if not path:
        continue
    try:
        latency = read_latency(path)
        say(f"Clock latency {corner} (rising edge, with derates | without), min to max ns: "
            + "; ".join(f"{clock} " + " | ".join(f"{low:.3f} to {high:.3f}" for low, high in pairs)
                        for clock, pairs in sorted(latency.items())))
        if set(latency) != sdc_clock_ports:
            fail(f"{path.name}: clocks {sorted(latency)}, the SDC defines {sorted(sdc_clock_ports)}")
    except (Unparsed, ValueError) as error:
        fail(f"{path.name}: unparsed, {error}")

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

say()
path = view(f"{args.top}.gds")
if path:
    try:
        size, found = read_gds(path, args.top)
        say(f"GDS {path.name}: {size / 1e6:.1f} MB, structure {args.top} {'present' if found else 'missing'}")
        if not found:
            fail(f"{path.name}: no structure {args.top}")
    except Unparsed as error:
        fail(f"{path.name}: unparsed, {error}")

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

say()
say(f"{len(failures)} failures" if failures else "All views read and consistent")
(handoff / "views.txt").write_text("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
