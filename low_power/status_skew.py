#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAMS = ("RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
MODEL = Path("tb/wdf_sync_skew.sv")
BENCH = Path("tb/wdf_tb.sv")
TOP = "wdf_tb"
PAIR = ("u_apb.u_loading_sync", "u_apb.u_loaded_sync")
SHORT_SEEDS = 2
RUN_LIMIT_S = 900

SKEW_LINE = re.compile(r"^SYNC SKEW (\S+) late_edges (\d+) changes (\d+)$", re.M)
CHANGE_LINE = re.compile(r"^SYNC CHANGE (\S+) edge (\d+) late ([01xzXZ]+)$", re.M)
READS_LINE = re.compile(r"^STATUS crossing: \d+ rounds, (\d+) reads$", re.M)
FAIL_LINE = re.compile(r"^BENCH FAIL (.*)$", re.M)
ORDER_FAILURE = re.compile(r"^BENCH FAIL (STATUS \S+ after \S+ at .*)$", re.M)


def fail(message):
    print(f"status_skew: {message}", file=sys.stderr)
    sys.exit(2)


# SOURCES
def design_files(source, apb=None):
    description = source / "design.json"
    if not description.is_file():
        fail(f"no design.json in {source}")
    files = []
    replaced = set()
    for name in json.loads(description.read_text())["files"]:
        path = source / name
        if path.name == "wdf_sync.sv":
            path = source / MODEL
            replaced.add("wdf_sync.sv")
        elif apb is not None and path.name == "wdf_apb.sv":
            path = apb
            replaced.add("wdf_apb.sv")
        files.append(path)
    wanted = {"wdf_sync.sv"} | ({"wdf_apb.sv"} if apb is not None else set())
    if replaced != wanted:
        fail(f"design.json of {source} does not list {', '.join(sorted(wanted - replaced))}")
    return files


# The self-test takes the register file of the copy with the pair passed on
# straight from the two synchronizers, as before the pairing.
PAIRING = "assign status_pair = (status_sync == status_last_q) ? status_sync : status_held_q;"
UNPAIRED = "assign status_pair = status_sync;"


def plant_fault(apb, destination):
    text = apb.read_text()
    if text.count(PAIRING) != 1:
        fail(f"the pairing of LOADING and DEFAULTS is not found once in {apb}")
    destination.parent.mkdir(parents=True, exist_ok=True)
    destination.write_text(text.replace(PAIRING, UNPAIRED))
    print(f"self-test: {UNPAIRED} in a copy of {apb}")
    return destination


# SIMULATION
def write_file_list(path, design, source, pdk):
    cells = pdk / "libs.ref/sg13g2_stdcell/verilog"
    srams = pdk / "libs.ref/sg13g2_sram/verilog"
    libraries = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"]
    models = [srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"] + [srams / f"{name}.v" for name in SRAMS]
    sources = models + design + [source / BENCH]
    for file in libraries + sources:
        if not file.is_file():
            fail(f"missing source {file}")
    lines = ["+define+FUNCTIONAL"] + [f"-v {library}" for library in libraries] + [str(file) for file in sources]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def simulate(simulator, files, seed, log):
    command = simulator + [str(files), TOP, str(seed), "+test=status_sync", f"+seed={seed}", "+sync_trace"]
    started = time.monotonic()
    try:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace", start_new_session=True)
    except OSError as error:
        log.write_text(f"status_skew: {error}\n")
        return 127, f"status_skew: {error}\n", time.monotonic() - started
    try:
        output, _ = process.communicate(timeout=RUN_LIMIT_S)
        status = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        output += f"\nstatus_skew: time-out after {RUN_LIMIT_S} s\n"
        status = None
    log.write_text(output)
    return status, output, time.monotonic() - started


# JUDGEMENT
def instance_lines(output, pattern):
    found = {}
    for match in pattern.finditer(output):
        for name in PAIR:
            if match.group(1).endswith("." + name):
                found.setdefault(name, []).append(match)
    return found


# A change of both bits reaches both first stages at one edge. It is split
# when the model holds one of them and not the other.
def count_splits(output):
    changes = instance_lines(output, CHANGE_LINE)
    edges = [{int(match.group(2)): match.group(3) for match in changes.get(name, [])} for name in PAIR]
    paired = sorted(set(edges[0]) & set(edges[1]))
    return len(paired), sum(edges[0][edge] != edges[1][edge] for edge in paired)


def judge(status, output):
    problems = []
    facts = {}
    if status is None:
        problems.append(f"time-out after {RUN_LIMIT_S} s")
    elif status != 0:
        problems.append(f"simulator exit {status}")
    problems += [match.group(1) for match in FAIL_LINE.finditer(output)]
    if not re.search(r"^BENCH PASS$", output, re.M):
        problems.append("no pass line")
    reads = READS_LINE.search(output)
    facts["reads"] = int(reads.group(1)) if reads else None

    counts = instance_lines(output, SKEW_LINE)
    for name in PAIR:
        lines = counts.get(name, [])
        if len(lines) != 1:
            problems.append(f"{len(lines)} late-edge lines of {name}")
            facts[name] = None
            continue
        late, changes = int(lines[0].group(2)), int(lines[0].group(3))
        facts[name] = (late, changes)
        if late <= 0:
            problems.append(f"no late edge on {name} ({changes} changes)")

    paired, split = count_splits(output)
    facts["paired"], facts["split"] = paired, split
    if paired == 0:
        problems.append("no change of both bits at one edge")
    elif split == 0:
        problems.append(f"none of {paired} changes of both bits split across two edges")
    return problems, facts


def run_line(seed, seconds, facts, passed):
    def late(name):
        value = facts.get(name)
        return f"{value[0]}/{value[1]}" if value else "-"
    reads = facts.get("reads")
    return (f"seed {seed:3}  {seconds:5.0f} s  reads {reads if reads is not None else '-':>6}  "
            f"late LOADING {late(PAIR[0]):>7}  DEFAULTS {late(PAIR[1]):>7}  "
            f"split {facts.get('split', 0)} of {facts.get('paired', 0)}  " + ("PASS" if passed else "FAIL"))


def main():
    parser = argparse.ArgumentParser(
        description="Random late first-stage edges in every synchronizer of wdf, against the STATUS reads.")
    parser.add_argument("--source", type=Path, default=ROOT / "build/low_power/src",
                        help="patched copy holding design.json, rtl/ and tb/")
    parser.add_argument("--simulator", required=True,
                        help="command given the file list, the top and the seed, then the plusargs")
    parser.add_argument("--seeds", type=int, default=6, help="seeds 1 to N")
    parser.add_argument("--short", action="store_true", help=f"{SHORT_SEEDS} seeds")
    parser.add_argument("--work", type=Path, default=ROOT / "build/low_power/status_skew")
    parser.add_argument("--self-test", action="store_true",
                        help="run without the STATUS pairing and expect a STATUS order failure")
    args = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    simulator = shlex.split(args.simulator)
    if not simulator:
        fail("empty simulator command")
    source = args.source.resolve()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    seeds = list(range(1, (SHORT_SEEDS if args.short else args.seeds) + 1))
    if not seeds:
        fail("no seeds to run")
    print(f"source {source}")

    # SELF-TEST
    if args.self_test:
        copy = plant_fault(source / "rtl/wdf_apb.sv", work / "self_test_rtl/wdf_apb.sv")
        files = work / "self_test.f"
        write_file_list(files, design_files(source, copy), source, pdk)
        seen = 0
        for seed in seeds:
            log = work / f"self_test_{seed}.log"
            status, output, seconds = simulate(simulator, files, seed, log)
            order = ORDER_FAILURE.search(output)
            shown = order is not None and status not in (0, None)
            seen += shown
            if shown:
                result = order.group(1)
            elif status is None:
                result = "time-out"
            else:
                other = FAIL_LINE.search(output)
                result = other.group(1) if other else ("passed" if "BENCH PASS" in output else "no fail line")
            print(f"self-test seed {seed:3}  {seconds:5.0f} s  exit {status}  {result}")
        if seen:
            print(f"self-test: PASS, {seen} of {len(seeds)} seeds ended in a STATUS order failure")
            return 0
        print(f"self-test: FAIL, no seed ended in a STATUS order failure (logs {work}/self_test_*.log)")
        return 1

    # RUNS
    files = work / "status_skew.f"
    write_file_list(files, design_files(source), source, pdk)
    failures = 0
    started = time.monotonic()
    for seed in seeds:
        log = work / f"seed_{seed}.log"
        status, output, seconds = simulate(simulator, files, seed, log)
        problems, facts = judge(status, output)
        print(run_line(seed, seconds, facts, not problems))
        for problem in problems:
            print(f"  {problem} (log {log})")
        failures += bool(problems)

    print(f"status_skew: {len(seeds)} runs in {time.monotonic() - started:.0f} s, "
          + ("PASS" if failures == 0 else f"FAIL ({failures} runs failed)"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
