#!/bin/sh
# Netlist against RTL

set -eu
level=$1
top=$2
clocks=$3
libs=$4
shift 4

: "${GATESYN:=gatesyn}" "${EQCHECK:=eqcheck}" "${THREADS:=4}" "${EQUIV_WALL:=3600}"

# A later netlist of the level may be checked in a folder of its own. With scan stitched, the scan outputs
# are taken off both sides and the enable is held at 0 (EQUIV_REMOVE, and EQUIV_CONSTANTS as "port: value").
: "${EQUIV_NETLIST:=synth/synth.v}" "${EQUIV_DIR:=equiv}" "${EQUIV_REMOVE:=}" "${EQUIV_CONSTANTS:=}"

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the level's
# real folder with every input one folder below.
real=$(realpath "$level")
mkdir -p "$real/$EQUIV_DIR"
rm -f "$real/$EQUIV_DIR/report.json" "$real/$EQUIV_DIR/eqcheck.log"

# Write the reference
echo "equiv: reference of $top"
lib_args=""
for lib in $libs; do
    lib_args="$lib_args --lib $(realpath "$lib")"
done
for port in $EQUIV_REMOVE; do
    lib_args="$lib_args --remove-port $port"
done
# shellcheck disable=SC2086
"$GATESYN" ref --top "$top" $lib_args --threads "$THREADS" -o "$real/$EQUIV_DIR/ref.v" \
    --findings "$real/$EQUIV_DIR/ref.findings" "$@" > "$real/$EQUIV_DIR/ref.log" 2>&1 || {
    tail -20 "$real/$EQUIV_DIR/ref.log"
    exit 1
}
grep -v -E '^(wire|memory|module|file|box) ' "$real/$EQUIV_DIR/ref.findings" | sed 's/^/equiv: finding: /' || true

# Turn the removed outputs of a copy of the netlist into wires
netlist=$EQUIV_NETLIST
if [ -n "$EQUIV_REMOVE" ]; then
    netlist=$EQUIV_DIR/netlist.v
    python3 - "$real/$EQUIV_NETLIST" "$real/$netlist" $EQUIV_REMOVE <<'EOF'
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"equiv: no port {port} in {source}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s.*\b" + re.escape(port) + r"\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"equiv: no output declaration of {port} in {source}")
open(target, "w").write(text)
EOF
fi

# Write the job
job=$real/$EQUIV_DIR/job.yaml
{
    echo "input_paths:"
    echo "  - ['$EQUIV_DIR/ref.v', '$EQUIV_DIR/ref.v.boxes']"
    echo "  - ['$netlist', '$EQUIV_DIR/ref.v.boxes']"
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
    if [ -n "$EQUIV_CONSTANTS" ]; then
        echo "constants: {$EQUIV_CONSTANTS}"
    fi
    echo "hints: ['synth/stages']"
    echo "report_json: '$EQUIV_DIR/report.json'"
    echo "log_file: '$EQUIV_DIR/eqcheck.log'"
    echo "threads: $THREADS"
    echo "budget_wall_s: $EQUIV_WALL"
} > "$job"

# Run the check; only a proof passes
echo "equiv: checking $top, log in $real/$EQUIV_DIR/eqcheck.log"
status=0
(cd "$real" && "$EQCHECK" --config "$EQUIV_DIR/job.yaml") > "$real/$EQUIV_DIR/run.log" 2>&1 || status=$?
grep -E 'Verdict|diagnosis' "$real/$EQUIV_DIR/run.log" | sed 's/^.*\] //; s/^/equiv: /' || true
case $status in
    0) echo "equiv: $top netlist equals its RTL" ;;
    1) echo "equiv: $top netlist differs from its RTL" ;;
    2) echo "equiv: $top gave no answer within its budget" ;;
    *) echo "equiv: $top could not be checked (exit $status)" ;;
esac
exit $status
