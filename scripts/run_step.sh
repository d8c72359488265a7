#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_step.sh  One sign-off step, logged, with its result in a summary
# ---------------------------------------------------------------------------
set -uo pipefail

summary=$1
name=$2
shift 2
log=$(dirname "$summary")/logs/$name.log
mkdir -p "$(dirname "$log")"

start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
minutes=$(( ($(date +%s) - start + 59) / 60 ))

# A sign-off run's verdict is its last line.
verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
if [ $status -ne 0 ]; then
    result=FAIL
elif [ -n "$verdict" ] && [ "${verdict#SIGNOFF PASS}" = "$verdict" ]; then
    result=OPEN
else
    result=PASS
fi
printf '%-6s %-24s %4d min  exit %d  %s\n' "$result" "$name" "$minutes" "$status" "$verdict" | tee -a "$summary"
exit 0
