#!/usr/bin/env bash
# ============================================================================
# run_reset_x.sh    Compile, run and judge the reset four-state bench
# ============================================================================
# Usage: run_reset_x.sh BUILD_DIR TIME_LIMIT_SECONDS [--top MODULE]... SOURCE...
set -u -o pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 BUILD_DIR TIME_LIMIT_SECONDS [--top MODULE]... SOURCE..." >&2
    exit 2
fi

build=$1
time_limit=$2
shift 2

tops=(-s fcv_reset_x_tb)
while [ "${1:-}" = "--top" ]; do
    tops+=(-s "$2")
    shift 2
done

mkdir -p "$build"
rm -f "$build/fcv_reset_x_tb.vvp" "$build/compile.log" "$build/run.log"

# ---------------------------------------------------------------- compile
start=$(date +%s)
if ! iverilog -g2012 "${tops[@]}" -o "$build/fcv_reset_x_tb.vvp" "$@" > "$build/compile.log" 2>&1; then
    tail -n 20 "$build/compile.log"
    echo "RESET-X FAIL compile error, see $build/compile.log"
    exit 1
fi

# Icarus says sorry when it widens the sensitivity of an always_comb to a
# whole vector, which changes no result. Any other sorry can mean a
# construct that simulates wrongly, so it fails the check.
if grep "sorry:" "$build/compile.log" | grep -v "constant selects in always_\* processes"; then
    echo "RESET-X FAIL unsupported construct, see $build/compile.log"
    exit 1
fi
compile_seconds=$(( $(date +%s) - start ))

# ---------------------------------------------------------------- run
start=$(date +%s)
timeout "$time_limit" vvp -n "$build/fcv_reset_x_tb.vvp" > "$build/run.log" 2>&1
status=$?
run_seconds=$(( $(date +%s) - start ))
verdict=$(grep "^RESET-X " "$build/run.log" | tail -n 1)

# ---------------------------------------------------------------- verdict
# An assertion of the RTL prints ERROR and lets the run go on
if [ $status -eq 124 ]; then
    echo "RESET-X FAIL time-out after $time_limit s, see $build/run.log"
    exit 1
elif [ $status -ne 0 ]; then
    echo "${verdict:-RESET-X FAIL vvp exit $status}"
    echo "see $build/run.log"
    exit 1
elif grep -q "^ERROR:\|^FATAL:" "$build/run.log"; then
    grep -m 5 -A 1 "^ERROR:\|^FATAL:" "$build/run.log"
    echo "RESET-X FAIL error in the run, see $build/run.log"
    exit 1
elif [[ "$verdict" != "RESET-X PASS"* ]]; then
    echo "RESET-X FAIL no PASS line, see $build/run.log"
    exit 1
fi

echo "$verdict"
echo "compile $compile_seconds s, run $run_seconds s, log $build/run.log"
