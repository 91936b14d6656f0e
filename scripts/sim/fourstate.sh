#!/bin/bash
# Four-state check of the control outputs after reset
#
# Usage: scripts/sim/fourstate.sh [rtl] [synth] [place] [final]
# Without levels rtl, synth and place run. synth, place and final take the netlists of both levels from build/,
# or BUILD_ROOT, and rtl the files of design.json, or DESIGN_JSON. RTL_DIR takes the files named there from
# another folder, and FOURSTATE_TOP_<LEVEL> and FOURSTATE_SLICE_<LEVEL> (e.g. FOURSTATE_SLICE_FINAL) name the
# netlists of a level in other folders.

set -u
cd "$(dirname "$0")/../.."

out=${SIM_OUT:-build/sim}/fourstate
build_root=${BUILD_ROOT:-build}
design_json=${DESIGN_JSON:-design.json}
levels=${*:-rtl synth place}
source scripts/sim/models.sh

# Prepare the models
echo "models into $out/models"
sim_models "$out/models" || { echo "FOURSTATE FAIL: no models"; exit 1; }
steer_model_loaded "$out/models" || { echo "FOURSTATE FAIL: no steering model"; exit 1; }

failures=0
for level in $levels; do
  mkdir -p "$out/$level"
  list=$out/$level/files.f
  cp "$out/models/models.f" "$list"

  # Collect the design at this level; a missing netlist fails the level
  case $level in
    rtl)
      if [ -n "${RTL_DIR:-}" ]; then
        python3 -c 'import json, os, sys; print("\n".join(os.path.join(sys.argv[2], os.path.basename(name))
            for name in json.load(open(sys.argv[1]))["files"]))' "$design_json" "$RTL_DIR" >> "$list"
      else
        python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json" >> "$list"
      fi
      ;;
    synth|place|final)
      if [ "$level" = synth ]; then
        top_netlist=$build_root/exc_top/synth/synth.v
        slice_netlist=$build_root/exc_slice/synth/synth.v
      else
        top_netlist=$build_root/exc_top/place/3_place.v
        slice_netlist=$build_root/exc_slice/place/3_place.v
      fi
      if [ "$level" = final ]; then
        top_netlist=$build_root/exc_top/final/exc_top.v
        slice_netlist=$build_root/exc_slice/final/exc_slice.v
      fi

      # Take the netlists named for this level
      top_variable=FOURSTATE_TOP_${level^^}
      slice_variable=FOURSTATE_SLICE_${level^^}
      top_netlist=${!top_variable:-$top_netlist}
      slice_netlist=${!slice_variable:-$slice_netlist}
      missing=0
      for netlist in "$top_netlist" "$slice_netlist"; do
        if [ ! -s "$netlist" ]; then
          echo "$level: $netlist is missing"
          missing=1
        fi
      done
      if [ $missing -ne 0 ]; then
        echo "$level: FAIL (netlist missing)"
        failures=$((failures + 1))
        continue
      fi

      # Copy the netlists, because a layout run may rewrite them meanwhile
      cp "$top_netlist" "$out/$level/exc_top.v"
      cp "$slice_netlist" "$out/$level/exc_slice.v"
      echo "$out/$level/exc_top.v" >> "$list"
      echo "$out/$level/exc_slice.v" >> "$list"
      ;;
    *)
      echo "unknown level $level"
      exit 2
      ;;
  esac
  echo "scripts/sim/control_x_tb.sv" >> "$list"

  # Run from unknown state
  log=$out/$level/run.log
  echo "$level: simulating, log in $log"
  start=$(date +%s)
  tools/sim_run.sh "$list" control_x_tb "$out/$level/cache" > "$log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  grep -E "^\[|checks over|unknown with" "$log" | sed "s/^/$level: /"
  if [ $status -eq 0 ] && [ "$(grep -v '^\s*$' "$log" | tail -n 1)" = "CONTROL X PASS" ]; then
    echo "$level: PASS in $seconds s"
  else
    grep -E '^ERROR|FAIL|rror' "$log" | head -n 20 | sed "s/^/$level: /"
    echo "$level: FAIL (exit $status) in $seconds s"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "FOURSTATE FAIL: $failures of the levels $levels"
  exit 1
fi
echo "FOURSTATE PASS: $levels"
