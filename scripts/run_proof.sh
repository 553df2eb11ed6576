#!/usr/bin/env bash
set -uo pipefail

# ARGUMENTS
# FOLDER FILE TASK EXPECT [ASSUMPTIONS], where EXPECT is pass for a proof and fail for a fault case

folder=$1
name=$(basename "$folder")
file=$2
task=$3
expect=$4
assumptions=${5:-}
log=$folder/$task.log
limit=${PROOF_TIME_LIMIT_S:-600}

start=$(date +%s)
(cd "$folder" && timeout $((limit + 60)) sby -f "$file.sby" "$task") > "$log" 2>&1
seconds=$(($(date +%s) - start))
status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$log" | tail -1)

# RESULT
case "$status" in
  PASS)
    if [ -n "$assumptions" ]; then
      result="proved under assumptions ($assumptions)"
    else
      result="proved"
    fi
    ;;
  FAIL)
    result="failed"
    ;;
  UNKNOWN|TIMEOUT)
    result="undecided ($status)"
    ;;
  *)
    result="failed (the run ended without a result, see $log)"
    ;;
esac

if [ "$expect" = pass ]; then
  echo "PROOF $name $task: $result in $seconds s"
  [ "$status" = PASS ]
  exit
fi

# FAULT CASE
# It needs a trace from the start state, since an induction trace alone shows no fault.
trace=$(grep -E 'counterexample trace( \[basecase\])?: ' "$log" | head -1)
place=$(grep -A1 -E 'counterexample trace( \[basecase\])?: ' "$log" | sed -n 's/.*failed assertion .* at \([^:]*\):\([0-9]*\)\..* step \([0-9]*\)$/\1 \2 \3/p' | head -1)
if [ "$status" = FAIL ] && [ -n "$trace" ] && [ -n "$place" ]; then
  read -r source line step <<< "$place"
  text=$(sed -n "${line}{s/^ *assert *//;s/;$//;p}" "$folder/$source")
  echo "FAULT $name $task: failed as expected at step $step, $source line $line $text in $seconds s"
  exit 0
fi
echo "FAULT $name $task: $result, not failed with a counterexample, in $seconds s"
exit 1
