#!/usr/bin/env bash
# Sample latency from each FIFO output to every lag accumulator, by simulation of the top (Icarus)
# Usage: checks/sample_latency.sh WORK_DIR [RTL_FILE=REPLACEMENT ...]
set -uo pipefail

work=${1:?work folder}
shift
mkdir -p "$work"

fail() {
    echo "sample_latency: FAIL $*"
    exit 1
}

command -v vvp > /dev/null || fail "vvp not found"

checks/icarus_build.sh design.json checks/sample_latency_tb.sv sample_latency_tb "$work/latency.vvp" "$@" \
    || fail "no build"

timeout 300 vvp -n "$work/latency.vvp" > "$work/latency.log" 2>&1
status=$?
grep "^ERROR\|^LEAVE\|^LATENCY\|^STATUS" "$work/latency.log"
[[ $status -eq 0 ]] || fail "vvp stopped with status $status ($work/latency.log)"

figures=$(grep -E "^SAMPLE_LATENCY L1( [0-9-]+){4} L5( [0-9-]+){4} limit [0-9]+ problems [0-9]+$" "$work/latency.log")
verdict=$(grep -E "^SAMPLE_LATENCY (PASS|FAIL)$" "$work/latency.log")
[[ -n $figures && -n $verdict ]] || fail "no summary in $work/latency.log"

read -r _ _ l1a l1b l1c l1d _ l5a l5b l5c l5d _ limit _ problems <<< "$figures"
figure="L1 $l1a $l1b $l1c $l1d, L5 $l5a $l5b $l5c $l5d core cycles in channels 0 to 3 (at most $limit, equal per band)"
[[ $verdict == "SAMPLE_LATENCY PASS" && $problems -eq 0 ]] || fail "$figure, problems: $problems ($work/latency.log)"
echo "sample_latency: PASS $figure"
