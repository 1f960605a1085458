#!/usr/bin/env python3
import argparse
import re
import shutil
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

import netlist
from netlist import Failure, fail, table

GROUPS = [
    ("total", "power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
]
INPUTS = ["report.json", "power/instances.tsv", "power/clocks.log", "power/power.tcl",
          "layout/final.v", "activity/activity.tcl"]
TOP_PARTS = ["clock tree", "SRAM macros", "spare and tie cells", "fill, decap, tap, antenna", "other top-level cells"]
TOLERANCE = 1e-3


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.2f}"


# TOP-LEVEL PARTS
def part_of(name, cell, clock_tree, spares):
    if not cell.startswith("sg13g2_"):
        return "SRAM macros"
    if "." in name:
        return name.split(".")[0]
    if name in clock_tree:
        return "clock tree"
    if name in spares or cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "spare and tie cells"
    if netlist.PHYSICAL_CELL.match(cell) or cell.startswith("sg13g2_antenna"):
        return "fill, decap, tap, antenna"
    return "other top-level cells"


def build(signoff, spares_path):
    signoff = Path(signoff)
    figures = netlist.read_figures(signoff, [key for _, key in GROUPS] + ["workload_ns"])
    power = netlist.read_power_table(signoff / "power/instances.tsv")
    groups, _ = netlist.read_clock_log(signoff / "power/clocks.log")
    activity = netlist.read_activity(signoff / "activity/activity.tcl")
    design = netlist.load_netlist(signoff)
    spares = netlist.spare_names(design, spares_path)

    # table against netlist and report
    for name in design.instances:
        if name not in power:
            fail(f"{name} of the netlist has no row in the power table")
    for name, (cell, *_) in power.items():
        if name not in design.instances and not netlist.PHYSICAL_CELL.match(cell):
            fail(f"{name} ({cell}) of the power table is not in the netlist")
    for name in groups["clock"]:
        if name not in power:
            fail(f"{name} of the clock group has no row in the power table")
    clock_tree = {name for name in groups["clock"] if "." not in name}
    checks = [("total", sum(row[4] for row in power.values()), figures["power_mw"]),
              ("clock", sum(power[name][4] for name in groups["clock"]), figures["clock_power_mw"])]
    for label, table_sum, figure in checks:
        if abs(table_sum * 1e3 - figure) > TOLERANCE * figure:
            fail(f"the power table gives {mw(table_sum)} mW of {label} power and report.json {figure:.3f} mW")

    title = f"Power breakdown of {signoff.name}"
    out = [title, "=" * len(title), ""]
    out.append(f"Typical corner, workload activity over {figures['workload_ns']:.0f} ns. "
               f"The instance table adds up to {mw(checks[0][1])} mW, as report.json gives.")
    out += ["", "Power by group", "--------------", ""]
    out.append(table(["Group", "mW"], [(label, f"{figures[key]:.3f}") for label, key in GROUPS]))

    # by unit and top-level part
    parts = defaultdict(lambda: [0, 0.0])
    macros = []
    for name, (cell, *_, total) in power.items():
        part = part_of(name, cell, clock_tree, spares)
        parts[part][0] += 1
        parts[part][1] += total
        if part == "SRAM macros":
            macros.append((name, cell, mw(total)))
    units = sorted((part for part in parts if part not in TOP_PARTS), key=lambda part: -parts[part][1])
    total = sum(row[4] for row in power.values())
    rows = [(part, parts[part][0], mw(parts[part][1]), f"{100 * parts[part][1] / total:.1f}")
            for part in units + [part for part in TOP_PARTS if part in parts]]
    out += ["", "Power by unit", "-------------", ""]
    out.append("Units count their own standard cells. The SRAM macros are taken out of their units, and the "
               "logic that synthesis flattened into top-level names (such as ``_23802_``) stays under other "
               "top-level cells.")
    out += ["", table(["Unit or part", "Instances", "mW", "%"], rows), ""]
    out.append(table(["SRAM macro", "Cell", "mW"], sorted(macros)))

    # register classes
    registers = netlist.classify(design, spares)
    summary = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: [0, 0.0])
    idle = defaultdict(list)
    for name, unit, klass, root, _ in registers:
        watts = power[name][4]
        summary[(klass, root)][0] += 1
        summary[(klass, root)][1] += watts
        by_unit[(unit, root, klass)][0] += 1
        by_unit[(unit, root, klass)][1] += watts
        if klass != "spare":
            if f"{name}.Q" not in activity:
                fail(f"register {name} has no activity on its Q pin")
            if activity[f"{name}.Q"][0] == 0:
                idle[(root, klass)].append(watts)
    order = {klass: index for index, klass in enumerate(netlist.CLASSES)}
    out += ["", "Registers by class", "------------------", ""]
    out.append("A register is behind a gate when its clock net runs back through buffers and inverters to the "
               "GCLK pin of a clock gate. Otherwise it is on a free-running clock, and the Yosys type in its "
               "name tells a load enable (``$_DFFE_`` and kin) from a load on every cycle. "
               "The power is that of the flops themselves.")
    out.append("")
    rows = []
    for klass, root in sorted(summary, key=lambda key: (order[key[0]], key[1])):
        count, watts = summary[(klass, root)]
        rows.append((klass, root, count, mw(watts), uw(watts / count)))
    rows.append(("all", "-", len(registers), mw(sum(watts for _, watts in summary.values())), "-"))
    out.append(table(["Class", "Clock", "Registers", "mW", "uW each"], rows))
    out.append("")
    rows = []
    for unit, root, klass in sorted(by_unit, key=lambda key: (key[0], key[1], order[key[2]])):
        count, watts = by_unit[(unit, root, klass)]
        rows.append((unit, root, klass, count, mw(watts), uw(watts / count)))
    out.append(table(["Unit", "Clock", "Class", "Registers", "mW", "uW each"], rows))

    out += ["", "Idle registers", "--------------", ""]
    out.append("An idle register is one whose Q output never toggles in the workload, so its power is "
               "almost all clock pin power.")
    out.append("")
    rows = []
    for root, klass in sorted(idle, key=lambda key: (key[0], order[key[1]])):
        values = idle[(root, klass)]
        rows.append((root, klass, len(values), uw(statistics.mean(values)), uw(statistics.median(values))))
    out.append(table(["Clock", "Class", "Idle registers", "uW mean", "uW median"], rows))

    # gates
    behind = Counter(gate for *_, gate in registers if gate != "-")
    rows = [(gate, netlist.unit_of(gate) or "(top)", design.root_of(gate), behind[gate], uw(power[gate][4]))
            for gate in design.gates()]
    out += ["", "Clock gates", "-----------", ""]
    out.append(table(["Gate", "Unit", "Clock", "Registers behind", "uW own"], rows) if rows else "No clock gates.")
    out.append("")
    return "\n".join(out), Counter(klass for _, _, klass, _, _ in registers)


# SELF-TEST
def copy_inputs(source, target, spares):
    netlist.copy_files(source, target, INPUTS)
    if spares:
        shutil.copyfile(spares, target / "spares.txt")


def bypass_gate(folder, gate):
    def change(text):
        start, end = netlist.instance_span(text, gate)
        output = netlist.connection(text[start:end], "GCLK")
        cut = output + "_cut"
        text = netlist.reconnect(text, gate, "GCLK", cut)
        return text[:start] + f" wire {netlist.verilog_name(cut)};\n" \
            f" assign {netlist.verilog_name(output)} = pix_clk;\n" + text[start:]
    netlist.edit(folder / "layout/final.v", change)


def drop_column(folder):
    def change(text):
        return "\n".join("\t".join(line.split("\t")[:4] + line.split("\t")[5:]) for line in text.splitlines())
    netlist.edit(folder / "power/instances.tsv", change)


def short_line(folder):
    def change(text):
        lines = text.split("\n")
        lines[1] = lines[1].replace("\t", " ", 1)
        return "\n".join(lines)
    netlist.edit(folder / "power/instances.tsv", change)


def drop_figure(folder):
    netlist.edit(folder / "report.json", lambda text: text.replace('"clock_power_mw"', '"clock_power"', 1))


def unparsed_text(folder):
    line = " always @(posedge pix_clk) spare_q <= 1'b1;"
    netlist.edit(folder / "layout/final.v", lambda text: text.replace("\nendmodule", f"\n{line}\nendmodule"))


def unparsed_statement(folder):
    netlist.edit(folder / "layout/final.v", lambda text: text.replace("\nendmodule", "\n reg spare_q;\nendmodule"))


def tcl_name(name):
    return re.sub(r"([\[\]$])", r"\\\1", name)


def unknown_type(folder, register):
    # Rename the register in every input, so that only its type is wrong.
    renamed = register.replace("$_DFFE_", "$_DFFX_")
    netlist.edit(folder / "power/instances.tsv", lambda text: text.replace(register + "\t", renamed + "\t"))
    netlist.edit(folder / "layout/final.v",
                 lambda text: text.replace(netlist.verilog_name(register), netlist.verilog_name(renamed)))
    netlist.edit(folder / "activity/activity.tcl", lambda text: text.replace(tcl_name(register), tcl_name(renamed)))


def clock_from_logic(folder, register):
    def change(text):
        nand = re.search(r"\n sg13g2_nand2_1 (\S+) ", text).group(1)
        start, end = netlist.instance_span(text, nand)
        return netlist.reconnect(text, register, "CLK", netlist.connection(text[start:end], "Y"))
    netlist.edit(folder / "layout/final.v", change)


def self_test(signoff, spares, work):
    base = Path(work) / "base"
    copy_inputs(Path(signoff), base, spares)
    spares = base / "spares.txt" if spares else None
    _, counts = build(base, spares)
    print(f"self-test: the clean copy reads, classes {dict(counts)}")
    design = netlist.load_netlist(base)
    registers = netlist.classify(design, netlist.spare_names(design, spares))
    gate, behind = Counter(gate for *_, gate in registers if gate != "-").most_common()[-1]
    register = next(name for name, _, klass, _, _ in registers if klass == "load enable" and "$_DFFE_" in name)

    faults = [
        (f"{gate} bypassed by the port", lambda folder: bypass_gate(folder, gate), None),
        ("power table without leakage_w", drop_column, "header"),
        ("power table line with a field lost", short_line, "cannot read"),
        ("report without clock_power_mw", drop_figure, "clock_power_mw"),
        ("netlist with an always block", unparsed_text, "unparsed text"),
        ("netlist with a reg declaration", unparsed_statement, "unparsed statement"),
        (f"{register} of an unknown type", lambda folder: unknown_type(folder, register), "unknown type"),
        (f"{register} clocked by a NAND", lambda folder: clock_from_logic(folder, register), "no buffer"),
        ("clock groups missing", lambda folder: (folder / "power/clocks.log").unlink(), "missing file"),
    ]
    missed = 0
    for number, (label, plant, expected) in enumerate(faults, 1):
        folder = Path(work) / f"fault{number}"
        copy_inputs(base, folder, spares)
        plant(folder)
        try:
            _, faulty = build(folder, folder / "spares.txt" if spares else None)
            message = None
        except Failure as error:
            message = str(error)
        if expected is None:
            before = counts["behind a gate"]
            after = faulty["behind a gate"] if message is None else None
            caught = after == before - behind
            result = message or f"behind a gate {before} -> {after}, {behind} fewer expected"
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
    parser = argparse.ArgumentParser(description="Break the sign-off power down by group, unit and register class.")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output folder")
    parser.add_argument("--out", type=Path, help="report to write")
    parser.add_argument("--spares", type=Path, help="spare cell list; without it, top-level spare_* cells are spares")
    parser.add_argument("--self-test", action="store_true", help="plant faults in copies of the inputs")
    parser.add_argument("--work", type=Path, help="folder for the self-test copies")
    args = parser.parse_args()
    try:
        if args.self_test:
            if not args.work:
                fail("--self-test needs --work")
            self_test(args.signoff, args.spares, args.work)
            return 0
        if not args.out:
            fail("--out is needed")
        text, counts = build(args.signoff, args.spares)
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
        print(f"breakdown: wrote {args.out}, registers {dict(counts)}")
        return 0
    except (Failure, OSError) as error:
        print(f"breakdown: FAIL, {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
