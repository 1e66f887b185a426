import gzip
import random
import re
import sys
from collections import defaultdict

# liberty functions

def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        for line in open_text(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = {"inputs": [], "outputs": {}, "kind": "logic"}
                cells[match.group(1)] = cell
            elif cell is not None:
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    if match.group(1) == "input":
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin:
                    cell["outputs"][pin] = match.group(1)
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line) and cell["kind"] != "gate":
                    cell["kind"] = "state"
                if "clock_gating_integrated_cell" in line:
                    cell["kind"] = "gate"
            depth += line.count("{") - line.count("}")
            if pin is not None and pin_depth is not None and depth <= pin_depth:
                pin = None
    return cells


TOKEN = re.compile(r"\s*(\(|\)|!|\*|\+|\^|&|\||'|[A-Za-z_][A-Za-z0-9_]*|[01])")


def compile_function(text):
    """Turns a liberty function into a Python expression over the variable v[pin] and mask m."""
    tokens = TOKEN.findall(text)
    if "".join(tokens).replace(" ", "") != text.replace(" ", ""):
        raise ValueError(f"function not understood: {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(m ^ {primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(text)
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "m"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(m ^ {result})"
        return result

    def term():
        parts = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            parts.append(primary())
        return " & ".join(parts)

    def xor_term():
        parts = [term()]
        while peek() == "^":
            take()
            parts.append(term())
        return " ^ ".join(f"({p})" for p in parts)

    def expression():
        parts = [xor_term()]
        while peek() in ("+", "|"):
            take()
            parts.append(xor_term())
        return " | ".join(f"({p})" for p in parts)

    result = expression()
    if position != len(tokens):
        raise ValueError(f"function not understood: {text}")
    return result


# netlist

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//.*", "", text)
        self.widths = {}
        self.ports = {}
        self.instances = {}
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire", "inout"):
                match = re.match(r"(input|output|wire|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                kind, high, low, names = match.groups()
                for name in names.split(","):
                    name = name.strip().lstrip("\\")
                    if high is not None:
                        self.widths[name] = (int(high), int(low))
                    if kind in ("input", "output"):
                        self.ports[name] = kind
                continue
            if words[0] == "endmodule":
                continue
            match = re.match(rf"(\S+)\s+({NAME})\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                sys.exit(f"netlist statement not understood: {statement[:120]}")
            cell, name, connections = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
                net = net.strip()
                if not net:
                    continue
                bits = self.bits(net)
                if len(bits) == 1 and not net.startswith("{"):
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.instances[name.lstrip("\\")] = (cell, pins)

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            return [bit for part in expression[1:-1].split(",") for bit in self.bits(part)]
        match = re.fullmatch(rf"({NAME})", expression)
        if match and match.group(1).lstrip("\\") in self.widths:
            name = match.group(1).lstrip("\\")
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [self.bit(expression)]

    def bit(self, expression):
        match = re.fullmatch(rf"({NAME})\s*(?:\[(\d+)\])?", expression.strip())
        if not match:
            if re.fullmatch(r"1'b[01]", expression):
                return expression
            sys.exit(f"connection not understood: {expression}")
        name = match.group(1).lstrip("\\")
        return f"{name}[{match.group(2)}]" if match.group(2) is not None else name

    def port_bits(self):
        for name, kind in self.ports.items():
            if name in self.widths:
                high, low = self.widths[name]
                for index in range(min(high, low), max(high, low) + 1):
                    yield f"{name}[{index}]", kind
            else:
                yield name, kind


def register_name(instance):
    """Register of a flop instance, as synthesis names it: the part before the $ suffix."""
    return re.sub(r"\$.*", "", instance)


class Simulator:
    """Evaluates a netlist for one clock cycle on W random patterns at once, from given register
    values and input ports. Flops, clock gates and macros cut the logic; scan enable is held low."""

    def __init__(self, netlist, cells, width=4096, seed=1):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.drivers = {}
        self.loads = defaultdict(list)
        self.flops = {}
        self.gates = {}
        self.functions = {}
        for name, (cell, pins) in netlist.instances.items():
            model = cells.get(cell)
            if model is None:
                if pins:
                    self.flops[name] = ("macro", pins)
                continue
            for pin, net in pins.items():
                if pin in model["outputs"]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if model["kind"] == "state":
                self.flops[name] = ("flop", pins)
            elif model["kind"] == "gate":
                self.gates[name] = pins
            else:
                for pin, function in model["outputs"].items():
                    if function is None:
                        sys.exit(f"{cell}/{pin} has no function")
                    self.functions[(cell, pin)] = compile(compile_function(function), cell, "eval")

    def random_word(self):
        return self.random.getrandbits(self.width)

    def evaluate(self, sources, overrides=None):
        """sources: net -> word for flop outputs, macro outputs and ports. overrides: net -> word
        that replaces a driven net. Returns net -> word for every net reached."""
        values = dict(sources)
        if overrides:
            values.update(overrides)
        m = self.mask
        netlist = self.netlist
        functions = self.functions
        sys.setrecursionlimit(100000)

        def value(net):
            if net in values:
                return values[net]
            if net == "1'b0":
                return 0
            if net == "1'b1":
                return m
            driver = self.drivers.get(net)
            if driver is None:
                values[net] = 0
                return 0
            name, pin = driver
            cell, pins = netlist.instances[name]
            code = functions.get((cell, pin))
            if code is None:
                values[net] = 0
                return 0
            v = {}
            for input_pin in self.cells[cell]["inputs"]:
                if input_pin in pins:
                    v[input_pin] = value(pins[input_pin])
            result = eval(code, {}, {"v": v, "m": m})
            values[net] = result
            return result

        self._value = value
        return values, value
