#!/bin/bash
# Four-state simulation run in Poppy
#
# Usage: tools/sim_run.sh FILE_LIST TOP CACHE [OPTION | +PLUSARG ...]
# FILE_LIST names the sources, one a line, with -D lines for defines. Timing paths and checks of the cell
# models are off, because the netlists carry no delays. Run from the project root.

set -eu

if [ $# -lt 3 ]; then
  echo "usage: $0 FILE_LIST TOP CACHE [OPTION | +PLUSARG ...]" >&2
  exit 2
fi
file_list=$1
top=$2
cache=$3
shift 3

threads=${SIM_THREADS:-4}
mkdir -p "$cache"

exec poppy sim -f "$file_list" --top "$top" --seed 1 -nospecify \
  --threads "$threads" --build-threads "$threads" --cache "$cache" "$@"
