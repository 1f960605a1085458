#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

from layout_files import LayoutError, cell_views
from limits import LimitsError, function_mode

ROOT = Path(__file__).resolve().parents[2]
SESSION = Path(__file__).resolve().parent / "load_sdc.tcl"
SIGNOFF_NAMES = ("signoff", "sdc.tcl", "at_mean_arrival", "mean_clock_arrival")
SHOWN = 20


class CheckError(Exception):
    pass


def sections_of(log):
    sections = {}
    current = None
    for line in log.splitlines():
        if line.startswith("=== "):
            current = line[4:].strip()
            sections[current] = []
        elif current is not None:
            sections[current].append(line)
    return sections


def check(views, sdc, limits_path, work, cell_source):
    faults, notes = [], []
    clocks, _ = function_mode(limits_path)
    text = Path(sdc).read_text()

    # SIGN-OFF PROCEDURES
    for name in SIGNOFF_NAMES:
        if name in text:
            faults.append(f"the constraints name {name}, so they need the sign-off command's own Tcl")
    cased = set()
    for match in re.finditer(r"^set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^}\]]+)\}?\]", text, re.M):
        cased |= set(match.group(1).split())

    # SESSION
    sta = shutil.which("sta")
    if sta is None:
        raise CheckError("sta is not on PATH")
    work.mkdir(parents=True, exist_ok=True)
    log_path = work / "load_sdc.log"
    environment = {"VIEWS_DIR": str(views), "VIEW_SDC": str(sdc),
                   "CELL_LIBERTY_DIR": str(cell_views(cell_source)[0])}
    with open(log_path, "w") as log:
        result = subprocess.run([sta, "-no_init", "-exit", str(SESSION)], stdout=log, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment}, timeout=1800)
    log = log_path.read_text()
    sections = sections_of(log)
    if result.returncode != 0 or "end" not in sections:
        raise CheckError(f"the timer session stopped (exit {result.returncode}), see {log_path}")

    # LOAD MESSAGES
    for name in ("libraries", "parasitics", "constraints"):
        messages = {}
        for line in sections.get(name, []):
            if line.strip():
                message = re.sub(r"\S+ line (\d+), ", "", line.strip())
                messages.setdefault(message, []).append(line.strip())
        for message, lines in messages.items():
            more = f" (and {len(lines) - 1} more like it)" if len(lines) > 1 else ""
            faults.append(f"{name}: {lines[0]}{more}")

    # PORTS
    ports = {}
    found = {}
    for line in sections["report"]:
        words = line.split()
        if words[:1] == ["port"] and len(words) == 6:
            ports[words[1]] = {"direction": words[2], "loads": int(words[3]), "max": words[4], "min": words[5]}
        elif words[:1] == ["clock"] and len(words) in (4, 5):
            found[words[1]] = (float(words[2]), int(words[3]), words[4].split(",") if len(words) > 4 else [])
        elif words:
            faults.append(f"report: line not read: {line.strip()}")
    if not ports:
        raise CheckError(f"the session reported no port, see {log_path}")

    # SETUP CHECK
    # Ports without an input delay pass where an exception times their paths.
    blocks = []
    for line in sections["setup"]:
        if line.startswith("  ") and blocks:
            blocks[-1][1].append(line.strip())
        elif line.strip():
            blocks.append((line.strip(), []))
    missing_delay = []
    for header, items in blocks:
        if re.fullmatch(r"Warning: There (?:is|are) \d+ input ports? missing set_input_delay\.", header):
            missing_delay += items
        elif (re.fullmatch(r"Warning: There (?:is|are) \d+ unclocked register/latch pins?\.", header) and items
              and all(re.fullmatch(r"spare_\d+_\d+/CLK", item) for item in items)):
            # Spare flip-flops of release 1.2 have their clock pins tied low.
            notes.append(f"{len(items)} spare flip-flops with their clock tied low are unclocked")
        else:
            faults.append(f"setup: {header}" + (f" (first {items[0]})" if items else ""))
    for name in missing_delay:
        if ports.get(name, {}).get("max", "INF") == "INF":
            faults.append(f"input {name} has no input delay and no timed path")
        else:
            notes.append(f"input {name} has no input delay, and an exception times it "
                         f"(worst slack {ports[name]['max']} ns)")

    # CLOCKS
    sources = set()
    for name, clock in clocks.items():
        if name not in found:
            faults.append(f"clock {name} is not defined")
            continue
        period, registers, pins = found[name]
        sources |= set(pins)
        if abs(period - clock["period"]) > 1e-4:
            faults.append(f"clock {name} has a period of {period} ns, not {clock['period']} ns")
        if registers == 0:
            faults.append(f"clock {name} clocks no register")
        print(f"sdc: clock {name} {period} ns on {','.join(pins)}, {registers} registers")
    for name in sorted(set(found) - set(clocks)):
        notes.append(f"clock {name} is not a clock of the specification")

    # TIMED PORTS
    timed = []
    constant = []
    unused = []
    for name, port in sorted(ports.items()):
        if name in sources:
            continue
        if name in cased:
            constant.append(name)
        elif port["direction"] == "input" and port["loads"] == 0:
            unused.append(name)
        elif port["max"] == "INF":
            faults.append(f"{port['direction']} {name} has no timed path")
        else:
            timed.append(name)
            if port["min"] == "INF":
                notes.append(f"{port['direction']} {name} has no hold check")
    if constant:
        notes.append(f"held constant by case analysis: {' '.join(constant)}")
    if unused:
        notes.append(f"inputs connected to nothing inside the block: {' '.join(unused)}")
    print(f"sdc: {len(ports)} ports: {len(sources & set(ports))} clocks, {len(timed)} with timed paths, "
          f"{len(constant)} constant, {len(unused)} unconnected")
    return faults, notes


def run(views, sdc, limits_path, work, cell_source):
    try:
        faults, notes = check(views, sdc, limits_path, work, cell_source)
    except (CheckError, LayoutError, LimitsError, OSError, ValueError, KeyError,
            subprocess.TimeoutExpired) as error:
        faults, notes = [f"could not run: {error}"], []
    for note in notes:
        print(f"sdc note: {note}")
    for fault in faults[:SHOWN]:
        print(f"sdc FAIL {fault}")
    if len(faults) > SHOWN:
        print(f"sdc FAIL and {len(faults) - SHOWN} more faults")
    print(f"SDC CHECK {'FAIL' if faults else 'PASS'}: {len(faults)} faults")
    return faults


# SELF-TEST
# The apb_clk definition is dropped from a copy of the constraints.
def self_test(views, limits_path, work, cell_source):
    work.mkdir(parents=True, exist_ok=True)
    copy = work / "no_apb_clock.sdc"
    lines = (views / "wdf.sdc").read_text().splitlines()
    kept = [line for line in lines if not line.startswith("create_clock -name apb_clk")]
    if len(kept) == len(lines):
        print("self-test FAIL: no apb_clk definition to drop")
        return False
    copy.write_text("\n".join(kept) + "\n")
    print(f"self-test: apb_clk dropped in {copy}")
    faults = run(views, copy, limits_path, work, cell_source)
    if not any("clock apb_clk is not defined" in fault for fault in faults):
        print("self-test FAIL: the constraints without apb_clk did not fail the check as planted")
        return False
    print("self-test PASS: the constraints without apb_clk failed the check")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff/wdf.limits.toml")
    parser.add_argument("--work", type=Path, default=Path("build/view-checks/sdc"))
    parser.add_argument("--cells", choices=("flow", "kit"), default="flow", help="cell library to time with")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    views = args.views.resolve()
    if args.self_test:
        passed = self_test(views, args.limits, args.work.resolve(), args.cells)
    else:
        passed = not run(views, views / "wdf.sdc", args.limits, args.work.resolve(), args.cells)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
