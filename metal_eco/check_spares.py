#!/usr/bin/env python3
import argparse
import importlib.util
import math
import os
import re
import sys

# The release 1.2 check is loaded by its path, because this file has the
# same module name and would import itself.
RELEASE_1_2_CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tapeout", "check_spares.py")
module_spec = importlib.util.spec_from_file_location("release_1_2_spares", RELEASE_1_2_CHECK)
release_1_2 = importlib.util.module_from_spec(module_spec)
module_spec.loader.exec_module(release_1_2)

PREFIX = release_1_2.PREFIX
TIE = release_1_2.TIE
NOT_LOGIC = release_1_2.NOT_LOGIC
POOL_TYPES = release_1_2.POOL_TYPES
REACH_UM = release_1_2.REACH_UM
PATCH_REACH_UM = release_1_2.PATCH_REACH_UM
PATCH_GATES = release_1_2.PATCH_GATES
PATCH_FLOPS = release_1_2.PATCH_FLOPS
BUCKET_UM = 50.0
SHOWN_PINS = 4
SHOWN_LOSSES = 25


# LAYOUT
class Layout:
    def __init__(self, def_path, sizes, directions):
        self.path = def_path
        self.components, self.nets = release_1_2.read_def(def_path)
        self.ports = read_ports(def_path)
        self.sizes = sizes
        self.directions = directions
        self.pins_of = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                self.pins_of.setdefault(inst, {})[pin] = net
        self.spares = {name for name in self.components if name.startswith(PREFIX)}
        self.spare_tie_nets = set()
        for net, connections in self.nets.items():
            if any(self.is_tie(inst) and inst.startswith(PREFIX) for inst, _pin in connections):
                self.spare_tie_nets.add(net)

    def master(self, inst):
        return self.components.get(inst, ("",))[0]

    def is_tie(self, inst):
        return TIE.match(self.master(inst)) is not None

    def centre(self, inst):
        master, x, y, orient = self.components[inst]
        width, height = self.sizes.get(master, (0.0, 0.0))
        if orient in ("N", "S", "FN", "FS"):
            return x + width / 2, y + height / 2
        return x + height / 2, y + width / 2

    def pin_place(self, inst, pin):
        if inst == "PIN":
            return self.ports[pin][1:]
        return self.centre(inst)

    def direction(self, inst, pin):
        if inst == "PIN":
            # A block input drives the nets inside, and a block output loads them.
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin, ("",))[0], "")
        return self.directions.get(self.master(inst), {}).get(pin, "")

    def signal_pins(self, inst):
        return self.directions.get(self.master(inst), {})

    def logic_cells(self):
        return [name for name, (master, *_rest) in self.components.items()
                if not name.startswith(PREFIX) and not NOT_LOGIC.match(master)]


def read_ports(def_path):
    ports = {}
    units = 1000.0
    section = False
    statement = ""
    with open(def_path) as text:
        for line in text:
            stripped = line.strip()
            if not section:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("PINS "):
                    section = True
                continue
            if stripped.startswith("END PINS"):
                break
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            name = statement.split()[1].replace("\\", "")
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            statement = ""
            if place is None:
                raise SystemExit(f"check_spares: block pin {name} has no place")
            ports[name] = (direction.group(1) if direction else "",
                           int(place.group(1)) / units, int(place.group(2)) / units)
    return ports


def cluster_of(name):
    return name[len(PREFIX):].rsplit("_", 1)[0]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# PLACES
# Every spare of release 1.2, tie cells included, must keep its cell, origin
# and orientation, and no new cell may carry the spare prefix.
def compare_places(layout, reference):
    problems = []
    for name in sorted(reference.spares | layout.spares, key=natural):
        if name not in layout.components:
            problems.append(f"{name}: removed")
        elif name not in reference.components:
            problems.append(f"{name}: added as {layout.master(name)}, which release 1.2 does not have")
        elif layout.components[name] != reference.components[name]:
            master, x, y, orient = reference.components[name]
            now = layout.components[name]
            problems.append(f"{name}: moved or changed from {master} at ({x:.3f}, {y:.3f}) {orient} "
                            f"to {now[0]} at ({now[1]:.3f}, {now[2]:.3f}) {now[3]}")
    return problems


# USED SPARES
# A spare is used when one of its inputs has left the spare tie nets, or when
# it is named in --keep-tied.
def find_used(layout, keep_tied):
    used = set()
    for name in layout.spares:
        if layout.is_tie(name):
            continue
        connected = layout.pins_of.get(name, {})
        for pin, direction in layout.signal_pins(name).items():
            net = connected.get(pin)
            if direction == "INPUT" and net is not None and net not in layout.spare_tie_nets:
                used.add(name)
    used |= {inst for inst, _pin in keep_tied if inst in layout.spares}
    return used


def describe_net(layout, net, inst, pin):
    others = [(other, other_pin) for other, other_pin in layout.nets[net] if (other, other_pin) != (inst, pin)]
    shown = ", ".join(f"{other} {other_pin}" for other, other_pin in others[:SHOWN_PINS])
    more = f" and {len(others) - SHOWN_PINS} more" if len(others) > SHOWN_PINS else ""
    return f"{net} with {shown or 'nothing'}{more}"


def check_used(layout, reference, used, keep_tied):
    problems = []
    report = []
    for name in sorted(used, key=natural):
        connected = layout.pins_of.get(name, {})
        before = reference.pins_of.get(name, {})
        x, y = layout.centre(name)
        farthest = (0.0, None)
        lines = []
        loaded = False
        for pin, direction in sorted(layout.signal_pins(name).items()):
            net = connected.get(pin)
            if net is None:
                lines.append(f"    {pin:8} open")
                problems.append(f"{name}: {direction.lower()} {pin} is open")
                continue
            lines.append(f"    {pin:8} {describe_net(layout, net, name, pin)}")
            others = [(inst, other_pin) for inst, other_pin in layout.nets[net] if (inst, other_pin) != (name, pin)]
            if direction == "INPUT":
                if net in layout.spare_tie_nets:
                    if (name, pin) not in keep_tied:
                        problems.append(f"{name}: input {pin} is still on the tie net {net}")
                    elif net != before.get(pin):
                        problems.append(f"{name}: input {pin} is kept tied but on {net}, "
                                        f"not on its release 1.2 tie net {before.get(pin)}")
                    continue
                if not any(layout.direction(inst, other_pin) != "INPUT" for inst, other_pin in others):
                    problems.append(f"{name}: input {pin} is on {net}, which has no driver")
            else:
                loads = [(inst, other_pin) for inst, other_pin in others
                         if layout.direction(inst, other_pin) != "OUTPUT"]
                drivers = [(inst, other_pin) for inst, other_pin in others
                           if layout.direction(inst, other_pin) == "OUTPUT"]
                if drivers:
                    problems.append(f"{name}: output {pin} shares {net} with the driver "
                                    f"{drivers[0][0]} {drivers[0][1]}")
                if net in layout.spare_tie_nets:
                    problems.append(f"{name}: output {pin} is on the tie net {net}")
                loaded = loaded or bool(loads)
            for inst, other_pin in others:
                if inst != "PIN" and inst not in layout.components:
                    continue
                px, py = layout.pin_place(inst, other_pin)
                distance = math.hypot(px - x, py - y)
                if distance > farthest[0]:
                    farthest = (distance, f"{inst} {other_pin}")
        if not loaded:
            problems.append(f"{name}: output is not loaded")
        report.append(f"  {name} {layout.master(name)}, cluster {cluster_of(name)}, farthest pin "
                      f"{farthest[0]:.1f} um ({farthest[1] or 'none'})")
        report.extend(lines)
    return problems, report


# UNUSED SPARES
# The release 1.2 check runs on the layout with the used spares taken out,
# so that every other spare meets its rules unchanged. Its reach misses are
# dropped here, because the reach is measured below as a figure.
def check_unused(layout, reference, used, lef_path):
    kept = {name: value for name, value in layout.components.items() if name not in used}
    read_def = release_1_2.read_def
    release_1_2.read_def = lambda _path: (kept, layout.nets)
    try:
        found, _components = release_1_2.check(layout.path, lef_path, quiet=True)
    finally:
        release_1_2.read_def = read_def
    problems = [problem for problem in found if problem.startswith(PREFIX)]
    for name in sorted(layout.spares - used, key=natural):
        if name not in reference.components or layout.is_tie(name):
            continue
        now = layout.pins_of.get(name, {})
        before = reference.pins_of.get(name, {})
        for pin in sorted(set(now) | set(before)):
            if now.get(pin) != before.get(pin):
                problems.append(f"{name}: pin {pin} is on {now.get(pin)}, not on {before.get(pin)} as in release 1.2")
    return problems


# REACH
# Straight-line distance between cell centres, as the release 1.2 check
# measures it, searched ring by ring over 50 um buckets.
def bucket(places):
    buckets = {}
    for place in places:
        buckets.setdefault((int(place[0] // BUCKET_UM), int(place[1] // BUCKET_UM)), []).append(place)
    return buckets


def nearest(buckets, x, y, limit):
    column, line = int(x // BUCKET_UM), int(y // BUCKET_UM)
    best = math.inf
    for ring in range(limit + 1):
        for i in range(column - ring, column + ring + 1):
            for j in range(line - ring, line + ring + 1):
                if max(abs(i - column), abs(j - line)) != ring:
                    continue
                for px, py, *_rest in buckets.get((i, j), ()):
                    best = min(best, math.hypot(px - x, py - y))
        if best <= ring * BUCKET_UM:
            break
    return best


def pool(layout, names):
    kinds = {kind: [] for kind in POOL_TYPES}
    for name in names:
        for kind, pattern in POOL_TYPES.items():
            if pattern.match(layout.master(name)):
                kinds[kind].append(layout.centre(name))
    return kinds


def measure_reach(layout, reference, used):
    unused = layout.spares - used
    cells = [(name, *layout.centre(name)) for name in layout.logic_cells()]
    limit = 2 + int(max(max(x for _n, x, _y in cells), max(y for _n, _x, y in cells)) // BUCKET_UM)
    now = pool(layout, unused)
    before = pool(reference, reference.spares)
    figures = {}
    for kind in POOL_TYPES:
        now_buckets = bucket(now[kind])
        before_buckets = bucket(before[kind])
        worst = (0.0, None)
        reference_worst = (0.0, None)
        lost = []
        missed_before = 0
        for name, x, y in cells:
            distance = nearest(now_buckets, x, y, limit)
            was = nearest(before_buckets, x, y, limit)
            if distance > worst[0]:
                worst = (distance, name)
            if was > reference_worst[0]:
                reference_worst = (was, name)
            if distance > REACH_UM:
                if was > REACH_UM:
                    missed_before += 1
                else:
                    lost.append((distance, name, was))
        figures[kind] = {"worst": worst, "reference_worst": reference_worst,
                         "lost": sorted(lost, reverse=True), "missed_before": missed_before}

    # Patch reach over the unused gates and flip-flops, as release 1.2 counts it
    patch_places = [(*layout.centre(name), POOL_TYPES["flip-flop"].match(layout.master(name)) is not None)
                    for name in unused if not layout.is_tie(name)]
    patch_buckets = bucket(patch_places)
    ring = int(math.ceil(PATCH_REACH_UM / BUCKET_UM))
    patch_ok = 0
    patch_worst = (math.inf, math.inf)
    for _name, x, y in cells:
        gates = flops = 0
        column, line = int(x // BUCKET_UM), int(y // BUCKET_UM)
        for i in range(column - ring, column + ring + 1):
            for j in range(line - ring, line + ring + 1):
                for px, py, flop in patch_buckets.get((i, j), ()):
                    if math.hypot(px - x, py - y) <= PATCH_REACH_UM:
                        flops += flop
                        gates += not flop
        patch_ok += gates >= PATCH_GATES and flops >= PATCH_FLOPS
        patch_worst = min(patch_worst, (gates, flops))
    figures["patch"] = (100.0 * patch_ok / len(cells), patch_worst)
    return figures


def print_reach(figures, reach_list):
    print("reach of the unused spares (straight line between cell centres):")
    for kind in POOL_TYPES:
        distance, cell = figures[kind]["worst"]
        reference_distance, reference_cell = figures[kind]["reference_worst"]
        print(f"  worst distance to an unused spare {kind}: {distance:.1f} um ({cell}); "
              f"release 1.2 {reference_distance:.1f} um ({reference_cell})")
    share, (gates, flops) = figures["patch"]
    print(f"  patch reach: {share:.1f}% of logic cells have {PATCH_GATES} unused spare gates and {PATCH_FLOPS} "
          f"unused spare flip-flops within {PATCH_REACH_UM:.0f} um; fewest {gates} gates and {flops} flip-flops")
    losses = sum(len(figures[kind]["lost"]) + figures[kind]["missed_before"] for kind in POOL_TYPES)
    if not losses:
        print(f"release 1.2 promise of an inverter, NAND2, NOR2 and flip-flop within {REACH_UM:.0f} um "
              f"of every logic cell: kept by the unused spares")
    else:
        print(f"release 1.2 promise of an inverter, NAND2, NOR2 and flip-flop within {REACH_UM:.0f} um "
              f"of every logic cell: not kept by the unused spares")
        for kind in POOL_TYPES:
            lost = figures[kind]["lost"]
            if figures[kind]["missed_before"]:
                print(f"  logic cells with no spare {kind} within {REACH_UM:.0f} um in release 1.2 either: "
                      f"{figures[kind]['missed_before']}")
            if not lost:
                continue
            print(f"  logic cells that lose their spare {kind} within {REACH_UM:.0f} um: {len(lost)}")
            for distance, cell, was in lost[:SHOWN_LOSSES]:
                print(f"    {cell} {distance:.1f} um, was {was:.1f} um")
            if len(lost) > SHOWN_LOSSES:
                print(f"    and {len(lost) - SHOWN_LOSSES} more" + (f", all in {reach_list}" if reach_list else ""))
    print("The reach is a figure and not a rule of this check, because release 1.3 is made by using spares.")
    if reach_list:
        with open(reach_list, "w") as out:
            out.write(f"# Logic cells that lose a spare within {REACH_UM:.0f} um when the used spares are taken out: "
                      f"kind, cell, distance now and in release 1.2 (um).\n")
            for kind in POOL_TYPES:
                for distance, cell, was in figures[kind]["lost"]:
                    out.write(f"{kind} {cell} {distance:.1f} {was:.1f}\n")


# CHECK
def load(def_path, reference_path, lef_path):
    sizes, directions = release_1_2.read_lef(lef_path)
    return Layout(def_path, sizes, directions), Layout(reference_path, sizes, directions)


def check(layout, reference, lef_path, keep_tied, quiet=False, reach_list=None):
    problems = compare_places(layout, reference)
    for inst, pin in sorted(keep_tied):
        if inst not in layout.spares or layout.is_tie(inst) or pin not in layout.signal_pins(inst):
            problems.append(f"{inst}: --keep-tied names {inst}/{pin}, which is no input of a spare gate")
    used = find_used(layout, keep_tied)
    used_problems, report = check_used(layout, reference, used, keep_tied)
    problems += used_problems
    problems += check_unused(layout, reference, used, lef_path)
    if quiet:
        return problems, used
    ties = sum(1 for name in reference.spares if reference.is_tie(name))
    print(f"reference: {reference.path}, {len(reference.spares) - ties} spares and {ties} tie cells")
    print(f"layout: {layout.path}")
    print(f"used spares: {len(used)}")
    for line in report:
        print(line)
    for inst, pin in sorted(keep_tied):
        print(f"kept on its tie net by --keep-tied: {inst} {pin}")
    unused_ties = [name for name in layout.spares if layout.is_tie(name)
                   and not any(len(layout.nets[net]) > 1 for net in layout.pins_of.get(name, {}).values())]
    print(f"unused spares: {len(layout.spares) - ties - len(used)}; tie cells left with no load: {len(unused_ties)}")
    print_reach(measure_reach(layout, reference, used), reach_list)
    for problem in problems[:50]:
        print("MISS", problem)
    if len(problems) > 50:
        print(f"MISS and {len(problems) - 50} more")
    print(f"metal-only spare check: {'FAIL' if problems else 'PASS'}, {len(problems)} misses")
    return problems, used


# HAND-OFF LIST
# The release 1.2 list with a last column that marks the used spares.
def write_list(path, layout, used):
    with open(path, "w") as out:
        out.write("# Spare cells of the wdf macro: instance, cell, origin x and y (um), orientation, "
                  "and 'used' where release 1.3 connects the spare.\n")
        out.write("# Generated by metal_eco/check_spares.py from the final DEF.\n")
        for name in sorted(layout.spares, key=natural):
            master, x, y, orient = layout.components[name]
            mark = " used" if name in used else ""
            out.write(f"{name} {master} {x:.3f} {y:.3f} {orient}{mark}\n")


# SELF-TEST
# Each plant edits the net statements of a copy of the layout. A correct use
# of one spare NAND2 must pass, and each fault must be caught with the
# message of its own rule.
class Editor:
    def __init__(self, text):
        head, rest = text.split("\nNETS ", 1)
        self.head = head
        self.nets = "\nNETS " + rest

    def text(self):
        return self.head + self.nets

    def remove_pin(self, inst, pin, required=True):
        token = re.compile(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)\s?")
        self.nets, count = token.subn("", self.nets, count=1)
        if count != 1 and required:
            raise SystemExit(f"check_spares self-test: pin {inst} {pin} is on no net")

    def add_pin(self, net, inst, pin):
        start = re.compile(r"(\n\s*- " + re.escape(net) + r" )")
        self.nets, count = start.subn(lambda match: match.group(1) + f"( {inst} {pin} ) ", self.nets, count=1)
        if count != 1:
            raise SystemExit(f"check_spares self-test: no net {net}")

    def move_pin(self, net, inst, pin):
        self.remove_pin(inst, pin)
        self.add_pin(net, inst, pin)

    def new_net(self, net, pins):
        count = int(re.search(r"\nNETS (\d+) ;", self.nets).group(1))
        self.nets = self.nets.replace(f"\nNETS {count} ;", f"\nNETS {count + 1} ;", 1)
        for inst, pin in pins:
            self.remove_pin(inst, pin, required=False)
        body = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
        self.nets = self.nets.replace("\nEND NETS", f"\n    - {net} {body} + USE SIGNAL ;\nEND NETS", 1)

    def move_cell(self, inst, dx):
        place = re.compile(r"(\n\s*- " + re.escape(inst) + r" \S+ \+ (?:PLACED|FIXED) \( )(-?\d+)")
        self.head, count = place.subn(lambda match: match.group(1) + str(int(match.group(2)) + dx), self.head,
                                      count=1)
        if count != 1:
            raise SystemExit(f"check_spares self-test: no placed cell {inst}")


def pick_plants(layout, used):
    plain = re.compile(r"[A-Za-z0-9_]+$")
    unused = sorted((name for name in layout.spares - used if not layout.is_tie(name)), key=natural)
    nand = next(name for name in unused if layout.master(name).startswith("sg13g2_nand2_"))
    inverter = next(name for name in unused if layout.master(name).startswith("sg13g2_inv_"))
    flop = next(name for name in unused if layout.master(name).startswith("sg13g2_sdfrbpq_"))
    x, y = layout.centre(nand)
    best = None
    for net, connections in layout.nets.items():
        if not plain.match(net) or len(connections) < 3:
            continue
        if any(inst == "PIN" or inst.startswith(PREFIX) or not plain.match(inst) for inst, _pin in connections):
            continue
        directions = [layout.direction(inst, pin) for inst, pin in connections]
        if directions.count("OUTPUT") != 1 or directions.count("INPUT") != len(connections) - 1:
            continue
        loads = [(inst, pin) for inst, pin in connections if layout.direction(inst, pin) == "INPUT"]
        distance = max(math.hypot(layout.centre(inst)[0] - x, layout.centre(inst)[1] - y) for inst, _pin in connections)
        if best is None or distance < best[0]:
            best = (distance, net, loads)
    if best is None:
        raise SystemExit("check_spares self-test: no logic net with one driver and two loads")
    return nand, inverter, flop, best[1], best[2]


def self_test(def_path, reference_path, lef_path, work, keep_tied):
    os.makedirs(work, exist_ok=True)
    layout, reference = load(def_path, reference_path, lef_path)
    used = find_used(layout, keep_tied)
    nand, inverter, flop, net, loads = pick_plants(layout, used)
    with open(def_path) as text:
        original = text.read()

    def clean_use(editor, tied_pin=None):
        for pin in ("A", "B"):
            if pin != tied_pin:
                editor.move_pin(net, nand, pin)
        editor.new_net("self_test_spare_out", [(nand, "Y"), loads[0]])

    def used_input_tied(editor):
        clean_use(editor, tied_pin="B")

    def unused_output_loaded(editor):
        editor.new_net("self_test_spare_out", [(inverter, "Y"), loads[1]])

    def moved_spare(editor):
        editor.move_cell(flop, 480)

    plants = [
        ("clean_use", clean_use, nand, None),
        ("used_input_tied", used_input_tied, nand, "still on the tie net"),
        ("unused_output_loaded", unused_output_loaded, inverter, "drives"),
        ("moved_spare", moved_spare, flop, "moved"),
    ]
    failures = 0
    for name, plant, inst, expected in plants:
        editor = Editor(original)
        plant(editor)
        path = os.path.join(work, f"{name}.def")
        with open(path, "w") as out:
            out.write(editor.text())
        planted = Layout(path, layout.sizes, layout.directions)
        problems, _used = check(planted, reference, lef_path, keep_tied, quiet=True)
        mine = [problem for problem in problems if problem.startswith(inst + ":")]
        if expected is None:
            good = not mine
            verdict = "passed" if good else f"FAILED ({mine[0]})"
        else:
            good = any(expected in problem for problem in mine)
            verdict = f"caught ({next(p for p in mine if expected in p)})" if good else \
                f"MISSED ({mine[0] if mine else 'no miss on ' + inst})"
        print(f"self-test {name}: {verdict}")
        failures += not good
    total = len(plants)
    print(f"metal-only spare check self-test: {'FAIL' if failures else 'PASS'}, {total - failures} of {total} as expected")
    return 1 if failures else 0


def parse_keep_tied(values):
    pairs = set()
    for value in values:
        if "/" not in value:
            raise SystemExit(f"check_spares: --keep-tied takes INSTANCE/PIN, not {value}")
        pairs.add(tuple(value.rsplit("/", 1)))
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a metal-only change against release 1.2.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the change")
    parser.add_argument("--reference", required=True, help="final DEF of release 1.2")
    parser.add_argument("--lef", default=release_1_2.STDCELL_LEF)
    parser.add_argument("--keep-tied", action="append", default=[], metavar="INSTANCE/PIN",
                        help="input of a used spare that stays on its tie net on purpose")
    parser.add_argument("--write-list")
    parser.add_argument("--reach-list")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default="build/metal_eco/spare-check-self-test")
    args = parser.parse_args()
    keep_tied = parse_keep_tied(args.keep_tied)
    if args.self_test:
        return self_test(args.def_path, args.reference, args.lef, args.work, keep_tied)
    layout, reference = load(args.def_path, args.reference, args.lef)
    problems, used = check(layout, reference, args.lef, keep_tied, reach_list=args.reach_list)
    if args.write_list:
        write_list(args.write_list, layout, used)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
