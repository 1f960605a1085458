#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "fill_timing.tcl"
MODES_CONFIG = ROOT / "signoff" / "wdf_layout.toml"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = ("setup", "hold")

# Sign-off times the slow corner with the nominal capacitance times 1.12 and
# the fast corner times 0.88, with the nominal resistance. The views' SPEF is
# nominal, so it is scaled the same way for the corner RC column.
CAP_SCALE = {"slow": 1.12, "fast": 0.88}

# The hand-off SDC leaves out the driving cell, which the flow's final SDC
# names by the slow library alone. The timer puts the ports' driver of the
# port constraints on every input instead.
PORT_DRIVER = "sg13g2_buf_4"

SOURCES = ("signoff-sdc", "signoff", "views", "views-rc")
HEADINGS = {
    "signoff-sdc": "own, sign-off SPEF and SDC",
    "signoff": "own, sign-off SPEF",
    "views": "own, views' SPEF",
    "views-rc": "own, views' SPEF at corner RC",
}
SESSION_TIMEOUT = 900


class TimingError(Exception):
    pass


# INPUTS
def mode_constraints(config):
    try:
        modes = tomllib.loads(config.read_text()).get("mode", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise TimingError(f"cannot read the modes of {config}: {error}")
    found = {mode["name"]: [ROOT / sdc for sdc in mode["sdc"]] for mode in modes}
    if not found:
        raise TimingError(f"{config} has no [[mode]]")
    return found


# The Liberty files of a corner as the flow reads them, cells and SRAMs
def flow_libraries(corner):
    if "FLOW_HOME" not in os.environ:
        raise TimingError("FLOW_HOME is not set")
    name = f"{corner.upper()}_LIB_FILES"
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", f"{os.environ['FLOW_HOME']}/Makefile",
                             f"DESIGN_CONFIG={ROOT}/flow/config.mk", f"print-{name}"],
                            cwd=ROOT, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith(f"{name}:"):
            files = [Path(word) for word in line.split(":", 1)[1].split()]
            if files:
                return [need(path, f"{corner} Liberty file") for path in files]
    raise TimingError(f"the flow gives no {name} (exit {result.returncode})")


def need(path, what):
    if not path.is_file():
        raise TimingError(f"no {what}: {path}")
    return path


def signoff_figures(signoff, modes):
    report = need(signoff / "report.json", "sign-off report")
    try:
        figures = json.loads(report.read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise TimingError(f"cannot read the figures of {report}: {error}")
    found = {}
    for mode in modes:
        for corner, name in CORNERS.items():
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{name}_ns"
                if key not in figures:
                    raise TimingError(f"{report} has no figure {key}")
                found[(mode, corner, check)] = float(figures[key])
    return found


def scaled_spef(source, target, scale):
    with open(source) as original, open(target, "w") as copy:
        header = True
        for line in original:
            if header and line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3:
                    raise TimingError(f"{source}: cannot read {line.strip()}")
                line = f"*C_UNIT {float(words[1]) * scale:.6g} {words[2]}\n"
                header = False
            copy.write(line)
    if header:
        raise TimingError(f"{source} has no *C_UNIT line")


def total_capacitance(spef):
    unit, total, nets = None, 0.0, 0
    with open(spef) as lines:
        for line in lines:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    if unit is None or not nets:
        raise TimingError(f"{spef} has no capacitance unit or no net")
    return nets, total * unit


# SESSIONS
def session_inputs(views, signoff, work, modes, libraries):
    sessions = []
    for mode, constraints in modes.items():
        handoff = [views / "wdf.sdc"] if mode == "func" else constraints
        driver = PORT_DRIVER if mode == "func" else ""
        for corner, name in CORNERS.items():
            spefs = {
                "signoff-sdc": (signoff / "parasitics" / f"{name}.spef", constraints, ""),
                "signoff": (signoff / "parasitics" / f"{name}.spef", handoff, driver),
                "views": (views / "wdf.spef", handoff, driver),
                "views-rc": (work / f"wdf_{corner}.spef", handoff, driver),
            }
            for source in SOURCES:
                spef, sdc, port_driver = spefs[source]
                sessions.append({"mode": mode, "corner": corner, "source": source,
                                 "liberty": libraries[corner], "netlist": views / "wdf.v",
                                 "spef": spef, "sdc": sdc, "driver": port_driver,
                                 "log": work / "sessions" / f"{mode}_{corner}_{source}.log"})
    return sessions


def run_session(session, timer, threads):
    session["log"].parent.mkdir(parents=True, exist_ok=True)
    environment = {
        "TIMING_CORNER": session["corner"], "TIMING_MODE": session["mode"],
        "TIMING_LIBERTY": " ".join(str(path) for path in session["liberty"]),
        "TIMING_NETLIST": str(session["netlist"]), "TIMING_SPEF": str(session["spef"]),
        "TIMING_SDC": " ".join(str(path) for path in session["sdc"]), "TIMING_DRIVER": session["driver"],
        "TIMING_WRITE_SDC": str(session["log"].with_suffix(".sdc")), "NUM_CORES": str(threads),
    }
    with open(session["log"], "w") as log:
        try:
            result = subprocess.run([*shlex.split(timer), "-exit", str(SESSION)], cwd=ROOT, stdout=log,
                                    stderr=subprocess.STDOUT, env={**os.environ, **environment},
                                    timeout=SESSION_TIMEOUT)
        except subprocess.TimeoutExpired:
            return f"timed out after {SESSION_TIMEOUT} s"
    return result.returncode


def read_session(session, outcome=0):
    log = session["log"]
    name = f"session {session['mode']} {session['corner']} {session['source']}"
    if not log.is_file():
        raise TimingError(f"{name} left no log {log}")
    text = log.read_text()
    results, paths, warnings = {}, {}, []
    done = False
    current = None
    for line in text.splitlines():
        if current is not None:
            if line == "=== end paths":
                current = None
            else:
                paths[current].append(line)
            continue
        words = line.split()
        if line.startswith("=== paths "):
            current = line.split()[2]
            paths[current] = []
        elif line.startswith(("FAIL", "Error", "[ERROR")):
            raise TimingError(f"{name}: {line.strip()} (see {log})")
        elif line.startswith("[WARNING"):
            warnings.append(line.strip())
        elif words[:1] == ["result"]:
            if len(words) != 7 or words[1] not in CHECKS:
                raise TimingError(f"{log}: line not read: {line}")
            try:
                worst, tns = float(words[2]), float(words[3])
            except ValueError:
                raise TimingError(f"{log}: line not read: {line}")
            results[words[1]] = {"worst": worst, "tns": tns, "start": words[4], "end": words[5], "net": words[6]}
        elif line == "session done":
            done = True
    if outcome != 0:
        raise TimingError(f"{name} stopped ({outcome}), see {log}")
    if current is not None:
        raise TimingError(f"{log}: the {current} paths are cut off")
    if not done or set(results) != set(CHECKS):
        raise TimingError(f"{log}: the session did not finish with a setup and a hold result")
    for check, result in results.items():
        if result["worst"] < 0 and not paths.get(check):
            raise TimingError(f"{log}: negative {check} slack without its paths")
    return results, paths, warnings


def run_sessions(sessions, timer, threads, jobs):
    each = max(1, threads // jobs)
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(lambda session: run_session(session, timer, each), sessions))


# TABLE
def slack_text(value):
    return f"{value:+.3f}"


def write_table(release, rows, capacitance, out):
    headings = ["release", "mode", "corner", "check", "sign-off"] + [HEADINGS[source] for source in SOURCES]
    cells = [[release, mode, corner, check, slack_text(signoff)] + [slack_text(own[source]) for source in SOURCES]
             for mode, corner, check, signoff, own in rows]
    widths = [max(len(row[column]) for row in [headings] + cells) for column in range(len(headings))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells]
    lines.append(rule)

    cap_headings = ["SPEF", "nets", "total capacitance (pF)"]
    cap_cells = [[name, str(nets), f"{total:.1f}"] for name, (nets, total) in capacitance.items()]
    cap_widths = [max(len(row[column]) for row in [cap_headings] + cap_cells) for column in range(3)]
    cap_rule = " ".join("=" * width for width in cap_widths)
    lines += ["", cap_rule, " ".join(text.ljust(width) for text, width in zip(cap_headings, cap_widths)).rstrip(),
              cap_rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, cap_widths)).rstrip() for row in cap_cells]
    lines.append(cap_rule)
    text = "\n".join(lines) + "\n"
    (out / "fill_timing.rst").write_text(text)
    return text


def summarize(release, views, signoff, out, timer, threads, jobs, reuse, modes_config):
    out.mkdir(parents=True, exist_ok=True)
    modes = mode_constraints(modes_config)
    for name in ("wdf.v", "wdf.spef", "wdf.sdc"):
        need(views / name, "hand-off view")
    for name in CORNERS.values():
        need(signoff / "parasitics" / f"{name}.spef", "sign-off SPEF")
    figures = signoff_figures(signoff, modes)
    libraries = {corner: flow_libraries(corner) for corner in CORNERS}
    sessions = session_inputs(views, signoff, out, modes, libraries)

    # PARASITICS
    capacitance = {"views' SPEF (nominal)": total_capacitance(views / "wdf.spef")}
    for corner, name in CORNERS.items():
        scaled = out / f"wdf_{corner}.spef"
        if not reuse:
            scaled_spef(views / "wdf.spef", scaled, CAP_SCALE[corner])
        capacitance[f"views' SPEF at {corner} RC"] = total_capacitance(need(scaled, "scaled SPEF"))
        capacitance[f"sign-off SPEF {name}"] = total_capacitance(signoff / "parasitics" / f"{name}.spef")

    # SESSIONS
    outcomes = [0] * len(sessions) if reuse else run_sessions(sessions, timer, threads, jobs)
    results = {}
    negative = []
    warned = {}
    for session, outcome in zip(sessions, outcomes):
        found, paths, warnings = read_session(session, outcome)
        key = (session["mode"], session["corner"], session["source"])
        results[key] = found
        for warning in set(warnings):
            warned[warning] = warned.get(warning, 0) + 1
        for check, result in found.items():
            if result["worst"] < 0:
                negative.append((key, check, result, paths[check]))

    rows = []
    tsv = ["release\tmode\tcorner\tcheck\tsource\tworst_ns\ttns_ns\tstartpoint\tendpoint"]
    for mode in modes:
        for corner in CORNERS:
            for check in CHECKS:
                own = {source: results[(mode, corner, source)][check]["worst"] for source in SOURCES}
                rows.append((mode, corner, check, figures[(mode, corner, check)], own))
                tsv.append(f"{release}\t{mode}\t{corner}\t{check}\tsign-off\t{figures[(mode, corner, check)]:.4f}"
                           "\t\t\t")
                for source in SOURCES:
                    result = results[(mode, corner, source)][check]
                    tsv.append(f"{release}\t{mode}\t{corner}\t{check}\t{source}\t{result['worst']:.4f}"
                               f"\t{result['tns']:.4f}\t{result['start']}\t{result['end']}")
    (out / "fill_timing.tsv").write_text("\n".join(tsv) + "\n")
    for warning, count in sorted(warned.items()):
        print(f"note: {count} of {len(sessions)} sessions warned: {warning}")
    print(write_table(release, rows, capacitance, out), end="")
    losses = [f"{mode} {corner} {source} {check} {found[check]['tns']:.4f} ns"
              for (mode, corner, source), found in results.items() for check in CHECKS if found[check]["tns"] != 0]
    print(f"TNS: {'; '.join(losses) if losses else '0 in every session'}")

    # NEGATIVE SLACK
    report = []
    for (mode, corner, source), check, result, lines in negative:
        report.append(f"NEGATIVE {check} slack {result['worst']:.4f} ns, TNS {result['tns']:.4f} ns, "
                      f"release {release}, {mode} {corner}, {HEADINGS[source]}")
        report += lines
    (out / "negative_paths.txt").write_text("\n".join(report) + "\n" if report else "")
    if report:
        print("\n".join(report))
    print(f"fill timing {release}: {len(sessions)} sessions, {len(negative)} negative slacks")
    return negative


def run(args):
    try:
        summarize(args.release, args.views.resolve(), args.signoff.resolve(), args.out.resolve(), args.timer,
                  args.threads, args.jobs, args.reuse, args.modes)
    except (TimingError, OSError, ValueError, KeyError) as error:
        print(f"fill timing FAIL: {error}")
        return False
    return True


# SELF-TEST
# A copy of the views' SPEF gets the net at the end of the worst setup path
# with its capacitance multiplied, ten times more each round until the path
# fails. The session must then report the negative slack with a path through
# that net. A SPEF that is missing, or that leaves the same net out, must
# stop the session.
def net_index(spef, net):
    index = None
    wanted = net.replace("\\", "")
    with open(spef) as lines:
        for line in lines:
            words = line.split()
            if line.startswith("*D_NET"):
                break
            if len(words) == 2 and words[0].startswith("*") and words[1].replace("\\", "") == wanted:
                index = words[0]
                break
    return index or wanted


def planted_spef(source, target, net, scale):
    name = net_index(source, net)
    found = False
    section = None
    with open(source) as original, open(target, "w") as copy:
        for line in original:
            words = line.split()
            if words[:1] == ["*D_NET"]:
                section = "*D_NET" if words[1] == name else None
                found = found or section is not None
                if section and scale is not None:
                    line = f"*D_NET {words[1]} {float(words[2]) * scale:.6g}\n"
            elif section and words[:1] in (["*CONN"], ["*CAP"], ["*RES"]):
                section = words[0]
            elif section and words[:1] == ["*END"]:
                section = None
                if scale is None:
                    continue
            elif section == "*CAP" and scale is not None and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * scale:.6g}"
                line = " ".join(words) + "\n"
            if section and scale is None:
                continue
            copy.write(line)
    if not found:
        raise TimingError(f"{source} has no net {net}")


def self_test(args):
    views = args.views.resolve()
    work = args.out.resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        libraries = flow_libraries("slow")
    except TimingError as error:
        print(f"self-test FAIL: {error}")
        return False
    base = {"mode": "func", "corner": "slow", "source": "views", "liberty": libraries, "netlist": views / "wdf.v",
            "sdc": [views / "wdf.sdc"], "driver": PORT_DRIVER}

    def timed(label, spef):
        session = {**base, "spef": spef, "log": work / f"{label}.log"}
        return read_session(session, run_session(session, args.timer, args.threads))

    # START
    try:
        found, _, _ = timed("start", views / "wdf.spef")
    except TimingError as error:
        print(f"self-test FAIL: the views do not time: {error}")
        return False
    net = found["setup"]["net"]
    print(f"self-test: worst setup {found['setup']['worst']:+.4f} ns ends at {found['setup']['end']}, net {net}")

    # LOADED NET
    passed = False
    for scale in (10, 100, 1000, 10000):
        planted_spef(views / "wdf.spef", work / "loaded_net.spef", net, scale)
        try:
            found, paths, _ = timed(f"loaded_net_{scale}", work / "loaded_net.spef")
        except TimingError as error:
            print(f"self-test FAIL: the loaded net stopped the session: {error}")
            break
        result = found["setup"]
        print(f"self-test: net {net} at {scale} times its capacitance, worst setup {result['worst']:+.4f} ns")
        if result["worst"] < 0:
            passed = any(result["end"] in line for line in paths["setup"])
            for line in paths["setup"]:
                if line.startswith(("Startpoint:", "Endpoint:")) or "VIOLATED" in line:
                    print(f"  {line.strip()}")
            print(f"self-test {'PASS' if passed else 'FAIL'}: negative slack reported "
                  f"{'with' if passed else 'without'} its path to {result['end']}")
            break
    else:
        print("self-test FAIL: the loaded net gave no negative slack")

    # NO PARASITICS
    planted_spef(views / "wdf.spef", work / "dropped_net.spef", net, None)
    for label, spef in (("missing_spef", work / "missing.spef"), ("dropped_net", work / "dropped_net.spef")):
        try:
            timed(label, spef)
            print(f"self-test FAIL: {label} timed without an error")
            passed = False
        except TimingError as error:
            print(f"self-test PASS: {label} stopped the session: {error}")
    print(f"FILL TIMING SELF-TEST {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", default="")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--signoff", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--reuse", action="store_true", help="read the session logs of an earlier run")
    parser.add_argument("--modes", type=Path, default=MODES_CONFIG, help="sign-off file with the [[mode]] tables")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        passed = self_test(args)
    else:
        if args.signoff is None or not args.release:
            parser.error("--release and --signoff are needed")
        passed = run(args)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
