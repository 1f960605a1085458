#!/usr/bin/env python3
import argparse
import json
from pathlib import Path

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rules = json.loads(args.platform.read_text())
    kit = json.loads(args.kit.read_text())["drc_rules"]

    # TopMetal2 above the block belongs to the chip
    del rules["layers"]["TopMetal2"]

    # The platform's metal fill keeps 1.2 um between fill shapes and 1.0 um
    # to other metal with one 2 x 5 um size, which leaves Metal2 under the
    # 35% density rule. The kit's own minimums are used instead: the fill
    # spacing MFil.b, the spacing to metal MFil.c, and shapes from the
    # longest size down to the minimum width MFil.a1 in 1 um steps, all above
    # the minimum area MFil.a.
    short = kit["MFil_a1"]
    for name in METALS:
        fill = rules["layers"][name]["non-opc"]
        along_x = fill["width"][0] > fill["height"][0]
        longest = max(fill["width"][0], fill["height"][0])
        if longest > kit["MFil_a2"]:
            raise SystemExit(f"{args.platform}: {name} fill of {longest} um is over MFil.a2")
        lengths = []
        length = longest
        while length >= short:
            if length * short < kit["MFil_a"]:
                break
            lengths.append(length)
            length -= 1.0
        fill["width"] = lengths if along_x else [short] * len(lengths)
        fill["height"] = [short] * len(lengths) if along_x else lengths
        fill["space_to_fill"] = kit["MFil_b"]
        fill["space_to_non_fill"] = kit["MFil_c"]

    args.out.write_text(json.dumps(rules, indent=2) + "\n")
    print(f"fill rules: {args.out}")
    for name, layer in rules["layers"].items():
        fill = layer["non-opc"]
        sizes = ", ".join(f"{w:g} x {h:g}" for w, h in zip(fill["width"], fill["height"]))
        print(f"fill rules: {name} {sizes} um, {fill['space_to_fill']:g} um apart, "
              f"{fill['space_to_non_fill']:g} um from other shapes")


if __name__ == "__main__":
    main()
