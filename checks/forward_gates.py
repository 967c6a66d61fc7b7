import argparse
import gzip
import re
import sys

NAME = "forward-gates"
GATES = (
    ("north_clk", "u_north_clock_gate.u_icg"),
    ("east_clk", "u_east_clock_gate.u_icg"),
)
TEST_PORT = "test_mode"

# Buffers and inverters inserted by the flow are followed, up to this many stages.
MAX_STAGES = 64


class ParseError(Exception):
    pass


def result(text, passed):
    print(f"{NAME:<18} {text:<70} {'PASS' if passed else 'FAIL'}")
    return passed


# liberty

LIBERTY_TOKEN = re.compile(
    r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|\b(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|\bdirection\s*:\s*"?(\w+)'
    r'|\bfunction\s*:\s*"([^"]*)"'
    r"|\b(ff|latch|ff_bank|latch_bank)\s*\("
    r"|\b(clock_gating_integrated_cell)\s*:"
)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = None
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def kind(self):
        if self.clock_gate:
            return "clock gate"
        if self.sequential:
            return self.sequential
        if re.match(r"TIE(HI|LO)", self.name):
            return "tie"
        outputs = self.outputs()
        if len(outputs) != 1:
            return "logic"
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        if function in ("0", "1"):
            return "tie"
        inputs = self.inputs()
        if len(inputs) == 1 and function == inputs[0]:
            return "buffer"
        if len(inputs) == 1 and function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
        return "logic"


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        cell_name, pin_name, direction, function, sequential, clock_gate = match.groups()
        if cell_name:
            cell = Cell(cell_name)
            cells[cell_name] = cell
            pin = None
        elif cell is None:
            continue
        elif pin_name:
            pin = pin_name
        elif direction and pin:
            cell.directions[pin] = direction
        elif function is not None and pin:
            cell.functions[pin] = function
        elif sequential:
            cell.sequential = "latch" if sequential.startswith("latch") else "register"
        elif clock_gate:
            cell.clock_gate = True


# verilog netlist

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<attribute>\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{},;:.=#])",
    re.S,
)


def tokenize(text):
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:]))
        else:
            tokens.append((kind, value))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ParseError(f"unexpected text at line {line}: {text[position:position + 20]!r}")
    tokens.append(("end", ""))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").strip().lower()
    width = int(size) if size else 32
    bits_per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        if any(digit in "xz?" for digit in digits):
            bits = [digits[0].replace("?", "z")] * width
        else:
            value = int(digits)
            bits = [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
        return bits
    bits = []
    for digit in digits:
        step = bits_per_digit[base]
        if digit in "xz?":
            bits.extend([digit.replace("?", "z")] * step)
        else:
            bits.extend(format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{step}b"))
    if len(bits) < width:
        fill = bits[0] if bits and bits[0] in "xz" else "0"
        bits = [fill] * (width - len(bits)) + bits
    return bits[-width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        return self.tokens[self.index + offset]

    def next(self):
        token = self.tokens[self.index]
        self.index += 1
        return token

    def expect(self, value):
        token = self.next()
        if token[1] != value:
            raise ParseError(f"expected '{value}', found '{token[1]}' (token {self.index})")
        return token

    def name(self):
        kind, value = self.next()
        if kind != "name":
            raise ParseError(f"expected a name, found '{value}' (token {self.index})")
        return value

    def integer(self):
        kind, value = self.next()
        if kind != "number" or "'" in value:
            raise ParseError(f"expected an integer, found '{value}' (token {self.index})")
        return int(value)

    def skip_group(self, opening, closing):
        self.expect(opening)
        depth = 1
        while depth:
            kind, value = self.next()
            if kind == "end":
                raise ParseError(f"unbalanced '{opening}'")
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            keyword = self.name()
            if keyword != "module":
                raise ParseError(f"expected 'module', found '{keyword}'")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.name())
        if self.peek()[1] == "#":
            self.next()
            self.skip_group("(", ")")
        if self.peek()[1] == "(":
            self.next()
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, self.name(), in_header=True)
                    continue
                module.ports.append(self.name())
                if self.peek()[1] == ",":
                    self.next()
            self.next()
        self.expect(";")
        while True:
            keyword = self.name()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, keyword)
            elif keyword == "assign":
                self.assign(module)
            elif keyword in ("parameter", "localparam", "defparam", "reg", "always", "initial", "specify",
                             "function", "task", "generate", "module"):
                raise ParseError(f"'{keyword}' in {module.name} is not a structural netlist")
            else:
                self.instance(module, keyword)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.next()
        msb = self.integer()
        self.expect(":")
        lsb = self.integer()
        self.expect("]")
        return msb, lsb

    def declaration(self, module, keyword, in_header=False):
        if self.peek()[1] in ("wire", "logic"):
            self.next()
        width = self.range()
        while True:
            net = self.name()
            if width:
                module.ranges[net] = width
            if keyword in ("input", "output", "inout"):
                module.directions[net] = keyword
                if in_header:
                    module.ports.append(net)
            elif keyword in ("supply0", "supply1"):
                module.assigns.append(([(net, None)], [keyword[-1]]))
            separator = self.peek()[1]
            if separator == "," and not (in_header and self.peek(1)[1] in ("input", "output", "inout")):
                self.next()
                continue
            if separator == ",":
                self.next()
            elif not in_header:
                self.expect(";")
            return

    def assign(self, module):
        while True:
            target = self.expression(module)
            self.expect("=")
            source = self.expression(module)
            if len(target) != len(source):
                source = source[-len(target):] if len(source) > len(target) else ["0"] * (len(target) - len(source)) + source
            module.assigns.append((target, source))
            if self.peek()[1] != ",":
                break
            self.next()
        self.expect(";")

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.next()
            self.skip_group("(", ")")
        name = self.name()
        if self.peek()[1] == "[":
            raise ParseError(f"instance array {name} is not supported")
        self.expect("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise ParseError(f"instance {name} ({cell}) connects by position")
            self.next()
            pin = self.name()
            self.expect("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.expect(")")
            if self.peek()[1] == ",":
                self.next()
        self.next()
        self.expect(";")
        if name in module.instances:
            raise ParseError(f"instance {name} is declared twice")
        module.instances[name] = (cell, pins)

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.next()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                self.next()
                inner = []
                while True:
                    inner.extend(self.expression(module))
                    if self.peek()[1] != ",":
                        break
                    self.next()
                self.expect("}")
                self.expect("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] != ",":
                    break
                self.next()
            self.expect("}")
            return bits
        if kind == "number":
            self.next()
            return constant_bits(value)
        net = self.name()
        if self.peek()[1] == "[":
            self.next()
            first = self.integer()
            if self.peek()[1] == ":":
                self.next()
                second = self.integer()
                self.expect("]")
                step = -1 if first >= second else 1
                return [(net, bit) for bit in range(first, second + step, step)]
            self.expect("]")
            return [(net, first)]
        if net in module.ranges:
            msb, lsb = module.ranges[net]
            step = -1 if msb >= lsb else 1
            return [(net, bit) for bit in range(msb, lsb + step, step)]
        return [(net, None)]


def bit_name(bit):
    if isinstance(bit, str):
        return f"1'b{bit}"
    net, index = bit
    return net if index is None else f"{net}[{index}]"


class Netlist:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.unknown = {}
        for port, direction in module.directions.items():
            if direction in ("input", "inout"):
                for bit in self.port_bits(port):
                    self.drivers.setdefault(bit, []).append(("port", port))
        for name, (cell_name, pins) in module.instances.items():
            cell = cells.get(cell_name)
            for pin, bits in pins.items():
                direction = cell.directions.get(pin) if cell else None
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction in ("output", "inout"):
                        self.drivers.setdefault(bit, []).append(("pin", name, pin))
                    elif direction is None:
                        self.unknown.setdefault(bit, []).append(f"{name}/{pin} ({cell_name})")
        for target, source in module.assigns:
            for target_bit, source_bit in zip(target, source):
                if not isinstance(target_bit, str):
                    self.drivers.setdefault(target_bit, []).append(("assign", source_bit))

    def port_bits(self, port):
        if port in self.module.ranges:
            msb, lsb = self.module.ranges[port]
            step = -1 if msb >= lsb else 1
            return [(port, bit) for bit in range(msb, lsb + step, step)]
        return [(port, None)]

    def trace(self, bit):
        stages = []
        inversions = 0
        for _ in range(MAX_STAGES):
            if isinstance(bit, str):
                return ("constant", f"1'b{bit}"), stages, inversions
            drivers = self.drivers.get(bit, [])
            if not drivers:
                if bit in self.unknown:
                    unknown = self.unknown[bit][0]
                    return ("unknown", f"is driven only by {unknown}, a pin of unknown direction"), stages, inversions
                return ("undriven", f"is undriven (net {bit_name(bit)})"), stages, inversions
            if len(drivers) > 1:
                return ("multiple", f"has {len(drivers)} drivers on net {bit_name(bit)}"), stages, inversions
            driver = drivers[0]
            if driver[0] == "assign":
                bit = driver[1]
                continue
            if driver[0] == "port":
                return ("port", driver[1]), stages, inversions
            instance, pin = driver[1], driver[2]
            cell_name, pins = self.module.instances[instance]
            cell = self.cells[cell_name]
            kind = cell.kind()
            if kind not in ("buffer", "inverter"):
                return (kind, f"{instance} ({cell_name}) {pin}"), stages, inversions
            stages.append(instance)
            inversions += kind == "inverter"
            connection = pins.get(cell.inputs()[0], [])
            if len(connection) != 1:
                return ("undriven", f"is undriven ({instance} input unconnected)"), stages, inversions
            bit = connection[0]
        return ("loop", f"passes more than {MAX_STAGES} stages"), stages, inversions


def via(stages, inversions):
    if not stages:
        return ""
    text = f" via {len(stages)} stage{'s' if len(stages) > 1 else ''}"
    return text + (f" ({inversions} inverting)" if inversions else "")


def describe(source):
    kind, text = source
    if kind == "constant":
        return f"is tied to {text}"
    if kind in ("undriven", "unknown", "multiple", "loop"):
        return text
    if kind == "tie":
        return f"is driven by tie cell {text}"
    return f"is driven by {kind} {text}"


def check_gate(netlist, port, instance):
    label = f"{port} from {instance}"
    if instance not in netlist.module.instances:
        return result(f"{label}: no such instance", False)
    cell_name, pins = netlist.module.instances[instance]
    cell = netlist.cells.get(cell_name)
    if cell is None or not cell.clock_gate:
        return result(f"{label}: {cell_name} is not a clock gate", False)
    for pin in ("CLK", "ENA", "SE", "GCLK"):
        if len(pins.get(pin, [])) != 1:
            return result(f"{label}: {pin} is not connected", False)
    findings = []
    passed = True

    # enable from a register
    source, stages, inversions = netlist.trace(pins["ENA"][0])
    if source[0] == "register":
        findings.append(f"ENA from {source[1]}{via(stages, inversions)}")
    else:
        passed = False
        findings.append(f"ENA {describe(source)}{via(stages, inversions)}, not a register")

    # gated clock to the port
    if netlist.module.directions.get(port) != "output":
        passed = False
        findings.append(f"{port} is not an output port")
    else:
        source, stages, inversions = netlist.trace((port, None))
        if source == ("clock gate", f"{instance} ({cell_name}) GCLK") and inversions % 2 == 0:
            findings.append(f"GCLK drives {port}{via(stages, inversions)}")
        elif source == ("clock gate", f"{instance} ({cell_name}) GCLK"):
            passed = False
            findings.append(f"GCLK drives {port} inverted{via(stages, inversions)}")
        else:
            passed = False
            findings.append(f"{port} {describe(source)}{via(stages, inversions)}, not GCLK")

    # scan enable from test_mode
    source, stages, inversions = netlist.trace(pins["SE"][0])
    if source == ("port", TEST_PORT) and inversions % 2 == 0:
        findings.append(f"SE from {TEST_PORT}{via(stages, inversions)}")
    else:
        passed = False
        findings.append(f"SE {describe(source)}{via(stages, inversions)}, not {TEST_PORT}")

    return result(f"{label}: " + ", ".join(findings), passed)


def main():
    arguments = argparse.ArgumentParser(description="forwarded clock gates of the top netlist")
    arguments.add_argument("--top", default="dmx_top")
    arguments.add_argument("netlist")
    arguments.add_argument("liberty", nargs="+")
    options = arguments.parse_args()

    try:
        cells = {}
        for path in options.liberty:
            read_liberty(path, cells)
        if not cells:
            raise ParseError("no cells in the liberty files")
        with open(options.netlist, errors="replace") as handle:
            modules = Parser(tokenize(handle.read())).modules()
        if options.top not in modules:
            raise ParseError(f"no module {options.top}")
        netlist = Netlist(modules[options.top], cells)
    except (OSError, EOFError, ParseError, ValueError, KeyError, IndexError) as error:
        result(f"{options.netlist} not read: {error}", False)
        result(f"no forwarded clock gate checked in {options.netlist}", False)
        return 1

    passed = True
    for port, instance in GATES:
        passed &= check_gate(netlist, port, instance)
    result(f"{len(GATES)} forwarded clock gates in {options.netlist}", passed)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
