#!/usr/bin/env bash
# Words: netlist, work folder, then the RTL sources in compile order.
set -euo pipefail

netlist=$(realpath "$1")
work=$(realpath -m "$2")
shift 2
sources=()
for source in "$@"; do sources+=("$(realpath "$source")"); done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_libs=(
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
)
stages=${SYNTH_STAGES:-$(dirname "$(realpath "$0")")/../build/syn/stages}

# eqcheck refuses inputs in its working folder and paths through links
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# REFERENCE
# The scan outputs carry the chains, which the RTL ties low, so both sides
# lose them and scan is compared in function mode only.
gatesyn ref --top wdf --lib "$cell_lib" $(printf -- '--lib %s ' "${sram_libs[@]}") \
  --remove-port scan_out --findings in/ref.findings -o in/ref.v "${sources[@]}"

# NETLIST
python3 - "$netlist" in/net.v <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON

if [ -d "$stages" ]; then cp -r "$stages" in/st; fi

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' in/ref.findings; then golden_x=dont_care; fi

# JOB
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'wdf'"
  echo "verilog_design2_top: 'wdf'"
  echo "liberty_files: ['$cell_lib', '${sram_libs[0]}', '${sram_libs[1]}']"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['pix_clk', 'apb_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  [ -d in/st ] && echo "hints: ['in/st']"
  echo "threads: ${NUM_CORES:-4}"
  echo "budget_wall_s: ${EQCHECK_WALL_S:-2400}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

eqcheck --config job.yaml
