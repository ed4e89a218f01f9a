#!/bin/bash
# Cell latency check

set -u

# Simulate the checkout given as the first argument, else this one
root=$(cd "${1:-$(dirname "$0")/..}" && pwd)
build=${CELL_LATENCY_BUILD:-$root/build/cell_latency}
model=$root/sim/fakeram7_128x64.sv
bench=$root/tb/cell_latency_tb.sv

# Limits of the specification, in core cycles
# The two variables exist only to show that the check fails on a figure above its limit.
# A variable above the limit is ignored, so that it can never loosen the check.
boundary_limit=17
internal_limit=8
if [ "${BOUNDARY_LIMIT:-17}" -lt "$boundary_limit" ]; then boundary_limit=$BOUNDARY_LIMIT; fi
if [ "${INTERNAL_LIMIT:-8}" -lt "$internal_limit" ]; then internal_limit=$INTERNAL_LIMIT; fi

fail() {
    echo "cell_latency: $1"
    echo "CELL_LATENCY FAIL"
    exit 1
}

# Take the package and the cells from design.json
echo "cell_latency: reading $root/design.json"
files=$(cd "$root" && python3 -c '
import json
design = json.load(open("design.json"))
cells = ("qrd_pkg.sv", "qrd_clock_gate.sv", "qrd_sram.sv", "qrd_rsqrt.sv", "qrd_boundary.sv", "qrd_rotate.sv")
print("\n".join(f for f in design["files"] if f.split("/")[-1] in cells))
') || fail "design.json cannot be read"
sources=()
for file in $files; do
    [ -f "$root/$file" ] || fail "$file is listed in design.json but missing"
    sources+=("$root/$file")
done
[ ${#sources[@]} -eq 6 ] || fail "design.json lists ${#sources[@]} of the six files that the cells need"
[ -f "$model" ] || fail "the SRAM model $model is missing"
[ -f "$bench" ] || fail "the bench $bench is missing"

# Compile with Icarus Verilog
mkdir -p "$build"
echo "cell_latency: compiling with $(iverilog -V 2>&1 | head -1)"
if ! iverilog -g2012 -o "$build/cell_latency.vvp" -s cell_latency_tb "${sources[@]}" "$model" "$bench" > "$build/compile.log" 2>&1; then
    grep -m 20 -i "error" "$build/compile.log"
    fail "compile failed, see $build/compile.log"
fi

# Simulate
echo "cell_latency: simulating"
vvp -n "$build/cell_latency.vvp" > "$build/sim.log" 2>&1
status=$?
cat "$build/sim.log"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q "^RESULT DONE" "$build/sim.log" || fail "a latency could not be measured"

# Compare the figures with their limits
boundary=$(awk '/^FIGURE boundary_latency_cycles/ {print $3}' "$build/sim.log")
internal=$(awk '/^FIGURE internal_latency_cycles/ {print $3}' "$build/sim.log")
[ -n "$boundary" ] && [ -n "$internal" ] || fail "a figure is missing from the simulation log"
result=0
if [ "$boundary" -gt "$boundary_limit" ]; then
    echo "cell_latency: boundary-cell latency $boundary cycles is above the limit of $boundary_limit"
    result=1
else
    echo "cell_latency: boundary-cell latency $boundary cycles, limit $boundary_limit"
fi
if [ "$internal" -gt "$internal_limit" ]; then
    echo "cell_latency: internal-cell latency $internal cycles is above the limit of $internal_limit"
    result=1
else
    echo "cell_latency: internal-cell latency $internal cycles, limit $internal_limit"
fi
[ $result -eq 0 ] || fail "a latency is above its limit"
echo "CELL_LATENCY PASS"
