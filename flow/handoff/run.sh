#!/usr/bin/env bash
# One OpenROAD or OpenSTA session of the hand-off views, judged by its log
#   run.sh LOG TOOL SCRIPT
# The session passes when the tool exits cleanly, its last verdict line is
# VIEWS DONE or VIEWS PASS, and the log holds no warning or error.
set -u
log=$1
tool=$2
script=$3
mkdir -p "$(dirname "$log")" "${VIEWS_DIR:-.}" "${VIEWS_REPORTS:-.}"

start=$SECONDS
status=0
timeout "${VIEWS_TIMEOUT:-1800}" "$tool" -no_splash -exit -threads "${VIEWS_THREADS:-3}" "$script" > "$log" 2>&1 || status=$?
seconds=$((SECONDS - start))
echo "wall time ${seconds} s, exit ${status}" >> "$log"

verdict=$(grep -E '^VIEWS (DONE|PASS|FAIL) ' "$log" | tail -n 1)
problems=$(grep -E '^(Warning|Error|\[WARNING|\[ERROR)' "$log" | head -n 20)
if [ "$status" -ne 0 ] || [ -n "$problems" ] || ! [[ "$verdict" =~ ^VIEWS\ (DONE|PASS)\  ]]; then
    echo "FAIL $(basename "$log" .log) after ${seconds} s, exit ${status}: ${verdict:-no verdict}"
    if [ -n "$problems" ]; then
        echo "$problems"
    fi
    echo "  log: $log"
    exit 1
fi
echo "${verdict#VIEWS } (${seconds} s)"
