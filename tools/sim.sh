#!/bin/sh
# usage: tools/sim.sh TOP FILELIST [PLUSARGS...]
set -eu

if [ $# -lt 2 ]; then
  echo "usage: $0 TOP FILELIST [PLUSARGS...]" >&2
  exit 1
fi
top=$1
files=$2
shift 2

# four states, kit cells without their timing, so a netlist starts from x
threads=${SIM_THREADS:-4}
exec poppy sim -nospecify --threads "$threads" --build-threads "$threads" -f "$files" --top "$top" "$@"
