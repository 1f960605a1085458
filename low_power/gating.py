#!/usr/bin/env python3
import argparse
import shutil
import sys
from collections import Counter, defaultdict
from pathlib import Path

import netlist
from netlist import Failure, fail, table

INPUTS = ["power/power.tcl", "power/clocks.log", "layout/final.v", "activity/activity.tcl"]


def build(signoff):
    signoff = Path(signoff)
    activity = netlist.read_activity(signoff / "activity/activity.tcl")
    _, periods = netlist.read_clock_log(signoff / "power/clocks.log")
    design = netlist.load_netlist(signoff)
    registers = netlist.classify(design, netlist.spare_names(design, None))
    gates = design.gates()
    if not gates:
        fail(f"{design.path}: no clock gate cells")

    # clock frequencies from the workload
    transitions = {}
    roots = {root for _, _, klass, root, _ in registers if klass != "spare"}
    roots |= {design.root_of(gate) for gate in gates}
    for root in sorted(roots):
        if root not in activity or activity[root][0] <= 0:
            fail(f"clock port {root} has no activity entry with transitions")
        transitions[root] = activity[root][0]
    rows = []
    for root, count in transitions.items():
        period = f"{periods[root] * 1e9:.3f}" if root in periods else "-"
        rows.append((root, f"{count / 2e6:.2f}", period))
    title = f"Clock gating of {signoff.name}"
    out = [title, "=" * len(title), ""]
    out.append("The enable duty is the static probability of the GATE pin of each gate cell on the workload. "
               "The wrapper ORs the reset into the enable, so this is the enable that the cell sees. "
               "Edges passed is the GCLK toggle rate over the toggle rate of the clock port.")
    out += ["", table(["Clock", "MHz from workload", "Sign-off period ns"], rows)]

    # gates
    behind = Counter(gate for *_, gate in registers if gate != "-")
    duty = {}
    rows = []
    for gate in gates:
        root = design.root_of(gate)
        if f"{gate}.GATE" not in activity:
            fail(f"clock gate {gate} has no activity entry on its GATE pin")
        duty[gate] = activity[f"{gate}.GATE"][1]
        gclk = activity.get(f"{gate}.GCLK")
        passed = f"{100 * gclk[0] / transitions[root]:.2f}" if gclk else "-"
        rows.append((gate, netlist.unit_of(gate) or "(top)", root, behind[gate], f"{100 * duty[gate]:.2f}", passed))
    out += ["", "Gates", "-----", ""]
    out.append(table(["Gate", "Unit", "Clock", "Registers", "Enable duty %", "Edges passed %"], rows))

    # units
    units = defaultdict(lambda: [0, 0, 0.0])
    for _, unit, klass, _, gate in registers:
        if klass == "spare":
            continue
        units[unit][0] += 1
        if gate != "-":
            units[unit][1] += 1
            units[unit][2] += duty[gate]
    rows = []
    for unit, (count, gated, duties) in sorted(units.items()):
        mean = f"{100 * duties / gated:.2f}" if gated else "-"
        rows.append((unit, count, gated, f"{100 * gated / count:.1f}", mean))
    count = sum(value[0] for value in units.values())
    gated = sum(value[1] for value in units.values())
    rows.append(("all", count, gated, f"{100 * gated / count:.1f}",
                 f"{100 * sum(value[2] for value in units.values()) / gated:.2f}" if gated else "-"))
    out += ["", "Units", "-----", ""]
    out.append("The mean duty is taken over the gated registers of the unit. Spare flops are left out.")
    out += ["", table(["Unit", "Registers", "Behind a gate", "Gated %", "Mean duty %"], rows), ""]
    return "\n".join(out), Counter({gate: behind[gate] for gate in gates})


# SELF-TEST
def drop_activity(folder, name):
    entry = f'set "::so::activity({name})" '
    netlist.edit(folder / "activity/activity.tcl",
                 lambda text: "\n".join(line for line in text.split("\n") if not line.startswith(entry)))


def self_test(signoff, work):
    base = Path(work) / "base"
    netlist.copy_files(signoff, base, INPUTS)
    _, counts = build(base)
    print(f"self-test: the clean copy reads, {len(counts)} gates, {sum(counts.values())} registers behind them")
    gate, behind = counts.most_common(1)[0]
    design = netlist.load_netlist(base)
    register = next(name for name, *_, source in netlist.classify(design, netlist.spare_names(design, None))
                    if source == gate)
    root = design.root_of(gate)

    faults = [
        (f"GATE entry of {gate} removed", lambda folder: drop_activity(folder, f"{gate}.GATE"), "GATE pin"),
        (f"{register} moved to {root}",
         lambda folder: netlist.edit(folder / "layout/final.v",
                                     lambda text: netlist.reconnect(text, register, "CLK", root)),
         None),
        (f"{root} entry removed", lambda folder: drop_activity(folder, root), f"port {root}"),
        ("activity line cut short",
         lambda folder: netlist.edit(folder / "activity/activity.tcl", lambda text: text.replace("}\n", "\n", 1)),
         "cannot read"),
        ("netlist missing", lambda folder: (folder / "layout/final.v").unlink(), "missing file"),
    ]
    missed = 0
    for number, (label, plant, expected) in enumerate(faults, 1):
        folder = Path(work) / f"fault{number}"
        netlist.copy_files(base, folder, INPUTS)
        plant(folder)
        try:
            _, faulty = build(folder)
            message = None
        except Failure as error:
            message = str(error)
        if expected is None:
            caught = message is None and faulty[gate] == behind - 1
            result = message or f"{gate} {behind} -> {faulty[gate]} registers"
        else:
            caught = message is not None and expected in message
            result = message or "no failure"
        print(f"self-test: {label}: {'caught' if caught else 'MISSED'} ({result})")
        missed += not caught
        # Only the copy of a missed fault is kept, for a look.
        if caught:
            shutil.rmtree(folder)
    if missed:
        fail(f"self-test: {missed} of {len(faults)} faults missed")
    print(f"self-test: PASS, all {len(faults)} faults caught")


def main():
    parser = argparse.ArgumentParser(description="Tabulate the clock gates of a routed layout and their enable duty.")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output folder")
    parser.add_argument("--out", type=Path, help="report to write")
    parser.add_argument("--self-test", action="store_true", help="plant faults in copies of the inputs")
    parser.add_argument("--work", type=Path, help="folder for the self-test copies")
    args = parser.parse_args()
    try:
        if args.self_test:
            if not args.work:
                fail("--self-test needs --work")
            self_test(args.signoff, args.work)
            return 0
        if not args.out:
            fail("--out is needed")
        text, counts = build(args.signoff)
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
        print(f"gating: wrote {args.out}, {len(counts)} gates, {sum(counts.values())} registers behind them")
        return 0
    except (Failure, OSError) as error:
        print(f"gating: FAIL, {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
