#!/bin/bash
# Run the ECO checks on their good and bad cases
set -u
cd "$(dirname "$0")/../.."

source_db=${ECO_CASE_SOURCE:-build/crg/final.odb}
scratch=${ECO_CASE_DIR:-build/eco_checks}
openroad=(${OPENROAD:-openroad} -no_init -exit -threads 1)
cases=tests/cases/eco
rm -rf "$scratch"
mkdir -p "$scratch"
expected=0
unexpected=0

# Run one case and compare its exit status and lines with the expected ones
run_case() {
  local name=$1 want=$2
  shift 2
  local lines=()
  while [ "$1" != "--" ]; do
    lines+=("$1")
    shift
  done
  shift
  echo "eco_cases: $name"
  "$@" > "$scratch/$name.log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL|INFO) |^count_cells: (PASS|FAIL)" "$scratch/$name.log" | sed 's/^/  /'
  local found=1
  for line in "${lines[@]}"; do
    grep -q -F -- "$line" "$scratch/$name.log" || found=0
  done
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    if [ $found -eq 1 ]; then
      echo "eco_cases: $name ${want}ed as expected"
      expected=$((expected + 1))
      return
    fi
  fi
  echo "eco_cases: $name did not $want as expected (exit $status), see $scratch/$name.log"
  unexpected=$((unexpected + 1))
}

# Build the case databases from a copy of the source
if [ ! -f "$source_db" ]; then
  echo "eco_cases: the source database $source_db is missing"
  exit 1
fi
for kind in clean banned buffers moved; do
  echo "eco_cases: writing $scratch/$kind.odb from $source_db"
  env CASE_KIND=$kind SOURCE_DB="$source_db" CASE_DB="$scratch/$kind.odb" CASE_CHANGES="$scratch/${kind}_changes.csv" \
    "${openroad[@]}" $cases/make_eco_case.tcl > "$scratch/make_$kind.log" 2>&1 \
    || echo "eco_cases: could not write $kind.odb, see $scratch/make_$kind.log"
done
sed '2s/,sg13g2_buf_1,added$/,sg13g2_buf_2,added/' "$scratch/buffers_changes.csv" > "$scratch/wrong_master_changes.csv"

# Banned-class rule and count_cells
run_case banned_rule pass "PASS  banned rule" -- sta -no_init -exit tests/eco/banned_rule_test.tcl
run_case count_cells_banned fail "count_cells: FAIL 2 cells of banned classes" -- \
  env NETLIST=$cases/banned_netlist.v REPORT="$scratch/banned_netlist_cells.txt" sta -no_init -exit flow/count_cells.tcl

# Banned cells
run_case banned_clean pass "PASS  banned cells" -- \
  env ECO_ODB="$scratch/clean.odb" "${openroad[@]}" tests/eco/banned_check.tcl
run_case banned_added fail "FAIL  banned cells" "sg13g2_a221oi_1 1" -- \
  env ECO_ODB="$scratch/banned.odb" "${openroad[@]}" tests/eco/banned_check.tcl
run_case banned_missing fail "FAIL  database" -- \
  env ECO_ODB="$scratch/missing.odb" "${openroad[@]}" tests/eco/banned_check.tcl

# Changed cells
run_case changes_same pass "PASS  changed cells" "PASS  changes.csv" -- \
  env FROZEN_ODB="$source_db" ECO_ODB="$source_db" ECO_CHANGES=$cases/changes_none.csv \
  "${openroad[@]}" tests/eco/change_check.tcl
run_case changes_clean pass "PASS  changed cells" "PASS  changes.csv" -- \
  env FROZEN_ODB="$source_db" ECO_ODB="$scratch/clean.odb" ECO_CHANGES="$scratch/clean_changes.csv" \
  "${openroad[@]}" tests/eco/change_check.tcl
run_case changes_buffers fail "FAIL  changed cells" "PASS  changes.csv" -- \
  env FROZEN_ODB="$source_db" ECO_ODB="$scratch/buffers.odb" ECO_CHANGES="$scratch/buffers_changes.csv" \
  "${openroad[@]}" tests/eco/change_check.tcl
run_case changes_unlisted fail "PASS  changed cells" "2 changes found but not listed" -- \
  env FROZEN_ODB="$source_db" ECO_ODB="$scratch/banned.odb" ECO_CHANGES=$cases/changes_none.csv \
  "${openroad[@]}" tests/eco/change_check.tcl
run_case changes_not_made fail "1 rows on cells, 1 on fill left out" "1 changes listed but not found" -- \
  env FROZEN_ODB="$source_db" ECO_ODB="$source_db" ECO_CHANGES=$cases/changes_disagree.csv \
  "${openroad[@]}" tests/eco/change_check.tcl
run_case changes_wrong_master fail "changes with other masters" -- \
  env FROZEN_ODB="$source_db" ECO_ODB="$scratch/buffers.odb" ECO_CHANGES="$scratch/wrong_master_changes.csv" \
  "${openroad[@]}" tests/eco/change_check.tcl
run_case changes_bad_header fail "the header has no column" -- \
  env FROZEN_ODB="$source_db" ECO_ODB="$source_db" ECO_CHANGES=$cases/changes_bad_header.csv \
  "${openroad[@]}" tests/eco/change_check.tcl
run_case changes_short_row fail "line 2 can't be read" -- \
  env FROZEN_ODB="$source_db" ECO_ODB="$source_db" ECO_CHANGES=$cases/changes_short_row.csv \
  "${openroad[@]}" tests/eco/change_check.tcl
run_case changes_missing_csv fail "FAIL  changes.csv" "is missing" -- \
  env FROZEN_ODB="$source_db" ECO_ODB="$source_db" ECO_CHANGES="$scratch/missing.csv" \
  "${openroad[@]}" tests/eco/change_check.tcl

# Fixed places
run_case places_same pass "PASS  SRAMs" "PASS  fabric registers" "PASS  pins" -- \
  env FROZEN_ODB="$source_db" ECO_ODB="$source_db" "${openroad[@]}" tests/eco/place_check.tcl
run_case places_clean pass "PASS  SRAMs" "PASS  fabric registers" "PASS  pins" -- \
  env FROZEN_ODB="$source_db" ECO_ODB="$scratch/clean.odb" "${openroad[@]}" tests/eco/place_check.tcl
run_case places_moved fail "FAIL  SRAMs" "FAIL  fabric registers" "FAIL  pins" -- \
  env FROZEN_ODB="$source_db" ECO_ODB="$scratch/moved.odb" "${openroad[@]}" tests/eco/place_check.tcl
run_case places_missing fail "FAIL  ECO database" -- \
  env FROZEN_ODB="$source_db" ECO_ODB="$scratch/missing.odb" "${openroad[@]}" tests/eco/place_check.tcl

echo "eco_cases: $expected as expected, $unexpected not"
[ $unexpected -eq 0 ]
