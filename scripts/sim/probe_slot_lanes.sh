#!/bin/bash
# Slot lane probe on a bench tree: build the bench with the probe bound in and run the named cases
# Usage: scripts/sim/probe_slot_lanes.sh BENCH_TREE SOURCES_F OUT CASE ...
set -u
tree=$1 sources=$2 out=$3
probe=$(cd "$(dirname "$0")" && pwd)/probe_slot_lanes.sv
shift 3
mkdir -p "$out/logs"
cd "$tree"
echo "building the probe bench in $out/verilator"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module exc_tb -j 2 --Mdir "$out/verilator" -o exc_tb \
  -f "$sources" "$probe" tb/exc_tb.sv > "$out/logs/build.log" 2>&1 \
  || { tail -n 30 "$out/logs/build.log"; echo "probe build failed"; exit 1; }
for name in "$@"; do
  "$out/verilator/exc_tb" +case="$name" +period_ns=1 > "$out/logs/$name.log" 2>&1
  echo "$name: $(grep -c '^LANES' "$out/logs/$name.log") lane lines, $(grep -v '^- ' "$out/logs/$name.log" | grep -v '^\s*$' | grep -E 'BENCH (PASS|FAIL)' | tail -n1); $(grep '^PROBE quads' "$out/logs/$name.log")"
done
