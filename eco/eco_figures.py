#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"eco_figures: {message}", file=sys.stderr)
    sys.exit(2)


# DEF
def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.M | re.S)
    if match is None:
        fail(f"{path} has no {name} section")
    statements = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]
    if len(statements) != int(match.group(1)):
        fail(f"{path}: {name} counts {match.group(1)} and holds {len(statements)}")
    return statements


def read_def(path):
    text = Path(path).read_text()
    cells = {}
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if words[0] != "-" or place is None:
            fail(f"{path}: cannot read the component {statement[:80]!r}")
        cells[words[1]] = (words[2], place.group(2), place.group(3), place.group(4))
    nets = {}
    for statement in section(text, "NETS", path):
        words = statement.split(None, 2)
        if words[0] != "-":
            fail(f"{path}: cannot read the net {statement[:80]!r}")
        rest = words[2] if len(words) > 2 else ""
        split = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", rest)
        head, wiring = (rest[:split.start()], rest[split.start():]) if split else (rest, "")
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        nets[words[1]] = (pins, " ".join(wiring.split()))
    return cells, nets


# FIGURES
def compare(start_def, final_def, fill):
    old_cells, old_nets = read_def(start_def)
    new_cells, new_nets = read_def(final_def)

    def logic(cells):
        return {name: value for name, value in cells.items() if not fill.match(value[0])}

    old_logic, new_logic = logic(old_cells), logic(new_cells)
    both = old_logic.keys() & new_logic.keys()
    old_fill = {(value[1], value[2], value[0]) for value in old_cells.values() if fill.match(value[0])}
    new_fill = {(value[1], value[2], value[0]) for value in new_cells.values() if fill.match(value[0])}
    figures = {
        "cells_added": sorted(new_logic.keys() - old_logic.keys()),
        "cells_removed": sorted(old_logic.keys() - new_logic.keys()),
        "cells_resized": sorted(name for name in both if old_logic[name][0] != new_logic[name][0]),
        "cells_moved": sorted(name for name in both if old_logic[name][1:] != new_logic[name][1:]),
        "fill_removed": len(old_fill - new_fill),
        "fill_added": len(new_fill - old_fill),
        "nets_added": sorted(new_nets.keys() - old_nets.keys()),
        "nets_removed": sorted(old_nets.keys() - new_nets.keys()),
        "nets_repinned": sorted(name for name in old_nets.keys() & new_nets.keys()
                                if old_nets[name][0] != new_nets[name][0]),
        "nets_rerouted": sorted(name for name in new_nets
                                if name not in old_nets or old_nets[name][1] != new_nets[name][1]),
    }
    return figures


def read_timing(path):
    corners = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "corner":
            values = dict(zip(words[2::2], words[3::2]))
            corners[words[1]] = values
        elif words and words[0] == "power":
            corners["power"] = words[2]
    if "slow" not in corners or "fast" not in corners:
        fail(f"{path} lacks a corner")
    return corners


def main():
    parser = argparse.ArgumentParser(description="Write the figures of the layout ECO.")
    parser.add_argument("--start", required=True, type=Path, help="DEF of the start layout")
    parser.add_argument("--final", required=True, type=Path, help="DEF of the ECO layout")
    parser.add_argument("--before", required=True, type=Path, help="timing figures of the start layout")
    parser.add_argument("--after", required=True, type=Path, help="timing figures of the ECO layout")
    parser.add_argument("--times", required=True, type=Path, help="folder of the step times")
    parser.add_argument("--placement", required=True, type=Path, help="placement report of the new cells")
    parser.add_argument("--fill", default=r"sg13g2_fill_", help="start of the fill cells' master names")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--lists", type=Path, help="folder for the lists of names behind the counts")
    args = parser.parse_args()

    figures = compare(args.start, args.final, re.compile(re.escape(args.fill)))
    before, after = read_timing(args.before), read_timing(args.after)
    moved = [float(line.split()[-1]) for line in args.placement.read_text().splitlines()[1:] if line.strip()]
    if not moved:
        fail(f"{args.placement} lists no cell")

    lines = ["figure                 value"]
    for key, value in figures.items():
        lines.append(f"{key:<22} {value if isinstance(value, int) else len(value)}")
    lines.append(f"{'new_cell_offset_um':<22} mean {sum(moved) / len(moved):.1f}, max {max(moved):.1f}")
    lines.append("")
    lines.append("slack (ns)             before   after")
    for corner in ("slow", "fast"):
        for kind in ("setup", "hold"):
            key = f"{kind}_ns"
            lines.append(f"{kind + ' ' + corner:<22} {float(before[corner][key]):+7.3f} {float(after[corner][key]):+7.3f}")
    lines.append(f"{'power slow (W)':<22} {before['power']:>7} {after['power']:>7}")
    lines.append("")
    lines.append("step                   seconds")
    for path in sorted(args.times.glob("*")):
        lines.append(f"{path.name:<22} {float(path.read_text()):7.1f}")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.lists:
        args.lists.mkdir(parents=True, exist_ok=True)
        for key, value in figures.items():
            if not isinstance(value, int):
                (args.lists / f"{key}.txt").write_text("".join(name + "\n" for name in value))
    return 0


if __name__ == "__main__":
    sys.exit(main())
