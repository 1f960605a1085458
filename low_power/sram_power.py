#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
from itertools import product
from pathlib import Path

ACTIVITY = re.compile(r'^set "::so::activity\((?P<name>[^)]+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
CONTROLS = ("MEN", "WEN", "REN")


class Failure(Exception):
    pass


def read_activity(path):
    activity = {}
    for line in path.read_text().splitlines():
        match = ACTIVITY.match(line)
        if match:
            activity[match["name"].replace("\\", "")] = (float(match["rate"]), float(match["duty"]))
        elif line.startswith("set "):
            raise Failure(f"{path}: unparsed line: {line}")
    return activity


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise Failure("unbalanced group in Liberty")


# Rising-edge energy of a macro's clock pin by control state, in pJ
def clock_energies(library, cell, port):
    text = library.read_text()
    cell_start = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not cell_start:
        raise Failure(f"{library}: no cell {cell}")
    body = group_body(text, cell_start.start())
    pin_start = re.search(r"pin\s*\(\s*\"?%s_CLK\"?\s*\)" % port, body)
    if not pin_start:
        raise Failure(f"{library}: no pin {port}_CLK in {cell}")
    pin = group_body(body, pin_start.start())
    energies = {}
    for match in re.finditer(r"internal_power\s*\(\s*\)", pin):
        power = group_body(pin, match.start())
        when = re.search(r'when\s*:\s*"([^"]*)"', power)
        rise = re.search(r"rise_power\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"?([-0-9.eE]+)", power)
        if not when or not rise:
            raise Failure(f"{library}: {cell} {port}_CLK internal power without a state or a rise value")
        state = {}
        for literal in when.group(1).replace(" ", "").split("&"):
            name = literal.lstrip("!")
            if not name.startswith(port + "_") or name[2:] not in CONTROLS:
                raise Failure(f"{library}: {cell} {port}_CLK state {when.group(1)!r} not in MEN, WEN, REN")
            state[name[2:]] = not literal.startswith("!")
        if set(state) != set(CONTROLS):
            raise Failure(f"{library}: {cell} {port}_CLK state {when.group(1)!r} does not name MEN, WEN and REN")
        energies[tuple(state[name] for name in CONTROLS)] = float(rise.group(1))
    if len(energies) != 8:
        raise Failure(f"{library}: {cell} {port}_CLK gives {len(energies)} of the 8 control states")
    return energies


# The power report takes MEN, WEN and REN as independent. A port whose
# controls are all constant but one is exact that way. In release 1.4 WEN
# and REN are each MEN and an access, so they are disjoint parts of MEN and
# the states follow from the three duties alone.
def state_probabilities(duty, exact):
    independent = {}
    for state in product((False, True), repeat=3):
        probability = 1.0
        for name, value in zip(CONTROLS, state):
            probability *= duty[name] if value else 1.0 - duty[name]
        independent[state] = probability
    if not exact:
        return independent, independent, "independent"
    constant = [name for name in CONTROLS if duty[name] in (0.0, 1.0)]
    if len(constant) >= 2:
        return independent, independent, "constant"
    men, wen, ren = duty["MEN"], duty["WEN"], duty["REN"]
    if wen + ren > men + 1e-6:
        raise Failure(f"WEN {wen} and REN {ren} are not disjoint parts of MEN {men}")
    joint = {state: 0.0 for state in independent}
    joint[(True, True, False)] = wen
    joint[(True, False, True)] = ren
    joint[(True, False, False)] = men - wen - ren
    joint[(False, False, False)] = 1.0 - men
    return independent, joint, "access"


def analyse(signoff, exact):
    activity = read_activity(signoff / "activity" / "activity.tcl")
    report = json.loads((signoff / "report.json").read_text())
    if "power_mw" not in report.get("figures", {}):
        raise Failure(f"{signoff}: report.json has no power_mw")
    libraries = sorted((signoff / "power").glob("macro*.lib"))
    if not libraries:
        raise Failure(f"{signoff}: no macro Liberty in power/")
    macros = []
    for line in (signoff / "power" / "instances.tsv").read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"instances.tsv: unparsed line: {line}")
        if fields[1].startswith("RM_IHPSG13"):
            macros.append((fields[0], fields[1]))
    if not macros:
        raise Failure(f"{signoff}: no SRAM macro in instances.tsv")
    rows = []
    for instance, cell in sorted(macros):
        pattern = re.compile(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell))
        library = next((path for path in libraries if pattern.search(path.read_text())), None)
        if library is None:
            raise Failure(f"{signoff}: no Liberty holds {cell}")
        for port in "AB":
            names = [f"{instance}.{port}_{name}" for name in ("CLK",) + CONTROLS]
            missing = [name for name in names if name not in activity]
            if missing:
                raise Failure(f"no activity for {', '.join(missing)}")
            edges = activity[names[0]][0] / 2
            duty = {name: activity[f"{instance}.{port}_{name}"][1] for name in CONTROLS}
            energies = clock_energies(library, cell, port)
            independent, joint, method = state_probabilities(duty, exact)
            report_mw = sum(energies[state] * independent[state] for state in energies) * edges * 1e-9
            joint_mw = sum(energies[state] * joint[state] for state in energies) * edges * 1e-9
            rows.append((instance, port, duty, method, report_mw, joint_mw))
    return report["figures"]["power_mw"], rows


def write(power_mw, rows, out):
    lines = ["SRAM clock pin power by port, typical corner, on the workload",
             "",
             f"{'port':<42} {'MEN':>7} {'WEN':>7} {'REN':>7}  {'states':<11} {'report mW':>9} {'by access mW':>12}"]
    for instance, port, duty, method, report_mw, joint_mw in rows:
        lines.append(f"{instance + ' ' + port:<42} {duty['MEN']:7.4f} {duty['WEN']:7.4f} {duty['REN']:7.4f}  "
                     f"{method:<11} {report_mw:9.3f} {joint_mw:12.3f}")
    report_total = sum(row[4] for row in rows)
    joint_total = sum(row[5] for row in rows)
    lines += ["",
              f"clock pins, report {report_total:.3f} mW, by access {joint_total:.3f} mW",
              f"sign-off power {power_mw:.3f} mW, with the clock pins by access {power_mw - report_total + joint_total:.3f} mW"]
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-2:]))
    return power_mw - report_total + joint_total


# BOUND
# Sign-off's own power goal reads the report, which counts these ports low,
# so the figure by access is held to the workload bound here.
def check_bound(by_access_mw, max_mw):
    if by_access_mw > max_mw:
        raise Failure(f"power with the SRAM clock pins by access is {by_access_mw:.3f} mW, above {max_mw} mW")
    print(f"sram power: PASS, {by_access_mw:.3f} mW by access, at most {max_mw} mW")


def self_test(signoff, work, exact, max_mw):
    # One port's REN duty is raised above its MEN duty in a copy of the
    # activity, which no release 1.4 port can show.
    if work.exists():
        shutil.rmtree(work)
    (work / "activity").mkdir(parents=True)
    shutil.copytree(signoff / "power", work / "power")
    shutil.copy(signoff / "report.json", work / "report.json")
    text = (signoff / "activity" / "activity.tcl").read_text()
    lines = text.splitlines()
    planted = 0
    for index, line in enumerate(lines):
        match = ACTIVITY.match(line)
        if match and match["name"].endswith(".B_REN") and float(match["duty"]) > 0.0:
            lines[index] = f'set "::so::activity({match["name"]})" {{{match["rate"]} 0.99}}'
            planted += 1
            break
    if planted != 1:
        raise Failure("self-test: no read port to plant a fault in")
    (work / "activity" / "activity.tcl").write_text("\n".join(lines) + "\n")
    try:
        analyse(work, exact)
    except Failure as failure:
        print(f"sram power self-test: PASS, the planted fault was caught ({failure})")
    else:
        raise Failure("self-test: a REN duty above MEN was not caught")

    # The bound must stop a figure 0.01 mW above it.
    if max_mw is None:
        return
    try:
        check_bound(max_mw + 0.01, max_mw)
    except Failure as failure:
        print(f"sram power self-test: PASS, a figure above the bound was caught ({failure})")
        return
    raise Failure("self-test: a figure above the bound was not caught")


def main():
    parser = argparse.ArgumentParser(description="SRAM clock pin power by access from a sign-off report")
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--release-1-3", dest="exact", action="store_false",
                        help="controls of release 1.3, whose read-write ports' states are not known from their duties")
    parser.add_argument("--max-mw", type=float, help="bound on the power with the clock pins by access")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", type=Path)
    args = parser.parse_args()
    try:
        if args.self_test:
            if not args.work:
                raise Failure("--self-test needs --work")
            self_test(args.signoff, args.work, args.exact, args.max_mw)
            return
        if not args.out:
            raise Failure("--out is required")
        power_mw, rows = analyse(args.signoff, args.exact)
        by_access_mw = write(power_mw, rows, args.out)
        if args.max_mw is not None:
            check_bound(by_access_mw, args.max_mw)
    except (Failure, OSError, KeyError, ValueError) as failure:
        sys.exit(f"sram power: FAIL, {failure}")


if __name__ == "__main__":
    main()
