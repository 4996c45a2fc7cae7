# Project checks of the ECO on the frozen layout

FROZEN_ODB ?= build/crg/final.odb
ECO_ODB ?= build/crg_eco/final.odb
ECO_CHANGES ?= build/crg_eco/changes.csv
ECO_CASE_SOURCE ?= $(FROZEN_ODB)
ECO_CASE_DIR ?= build/eco_checks
OPENROAD ?= openroad
ECO_CHECK := env FROZEN_ODB=$(FROZEN_ODB) ECO_ODB=$(ECO_ODB) ECO_CHANGES=$(ECO_CHANGES) \
	$(OPENROAD) -no_init -exit -threads 1

.PHONY: eco-checks eco-banned eco-changes eco-places eco-checks-cases

# Run the three checks, and all of them even if one fails
eco-checks:
	status=0; \
	$(call RUN_TIME,eco banned check) $(ECO_CHECK) tests/eco/banned_check.tcl || status=1; \
	$(call RUN_TIME,eco change check) $(ECO_CHECK) tests/eco/change_check.tcl || status=1; \
	$(call RUN_TIME,eco place check) $(ECO_CHECK) tests/eco/place_check.tcl || status=1; \
	exit $$status

eco-banned:
	$(ECO_CHECK) tests/eco/banned_check.tcl

eco-changes:
	$(ECO_CHECK) tests/eco/change_check.tcl

eco-places:
	$(ECO_CHECK) tests/eco/place_check.tcl

# Confirm that each check passes its good cases and fails its bad ones
eco-checks-cases:
	ECO_CASE_SOURCE=$(ECO_CASE_SOURCE) ECO_CASE_DIR=$(ECO_CASE_DIR) OPENROAD=$(OPENROAD) bash tests/eco/run_cases.sh
