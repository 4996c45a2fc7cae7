# Hand-off views of crg

OPENROAD ?= openroad
PYTHON_EXE ?= python3
FLOW_CONFIG ?= flow/config.tcl
HANDOFF_DB ?= build/crg/final.odb
HANDOFF_DIR ?= build/handoff/crg
HANDOFF_GDS ?= $(patsubst %.odb,%.gds,$(HANDOFF_DB))
HANDOFF_THREADS ?= 1
RCX_RULES ?=
PIN_TABLE ?= doc/pins.rst
export FLOW_CONFIG

HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_INPUTS := $(HANDOFF_DB) flow/handoff.tcl flow/extract.tcl $(FLOW_CONFIG) constraints/crg_func.sdc \
	constraints/crg_shift.sdc
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/crg_$(corner).spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/crg_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/crg_$(mode).sdc)
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_DIR)/reports/timing_$(mode)_$(corner).rpt))
HANDOFF_VIEWS := $(HANDOFF_DIR)/crg.gds $(HANDOFF_DIR)/crg.lef $(HANDOFF_DIR)/crg.v $(HANDOFF_DIR)/crg_pg.v \
	$(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_TIMING) $(HANDOFF_DIR)/reports/ir.rpt

# Run one openroad session per view, with the database and output folder in the environment
HANDOFF_RUN = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) RCX_RULES=$(RCX_RULES) THREADS=$(HANDOFF_THREADS) \
	$(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS)

.DELETE_ON_ERROR:
.PHONY: handoff handoff-eco handoff-excerpt handoff-bad pin-table

handoff: $(HANDOFF_VIEWS)
	@echo "handoff: views of $(HANDOFF_DB) are in $(HANDOFF_DIR)"

# The kit-update ECO writes its database and extraction rules under build/crg_eco
handoff-eco:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) handoff HANDOFF_DB=build/crg_eco/final.odb \
	  HANDOFF_DIR=build/handoff/crg_eco RCX_RULES=build/crg_eco/rcx_update.rules

# Copy the final GDS
$(HANDOFF_DIR)/crg.gds: $(HANDOFF_GDS) $(HANDOFF_DB)
	mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@.tmp
	mv $@.tmp $@

# Write the abstract and both netlists
$(HANDOFF_DIR)/crg.lef $(HANDOFF_DIR)/crg.v $(HANDOFF_DIR)/crg_pg.v &: $(HANDOFF_INPUTS)
	mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_STEP=abstract $(HANDOFF_RUN) -log $(HANDOFF_DIR)/logs/abstract.log flow/handoff.tcl

# Extract the wires and write each corner's SPEF
$(HANDOFF_SPEFS) &: $(HANDOFF_INPUTS) $(RCX_RULES)
	mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_STEP=extract $(HANDOFF_RUN) -log $(HANDOFF_DIR)/logs/extract.log flow/handoff.tcl

# Write the Liberty model of one corner
$(HANDOFF_DIR)/lib/crg_%.lib: $(HANDOFF_DIR)/spef/crg_%.spef $(HANDOFF_INPUTS)
	mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_STEP=liberty HANDOFF_CORNER=$* $(HANDOFF_RUN) -log $(HANDOFF_DIR)/logs/liberty_$*.log flow/handoff.tcl

# Write the constraints of one mode as read at all three corners
$(HANDOFF_DIR)/sdc/crg_%.sdc: $(HANDOFF_SPEFS) $(HANDOFF_INPUTS)
	mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_STEP=sdc HANDOFF_MODE=$* $(HANDOFF_RUN) -log $(HANDOFF_DIR)/logs/sdc_$*.log flow/handoff.tcl

# Report the timing of one mode at one corner
$(HANDOFF_DIR)/reports/timing_%.rpt: $(HANDOFF_SPEFS) $(HANDOFF_INPUTS)
	mkdir -p $(HANDOFF_DIR)/logs
	stem=$*; HANDOFF_STEP=timing HANDOFF_MODE=$${stem%%_*} HANDOFF_CORNER=$${stem#*_} \
	  $(HANDOFF_RUN) -log $(HANDOFF_DIR)/logs/timing_$*.log flow/handoff.tcl

# Solve both rails at the typical corner
$(HANDOFF_DIR)/reports/ir.rpt: $(HANDOFF_DIR)/spef/crg_typ_1p20V_25C.spef $(HANDOFF_INPUTS)
	mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_STEP=ir $(HANDOFF_RUN) -log $(HANDOFF_DIR)/logs/ir.log flow/handoff.tcl

# Keep an excerpt of the reports in runs/, named after the run that made the database
handoff-excerpt: $(HANDOFF_TIMING) $(HANDOFF_DIR)/reports/ir.rpt
	@test -n "$(RUN_LABEL)" || { echo "handoff-excerpt: set RUN_LABEL, e.g. RUN_LABEL='run 3, flow 486f338'"; exit 1; }
	$(PYTHON_EXE) flow/handoff_excerpt.py --run "$(RUN_LABEL)" --reports $(HANDOFF_DIR)/reports \
	  --output runs/handoff_$(notdir $(HANDOFF_DIR)).rst

# Write the pin table of the integration notes from the database
pin-table: $(HANDOFF_DB)
	@test -n "$(RUN_LABEL)" || { echo "pin-table: set RUN_LABEL, e.g. RUN_LABEL='run 3, flow 486f338'"; exit 1; }
	PIN_DB=$(HANDOFF_DB) PIN_TABLE=$(PIN_TABLE) RUN_LABEL="$(RUN_LABEL)" \
	  $(OPENROAD) -exit -no_init -threads 1 flow/pin_table.tcl

# Confirm that the excerpt and the view scripts reject bad inputs
handoff-bad:
	PYTHON_EXE=$(PYTHON_EXE) OPENROAD=$(OPENROAD) bash tests/handoff/run_bad.sh
