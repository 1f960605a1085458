#!/usr/bin/env python3
"""Before-and-after figures of release 1.2 against release 1.1."""

import argparse
import glob
import json
import os
import re
import sys

DENSITY_LINE = re.compile(r":\s+(\w+)\s+Density % =\s*([\d.]+)%")
MAIN_DECKS = ("front", "back", "wells")


def load_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        raise SystemExit(f"figures: no report in {folder}")
    with open(path) as text:
        return json.load(text)


def markers(folder, names):
    """Marker count of the named KLayout report databases in a drc folder."""
    total = 0
    found = 0
    for name in names:
        for path in glob.glob(os.path.join(folder, "drc", f"{name}.lyrdb")):
            with open(path) as text:
                total += text.read().count("<item>")
            found += 1
    if found == 0:
        raise SystemExit(f"figures: no {', '.join(names)} report in {folder}/drc")
    return total


def extra_markers(folder):
    paths = glob.glob(os.path.join(folder, "drc", "extra*.lyrdb"))
    scripts = glob.glob(os.path.join(folder, "drc", "extra*.drc"))
    if not paths or len(paths) != len(scripts):
        raise SystemExit(f"figures: {len(scripts)} extra-rule parts in {folder}/drc but {len(paths)} reports")
    total = 0
    for path in paths:
        with open(path) as text:
            total += text.read().count("<item>")
    return total


def densities(folder):
    path = os.path.join(folder, "drc", "density.log")
    if not os.path.exists(path):
        raise SystemExit(f"figures: no density log in {folder}/drc")
    table = {}
    with open(path) as text:
        for line in text:
            match = DENSITY_LINE.search(line)
            if match:
                table[match.group(1)] = float(match.group(2))
    if len(table) < 10:
        raise SystemExit(f"figures: the density table in {path} has {len(table)} layers")
    return table


def failing_rules(report):
    drc = report["checks"].get("drc")
    if drc is None:
        raise SystemExit(f"figures: report {report['name']} has no drc check")
    return [item["name"] for item in drc["items"] if item["status"] != "pass"]


def figure(report, name):
    if name not in report["figures"]:
        raise SystemExit(f"figures: report {report['name']} has no figure {name}")
    return report["figures"][name]


def seconds(report, check):
    return report["checks"][check]["seconds"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="sign-off folder of release 1.1")
    parser.add_argument("--after", required=True, help="sign-off folder of release 1.2")
    parser.add_argument("--before-decks", required=True, help="drc folder of release 1.1 with the extra rules")
    parser.add_argument("--before-density", required=True)
    parser.add_argument("--after-density", required=True)
    parser.add_argument("--times", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = load_report(args.before)
    after = load_report(args.after)
    before_decks = load_report(args.before_decks)
    before_density = load_report(args.before_density)
    after_density = load_report(args.after_density)

    rows = []

    def add(name, old, new, unit=""):
        rows.append((name, f"{old}{unit}" if old != "" else "", f"{new}{unit}"))

    add("placed cells", figure(before, "placed_cells"), figure(after, "placed_cells"))
    add("cells added (frozen check)", "", figure(after, "cells_added"))
    add("cells removed, moved", "", f"{figure(after, 'cells_removed')}, {figure(after, 'cells_moved')}")
    add("nets rerouted", "", figure(after, "nets_rerouted"))
    add("cell area", f"{figure(before, 'cell_area_um2'):,.0f}", f"{figure(after, 'cell_area_um2'):,.0f}", " um2")
    add("leakage power", f"{figure(before, 'leakage_power_mw') * 1000:.2f}",
        f"{figure(after, 'leakage_power_mw') * 1000:.2f}", " uW")
    add("workload power", f"{figure(before, 'power_mw'):.2f}", f"{figure(after, 'power_mw'):.2f}", " mW")
    for mode in ("func", "shift"):
        for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
            for kind in ("setup", "hold"):
                name = f"{kind}_slack_{mode}_{corner}_ns"
                add(f"{kind} slack, {mode}, {corner.split('_')[0]}", f"{figure(before, name):+.3f}",
                    f"{figure(after, name):+.3f}", " ns")
    add("IR drop", f"{figure(before, 'ir_drop_pct'):.2f}", f"{figure(after, 'ir_drop_pct'):.2f}", "%")
    old_density = densities(args.before_density)
    new_density = densities(args.after_density)
    for layer in old_density:
        add(f"density {layer}", f"{old_density[layer]:.2f}", f"{new_density.get(layer, float('nan')):.2f}", "%")
    add("markers, main rules", markers(args.before_decks, MAIN_DECKS), markers(args.after, MAIN_DECKS))
    add("markers, extra rules", extra_markers(args.before_decks), extra_markers(args.after))
    add("density rules failing", len([r for r in failing_rules(before_density) if r.startswith("rule/")]),
        len([r for r in failing_rules(after_density) if r.startswith("rule/")]))
    add("drc run, main and extra rules", f"{seconds(before_decks, 'drc'):,.0f}", f"{seconds(after, 'drc'):,.0f}", " s")
    add("drc run, main and density rules", f"{seconds(before_density, 'drc'):,.0f}",
        f"{seconds(after_density, 'drc'):,.0f}", " s")
    for path in sorted(glob.glob(os.path.join(args.times, "*"))):
        with open(path) as text:
            add(f"stage {os.path.basename(path)}", "", f"{float(text.read().split()[0]):.0f}", " s")

    width = [max(len(row[column]) for row in rows + [("figure", "release 1.1", "release 1.2")]) for column in range(3)]
    rule = "  ".join("=" * size for size in width)
    with open(args.out, "w") as out:
        out.write(f"Generated by tapeout/figures.py from {args.before}, {args.after}, {args.before_decks}, "
                  f"{args.before_density} and {args.after_density}.\n\n")
        out.write(rule + "\n")
        out.write("  ".join(text.ljust(size) for text, size in zip(("figure", "release 1.1", "release 1.2"), width)) + "\n")
        out.write(rule + "\n")
        for row in rows:
            out.write("  ".join(text.ljust(size) for text, size in zip(row, width)).rstrip() + "\n")
        out.write(rule + "\n")
        out.write(f"\nDensity rules failing on release 1.2: {', '.join(failing_rules(after_density)) or 'none'}\n")
    with open(args.out) as text:
        sys.stdout.write(text.read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
