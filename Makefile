# Ashburton-CRG build

PHASES ?= 8
THREADS ?= 8
export PHASES THREADS

BUILD := build/crg
STAMPS := $(BUILD)/stamps
SYNTH_NETLIST := $(BUILD)/synth.v
SIGNOFF_CONFIG := signoff/crg.toml
FLOW_CONFIG := flow/config.tcl
export FLOW_CONFIG

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: synth floorplan place early cases bench signoff FORCE

# Content stamps
# A stamp is rewritten only when the hash of its inputs or settings changes. Stages depend on stamps rather
# than on the sources, so a fresh checkout, whose files are all new by date, redoes only what really changed.
# A stage NAME lists its files in STAMP_INPUTS_NAME and its make variables in STAMP_SETTINGS_NAME.
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo "# Content stamp written by the Makefile"; echo "$(STAMP_SETTINGS_$*)"; sha256sum $(STAMP_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "make: inputs of $* changed"; fi

# Synthesis
STAMP_INPUTS_synth := design.json $(RTL_FILES) $(FLOW_CONFIG) flow/synth.tcl flow/count_cells.tcl flow/banned_cells.tcl \
	flow/synth_timing.tcl constraints/crg_func.sdc
STAMP_SETTINGS_synth := PHASES=$(PHASES)

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(@D)
	yosys -q -l $(BUILD)/synth.log -c flow/synth.tcl
	sta -no_init -exit flow/count_cells.tcl
	openroad -no_init -exit -threads $(THREADS) flow/synth_timing.tcl

# Floorplan and placement
NETLIST := $(SYNTH_NETLIST)
RESULTS := $(BUILD)
FUNC_SDC := constraints/crg_func.sdc
FLOW_SDC := constraints/crg_flow.sdc
OPENROAD_THREADS ?= $(THREADS)
export NETLIST RESULTS FUNC_SDC FLOW_SDC

ifneq ($(wildcard flow/pnr.mk),)
include flow/pnr.mk
PLACED_ODB ?= $(BUILD)/2_place.odb
include flow/post.mk
else
floorplan place:
	@echo "make: flow/pnr.mk is missing, so $@ can't run"
	@exit 1
endif

# Hand-off views of the final database
include flow/handoff.mk

# Kit-update ECO on the frozen database, and its project checks
include eco/eco.mk
include tests/eco/eco_checks.mk

# Early sign-off, on the placed database once there is one
EARLY_DATABASE := $(if $(PLACED_ODB),$(PLACED_ODB),$(SYNTH_NETLIST))

early: $(EARLY_DATABASE)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DATABASE) -j $(THREADS)

# Scan shift simulation
include tests/scan_shift/scan.mk

# Four-state reset simulation and latency measurement
include tests/checks.mk
include tests/final_checks.mk

# Test cases
ifneq ($(wildcard Makefile.cases),)
include Makefile.cases
else
cases:
	@echo "make: Makefile.cases is missing, so $@ can't run"
	@exit 1
endif

# Testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench -j $(THREADS)

# Full sign-off
# The frozen block and the kit-update ECO are signed off side by side once the frozen layout exists: the
# command's run of each, recorded in runs/signoff.csv, then the project's own checks of each. Every check runs,
# and any miss fails the target.
# signoff refuses --record together with --release (a release compares figures with the record), so the release
# bars run after the recorded run, in a run of their own with its own folder: make signoff SIGNOFF_RELEASE=1, or
# make release on layouts already built.
SIGNOFF_FLAGS ?= --record
SIGNOFF_THREADS ?= 7
SIGNOFF_RELEASE ?= 0
ECO_SIGNOFF_CONFIG := signoff/crg_eco.toml
ECO_FINAL := build/crg_eco/final.odb
.PHONY: signoff-frozen signoff-eco
signoff: $(SYNTH_NETLIST) $(BUILD)/final.odb $(BUILD)/final.gds
	$(MAKE) -k -j 2 signoff-frozen signoff-eco

signoff-frozen:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	if [ "$(SIGNOFF_RELEASE)" = 1 ]; then $(MAKE) release-frozen || status=1; fi; \
	$(MAKE) clock_report || status=1; \
	$(MAKE) final-checks || status=1; \
	CHECK_DB=$(BUILD)/final.odb $(MAKE) floorplan_check || status=1; \
	SCAN_ODB=$(BUILD)/final.odb $(MAKE) scan-sim || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) latency || status=1; \
	exit $$status

# The four-state and latency checks run on the RTL, which the ECO leaves as it is, so they serve both levels.
signoff-eco:
	status=0; \
	$(MAKE) eco || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	if [ "$(SIGNOFF_RELEASE)" = 1 ]; then $(MAKE) release-eco || status=1; fi; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-clock-report || status=1; \
	$(MAKE) eco-final-checks || status=1; \
	CHECK_DB=$(ECO_FINAL) $(MAKE) floorplan_check || status=1; \
	SCAN_ODB=$(ECO_FINAL) SCAN_SIM_DIR=build/crg_eco/scan_shift $(MAKE) scan-sim || status=1; \
	exit $$status

# The release bars on the built layouts of both levels, each in its own output folder
.PHONY: release release-frozen release-eco
release:
	$(MAKE) -k -j 2 release-frozen release-eco

release-frozen:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --release --out build/signoff-release/crg

release-eco:
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --release --out build/signoff-release/crg_eco

# Continuous integration: the checks that .ci/run calls
.PHONY: ci
ci:
	bash tests/run_ci.sh
