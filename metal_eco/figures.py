#!/usr/bin/env python3
"""Before-and-after figures of release 1.3 against release 1.2."""

import argparse
import importlib.util
import json
import shutil
import sys
import tomllib
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES_CONFIG = ROOT / "signoff" / "wdf_layout.toml"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = ("setup", "hold")
CHANGED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")
STEPS = ("1_patch", "2_route", "4_finish", "5_final")
MASK_HEADER = ["layer", "wires_gained", "wires_lost", "fill_gained", "fill_lost"]
PATCH_HEADER = ["gate", "cell", "spare", "x_um", "y_um", "reach_um"]
TOLERANCE_NS = 0.0001

# The release 1.2 table is loaded by its path, because this file has the
# same module name and would import itself.
RELEASE_1_2_FIGURES = ROOT / "tapeout" / "figures.py"
module_spec = importlib.util.spec_from_file_location("release_1_2_figures", RELEASE_1_2_FIGURES)
release_1_2 = importlib.util.module_from_spec(module_spec)
module_spec.loader.exec_module(release_1_2)


class FigureError(Exception):
    pass


# INPUTS
# Every file is opened through need(), which fails on a missing one and keeps
# the list that the self-test takes apart.
class Inputs:
    def __init__(self):
        self.read = []

    def need(self, path, what):
        path = Path(path)
        if not path.is_file():
            raise FigureError(f"no {what}: {path}")
        if path not in self.read:
            self.read.append(path)
        return path

    def text(self, path, what):
        return self.need(path, what).read_text()

    def report(self, folder):
        path = Path(folder) / "report.json"
        try:
            return json.loads(self.text(path, "sign-off report"))
        except ValueError as error:
            raise FigureError(f"cannot read {path}: {error}")


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise FigureError(f"report {report.get('name')} has no figure {name}")
    return value


def check_seconds(report, check):
    entry = report.get("checks", {}).get(check)
    if not entry or entry.get("status") in (None, "n/a") or not isinstance(entry.get("seconds"), (int, float)):
        raise FigureError(f"report {report.get('name')} has no run of the {check} check")
    return entry["seconds"]


def failing_rules(report):
    drc = report.get("checks", {}).get("drc")
    if drc is None or "items" not in drc:
        raise FigureError(f"report {report.get('name')} has no drc check")
    return [item["name"] for item in drc["items"] if item["status"] != "pass" and item["name"].startswith("rule/")]


def modes():
    try:
        found = [mode["name"] for mode in tomllib.loads(MODES_CONFIG.read_text()).get("mode", [])]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise FigureError(f"cannot read the modes of {MODES_CONFIG}: {error}")
    if not found:
        raise FigureError(f"{MODES_CONFIG} has no [[mode]]")
    return found


# DRC MARKERS
def marker_count(inputs, path, what):
    inputs.need(path, what)
    try:
        tree = ElementTree.parse(path)
    except ElementTree.ParseError as error:
        raise FigureError(f"cannot read {path}: {error}")
    items = tree.getroot().find("items")
    if items is None:
        raise FigureError(f"{path} has no items section")
    return len(items.findall("item"))


def main_markers(inputs, folder):
    return sum(marker_count(inputs, Path(folder) / "drc" / f"{deck}.lyrdb", f"{deck} rule report")
               for deck in release_1_2.MAIN_DECKS)


def extra_markers(inputs, folder):
    drc = Path(folder) / "drc"
    scripts = sorted(drc.glob("extra*.drc"))
    reports = sorted(drc.glob("extra*.lyrdb"))
    if not scripts or [path.stem for path in scripts] != [path.stem for path in reports]:
        raise FigureError(f"{len(scripts)} extra-rule parts in {drc} but {len(reports)} reports")
    total = 0
    for script in scripts:
        inputs.need(script, "extra-rule part")
        total += marker_count(inputs, script.with_suffix(".lyrdb"), "extra rule report")
    return total


def densities(inputs, folder):
    path = inputs.need(Path(folder) / "drc" / "density.log", "density log")
    try:
        table = release_1_2.densities(folder)
    except SystemExit as error:
        raise FigureError(str(error))
    missing = [layer for layer in CHANGED_LAYERS if layer not in table]
    if missing:
        raise FigureError(f"{path} gives no density of {', '.join(missing)}")
    return table


# ECO REPORTS
def mask_table(inputs, path):
    lines = inputs.text(path, "mask count").splitlines()
    if not lines or lines[0].split() != MASK_HEADER:
        raise FigureError(f"{path}: the first line is not the mask table heading")
    layers = {}
    nets = None
    held = None
    for line in lines[1:]:
        words = line.split()
        if line.startswith("nets with changed wiring: ") and len(words) == 5 and words[4].isdigit():
            nets = int(words[4])
        elif line.startswith("held layers (") and line.endswith(": yes"):
            held = True
        elif len(words) == 5 and all(word.isdigit() for word in words[1:]) and words[0] not in layers:
            layers[words[0]] = [int(word) for word in words[1:]]
        else:
            raise FigureError(f"{path}: line not read: {line}")
    if nets is None or held is None:
        raise FigureError(f"{path} has no count of changed nets or no word on the held layers")
    if not layers:
        raise FigureError(f"{path} lists no changed mask")
    return layers, nets


def patch_gates(inputs, path):
    lines = inputs.text(path, "patch report").splitlines()
    if not lines or lines[0].split() != PATCH_HEADER:
        raise FigureError(f"{path}: the first line is not the patch heading")
    gates = {}
    for line in lines[1:]:
        words = line.split()
        try:
            if len(words) != 6 or words[2] in gates:
                raise ValueError
            [float(word) for word in words[3:]]
        except ValueError:
            raise FigureError(f"{path}: line not read: {line}")
        gates[words[2]] = words[1]
    if not gates:
        raise FigureError(f"{path} lists no gate")
    return gates


def marked_spares(inputs, path):
    used = {}
    spares = 0
    for line in inputs.text(path, "spare list").splitlines():
        words = line.split()
        if line.startswith("#"):
            continue
        if len(words) not in (5, 6) or (len(words) == 6 and words[5] != "used"):
            raise FigureError(f"{path}: line not read: {line}")
        spares += 1
        if len(words) == 6:
            used[words[0]] = words[1]
    if not spares:
        raise FigureError(f"{path} lists no spare")
    return used


# The patch report and the spare check must name the same spares with the
# same cells, or one of them is stale.
def spares_used(inputs, patch_path, list_path):
    gates = patch_gates(inputs, patch_path)
    used = marked_spares(inputs, list_path)
    if gates != used:
        apart = sorted(set(gates.items()) ^ set(used.items()))
        raise FigureError(f"{patch_path} and {list_path} disagree on the used spares: "
                          f"{', '.join(f'{name} {cell}' for name, cell in apart[:5])}")
    counts = {}
    for cell in gates.values():
        counts[cell] = counts.get(cell, 0) + 1
    return counts


# FILL TIMING
# The views' rows of the fill timing table, whose sign-off column must
# equal the sign-off report that the table is set beside.
def fill_timing(inputs, path, release, report, mode_names):
    lines = inputs.text(path, "fill timing table").splitlines()
    heading = "release\tmode\tcorner\tcheck\tsource\tworst_ns\ttns_ns\tstartpoint\tendpoint"
    if not lines or lines[0] != heading:
        raise FigureError(f"{path}: the first line is not the fill timing heading")
    found = {}
    for line in lines[1:]:
        words = line.split("\t")
        try:
            if len(words) != 9 or words[0] != release:
                raise ValueError
            key = (words[1], words[2], words[3], words[4])
            if key in found:
                raise ValueError
            found[key] = float(words[5])
        except ValueError:
            raise FigureError(f"{path}: line not read (release {release} expected): {line}")
    table = {}
    for mode in mode_names:
        for corner, name in CORNERS.items():
            for check in CHECKS:
                for source in ("sign-off", "views"):
                    if (mode, corner, check, source) not in found:
                        raise FigureError(f"{path} has no {source} row for {mode} {corner} {check}")
                signoff = figure(report, f"{check}_slack_{mode}_{name}_ns")
                if abs(found[(mode, corner, check, "sign-off")] - signoff) > TOLERANCE_NS:
                    raise FigureError(f"{path} was made from another sign-off run: {mode} {corner} {check} "
                                      f"{found[(mode, corner, check, 'sign-off')]:+.4f} ns against {signoff:+.4f} ns")
                table[(mode, corner, check)] = found[(mode, corner, check, "views")]
    return table


def step_seconds(inputs, folder, step):
    path = Path(folder) / step
    lines = inputs.text(path, f"time of step {step}").split()
    try:
        if len(lines) != 1:
            raise ValueError
        return float(lines[0])
    except ValueError:
        raise FigureError(f"{path}: not a time in seconds (a failed step writes its exit status there)")


# TABLE
def collect(args, inputs):
    before = inputs.report(args.before)
    after = inputs.report(args.after)
    before_decks = inputs.report(args.before_decks or args.before)
    before_density = inputs.report(args.before_density)
    after_density = inputs.report(args.after_density)
    mode_names = modes()
    rows = []

    def add(name, old, new, unit=""):
        rows.append((name, f"{old}{unit}" if old != "n/a" else old, f"{new}{unit}"))

    for report in (before, after):
        if not isinstance(report.get("verdict"), str):
            raise FigureError(f"report {report.get('name')} has no verdict")
    add("sign-off verdict", before["verdict"], after["verdict"])

    # CHANGE
    used = spares_used(inputs, args.patch, args.spares)
    for cell, count in sorted(used.items()):
        add(f"spares used, {cell}", "n/a", count)
    add("spares used, all cells", "n/a", sum(used.values()))
    for name in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
        add(f"{name.replace('_', ' ')} (frozen check)", "n/a", figure(after, name))
    layers, nets = mask_table(inputs, args.masks)
    add("nets with changed wiring (mask count)", "n/a", nets)
    add("masks changed", "n/a", len(layers))
    for layer, (wires_gained, wires_lost, fill_gained, fill_lost) in sorted(layers.items()):
        add(f"{layer} wire and via shapes", "n/a", f"{wires_gained} gained, {wires_lost} lost")
        add(f"{layer} fill shapes", "n/a", f"{fill_gained} gained, {fill_lost} lost")

    # TIMING
    before_fill = fill_timing(inputs, args.before_fill_timing, args.before_release, before, mode_names)
    after_fill = fill_timing(inputs, args.after_fill_timing, args.after_release, after, mode_names)
    for mode in mode_names:
        for corner, name in CORNERS.items():
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{name}_ns"
                add(f"{check} slack, {mode}, {corner}, sign-off", f"{figure(before, key):+.3f}",
                    f"{figure(after, key):+.3f}", " ns")
                add(f"{check} slack, {mode}, {corner}, with fill", f"{before_fill[(mode, corner, check)]:+.3f}",
                    f"{after_fill[(mode, corner, check)]:+.3f}", " ns")

    # POWER
    add("workload power", f"{figure(before, 'power_mw'):.2f}", f"{figure(after, 'power_mw'):.2f}", " mW")
    add("leakage power", f"{figure(before, 'leakage_power_mw') * 1000:.2f}",
        f"{figure(after, 'leakage_power_mw') * 1000:.2f}", " uW")

    # DENSITY AND MARKERS
    old_density = densities(inputs, args.before_density)
    new_density = densities(inputs, args.after_density)
    for layer in CHANGED_LAYERS:
        add(f"density {layer}", f"{old_density[layer]:.2f}", f"{new_density[layer]:.2f}", "%")
    add("markers, main rules", main_markers(inputs, args.before_decks or args.before), main_markers(inputs, args.after))
    add("markers, extra rules", extra_markers(inputs, args.before_decks or args.before),
        extra_markers(inputs, args.after))
    density_markers = [marker_count(inputs, Path(folder) / "drc" / "density.lyrdb", "density rule report")
                       for folder in (args.before_density, args.after_density)]
    add("markers, density rules", *density_markers)
    old_failing = failing_rules(before_density)
    new_failing = failing_rules(after_density)
    add("density rules failing", len(old_failing), len(new_failing))

    # RUN TIMES
    add("drc run, main and extra rules", f"{check_seconds(before_decks, 'drc'):,.0f}",
        f"{check_seconds(after, 'drc'):,.0f}", " s")
    add("drc run, main and density rules", f"{check_seconds(before_density, 'drc'):,.0f}",
        f"{check_seconds(after_density, 'drc'):,.0f}", " s")
    for step in args.steps:
        add(f"step {step}", "n/a", f"{step_seconds(inputs, args.times, step):.0f}", " s")

    notes = [f"Density rules failing on release {release}: {', '.join(failing) or 'none'}."
             for release, failing in ((args.before_release, old_failing), (args.after_release, new_failing))]
    notes.append("The sign-off rows come from sign-off's extraction, which leaves the metal fill out. The rows "
                 "with fill come from the fill timing table on the views' SPEF, which counts it.")
    notes.append("A row with n/a on the left is a figure of the change itself.")
    return rows, notes


def render(args, rows, notes):
    headings = ("figure", f"release {args.before_release}", f"release {args.after_release}")
    width = [max(len(row[column]) for row in rows + [headings]) for column in range(3)]
    rule = "  ".join("=" * size for size in width)
    sources = [args.before, args.after, args.before_density, args.after_density, args.before_fill_timing,
               args.after_fill_timing, args.masks, args.patch, args.spares, args.times]
    if args.before_decks:
        sources.insert(1, args.before_decks)
    lines = [f"Generated by metal_eco/figures.py from {', '.join(str(source) for source in sources)}.", "",
             rule, "  ".join(text.ljust(size) for text, size in zip(headings, width)).rstrip(), rule]
    lines += ["  ".join(text.ljust(size) for text, size in zip(row, width)).rstrip() for row in rows]
    lines += [rule, ""] + notes
    return "\n".join(lines) + "\n"


def run(args, quiet=False):
    inputs = Inputs()
    out = Path(args.out)
    out.unlink(missing_ok=True)
    rows, notes = collect(args, inputs)
    text = render(args, rows, notes)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    if not quiet:
        sys.stdout.write(text)
    return inputs.read


# SELF-TEST
# The files that one run read are copied with their folders, and the table
# from the copy must equal the original's. Each file is then taken away in
# turn, and a line that no reader knows is added to each plain-text report
# in turn. A step time with an exit status, a spare that loses its mark and
# a fill timing table made from another sign-off run follow, and every such
# run must fail.
FOLDER_ARGUMENTS = ("before", "after", "before_decks", "before_density", "after_density", "times")
FILE_ARGUMENTS = ("before_fill_timing", "after_fill_timing", "masks", "patch", "spares")
GARBLED = ("masks", "patch", "spares", "before_fill_timing", "after_fill_timing")


def copied_arguments(args, read, work):
    copy = argparse.Namespace(**vars(args))
    places = {}
    for name in FOLDER_ARGUMENTS + FILE_ARGUMENTS:
        value = getattr(args, name)
        if value is None:
            continue
        source = Path(value).resolve()
        target = work / name
        if name in FILE_ARGUMENTS:
            target = target / source.name
        setattr(copy, name, str(target))
        places[source] = target
    for path in read:
        resolved = path.resolve()
        for source, target in places.items():
            if resolved == source or source in resolved.parents:
                destination = target / resolved.relative_to(source) if resolved != source else target
                destination.parent.mkdir(parents=True, exist_ok=True)
                shutil.copyfile(resolved, destination)
    copy.out = str(work / "figures.txt")
    return copy


def self_test(args):
    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    original = argparse.Namespace(**vars(args))
    original.out = str(work / "original.txt")
    try:
        read = run(original, quiet=True)
    except FigureError as error:
        print(f"figures self-test FAIL: the reports as given make no table: {error}")
        return 1
    copy = copied_arguments(args, read, work / "inputs")
    try:
        copied_read = run(copy, quiet=True)
    except FigureError as error:
        print(f"figures self-test FAIL: the copied reports make no table: {error}")
        return 1
    expected = Path(original.out).read_text().split("\n", 1)[1]
    if Path(copy.out).read_text().split("\n", 1)[1] != expected or len(copied_read) != len(read):
        print("figures self-test FAIL: the table of the copied reports differs from the original")
        return 1

    misses = []

    def must_fail(label):
        try:
            run(copy, quiet=True)
        except FigureError as error:
            if Path(copy.out).exists():
                misses.append(f"{label}: failed but left {copy.out}")
            return f"{label}: fails ({error})"
        misses.append(f"{label}: made a table")
        return f"{label}: MADE A TABLE"

    for path in copied_read:
        aside = path.with_name(path.name + ".aside")
        path.rename(aside)
        try:
            print(must_fail(f"without {path.relative_to(work)}"))
        finally:
            aside.rename(path)
    for name in GARBLED:
        path = Path(getattr(copy, name))
        if path not in copied_read:
            misses.append(f"{path.relative_to(work)} was never read")
            continue
        text = path.read_text()
        path.write_text(text + "this line belongs to no report\n")
        try:
            print(must_fail(f"garbled {path.relative_to(work)}"))
        finally:
            path.write_text(text)
    step = Path(copy.times) / args.steps[0]
    text = step.read_text()
    step.write_text("Command exited with non-zero status 1\n" + text)
    try:
        print(must_fail(f"failed step {step.relative_to(work)}"))
    finally:
        step.write_text(text)

    spares = Path(copy.spares)
    text = spares.read_text()
    spares.write_text(text.replace(" used\n", "\n", 1))
    try:
        print(must_fail(f"unmarked spare in {spares.relative_to(work)}"))
    finally:
        spares.write_text(text)
    timing = Path(copy.after_fill_timing)
    text = timing.read_text()
    lines = text.splitlines()
    row = next(index for index, line in enumerate(lines) if line.split("\t")[4:5] == ["sign-off"])
    words = lines[row].split("\t")
    words[5] = f"{float(words[5]) + 0.01:.4f}"
    timing.write_text("\n".join(lines[:row] + ["\t".join(words)] + lines[row + 1:]) + "\n")
    try:
        print(must_fail(f"stale sign-off slack in {timing.relative_to(work)}"))
    finally:
        timing.write_text(text)

    total = len(copied_read) + len(GARBLED) + 3
    for miss in misses:
        print(f"MISS {miss}")
    print(f"figures self-test: {'FAIL' if misses else 'PASS'}, {total - len(misses)} of {total} planted faults fail "
          f"the table")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="whole sign-off folder of release 1.2")
    parser.add_argument("--after", required=True, help="whole sign-off folder of release 1.3")
    parser.add_argument("--before-decks", help="sign-off folder with the main and extra rules of the earlier "
                                               "release, if not --before")
    parser.add_argument("--before-density", required=True)
    parser.add_argument("--after-density", required=True)
    parser.add_argument("--before-fill-timing", required=True, help="fill_timing.tsv of the earlier release")
    parser.add_argument("--after-fill-timing", required=True, help="fill_timing.tsv of the later release")
    parser.add_argument("--masks", required=True)
    parser.add_argument("--patch", required=True, help="patch.txt, one line per gate")
    parser.add_argument("--spares", required=True, help="spare list with the used spares marked")
    parser.add_argument("--times", required=True, help="folder of step times")
    parser.add_argument("--steps", nargs="+", default=list(STEPS))
    parser.add_argument("--before-release", default="1.2")
    parser.add_argument("--after-release", default="1.3")
    parser.add_argument("--out", required=True)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default="build/metal_eco/figures-self-test")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args)
    try:
        run(args)
    except FigureError as error:
        print(f"figures FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
