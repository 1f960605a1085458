#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
poppy=${POPPY:-poppy}
results=$root/build/flow/results/ihp-sg13g2/wdf/base
work=$root/build/scan/xcheck
seed=1
netlist=
self_test=0
rtl=1
sources_root=$root

usage() {
  echo "usage: tools/reset_xcheck.sh [--netlist FILE] [--sources DIR] [--work DIR] [--seed N] [--no-rtl] [--self-test]" >&2
  exit 2
}

while [[ $# -gt 0 ]]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --sources) sources_root=$(realpath "$2"); shift 2 ;;
    --work) work=$(realpath -m "$2"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --no-rtl) rtl=0; shift ;;
    --self-test) self_test=1; rtl=0; shift ;;
    *) usage ;;
  esac
done

# INPUTS
if [[ -z ${PDK_ROOT:-} ]]; then
  echo "reset_xcheck: PDK_ROOT is not set" >&2
  exit 2
fi
command -v "$poppy" > /dev/null || { echo "reset_xcheck: $poppy is not on PATH" >&2; exit 2; }
if [[ -z $netlist ]]; then
  netlist=$(ls -t "$results/6_final.v" "$results/3_place.odb.v" 2> /dev/null | head -n 1 || true)
fi
if [[ -z $netlist || ! -f $netlist ]]; then
  echo "reset_xcheck: no netlist (run make place, or give --netlist)" >&2
  exit 2
fi
netlist=$(realpath "$netlist")

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"; do
  [[ -f $file ]] || { echo "reset_xcheck: missing $file" >&2; exit 2; }
done
mkdir -p "$work"

# Option file of one run, from the design under test given as a file list
write_options() {
  local options=$1
  shift
  {
    echo "-nospecify"
    echo "+define+FUNCTIONAL"
    echo "-v $cells/sg13g2_udp.v"
    echo "-v $cells/sg13g2_stdcell.v"
    echo "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
    echo "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    printf '%s\n' "$@"
    echo "$root/tb/reset_xcheck_tb.sv"
  } > "$options"
}

# Runs one simulation and passes only on the bench's own verdict
simulate() {
  local name=$1
  local log=$work/$name.log
  local status=0
  echo "== $name"
  "$poppy" sim -f "$work/$name.f" --top reset_xcheck_tb --seed "$seed" \
    --threads 4 --build-threads 4 > "$log" 2>&1 || status=$?
  grep -E "control output|note: data output|checked|unknown control|RESET XCHECK|ERROR|rror:" "$log" || true
  if [[ $status -eq 0 ]] && grep -q "^RESET XCHECK PASS" "$log"; then
    return 0
  fi
  echo "$name: FAIL (exit $status, log $log)"
  return 1
}

# SELF-TEST
# Tying off the reset of an output register is not seen, because the register
# loads a known 0 on the first clock edge inside reset. The fault is put on the
# register nearest to band_out_tvalid that feeds its own input, whose unknown
# start then survives every clock edge. Single-bit state registers are taken
# before bits of a bus, because an unknown counter bit can be masked by the
# logic that reads it.
if [[ $self_test -eq 1 ]]; then
  faulty=$work/self_test_netlist.v
  python3 - "$netlist" "$faulty" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s+\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
outputs = ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO")
cells = {}
drivers = {}
for match in instance.finditer(text):
    pins = dict(pin.findall(match.group(3)))
    cells[match.group(2)] = (match.group(1), pins, match.start(3), match.end(3))
    for name in outputs:
        if name in pins:
            drivers[pins[name]] = match.group(2)

def is_flop(cell):
    return re.match(r"sg13g2_s?df", cell) is not None

def registers_feeding(net):
    found = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name = drivers[net]
        cell, pins, _, _ = cells[name]
        if is_flop(cell):
            found.add(name)
            continue
        stack.extend(value for key, value in pins.items() if key not in outputs)
    return found

net = "band_out_tvalid"
while net in drivers and not is_flop(cells[drivers[net]][0]):
    net = cells[drivers[net]][1]["A"]
if net not in drivers:
    sys.exit("self-test: no register drives band_out_tvalid")

level = [drivers[net]]
visited = set(level)
target = None
while level and target is None:
    following = []
    for name in sorted(level, key=lambda name: ("[" in name, name)):
        feeding = registers_feeding(cells[name][1]["D"])
        if name in feeding and "RESET_B" in cells[name][1]:
            target = name
            break
        following += sorted(feeding - visited)
        visited |= feeding
    level = following
if target is None:
    sys.exit("self-test: no register with feedback in the cone of band_out_tvalid")

_, _, start, end = cells[target]
body, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", text[start:end])
open(sys.argv[2], "w").write(text[:start] + body + text[end:])
print(f"self-test: reset of {target} tied off")
EOF
  write_options "$work/self_test.f" "$faulty"
  if simulate self_test; then
    echo "self-test: FAIL, the tied-off reset was not seen"
    exit 1
  fi
  echo "self-test: PASS, the tied-off reset was seen"
  exit 0
fi

# RUNS
failed=0
if [[ $rtl -eq 1 ]]; then
  mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$sources_root/design.json")
  write_options "$work/rtl.f" "${sources[@]/#/$sources_root/}"
  simulate rtl || failed=1
fi

echo "netlist $netlist"
write_options "$work/netlist.f" "$netlist"
simulate netlist || failed=1

if [[ $failed -ne 0 ]]; then
  echo "reset xcheck: FAIL"
  exit 1
fi
echo "reset xcheck: PASS"
