#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

EDGES = ("west", "east", "north", "south")
BEGIN = ".. pin tables begin"
END = ".. pin tables end"
TOLERANCE_UM = 0.005


class Failure(Exception):
    pass


# DEF PINS
def read_def(path):
    units = None
    die = None
    pins = []
    section = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "PINS":
                    section = []
                continue
            if words[:2] == ["END", "PINS"]:
                break
            section.extend(words)
    if units is None or die is None or section is None:
        raise Failure(f"{path}: no UNITS, DIEAREA or PINS section")

    for statement in " ".join(section).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Failure(f"{path}: cannot read pin statement '{statement.strip()[:60]}'")
        pins.append(read_pin(words, units, path))
    die = tuple(value / units for value in die)
    return die, pins


def read_pin(words, units, path):
    pin = {"name": words[1], "special": "SPECIAL" in words, "shapes": []}
    waiting = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            layer = words[index + 1]
            index = words.index("(", index)
            corners = [int(words[index + 1]), int(words[index + 2]), int(words[index + 5]), int(words[index + 6])]
            waiting.append((layer, corners))
            index += 8
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orient != "N":
                raise Failure(f"{path}: pin {pin['name']} has orientation {orient}, only N is read")
            for layer, (x0, y0, x1, y1) in waiting:
                pin["shapes"].append((layer, (x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units))
            waiting = []
            index += 6
        else:
            index += 1
    if waiting or not pin["shapes"]:
        raise Failure(f"{path}: pin {pin['name']} has a shape without a placement")
    return pin


# EDGES AND ORDER
def edge_of(pin, die):
    if len(pin["shapes"]) != 1:
        raise Failure(f"pin {pin['name']} has {len(pin['shapes'])} shapes, expected one")
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    touching = [edge for edge, hit in zip(EDGES, (x0 <= die[0], x1 >= die[2], y1 >= die[3], y0 <= die[1])) if hit]
    if len(touching) != 1:
        raise Failure(f"pin {pin['name']} touches {touching or 'no edge'} of the die")
    return touching[0], layer, (x0 + x1) / 2, (y0 + y1) / 2


def placed_order(die, pins):
    edges = {edge: [] for edge in EDGES}
    for pin in pins:
        if pin["special"]:
            continue
        edge, layer, x, y = edge_of(pin, die)
        edges[edge].append((pin["name"], layer, x, y))
    for edge, entries in edges.items():
        entries.sort(key=lambda entry: along_edge(edge, entry))
        for before, after in zip(entries, entries[1:]):
            if along_edge(edge, after) - along_edge(edge, before) < TOLERANCE_UM:
                raise Failure(f"pins {before[0]} and {after[0]} share a place on the {edge} edge")
    return edges


def along_edge(edge, entry):
    return entry[3] if edge in ("west", "east") else entry[2]


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def groups(edge, entries):
    runs = []
    for order, entry in enumerate(entries):
        base, bit = split_bit(entry[0])
        position = along_edge(edge, entry)
        last = runs[-1] if runs else None
        if (last and bit is not None and last["base"] == base and last["layer"] == entry[1]
                and last["bits"][-1] == bit - 1
                and (len(last["bits"]) == 1 or abs(position - last["positions"][-1] - last["pitch"]) < TOLERANCE_UM)):
            last["pitch"] = position - last["positions"][-1]
            last["bits"].append(bit)
            last["positions"].append(position)
            continue
        runs.append({"base": base, "layer": entry[1], "bits": [bit], "positions": [position],
                     "first": order, "pitch": None})
    return runs


# TABLES
def number(value):
    text = f"{value:.2f}"
    return text if abs(float(text) - value) < 1e-6 else f"{value:.3f}"


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def pin_tables(pins, edges):
    lines = [BEGIN, ""]
    for edge in EDGES:
        rows = []
        for run in groups(edge, edges[edge]):
            count = len(run["bits"])
            order = str(run["first"]) if count == 1 else f"{run['first']} to {run['first'] + count - 1}"
            if count == 1:
                name = run["base"] if run["bits"][0] is None else f"{run['base']}[{run['bits'][0]}]"
                rows.append([order, f"``{name}``", run["layer"], number(run["positions"][0]), "", ""])
            else:
                name = f"{run['base']}[{run['bits'][-1]}:{run['bits'][0]}]"
                rows.append([order, f"``{name}``", run["layer"], number(run["positions"][0]),
                             number(run["positions"][-1]), number(run["pitch"])])
        title = f"{edge.capitalize()} edge"
        lines += [title, "~" * len(title), ""]
        lines += simple_table(["order", "pins", "layer", "first (um)", "last (um)", "pitch (um)"], rows)
        lines.append("")
    lines += ["Supply straps", "~~~~~~~~~~~~~", ""]
    lines += supply_table(pins)
    return lines + ["", END]


def supply_table(pins):
    rows = []
    for pin in pins:
        if not pin["special"]:
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        widths = sorted({round(shape[3] - shape[1], 3) for shape in pin["shapes"]})
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        bottom = min(shape[2] for shape in pin["shapes"])
        top = max(shape[4] for shape in pin["shapes"])
        rows.append([f"``{pin['name']}``", "/".join(layers), str(len(centres)), number(centres[0]),
                     number(centres[-1]), "/".join(number(value) for value in pitches),
                     "/".join(number(value) for value in widths), f"{number(bottom)} to {number(top)}"])
    if not rows:
        raise Failure("no supply pins in the layout")
    return simple_table(["net", "layer", "straps", "first x (um)", "last x (um)", "pitch (um)", "width (um)",
                         "y (um)"], rows)


# PIN ORDER FILE
def read_pin_order(text):
    edges = {edge: [] for edge in EDGES}
    lines = text.splitlines()
    if not lines or lines[0].split() != ["edge", "order", "pin", "x_um", "y_um"]:
        raise Failure("pin order file: header is not 'edge order pin x_um y_um'")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 5 or words[0] not in edges or int(words[1]) != len(edges[words[0]]):
            raise Failure(f"pin order file: cannot read '{line}'")
        edges[words[0]].append((words[2], None, float(words[3]), float(words[4])))
    return edges


def pin_order_text(placed):
    lines = [f"{'edge':<6} {'order':<5} {'pin':<22} {'x_um':>10} {'y_um':>10}"]
    for edge in EDGES:
        for order, (name, _, x, y) in enumerate(placed[edge]):
            lines.append(f"{edge:<6} {order:<5} {name:<22} {x:10.2f} {y:10.2f}")
    return "\n".join(lines) + "\n"


def compare(placed, listed):
    misses = []
    for edge in EDGES:
        ours, theirs = placed[edge], listed[edge]
        if len(ours) != len(theirs):
            misses.append(f"{edge}: {len(ours)} pins in the layout, {len(theirs)} in the pin order file")
        for order, (mine, other) in enumerate(zip(ours, theirs)):
            if mine[0] != other[0]:
                misses.append(f"{edge} {order}: {mine[0]} in the layout, {other[0]} in the pin order file")
            elif abs(mine[2] - other[2]) > TOLERANCE_UM or abs(mine[3] - other[3]) > TOLERANCE_UM:
                misses.append(f"{edge} {order}: {mine[0]} at ({number(mine[2])}, {number(mine[3])}) in the layout, "
                              f"({number(other[2])}, {number(other[3])}) in the pin order file")
    return misses


def self_test(placed, text):
    listed = read_pin_order(text)
    first, second = listed["west"][1], listed["west"][2]
    listed["west"][1], listed["west"][2] = (second[0], *first[1:]), (first[0], *second[1:])
    print(f"self-test: {first[0]} and {second[0]} swapped in a copy of the pin order file")
    misses = compare(placed, listed)
    for miss in misses:
        print(f"  {miss}")
    if len(misses) != 2:
        raise Failure(f"self-test: the swap gave {len(misses)} misses, expected 2")
    print("self-test: PASS, the swapped pins were seen")


def main():
    parser = argparse.ArgumentParser(description="Pin tables of the integration notes from a DEF.")
    parser.add_argument("layout", type=Path, help="final DEF")
    parser.add_argument("--pin-order", type=Path, help="pin_order.txt to hold to the layout's order")
    parser.add_argument("--write-pin-order", type=Path, help="pin_order.txt to write from the layout")
    parser.add_argument("--doc", type=Path, help="document whose pin tables are compared")
    parser.add_argument("--write", action="store_true", help="rewrite the pin tables of --doc")
    parser.add_argument("--self-test", action="store_true", help="swap two pins of --pin-order and expect a fail")
    parser.add_argument("--tables", default="pin tables",
                        help="name of the tables in --doc, between '.. NAME begin' and '.. NAME end'")
    arguments = parser.parse_args()

    global BEGIN, END
    BEGIN = f".. {arguments.tables} begin"
    END = f".. {arguments.tables} end"

    try:
        die, pins = read_def(arguments.layout)
        placed = placed_order(die, pins)
        tables = pin_tables(pins, placed)
        print(f"pin_table: {sum(len(entries) for entries in placed.values())} signal pins, "
              + ", ".join(f"{edge} {len(placed[edge])}" for edge in EDGES))
        failed = False

        if arguments.self_test:
            if not arguments.pin_order:
                raise Failure("--self-test needs --pin-order")
            self_test(placed, arguments.pin_order.read_text())
            return 0

        if arguments.write_pin_order:
            arguments.write_pin_order.write_text(pin_order_text(placed))
            print(f"{arguments.write_pin_order}: pin order written")
            return 0

        if arguments.pin_order:
            misses = compare(placed, read_pin_order(arguments.pin_order.read_text()))
            for miss in misses:
                print(f"  {miss}")
            print(f"pin order file: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
            failed |= bool(misses)

        if arguments.doc:
            text = arguments.doc.read_text()
            if text.count(BEGIN) != 1 or text.count(END) != 1:
                raise Failure(f"{arguments.doc}: needs exactly one '{BEGIN}' and one '{END}' line")
            head, rest = text.split(BEGIN, 1)
            old, tail = rest.split(END, 1)
            new = "\n".join(tables)
            if arguments.write:
                arguments.doc.write_text(head + new + tail)
                print(f"{arguments.doc}: pin tables written")
            elif BEGIN + old + END != new:
                print(f"{arguments.doc}: FAIL, pin tables differ from the layout")
                failed = True
            else:
                print(f"{arguments.doc}: PASS, pin tables match the layout")
        else:
            print("\n".join(tables))
        return 1 if failed else 0
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"pin_table: FAIL, {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
