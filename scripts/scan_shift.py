#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/wdf/base"
REPORTS = ROOT / "build/flow/reports/ihp-sg13g2/wdf/base"
NETLISTS = ("6_final.v", "3_place.odb.v")
SRAMS = ("RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")


def fail(message):
    print(f"scan_shift: {message}", file=sys.stderr)
    sys.exit(2)


def default_netlist():
    found = [RESULTS / name for name in NETLISTS if (RESULTS / name).is_file()]
    if not found:
        fail(f"no netlist in {RESULTS} (run make place)")
    return max(found, key=lambda path: path.stat().st_mtime)


def default_chains(netlist):
    for folder in (netlist.parent, REPORTS):
        if (folder / "scan_chains.txt").is_file():
            return folder / "scan_chains.txt"
    fail(f"no scan_chains.txt beside {netlist} or in {REPORTS}")


def read_chains(path):
    chains = collections.defaultdict(list)
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        chain, position, flop = line.split(maxsplit=2)
        chains[int(chain)].append((int(position), flop.replace("\\", "")))
    if sorted(chains) != list(range(8)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to 7")
    for chain, flops in chains.items():
        if [position for position, _ in flops] != list(range(len(flops))):
            fail(f"{path}: chain {chain} positions are not 0 to {len(flops) - 1} in order")
    return {chain: [flop for _, flop in flops] for chain, flops in chains.items()}


# CHAIN ORDER
# The shift input of every flop must come from the Q of the flop before it in
# the chain file, through buffers, delay cells or inverter pairs at most, so that the file
# handed to the tester matches the netlist and not only its lengths.
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s+\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)
OUTPUTS = ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO")


def check_order(netlist, chains):
    text = netlist.read_text()
    aliases = dict(ASSIGN.findall(text))
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        pins = dict(PIN.findall(match.group(3)))
        cells[name] = (match.group(1), pins)
        for pin in OUTPUTS:
            if pin in pins:
                drivers[pins[pin]] = name

    # Timing repair may put inverter pairs on a shift path; an odd number of
    # inversions would shift the complement, so it counts as a break.
    def source(net):
        inverted = False
        while net in drivers or net in aliases:
            if net in aliases:
                net = aliases[net]
                continue
            cell, pins = cells[drivers[net]]
            if re.match(r"sg13g2_inv", cell):
                inverted = not inverted
            elif not re.match(r"sg13g2_(buf|dlygate)", cell):
                break
            net = pins["A"]
        return f"not {net}" if inverted else net

    breaks = {}
    for chain, flops in sorted(chains.items()):
        previous = f"scan_in[{chain}]"
        breaks[chain] = []
        for position, flop in enumerate(flops):
            if flop not in cells:
                breaks[chain].append(f"position {position}: {flop} not in the netlist")
                previous = None
                continue
            pins = cells[flop][1]
            if previous is not None and source(pins.get("SCD", "")) != previous:
                breaks[chain].append(f"position {position}: {flop} shifts from {pins.get('SCD')}")
            previous = pins.get("Q")
        if previous is not None and source(f"scan_out[{chain}]") != previous:
            breaks[chain].append(f"scan_out[{chain}] is not driven by the last flop")
    return breaks


def report_order(netlist, chains):
    breaks = check_order(netlist, chains)
    for chain, lines in sorted(breaks.items()):
        print(f"chain {chain} order " + ("FAIL" if lines else "PASS"))
        for line in lines[:4]:
            print(f"  {line}")
    return {chain for chain, lines in breaks.items() if lines}


# SELF-TEST NETLIST
# The shift input of the middle flop of one chain is tied low, which cuts the
# chain there. Every other chain must still pass.
def cut_link(netlist, chains, chain, copy):
    flop = chains[chain][len(chains[chain]) // 2]
    text = netlist.read_text()
    instance = re.compile(r"(?:\\" + re.escape(flop) + r"|\b" + re.escape(flop) + r")\s+\(.*?\);", re.S)
    match = instance.search(text)
    if match is None:
        fail(f"flop {flop} of chain {chain} not found in {netlist}")
    body, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", match.group(0))
    if count != 1:
        fail(f"flop {flop} has {count} SCD pins")
    copy.write_text(text[:match.start()] + body + text[match.end():])
    return flop


# SIMULATION
# The kit's cell models start every register at X, so a chain that does not
# shift its pattern through leaves X or a wrong bit at its scan_out.
def simulate(netlist, lengths, work, pdk, simulator, margin, seed):
    cell_dir = pdk / "libs.ref/sg13g2_stdcell/verilog"
    sram_dir = pdk / "libs.ref/sg13g2_sram/verilog"
    libraries = [cell_dir / "sg13g2_udp.v", cell_dir / "sg13g2_stdcell.v"]
    sources = [sram_dir / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    sources += [sram_dir / f"{sram}.v" for sram in SRAMS]
    sources += [netlist, ROOT / "tb/scan_shift_tb.sv"]
    for source in libraries + sources:
        if not source.is_file():
            fail(f"missing source {source}")

    files = work / "sources.f"
    lines = ["+define+FUNCTIONAL"] + [f"-v {library}" for library in libraries]
    files.write_text("\n".join(lines + [str(source) for source in sources]) + "\n")

    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    plusargs += [f"+margin={margin}", f"+seed={seed}"]
    command = simulator + [str(files), "scan_shift_tb", str(seed)] + plusargs
    started = time.monotonic()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "sim.log").write_text(result.stdout)
    print(result.stdout, end="")
    print(f"simulator exit {result.returncode} after {time.monotonic() - started:.1f} s")
    passed = result.returncode == 0 and "SCAN SHIFT PASS" in result.stdout
    return passed, result.stdout


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the placed or routed netlist.")
    parser.add_argument("--netlist", type=Path, help="default: the newer of 6_final.v and 3_place.odb.v")
    parser.add_argument("--chains", type=Path, help="default: scan_chains.txt beside the netlist")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan")
    parser.add_argument("--margin", type=int, default=64, help="shift cycles past the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default=f"bash {shlex.quote(str(ROOT / 'tools/scan_sim.sh'))}",
                        help="command given the file list, the top and the seed, then the plusargs")
    parser.add_argument("--self-test", action="store_true",
                        help="cut one chain in a copy of the netlist and expect exactly that chain to fail")
    parser.add_argument("--cut-chain", type=int, default=3)
    args = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    netlist = (args.netlist or default_netlist()).resolve()
    chain_file = (args.chains or default_chains(netlist)).resolve()
    chains = read_chains(chain_file)
    lengths = {chain: len(flops) for chain, flops in chains.items()}
    print(f"netlist {netlist}")
    print(f"chains  {chain_file}")
    print("lengths " + " ".join(f"{chain}:{length}" for chain, length in sorted(lengths.items())))

    work = args.work.resolve() / ("self_test" if args.self_test else "shift")
    work.mkdir(parents=True, exist_ok=True)
    simulator = shlex.split(args.simulator)

    if not args.self_test:
        ordered = not report_order(netlist, chains)
        passed, _ = simulate(netlist, lengths, work, pdk, simulator, args.margin, args.seed)
        print("scan shift: " + ("PASS" if passed and ordered else "FAIL"))
        return 0 if passed and ordered else 1

    # SELF-TEST
    broken = work / "cut_netlist.v"
    flop = cut_link(netlist, chains, args.cut_chain, broken)
    print(f"self-test: chain {args.cut_chain} cut at the shift input of {flop}")
    broken_order = report_order(broken, chains)
    passed, output = simulate(broken, lengths, work, pdk, simulator, args.margin, args.seed)
    failing = {int(chain) for chain in re.findall(r"^chain (\d+) length .* FAIL$", output, re.M)}
    if not passed and failing == {args.cut_chain} and broken_order == {args.cut_chain}:
        print(f"self-test: PASS, the cut chain {args.cut_chain} alone failed")
        return 0
    print(f"self-test: FAIL, chains {sorted(broken_order)} out of order and {sorted(failing)} failing,"
          f" expected [{args.cut_chain}]")
    return 1


if __name__ == "__main__":
    sys.exit(main())
