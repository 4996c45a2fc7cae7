#!/bin/bash
# Check the banned-cell replacement on the test netlist, and show that the check rejects a wrong function
set -u
cd "$(dirname "$0")/../.."
scratch=${CHECK_SCRATCH:-build/crg_eco/banned_check}
cases=tests/cases/eco_banned
mkdir -p "$scratch"
status=0

# run the check with one expectation file
run_check() {
  local name=$1
  echo "eco_banned: $name"
  EXPECTED=$cases/$name.tcl NETLIST=$cases/banned.v openroad -exit -no_init tests/eco_banned/check_banned.tcl \
    > "$scratch/$name.log" 2>&1
  local result=$?
  grep -E "^(PASS|FAIL|INFO)  |^  " "$scratch/$name.log" | sed 's/^/  /'
  return $result
}

if run_check expected; then
  echo "eco_banned: the replaced netlist keeps every function"
else
  echo "eco_banned: FAIL, the replaced netlist does not keep every function, see $scratch/expected.log"
  status=1
fi
if run_check wrong; then
  echo "eco_banned: FAIL, the check passed a wrong function"
  status=1
elif grep -q "^FAIL  u_read_a22oi/A" "$scratch/wrong.log"; then
  echo "eco_banned: the wrong function was rejected as expected"
else
  echo "eco_banned: FAIL, the wrong function was not rejected for the expected reason, see $scratch/wrong.log"
  status=1
fi
exit $status
