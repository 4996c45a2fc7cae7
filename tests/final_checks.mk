# Hold-buffer share and TopMetal2 of the final layout

CRG_BUILD ?= build/crg
OPENROAD ?= openroad
PYTHON_EXE ?= python3
CHECK_SCRATCH ?= /var/cache/crg-checks
BAD_SOURCE_DB ?= $(CRG_BUILD)/3_cts.odb

.PHONY: final-checks eco-final-checks final-checks-bad

# Check the final database and GDS, and run both checks even if the first fails
final-checks: $(CRG_BUILD)/final.odb $(CRG_BUILD)/final.gds
	status=0; \
	CHECK_DB=$(CRG_BUILD)/final.odb CHECK_REPORT=$(CRG_BUILD)/reports/final_checks.rpt \
	  $(call RUN_TIME,final checks) $(OPENROAD) -exit -no_init flow/final_checks.tcl || status=1; \
	$(call RUN_TIME,tm2 check) $(PYTHON_EXE) flow/tm2_check.py $(CRG_BUILD)/final.gds crg || status=1; \
	exit $$status

# Check the ECO's database and GDS the same way
eco-final-checks: build/crg_eco/final.odb build/crg_eco/final.gds
	status=0; \
	CHECK_DB=build/crg_eco/final.odb CHECK_REPORT=build/crg_eco/reports/final_checks.rpt \
	  $(call RUN_TIME,eco final checks) $(OPENROAD) -exit -no_init flow/final_checks.tcl || status=1; \
	$(call RUN_TIME,eco tm2 check) $(PYTHON_EXE) flow/tm2_check.py build/crg_eco/final.gds crg || status=1; \
	exit $$status

# Confirm that the bad inputs fail for their reasons
final-checks-bad:
	CHECK_SCRATCH=$(CHECK_SCRATCH) BAD_SOURCE_DB=$(BAD_SOURCE_DB) PYTHON_EXE=$(PYTHON_EXE) \
	  bash tests/final_checks/run_bad.sh
