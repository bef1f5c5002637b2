#!/usr/bin/env bash
# ============================================================================
# run_landing.sh    landing checks, one make target a step
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
log=build/landing
rm -rf "$log"
mkdir -p "$log"

# Steps of one lane run in order, and the lanes run side by side. A step
# written NEED:STEP (NEED may list several steps, with commas) waits until
# every step it needs has passed. No lane holds two long steps.
lanes=(
    "function-slice"
    "model-test function-top"
    "slice-ci-floorplan slice-ci-place slice-ci"
    "slice-ci-place:slice-ci-bad"
    "slice-ci-floorplan:top-ci-pins top-ci top-ci-bad"
    "slice-ci-place,top-ci-pins:early-top"
)

steps=()
for lane in "${lanes[@]}"; do
    for entry in $lane; do
        steps+=("${entry##*:}")
    done
done
for lane in "${lanes[@]}"; do
    for entry in $lane; do
        [[ "$entry" == *:* ]] || continue
        needs="${entry%%:*}"
        for need in ${needs//,/ }; do
            if [[ " ${steps[*]} " != *" $need "* ]]; then
                echo "run_landing.sh: $entry waits for $need, which no lane runs"
                exit 1
            fi
        done
    done
done

begin=$(date +%s)

# Waits for the verdicts of the steps named; fails unless all passed
wait_for() {
    local need
    for need in ${1//,/ }; do
        while [ ! -f "$log/$need.verdict" ]; do
            sleep 5
        done
        grep -q "^$need PASS " "$log/$need.verdict" || return 1
    done
}

run_lane() {
    local entry
    for entry in $1; do
        local step="${entry##*:}"
        local need=""
        [[ "$entry" == *:* ]] && need="${entry%%:*}"
        if [ -n "$need" ] && ! wait_for "$need"; then
            echo "not run: a step that it needs failed ($need)" > "$log/$step.log"
            echo "$step FAIL 0 $(( $(date +%s) - begin ))" > "$log/$step.verdict"
            continue
        fi
        local start=$(date +%s)
        if make --no-print-directory "$step" > "$log/$step.log" 2>&1; then
            echo "$step PASS $(( $(date +%s) - start )) $(( start - begin ))" > "$log/$step.verdict"
        else
            echo "$step FAIL $(( $(date +%s) - start )) $(( start - begin ))" > "$log/$step.verdict"
        fi
    done
}

pids=()
for lane in "${lanes[@]}"; do
    run_lane "$lane" &
    pids+=($!)
done
wait "${pids[@]}"

# Each step with its own time and its start after the beginning
passed=0
failed=0
for step in "${steps[@]}"; do
    if [ ! -f "$log/$step.verdict" ]; then
        echo "$step FAIL (no verdict)"
        failed=$((failed + 1))
        continue
    fi
    read -r name verdict seconds offset < "$log/$step.verdict"
    printf '%-20s %s  %5d s  from %5d s\n' "$name" "$verdict" "$seconds" "$offset"
    grep -E "^(PASS|FAIL|OPEN|SIGNOFF|figures:)" "$log/$step.log" | sed 's/^/    /' || true
    if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        tail -n 30 "$log/$step.log" | sed 's/^/    /'
    fi
done

echo "landing checks took $(( $(date +%s) - begin )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
