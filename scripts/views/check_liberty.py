#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from layout_files import LayoutError, cell_views, read_lef
from limits import LimitsError, function_mode

ROOT = Path(__file__).resolve().parents[2]
SESSION = Path(__file__).resolve().parent / "port_arcs.tcl"
CORNERS = ("slow", "fast")
SIDES = {"model": "openroad", "netlist": "sta"}
TOLERANCE_NS = 0.010
TOLERANCE_SHARE = 0.02
SHOWN = 20


class CheckError(Exception):
    pass


# TOP
# The top's ports take the abstract's pin names, so both sessions share one
# set of constraints.
def write_top(macro, path):
    buses = {}
    for name, pin in macro["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(pin["direction"])
        if direction is None:
            raise CheckError(f"pin {name} is {pin['direction']}, which the top does not take")
        entry = buses.setdefault(base, {"direction": direction, "bits": set()})
        if bit is not None:
            entry["bits"].add(bit)
    lines = [f"module wdf_top ({', '.join(sorted(buses))});"]
    for base, entry in sorted(buses.items()):
        width = f"[{max(entry['bits'])}:0] " if entry["bits"] else ""
        lines.append(f"  {entry['direction']} {width}{base};")
    lines.append(f"  wdf u_wdf ({', '.join(f'.{base}({base})' for base in sorted(buses))});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# BUDGETS
# Clocks and port budgets come from the specification, the clock of each port
# and the mode and variation settings from the hand-off constraints. Budgets
# count from the clock port in both sessions, because the model carries the
# mean register arrival only as its clock tree path.
def write_budgets(handoff_sdc, clocks, budgets, pins, path):
    text = Path(handoff_sdc).read_text()
    port_clock = {}
    for match in re.finditer(r"^set_(?:input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*"
                             r"\[get_ports \{([^}]+)\}\]\s*$", text, re.M):
        port_clock[match.group(2)] = match.group(1)
    lines = []
    for name, clock in clocks.items():
        lines += [f"create_clock -name {name} -period {clock['period']} [get_ports {name}]",
                  f"set_clock_uncertainty -setup {clock['setup']} [get_clocks {name}]",
                  f"set_clock_uncertainty -hold {clock['hold']} [get_clocks {name}]"]
    lines += [line for line in text.splitlines() if line.startswith(("set_case_analysis", "set_timing_derate"))]
    arcs = {}
    for budget in budgets:
        for name, pin in sorted(pins.items()):
            if pin["use"] != "SIGNAL" or not fnmatch.fnmatchcase(name, budget["name"]):
                continue
            direction = pin["direction"].lower()
            window = budget.get(direction)
            if window is None:
                continue
            clock = port_clock.get(name)
            if clock not in clocks:
                raise CheckError(f"the hand-off constraints give {name} no clock of the specification")
            command = "set_input_delay" if direction == "input" else "set_output_delay"
            lines += [f"{command} -clock {clock} -min {window[0]} [get_ports {{{name}}}]",
                      f"{command} -clock {clock} -max {window[1]} [get_ports {{{name}}}]"]
            if direction == "input" and budget.get("driver"):
                lines.append(f"set_driving_cell -lib_cell {budget['driver']} [get_ports {{{name}}}]")
            if direction == "output" and budget.get("load"):
                lines.append(f"set_load {budget['load']} [get_ports {{{name}}}]")
            arcs[name] = {"direction": direction, "clock": clock, "group": budget["name"], "window": window}
    if not arcs:
        raise CheckError("no port of the abstract has a budget")
    path.write_text("\n".join(lines) + "\n")
    return arcs


def run_session(side, corner, views, liberty, top, budgets, cells, work):
    tool = shutil.which(SIDES[side])
    if tool is None:
        raise CheckError(f"{SIDES[side]} is not on PATH")
    log_path = work / f"{side}_{corner}.log"
    environment = {**os.environ, "VIEWS_DIR": str(views), "ARC_SIDE": side, "ARC_CORNER": corner,
                   "ARC_LIBERTY": str(liberty), "ARC_TOP": str(top), "ARC_BUDGETS": str(budgets),
                   "CELL_LIBERTY_DIR": str(cells[0]), "CELL_LEF_DIR": str(cells[1])}
    with open(log_path, "w") as log:
        result = subprocess.run([tool, "-no_init", "-exit", str(SESSION)], stdout=log, stderr=subprocess.STDOUT,
                                env=environment, timeout=1800)
    text = log_path.read_text()
    if result.returncode != 0 or "=== end" not in text:
        raise CheckError(f"the {side} session at the {corner} corner stopped (exit {result.returncode}), "
                         f"see {log_path}")
    body = text.split("=== slacks", 1)[1].split("=== end", 1)[0]
    slacks = {}
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 6 or words[0] != "arc":
            raise CheckError(f"{log_path}: line not read: {line}")
        slacks[words[1]] = tuple(None if value == "INF" else float(value) for value in words[4:6])
    warnings = [line for line in text.split("=== slacks", 1)[0].splitlines()
                if re.match(r"(Warning|Error|\[WARNING|\[ERROR)", line)]
    return slacks, warnings


# ARCS
# Every arc follows from a port's worst slack and its budget.
def port_arcs(slacks, arc, clocks):
    clock = clocks[arc["clock"]]
    low, high = arc["window"]
    worst_max, worst_min = slacks
    late = None if worst_max is None else clock["period"] - clock["setup"] - high - worst_max
    if arc["direction"] == "input":
        early = None if worst_min is None else low - clock["hold"] - worst_min
        return {"setup": late, "hold": early}
    early = None if worst_min is None else worst_min + clock["hold"] - low
    return {"clock to output max": late, "clock to output min": early}


def compare(model, netlist, arcs, clocks, corner):
    faults, rows = [], []
    for name, arc in sorted(arcs.items()):
        if name not in model or name not in netlist:
            side = "model" if name not in model else "netlist"
            faults.append(f"{corner}: port {name} is missing from the {side} session")
            continue
        model_arcs = port_arcs(model[name], arc, clocks)
        netlist_arcs = port_arcs(netlist[name], arc, clocks)
        for kind in model_arcs:
            model_value, netlist_value = model_arcs[kind], netlist_arcs[kind]
            if model_value is None and netlist_value is None:
                continue
            if model_value is None or netlist_value is None:
                side = "model" if model_value is None else "netlist"
                faults.append(f"{corner}: {name} {kind} has no arc in the {side}")
                continue
            limit = max(TOLERANCE_NS, TOLERANCE_SHARE * abs(netlist_value))
            if abs(model_value - netlist_value) > limit:
                faults.append(f"{corner}: {name} {kind} is {model_value:.3f} ns in the model and "
                              f"{netlist_value:.3f} ns in the netlist, more than {limit * 1000:.0f} ps apart")
            rows.append((corner, arc["group"], arc["direction"], kind, name, model_value, netlist_value))
    return faults, rows


GROUP_TITLES = {("pix_in_*", "input"): "pixel inputs", ("band_out_*", "output"): "band outputs",
                ("seam_out_*", "output"): "seam outputs", ("apb_p*", "input"): "APB inputs",
                ("apb_p*", "output"): "APB outputs"}


def table(rows):
    groups = {}
    for corner, group, direction, kind, name, model_value, netlist_value in rows:
        groups.setdefault((group, direction, kind, corner), []).append((name, model_value, netlist_value))
    lines = []
    for (group, direction, kind, corner), entries in groups.items():
        pick = min if kind == "clock to output min" else max
        model_worst = pick(model_value for _, model_value, _ in entries)
        netlist_worst = pick(netlist_value for _, _, netlist_value in entries)
        name, model_value, netlist_value = max(entries, key=lambda entry: abs(entry[1] - entry[2]))
        lines.append((GROUP_TITLES.get((group, direction), group), kind, corner, len(entries), model_worst,
                      netlist_worst, (model_value - netlist_value) * 1000, name))
    header = ("ports", "arc", "corner", "count", "model ns", "netlist ns", "largest diff ps", "at")
    grid = [header]
    for title, kind, corner, count, model_worst, netlist_worst, difference, name in sorted(lines):
        grid.append((title, kind, corner, str(count), f"{model_worst:.3f}", f"{netlist_worst:.3f}",
                     f"{difference:+.1f}", f"``{name}``"))
    widths = [max(len(row[index]) for row in grid) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in grid[1:]]
    text.append(rule)
    return "\n".join(text) + "\n"


def check(views, limits_path, work, corners, cell_source, liberty_override=None):
    work.mkdir(parents=True, exist_ok=True)
    cells = cell_views(cell_source)
    clocks, budgets = function_mode(limits_path)
    macro = read_lef(views / "wdf.lef", "wdf")
    top = work / "wdf_top.v"
    write_top(macro, top)
    budgets_path = work / "budgets.sdc"
    arcs = write_budgets(views / "wdf.sdc", clocks, budgets, macro["pins"], budgets_path)

    # SESSIONS
    # Each corner and side runs in a session of its own, up to four at once.
    jobs = {}
    with ThreadPoolExecutor(max_workers=4) as pool:
        for corner in corners:
            liberty = liberty_override or views / f"wdf_{corner}.lib"
            for side in SIDES:
                jobs[(side, corner)] = pool.submit(run_session, side, corner, views, liberty, top, budgets_path,
                                                   cells, work)
    results = {key: job.result() for key, job in jobs.items()}

    faults, rows = [], []
    for corner in corners:
        for side in SIDES:
            for warning in results[(side, corner)][1]:
                faults.append(f"{corner}: {side} session: {warning}")
        corner_faults, corner_rows = compare(results[("model", corner)][0], results[("netlist", corner)][0],
                                             arcs, clocks, corner)
        faults += corner_faults
        rows += corner_rows
    with open(work / "arcs.tsv", "w") as handle:
        handle.write("corner\tbudget\tdirection\tarc\tport\tmodel_ns\tnetlist_ns\n")
        for corner, group, direction, kind, name, model_value, netlist_value in rows:
            handle.write(f"{corner}\t{group}\t{direction}\t{kind}\t{name}\t{model_value:.4f}\t{netlist_value:.4f}\n")
    (work / "arcs.rst").write_text(table(rows))
    print(f"liberty: {len(rows)} arcs of {len(arcs)} budgeted ports compared at {', '.join(corners)}, "
          f"table in {work / 'arcs.rst'}")
    no_arc = sorted(name for name in arcs
                    if all(results[(side, corner)][0].get(name, (None, None)) == (None, None)
                           for side in SIDES for corner in corners))
    if no_arc:
        print(f"liberty: no path from or to {' '.join(no_arc)} on either side")
    return faults


def run(views, limits_path, work, corners, cell_source, liberty_override=None):
    try:
        faults = check(views, limits_path, work, corners, cell_source, liberty_override)
    except (CheckError, LayoutError, LimitsError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        faults = [f"could not run: {error}"]
    for fault in faults[:SHOWN]:
        print(f"liberty FAIL {fault}")
    if len(faults) > SHOWN:
        print(f"liberty FAIL and {len(faults) - SHOWN} more faults")
    print(f"LIBERTY CHECK {'FAIL' if faults else 'PASS'}: {len(faults)} faults")
    return faults


# SELF-TEST
# The setup arc of pix_in_tvalid is dropped from a copy of the slow model.
def drop_arc(text, pin, timing_type):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise CheckError(f"the model has no pin {pin}")
    end = text.find("pin(", start + 1)
    end = len(text) if end < 0 else end
    position = text.find("timing()", start, end)
    while position >= 0:
        depth, index = 0, text.index("{", position)
        while True:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                break
            index += 1
        if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", text[position:index]):
            return text[:position] + text[index + 1:]
        position = text.find("timing()", index, end)
    raise CheckError(f"pin {pin} of the model has no {timing_type} arc")


def self_test(views, limits_path, work, cell_source):
    work.mkdir(parents=True, exist_ok=True)
    copy = work / "wdf_slow_dropped.lib"
    try:
        copy.write_text(drop_arc((views / "wdf_slow.lib").read_text(), "pix_in_tvalid", "setup_rising"))
    except (CheckError, OSError) as error:
        print(f"self-test FAIL: {error}")
        return False
    print(f"self-test: setup arc of pix_in_tvalid dropped in {copy}")
    faults = run(views, limits_path, work, ("slow",), cell_source, copy)
    if not any("slow: pix_in_tvalid setup has no arc in the model" in fault for fault in faults):
        print("self-test FAIL: the model without the arc did not fail the check as planted")
        return False
    print("self-test PASS: the model without the arc failed the check")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff/wdf.limits.toml")
    parser.add_argument("--work", type=Path, default=Path("build/view-checks/liberty"))
    parser.add_argument("--cells", choices=("flow", "kit"), default="flow", help="cell library to time with")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    views = args.views.resolve()
    if args.self_test:
        passed = self_test(views, args.limits, args.work.resolve(), args.cells)
    else:
        passed = not run(views, args.limits, args.work.resolve(), CORNERS, args.cells)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
