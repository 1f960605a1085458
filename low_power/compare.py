#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "low_power/compare_tb.sv"
PREFIX = "r13_"
SRAMS = ("RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
SCENARIOS = ("left", "middle", "right", "coast", "mixed", "tall")
TALL_ROWS = 1040
SHORT_ROWS = 24
SHORT_SEEDS = 8
RUN_LIMIT_S = 3600

# Counters that every run must move, those of each scenario, and those that
# the whole set of runs must move.
REQUIRED = ("pix_cycles", "apb_cycles", "band_rows", "band_frames", "seam_records", "seam_first",
            "apb_transfers", "apb_slverr", "applies", "clears", "pix_resets", "apb_resets", "both_resets")
SCENARIO_REQUIRED = {
    "left": ("window_zero",),
    "middle": ("window_500",),
    "right": ("window_top",),
    "coast": ("coast",),
    "mixed": (),
    "tall": (),
}
TOTAL_REQUIRED = ("linear_flags", "round_flags", "clamped", "error_lines", "error_seen", "first_cycle_accesses",
                  "first_cycle_pixels", "apb_dropped")

# Output bits that no input moves. The scan outputs are tied to 0 in function.
# Bit 17 of the seam record is bit 17 of xf, which saturates at 81,856. Bit 63 is
# bit 23 of the contrast sum, which would need a sum above 8,388,607, and a
# search over pixel patterns found none above 7.2 million.
CONSTANT_BITS = {f"scan_out[{bit}]" for bit in range(8)} | {"seam_out_tdata[17]", "seam_out_tdata[63]"}
# Masks of the summary and their widths: faulty lines by ERROR bit, staged
# registers written in address order, and registers read with ID, CTRL, STATUS
# and ERROR ahead of the staged set.
MASKS = {"error_kinds": 6, "staged_written": 21, "mapped_read": 25}
NOT_SUMMED = ("seed", "rows", "window_min", "window_max")


def fail(message):
    print(f"compare: {message}", file=sys.stderr)
    sys.exit(2)


# SOURCES
def source_order(folder, fallback=None):
    rtl = folder / "rtl"
    if not rtl.is_dir():
        fail(f"no rtl folder in {folder}")
    description = folder / "design.json"
    if description.is_file():
        names = [Path(name).name for name in json.loads(description.read_text())["files"]]
    elif fallback is not None:
        names = fallback
    else:
        fail(f"no design.json in {folder}")
    missing = [name for name in names if not (rtl / name).is_file()]
    if missing:
        fail(f"{rtl} lacks {', '.join(missing)}")
    extra = sorted(path.name for path in rtl.glob("*.sv") if path.name not in names)
    if extra:
        print(f"files of {rtl} not in the list, read ahead of the top: {', '.join(extra)}")
        names = names[:-1] + extra + names[-1:]
    return [rtl / name for name in names]


# Every wdf module of the earlier release takes the prefix, so that both
# releases elaborate in one run.
def rename_copy(files, destination):
    destination.mkdir(parents=True, exist_ok=True)
    for stale in destination.glob("*.sv"):
        stale.unlink()
    modules = set()
    for path in files:
        modules |= set(re.findall(r"^\s*module\s+(wdf\w*)", path.read_text(), re.M))
    if "wdf" not in modules:
        fail("no module wdf among the sources of the earlier release")
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
    copies = []
    for path in files:
        text = pattern.sub(lambda match: PREFIX + match.group(1), path.read_text())
        copy = destination / (PREFIX + path.name)
        copy.write_text(text)
        copies.append(copy)
    left = [name for name in modules
            if not any(re.search(rf"^\s*module\s+{PREFIX}{name}\b", copy.read_text(), re.M) for copy in copies)]
    if left:
        fail(f"modules not renamed: {', '.join(sorted(left))}")
    return copies


# SELF-TEST FAULT
# One gate or load enable of the holding copy or of the register file is tied
# low in a copy of the later release. The first candidate that matches is used.
GATE_ENABLE = (r"(\bwdf_clock_gate\b[^;]*?\.enable\s*)\((?:[^()]|\([^()]*\))*\)", r"\1(1'b0)")
FAULTS = (
    ("wdf_config_cdc.sv", *GATE_ENABLE, "a clock gate enable of the holding copy"),
    ("wdf_apb.sv", *GATE_ENABLE, "a clock gate enable of the register file"),
    ("wdf_config_cdc.sv", r"end else if \(apply_sample\) begin", "end else if (1'b0) begin",
     "the load enable of the holding copy"),
)


def plant_fault(files, destination):
    destination.mkdir(parents=True, exist_ok=True)
    for stale in destination.glob("*.sv"):
        stale.unlink()
    copies = []
    for path in files:
        copy = destination / path.name
        shutil.copyfile(path, copy)
        copies.append(copy)
    for name, pattern, replacement, what in FAULTS:
        copy = destination / name
        if not copy.is_file():
            continue
        text, count = re.subn(pattern, replacement, copy.read_text(), count=1, flags=re.S)
        if count == 1:
            copy.write_text(text)
            print(f"self-test: {what} tied low in {copy}")
            return copies
    fail("self-test: no fault pattern matched the sources")


# SIMULATION
def write_file_list(path, before, after, pdk):
    cells = pdk / "libs.ref/sg13g2_stdcell/verilog"
    srams = pdk / "libs.ref/sg13g2_sram/verilog"
    libraries = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"]
    models = [srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"] + [srams / f"{name}.v" for name in SRAMS]
    for source in libraries + models + before + after + [BENCH]:
        if not source.is_file():
            fail(f"missing source {source}")
    lines = ["+define+FUNCTIONAL"] + [f"-v {library}" for library in libraries]
    lines += [str(source) for source in models + before + after + [BENCH]]
    path.write_text("\n".join(lines) + "\n")


def parse_summary(output):
    match = re.search(r"^COMPARE SUMMARY (.*)$", output, re.M)
    if match is None:
        return None
    summary = {}
    for item in match.group(1).split():
        key, _, value = item.partition("=")
        summary[key] = value if key == "scenario" else int(value, 0)
    return summary


def untoggled_bits(output):
    match = re.search(r"^COMPARE UNTOGGLED(.*)$", output, re.M)
    if match is None:
        return None
    return {item.split("=")[0] for item in match.group(1).split()}


def simulate(simulator, files, scenario, seed, rows, log):
    command = simulator + [str(files), "compare_tb", str(seed),
                           f"+scenario={scenario}", f"+seed={seed}", f"+rows={rows}"]
    started = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_LIMIT_S)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or b""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += f"\ncompare: time-out after {RUN_LIMIT_S} s\n"
        status = -1
    log.write_text(output)
    return status, output, time.monotonic() - started


def judge(scenario, status, output):
    problems = []
    mismatch = re.search(r"^COMPARE FAIL (.*)$", output, re.M)
    if mismatch:
        problems.append(mismatch.group(1))
    if status != 0:
        problems.append(f"simulator exit {status}")
    summary = parse_summary(output)
    if summary is None or "COMPARE PASS" not in output:
        problems.append("no summary line")
        return problems, summary
    for key in REQUIRED + SCENARIO_REQUIRED[scenario]:
        if summary.get(key, 0) <= 0:
            problems.append(f"{key} is 0")
    if summary.get("unknown_samples", 1) != 0:
        problems.append(f"{summary.get('unknown_samples')} samples with unknown outputs")
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description="Side-by-side random runs of two RTL releases of wdf.")
    parser.add_argument("--before", type=Path, default=ROOT / "build/metal_eco/src",
                        help="source folder of the earlier release, holding rtl/")
    parser.add_argument("--after", type=Path, default=ROOT / "build/low_power/src",
                        help="source folder of the release under test, holding rtl/")
    parser.add_argument("--work", type=Path, default=ROOT / "build/low_power/compare")
    parser.add_argument("--seeds", type=int, default=10, help="seeds 1 to N of every scenario")
    parser.add_argument("--seed", type=int, help="this seed alone")
    parser.add_argument("--rows", type=int, default=48, help=f"rows sent in each run but the tall one ({TALL_ROWS})")
    parser.add_argument("--scenario", choices=SCENARIOS, action="append", help="default: all")
    parser.add_argument("--short", action="store_true",
                        help=f"{SHORT_SEEDS} seeds of {SHORT_ROWS} rows, and one tall frame")
    parser.add_argument("--simulator", default=f"bash {shlex.quote(str(ROOT / 'tools/scan_sim.sh'))}",
                        help="command given the file list, the top and the seed, then the plusargs")
    parser.add_argument("--self-test", action="store_true",
                        help="tie a gate enable low in a copy of the later release and expect a mismatch")
    args = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    simulator = shlex.split(args.simulator)
    work = args.work.resolve()
    before_folder = args.before.resolve()
    after_folder = args.after.resolve()

    before_files = source_order(before_folder)
    after_files = source_order(after_folder, [path.name for path in before_files])
    renamed = rename_copy(before_files, work / "before_rtl")
    print(f"before {before_folder} ({len(renamed)} files, modules renamed {PREFIX}*)")
    print(f"after  {after_folder}")

    scenarios = args.scenario or list(SCENARIOS)
    rows = args.rows
    seeds = [args.seed] if args.seed is not None else list(range(1, args.seeds + 1))
    if args.short:
        rows = SHORT_ROWS
        if args.seed is None:
            seeds = list(range(1, SHORT_SEEDS + 1))
    if rows < 8:
        fail("runs need at least 8 rows, so that every reset falls on a row of its own")

    # SELF-TEST
    if args.self_test:
        faulty = plant_fault(after_files, work / "self_test_rtl")
        files = work / "self_test.f"
        write_file_list(files, renamed, faulty, pdk)
        scenario = args.scenario[0] if args.scenario else "middle"
        seed = seeds[0]
        status, output, seconds = simulate(simulator, files, scenario, seed, SHORT_ROWS, work / "self_test.log")
        mismatch = re.search(r"^COMPARE FAIL (mismatch .*)$", output, re.M)
        print(f"self-test run {scenario} seed {seed}: exit {status} after {seconds:.0f} s")
        if mismatch and status != 0:
            print(f"self-test: PASS, the fault was seen: {mismatch.group(1)}")
            return 0
        print("self-test: FAIL, the faulty copy " + ("passed" if "COMPARE PASS" in output else
                                                     f"did not end in a mismatch (log {work / 'self_test.log'})"))
        return 1

    # RUNS
    files = work / "compare.f"
    write_file_list(files, renamed, after_files, pdk)
    failures = 0
    runs = 0
    totals = {}
    untoggled = None
    started = time.monotonic()
    for scenario in scenarios:
        for seed in seeds:
            if args.short and scenario == "tall" and seed != seeds[0]:
                continue
            log = work / f"{scenario}_{seed}.log"
            length = TALL_ROWS if scenario == "tall" else rows
            status, output, seconds = simulate(simulator, files, scenario, seed, length, log)
            runs += 1
            problems, summary = judge(scenario, status, output)
            bits = untoggled_bits(output)
            if bits is not None:
                untoggled = bits if untoggled is None else untoggled & bits
            if summary:
                for key, value in summary.items():
                    if key in MASKS:
                        totals[key] = totals.get(key, 0) | value
                    elif isinstance(value, int) and key not in NOT_SUMMED:
                        totals[key] = totals.get(key, 0) + value
                print(f"{scenario:6} seed {seed:3}  {seconds:5.0f} s  band rows {summary['band_rows']:3}  "
                      f"seam {summary['seam_records']:3}  coast {summary['coast']:3}  "
                      f"windows {summary['window_min']}..{summary['window_max']}  "
                      f"APB {summary['apb_transfers']:4}  applies {summary['applies']:3}  "
                      f"resets {summary['pix_resets']}/{summary['apb_resets']}/{summary['both_resets']}  "
                      + ("PASS" if not problems else "FAIL"))
            else:
                print(f"{scenario:6} seed {seed:3}  {seconds:5.0f} s  FAIL")
            for problem in problems:
                print(f"  {problem} (log {log})")
            failures += bool(problems)

    # OUTPUT COVERAGE
    if untoggled is None:
        print("no run reported its output toggles")
        failures += 1
    else:
        missing = sorted(untoggled - CONSTANT_BITS)
        if missing:
            print(f"output bits never toggled in any run: {' '.join(missing)}")
            failures += 1
    for key, width in MASKS.items():
        if totals.get(key, 0) != (1 << width) - 1:
            print(f"{key} is {totals.get(key, 0):#x} over all runs, not {(1 << width) - 1:#x}")
            failures += 1
    for key in TOTAL_REQUIRED:
        if totals.get(key, 0) == 0:
            print(f"{key} is 0 over all runs")
            failures += 1

    print("totals " + " ".join(f"{key}={value:#x}" if key in MASKS else f"{key}={value}"
                               for key, value in totals.items()))
    print(f"compare: {runs} runs in {time.monotonic() - started:.0f} s, "
          + ("PASS" if failures == 0 else f"FAIL ({failures} problems)"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
