#!/usr/bin/env bash
# ============================================================================
# step.sh : one timed step of the sign-off run
# ============================================================================

name=$1
shift
times=${SIGNOFF_TIMES:-build/signoff_times.txt}
logs=${SIGNOFF_LOGS:-build/signoff_logs}
mkdir -p "$logs" "$(dirname "$times")"

echo "$name started, log $logs/$name.log"
start=$(date +%s)
"$@" > "$logs/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" -eq 0 ]; then
  verdict=passed
else
  verdict="FAILED (exit $status)"
fi
printf '%-22s %7d s  %s\n' "$name" "$seconds" "$verdict" >> "$times"
echo "$name $verdict after $seconds s"

# The tail of a failed step is shown where the run was started
if [ "$status" -ne 0 ]; then
  tail -n 30 "$logs/$name.log"
fi
exit "$status"
