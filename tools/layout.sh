#!/bin/sh
# usage: tools/layout.sh SCRIPT LOG
set -eu

if [ $# -ne 2 ]; then
  echo "usage: $0 SCRIPT LOG" >&2
  exit 1
fi

exec laypnr -threads "${LAYOUT_THREADS:-4}" -no_init -no_splash -exit -log "$2" "$1"
