# CI steps, sourced by tests/run_ci.sh

# model and cases
step model_tests python3 -m pytest -q model/test_model.py
step cases_current bash -c 'make -s -f Makefile.cases cases && git diff --exit-code --stat -- tests/cases'

# testbench, coverage and mutants on the RTL
step signoff_function signoff run signoff/crg.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j 8

# four-state simulation of the resets, and its bad input
step four_state make four-state
step four_state_bad_input make four-state-bad

# flow through placement, and the checks on the placed design
step flow_place make place CONGESTION=0 THREADS=8
step floorplan_check make floorplan_check
step floorplan_check_bad_input tests/floorplan/bad_input.sh
step signoff_early signoff run signoff/crg.toml --early build/crg/2_place.odb -j 8
step scan_shift make scan-sim
step scan_shift_bad_input make scan-sim-broken

# kit-update ECO: banned-cell replacement and the change-limit check with its bad inputs
step eco_banned make -f eco/eco.mk eco-banned-check
step eco_changes_bad make -f eco/eco.mk eco-changes-bad

# run record: the stage table and its bad inputs
step run_record_bad_input bash tests/run_record/bad_input.sh

# kit-update ECO: its capacitance list on pins just over their limit
step eco_capacitance openroad -no_init -exit -threads 2 tests/cases/eco_capacitance/check.tcl
