#!/usr/bin/env bash
# =============================================================================
# equiv.sh    eqcheck of a layout netlist against the RTL
# =============================================================================

set -euo pipefail

netlist=$1
folder=$2

# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs one level below.
rm -rf "$folder"
mkdir -p "$folder/in"
work=$(realpath "$folder")
liberty=()
for file in $EQUIV_LIBERTY $EQUIV_MACRO_LIBERTY; do
  liberty+=("$(realpath "$file")")
done

# Reference and netlist, both without the scan outputs
lib_args=()
for file in "${liberty[@]}"; do
  lib_args+=(--lib "$file")
done
gatesyn ref --top "$EQUIV_TOP" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQUIV_RTL
python3 scripts/remove_port.py "$netlist" "$work/in/net.v" scan_out
cp -r "$EQUIV_HINTS" "$work/in/stages"

# Job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: [$(printf "'%s', " "${liberty[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [clk, ring_clk]"
  # Two clocks: glitches and crossings are left to the crossing check.
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  # Both resets low for long enough to pass every synchronizer
  echo "reset: {rst_n: 0, ring_rst_n: 0}"
  echo "reset_cycles: $EQUIV_RESET_CYCLES"
  [ -n "${EQUIV_EXTRA:-}" ] && printf "%b\n" "$EQUIV_EXTRA"
  echo "hints: ['in/stages']"
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: $EQUIV_BUDGET_S"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck exit $status"
exit $status
