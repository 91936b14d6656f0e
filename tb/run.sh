#!/bin/bash
# Testbench runs in Verilator and in the simulator
#
# Usage: tb/run.sh [--eco | --revb] [--verilator-only | --simulator-only] [CASE ...]
# Without cases every case of the design runs. Output goes to build/tb, or build/tb_eco with --eco, build/tb_revb
# with --revb, or TB_OUT.

set -u
cd "$(dirname "$0")/.."

cases_all="workload first_slot partial budget cap_zero table_access strobe_split cap_backpressure reset_core reset_strobe reset_axi errors reset_xfer tie strobe_lost cap_last_direction"
run_verilator=1
run_simulator=1
eco=0
revb=0
cases=""
for argument in "$@"; do
  case $argument in
    --eco) eco=1 ;;
    --revb) revb=1 ;;
    --verilator-only) run_simulator=0 ;;
    --simulator-only) run_verilator=0 ;;
    -*) echo "unknown option $argument" >&2; exit 2 ;;
    *) cases="$cases $argument" ;;
  esac
done

if [ $eco -eq 1 ] && [ $revb -eq 1 ]; then
  echo "--eco and --revb name two designs, give one"
  exit 2
fi

# The ECO design runs every frozen case but errors, which expects GAIN to read 0, and its own cases
if [ $eco -eq 1 ] || [ $revb -eq 1 ]; then
  eco_cases=$(python3 model/gen_cases.py --list-eco) || { echo "the ECO case list could not be read"; exit 1; }
  cases_all="$(echo $cases_all | sed 's/ errors / /') $(echo $eco_cases)"
fi

# Revision B runs the ECO design's cases but those whose values it changes, and its own cases, twins of those among them
revb_replaced=""
if [ $revb -eq 1 ]; then
  revb_cases=$(python3 model/gen_cases.py --list-revb) || { echo "the revision B case list could not be read"; exit 1; }
  revb_replaced=$(python3 model/gen_cases.py --list-revb-replaced) \
    || { echo "the cases that revision B replaces could not be read"; exit 1; }
  kept=""
  for name in $cases_all; do
    if ! echo " $(echo $revb_replaced) " | grep -q " $name "; then kept="$kept $name"; fi
  done
  cases_all="$(echo $kept) $(echo $revb_cases)"
fi
cases=${cases:-$cases_all}

# Refuse a case whose expected values belong to the other design; a run may name several, joined by commas
for name in ${cases//,/ }; do
  if [ ! -f "tests/cases/$name.prog" ]; then
    echo "no case $name in tests/cases"
    exit 1
  fi
  if [ $eco -eq 0 ] && [ $revb -eq 0 ] && grep -q '^// design: eco$' "tests/cases/$name.prog"; then
    echo "case $name is a case of the ECO design; run it with --eco"
    exit 1
  fi
  if [ $eco -eq 1 ] && [ "$name" = errors ]; then
    echo "case errors expects the frozen design's GAIN; the ECO design runs eco_errors"
    exit 1
  fi
  if [ $revb -eq 0 ] && grep -q '^// design: revb$' "tests/cases/$name.prog"; then
    echo "case $name is a case of revision B; run it with --revb"
    exit 1
  fi
  if [ $revb -eq 1 ] && [ "$name" = errors ]; then
    echo "case errors expects the frozen design's GAIN and ID; revision B runs revb_errors"
    exit 1
  fi
  if [ $revb -eq 1 ] && echo " $(echo $revb_replaced) " | grep -q " $name "; then
    echo "case $name expects values that revision B changes; revision B runs its twin revb_${name#eco_}"
    exit 1
  fi
done

threads=${BENCH_THREADS:-2}
run_limit=${BENCH_RUN_LIMIT:-600}
if [ $eco -eq 1 ]; then
  out=${TB_OUT:-build/tb_eco}
elif [ $revb -eq 1 ]; then
  out=${TB_OUT:-build/tb_revb}
else
  out=${TB_OUT:-build/tb}
fi
mkdir -p "$out/logs"

# Revision B answers the bench's read of ID after each reset with its own identifier
design_args=""
if [ $revb -eq 1 ]; then
  design_args="+block_id=45584302"
fi

# Design sources
if [ $eco -eq 1 ]; then
  echo "building the ECO copy of the RTL"
  if ! make --no-print-directory eco-rtl > "$out/logs/eco_rtl.log" 2>&1; then
    cat "$out/logs/eco_rtl.log"
    echo "the ECO copy could not be built"
    exit 1
  fi
  file_list=$out/files.f
  cat build/eco/rtl/slice_files.f build/eco/rtl/spine_files.f build/eco/rtl/regif_files.f | awk '!seen[$0]++' > "$file_list"
  ls tb/models/*.v >> "$file_list"
  echo "ECO design: $(wc -l < "$file_list") files from build/eco/rtl and tb/models/"
elif [ $revb -eq 1 ]; then
  echo "building the revision B copy of the RTL"
  if ! make --no-print-directory revb-rtl > "$out/logs/revb_rtl.log" 2>&1; then
    cat "$out/logs/revb_rtl.log"
    echo "the revision B copy could not be built"
    exit 1
  fi
  file_list=$out/files.f
  cat build/revb/rtl/slice_files.f build/revb/rtl/spine_files.f build/revb/rtl/regif_files.f | awk '!seen[$0]++' > "$file_list"
  ls tb/models/*.v >> "$file_list"
  echo "revision B: $(wc -l < "$file_list") files from build/revb/rtl and tb/models/"
else
  file_list=rtl/files.f
  if [ ! -f "$file_list" ]; then
    file_list=$out/files.f
    ls rtl/*.sv tb/models/*.v 2>/dev/null | grep -v '^rtl/.*_tb\.sv$' > "$file_list"
    echo "rtl/files.f not found, using $(wc -l < "$file_list") files from rtl/ and tb/models/"
  fi
fi
if ! grep -q 'exc_top\.sv' "$file_list"; then
  echo "no exc_top.sv in $file_list"
  exit 1
fi

# Kit models at run time: the cap and history memories, with the write fixed to replace the word rather than
# OR into it, and the clock gate cell
kit_verilog=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
mkdir -p "$out/kit"
sources=$out/sources.f
cp "$file_list" "$sources"
for memory in fakeram_256x64 fakeram_256x128; do
  if ! grep -qs "module $memory\b" $(cat "$file_list"); then
    sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit_verilog/$memory.v" > "$out/kit/$memory.v"
    if ! grep -q 'mem\[addr_in\] <= wd_in;' "$out/kit/$memory.v"; then
      echo "the write of $kit_verilog/$memory.v could not be fixed"
      exit 1
    fi
    echo "$out/kit/$memory.v" >> "$sources"
  fi
done
if ! grep -qs 'module ICGx1_ASAP7_75t_R\b' $(cat "$file_list"); then
  echo "$kit_verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$sources"
fi

# Bind the close checks, which look inside the design, into these runs alone
echo tb/exc_tb_close_checks.sv >> "$sources"

# Judge a log: the last line printed by the bench is BENCH PASS, and nothing failed
judge() {
  local log=$1 status=$2 last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$status" -ne 0 ]; then
    echo "FAIL (exit $status)"
  elif grep -q 'BENCH FAIL' "$log"; then
    echo "FAIL ($(grep -c '^ERROR' "$log") error lines)"
  elif grep -qiE '%Error|assertion failed|^Error' "$log"; then
    echo "FAIL (simulator error)"
  elif [ "$last" != "BENCH PASS" ]; then
    echo "FAIL (no BENCH PASS)"
  else
    echo "PASS"
  fi
}

summary=$out/summary.txt
: > "$summary"
failures=0

record() {
  local tool=$1 name=$2 seconds=$3 verdict=$4 figure
  figure=$(grep -o 'FIGURE vector_cycles [0-9.]*' "$out/logs/$name.$tool.log" | awk '{print $3}')
  printf '%-10s %-18s %7.1f s  %s%s\n' "$tool" "$name" "$seconds" "$verdict" "${figure:+  vector_cycles $figure}" | tee -a "$summary"
  case $verdict in PASS) ;; *) failures=$((failures + 1)) ;; esac
}

# Verilator
if [ $run_verilator -eq 1 ]; then
  echo "building the bench in Verilator"
  build=$out/verilator
  mkdir -p "$build"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module exc_tb \
      -j "$threads" --Mdir "$build" -o exc_tb -f "$sources" tb/exc_tb.sv > "$out/logs/verilator_build.log" 2>&1; then
    tail -n 30 "$out/logs/verilator_build.log"
    echo "Verilator build failed"
    exit 1
  fi
  for name in $cases; do
    log=$out/logs/$name.verilator.log
    echo "running $name in Verilator"
    start=$(date +%s.%N)
    timeout "$run_limit" "$build/exc_tb" +case="$name" +period_ns=1 $design_args > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    record verilator "$name" "$seconds" "$(judge "$log" $status)"
  done
fi

# Simulator
if [ $run_simulator -eq 1 ]; then
  for name in $cases; do
    log=$out/logs/$name.simulator.log
    echo "running $name in the simulator"
    start=$(date +%s.%N)
    BENCH_THREADS=$threads BENCH_SIM_CACHE=$out/sim_cache timeout "$run_limit" tools/bench_sim.sh "$sources" 1 +case="$name" +period_ns=1 $design_args > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    record simulator "$name" "$seconds" "$(judge "$log" $status)"
  done
fi

echo
cat "$summary"
if [ $failures -ne 0 ]; then
  echo "$failures runs failed"
  exit 1
fi
echo "all runs passed"
