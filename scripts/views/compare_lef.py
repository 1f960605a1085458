#!/usr/bin/env python3
"""Compare the outline and pins of two abstracts of the block."""
import argparse
import re
import sys
from pathlib import Path


class LefError(Exception):
    pass


# READING
# Each pin keeps its direction, use and shapes by layer in the order of the
# file. Antenna figures follow the routing inside the block and are left out.
def read_abstract(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error}")
    macro = None
    size = None
    foreign = None
    pins = []
    pin = None
    layer = None
    in_port = False
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "MACRO" and macro is None:
            macro = words[1]
        elif macro is None:
            continue
        elif pin is None:
            if words[0] == "SIZE":
                size = (words[1], words[3])
            elif words[0] == "FOREIGN":
                foreign = tuple(words[1:])
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "PORT":
            in_port = True
            layer = None
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT":
            if layer is None:
                raise LefError(f"{path}:{number}: shape of pin {pin['name']} before its layer")
            pin["shapes"].append((layer, tuple(f"{float(value):.3f}" for value in words[1:5])))
        elif in_port and words[0] == "END":
            in_port = False
        elif words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            pins.append(pin)
            pin = None
        elif words[0].startswith("ANTENNA") or words[0] in ("SHAPE",):
            continue
        elif in_port:
            raise LefError(f"{path}:{number}: unread line in pin {pin['name']}: {line}")
    if macro is None or size is None:
        raise LefError(f"{path}: no macro with a size")
    if pin is not None:
        raise LefError(f"{path}: pin {pin['name']} has no end")
    if not pins:
        raise LefError(f"{path}: no pins")
    return {"macro": macro, "size": size, "foreign": foreign, "pins": pins}


# COMPARISON
def differences(reference, grade):
    found = []
    for key in ("macro", "size", "foreign"):
        if reference[key] != grade[key]:
            found.append(f"{key}: {reference[key]} against {grade[key]}")
    names = [pin["name"] for pin in reference["pins"]]
    other = [pin["name"] for pin in grade["pins"]]
    if names != other:
        missing = sorted(set(names) - set(other))
        extra = sorted(set(other) - set(names))
        if missing or extra:
            found.append(f"pin names: missing {missing[:5]}, extra {extra[:5]}")
        else:
            first = next(index for index, (a, b) in enumerate(zip(names, other)) if a != b)
            found.append(f"pin order: position {first} holds {names[first]} against {other[first]}")
    grade_pins = {pin["name"]: pin for pin in grade["pins"]}
    for pin in reference["pins"]:
        twin = grade_pins.get(pin["name"])
        if twin is None:
            continue
        for key in ("direction", "use"):
            if pin[key] != twin[key]:
                found.append(f"pin {pin['name']} {key}: {pin[key]} against {twin[key]}")
        if pin["shapes"] != twin["shapes"]:
            found.append(f"pin {pin['name']} shapes: {pin['shapes'][:2]} against {twin['shapes'][:2]}")
    return found


# A derivative on another outline keeps the pin names, directions, uses and
# layers, and the edge and order of every signal pin, while the outline and
# positions are its own.
def edge_order(abstract):
    width, height = (float(value) for value in abstract["size"])
    edges = {"west": [], "east": [], "north": [], "south": []}
    for pin in abstract["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise LefError(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        x0, y0, x1, y1 = (float(value) for value in pin["shapes"][0][1])
        touching = [edge for edge, hit in zip(edges, (x0 <= 0.0, x1 >= width, y1 >= height, y0 <= 0.0)) if hit]
        if len(touching) != 1:
            raise LefError(f"pin {pin['name']} touches {touching or 'no edge'} of the outline")
        along = (y0 + y1) / 2 if touching[0] in ("west", "east") else (x0 + x1) / 2
        edges[touching[0]].append((along, pin["name"]))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def order_differences(reference, grade):
    found = []
    if reference["macro"] != grade["macro"]:
        found.append(f"macro: {reference['macro']} against {grade['macro']}")
    names = sorted(pin["name"] for pin in reference["pins"])
    other = sorted(pin["name"] for pin in grade["pins"])
    if names != other:
        found.append(f"pin names: missing {sorted(set(names) - set(other))[:5]}, "
                     f"extra {sorted(set(other) - set(names))[:5]}")
    grade_pins = {pin["name"]: pin for pin in grade["pins"]}
    for pin in reference["pins"]:
        twin = grade_pins.get(pin["name"])
        if twin is None:
            continue
        for key in ("direction", "use"):
            if pin[key] != twin[key]:
                found.append(f"pin {pin['name']} {key}: {pin[key]} against {twin[key]}")
        layers = sorted({shape[0] for shape in pin["shapes"]})
        twin_layers = sorted({shape[0] for shape in twin["shapes"]})
        if layers != twin_layers:
            found.append(f"pin {pin['name']} layers: {layers} against {twin_layers}")
    reference_edges = edge_order(reference)
    grade_edges = edge_order(grade)
    for edge, order in reference_edges.items():
        if order != grade_edges[edge]:
            first = next((index for index, (a, b) in enumerate(zip(order, grade_edges[edge])) if a != b),
                         min(len(order), len(grade_edges[edge])))
            found.append(f"{edge} edge: {len(order)} against {len(grade_edges[edge])} pins, "
                         f"first difference at position {first}")
    return found


def compare(reference_path, grade_path, order_only=False):
    reference = read_abstract(reference_path)
    grade = read_abstract(grade_path)
    found = order_differences(reference, grade) if order_only else differences(reference, grade)
    if order_only:
        print(f"LEF compare: names, directions, layers, edges and order only; outline "
              f"{grade['size'][0]} x {grade['size'][1]} um against {reference['size'][0]} x {reference['size'][1]} um")
    shapes = sum(len(pin["shapes"]) for pin in reference["pins"])
    print(f"LEF compare: {len(reference['pins'])} pins and {shapes} pin shapes of {reference_path}, "
          f"outline {reference['size'][0]} x {reference['size'][1]} um")
    for line in found[:20]:
        print(f"  differs: {line}")
    return found


# SELF-TEST
# A copy of the grade's abstract with one pin shape moved by a track must be
# reported, and so must a copy with two pins swapped.
def self_test(reference_path, grade_path, work, order_only=False):
    work.mkdir(parents=True, exist_ok=True)
    text = grade_path.read_text()
    if order_only:
        return order_self_test(reference_path, grade_path, text, work)
    match = re.search(r"(PIN band_out_tdata\[0\].*?RECT\s+)([\d.]+)", text, re.S)
    if match is None:
        print("self-test FAIL: no shape of band_out_tdata[0] to move")
        return False
    moved = text[:match.start(2)] + f"{float(match.group(2)) + 0.48:.2f}" + text[match.end(2):]
    moved_path = work / "moved.lef"
    moved_path.write_text(moved)
    blocks = re.findall(r"  PIN \S+\n.*?  END \S+\n", text, re.S)
    if len(blocks) < 2:
        print("self-test FAIL: fewer than two pins")
        return False
    swapped = text.replace(blocks[0] + blocks[1], blocks[1] + blocks[0], 1)
    swapped_path = work / "swapped.lef"
    swapped_path.write_text(swapped)
    passed = True
    for label, path in (("a moved pin shape", moved_path), ("a swap of two pins", swapped_path)):
        if compare(reference_path, path):
            print(f"self-test PASS: {label} reported")
        else:
            print(f"self-test FAIL: {label} not reported")
            passed = False
    return passed


# With positions free, the planted faults are two neighbouring pins of one
# edge that trade places, and one pin moved to another layer.
def order_self_test(reference_path, grade_path, text, work):
    shapes = {}
    for name in ("band_out_tdata[0]", "band_out_tdata[1]"):
        match = re.search(r"PIN " + re.escape(name) + r"\n.*?(RECT\s+[\d.\s-]+;)", text, re.S)
        if match is None:
            print(f"self-test FAIL: no shape of {name}")
            return False
        shapes[name] = match
    first, second = shapes["band_out_tdata[0]"], shapes["band_out_tdata[1]"]
    swapped = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
               + first.group(1) + text[second.end(1):])
    swapped_path = work / "swapped.lef"
    swapped_path.write_text(swapped)
    match = re.search(r"(PIN apb_pwdata\[0\]\n.*?PORT\s+LAYER )(\S+)", text, re.S)
    if match is None:
        print("self-test FAIL: no layer of apb_pwdata[0]")
        return False
    relayered_path = work / "relayered.lef"
    relayered_path.write_text(text[:match.start(2)] + "Metal4" + text[match.end(2):])
    passed = True
    for label, path in (("a swap of two pins", swapped_path), ("a pin on another layer", relayered_path)):
        if compare(reference_path, path, order_only=True):
            print(f"self-test PASS: {label} reported")
        else:
            print(f"self-test FAIL: {label} not reported")
            passed = False
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", type=Path, required=True, help="abstract of release 1.0")
    parser.add_argument("--lef", type=Path, required=True, help="abstract to compare")
    parser.add_argument("--order-only", action="store_true",
                        help="outline and positions free; names, directions, layers, edges and order held")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", type=Path, default=Path("build/lef-compare-self-test"))
    args = parser.parse_args()
    try:
        if args.self_test:
            passed = self_test(args.reference, args.lef, args.work, args.order_only)
            print(f"LEF COMPARE SELF-TEST {'PASS' if passed else 'FAIL'}")
        else:
            passed = not compare(args.reference, args.lef, args.order_only)
            print(f"LEF COMPARE {'PASS' if passed else 'FAIL'}")
    except LefError as error:
        print(f"LEF COMPARE FAIL: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
