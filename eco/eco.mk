# Kit-update ECO of crg

FROZEN_ODB ?= build/crg/final.odb
ECO_BUILD ?= build/crg_eco
ECO_THREADS ?= 8
ECO_CHANGE_FRACTION ?= 0.10
FLOW_CONFIG ?= flow/config.tcl
OPENROAD ?= openroad
ECO_PYTHON ?= python3
ECO_STAMPS := $(ECO_BUILD)/stamps
# The ECO writes its folder of its own; its hold stage writes the level's final views in ECO_BUILD
ECO_RUN := $(ECO_BUILD)/run

# Kit files, named by the flow configuration
ECO_KIT_PATHS := $(shell printf 'source $(FLOW_CONFIG); puts "$$tech_lef [file join $$kit_dir libs.tech librelane openrcx IHP_rcx_patterns.rules]"' | tclsh)
ECO_TECH_LEF := $(word 1,$(ECO_KIT_PATHS))
ECO_KIT_RULES := $(word 2,$(ECO_KIT_PATHS))
ECO_RULES := $(ECO_BUILD)/rcx_update.rules
ECO_CORNER_RULES := $(ECO_BUILD)/rcx_update_slow.rules $(ECO_BUILD)/rcx_update_fast.rules
ECO_ALL_LAYERS := Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2

.PHONY: eco eco-rules eco-rules-check eco-rules-bad eco-changes-check eco-changes-bad eco-banned-check eco-force

eco: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v $(ECO_BUILD)/changes.csv $(ECO_CORNER_RULES)
	$(call RUN_TIME,eco change limit) $(ECO_PYTHON) eco/check_changes.py $(ECO_BUILD)/changes.csv \
	  --fraction $(ECO_CHANGE_FRACTION)

eco-rules: $(ECO_RULES)

# Content stamps
# As in the Makefile, a stamp is rewritten only when the hash of its inputs or settings changes. The frozen
# database is hashed here rather than named as a prerequisite, so that make never rebuilds it.
$(ECO_STAMPS)/%.sha256: eco-force
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	{ echo "# Content stamp written by eco/eco.mk"; echo "$(ECO_STAMP_SETTINGS_$*)"; sha256sum $(ECO_STAMP_INPUTS_$*); } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "make: inputs of eco $* changed"; fi

ECO_STAMP_INPUTS_rules := eco/scale_rules.py $(ECO_KIT_RULES) $(ECO_TECH_LEF)
ECO_STAMP_INPUTS_run := $(FROZEN_ODB) $(ECO_STAMPS)/rules.sha256 eco/eco.tcl eco/banned_cells.tcl eco/corner_slack.tcl eco/hold_sites.tcl \
	eco/stream_gds.py \
	$(FLOW_CONFIG) flow/stage_report.tcl constraints/crg_func.sdc constraints/crg_flow.sdc
ECO_STAMP_SETTINGS_run := ECO_THREADS=$(ECO_THREADS) ECO_CHANGE_FRACTION=$(ECO_CHANGE_FRACTION)
$(ECO_STAMPS)/run.sha256: $(ECO_STAMPS)/rules.sha256
ECO_STAMP_INPUTS_hold := $(ECO_STAMPS)/run.sha256 eco/hold.tcl eco/corner_slack.tcl eco/stream_gds.py flow/reroute.tcl \
	flow/extract.tcl flow/stage_report.tcl $(FLOW_CONFIG) constraints/crg_flow.sdc
ECO_STAMP_SETTINGS_hold := ECO_THREADS=$(ECO_THREADS)
$(ECO_STAMPS)/hold.sha256: $(ECO_STAMPS)/run.sha256

# Scale the kit's extraction rules for Metal1 to Metal5
$(ECO_RULES): $(ECO_STAMPS)/rules.sha256
	$(ECO_PYTHON) eco/scale_rules.py $(ECO_KIT_RULES) $@ --tech-lef $(ECO_TECH_LEF)

# Spread the updated rules to the slow and fast corners
# Sign-off takes a project's own rules as given, without the 1.12 and 0.88 capacitance spread that it applies
# to the kit's nominal rules, so each corner gets a copy with its spread on every layer.
$(ECO_BUILD)/rcx_update_slow.rules: $(ECO_RULES)
	$(ECO_PYTHON) eco/scale_rules.py $(ECO_RULES) $@ --tech-lef $(ECO_TECH_LEF) --scale 1.12 --layers $(ECO_ALL_LAYERS)

$(ECO_BUILD)/rcx_update_fast.rules: $(ECO_RULES)
	$(ECO_PYTHON) eco/scale_rules.py $(ECO_RULES) $@ --tech-lef $(ECO_TECH_LEF) --scale 0.88 --layers $(ECO_ALL_LAYERS)

# Show that the rules scale Metal1 to Metal5 and nothing else, term by term and on extracted nets
eco-rules-check: $(ECO_RULES)
	$(ECO_PYTHON) eco/check_rules_terms.py $(ECO_KIT_RULES) $(ECO_RULES)
	FLOW_CONFIG=$(FLOW_CONFIG) THREADS=$(ECO_THREADS) UPDATED_RULES=$(ECO_RULES) FROZEN_ODB=$(FROZEN_ODB) CHECK_DIR=$(ECO_BUILD)/rules_check \
	  $(OPENROAD) -exit -no_init eco/check_rules_extract.tcl

# Show that both checks reject bad rules
eco-rules-bad:
	THREADS=$(ECO_THREADS) FROZEN_ODB=$(FROZEN_ODB) CHECK_SCRATCH=$(ECO_BUILD)/rules_bad \
	  KIT_RULES=$(ECO_KIT_RULES) TECH_LEF=$(ECO_TECH_LEF) bash tests/eco_rules/bad_input.sh

# Run the ECO on the frozen database
$(ECO_RUN)/final.odb: $(ECO_STAMPS)/run.sha256 $(ECO_RULES)
	mkdir -p $(ECO_RUN)/logs
	FLOW_CONFIG=$(FLOW_CONFIG) FROZEN_ODB=$(FROZEN_ODB) ECO_BUILD=$(ECO_RUN) ECO_RULES=$(ECO_RULES) \
	  ECO_CHANGE_FRACTION=$(ECO_CHANGE_FRACTION) THREADS=$(ECO_THREADS) \
	  $(call RUN_TIME,eco) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) -log $(ECO_RUN)/logs/eco.log \
	  eco/eco.tcl

$(ECO_RUN)/changes.csv: $(ECO_RUN)/final.odb
	test -s $@

# Repair hold once more with one corner loaded, as sign-off times it, and write the level's final views
# The ECO's rounds judge hold with the three corners loaded and its electrical steps add buffers unchecked
# (eco/hold.tcl).
$(ECO_BUILD)/final.odb: $(ECO_STAMPS)/hold.sha256 $(ECO_RUN)/final.odb $(ECO_RUN)/changes.csv $(ECO_RULES)
	mkdir -p $(ECO_BUILD)/logs
	FLOW_CONFIG=$(FLOW_CONFIG) ECO_RUN=$(ECO_RUN) ECO_BUILD=$(ECO_BUILD) ECO_RULES=$(ECO_RULES) THREADS=$(ECO_THREADS) \
	  $(call RUN_TIME,eco hold) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) -log $(ECO_BUILD)/logs/eco_hold.log \
	  eco/hold.tcl

$(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v $(ECO_BUILD)/changes.csv: $(ECO_BUILD)/final.odb
	test -s $@

# Check the change list against the limit, and show that the check rejects bad lists
eco-changes-check:
	$(ECO_PYTHON) eco/check_changes.py $(ECO_BUILD)/changes.csv --fraction $(ECO_CHANGE_FRACTION)

eco-changes-bad:
	bash tests/eco_changes/bad_input.sh

# Replace one cell of each banned class in a test netlist and compare the functions
eco-banned-check:
	FLOW_CONFIG=$(FLOW_CONFIG) CHECK_SCRATCH=$(ECO_BUILD)/banned_check bash tests/eco_banned/run.sh
