#!/bin/bash
# Equivalence of a synthesized netlist with the RTL
set -euo pipefail

level=$1
netlist=$2
hints=$3
work=$4
tech_mk=$5
shift 5
rtl=("$@")

# Work in the real folder with the inputs one folder below, since the checker refuses links and its own folder
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# Read the slow corner's libraries from the technology set-up
libs=($(sed -n 's/^LIB_SS = //p' "$tech_mk") $(sed -n 's/^SRAM_LIB = //p' "$tech_mk"))
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# Write the reference, with the slices as boxes at the top
box_args=()
clocks="'clk'"
if [[ $level == rob_top ]]; then
  box_args=(--blackbox rob_slice)
  clocks="'clk', 'fabric_clk'"
fi
echo "equiv: $level reference from ${#rtl[@]} sources"
gatesyn ref --top "$level" "${lib_args[@]}" "${box_args[@]}" -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${rtl[@]}" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
cp "$netlist" "$work/in/net.v"
cp -r "$hints" "$work/in/hints"

# Give the inner stages the slices' ports, which they name but do not define
if [[ $level == rob_top ]]; then
  for stage in "$work/in/hints"/*.v; do
    cat "$work/in/ref.v.boxes" >> "$stage"
  done
fi

# Write the job
lib_list=$(printf "'%s', " "${libs[@]}")
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [${lib_list%, }]"
  echo "mode: replace"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "clock_gates: as_enables"
  echo "golden_x: dont_care"
  echo "hints: ['in/hints']"
  echo "budget_wall_s: 1500"
  echo "threads: ${NUM_THREADS:-4}"
  if [[ $level == rob_top ]]; then
    # The two clocks meet only in the synchronizers, whose crossings the sign-off crossing check covers
    echo "control_rule: off"
    echo "crossings: best_effort"
    echo "reset: {rst_n: 0, fabric_rst_n: 0}"
    echo "reset_cycles: 10"
  fi
} > "$work/job.yaml"

# Prove it; only exit 0 is a pass
echo "equiv: $level proving $netlist"
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -o 'Verdict: .*' eqcheck.log | cut -c1-200 || true
if [[ $status -ne 0 ]]; then
  echo "equiv: $level not proved (exit $status), see $work/eqcheck.log"
  exit 1
fi
echo "equiv: $level proved"
