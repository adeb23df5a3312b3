#!/usr/bin/env bash
# usage: tools/equiv/run.sh NETLIST HINTS FOLDER
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST HINTS FOLDER" >&2
  exit 1
fi
netlist=$1
hints=$2
folder=$3
models=$(cd "$(dirname "$0")" && pwd)

for name in EQUIV_TOP EQUIV_SOURCES EQUIV_LIBS EQUIV_CLOCKS EQUIV_CONSTANTS EQUIV_THREADS EQUIV_BUDGET_S; do
  if [ -z "${!name:-}" ]; then
    echo "equiv: $name is not set" >&2
    exit 1
  fi
done
for path in "$netlist" "$hints/hints.lec"; do
  if [ ! -s "$path" ]; then
    echo "equiv: $path is missing" >&2
    exit 1
  fi
done

# eqcheck refuses a path through a symbolic link and inputs in its own folder
rm -rf "$folder"
mkdir -p "$folder/in/hints"
work=$(realpath "$folder")

# reference from the rtl
lib_options=()
for lib in $EQUIV_LIBS; do
  lib_options+=(--lib "$lib")
done
if ! gatesyn ref --top "$EQUIV_TOP" --names slang "${lib_options[@]}" --threads "$EQUIV_THREADS" \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" \
    $EQUIV_SOURCES "$models/pads.v" "$models/supply.v" > "$work/reference.log" 2>&1; then
  tail -20 "$work/reference.log"
  echo "equiv: the reference could not be written, see $work/reference.log" >&2
  exit 1
fi

# an x that the rtl reads would have to match every value, so such reads are mended in the rtl
if grep '^\(stop\|x Index\|undriven\|z\) ' "$work/in/findings.txt" >&2; then
  echo "equiv: the reference has the findings above, see $work/in/findings.txt" >&2
  exit 1
fi

# candidate, with the same pad models
cp "$netlist" "$work/in/netlist.v"
cp "$models/pads.v" "$work/in/pads.v"

# hints of the synthesis, which name the pads too
cp "$hints"/*.txt "$hints"/*.lec "$work/in/hints/"
for stage in "$hints"/*.v; do
  cat "$stage" "$models/pads.v" "$work/in/reference.v.boxes" > "$work/in/hints/$(basename "$stage")"
done

quoted() {
  local list=""
  for word in "$@"; do
    list="$list${list:+, }'$word'"
  done
  echo "[$list]"
}

# the hints name the keys that their clock gates need (clock_gates: as_enables)
needs=$(sed -n 's/^# the job needs //p' "$hints/hints.lec")

# with two clocks the control rule is off and crossings are best effort, as the sign-off checks the crossings
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/pads.v', 'in/reference.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: $(quoted $EQUIV_LIBS)
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted $EQUIV_CLOCKS)
constants: {$EQUIV_CONSTANTS}
control_rule: off
crossings: best_effort
hints: ['in/hints']
$needs
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET_S
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict\|Found difference\|suspect' eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] //' | cut -c1-600
if [ "$status" -ne 0 ]; then
  echo "equiv: eqcheck exited with $status, see $work/eqcheck.out" >&2
  exit 1
fi
