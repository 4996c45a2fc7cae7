#!/bin/bash
# Show that the rules checks reject bad rules
set -u
cd "$(dirname "$0")/../.."
scratch=${CHECK_SCRATCH:-build/crg_eco/rules_bad}
kit_rules=${KIT_RULES:?KIT_RULES names the installed rules}
tech_lef=${TECH_LEF:?TECH_LEF names the technology LEF}
frozen_odb=${FROZEN_ODB:-build/crg/final.odb}
python=${ECO_PYTHON:-python3}
cases=tests/cases/eco_rules
rm -rf "$scratch"
mkdir -p "$scratch"
rejected=0
missed=0

# run one check and look for every expected line in its output
expect_failure() {
  local name=$1
  shift
  local reasons=()
  while [ "$1" != "--" ]; do
    reasons+=("$1")
    shift
  done
  shift
  echo "eco_rules_bad: $name"
  "$@" > "$scratch/$name.log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL) " "$scratch/$name.log" | sed 's/^/  /'
  local found=1
  for reason in "${reasons[@]}"; do
    grep -q -E -- "$reason" "$scratch/$name.log" || found=0
  done
  if [ $status -ne 0 ] && [ $found -eq 1 ]; then
    echo "eco_rules_bad: $name rejected as expected"
    rejected=$((rejected + 1))
  else
    echo "eco_rules_bad: $name was not rejected for the expected reason (exit $status), see $scratch/$name.log"
    missed=$((missed + 1))
  fi
}

# Write each bad rules file from its case
for case_file in "$cases"/*.args; do
  name=$(basename "$case_file" .args)
  echo "eco_rules_bad: writing $scratch/$name.rules with $(grep -v '^#' "$case_file")"
  "$python" eco/scale_rules.py "$kit_rules" "$scratch/$name.rules" --tech-lef "$tech_lef" \
    $(grep -v '^#' "$case_file") > "$scratch/$name.scale.log" 2>&1 \
    || echo "eco_rules_bad: could not write $name.rules, see $scratch/$name.scale.log"
done

# Run both checks on each bad file
expect_failure unscaled_terms "FAIL  rules terms" -- \
  "$python" eco/check_rules_terms.py "$kit_rules" "$scratch/unscaled.rules"
expect_failure unscaled_extraction "^FAIL  .*\(Metal2 and Metal3\).*ratio 1\.0000" "FAIL  rules extraction" -- \
  env UPDATED_RULES="$scratch/unscaled.rules" FROZEN_ODB="$frozen_odb" CHECK_DIR="$scratch/unscaled" \
  openroad -exit -no_init eco/check_rules_extract.tcl
expect_failure topmetal_terms "FAIL  rules terms" "Metal 6 " -- \
  "$python" eco/check_rules_terms.py "$kit_rules" "$scratch/topmetal.rules"
expect_failure topmetal_extraction "^FAIL  eco_rules_probe .*ratio 1\.1200" "FAIL  rules extraction: 1 of 3" -- \
  env UPDATED_RULES="$scratch/topmetal.rules" FROZEN_ODB="$frozen_odb" CHECK_DIR="$scratch/topmetal" \
  openroad -exit -no_init eco/check_rules_extract.tcl
expect_failure lower_only_terms "FAIL  rules terms" "Metal 1 " -- \
  "$python" eco/check_rules_terms.py "$kit_rules" "$scratch/lower_only.rules"
expect_failure lower_only_extraction "^FAIL  .*\(up to Metal5\)" "FAIL  rules extraction: 1 of 3" -- \
  env UPDATED_RULES="$scratch/lower_only.rules" FROZEN_ODB="$frozen_odb" CHECK_DIR="$scratch/lower_only" \
  openroad -exit -no_init eco/check_rules_extract.tcl
expect_failure missing_terms "FAIL  rules terms" -- \
  "$python" eco/check_rules_terms.py "$kit_rules" "$scratch/missing.rules"
expect_failure missing_extraction "FAIL  input: .*missing.rules is missing" -- \
  env UPDATED_RULES="$scratch/missing.rules" FROZEN_ODB="$frozen_odb" CHECK_DIR="$scratch/missing" \
  openroad -exit -no_init eco/check_rules_extract.tcl

echo "eco_rules_bad: $rejected rejected as expected, $missed not"
[ $missed -eq 0 ]
