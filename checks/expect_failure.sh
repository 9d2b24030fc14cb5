#!/bin/bash
# Run each check on its bad input and expect its own failure

set -uo pipefail

if [ $# -lt 4 ] || [ $(( ($# - 1) % 3 )) -ne 0 ]; then
  echo "usage: $0 WORK (LABEL PATTERN COMMAND)..., not $# arguments" >&2
  exit 2
fi
work=$1
shift
mkdir -p "$work"

caught=0
missed=0
index=0
while [ $# -gt 0 ]; do
  label=$1
  pattern=$2
  command=$3
  shift 3
  index=$((index + 1))
  log=$work/case_$index.log

  # A case passes when the check exits non-zero and prints the expected verdict
  echo "selftest: $label"
  status=0
  bash -c "$command" > "$log" 2>&1 || status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$log"; then
    echo "selftest:   failed as expected: $(grep -E "$pattern" "$log" | head -1)"
    caught=$((caught + 1))
  else
    echo "selftest:   NOT caught (status $status, no line matching '$pattern'); log $log"
    tail -5 "$log" | sed 's/^/selftest:     /'
    missed=$((missed + 1))
  fi
done

echo "selftest: $caught caught, $missed missed"
echo "$caught passed, $missed failed"
[ $missed -eq 0 ]
