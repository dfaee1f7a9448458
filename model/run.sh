#!/bin/sh
# usage: run.sh VERIFIER LIMIT_SECONDS [EXPECTED_ERROR_TEXT]
verifier=$1
limit=$2
expect=$3
name=$(basename "$verifier")
log=$verifier.log

start=$(date +%s)
timeout "$limit" "$verifier" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -n 1)

# A run that must pass needs the verifier's own verdict, not just exit 0.
if [ -z "$expect" ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "PASS $name: $states, ${elapsed} s"
    exit 0
  fi
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: not finished within ${limit} s"
  else
    echo "FAIL $name: exit $status, trace in $log"
    grep -m 1 -A 2 'error trace for\|violated' "$log"
  fi
  exit 1
fi

if [ "$status" -eq 1 ] && grep -q "$expect" "$log"; then
  echo "PASS $name: fails as it must ($expect), $states"
  exit 0
fi
echo "FAIL $name: exit $status, expected an error containing '$expect'"
exit 1
