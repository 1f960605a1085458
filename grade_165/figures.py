#!/usr/bin/env python3
"""Before-and-after figures of the 165 MHz grade against release 1.3."""

import argparse
import importlib.util
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "shift")
DENSITY_LAYERS = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
STEPS = ("1_synth", "2_floorplan", "3_place", "4_route", "5_eco", "7_final")

# The release 1.3 table's readers are loaded by path, as that file loads the
# release 1.2 one.
module_spec = importlib.util.spec_from_file_location("release_1_3_figures", ROOT / "metal_eco" / "figures.py")
release_1_3 = importlib.util.module_from_spec(module_spec)
module_spec.loader.exec_module(release_1_3)
FigureError = release_1_3.FigureError
figure = release_1_3.figure


def spare_counts(inputs, path):
    counts = {}
    for line in inputs.text(path, "spare list").splitlines():
        words = line.split()
        if line.startswith("#"):
            continue
        if len(words) not in (5, 6):
            raise FigureError(f"{path}: line not read: {line}")
        counts[words[1]] = counts.get(words[1], 0) + 1
    if not counts:
        raise FigureError(f"{path} lists no spare")
    return counts


# TABLE
def collect(args, inputs):
    before = inputs.report(args.before)
    after = inputs.report(args.after)
    before_density = inputs.report(args.before_density)
    after_density = inputs.report(args.after_density)
    rows = []

    def add(name, old, new, unit=""):
        rows.append((name, f"{old}{unit}" if old != "n/a" else old, f"{new}{unit}"))

    for report in (before, after):
        if not isinstance(report.get("verdict"), str):
            raise FigureError(f"report {report.get('name')} has no verdict")
    add("sign-off verdict", before["verdict"], after["verdict"])
    add("pix_clk period", f"{figure(before, 'period_pix_clk_ns'):.3f}", f"{figure(after, 'period_pix_clk_ns'):.3f}",
        " ns")
    add("crossing and reset bound", f"{figure(before, 'max_delays_ns'):.1f}", f"{figure(after, 'max_delays_ns'):.1f}",
        " ns")

    # TIMING
    before_fill = release_1_3.fill_timing(inputs, args.before_fill_timing, args.before_release, before, MODES)
    after_fill = release_1_3.fill_timing(inputs, args.after_fill_timing, args.after_release, after, MODES)
    for mode in MODES:
        for corner, name in release_1_3.CORNERS.items():
            for check in release_1_3.CHECKS:
                key = f"{check}_slack_{mode}_{name}_ns"
                add(f"{check} slack, {mode}, {corner}, sign-off", f"{figure(before, key):+.3f}",
                    f"{figure(after, key):+.3f}", " ns")
                add(f"{check} slack, {mode}, {corner}, with fill", f"{before_fill[(mode, corner, check)]:+.3f}",
                    f"{after_fill[(mode, corner, check)]:+.3f}", " ns")

    # SIZE
    for name, label in (("synth_cells", "synthesized cells"), ("logic_cells", "logic cells"),
                        ("placed_cells", "placed cells"), ("registers", "registers")):
        add(label, f"{figure(before, name):,.0f}", f"{figure(after, name):,.0f}")
    add("cell area", f"{figure(before, 'cell_area_um2'):,.0f}", f"{figure(after, 'cell_area_um2'):,.0f}", " um2")
    add("die area", f"{figure(before, 'die_area_um2'):,.0f}", f"{figure(after, 'die_area_um2'):,.0f}", " um2")
    add("utilization", f"{figure(before, 'utilisation_pct'):.1f}", f"{figure(after, 'utilisation_pct'):.1f}", "%")
    add("wire length", f"{figure(before, 'wire_length_um') / 1000:,.0f}",
        f"{figure(after, 'wire_length_um') / 1000:,.0f}", " mm")

    # CLOCK TREE
    add("clock latency, slow", f"{figure(before, 'clock_latency_ns'):.3f}", f"{figure(after, 'clock_latency_ns'):.3f}",
        " ns")
    add("clock skew", f"{figure(before, 'clock_skew_ns'):.3f}", f"{figure(after, 'clock_skew_ns'):.3f}", " ns")
    add("port register skew", f"{figure(before, 'port_skew_ns'):.3f}", f"{figure(after, 'port_skew_ns'):.3f}", " ns")
    add("clock slew", f"{figure(before, 'clock_slew_ps'):.0f}", f"{figure(after, 'clock_slew_ps'):.0f}", " ps")

    # POWER
    add("workload power", f"{figure(before, 'power_mw'):.2f}", f"{figure(after, 'power_mw'):.2f}", " mW")
    add("clock power", f"{figure(before, 'clock_power_mw'):.2f}", f"{figure(after, 'clock_power_mw'):.2f}", " mW")
    add("leakage power", f"{figure(before, 'leakage_power_mw') * 1000:.1f}",
        f"{figure(after, 'leakage_power_mw') * 1000:.1f}", " uW")
    add("static IR drop", f"{figure(before, 'ir_drop_pct'):.3f}", f"{figure(after, 'ir_drop_pct'):.3f}", "%")

    # DENSITY AND MARKERS
    old_density = release_1_3.densities(inputs, args.before_density)
    new_density = release_1_3.densities(inputs, args.after_density)
    for layer in DENSITY_LAYERS:
        if layer not in old_density or layer not in new_density:
            raise FigureError(f"no density of {layer} in both density logs")
        add(f"density {layer}", f"{old_density[layer]:.2f}", f"{new_density[layer]:.2f}", "%")
    add("markers, main rules", release_1_3.main_markers(inputs, args.before),
        release_1_3.main_markers(inputs, args.after))
    add("markers, extra rules", release_1_3.extra_markers(inputs, args.before),
        release_1_3.extra_markers(inputs, args.after))
    old_failing = release_1_3.failing_rules(before_density)
    new_failing = release_1_3.failing_rules(after_density)
    add("density rules failing", len(old_failing), len(new_failing))

    # SPARES
    old_spares = spare_counts(inputs, args.before_spares)
    new_spares = spare_counts(inputs, args.after_spares)
    for cell in sorted(set(old_spares) | set(new_spares)):
        add(f"spares, {cell}", old_spares.get(cell, 0), new_spares.get(cell, 0))

    # RUN TIMES
    add("drc run, main and extra rules", f"{release_1_3.check_seconds(before, 'drc'):,.0f}",
        f"{release_1_3.check_seconds(after, 'drc'):,.0f}", " s")
    for step in STEPS:
        add(f"step {step}", "n/a", f"{release_1_3.step_seconds(inputs, args.times, step):.0f}", " s")

    notes = [f"Density rules failing on release {release}: {', '.join(failing) or 'none'}."
             for release, failing in ((args.before_release, old_failing), (args.after_release, new_failing))]
    notes.append("The sign-off rows come from sign-off's extraction, which leaves the metal fill out. The rows "
                 "with fill come from the fill timing table on the views' SPEF, which counts it.")
    notes.append("Spares count the cells of each release's spare list, tie cells included.")
    return rows, notes


def render(args, rows, notes):
    headings = ("figure", f"release {args.before_release}", f"release {args.after_release}")
    width = [max(len(row[column]) for row in rows + [headings]) for column in range(3)]
    rule = "  ".join("=" * size for size in width)
    sources = [args.before, args.after, args.before_density, args.after_density, args.before_fill_timing,
               args.after_fill_timing, args.before_spares, args.after_spares, args.times]
    lines = [f"Generated by grade_165/figures.py from {', '.join(str(source) for source in sources)}.", "",
             rule, "  ".join(text.ljust(size) for text, size in zip(headings, width)).rstrip(), rule]
    lines += ["  ".join(text.ljust(size) for text, size in zip(row, width)).rstrip() for row in rows]
    lines += [rule, ""] + notes
    return "\n".join(lines) + "\n"


def run(args, quiet=False):
    inputs = release_1_3.Inputs()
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
# Each file that the table read is hidden in turn, and every such run must
# fail instead of leaving a row out.
def self_test(args):
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    original = argparse.Namespace(**vars(args))
    original.out = str(work / "original.txt")
    try:
        read = run(original, quiet=True)
    except FigureError as error:
        print(f"figures self-test FAIL: the reports as given make no table: {error}")
        return 1
    missed = []
    for path in read:
        hidden = path.with_name(path.name + ".hidden")
        shutil.move(path, hidden)
        try:
            run(original, quiet=True)
            missed.append(path)
        except FigureError:
            pass
        finally:
            shutil.move(hidden, path)
    if missed:
        print(f"figures self-test FAIL: the table was made without {', '.join(str(path) for path in missed)}")
        return 1
    print(f"figures self-test PASS: each of the {len(read)} files that the table reads stops it when missing")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="sign-off folder of release 1.3")
    parser.add_argument("--after", required=True, help="sign-off folder of the grade")
    parser.add_argument("--before-density", required=True)
    parser.add_argument("--after-density", required=True)
    parser.add_argument("--before-fill-timing", required=True)
    parser.add_argument("--after-fill-timing", required=True)
    parser.add_argument("--before-spares", required=True)
    parser.add_argument("--after-spares", required=True)
    parser.add_argument("--times", required=True, help="step times of the grade")
    parser.add_argument("--before-release", default="1.3")
    parser.add_argument("--after-release", default="2.0")
    parser.add_argument("--out", required=True)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default="build/grade_165/figures-self-test")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test(args))
    try:
        run(args)
    except FigureError as error:
        print(f"figures FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
