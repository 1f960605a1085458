#!/usr/bin/env bash
# Words: old netlist, new netlist, work folder, list of changed registers.
set -euo pipefail

old=$(realpath "$1")
new=$(realpath "$2")
work=$(realpath -m "$3")
list=$(realpath -m "$4")

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_libs=(
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
)

# eqcheck refuses inputs in its working folder and paths through links
rm -rf "$work" "$list"
mkdir -p "$work/in" "$(dirname "$list")"
cp "$old" "$work/in/old.v"
cp "$new" "$work/in/new.v"
cd "$work"

# COMPARISON
# Registers are paired by name, so the points that differ are the registers
# whose next state the change moves. Exit 1 is the expected answer.
status=0
eqcheck in/old.v in/new.v --top wdf --lib "$cell_lib" $(printf -- '--lib %s ' "${sram_libs[@]}") \
  --paired --clock pix_clk --clock apb_clk --const scan_en=0 --const test_mode=0 \
  --report report.json --log eq.log --threads "${NUM_CORES:-4}" --wall "${EQCHECK_WALL_S:-600}" || status=$?
if [ "$status" -ne 1 ]; then
  echo "eco_diff: eqcheck ended with exit $status, where 1 (NOT-EQUIVALENT) was expected" >&2
  exit 2
fi

# LIST
# Only next-state points of registers can be patched by a cone; any other
# point, or a list that the checker cut short, stops the stage.
python3 - report.json "$list" <<'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
comparison = report["comparison"]
if report["verdict"] != "NOT-EQUIVALENT" or comparison["differences_truncated"]:
    sys.exit(f"eco_diff: verdict {report['verdict']}, list cut short: {comparison['differences_truncated']}")
if comparison["differences_found"] != len(comparison["differences"]) or not comparison["differences"]:
    sys.exit(f"eco_diff: {comparison['differences_found']} differences found, {len(comparison['differences'])} listed")
registers = []
for difference in comparison["differences"]:
    golden, candidate = difference["golden"], difference["candidate"]
    if golden != candidate or not golden.endswith(":data"):
        sys.exit(f"eco_diff: {golden} against {candidate} is no register's data point")
    registers.append(golden[: -len(":data")])
open(sys.argv[2], "w").write("".join(name + "\n" for name in registers))
print(f"eco_diff: {len(registers)} registers differ, listed in {sys.argv[2]}")
PYTHON
