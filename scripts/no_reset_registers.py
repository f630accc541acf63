#!/usr/bin/env python3
# ==============================================================================
# no_reset_registers.py : registers without reset, as a deposit include file
# ==============================================================================

import argparse
import glob
import re
import sys

TOP = "twfl"
BENCH_PATH = "twfl_tb.dut"
MAX_WIDTH = 128

# The synchronizers make the internal resets from the pins and never take one
# through a clear pin, so their stages are listed but never scrambled.
RESET_MODULES = ("twfl_reset_sync", "twfl_reset_async", "twfl_core_reset")
CLOCK_GATE = "twfl_clock_gate"
OUTPUT_NAME = "reset_scramble_registers.svh"
DOMAINS = (("clk", "core"), ("aclk", "axi"))


class RtlError(Exception):
    pass


# ------------------------------------------------------------------------------
# Tokens
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>(\d[\d_]*)?'[sS]?[bodhBODH][0-9a-fA-FxzXZ_?]+|\d[\d_]*)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<op><<<|>>>|===|!==|<=|>=|==|!=|&&|\|\||<<|>>|\+:|-:|\*\*|[-+*/%<>!~&|^?:;,.#@()\[\]{}=])
""", re.VERBOSE)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# Conditional text and plain text macros, as the RTL's defines select them.
# Macros with arguments are not needed by the RTL and are refused.
DIRECTIVE = re.compile(r"^\s*`(ifdef|ifndef|elsif|else|endif|define|undef)\b\s*(\w*)\s*(.*?)\s*$")
MACRO_USE = re.compile(r"`([A-Za-z_]\w*)")


def preprocess(text, path, defines):
    macros = dict(defines)
    lines = []
    stack = []
    for number, line in enumerate(text.split("\n"), 1):
        directive = DIRECTIVE.match(line)
        active = all(taken for taken, _ in stack)
        if directive:
            keyword, name, rest = directive.groups()
            if keyword in ("ifdef", "ifndef"):
                taken = (name in macros) == (keyword == "ifdef")
                stack.append((taken, taken))
            elif keyword in ("elsif", "else", "endif") and not stack:
                raise RtlError(f"{path}:{number}: `{keyword} without `ifdef")
            elif keyword == "elsif":
                done = stack[-1][1]
                taken = not done and name in macros
                stack[-1] = (taken, done or taken)
            elif keyword == "else":
                stack[-1] = (not stack[-1][1], True)
            elif keyword == "endif":
                stack.pop()
            elif active and keyword == "define":
                if rest.startswith("("):
                    raise RtlError(f"{path}:{number}: macro {name} with arguments")
                macros[name] = rest
            elif active and keyword == "undef":
                macros.pop(name, None)
            lines.append("")
            continue
        if not active:
            lines.append("")
            continue

        def expand(match):
            if match.group(1) not in macros:
                raise RtlError(f"{path}:{number}: macro {match.group(1)} is not defined")
            return macros[match.group(1)]
        for _ in range(16):
            line, count = MACRO_USE.subn(expand, line)
            if not count:
                break
        lines.append(line)
    if stack:
        raise RtlError(f"{path}: `ifdef without `endif")
    return "\n".join(lines)


def define_pairs(words):
    return dict((word.split("=", 1) + ["1"])[:2] for word in words or ())


def tokenize(text, path):
    tokens = []
    position = 0
    text = strip_comments(text)
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise RtlError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        if match.lastgroup != "space":
            tokens.append(match.group(0))
        position = match.end()
    return tokens


class Stream:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def next(self):
        token = self.peek()
        if token is None:
            raise RtlError(f"{self.path}: unexpected end of file")
        self.index += 1
        return token

    def expect(self, token):
        seen = self.next()
        if seen != token:
            raise RtlError(f"{self.path}: expected '{token}', found '{seen}' near "
                           f"'{' '.join(self.tokens[self.index - 5:self.index + 5])}'")

    def take(self, token):
        if self.peek() == token:
            self.index += 1
            return True
        return False

    def until(self, stops):
        """Tokens up to the first stop token at bracket depth 0, which stays."""
        depth = 0
        taken = []
        while True:
            token = self.peek()
            if token is None:
                raise RtlError(f"{self.path}: unexpected end of file")
            if depth == 0 and token in stops:
                return taken
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            taken.append(self.next())

    def balanced(self):
        """The tokens inside one pair of parentheses, which are consumed."""
        self.expect("(")
        inner = self.until((")",))
        self.expect(")")
        return inner

    def skip_to(self, closer):
        while self.next() != closer:
            pass


# ------------------------------------------------------------------------------
# Constant expressions
# ------------------------------------------------------------------------------

BINARY = {
    "||": (1, lambda a, b: int(bool(a) or bool(b))),
    "&&": (2, lambda a, b: int(bool(a) and bool(b))),
    "|": (3, lambda a, b: a | b),
    "^": (4, lambda a, b: a ^ b),
    "&": (5, lambda a, b: a & b),
    "==": (6, lambda a, b: int(a == b)),
    "!=": (6, lambda a, b: int(a != b)),
    "<": (7, lambda a, b: int(a < b)),
    "<=": (7, lambda a, b: int(a <= b)),
    ">": (7, lambda a, b: int(a > b)),
    ">=": (7, lambda a, b: int(a >= b)),
    "<<": (8, lambda a, b: a << b),
    ">>": (8, lambda a, b: a >> b),
    "+": (9, lambda a, b: a + b),
    "-": (9, lambda a, b: a - b),
    "*": (10, lambda a, b: a * b),
    "/": (10, lambda a, b: int(a / b)),
    "%": (10, lambda a, b: a - b * int(a / b)),
}


def number_value(token):
    if "'" not in token:
        return int(token.replace("_", ""))
    base = token.split("'")[1].lstrip("sS")
    digits = base[1:].replace("_", "")
    if re.search(r"[xzXZ?]", digits):
        raise RtlError(f"unknown bits in constant {token}")
    return int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base[0].lower()])


class Evaluator:
    def __init__(self, tokens, lookup):
        self.tokens = tokens
        self.lookup = lookup
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def next(self):
        token = self.peek()
        self.index += 1
        return token

    def run(self):
        value = self.ternary()
        if self.index != len(self.tokens):
            raise RtlError(f"cannot evaluate '{' '.join(self.tokens)}'")
        return value

    def ternary(self):
        condition = self.binary(1)
        if self.peek() == "?":
            self.next()
            when_true = self.ternary()
            if self.next() != ":":
                raise RtlError(f"cannot evaluate '{' '.join(self.tokens)}'")
            when_false = self.ternary()
            return when_true if condition else when_false
        return condition

    def binary(self, level):
        left = self.unary()
        while self.peek() in BINARY and BINARY[self.peek()][0] >= level:
            operator = self.next()
            precedence, function = BINARY[operator]
            right = self.binary(precedence + 1)
            left = function(left, right)
        return left

    def unary(self):
        token = self.peek()
        if token == "-":
            self.next()
            return -self.unary()
        if token == "+":
            self.next()
            return self.unary()
        if token == "!":
            self.next()
            return int(not self.unary())
        if token == "~":
            raise RtlError("bitwise inversion of an unsized constant")
        return self.primary()

    def primary(self):
        token = self.next()
        if token is None:
            raise RtlError(f"cannot evaluate '{' '.join(self.tokens)}'")
        if token == "(":
            value = self.ternary()
            if self.next() != ")":
                raise RtlError(f"cannot evaluate '{' '.join(self.tokens)}'")
            return value
        if token[0].isdigit() or token[0] == "'":
            return number_value(token)
        if re.match(r"[A-Za-z_]", token):
            if self.peek() == "(":
                raise RtlError(f"function {token} in a constant")
            value = self.lookup(token)
            if self.peek() == "[":
                self.next()
                high = self.ternary()
                low = high
                if self.peek() == ":":
                    self.next()
                    low = self.ternary()
                if self.next() != "]":
                    raise RtlError(f"cannot evaluate '{' '.join(self.tokens)}'")
                value = (value >> low) & ((1 << (high - low + 1)) - 1)
            return value
        raise RtlError(f"cannot evaluate '{' '.join(self.tokens)}'")


# ------------------------------------------------------------------------------
# Parser
# ------------------------------------------------------------------------------

class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.parameters = []
        self.ports = []
        self.items = []


def parse_range(stream):
    """[msb:lsb] as two token lists, or None."""
    if stream.peek() != "[":
        return None
    stream.expect("[")
    high = stream.until((":",))
    stream.expect(":")
    low = stream.until(("]",))
    stream.expect("]")
    return (high, low)


def parse_parameter(stream, kind):
    """parameter or localparam, with its optional type and range."""
    declared = []
    while stream.peek() in ("integer", "signed", "unsigned"):
        stream.next()
    width = parse_range(stream)
    while True:
        name = stream.next()
        stream.expect("=")
        value = stream.until((",", ";", ")"))
        declared.append((kind, name, width, value))
        if stream.peek() == "," and stream.peek(1) not in ("parameter", "localparam") \
                and re.match(r"[A-Za-z_]", stream.peek(1) or "") and stream.peek(2) == "=":
            stream.next()
            continue
        return declared


def parse_module(stream):
    module = Module(stream.next(), stream.path)
    if stream.take("#"):
        stream.expect("(")
        while not stream.take(")"):
            stream.take(",")
            keyword = stream.next()
            if keyword != "parameter":
                raise RtlError(f"{module.path}: parameter list of {module.name}")
            module.parameters += parse_parameter(stream, "parameter")
    if stream.take("("):
        while not stream.take(")"):
            token = stream.next()
            if stream.peek() in (",", ")") and re.match(r"[A-Za-z_]", token):
                module.ports.append(token)
    stream.expect(";")
    module.items = parse_items(stream, ("endmodule",))
    stream.expect("endmodule")
    return module


def parse_items(stream, stops):
    items = []
    while stream.peek() not in stops:
        token = stream.peek()
        if token in ("input", "output", "inout", "wire", "genvar", "integer", "assign"):
            if token == "wire":
                items.append(parse_wire(stream))
            else:
                stream.skip_to(";")
        elif token in ("parameter", "localparam"):
            stream.next()
            items += [("param",) + entry for entry in parse_parameter(stream, token)]
            stream.expect(";")
        elif token == "reg":
            items += parse_reg(stream)
        elif token == "function":
            stream.skip_to("endfunction")
        elif token == "task":
            stream.skip_to("endtask")
        elif token == "always":
            items.append(parse_always(stream))
        elif token == "initial":
            raise RtlError(f"{stream.path}: initial block in the RTL")
        elif token == "generate":
            stream.next()
            items += parse_items(stream, ("endgenerate",))
            stream.expect("endgenerate")
        elif token == "for":
            items.append(parse_generate_for(stream))
        elif token == "if":
            items.append(parse_generate_if(stream))
        elif token == ";":
            stream.next()
        elif re.match(r"[A-Za-z_]", token):
            items.append(parse_instance(stream))
        else:
            raise RtlError(f"{stream.path}: unexpected '{token}'")
    return items


def parse_wire(stream):
    """Wires matter only as gated clocks, so only their names are kept."""
    stream.expect("wire")
    while stream.peek() in ("signed", "unsigned"):
        stream.next()
    parse_range(stream)
    names = []
    while True:
        names.append(stream.next())
        while stream.peek() == "[":
            parse_range(stream)
        if stream.take("="):
            stream.until((",", ";"))
        if stream.take(";"):
            return ("wire", names)
        stream.expect(",")


def parse_reg(stream):
    stream.expect("reg")
    signed = False
    while stream.peek() in ("signed", "unsigned"):
        signed = stream.next() == "signed"
    width = parse_range(stream)
    declared = []
    while True:
        name = stream.next()
        dimensions = []
        while stream.peek() == "[":
            dimensions.append(parse_range(stream))
        declared.append(("reg", name, width, dimensions))
        if stream.take(";"):
            return declared
        stream.expect(",")


def parse_block_body(stream):
    """begin [: label] items end, or a single item; returns (label, items)."""
    if stream.take("begin"):
        label = None
        if stream.take(":"):
            label = stream.next()
        items = parse_items(stream, ("end",))
        stream.expect("end")
        return label, items
    return None, parse_items_one(stream)


def parse_items_one(stream):
    token = stream.peek()
    if token == "if":
        return [parse_generate_if(stream)]
    if token == "for":
        return [parse_generate_for(stream)]
    raise RtlError(f"{stream.path}: generate branch without begin near '{token}'")


def parse_generate_for(stream):
    stream.expect("for")
    stream.expect("(")
    variable = stream.next()
    stream.expect("=")
    first = stream.until((";",))
    stream.expect(";")
    condition = stream.until((";",))
    stream.expect(";")
    step_variable = stream.next()
    stream.expect("=")
    step = stream.until((")",))
    stream.expect(")")
    if step_variable != variable:
        raise RtlError(f"{stream.path}: generate loop steps {step_variable}, not {variable}")
    label, items = parse_block_body(stream)
    if label is None:
        raise RtlError(f"{stream.path}: unnamed generate loop over {variable}")
    return ("for", variable, first, condition, step, label, items)


def parse_generate_if(stream):
    stream.expect("if")
    condition = stream.balanced()
    label, items = parse_block_body(stream)
    otherwise = None
    if stream.take("else"):
        if stream.peek() == "if":
            otherwise = (None, [parse_generate_if(stream)])
        else:
            otherwise = parse_block_body(stream)
    return ("if", condition, (label, items), otherwise)


def parse_instance(stream):
    module = stream.next()
    overrides = {}
    if stream.take("#"):
        stream.expect("(")
        while not stream.take(")"):
            stream.take(",")
            stream.expect(".")
            name = stream.next()
            overrides[name] = stream.balanced()
    name = stream.next()
    if stream.peek() == "[":
        raise RtlError(f"{stream.path}: instance array {name}")
    connections = {}
    stream.expect("(")
    while not stream.take(")"):
        stream.take(",")
        stream.expect(".")
        port = stream.next()
        connections[port] = stream.balanced()
    stream.expect(";")
    return ("instance", module, name, overrides, connections)


# Statements of an always block: only the assigned names and the shape of an
# asynchronous reset are kept.

def parse_statement(stream):
    token = stream.peek()
    if token == "begin":
        stream.next()
        if stream.take(":"):
            stream.next()
        statements = []
        while not stream.take("end"):
            statements.append(parse_statement(stream))
        return ("block", statements)
    if token == "if":
        stream.next()
        condition = stream.balanced()
        then = parse_statement(stream)
        otherwise = parse_statement(stream) if stream.take("else") else ("block", [])
        return ("if", condition, then, otherwise)
    if token in ("case", "casez", "casex"):
        stream.next()
        stream.balanced()
        branches = []
        while not stream.take("endcase"):
            if not stream.take("default"):
                stream.until((":",))
            stream.expect(":")
            branches.append(parse_statement(stream))
        return ("block", branches)
    if token == "for":
        stream.next()
        stream.balanced()
        return parse_statement(stream)
    if token == ";":
        stream.next()
        return ("block", [])
    target = stream.until(("<=", "="))
    stream.next()
    stream.until((";",))
    stream.expect(";")
    return ("assign", target_names(target))


def target_names(tokens):
    """Variables written by an assignment target, with or without selects."""
    names = []
    depth = 0
    for position, token in enumerate(tokens):
        if token == "[":
            depth += 1
        elif token == "]":
            depth -= 1
        elif depth == 0 and re.match(r"[A-Za-z_]", token) and \
                (position == 0 or tokens[position - 1] in ("{", ",")):
            names.append(token)
    return names


def assigned(statement):
    if statement[0] == "assign":
        return set(statement[1])
    if statement[0] == "if":
        return assigned(statement[2]) | assigned(statement[3])
    result = set()
    for inner in statement[1]:
        result |= assigned(inner)
    return result


def parse_always(stream):
    stream.expect("always")
    stream.expect("@")
    if stream.take("*"):
        events = []
    else:
        inner = stream.balanced()
        events = []
        for position, token in enumerate(inner):
            if token in ("posedge", "negedge"):
                events.append((token, inner[position + 1]))
    body = parse_statement(stream)
    if not events:
        return ("always", "comb", None, None, assigned(body), set())
    if len(events) == 1:
        return ("always", "plain", events[0][1], None, assigned(body), set())
    if len(events) != 2:
        raise RtlError(f"{stream.path}: always block with {len(events)} edges")

    # The reset branch must be the first statement and test the reset
    reset = events[1][1]
    statement = body
    while statement[0] == "block" and len(statement[1]) == 1:
        statement = statement[1][0]
    if statement[0] != "if" or reset not in statement[1]:
        raise RtlError(f"{stream.path}: asynchronous reset {reset} not tested first")
    return ("always", "reset", events[0][1], reset, assigned(body), assigned(statement[2]))


def parse_file(path, defines=()):
    with open(path) as handle:
        text = preprocess(strip_comments(handle.read()), path, define_pairs(defines))
        stream = Stream(tokenize(text, path), path)
    modules = {}
    while stream.peek() is not None:
        if stream.next() == "module":
            module = parse_module(stream)
            modules[module.name] = module
    return modules


# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------

def join(path, name):
    return f"{path}.{name}" if path else name


class Scope:
    def __init__(self, parent, path):
        self.parent = parent
        self.path = path
        self.constants = {}
        self.pending = {}
        self.regs = {}
        self.clocks = {}

    def find(self, table, name):
        scope = self
        while scope is not None:
            if name in getattr(scope, table):
                return scope
            scope = scope.parent
        return None

    def value(self, name):
        scope = self
        while scope is not None:
            if name in scope.pending:
                kind, width, tokens, home = scope.pending.pop(name)
                value = home.evaluate(tokens)
                if width is not None:
                    high = home.evaluate(width[0])
                    low = home.evaluate(width[1])
                    value &= (1 << (high - low + 1)) - 1
                scope.constants[name] = value
            if name in scope.constants:
                return scope.constants[name]
            scope = scope.parent
        raise RtlError(f"{self.path}: unknown constant {name}")

    def evaluate(self, tokens):
        return Evaluator(tokens, self.value).run()


def holds_state(item):
    """Whether a generate block declares or writes registers or instantiates."""
    if item[0] in ("always", "instance", "reg"):
        return True
    if item[0] == "for":
        return any(holds_state(inner) for inner in item[6])
    if item[0] == "if":
        branches = [item[2]] + ([item[3]] if item[3] else [])
        return any(holds_state(inner) for _, items in branches for inner in items)
    return False


class Register:
    def __init__(self, scope, name, width, dimensions, module, instance):
        self.scope = scope
        self.name = name
        self.width = width
        self.dimensions = dimensions
        self.module = module
        self.instance = instance
        self.kinds = set()
        self.clock = None
        self.held = False

    def elements(self):
        """Every element path under the bench's dut."""
        paths = [f"{self.scope.path}.{self.name}"]
        for first, last in self.dimensions:
            step = 1 if last >= first else -1
            paths = [f"{path}[{index}]" for path in paths for index in range(first, last + step, step)]
        return paths


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.registers = []
        self.leaves = set()

    def elaborate(self, module_name, overrides, path, clocks):
        module = self.modules[module_name]
        scope = Scope(None, path)
        for kind, name, width, tokens in module.parameters:
            if name in overrides:
                scope.constants[name] = overrides[name]
            else:
                scope.pending[name] = (kind, width, tokens, scope)
        for port, clock in clocks.items():
            scope.clocks[port] = ("top", clock)
        self.walk(module, module.items, scope, path)

    def walk(self, module, items, scope, instance):
        # Declarations first, so that a name resolves wherever it is used
        for item in items:
            if item[0] == "param":
                scope.pending[item[2]] = (item[1], item[3], item[4], scope)
            elif item[0] == "reg":
                _, name, width, dimensions = item
                scope.regs[name] = (width, dimensions)
            elif item[0] == "instance" and item[1] == CLOCK_GATE:
                output = item[4]["gated_clk"]
                source = item[4]["clk"]
                if len(output) != 1 or len(source) != 1:
                    raise RtlError(f"{scope.path}.{item[2]}: clock gate pins must be plain names")
                scope.clocks[output[0]] = ("net", source[0], scope)

        for item in items:
            if item[0] in ("for", "if") and not holds_state(item):
                continue
            if item[0] == "always":
                self.always(module, item, scope, instance)
            elif item[0] == "instance":
                self.instance(item, scope)
            elif item[0] == "for":
                _, variable, first, condition, step, label, inner = item
                index = scope.evaluate(first)
                while True:
                    probe = Scope(scope, scope.path)
                    probe.constants[variable] = index
                    if not probe.evaluate(condition):
                        break
                    child = Scope(scope, join(scope.path, f"{label}[{index}]"))
                    child.constants[variable] = index
                    self.walk(module, inner, child, instance)
                    index = probe.evaluate(step)
            elif item[0] == "if":
                _, condition, chosen, otherwise = item
                if not scope.evaluate(condition):
                    chosen = otherwise
                if chosen is not None:
                    label, inner = chosen
                    # An else-if without a label of its own stands in the enclosing scope
                    child = Scope(scope, join(scope.path, label)) if label else scope
                    self.walk(module, inner, child, instance)

    def clock_of(self, scope, name):
        home = scope.find("clocks", name)
        if home is None:
            raise RtlError(f"{scope.path}: clock {name} is neither a port nor a gated clock")
        entry = home.clocks[name]
        if entry[0] == "top":
            return entry[1]
        return self.clock_of(entry[2], entry[1])

    def register(self, scope, name, module, instance):
        home = scope.find("regs", name)
        if home is None:
            raise RtlError(f"{scope.path}: assignment to undeclared {name} in {module.name}")
        key = (home.path, name)
        for register in self.registers:
            if (register.scope.path, register.name) == key:
                return register
        width, dimensions = home.regs[name]
        bits = 1
        if width is not None:
            bits = abs(home.evaluate(width[0]) - home.evaluate(width[1])) + 1
        ranges = [(home.evaluate(first), home.evaluate(last)) for first, last in dimensions]
        register = Register(home, name, bits, ranges, module.name, instance)
        self.registers.append(register)
        return register

    def always(self, module, item, scope, instance):
        _, kind, clock, reset, names, reset_names = item
        for name in sorted(names):
            register = self.register(scope, name, module, instance)
            register.kinds.add(kind)
            if kind == "comb":
                continue
            domain = self.clock_of(scope, clock)
            if register.clock not in (None, domain):
                raise RtlError(f"{register.scope.path}.{name} is written on {register.clock} and {domain}")
            register.clock = domain
            if kind == "reset" and name not in reset_names:
                register.held = True

    def instance(self, item, scope):
        _, module_name, name, overrides, connections = item
        if module_name not in self.modules:
            self.leaves.add(module_name)
            return
        values = {parameter: scope.evaluate(tokens) for parameter, tokens in overrides.items()}
        clocks = {}
        for port, tokens in connections.items():
            if len(tokens) == 1 and scope.find("clocks", tokens[0]) is not None:
                clocks[port] = self.clock_of(scope, tokens[0])
        self.elaborate(module_name, values, join(scope.path, name), clocks)


# ------------------------------------------------------------------------------
# Include file
# ------------------------------------------------------------------------------

def category(register):
    kinds = register.kinds
    if kinds == {"comb"}:
        return "comb"
    if "comb" in kinds or len(kinds) > 1:
        raise RtlError(f"{register.scope.path}.{register.name} is written by blocks of kinds "
                       f"{sorted(kinds)}")
    if kinds == {"plain"}:
        return "synchronizer" if register.module in RESET_MODULES else "scrambled"
    return "held" if register.held else "reset"


def write_include(design, output):
    groups = {}
    for register in design.registers:
        groups.setdefault(category(register), []).append(register)

    lines = [
        "// " + "=" * 76,
        f"// {OUTPUT_NAME} : deposits into the registers without reset",
        "// " + "=" * 76,
        "",
        "// Generated by scripts/no_reset_registers.py from the RTL, do not edit",
        "",
    ]

    scrambled = groups.get("scrambled", [])
    for register in scrambled:
        if register.width > MAX_WIDTH:
            raise RtlError(f"{register.scope.path}.{register.name}: {register.width} bits, "
                           f"more than {MAX_WIDTH}")
        if register.clock not in dict(DOMAINS):
            raise RtlError(f"{register.scope.path}.{register.name} is clocked by {register.clock}")

    # Counts by domain and module
    lines.append("// Registers without reset by clock and module (instances, registers, bits)")
    lines.append("//")
    for clock, domain in DOMAINS:
        modules = {}
        for register in scrambled:
            if register.clock == clock:
                count = modules.setdefault(register.module, [set(), 0, 0])
                elements = len(register.elements())
                count[0].add(register.instance)
                count[1] += elements
                count[2] += elements * register.width
        rows = [(name, len(count[0]), count[1], count[2]) for name, count in sorted(modules.items())]
        for name, instances, elements, bits in rows:
            lines.append(f"//   {clock:<6} {name:<18} {instances:>3} {elements:>6} {bits:>7}")
        total = [sum(row[index] for row in rows) for index in (2, 3)]
        lines.append(f"//   {clock:<6} {'total':<18} {'':>3} {total[0]:>6} {total[1]:>7}")
    lines.append("//")

    # Registers that keep a value through reset without being scrambled
    for name, text in (("synchronizer", "Reset synchronizer stages, not scrambled"),
                       ("held", "Written under a reset branch that leaves them out, not scrambled")):
        if groups.get(name):
            lines.append(f"// {text}:")
            for register in groups[name]:
                lines.append(f"//   {register.scope.path}.{register.name}")
            lines.append("//")
    if design.leaves:
        lines.append("// Cells and macros not looked into: " + ", ".join(sorted(design.leaves)))
    lines.append("")

    for clock, domain in DOMAINS:
        members = [register for register in scrambled if register.clock == clock]
        elements = [(register, path) for register in members for path in register.elements()]
        bits = sum(register.width for register, _ in elements)
        lines.append(f"  localparam int {domain.upper()}_SCRAMBLE_ELEMENTS = {len(elements)};")
        lines.append(f"  localparam int {domain.upper()}_SCRAMBLE_BITS     = {bits};")
        lines.append("")
    for clock, domain in DOMAINS:
        lines.append(f"  task automatic scramble_{domain}();")
        instance = None
        for register in scrambled:
            if register.clock != clock:
                continue
            if register.instance != instance:
                instance = register.instance
                lines.append(f"    // {instance}")
            for path in register.elements():
                lines.append(f"    `SCRAMBLE({BENCH_PATH}.{path})")
        lines.append("  endtask")
        lines.append("")

    text = "\n".join(lines)
    with open(output, "w") as handle:
        handle.write(text)
    return groups


def main():
    parser = argparse.ArgumentParser(description="List the registers without reset of the RTL.")
    parser.add_argument("--rtl", nargs="+", help="RTL files (default rtl/*.v)")
    parser.add_argument("--output", required=True, help="include file to write")
    parser.add_argument("--define", action="append", help="define of the RTL, NAME or NAME=VALUE")
    arguments = parser.parse_args()

    files = arguments.rtl or sorted(glob.glob("rtl/*.v"))
    modules = {}
    for path in files:
        for name, module in parse_file(path, arguments.define).items():
            if name in modules:
                raise RtlError(f"module {name} in {modules[name].path} and {path}")
            modules[name] = module
    if TOP not in modules:
        raise RtlError(f"no module {TOP} in {' '.join(files)}")

    design = Design(modules)
    design.elaborate(TOP, {}, "", {"clk": "clk", "aclk": "aclk"})

    groups = write_include(design, arguments.output)
    for name in ("scrambled", "reset", "held", "synchronizer", "comb"):
        print(f"{name:<13} {len(groups.get(name, [])):>5} registers")


if __name__ == "__main__":
    try:
        main()
    except RtlError as error:
        print(f"no_reset_registers.py: {error}", file=sys.stderr)
        sys.exit(1)
