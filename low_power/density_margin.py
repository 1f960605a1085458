#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

# Global density rules of the kit's density deck: rule, layer, bound.
GLOBAL_RULES = [
    ("AFil.g", "Activ", "Min"), ("AFil.g1", "Activ", "Max"),
    ("GFil.g", "GatPoly", "Min"),
    ("M1.j", "Metal1", "Min"), ("M1.k", "Metal1", "Max"),
    ("M2.j", "Metal2", "Min"), ("M2.k", "Metal2", "Max"),
    ("M3.j", "Metal3", "Min"), ("M3.k", "Metal3", "Max"),
    ("M4.j", "Metal4", "Min"), ("M4.k", "Metal4", "Max"),
    ("M5.j", "Metal5", "Min"), ("M5.k", "Metal5", "Max"),
    ("TM1.c", "TopMetal1", "Min"), ("TM1.d", "TopMetal1", "Max"),
    ("TM2.c", "TopMetal2", "Min"), ("TM2.d", "TopMetal2", "Max"),
    ("LBE.i", "LBE", "Max"),
]
CHIP_LAYERS = {"TopMetal2": "the block draws nothing on TopMetal2, which the chip's grid and fill own"}
WINDOW_RULE = re.compile(r"AFil\.g[23]|M([1-5])Fil\.[hk]|Slt\.i_(M[1-5]|TM[12])")

PREFIX = re.compile(r"^\d{4}-\d\d-\d\d \d\d:\d\d:\d\d [+-]\d{4}: Memory Usage \(\d+K\) : ?")
REPORT_LINES = [
    re.compile(r"#+"),
    re.compile(r"Density Report\s+#"),
    re.compile(r"Layer areas and percentages \(units: um\^2\)"),
    re.compile(r"-+"),
    re.compile(r"Total Area\s+= [\d.]+ um\^2"),
    re.compile(r"(?P<layer>\w+)\s+Area\s+=\s*[\d.]+ µm²"),
    re.compile(r"(?P<layer>\w+)\s+Density % =\s*(?P<value>[\d.]+)%\s+\[(?P<limits>[^\]]*)\]"),
    re.compile(r"KLayout DRC run for density table completed in [\d.]+ seconds"),
    re.compile(r""),
]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def layer_of(rule):
    match = WINDOW_RULE.fullmatch(rule)
    if match is None:
        fail(f"density rule {rule} belongs to no known layer")
    if match.group(1):
        return f"Metal{match.group(1)}"
    if match.group(2):
        return {"TM1": "TopMetal1", "TM2": "TopMetal2"}.get(match.group(2), f"Metal{match.group(2)[1:]}")
    return "Activ"


# DENSITY LOG
def read_log(path):
    if not path.is_file():
        fail(f"missing file {path}")
    executed = []
    densities = {}
    inside = False
    for number, line in enumerate(path.read_text(encoding="utf-8").splitlines(), 1):
        match = PREFIX.match(line)
        body = line[match.end():].rstrip() if match else None
        if body is not None and body.startswith("Executing rule "):
            executed.append(body.split()[2])
        if body is not None and body.strip().startswith("Density Report"):
            inside = True
        if not inside:
            continue
        if body is None:
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
        fields = next(filter(None, (pattern.fullmatch(body.strip()) for pattern in REPORT_LINES)), None)
        if fields is None:
            fail(f"{path}:{number}: cannot read '{body.strip()[:80]}'")
        if "value" in fields.groupdict():
            limits = {}
            for limit in fields["limits"].split(","):
                bound = re.fullmatch(r"\s*(Min|Max) = ([\d.]+)%\s*", limit)
                if bound is None:
                    fail(f"{path}:{number}: cannot read the limits '{fields['limits']}'")
                limits[bound.group(1)] = float(bound.group(2))
            densities[fields["layer"]] = (float(fields["value"]), limits)
        if body.strip().startswith("KLayout DRC run for density table completed"):
            inside = None
    if inside is not None:
        fail(f"{path}: no complete Density Report section")
    return executed, densities


def read_markers(path):
    if not path.is_file():
        fail(f"missing file {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"{path}: {error}")
    markers = Counter()
    for item in root.iter("item"):
        category = item.findtext("category")
        if category is None:
            fail(f"{path}: a marker without a category")
        markers[category.strip("'")] += 1
    return markers


def check(report, margin):
    report = Path(report)
    executed, densities = read_log(report / "drc/density.log")
    markers = read_markers(report / "drc/density.lyrdb")
    failures = []
    rows = []
    for rule, layer, bound in GLOBAL_RULES:
        if rule not in executed:
            fail(f"rule {rule} was not run by the density deck")
        if layer not in densities or bound not in densities[layer][1]:
            fail(f"no {bound.lower()}imum density found for {layer} (rule {rule})")
        value, limits = densities[layer]
        room = value - limits[bound] if bound == "Min" else limits[bound] - value
        if layer in CHIP_LAYERS:
            verdict = "not judged"
        elif room < margin:
            verdict = "FAIL"
            side = "over its minimum" if bound == "Min" else "under its maximum"
            failures.append(f"{layer} is {room:.2f} points {side} ({rule})")
        else:
            verdict = "pass"
        shown = {name: f"{limits[name]:.2f}" if name in limits else "-" for name in ("Min", "Max")}
        rows.append((rule, layer, f"{value:.2f}", shown["Min"], shown["Max"], f"{room:.2f}", markers[rule], verdict))

    # window and slit rules
    window_rows = []
    for rule in executed:
        if any(rule == name for name, _, _ in GLOBAL_RULES):
            continue
        layer = layer_of(rule)
        if layer in CHIP_LAYERS:
            verdict = "not judged"
        elif markers[rule]:
            verdict = "FAIL"
            failures.append(f"{markers[rule]} markers of {rule} on {layer}")
        else:
            verdict = "pass"
        window_rows.append((rule, layer, markers[rule], verdict))
    unknown = set(markers) - set(executed)
    if unknown:
        fail(f"markers of rules that the log does not list: {', '.join(sorted(unknown))}")
    return rows, window_rows, failures


def table(header, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join([rule, "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
                     + lines + [rule])


def render(report, margin, rows, window_rows, failures):
    title = f"Density margins of {Path(report).resolve().name}"
    out = [title, "=" * len(title), ""]
    out.append(f"Every global density must sit at least {margin:.2f} percentage points inside its limits. "
               f"Values and limits are read from the Density Report of drc/density.log, and the markers from "
               f"drc/density.lyrdb.")
    header = ["Rule", "Layer", "Density %", "Min %", "Max %", "Margin points", "Markers", "Verdict"]
    out += ["", table(header, rows), ""]
    out.append("The deck prints no value for its window and slit rules, so these are judged by their markers.")
    out += ["", table(["Rule", "Layer", "Markers", "Verdict"], window_rows), ""]
    for layer, reason in CHIP_LAYERS.items():
        out.append(f"{layer} is listed but not judged, because {reason}.")
    out.append("")
    if failures:
        out += ["Result: FAIL", ""] + [f"- {failure}" for failure in failures]
    else:
        out.append("Result: PASS")
    return "\n".join(out) + "\n"


# SELF-TEST
def set_density(text, layer, value):
    pattern = re.compile(rf"({layer}\s+Density % =\s*)[\d.]+%")
    if not pattern.search(text):
        fail(f"self-test: no {layer} density line to edit")
    return pattern.sub(lambda match: f"{match.group(1)}{value:.2f}%", text)


def self_test(report, margin, work):
    report = Path(report)
    work = Path(work)
    _, densities = read_log(report / "drc/density.log")
    low = densities["Metal2"][1]["Min"]
    original = (report / "drc/density.log").read_text(encoding="utf-8")
    clear = set_density(original, "Metal2", low + margin + 5)
    cases = [
        ("Metal2 clear of its minimum", clear, None),
        ("Metal2 0.5 points over its minimum", set_density(original, "Metal2", low + 0.5), "Metal2 is 0.50 points"),
        ("Metal5 0.5 points under its maximum", set_density(clear, "Metal5", densities["Metal5"][1]["Max"] - 0.5),
         "Metal5 is 0.50 points"),
        ("Metal3 density line removed",
         "\n".join(line for line in original.splitlines() if not re.search(r"Metal3\s+Density", line)), "Metal3"),
        ("line of unknown form in the report", original.replace("Total Area", "Totl Area", 1), "cannot read"),
    ]
    missed = 0
    for number, (label, text, expected) in enumerate(cases, 1):
        folder = work / f"case{number}"
        if folder.exists():
            shutil.rmtree(folder)
        (folder / "drc").mkdir(parents=True)
        (folder / "drc/density.log").write_text(text, encoding="utf-8")
        shutil.copyfile(report / "drc/density.lyrdb", folder / "drc/density.lyrdb")
        failures = []
        try:
            *_, failures = check(folder, margin)
            message = "; ".join(failures) or None
        except Failure as error:
            message = str(error)
        if expected is None:
            caught = message is None or not any("Metal2" in failure for failure in failures)
            result = "Metal2 passes" if caught else message
        else:
            caught = message is not None and expected in message
            result = message or "no failure"
        print(f"self-test: {label}: {'as expected' if caught else 'MISSED'} ({result})")
        missed += not caught
    if missed:
        fail(f"self-test: {missed} of {len(cases)} cases went wrong")
    print(f"self-test: PASS, all {len(cases)} cases as expected")


def main():
    parser = argparse.ArgumentParser(description="Check the margin of every density rule of a density run.")
    parser.add_argument("--report", type=Path, required=True, help="output folder of the density run")
    parser.add_argument("--margin", type=float, default=1.0, help="least margin, percentage points")
    parser.add_argument("--out", type=Path, help="report to write")
    parser.add_argument("--self-test", action="store_true", help="edit copies of the density log and expect failures")
    parser.add_argument("--work", type=Path, help="folder for the self-test copies")
    args = parser.parse_args()
    try:
        if args.self_test:
            if not args.work:
                fail("--self-test needs --work")
            self_test(args.report, args.margin, args.work)
            return 0
        if not args.out:
            fail("--out is needed")
        rows, window_rows, failures = check(args.report, args.margin)
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(render(args.report, args.margin, rows, window_rows, failures))
        for failure in failures:
            print(f"density margin: {failure}")
        print(f"density margin: {'FAIL' if failures else 'PASS'}, report in {args.out}")
        return 1 if failures else 0
    except (Failure, OSError) as error:
        print(f"density margin: FAIL, {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
