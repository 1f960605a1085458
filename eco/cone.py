#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"cone: {message}", file=sys.stderr)
    sys.exit(2)


# LIBRARY VIEWS
def read_lef_pins(paths):
    directions = {}
    blocks = set()
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                cell, pin = words[1], None
                directions[cell] = {}
            elif cell is None:
                continue
            elif words[0] == "CLASS" and len(words) > 1 and pin is None and words[1] == "BLOCK":
                blocks.add(cell)
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                directions[cell][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell:
                    cell = None
    return directions, blocks


# Cells with a state: flip-flops, latches and clock gates
def read_sequential(paths):
    sequential = set()
    for path in paths:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        starts.append((len(text), None))
        for (start, name), (end, _) in zip(starts, starts[1:]):
            if re.search(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell",
                         text[start:end], re.M):
                sequential.add(name)
    if not sequential:
        fail("no sequential cell in the Liberty files")
    return sequential


# NETLIST
TOKEN = re.compile(r"\s+|/\*.*?\*/|//[^\n]*|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+)|([()\[\];,.:{}])", re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            fail(f"netlist line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        if match.group(1) is not None:
            yield match.group(1)
        elif match.group(2) is not None or match.group(3) is not None or match.group(4) is not None:
            yield match.group(0)


class Netlist:
    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}  # instance name: (master, {pin: net})
        self.parse(list(tokens(Path(path).read_text())))

    def parse(self, words):
        position = 0

        def expect(word):
            nonlocal position
            if words[position] != word:
                fail(f"netlist: {word!r} expected, {words[position]!r} found after {' '.join(words[max(0, position - 6):position])}")
            position += 1

        def net_name():
            nonlocal position
            word = words[position]
            position += 1
            if re.fullmatch(r"\d+'[bB][01]", word):
                return "1'b" + word[-1]
            if words[position] == "[":
                index = words[position + 1]
                expect("[")
                position += 1
                expect("]")
                return f"{word}[{index}]"
            return word

        expect("module")
        self.top = words[position]
        position += 1
        while words[position] != ";":
            position += 1
        position += 1
        while words[position] != "endmodule":
            keyword = words[position]
            if keyword in ("input", "output", "wire", "inout"):
                position += 1
                low = high = None
                if words[position] == "[":
                    high, low = int(words[position + 1]), int(words[position + 3])
                    position += 5
                names = []
                while words[position] != ";":
                    if words[position] != ",":
                        names.append(words[position])
                    position += 1
                position += 1
                for name in names:
                    bits = [name] if low is None else [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
                    if keyword == "input":
                        self.inputs.update(bits)
                    elif keyword == "output":
                        self.outputs.update(bits)
                    elif keyword == "inout":
                        fail(f"netlist: inout port {name} is not handled")
            elif keyword == "assign":
                fail("netlist: assign statements are not handled")
            else:
                master, name = words[position], words[position + 1]
                position += 2
                expect("(")
                pins = {}
                while words[position] != ")":
                    expect(".")
                    pin = words[position]
                    position += 1
                    expect("(")
                    if words[position] == "{":
                        position += 1
                        bits = []
                        while words[position] != "}":
                            bits.append(net_name())
                            if words[position] == ",":
                                position += 1
                        position += 1
                        for index, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = net
                    elif words[position] != ")":
                        pins[pin] = net_name()
                    expect(")")
                    if words[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                if name in self.cells:
                    fail(f"netlist: instance {name} twice")
                self.cells[name] = (master, pins)


# FAN-IN CONE
# Walks back from the data pins through every cell without state, tie cells
# included, and stops at register and macro outputs and input ports.
def cone(netlist, registers, directions, blocks, sequential):
    drivers = {}
    for name, (master, pins) in netlist.cells.items():
        if master not in directions:
            fail(f"no LEF view of {master} ({name})")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{master} has no pin {pin} ({name})")
            if direction == "OUTPUT":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    loads = []
    start_nets = []
    for register in registers:
        if register not in netlist.cells:
            fail(f"register {register} is not in the netlist")
        master, pins = netlist.cells[register]
        if master not in sequential or "D" not in pins:
            fail(f"{register} ({master}) is not a register with a D pin")
        loads.append((register, "D", pins["D"]))
        start_nets.append(pins["D"])

    gates = []
    leaves = {}
    seen = set()
    pending = list(start_nets)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1"):
            fail(f"a constant ({net}) in the cone; synthesis was expected to give tie cells")
        if net in netlist.inputs:
            leaves[net] = ("port", net, "")
            continue
        if net not in drivers:
            fail(f"net {net} has no driver")
        name, pin = drivers[net]
        master, pins = netlist.cells[name]
        if master in sequential:
            leaves[net] = ("register", name, pin)
            continue
        if master in blocks:
            leaves[net] = ("macro", name, pin)
            continue
        gates.append(name)
        for input_pin, input_net in pins.items():
            if directions[master][input_pin] == "INPUT":
                pending.append(input_net)
            elif directions[master][input_pin] != "OUTPUT":
                fail(f"{master}/{input_pin} is {directions[master][input_pin]}")
    return sorted(set(gates)), leaves, loads


# DEAD LOGIC
# The cells of a netlist that drive nothing once the data pins of the
# registers are taken off their nets, found as the sweep on the layout does.
def dead_cells(netlist, registers, directions, sequential, blocks):
    loads = {}
    drivers = {}
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = name
            else:
                loads.setdefault(net, set()).add((name, pin))
    pending = []
    for register in registers:
        net = netlist.cells[register][1]["D"]
        loads[net].discard((register, "D"))
        pending.append(net)
    dead = set()
    while pending:
        net = pending.pop()
        if loads.get(net) or net in netlist.outputs or net not in drivers:
            continue
        name = drivers[net]
        master, pins = netlist.cells[name]
        if name in dead or master in sequential or master in blocks:
            continue
        outputs = [net for pin, net in pins.items() if directions[master][pin] == "OUTPUT"]
        if any(loads.get(output) or output in netlist.outputs for output in outputs):
            continue
        dead.add(name)
        for pin, input_net in pins.items():
            if directions[master][pin] == "INPUT":
                loads[input_net].discard((name, pin))
                pending.append(input_net)
    return dead


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, netlist, gates, leaves, loads, source):
    internal = set()
    for name in gates:
        internal.update(netlist.cells[name][1].values())
    internal -= set(leaves)

    def new_net(net):
        return "eco_net_" + re.sub(r"\W", "_", net).strip("_")

    def new_cell(name):
        return "eco_cell_" + re.sub(r"\W", "_", name).strip("_")

    names = {}
    for net in internal:
        names.setdefault(new_net(net), net)
    if len(names) != len(internal):
        fail("two nets of the cone map to one new name")

    lines = [f"# Generated by eco/cone.py from {source}; make eco-cone writes it again.",
             f"# {len(gates)} cells, {len(internal)} new nets, {len(leaves)} leaves, {len(loads)} registers"]
    lines.append("set eco_leaves {")
    for net, (kind, reference, pin) in sorted(leaves.items()):
        lines.append(f"  {{{tcl_word(net)} {kind} {tcl_word(reference)} {tcl_word(pin)}}}")
    lines.append("}")
    lines.append("set eco_nets {")
    for net in sorted(internal):
        lines.append(f"  {{{tcl_word(new_net(net))} {tcl_word(net)}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name in gates:
        master, pins = netlist.cells[name]
        connections = " ".join(f"{pin} {tcl_word(new_net(net) if net in internal else net)}"
                               for pin, net in sorted(pins.items()))
        lines.append(f"  {{{tcl_word(new_cell(name))} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_loads {")
    for register, pin, net in loads:
        lines.append(f"  {{{tcl_word(register)} {pin} {tcl_word(new_net(net) if net in internal else net)}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the fan-in cone of changed registers as data for the router's Tcl.")
    parser.add_argument("--netlist", required=True, type=Path, help="synthesized netlist of the new RTL")
    parser.add_argument("--registers", required=True, type=Path, help="changed register instances, one a line")
    parser.add_argument("--lef", required=True, action="append", help="LEF files for pin directions")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty files for the cells with a state")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--old", type=Path, help="synthesized netlist of the old RTL, to count the cells it loses")
    args = parser.parse_args()

    registers = [line.strip() for line in args.registers.read_text().splitlines() if line.strip()]
    if not registers:
        fail(f"{args.registers} lists no register")
    directions, blocks = read_lef_pins(args.lef)
    sequential = read_sequential(args.liberty)
    netlist = Netlist(args.netlist)
    gates, leaves, loads = cone(netlist, registers, directions, blocks, sequential)
    write_tcl(args.out, netlist, gates, leaves, loads, args.netlist.name)

    kinds = {}
    for kind, _, _ in leaves.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    masters = {}
    for name in gates:
        master = netlist.cells[name][0]
        masters[master] = masters.get(master, 0) + 1
    print(f"cone: {len(registers)} registers, {len(gates)} cells, leaves "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print("cone: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    if args.old:
        old_netlist = Netlist(args.old)
        missing = [register for register in registers if register not in old_netlist.cells]
        if missing:
            fail(f"{args.old} lacks {missing[0]}")
        dead = dead_cells(old_netlist, registers, directions, sequential, blocks)
        print(f"cone: the old netlist loses {len(dead)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
