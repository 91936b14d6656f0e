#!/bin/bash
# Testbench run in Poppy
#
# Usage: tools/bench_sim.sh FILE_LIST SEED [+PLUSARG ...]
# FILE_LIST names the design sources, one a line. Run from the project root.

set -eu

if [ $# -lt 2 ]; then
  echo "usage: $0 FILE_LIST SEED [+PLUSARG ...]" >&2
  exit 2
fi
file_list=$1
seed=$2
shift 2

threads=${BENCH_THREADS:-2}
cache=${BENCH_SIM_CACHE:-build/tb/sim_cache}
mkdir -p "$cache"

exec poppy sim -f "$file_list" tb/exc_tb.sv --top exc_tb --seed "$seed" \
  --threads "$threads" --build-threads "$threads" --cache "$cache" "$@"
