#!/usr/bin/env bash
set -euo pipefail

poppy=${POPPY:-poppy}
threads=${NUM_CORES:-4}

if [[ $# -lt 3 ]]; then
  echo "usage: tools/scan_sim.sh FILES.f TOP SEED [+PLUSARG ...]" >&2
  exit 2
fi
files=$1
top=$2
seed=$3
shift 3

command -v "$poppy" > /dev/null || { echo "scan_sim: $poppy is not on PATH" >&2; exit 2; }
[[ -f $files ]] || { echo "scan_sim: no file list $files" >&2; exit 2; }

# The netlist runs from X in four states. Specify blocks are left out, so the
# kit's zero-delay paths and timing checks play no part and shift timing stays
# with static timing.
exec "$poppy" sim -f "$files" -nospecify --top "$top" --seed "$seed" \
  --threads "$threads" --build-threads "$threads" "$@"
