#!/bin/bash
# Show that the floorplan check fails on a database with one bank turned
set -u
cd "$(dirname "$0")/../.."
bad_db=build/crg/check_bad.odb
SOURCE_DB=build/crg/2_place.odb BAD_DB=$bad_db openroad -exit -no_init tests/floorplan/turn_macro.tcl || exit 1
echo "bad_input: running the floorplan check on $bad_db"
if CHECK_DB=$bad_db openroad -exit -no_init flow/floorplan_check.tcl; then
  echo "bad_input: the check passed a turned bank"
  exit 1
fi
echo "bad_input: the check failed as it must"
