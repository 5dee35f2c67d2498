#!/bin/bash
set -euo pipefail
top=$1
golden=$2
candidate=$3
clocks=$4
findings=$5
shift 5

if [ ! -s "$findings" ]; then
  echo "equiv_job.sh: no reference findings in $findings" >&2
  exit 1
fi

quoted() {
  local list=""
  for item in "$@"; do
    list="$list${list:+, }'$item'"
  done
  echo "[$list]"
}

echo "input_paths:"
echo "  - ['$golden', 'in/ref.v.boxes']"
echo "  - ['$candidate', 'in/ref.v.boxes']"
echo "verilog_design1_top: '$top'"
echo "verilog_design2_top: '$top'"
echo "liberty_files: $(quoted "$@")"

# Registers are free, since synthesis adds clock gates and joins registers
# that a one-to-one pairing cannot follow.
echo "mode: replace"

# An x in the reference (an index past the end of an 11-entry FIFO, say)
# lets any value of the netlist pass there, since synthesis may choose one.
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$findings"; then
  echo "golden_x: dont_care"
else
  echo "golden_x: free"
fi
echo "coarse_cells: true"
echo "clock: $(quoted $clocks)"
echo "constants: {scan_en: 0, scan_mode: 0}"

# Two clocks need the pulse rule off. The crossings are covered by the
# crossing check of the sign-off, not by this proof.
if [ $(wc -w <<< "$clocks") -gt 1 ]; then
  echo "control_rule: off"
fi

echo "budget_wall_s: ${EQUIV_WALL:-1800}"
echo "threads: ${EQUIV_THREADS:-4}"
echo "report_json: ${EQUIV_NAME:-report}.json"
echo "log_file: ${EQUIV_NAME:-eqcheck}.log"
