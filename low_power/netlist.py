import json
import re
import shutil
from pathlib import Path

GATE_CELL = re.compile(r"sg13g2_s?lgcp_")
REGISTER_CELL = re.compile(r"sg13g2_s?df")
BUFFER_CELL = re.compile(r"sg13g2_(buf|inv)_")
PHYSICAL_CELL = re.compile(r"sg13g2_(decap|fill|tap)")
CLASSES = ("behind a gate", "load enable", "every cycle", "spare")

# Yosys flip-flop types by family: the polarity letters that follow, and whether the family has a load enable.
FLOP_TYPES = {
    "DFF": (r"[NP]|[NP]{2}[01]", False),
    "DFFE": (r"[NP]{2}|[NP]{2}[01][NP]", True),
    "SDFF": (r"[NP]{2}[01]", False),
    "SDFFE": (r"[NP]{2}[01][NP]", True),
    "SDFFCE": (r"[NP]{2}[01][NP]", True),
    "DFFSR": (r"[NP]{3}", False),
    "DFFSRE": (r"[NP]{4}", True),
    "ALDFF": (r"[NP]{2}", False),
    "ALDFFE": (r"[NP]{3}", True),
}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path.read_text(encoding="utf-8")


def unit_of(name):
    return name.split(".")[0] if "." in name else None


# SIGN-OFF REPORT
def read_figures(signoff, keys):
    path = Path(signoff) / "report.json"
    try:
        figures = json.loads(read_text(path))["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: no figures ({error})")
    missing = [key for key in keys if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{path}: figures missing: {', '.join(missing)}")
    return {key: float(figures[key]) for key in keys}


# POWER TABLE
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power_table(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != POWER_COLUMNS:
        fail(f"{path}: header is not {' '.join(POWER_COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(POWER_COLUMNS):
                raise ValueError(f"{len(fields)} fields")
            values = [float(field) for field in fields[2:]]
        except ValueError as error:
            fail(f"{path}:{number}: cannot read the line ({error})")
        if fields[0] in rows:
            fail(f"{path}:{number}: {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


# CLOCK GROUPS
def read_clock_log(path):
    groups = {"clock": set(), "sequential": set()}
    periods = {}
    finished = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP" and words[1] in groups:
            groups[words[1]].add(words[2])
        elif len(words) == 4 and words[0] == "CLOCK" and re.fullmatch(r"[\d.]+(e-?\d+)?", words[2]):
            periods[words[1]] = float(words[2])
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
    if not finished:
        fail(f"{path}: the script did not finish")
    if not groups["clock"]:
        fail(f"{path}: no GROUP clock lines")
    return groups, periods


# ACTIVITY
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        # The Tcl that applies the values to the timer follows the table and is not read.
        if line.startswith("foreach "):
            break
        match = ACTIVITY_LINE.fullmatch(line)
        if match is None:
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
    if not activity:
        fail(f"{path}: no activity entries")
    return activity


# SPARE CELLS
def read_spares(path):
    spares = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) not in (5, 6) or (len(words) == 6 and words[5] != "used"):
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
        spares[words[0]] = words[1]
    if not spares:
        fail(f"{path}: no spare cells")
    return spares


# LIBERTY PIN DIRECTIONS
LIBERTY_TOKEN = re.compile(r'\b(cell|pin|bus|pg_pin)\s*\(\s*"?([^")]*?)"?\s*\)|\bdirection\s*:\s*"?(\w+)"?')


def liberty_paths(signoff):
    path = Path(signoff) / "power/power.tcl"
    match = re.search(r"set ::so::libs \[list ((?:\"[^\"]+\"\s*)+)\]", read_text(path))
    if match is None:
        fail(f"{path}: no list of Liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


def read_directions(paths):
    directions = {}
    for path in paths:
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(read_text(path)):
            group, name, direction = match.groups()
            if group == "cell":
                cell, pin = name, None
                directions[cell] = {}
            elif group == "pg_pin":
                pin = None
            elif group:
                pin = name.split("[")[0].strip()
            elif cell and pin and direction in ("input", "output", "inout"):
                directions[cell].setdefault(pin, direction)
    if not directions:
        fail(f"no cells in {', '.join(map(str, paths))}")
    return directions


# VERILOG NETLIST
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bB][01xXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.X | re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.alias = {}
        self.driver = {}
        self.traced = {}
        self.tokenize()
        self.parse()

    def tokenize(self):
        self.tokens = []
        position = 0
        while position < len(self.text):
            match = VERILOG_TOKEN.match(self.text, position)
            if match is None:
                self.stop(position, "unparsed text")
            if match.lastgroup != "space":
                value = match.group()
                if match.lastgroup == "name" and value.startswith("\\"):
                    value = value[1:]
                self.tokens.append((match.lastgroup, value, position))
            position = match.end()
        self.tokens.append(("end", "", len(self.text)))

    def stop(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        fail(f"{self.path}:{line}: {message}")

    # statement parsing
    def peek(self, ahead=0):
        return self.tokens[self.index + ahead]

    def take(self, kind=None, value=None):
        token = self.tokens[self.index]
        if token[0] == "end":
            self.stop(self.start, "statement cut short by the end of the file")
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.stop(self.start, "unparsed statement")
        self.index += 1
        return token[1]

    def parse(self):
        self.index = 0
        module = None
        ended = False
        while self.peek()[0] != "end":
            self.start = self.peek()[2]
            word = self.take()
            if word == "module":
                if module:
                    self.stop(self.start, "a second module, the netlist must be flat")
                module = self.take("name")
                self.take(value="(")
                while self.take() != ")":
                    pass
                self.take(value=";")
            elif word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                target = self.expression()
                self.take(value="=")
                source = self.expression()
                self.take(value=";")
                if len(target) != len(source):
                    self.stop(self.start, "assignment of unequal widths")
                self.alias.update(zip(target, source))
            elif word == "endmodule" and module:
                ended = True
            elif self.tokens[self.index - 1][0] == "name" and self.peek()[0] == "name":
                self.instance(word)
            else:
                self.stop(self.start, "unparsed statement")
        if not ended:
            fail(f"{self.path}: no complete module")

    def declaration(self, word):
        bits = None
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("number"))
            self.take(value=":")
            low = int(self.take("number"))
            self.take(value="]")
            bits = (high, low)
        while True:
            name = self.take("name")
            if bits:
                self.vectors[name] = bits
            if word != "wire":
                for bit in self.expand(name):
                    self.ports[bit] = word
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                self.stop(self.start, "unparsed statement")

    def expand(self, name):
        if name not in self.vectors:
            return [name]
        high, low = self.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        kind, value, _ = self.peek()
        if value == "{":
            self.take()
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take()
                bits += self.expression()
            self.take(value="}")
            return bits
        if kind == "number" and "'" in value:
            self.take()
            width, digits = value.split("'")
            digits = digits[1:].replace("_", "").rjust(int(width), "0")
            return [f"1'b{digit}" for digit in digits]
        name = self.take("name")
        if self.peek()[1] != "[":
            return self.expand(name)
        self.take()
        index = self.take("number")
        self.take(value="]")
        return [f"{name}[{index}]"]

    def instance(self, cell):
        name = self.take("name")
        pins = {}
        self.take(value="(")
        while self.peek()[1] == ".":
            self.take()
            pin = self.take("name")
            self.take(value="(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(value=")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self.peek()[1] == ",":
                self.take()
        self.take(value=")")
        self.take(value=";")
        if name in self.instances:
            self.stop(self.start, f"instance {name} defined twice")
        self.instances[name] = (cell, pins)

    # drivers
    def link(self, directions):
        self.directions = directions
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                fail(f"{self.path}: cell {cell} of {name} is in no Liberty file")
            for pin, net in pins.items():
                direction = directions[cell].get(pin.split("[")[0])
                if direction is None:
                    fail(f"{self.path}: {name} has pin {pin}, which {cell} does not have")
                if direction == "output":
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)

    def source_of(self, net):
        path = []
        while net not in self.traced:
            if net in path:
                fail(f"clock loop through net {net}")
            path.append(net)
            net = self.alias.get(net, net)
            if net != path[-1]:
                continue
            if net not in self.driver:
                fail(f"clock net {net} has no driver")
            name, pin = self.driver[net]
            cell = name and self.instances[name][0]
            if name is None:
                self.traced[net] = ("port", pin)
            elif GATE_CELL.match(cell) and pin == "GCLK":
                self.traced[net] = ("gate", name)
            elif BUFFER_CELL.match(cell):
                inputs = [other for other, direction in self.directions[cell].items() if direction == "input"]
                net = self.instances[name][1].get(inputs[0]) if len(inputs) == 1 else None
                if net is None:
                    fail(f"clock buffer {name} ({cell}) has no single connected input")
            else:
                fail(f"clock net {net} is driven by {name} ({cell}), "
                     "which is no buffer, inverter, clock gate or port")
        for step in path:
            self.traced[step] = self.traced[net]
        return self.traced[net]

    def clock_of(self, name):
        cell, pins = self.instances[name]
        if "CLK" not in pins:
            fail(f"{name} ({cell}) has no connected CLK pin")
        return self.source_of(pins["CLK"])

    def root_of(self, name):
        kind, source = self.clock_of(name)
        seen = {name}
        while kind == "gate":
            if source in seen:
                fail(f"clock gates {', '.join(sorted(seen))} form a loop")
            seen.add(source)
            kind, source = self.clock_of(source)
        return source

    def gates(self):
        return sorted(name for name, (cell, _) in self.instances.items() if GATE_CELL.match(cell))


def load_netlist(signoff):
    netlist = Netlist(Path(signoff) / "layout/final.v")
    netlist.link(read_directions(liberty_paths(signoff)))
    return netlist


# REGISTER CLASSES
def has_enable(name):
    match = re.search(r"\$_([A-Z]+)_([A-Z01]+)_$", name)
    if match is None:
        fail(f"register {name} carries no Yosys cell type in its name")
    family, letters = match.groups()
    if family not in FLOP_TYPES or not re.fullmatch(FLOP_TYPES[family][0], letters):
        fail(f"register {name} has the unknown type $_{family}_{letters}_")
    return FLOP_TYPES[family][1]


def classify(netlist, spares):
    registers = []
    for name, (cell, _) in sorted(netlist.instances.items()):
        if not REGISTER_CELL.match(cell):
            continue
        unit = unit_of(name) or "(top)"
        if name in spares:
            registers.append((name, unit, "spare", "-", "-"))
            continue
        enable = has_enable(name)
        kind, source = netlist.clock_of(name)
        if kind == "gate":
            registers.append((name, unit, "behind a gate", netlist.root_of(name), source))
        else:
            registers.append((name, unit, "load enable" if enable else "every cycle", source, "-"))
    if not registers:
        fail(f"{netlist.path}: no registers")
    return registers


def spare_names(netlist, path):
    if path is None:
        return {name for name in netlist.instances if name.startswith("spare_")}
    spares = read_spares(path)
    for name, cell in spares.items():
        if name not in netlist.instances:
            fail(f"{path}: spare {name} is not in the netlist")
        if netlist.instances[name][0] != cell:
            fail(f"{path}: {name} is a {cell} in the list and a {netlist.instances[name][0]} in the netlist")
    return set(spares)


# TABLES
def table(header, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [value.ljust(width) if column == 0 else value.rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


# SELF-TEST COPIES AND EDITS
def copy_files(source, target, names):
    if target.exists():
        shutil.rmtree(target)
    for name in names:
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(Path(source) / name, target / name)


def edit(path, change):
    path.write_text(change(path.read_text()))


def verilog_name(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def instance_span(text, name):
    match = re.search(r"\n \S+ " + re.escape(verilog_name(name)) + r" ?\(.*?\);\n", text, re.S)
    if match is None:
        fail(f"{name} not found in the netlist text")
    return match.start() + 1, match.end()


def connection(statement, pin):
    match = re.search(r"\." + pin + r"\((\\\S+ |[^)\s]+)\)", statement)
    if match is None:
        fail(f"no single net on pin {pin} in '{statement[:60]}'")
    return match.group(1).strip().lstrip("\\")


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    pattern = r"\." + pin + r"\((\\\S+ |[^)\s]+)\)"
    statement = re.sub(pattern, lambda _: f".{pin}({verilog_name(net)})", text[start:end])
    return text[:start] + statement + text[end:]
