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


def compare(reference_path, grade_path):
    reference = read_abstract(reference_path)
    grade = read_abstract(grade_path)
    found = differences(reference, grade)
    shapes = sum(len(pin["shapes"]) for pin in reference["pins"])
    print(f"LEF compare: {len(reference['pins'])} pins and {shapes} pin shapes of {reference_path}, "
          f"outline {reference['size'][0]} x {reference['size'][1]} um")
    for line in found[:20]:
        print(f"  differs: {line}")
    return found


# SELF-TEST
# A copy of the grade's abstract with one pin shape moved by a track must be
# reported, and so must a copy with two pins swapped.
def self_test(reference_path, grade_path, work):
    work.mkdir(parents=True, exist_ok=True)
    text = grade_path.read_text()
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", type=Path, required=True, help="abstract of release 1.0")
    parser.add_argument("--lef", type=Path, required=True, help="abstract to compare")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", type=Path, default=Path("build/lef-compare-self-test"))
    args = parser.parse_args()
    try:
        if args.self_test:
            passed = self_test(args.reference, args.lef, args.work)
            print(f"LEF COMPARE SELF-TEST {'PASS' if passed else 'FAIL'}")
        else:
            passed = not compare(args.reference, args.lef)
            print(f"LEF COMPARE {'PASS' if passed else 'FAIL'}")
    except LefError as error:
        print(f"LEF COMPARE FAIL: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
