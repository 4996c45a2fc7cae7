#!/bin/bash
# Show that the change-limit check rejects its bad inputs
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/eco_changes
python=${ECO_PYTHON:-python3}
rejected=0
missed=0

# run the check on one list and compare its exit and output with the expectation
expect() {
  local outcome=$1 list=$2 line=$3
  echo "eco_changes_bad: $list"
  local output
  output=$("$python" eco/check_changes.py "$list" 2>&1)
  local status=$?
  echo "$output" | sed 's/^/  /'
  local got=pass
  [ $status -ne 0 ] && got=fail
  if [ "$got" = "$outcome" ] && grep -q -F -- "$line" <<< "$output"; then
    echo "eco_changes_bad: $list gave $outcome as expected"
    rejected=$((rejected + 1))
  else
    echo "eco_changes_bad: $list did not give $outcome with '$line' (exit $status)"
    missed=$((missed + 1))
  fi
}

expect pass $cases/at_limit.csv "PASS  changed instances: 10 of at most 10"
expect fail $cases/over_limit.csv "FAIL  changed instances: 11 of at most 10"
expect fail $cases/wrong_kind.csv "FAIL  change list: line 4"
expect pass $cases/resized_and_moved.csv "PASS  changed instances: 2 of at most 10"
expect fail $cases/no_comment.csv "FAIL  change list: first line does not give the frozen cell count"
expect fail $cases/missing.csv "FAIL  change list"

echo "eco_changes_bad: $rejected as expected, $missed not"
[ $missed -eq 0 ]
