#!/usr/bin/env python3
"""Check the spare cells of a routed DEF against the plan in the specification."""

import argparse
import math
import os
import re
import sys

STDCELL_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
PREFIX = "spare_"
REACH_UM = 100.0
MAX_TIE_LOADS = 8
PATCH_REACH_UM = 150.0
PATCH_GATES = 30
PATCH_FLOPS = 4
POOL_TYPES = {
    "inverter": re.compile(r"sg13g2_inv_"),
    "nand2": re.compile(r"sg13g2_nand2_"),
    "nor2": re.compile(r"sg13g2_nor2_"),
    "flip-flop": re.compile(r"sg13g2_sdfrbpq_"),
}
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap|antenna|tie)|RM_IHPSG13")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")


def read_lef(path):
    sizes = {}
    pins = {}
    master = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif master and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                pins[master][pin] = words[1]
            elif master and words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                pins[master].pop(pin, None)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


def read_def(path):
    units = 1000.0
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                statement = ""
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            body = statement.strip()
            statement = ""
            if not body.startswith("-"):
                raise SystemExit(f"check_spares: unparsed statement in {section}: {body[:80]}")
            if section == "components":
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
                if not match:
                    if "UNPLACED" in body:
                        raise SystemExit(f"check_spares: unplaced component: {body[:80]}")
                    raise SystemExit(f"check_spares: unparsed component: {body[:80]}")
                name, master, x, y, orient = match.groups()
                components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
            else:
                head = body.split("+", 1)[0]
                name = head.split()[1]
                pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pairs]
    if not components or not nets:
        raise SystemExit("check_spares: the DEF has no COMPONENTS or no NETS section")
    return components, nets


def check(def_path, lef_path, quiet=False):
    sizes, pin_directions = read_lef(lef_path)
    components, nets = read_def(def_path)
    problems = []

    def centre(name):
        master, x, y, orient = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("N", "S", "FN", "FS"):
            return x + width / 2, y + height / 2
        return x + height / 2, y + width / 2

    spares = {name: value for name, value in components.items() if name.startswith(PREFIX)}
    pool = {kind: [] for kind in POOL_TYPES}
    for name, (master, *_rest) in spares.items():
        if master not in sizes:
            problems.append(f"{name}: cell {master} is not in the cell library")
            continue
        for kind, pattern in POOL_TYPES.items():
            if pattern.match(master):
                pool[kind].append(centre(name))

    # DISTANCE
    # Straight-line distance between cell centres, found through 100 um
    # buckets.
    worst = {}
    for kind, places in pool.items():
        if not places:
            problems.append(f"no spare {kind} in the pool")
            continue
        buckets = {}
        for x, y in places:
            buckets.setdefault((int(x // REACH_UM), int(y // REACH_UM)), []).append((x, y))
        worst_distance = 0.0
        worst_cell = None
        misses = 0
        for name, (master, *_rest) in components.items():
            if name.startswith(PREFIX) or NOT_LOGIC.match(master):
                continue
            x, y = centre(name)
            column, line = int(x // REACH_UM), int(y // REACH_UM)
            nearest = math.inf
            for i in range(column - 2, column + 3):
                for j in range(line - 2, line + 3):
                    for px, py in buckets.get((i, j), ()):
                        nearest = min(nearest, math.hypot(px - x, py - y))
            if nearest > worst_distance:
                worst_distance, worst_cell = nearest, name
            if nearest > REACH_UM:
                misses += 1
        worst[kind] = (worst_distance, worst_cell)
        if misses:
            problems.append(f"{misses} logic cells have no spare {kind} within {REACH_UM:.0f} um "
                            f"(worst {worst_distance:.1f} um at {worst_cell})")

    # PATCH REACH
    # A patch spread over about 100 um finds the spares within 100 um of it,
    # or within about 150 um of its centre. This is reported, not judged.
    patch_places = [(x, y, POOL_TYPES["flip-flop"].match(components[name][0]) is not None)
                    for name in spares if not TIE.match(components[name][0])
                    for x, y in [centre(name)]]
    patch_buckets = {}
    for x, y, flop in patch_places:
        patch_buckets.setdefault((int(x // 50), int(y // 50)), []).append((x, y, flop))
    patch_ok = 0
    patch_cells = 0
    patch_worst = (math.inf, math.inf)
    for name, (master, *_rest) in components.items():
        if name.startswith(PREFIX) or NOT_LOGIC.match(master):
            continue
        x, y = centre(name)
        gates = flops = 0
        for i in range(int(x // 50) - 3, int(x // 50) + 4):
            for j in range(int(y // 50) - 3, int(y // 50) + 4):
                for px, py, flop in patch_buckets.get((i, j), ()):
                    if math.hypot(px - x, py - y) <= PATCH_REACH_UM:
                        flops += flop
                        gates += not flop
        patch_cells += 1
        patch_ok += gates >= PATCH_GATES and flops >= PATCH_FLOPS
        patch_worst = min(patch_worst, (gates, flops))

    # TIES AND LOADS
    pins_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pins_of.setdefault(inst, {})[pin] = net
    tie_nets = set()
    for net, connections in nets.items():
        drivers = [inst for inst, pin in connections if inst in components and TIE.match(components[inst][0])]
        if drivers:
            tie_nets.add(net)
    for name, (master, *_rest) in spares.items():
        connected = pins_of.get(name, {})
        directions = pin_directions.get(master, {})
        if TIE.match(master):
            for pin, net in connected.items():
                loads = [c for c in nets[net] if c != (name, pin)]
                if len(loads) > MAX_TIE_LOADS:
                    problems.append(f"{name}: tie net {net} has {len(loads)} loads")
                for inst, _pin in loads:
                    if not inst.startswith(PREFIX) or TIE.match(components.get(inst, ("",))[0]):
                        problems.append(f"{name}: tie net {net} reaches {inst}, which is no spare")
            continue
        for pin, direction in directions.items():
            net = connected.get(pin)
            if direction == "INPUT":
                if net is None:
                    problems.append(f"{name}: input {pin} is not tied")
                elif net not in tie_nets:
                    problems.append(f"{name}: input {pin} is on {net}, which no tie cell drives")
                else:
                    ties = [inst for inst, _pin in nets[net] if inst in components and TIE.match(components[inst][0])]
                    if len(ties) != 1 or not ties[0].startswith(PREFIX) or \
                            ties[0].rsplit("_", 1)[0] != name.rsplit("_", 1)[0]:
                        problems.append(f"{name}: input {pin} is tied by {ties}, not by a tie cell of its cluster")
            elif net is not None and len(nets[net]) > 1:
                problems.append(f"{name}: output {pin} drives {net}")

    if not quiet:
        counts = {}
        for master, *_rest in spares.values():
            counts[master] = counts.get(master, 0) + 1
        clusters = {name.rsplit("_", 1)[0] for name in spares}
        print(f"spares: {sum(counts.values())} cells in {len(clusters)} clusters")
        for master in sorted(counts):
            print(f"  {master} {counts[master]}")
        for kind, (distance, cell) in worst.items():
            print(f"worst distance to a spare {kind}: {distance:.1f} um ({cell})")
        if patch_cells:
            print(f"patch reach: {100.0 * patch_ok / patch_cells:.1f}% of logic cells have {PATCH_GATES} spare gates "
                  f"and {PATCH_FLOPS} spare flip-flops within {PATCH_REACH_UM:.0f} um; fewest {patch_worst[0]} gates "
                  f"and {patch_worst[1]} flip-flops")
        for problem in problems[:50]:
            print("MISS", problem)
        print(f"spare check: {'FAIL' if problems else 'PASS'}, {len(problems)} misses")
    return problems, components


def write_list(path, components):
    spares = sorted((name for name in components if name.startswith(PREFIX)),
                    key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    with open(path, "w") as out:
        out.write("# Spare cells of the wdf macro: instance, cell, origin x and y (um), orientation.\n")
        out.write("# Generated by tapeout/check_spares.py from the final DEF.\n")
        for name in spares:
            master, x, y, orient = components[name]
            out.write(f"{name} {master} {x:.3f} {y:.3f} {orient}\n")


def self_test(def_path, lef_path, work):
    os.makedirs(work, exist_ok=True)
    with open(def_path) as text:
        original = text.read()
    flop = re.search(r"\n\s*- (spare_\d+_\d+) sg13g2_sdfrbpq_1 ", original).group(1)
    inverter = re.search(r"\n\s*- (spare_\d+_\d+) sg13g2_inv_1 ", original).group(1)
    net_text = original.split("\nNETS ", 1)[1]
    signal = re.search(r"\n\s*- (\S+) \( (?!spare_)\S+ \S+ \)", net_text).group(1)
    net_start = re.compile(r"(\n\s*- " + re.escape(signal) + r" )")

    def add_pin(text, inst, pin):
        return net_start.sub(lambda match: match.group(1) + f"( {inst} {pin} ) ", text, count=1)

    plants = {
        "no_flip_flops": re.sub(r"\n\s*- spare_\d+_\d+ sg13g2_sdfrbpq_1 [^;]*;", "", original),
        "output_loaded": add_pin(original, inverter, "Y"),
        "input_on_signal": add_pin(original.replace(f"( {flop} CLK )", "", 1), flop, "CLK"),
    }
    caught = 0
    for name, text in plants.items():
        path = os.path.join(work, f"{name}.def")
        with open(path, "w") as out:
            out.write(text)
        problems, _ = check(path, lef_path, quiet=True)
        print(f"self-test {name}: {'caught' if problems else 'MISSED'}"
              + (f" ({problems[0]})" if problems else ""))
        caught += bool(problems)
    if caught != len(plants):
        print(f"spare check self-test: FAIL, {caught} of {len(plants)} plants caught")
        return 1
    print(f"spare check self-test: PASS, {caught} of {len(plants)} plants caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", default=STDCELL_LEF)
    parser.add_argument("--write-list")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default="build/tapeout/spare-check-self-test")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.def_path, args.lef, args.work)
    problems, components = check(args.def_path, args.lef)
    if args.write_list:
        write_list(args.write_list, components)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
