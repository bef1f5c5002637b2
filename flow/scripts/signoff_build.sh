#!/usr/bin/env bash
# ============================================================================
# signoff_build.sh    make signoff's steps in dependency order
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
log=build/signoff_steps
rm -rf "$log"
mkdir -p "$log"

# ---------------------------------------------------------------- schedule
# A step starts once every step in its first list has passed and every step
# in its second has ended, pass or fail. The threads are pinned per step so
# that the steps that run side by side fill the 15 cores without exceeding
# them: the slice's detailed route and the top's build on the early slice
# views take 7 each, the slice's sign-off (6 jobs) runs beside the top's
# ECO (8). The release 1.4 change in metal (8) follows the top's build,
# which is release 1.3's layout. The top's sign-off reads the slice's own
# run (its levels, power and ir checks), so it waits for that run to end.
#        step                needs passed                   waits for                      threads   make settings
steps=(
    "slice-grt          -                              -                              14  SLICE_THREADS=14"
    "slice-final        slice-grt                      -                              7   SLICE_THREADS=7"
    "top-early-route    slice-grt                      -                              7   TOP_THREADS=7"
    "signoff-slice      slice-final                    -                              6   SIGNOFF_JOBS=6"
    "top-signoff-build  slice-final,top-early-route    -                              8   TOP_THREADS=8"
    "top-sources-check  top-signoff-build              -                              1   -"
    "top-metal          top-signoff-build              -                              8   TOP_THREADS=8"
    "signoff-top        top-metal                      signoff-slice                  10  SIGNOFF_JOBS=10"
    "own-checks-layout  top-metal                      -                              4   -"
    "own-checks-ir      -                              signoff-slice,signoff-top      2   -"
)

begin=$(date +%s)

# Waits for the verdicts of the steps listed; fails unless all passed
wait_for() {
    local list=$1
    local must_pass=$2
    local need
    [ "$list" = - ] && return 0
    for need in ${list//,/ }; do
        while [ ! -f "$log/$need.verdict" ]; do
            sleep 10
        done
        if [ "$must_pass" = 1 ] && ! grep -q "^$need PASS " "$log/$need.verdict"; then
            return 1
        fi
    done
}

run_step() {
    local step=$1
    local needs=$2
    local after=$3
    local threads=$4
    local settings=$5
    [ "$settings" = - ] && settings=""
    if ! wait_for "$needs" 1; then
        echo "not run: a step that it needs failed ($needs)" > "$log/$step.log"
        echo "$step SKIP $(( $(date +%s) - begin )) $(( $(date +%s) - begin )) 0 $threads" > "$log/$step.verdict"
        return
    fi
    wait_for "$after" 0
    local start=$(date +%s)
    echo "$(date +%H:%M:%S) start $step $settings"
    /usr/bin/time -f '%U %S' -o "$log/$step.time" \
        make --no-print-directory "$step" $settings > "$log/$step.log" 2>&1
    local status=$?
    local end=$(date +%s)
    local cpu=$(awk '{ printf "%d", $1 + $2 }' "$log/$step.time" 2>/dev/null || echo 0)
    local verdict=PASS
    [ $status = 0 ] || verdict=FAIL
    echo "$(date +%H:%M:%S) $verdict $step"
    echo "$step $verdict $(( start - begin )) $(( end - begin )) $cpu $threads" > "$log/$step.verdict"
}

pids=()
names=()
for entry in "${steps[@]}"; do
    read -r step needs after threads settings <<< "$entry"
    run_step "$step" "$needs" "$after" "$threads" "$settings" &
    pids+=($!)
    names+=("$step")
done
wait "${pids[@]}"

# ---------------------------------------------------------------- timeline
# Start and end count from the beginning; processor time is user and system
# time of the step's processes. A step that a failed step kept from running
# is listed as SKIP.
failed=""
timeline=build/signoff_timeline.txt
printf '%-18s %-7s %8s %8s %8s %9s %7s\n' step verdict start_s end_s wall_s cpu_s threads > "$timeline"
for step in "${names[@]}"; do
    if [ ! -f "$log/$step.verdict" ]; then
        printf '%-18s %-7s\n' "$step" "NONE" >> "$timeline"
        failed="$failed $step"
        continue
    fi
    read -r name verdict start end cpu threads < "$log/$step.verdict"
    printf '%-18s %-7s %8d %8d %8d %9d %7s\n' "$name" "$verdict" "$start" "$end" $(( end - start )) "$cpu" "$threads" >> "$timeline"
    [ "$verdict" = PASS ] || failed="$failed $step"
done
echo "total wall time $(( $(date +%s) - begin )) s, started $(date -d @$begin '+%Y-%m-%d %H:%M:%S')" >> "$timeline"
cat "$timeline"

if [ -n "$failed" ]; then
    for step in $failed; do
        echo "---- $step (build/signoff_steps/$step.log)"
        tail -n 20 "$log/$step.log"
    done
    echo "make signoff: failed:$failed"
    exit 1
fi
echo "make signoff: every step passed"
