#!/usr/bin/env bash
# Four-state reset simulation in Icarus, at the top and on corr_channel alone
# Usage: checks/four_state_reset_sim.sh WORK_DIR [RTL_FILE=REPLACEMENT ...]
set -uo pipefail

work=${1:?work folder}
shift
mkdir -p "$work"

command -v vvp > /dev/null || { echo "four_state_reset_sim: FAIL vvp not found"; exit 1; }

instants=0
unknown_total=0
problems=()

run_case() {
    local case=$1 design=$2
    local status counts verdict instants_here unknown_here

    if ! checks/icarus_build.sh "$design" "checks/four_state_${case}_tb.sv" "four_state_${case}_tb" \
        "$work/$case.vvp" "${@:3}"; then
        problems+=("$case: no build")
        return
    fi

    timeout 300 vvp -n "$work/$case.vvp" > "$work/$case.log" 2>&1
    status=$?
    grep "^UNKNOWN\|^NO_ACK" "$work/$case.log" | head -20
    if [[ $status -ne 0 ]]; then
        problems+=("$case: vvp stopped with status $status ($work/$case.log)")
        return
    fi

    counts=$(grep -E "^FOUR_STATE $case samples=[0-9]+ unknown=[0-9]+ " "$work/$case.log")
    verdict=$(grep -E "^FOUR_STATE $case (PASS|FAIL)$" "$work/$case.log")
    if [[ -z $counts || -z $verdict ]]; then
        problems+=("$case: no summary in $work/$case.log")
        return
    fi
    grep "^FOUR_STATE $case unknown_before_reset=" "$work/$case.log"
    echo "$counts"
    instants_here=$(sed -E 's/.*samples=([0-9]+).*/\1/' <<< "$counts")
    unknown_here=$(sed -E 's/.*unknown=([0-9]+).*/\1/' <<< "$counts")
    instants=$((instants + instants_here))
    unknown_total=$((unknown_total + unknown_here))
    [[ $verdict == "FOUR_STATE $case PASS" ]] || problems+=("${counts#FOUR_STATE } ($work/$case.log)")
}

run_case top design.json "$@"
run_case channel designs/corr_channel.json "$@"

if [[ ${#problems[@]} -gt 0 ]]; then
    echo "four_state_reset_sim: FAIL $unknown_total unknown control output values in $instants sampling instants; $(IFS=';'; echo "${problems[*]}")"
    exit 1
fi
echo "four_state_reset_sim: PASS $unknown_total unknown control output values in $instants sampling instants (neman_corr and corr_channel)"
