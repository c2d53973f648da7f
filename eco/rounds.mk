# Engineering change rounds

# Each revision's RTL is the revision before it with a patch from eco/, and its layout starts from
# that revision's routed, filled database. ECO_BASE names the base layout that eco1 starts from.
ECO_REVISIONS := eco1 final
REVISION ?= eco1
ECO_BASE ?= build/flow
ECO_BASE_RTL := $(RTL)

ECO_PREVIOUS_eco1 := $(ECO_BASE)
ECO_PREVIOUS_final := build/eco1
ECO_SOURCE_eco1 := rtl
ECO_SOURCE_final := build/eco1/rtl

ECO_BUILD := build/$(REVISION)
ECO_START := $(ECO_PREVIOUS_$(REVISION))
ECO_RTL := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(ECO_BASE_RTL))
ECO_EDITS := eco/$(REVISION).tcl
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)-$(REVISION).toml

.PHONY: eco-rtl eco-synth eco eco-equiv eco-timing eco-gds check-eco-counts eco-frozen eco-route-checks eco-scan \
        eco-idle-power ci-round signoff-round

# Define the round's rules only outside its own folder
# The base's equivalence and scan checks run on a round's folder with BUILD set to it, and then need
# the base's rules alone, without a second recipe for the same files.
ifneq ($(BUILD),$(ECO_BUILD))

# Patch the revision before into the revision's own RTL folder
define eco_rtl_rule
build/$(1)/rtl/.patched: eco/$(1).patch $(if $(filter eco1,$(1)),$(ECO_BASE_RTL),build/eco1/rtl/.patched)
	rm -rf build/$(1)/rtl
	mkdir -p build/$(1)/rtl
	cp $(patsubst rtl/%,$(ECO_SOURCE_$(1))/%,$(ECO_BASE_RTL)) build/$(1)/rtl/
	cd build/$(1) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/$(1).patch
	touch $$@
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_rtl_rule,$(revision))))
$(ECO_RTL): $(ECO_BUILD)/rtl/.patched
eco-rtl: $(ECO_BUILD)/rtl/.patched

# Synthesize the patched RTL with the base's script, then list the registers that came and went
$(ECO_BUILD)/$(DESIGN).v: $(ECO_BUILD)/rtl/.patched tools/synth.tcl tools/flow.mk $(CONSTRAINTS)
	@mkdir -p $(ECO_BUILD)/synth
	$(SYNTHESIZE) $@ $(ECO_BUILD)/synth $(SDC) $(ECO_RTL) > $(ECO_BUILD)/synth/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synth/synth.log; false)
	@grep -E "^(cells|registers|area|worst slack|inferred clock gates|flops)" $(ECO_BUILD)/synth/synth.log
ECO_FLOPS = grep -oE '^ *sg13g2_s?df[a-z0-9_]+ +[^ ]+' $(1) | awk '{ sub(/^\\/, "", $$2); print $$2 }' | sort
$(ECO_BUILD)/registers.txt: $(ECO_BUILD)/$(DESIGN).v $(ECO_START)/final.v
	$(call ECO_FLOPS,$(ECO_START)/final.v) > $(ECO_BUILD)/registers.start
	$(call ECO_FLOPS,$<) > $(ECO_BUILD)/registers.new
	(comm -13 $(ECO_BUILD)/registers.start $(ECO_BUILD)/registers.new | sed 's/^/new /'; \
	  comm -23 $(ECO_BUILD)/registers.start $(ECO_BUILD)/registers.new | sed 's/^/removed /') > $@
	@echo "registers: $$(grep -c '^new' $@) new, $$(grep -c '^removed' $@) removed"; cat $@
eco-synth: $(ECO_BUILD)/registers.txt

# Synthesize the new logic of a round alone, where the round keeps it as a delta module
# Its inputs are nets of the start's database, so the edits import its cells rather than copy cones
# of a whole new synthesis.
ECO_DELTA_SOURCE := $(wildcard eco/$(REVISION)_delta.sv)
ECO_DELTA := $(if $(ECO_DELTA_SOURCE),$(ECO_BUILD)/delta/$(REVISION)_delta.v)
$(ECO_BUILD)/delta/%_delta.v: eco/%_delta.sv tools/synth_delta.tcl tools/flow.mk
	@mkdir -p $(@D)
	$(SYNTHESIZE_DELTA) $@ $$(sed -n 's/^module \([a-z_]*\).*/\1/p' $<) $< > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@grep -E "^(cells|area)" $(@D)/synth.log

# Build the difference into the start's routed database, then route and fill
$(ECO_BUILD)/final.def: $(ECO_BUILD)/registers.txt $(ECO_START)/final.odb $(ECO_EDITS) $(ECO_DELTA) flow/eco_round.tcl \
                        flow/eco_commands.tcl flow/settings.tcl $(CONSTRAINTS)
	ECO_START=$(ECO_START) ECO_EDITS=$(ECO_EDITS) FLOW_RESULTS=$(ECO_BUILD) \
	  $(LAYOUT) flow/eco_round.tcl > $(ECO_BUILD)/eco_round.log 2>&1 || (tail -20 $(ECO_BUILD)/eco_round.log; false)
	@grep -E "^(start:|new registers|new flop|scan:|gated|added|rerouting|router violations|antenna)" $(ECO_BUILD)/eco_round.log

# Extract the round's parasitics with the base's extraction script
$(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.def flow/extract.tcl $(SETTINGS)
	FLOW_RESULTS=$(ECO_BUILD) $(OPENROAD) flow/extract.tcl > $(ECO_BUILD)/extract.log 2>&1 || (tail -20 $(ECO_BUILD)/extract.log; false)
	@grep "^parasitics of" $(ECO_BUILD)/extract.log
eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.spef $(ECO_BUILD)/final.gds

# The final round starts from the eco1 round
ifeq ($(REVISION),final)
build/eco1/final.def build/eco1/final.odb build/eco1/final.v build/eco1/final.spef &:
	$(MAKE) eco REVISION=eco1
endif

# Prove the round's netlist equal to its patched RTL with the base's equivalence job
eco-equiv: $(ECO_BUILD)/final.def
	$(MAKE) equiv BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)"

# Routed timing of the round by mode, read as the base's timing check reads it
eco-timing: $(ECO_BUILD)/final.spef scripts/mode_timing.tcl $(CONSTRAINTS)
	@status=0; for mode in $(MODES); do \
	  TIMING_MODE=$$mode FLOW_RESULTS=$(ECO_BUILD) $(LAYOUT) scripts/mode_timing.tcl > $(ECO_BUILD)/timing_$$mode.log 2>&1 || status=1; \
	  grep -E "^(FAIL|PENDING|Error)" $(ECO_BUILD)/timing_$$mode.log; cat $(ECO_BUILD)/timing_$$mode.txt; \
	done; exit $$status

# GDS of the round, merged by the base's rule
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/stream_gds.py
	$(KLAYOUT) -r flow/stream_gds.py -rd def_file=$< -rd gds_file=$@ -rd "lef_files=$(GDS_LEFS)" \
	  -rd "cell_gds=$(GDS_CELLS)" -rd technology=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd 'allow_empty=$(GDS_EMPTY)' > $(ECO_BUILD)/gds.log 2>&1 || (grep -v "^Warning" $(ECO_BUILD)/gds.log | tail -20; false)
	@grep -v "^Warning" $(ECO_BUILD)/gds.log | tail -2
eco-gds: $(ECO_BUILD)/final.gds

# Instances added, removed, resized and moved against the start, and once on bounds that the round must break
ECO_CHECKS := $(ECO_BUILD)/checks
check-eco-counts: CHECKS := $(ECO_CHECKS)
check-eco-counts: $(ECO_BUILD)/final.def scripts/check_eco_counts.tcl
	@mkdir -p $(ECO_CHECKS)
	CHECK_START=$(ECO_START)/final.def CHECK_DEF=$< tclsh scripts/check_eco_counts.tcl > $(ECO_CHECKS)/eco_counts.log 2>&1; \
	  status=$$?; grep -vE "^reading" $(ECO_CHECKS)/eco_counts.log; exit $$status
	$(call expect_failure,eco_counts,tests/cases/eco_counts_tight_settings.tcl,CHECK_SETTINGS=tests/cases/eco_counts_tight_settings.tcl CHECK_START=$(ECO_START)/final.def CHECK_DEF=$< tclsh scripts/check_eco_counts.tcl,^FAIL)

# Lock, design and frozen layout of the round's own sign-off configuration
eco-frozen: $(ECO_BUILD)/final.def $(ECO_BUILD)/rtl/.patched
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,frozen --out $(ECO_BUILD)/signoff-frozen -D start=$(ECO_START) -v

# Routed layout against the base's routing rules, and the scan shift through every chain
eco-route-checks: $(ECO_BUILD)/final.spef scripts/check_route.tcl
	CHECK_ODB=$(ECO_BUILD)/final.odb CHECK_SPEF=$(ECO_BUILD)/final.spef CHECK_DRC=$(ECO_BUILD)/eco_route_drc.rpt \
	  $(LAYOUT) scripts/check_route.tcl > $(ECO_BUILD)/route_checks.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|routed slack|  )" $(ECO_BUILD)/route_checks.log; exit $$status
eco-scan: $(ECO_BUILD)/final.def
	$(MAKE) check-scan BUILD=$(ECO_BUILD)

# Idle power of the round's layout against its full load
# The round's layout has no flow stamps, so its files are marked as made for the base's power rules.
eco-idle-power: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.spef
	$(MAKE) check-idle-power BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/final.def -o $(ECO_BUILD)/final.spef

# The round as continuous integration runs it: the edit, its counts, proof, timing and routing, and the
# revision's bench and frozen items
ci-round:
	$(MAKE) eco check-eco-counts eco-equiv eco-timing eco-route-checks REVISION=$(REVISION)
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,frozen --out $(ECO_BUILD)/signoff-ci -D start=$(ECO_START)

# The round's whole sign-off and the project's checks on its layout
# The sign-off runs ahead of the project's checks, as for the base, so that a count over the limit
# does not keep the round from being signed off.
signoff-round:
	$(MAKE) eco REVISION=$(REVISION)
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -D start=$(ECO_START)
	$(MAKE) eco-equiv check-eco-counts eco-scan eco-idle-power REVISION=$(REVISION)

endif
