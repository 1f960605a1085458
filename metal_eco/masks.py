#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

HELD = {"Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"}
UNCHANGED_SECTIONS = ["DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES"]
POINT = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"


def section(text, name):
    match = re.search(r"^%s\b.*?^END %s$" % (name, name), text, re.S | re.M)
    return match.group(0) if match else None


def line_section(text, name):
    match = re.search(r"^%s .*$" % name, text, re.M)
    return match.group(0) if match else None


def via_layers(text):
    layers = {}
    vias = section(text, "VIAS") or ""
    for entry in vias.split("\n    - ")[1:]:
        name = entry.split()[0]
        cuts = [layer for layer in re.findall(r"(?:RECT|LAYERS) (\w+)", entry) + re.findall(r"\b(\w*Via\w*|Cont)\b", entry)
                if re.fullmatch(r"(Top)?Via\d|Cont", layer)]
        if cuts:
            layers[name] = cuts[0]
    return layers


def cut_layer(name, generated):
    if name in generated:
        return generated[name]
    match = re.match(r"((?:Top)?Via\d)", name)
    if not match:
        raise SystemExit("via %s has no cut layer" % name)
    return match.group(1)


# Every wire segment, patch and via of the regular nets, and every fill
# shape, as a key of its layer and place.
def shapes(path):
    text = open(path).read()
    generated = via_layers(text)
    found = collections.Counter()
    by_net = collections.defaultdict(collections.Counter)
    nets = section(text, "NETS")
    if nets is None:
        raise SystemExit("%s has no NETS section" % path)
    nets = nets[:nets.rfind("\nEND NETS")]
    for entry in nets.split("\n    - ")[1:]:
        name = entry.split()[0]
        routing = entry[entry.find("+ ROUTED"):] if "+ ROUTED" in entry else ""
        for element in re.split(r"\+ ROUTED |\n\s*NEW ", routing)[1:]:
            element = element.strip().rstrip(";").strip()
            layer = element.split()[0]
            rest = element[len(layer):].strip()
            points = []
            x = y = None
            for token in re.finditer(POINT + r"|RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)|(\S+)", rest):
                if token.group(1) is not None:
                    x = x if token.group(1) == "*" else int(token.group(1))
                    y = y if token.group(2) == "*" else int(token.group(2))
                    points.append((x, y))
                elif token.group(3) is not None:
                    box = tuple(int(value) for value in token.group(3, 4, 5, 6))
                    key = (layer, "patch", x + box[0], y + box[1], x + box[2], y + box[3])
                    found[key] += 1
                    by_net[name][key] += 1
                elif token.group(7) in ("MASK", "VIRTUAL", "TAPER", ";") or re.fullmatch(r"\d+", token.group(7)):
                    continue
                else:
                    via = token.group(7)
                    key = (cut_layer(via, generated), "via", via, x, y)
                    found[key] += 1
                    by_net[name][key] += 1
            for start, end in zip(points, points[1:]):
                key = (layer, "wire") + tuple(sorted([start, end]))
                found[key] += 1
                by_net[name][key] += 1
            if len(points) == 1 and not re.search(r"RECT|\bVia|\bTopVia|\bvia", rest, re.I):
                raise SystemExit("unparsed routing element in %s: %s" % (path, element))
    fills = section(text, "FILLS") or ""
    for layer, x_low, y_low, x_high, y_high in re.findall(
            r"- LAYER (\w+)(?: \+ \w+)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", fills):
        found[(layer, "fill", int(x_low), int(y_low), int(x_high), int(y_high))] += 1
    declared = re.match(r"FILLS (\d+)", fills)
    if fills and (not declared or int(declared.group(1)) != sum(count for key, count in found.items() if key[1] == "fill")):
        raise SystemExit("%s: fill count does not match its FILLS header" % path)
    return text, found, by_net


def compare(before_path, after_path):
    before_text, before, before_nets = shapes(before_path)
    after_text, after, after_nets = shapes(after_path)
    problems = []
    for name in UNCHANGED_SECTIONS:
        old = section(before_text, name) or line_section(before_text, name)
        new = section(after_text, name) or line_section(after_text, name)
        if old != new:
            problems.append("%s differs" % name)
    gained = after - before
    lost = before - after
    table = collections.defaultdict(lambda: [0, 0, 0, 0])
    for key, count in gained.items():
        table[key[0]][2 if key[1] == "fill" else 0] += count
    for key, count in lost.items():
        table[key[0]][3 if key[1] == "fill" else 1] += count
    for layer in sorted(table):
        if layer in HELD and any(table[layer]):
            problems.append("%s changed" % layer)
    rerouted = sorted(name for name in set(before_nets) | set(after_nets)
                      if before_nets.get(name) != after_nets.get(name))
    return table, rerouted, problems


def report(table, rerouted, problems):
    lines = ["%-10s %12s %12s %12s %12s" % ("layer", "wires_gained", "wires_lost", "fill_gained", "fill_lost")]
    for layer in sorted(table):
        lines.append("%-10s %12d %12d %12d %12d" % ((layer,) + tuple(table[layer])))
    lines.append("nets with changed wiring: %d" % len(rerouted))
    lines.append("held layers (%s) unchanged, cells, pins and grid unchanged: %s" %
                 (", ".join(sorted(HELD)), "no" if problems else "yes"))
    lines.extend("problem: %s" % problem for problem in problems)
    return "\n".join(lines) + "\n"


# The self-test adds a Metal5 segment to one net and drops one Metal5 fill
# shape in a copy of the start layout, and the comparison must fail.
def self_test(before_path, work):
    os.makedirs(work, exist_ok=True)
    text = open(before_path).read()
    start = text.index("\nNETS ")
    planted = text[:start] + re.sub(r"(\n\s*\+ ROUTED )", r"\1Metal5 ( 100000 100000 ) ( 100480 * )\n      NEW ",
                                    text[start:], count=1)
    fill = re.search(r"\n    - LAYER Metal5 RECT [^\n]*", planted)
    if planted == text or not fill:
        raise SystemExit("self-test: nothing to plant")
    planted = planted.replace(fill.group(0), "", 1)
    header = re.search(r"FILLS (\d+) ;", planted)
    planted = planted.replace(header.group(0), "FILLS %d ;" % (int(header.group(1)) - 1), 1)
    path = os.path.join(work, "planted.def")
    with open(path, "w") as handle:
        handle.write(planted)
    table, rerouted, problems = compare(before_path, path)
    if "Metal5 changed" not in problems or table["Metal5"] != [1, 0, 0, 1]:
        raise SystemExit("self-test: FAIL, the planted Metal5 changes were not found (%s)" % problems)
    print("masks self-test: PASS, a planted Metal5 segment and a removed Metal5 fill shape fail the comparison")


def main():
    parser = argparse.ArgumentParser(description="Count the shapes that each mask gained and lost")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after")
    parser.add_argument("--out")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work")
    args = parser.parse_args()

    if args.self_test:
        self_test(args.before, args.work)
        return
    table, rerouted, problems = compare(args.before, args.after)
    text = report(table, rerouted, problems)
    sys.stdout.write(text)
    if args.out:
        with open(args.out + ".new", "w") as handle:
            handle.write(text)
        with open(args.out + ".nets", "w") as handle:
            handle.write("\n".join(rerouted) + "\n")
        if not problems:
            os.replace(args.out + ".new", args.out)
    if problems:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
