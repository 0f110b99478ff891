#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

level=$1
netlist=$2
hints=$3
work=$4
tech_mk=$5
shift 5
rtl=("$@")

# A scan-stitched netlist names its held inputs (EQUIV_HOLD, NAME=VALUE ..) and the scan outputs that the
# reference lacks (EQUIV_REMOVE_PORTS)
hold=(${EQUIV_HOLD:-})
remove_ports=(${EQUIV_REMOVE_PORTS:-})
budget=${EQUIV_BUDGET_S:-1500}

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
remove_args=()
for port in "${remove_ports[@]}"; do
  remove_args+=(--remove-port "$port")
done
echo "equiv: $level reference from ${#rtl[@]} sources"
gatesyn ref --top "$level" "${lib_args[@]}" "${box_args[@]}" "${remove_args[@]}" -o "$work/in/ref.v" \
  --findings "$work/in/findings.txt" "${rtl[@]}" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist, with the removed ports turned into wires of its top module
python3 - "$netlist" "$work/in/net.v" "$level" "${remove_ports[@]}" <<'PYTHON'
import re
import sys

source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
text = open(source).read()
if ports:
    start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if start is None:
        sys.exit(f"equiv: no module {top} in {source}")
    header_end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"equiv: {source} has no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_end = text.index("endmodule", header_end)
    body = text[header_end:body_end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port} in {source}")
    text = text[:start.end()] + kept + body + text[body_end:]
    print(f"equiv: removed {' '.join(sorted(ports))} from the netlist's ports")
open(target, "w").write(text)
PYTHON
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
  echo "budget_wall_s: $budget"
  echo "threads: ${NUM_THREADS:-4}"
  if [[ ${#hold[@]} -gt 0 ]]; then
    constants=$(printf "%s, " "${hold[@]/=/: }")
    echo "constants: {${constants%, }}"
  fi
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
# Stop it at the budget and a margin beyond, in case the search overruns its own limit
timeout --kill-after=30 $((budget + 300)) eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -o 'Verdict: .*' eqcheck.log | cut -c1-200 || true
if [[ $status -ne 0 ]]; then
  echo "equiv: $level not proved (exit $status), see $work/eqcheck.log"
  exit 1
fi
echo "equiv: $level proved"
