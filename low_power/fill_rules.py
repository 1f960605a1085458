#!/usr/bin/env python3
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Widen the Metal2 fill shapes of the tape-out fill rules")
    parser.add_argument("--rules", type=Path, required=True, help="fill rules written for release 1.2")
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rules = json.loads(args.rules.read_text())
    kit = json.loads(args.kit.read_text())["drc_rules"]

    # Metal2 runs vertically, and 2 um strips of fill leave its global
    # density within half a point of the 35% minimum. Every rectangle from
    # MFil.a2 square down to MFil.a1 square in 1 um steps is offered,
    # largest first, so that open ground takes square fill.
    longest = kit["MFil_a2"]
    short = kit["MFil_a1"]
    sizes = []
    width = longest
    while width >= short:
        height = width
        while height >= short:
            if width * height >= kit["MFil_a"]:
                sizes.append((width, height))
            height -= 1.0
        width -= 1.0
    sizes.sort(key=lambda size: (-size[0] * size[1], -size[0]))
    fill = rules["layers"]["Metal2"]["non-opc"]
    fill["width"] = [width for width, _ in sizes]
    fill["height"] = [height for _, height in sizes]

    args.out.write_text(json.dumps(rules, indent=2) + "\n")
    print(f"fill rules: {args.out}, Metal2 " + ", ".join(f"{w:g} x {h:g}" for w, h in sizes) + " um")


if __name__ == "__main__":
    main()
