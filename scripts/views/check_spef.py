#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

from layout_files import LayoutError, cell_views

SESSION = Path(__file__).resolve().parent / "load_spef.tcl"
PLANTED = "planted_diode"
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


def check(netlist, spef, work, cell_source):
    faults, notes = [], []

    # SESSION
    sta = shutil.which("sta")
    if sta is None:
        raise CheckError("sta is not on PATH")
    work.mkdir(parents=True, exist_ok=True)
    log_path = work / "load_spef.log"
    environment = {"VIEW_NETLIST": str(netlist), "VIEW_SPEF": str(spef),
                   "CELL_LIBERTY_DIR": str(cell_views(cell_source)[0])}
    with open(log_path, "w") as log:
        result = subprocess.run([sta, "-no_init", "-exit", str(SESSION)], stdout=log, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment}, timeout=1800)
    log = log_path.read_text()
    sections = sections_of(log)
    if result.returncode != 0 or "end" not in sections:
        raise CheckError(f"the timer session stopped (exit {result.returncode}), see {log_path}")

    # WARNINGS
    # Reading the libraries, the netlist and the SPEF must print nothing.
    for name in ("libraries", "netlist", "parasitics"):
        lines = [line.strip() for line in sections.get(name, []) if line.strip()]
        for line in lines[:SHOWN]:
            faults.append(f"{name}: {line}")
        if len(lines) > SHOWN:
            faults.append(f"{name}: and {len(lines) - SHOWN} more lines")

    # UNANNOTATED DRIVERS
    # A driver without parasitics passes only where nothing else is on its net.
    found = {}
    listed = {"driver": [], "partial": []}
    for line in sections["unannotated"]:
        words = line.split()
        if not words:
            continue
        if words[0] == "found" and len(words) == 3:
            found[words[1]] = int(words[2])
        elif words[0] in listed and len(words) == 3:
            listed[words[0]].append((words[1], int(words[2])))
        else:
            faults.append(f"unannotated: line not read: {line.strip()}")
    if set(found) != set(listed):
        faults.append(f"the annotation report gave counts for {sorted(found)}, not for both kinds of driver")
    for kind, entries in listed.items():
        if found.get(kind, 0) != len(entries):
            faults.append(f"the annotation report counts {found.get(kind)} {kind} entries and lists {len(entries)}")
    for name, others in listed["partial"]:
        faults.append(f"driver {name} is partly annotated")
    loaded = [(name, others) for name, others in listed["driver"] if others > 0]
    for name, others in loaded[:SHOWN]:
        faults.append(f"driver {name} has no parasitics and drives {others} pins")
    if len(loaded) > SHOWN:
        faults.append(f"and {len(loaded) - SHOWN} more drivers without parasitics")
    idle = len(listed["driver"]) - len(loaded)
    if idle:
        notes.append(f"{idle} drivers without parasitics drive nothing")

    # CELLS
    cells = None
    diodes = []
    for line in sections["cells"]:
        words = line.split()
        if words[:1] == ["cells"] and len(words) == 2:
            cells = int(words[1])
        elif words[:1] == ["diode"] and len(words) == 3:
            diodes.append(f"{words[1]} ({words[2]})")
        elif words:
            faults.append(f"cells: line not read: {line.strip()}")
    if not cells:
        raise CheckError(f"the session reported no cell, see {log_path}")
    print(f"spef: {cells} cells in the netlist, antenna diodes: {', '.join(diodes) or 'none'}")
    return faults, notes


def run(netlist, spef, work, cell_source):
    try:
        faults, notes = check(netlist, spef, work, cell_source)
    except (CheckError, LayoutError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        faults, notes = [f"could not run: {error}"], []
    for note in notes:
        print(f"spef note: {note}")
    for fault in faults[:SHOWN]:
        print(f"spef FAIL {fault}")
    if len(faults) > SHOWN:
        print(f"spef FAIL and {len(faults) - SHOWN} more faults")
    print(f"SPEF CHECK {'FAIL' if faults else 'PASS'}: {len(faults)} faults")
    return faults


# SELF-TEST
# An antenna diode that the netlist does not have is named on the first net
# of a copy of the SPEF.
def self_test(views, work, cell_source):
    work.mkdir(parents=True, exist_ok=True)
    copy = work / "planted_cell.spef"
    planted = False
    with open(views / "wdf.spef") as source, open(copy, "w") as target:
        for line in source:
            target.write(line)
            if not planted and line.startswith("*CONN"):
                target.write(f"*I {PLANTED}:A I *D sg13g2_antennanp\n")
                planted = True
    if not planted:
        print("self-test FAIL: the SPEF has no net to plant a cell on")
        return False
    print(f"self-test: cell {PLANTED} planted in {copy}")
    faults = run(views / "wdf.v", copy, work, cell_source)
    if not any(PLANTED in fault for fault in faults):
        print("self-test FAIL: the planted cell did not fail the check")
        return False
    print("self-test PASS: the planted cell failed the check")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--work", type=Path, default=Path("build/view-checks/spef"))
    parser.add_argument("--cells", choices=("flow", "kit"), default="flow", help="cell library to read")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    views = args.views.resolve()
    if args.self_test:
        passed = self_test(views, args.work.resolve(), args.cells)
    else:
        passed = not run(views / "wdf.v", views / "wdf.spef", args.work.resolve(), args.cells)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
