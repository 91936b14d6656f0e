#!/bin/sh
# Netlist against RTL

set -eu
level=$1
top=$2
clocks=$3
libs=$4
shift 4

: "${GATESYN:=gatesyn}" "${EQCHECK:=eqcheck}" "${THREADS:=4}" "${EQUIV_WALL:=3600}"

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the level's
# real folder with every input one folder below.
real=$(realpath "$level")
mkdir -p "$real/equiv"
rm -f "$real/equiv/report.json" "$real/equiv/eqcheck.log"

# Write the reference
echo "equiv: reference of $top"
lib_args=""
for lib in $libs; do
    lib_args="$lib_args --lib $(realpath "$lib")"
done
# shellcheck disable=SC2086
"$GATESYN" ref --top "$top" $lib_args --threads "$THREADS" -o "$real/equiv/ref.v" \
    --findings "$real/equiv/ref.findings" "$@" > "$real/equiv/ref.log" 2>&1 || {
    tail -20 "$real/equiv/ref.log"
    exit 1
}
grep -v -E '^(wire|memory|module|file|box) ' "$real/equiv/ref.findings" | sed 's/^/equiv: finding: /' || true

# Write the job
job=$real/equiv/job.yaml
{
    echo "input_paths:"
    echo "  - ['equiv/ref.v', 'equiv/ref.v.boxes']"
    echo "  - ['synth/synth.v', 'equiv/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    separator=""
    for lib in $libs; do
        printf "%s'%s'" "$separator" "$(realpath "$lib")"
        separator=", "
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    printf "clock: ["
    separator=""
    for clock in $clocks; do
        printf "%s'%s'" "$separator" "$clock"
        separator=", "
    done
    echo "]"
    # With two clocks the pulse guard can't be kept, so the transfer between them rests on timing alone.
    if [ "$(echo "$clocks" | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "hints: ['synth/stages']"
    echo "report_json: 'equiv/report.json'"
    echo "log_file: 'equiv/eqcheck.log'"
    echo "threads: $THREADS"
    echo "budget_wall_s: $EQUIV_WALL"
} > "$job"

# Run the check; only a proof passes
echo "equiv: checking $top, log in $real/equiv/eqcheck.log"
status=0
(cd "$real" && "$EQCHECK" --config equiv/job.yaml) > "$real/equiv/run.log" 2>&1 || status=$?
grep -E 'Verdict|diagnosis' "$real/equiv/run.log" | sed 's/^.*\] //; s/^/equiv: /' || true
case $status in
    0) echo "equiv: $top netlist equals its RTL" ;;
    1) echo "equiv: $top netlist differs from its RTL" ;;
    2) echo "equiv: $top gave no answer within its budget" ;;
    *) echo "equiv: $top could not be checked (exit $status)" ;;
esac
exit $status
