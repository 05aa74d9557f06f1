#!/usr/bin/env bash
# Directed test of the maps and estimator gates (Icarus): one run per case
# Usage: checks/gating.sh WORK_DIR [RTL_FILE=REPLACEMENT ...]
set -uo pipefail

work=${1:?work folder}
shift
mkdir -p "$work"

fail() {
    echo "gating: FAIL $*"
    exit 1
}

command -v vvp > /dev/null || fail "vvp not found"

checks/icarus_build.sh design.json checks/gating_tb.sv gating_tb "$work/gating.vvp" \
    rtl/channel/corr_channel.sv=checks/gating_channel.sv "$@" || fail "no build"

runs=("case=idle" "case=pr1 channel=0" "case=pr1 channel=1" "case=pr1 channel=2" "case=pr1 channel=3"
      "case=pr2" "case=pr3_aiding" "case=pr3_assign")
failed=0
for run in "${runs[@]}"; do
    name=${run// /_}
    log=$work/$name.log
    args=()
    for item in $run; do
        args+=("+$item")
    done
    timeout 300 vvp -n "$work/gating.vvp" "${args[@]}" > "$log" 2>&1
    status=$?
    grep "^GATING\|^ERROR" "$log" | head -20
    # Icarus reports a failed immediate assertion as "ERROR: FILE:LINE:" and carries on
    if [[ $status -ne 0 ]]; then
        echo "gating: $run stopped with status $status ($log)"
        failed=$((failed + 1))
    elif grep -qE "^ERROR: [^ ]+\.sv:[0-9]+:" "$log"; then
        echo "gating: $run failed an RTL assertion ($log)"
        failed=$((failed + 1))
    elif ! grep -qE "^GATING [a-z0-9_]+ PASS problems 0$" "$log"; then
        echo "gating: $run did not pass ($log)"
        failed=$((failed + 1))
    fi
done

[[ $failed -eq 0 ]] || fail "$failed of ${#runs[@]} runs ($work)"
echo "gating: PASS ${#runs[@]} of ${#runs[@]} runs"
