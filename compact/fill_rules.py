#!/usr/bin/env python3
import argparse
import json
from pathlib import Path

VERTICAL = ("Metal2", "Metal4")

# Metal5 is free over the SRAMs, where these shapes would cover 85% of it and
# take the layer to 62.6% against the 60% maximum (M5.k). It keeps release
# 1.4's strips, which leave it at 48.8%.
METALS = ("Metal1", "Metal2", "Metal3", "Metal4")

# SG13G2 Layout Rules, section 5.18 "Metal(n=1-5):filler": MFil.a1, MFil.a2,
# MFil.b and MFil.c, in um. The kit's technology values (MFil_a1 2.0 um,
# MFil_b 0.6 um, MFil_a 4.0 um2) predate the rules' change to a 0.42 um
# filler space and ask more than the document and the kit's extra-rule deck,
# so the document's values are typed in here.
SMALLEST = 1.0
LARGEST = 5.0
SPACE_TO_FILL = 0.42
SPACE_TO_METAL = 0.42
STEP = 1.0


def sizes_for(name):
    # Every rectangle from the largest square down to the smallest, largest
    # area first. Of two equal areas the strip along the layer's routing
    # direction comes first, so that the gaps between parallel wires take it.
    steps = round((LARGEST - SMALLEST) / STEP) + 1
    lengths = [LARGEST - index * STEP for index in range(steps)]
    sizes = [(width, height) for width in lengths for height in lengths]
    if name in VERTICAL:
        along = lambda size: size[1] - size[0]
    else:
        along = lambda size: size[0] - size[1]
    return sorted(sizes, key=lambda size: (-size[0] * size[1], -along(size)))


def main():
    parser = argparse.ArgumentParser(description="Fill rules of release 3.0 from the kit's layout rules")
    parser.add_argument("--rules", type=Path, required=True, help="fill rules of release 1.4")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rules = json.loads(args.rules.read_text())
    if "TopMetal2" in rules["layers"]:
        raise SystemExit(f"{args.rules}: TopMetal2 is filled, which the block leaves to the chip")

    for name in METALS:
        fill = rules["layers"][name]["non-opc"]
        sizes = sizes_for(name)
        fill["width"] = [width for width, _ in sizes]
        fill["height"] = [height for _, height in sizes]
        fill["space_to_fill"] = SPACE_TO_FILL
        fill["space_to_non_fill"] = SPACE_TO_METAL

    args.out.write_text(json.dumps(rules, indent=2) + "\n")
    print(f"fill rules: {args.out}")
    for name, layer in rules["layers"].items():
        fill = layer["non-opc"]
        sizes = ", ".join(f"{w:g} x {h:g}" for w, h in zip(fill["width"], fill["height"]))
        print(f"fill rules: {name} {sizes} um, {fill['space_to_fill']:g} um apart, "
              f"{fill['space_to_non_fill']:g} um from other shapes")


if __name__ == "__main__":
    main()
