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
ECO_PATCH_eco1 := eco/eco1.patch
ECO_PATCH_final := eco/final.patch

ECO_BUILD := build/$(REVISION)
ECO_STAMPS := $(ECO_BUILD)/round_stamps
ECO_START := $(ECO_PREVIOUS_$(REVISION))
ECO_RTL := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(ECO_BASE_RTL))
ECO_EDITS := eco/$(REVISION).tcl
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)-$(REVISION).toml

.PHONY: eco-bench eco-rtl eco-synth eco eco-equiv eco-timing eco-gds check-eco-counts eco-names eco-frozen eco-route-checks \
        eco-clocks eco-ports eco-scan eco-idle-power eco-simulation ci-round signoff-round

# Define the round's rules only outside its own folder
# The base's equivalence and scan checks run on a round's folder with BUILD set to it, and then need
# the base's rules alone, without a second recipe for the same files.
ifneq ($(BUILD),$(ECO_BUILD))

# Each step of a round is redone when the content of its inputs changes, not their dates, as the
# base's stages are (record_inputs). A fresh checkout beside the same build folder then redoes nothing.
# The round's records stand apart from the base's stamps, whose rules also run on a round's folder.

# Patch the revision before into the revision's own RTL folder
# The 150 MHz grade patches the final revision's RTL by the same rule.
define eco_rtl_rule
build/$(1)/round_stamps/rtl.inputs: $(ECO_PATCH_$(1)) $(patsubst rtl/%,$(ECO_SOURCE_$(1))/%,$(ECO_BASE_RTL)) FORCE
	$$(record_inputs)
build/$(1)/rtl/.patched: build/$(1)/round_stamps/rtl.inputs
	rm -rf build/$(1)/rtl
	mkdir -p build/$(1)/rtl
	cp $(patsubst rtl/%,$(ECO_SOURCE_$(1))/%,$(ECO_BASE_RTL)) build/$(1)/rtl/
	cd build/$(1) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH_$(1))
	touch $$@
$(patsubst rtl/%,build/$(1)/rtl/%,$(ECO_BASE_RTL)): build/$(1)/rtl/.patched
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_rtl_rule,$(revision))))
eco-rtl: $(ECO_BUILD)/rtl/.patched

# Synthesize the patched RTL with the base's script, then list the registers that came and went
$(ECO_STAMPS)/synth.inputs: $(ECO_RTL) tools/synth.tcl tools/flow.mk $(CONSTRAINTS) FORCE
	$(record_inputs)
$(ECO_BUILD)/$(DESIGN).v: $(ECO_STAMPS)/synth.inputs
	@mkdir -p $(ECO_BUILD)/synth
	$(SYNTHESIZE) $@ $(ECO_BUILD)/synth $(SDC) $(ECO_RTL) > $(ECO_BUILD)/synth/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synth/synth.log; false)
	@grep -E "^(cells|registers|area|worst slack|inferred clock gates|flops)" $(ECO_BUILD)/synth/synth.log
ECO_FLOPS = grep -oE '^ *sg13g2_s?df[a-z0-9_]+ +[^ ]+' $(1) | awk '{ sub(/^\\/, "", $$2); print $$2 }' | sort
$(ECO_STAMPS)/registers.inputs: $(ECO_BUILD)/$(DESIGN).v $(ECO_START)/final.v FORCE
	$(record_inputs)
$(ECO_BUILD)/registers.txt: $(ECO_STAMPS)/registers.inputs
	$(call ECO_FLOPS,$(ECO_START)/final.v) > $(ECO_BUILD)/registers.start
	$(call ECO_FLOPS,$(ECO_BUILD)/$(DESIGN).v) > $(ECO_BUILD)/registers.new
	(comm -13 $(ECO_BUILD)/registers.start $(ECO_BUILD)/registers.new | sed 's/^/new /'; \
	  comm -23 $(ECO_BUILD)/registers.start $(ECO_BUILD)/registers.new | sed 's/^/removed /') > $@
	@echo "registers: $$(grep -c '^new' $@) new, $$(grep -c '^removed' $@) removed"; cat $@
eco-synth: $(ECO_BUILD)/registers.txt

# Synthesize the new logic of a round alone, where the round keeps it as a delta module
# Its inputs are nets of the start's database, so the edits import its cells rather than copy cones
# of a whole new synthesis.
ECO_DELTA_SOURCE := $(wildcard eco/$(REVISION)_delta.sv)
ECO_DELTA := $(if $(ECO_DELTA_SOURCE),$(ECO_BUILD)/delta/$(REVISION)_delta.v)
ifneq ($(ECO_DELTA),)
ECO_DELTA_SDC := eco/$(REVISION)_delta.sdc
$(ECO_STAMPS)/delta.inputs: $(ECO_DELTA_SOURCE) $(ECO_DELTA_SDC) tools/synth_delta.tcl tools/flow.mk FORCE
	$(record_inputs)
$(ECO_DELTA): $(ECO_STAMPS)/delta.inputs
	@mkdir -p $(@D)
	$(SYNTHESIZE_DELTA) $@ $$(sed -n '0,/^module/s/^module \([a-z_]*\).*/\1/p' $(ECO_DELTA_SOURCE)) $(ECO_DELTA_SDC) \
	  $(ECO_DELTA_SOURCE) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@grep -E "^(cells|area|worst slack)" $(@D)/synth.log
	@awk '/^module /{ part = $$2; sub(/\(.*/, "", part) } /^ *sg13g2_/ && $$1 !~ /^sg13g2_buf_/ { count[part]++ } \
	  END { for (part in count) printf "part %s: %d cells without buffers\n", part, count[part] }' \
	  $(ECO_BUILD)/delta/$(REVISION)_delta_parts.v | sort
endif

# Build the difference into the start's routed database, then route and fill
$(ECO_STAMPS)/round.inputs: $(ECO_BUILD)/registers.txt $(ECO_START)/final.odb $(ECO_EDITS) $(ECO_DELTA) flow/eco_round.tcl \
                            flow/eco_commands.tcl flow/settings.tcl $(CONSTRAINTS) FORCE
	$(record_inputs)
$(ECO_BUILD)/final.def: $(ECO_STAMPS)/round.inputs
	ECO_START=$(ECO_START) ECO_EDITS=$(ECO_EDITS) FLOW_RESULTS=$(ECO_BUILD) \
	  $(LAYOUT) flow/eco_round.tcl > $(ECO_BUILD)/eco_round.log 2>&1 || (tail -20 $(ECO_BUILD)/eco_round.log; false)
	@grep -E "^(start:|new registers|new flop|scan:|gated|added|clock reach|rerouting|router violations|antenna)" \
	  $(ECO_BUILD)/eco_round.log

# Extract the round's parasitics with the base's extraction script
$(ECO_STAMPS)/extract.inputs: $(ECO_BUILD)/final.def flow/extract.tcl $(SETTINGS) FORCE
	$(record_inputs)
$(ECO_BUILD)/final.spef: $(ECO_STAMPS)/extract.inputs
	FLOW_RESULTS=$(ECO_BUILD) $(OPENROAD) flow/extract.tcl > $(ECO_BUILD)/extract.log 2>&1 || (tail -20 $(ECO_BUILD)/extract.log; false)
	@grep "^parasitics of" $(ECO_BUILD)/extract.log
eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.spef $(ECO_BUILD)/final.gds

# The final round starts from the eco1 round, which its own stamps keep or redo
ifeq ($(REVISION),final)
build/eco1/final.def build/eco1/final.odb build/eco1/final.v build/eco1/final.spef &: FORCE
	$(MAKE) eco REVISION=eco1
endif

# Prove the round's netlist equal to its patched RTL with the base's equivalence job
eco-equiv: $(ECO_BUILD)/final.def
	$(MAKE) equiv BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)"

# Parasitics of every loaded net, read from the DEF by the reader that sign-off uses
# The layout tool's reader also matches layout names that the extraction spelled otherwise, so the
# round's timing and route checks agree with sign-off only where this check passes.
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_PARASITICS_CHECK = CHECK_DEF=$(1) CHECK_SPEF=$(ECO_BUILD)/final_slow.spef $(OPENROAD) scripts/check_parasitics.tcl
$(ECO_CHECKS)/parasitics.pass: $(ECO_BUILD)/final.spef scripts/check_parasitics.tcl
	@mkdir -p $(ECO_CHECKS)
	@rm -f $@
	$(call ECO_PARASITICS_CHECK,$(ECO_BUILD)/final.def) > $(ECO_CHECKS)/parasitics.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|  )" $(ECO_CHECKS)/parasitics.log; exit $$status
	@touch $@

# Routed timing of the round by mode, read as the base's timing check reads it, once sign-off's reader
# has found every net's parasitics
eco-timing: $(ECO_CHECKS)/parasitics.pass $(ECO_BUILD)/final.spef scripts/mode_timing.tcl $(CONSTRAINTS)
	@status=0; for mode in $(MODES); do \
	  TIMING_MODE=$$mode FLOW_RESULTS=$(ECO_BUILD) $(LAYOUT) scripts/mode_timing.tcl > $(ECO_BUILD)/timing_$$mode.log 2>&1 || status=1; \
	  grep -E "^(FAIL|PENDING|Error)" $(ECO_BUILD)/timing_$$mode.log; cat $(ECO_BUILD)/timing_$$mode.txt; \
	done; exit $$status

# GDS of the round, merged by the base's rule
$(ECO_STAMPS)/gds.inputs: $(ECO_BUILD)/final.def flow/stream_gds.py FORCE
	$(record_inputs)
$(ECO_BUILD)/final.gds: $(ECO_STAMPS)/gds.inputs
	$(KLAYOUT) -r flow/stream_gds.py -rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$@ -rd "lef_files=$(GDS_LEFS)" \
	  -rd "cell_gds=$(GDS_CELLS)" -rd technology=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd 'allow_empty=$(GDS_EMPTY)' > $(ECO_BUILD)/gds.log 2>&1 || (grep -v "^Warning" $(ECO_BUILD)/gds.log | tail -20; false)
	@grep -v "^Warning" $(ECO_BUILD)/gds.log | tail -2
eco-gds: $(ECO_BUILD)/final.gds

# Instances added, removed, resized and moved against the start, and once on bounds that the round must break
check-eco-counts: CHECKS := $(ECO_CHECKS)
check-eco-counts: $(ECO_BUILD)/final.def scripts/check_eco_counts.tcl
	@mkdir -p $(ECO_CHECKS)
	CHECK_START=$(ECO_START)/final.def CHECK_DEF=$< tclsh scripts/check_eco_counts.tcl > $(ECO_CHECKS)/eco_counts.log 2>&1; \
	  status=$$?; grep -vE "^reading" $(ECO_CHECKS)/eco_counts.log; exit $$status
	$(call expect_failure,eco_counts,tests/cases/eco_counts_tight_settings.tcl,CHECK_SETTINGS=tests/cases/eco_counts_tight_settings.tcl CHECK_START=$(ECO_START)/final.def CHECK_DEF=$< tclsh scripts/check_eco_counts.tcl,^FAIL)

# Names of the new instances and nets against the base's, and once on the round's layout with its new
# registers named with bare brackets, as the first final round named them
$(ECO_CHECKS)/names_unescaped.def: $(ECO_BUILD)/final.def $(ECO_BUILD)/registers.txt tests/cases/eco_names_unescaped.tcl
	@mkdir -p $(@D)
	tclsh tests/cases/eco_names_unescaped.tcl $(ECO_BUILD)/final.def $(ECO_BUILD)/registers.txt $@
eco-names: CHECKS := $(ECO_CHECKS)
eco-names: $(ECO_BUILD)/final.def $(ECO_CHECKS)/names_unescaped.def scripts/check_eco_names.tcl
	CHECK_START=$(ECO_START)/final.def CHECK_DEF=$< tclsh scripts/check_eco_names.tcl > $(ECO_CHECKS)/eco_names.log 2>&1; \
	  status=$$?; grep -vE "^reading" $(ECO_CHECKS)/eco_names.log; exit $$status
	$(call expect_failure,eco_names,tests/cases/eco_names_unescaped.tcl,CHECK_START=$(ECO_START)/final.def CHECK_DEF=$(ECO_CHECKS)/names_unescaped.def tclsh scripts/check_eco_names.tcl,^FAIL)

# Lock, design and frozen layout of the round's own sign-off configuration
eco-frozen: $(ECO_BUILD)/final.def $(ECO_BUILD)/rtl/.patched
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,frozen --out $(ECO_BUILD)/signoff-frozen -D start=$(ECO_START) -v

# Routed layout against the base's routing rules and sign-off's reading of its parasitics, the latter
# once on the layout with bare brackets in its new registers' names
eco-route-checks: CHECKS := $(ECO_CHECKS)
eco-route-checks: $(ECO_CHECKS)/parasitics.pass $(ECO_CHECKS)/names_unescaped.def scripts/check_route.tcl
	@grep -E "^(PASS|FAIL)" $(ECO_CHECKS)/parasitics.log
	$(call expect_failure,parasitics,tests/cases/eco_names_unescaped.tcl,$(call ECO_PARASITICS_CHECK,$(ECO_CHECKS)/names_unescaped.def),^FAIL .* partial parasitics)
	CHECK_ODB=$(ECO_BUILD)/final.odb CHECK_SPEF=$(ECO_BUILD)/final.spef CHECK_DRC=$(ECO_BUILD)/eco_route_drc.rpt \
	  $(LAYOUT) scripts/check_route.tcl > $(ECO_BUILD)/route_checks.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|routed slack|  )" $(ECO_BUILD)/route_checks.log; exit $$status

# Clock tree of the round on its extracted wires at the slow corner, with the slew at each new
# register, and once with the leaves of the new registers stretched as far as the first final round's
ECO_CLOCK_CHECK = CHECK_DEF=$(ECO_BUILD)/final.def CHECK_SPEF=$(1) CHECK_NEW_REGISTERS=$(ECO_BUILD)/registers.txt \
                  CHECK_REPORT=$(2) $(OPENROAD) scripts/clock_report.tcl
eco-clocks: CHECKS := $(ECO_CHECKS)
eco-clocks: $(ECO_BUILD)/final.spef $(ECO_BUILD)/registers.txt scripts/clock_report.tcl tests/cases/eco_leaf_stretched.py
	@mkdir -p $(ECO_CHECKS)
	$(call ECO_CLOCK_CHECK,$(ECO_BUILD)/final_slow.spef,$(ECO_BUILD)/clock_report.txt) > $(ECO_CHECKS)/clocks.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|clock|new sink|  )" $(ECO_CHECKS)/clocks.log; exit $$status
	python3 tests/cases/eco_leaf_stretched.py $(ECO_BUILD)/final_slow.spef $(ECO_BUILD)/registers.txt $(ECO_CHECKS)/leaf_stretched.spef
	$(call expect_failure,eco_clocks,tests/cases/eco_leaf_stretched.py,$(call ECO_CLOCK_CHECK,$(ECO_CHECKS)/leaf_stretched.spef,$(ECO_CHECKS)/clock_report_bad.txt),^FAIL clock pin slew)
	rm -f $(ECO_CHECKS)/leaf_stretched.spef

# Flat timing at every port of the round against its start, in each mode and corner of the hand-off
# check, and once against a start whose scan_en hold is 50 ps better
# Each revision's figures are made in its own folder, whose layout is marked as made.
ECO_PORTS_CHECK = CHECK_CORNER=$(1) CHECK_START_FLAT=$(2) CHECK_ROUND_FLAT=$(ECO_BUILD)/checks/ports/flat_$(1).txt \
                  CHECK_NETLIST=$(ECO_BUILD)/final.v CHECK_SPEF=$(ECO_BUILD)/$(HANDOFF_SPEF_$(1)) $(OPENROAD) scripts/check_port_timing.tcl
eco-ports: CHECKS := $(ECO_CHECKS)
eco-ports: $(ECO_BUILD)/final.spef scripts/check_port_timing.tcl tests/cases/port_timing_start_better.py
	@mkdir -p $(ECO_CHECKS)
	$(foreach revision,$(ECO_START) $(ECO_BUILD),$(MAKE) port-timing BUILD=$(revision) REVISION=$(notdir $(revision)) \
	  -o $(revision)/final.def -o $(revision)/final.spef &&) true
	@status=0; $(foreach corner,$(HANDOFF_CORNERS), \
	  $(call ECO_PORTS_CHECK,$(corner),$(ECO_START)/checks/ports/flat_$(corner).txt) > $(ECO_CHECKS)/ports_$(corner).log 2>&1 || status=1; \
	  grep -E "^(comparing|held|MISS|other|  [a-z]|PASS|FAIL)" $(ECO_CHECKS)/ports_$(corner).log;) exit $$status
	python3 tests/cases/port_timing_start_better.py $(ECO_BUILD)/checks/ports/flat_slow_1p08V_125C.txt $(ECO_CHECKS)/ports_start_better.txt
	$(call expect_failure,eco_ports,tests/cases/port_timing_start_better.py,$(call ECO_PORTS_CHECK,slow_1p08V_125C,$(ECO_CHECKS)/ports_start_better.txt),^FAIL the round worsens scan_en hold)

# Scan shift through every chain
eco-scan: $(ECO_BUILD)/final.def
	$(MAKE) check-scan BUILD=$(ECO_BUILD)

# Idle power of the round's layout against its full load
# The round's layout has no flow stamps, so its files are marked as made for the base's power rules.
eco-idle-power: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.spef
	$(MAKE) check-idle-power BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/final.def -o $(ECO_BUILD)/final.spef

# The round as continuous integration runs it: the edit, its counts, names, proof, timing, routing,
# clock tree and port timing, the four-state check and the simulator's bench runs on its RTL, and the
# revision's frozen items; eco-bench runs the revision's bench beside it
ci-round:
	$(MAKE) eco check-eco-counts eco-names eco-equiv eco-timing eco-route-checks eco-clocks eco-ports eco-simulation REVISION=$(REVISION)
	$(MAKE) eco-frozen REVISION=$(REVISION)

# Lock, design and bench of the revision's own sign-off configuration, which need its RTL alone
eco-bench: $(ECO_BUILD)/rtl/.patched
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(ECO_BUILD)/signoff-bench-ci -D start=$(ECO_START) \
	  $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

# The project's checks of a signed-off round, as make signoff runs them
ECO_SIGNOFF_CHECKS := eco-equiv check-eco-counts eco-names eco-clocks eco-ports eco-scan eco-idle-power eco-simulation

# Four-state check and the simulator's run of the bench on the round's RTL
# The bench runs the base's workload and the revision's own run, with the revision's defines as sign-off
# builds it.
ECO_DEFINES_eco1 := REVISION_ECO1
ECO_DEFINES_final := REVISION_ECO1 REVISION_FINAL
ECO_SIMULATION = $(MAKE) $(1) SIM_RTL="$(ECO_RTL)" SIM_BUILD=$(ECO_BUILD)/tb SIM_DEFINES="$(ECO_DEFINES_$(REVISION))"
eco-simulation: $(ECO_BUILD)/rtl/.patched
	$(call ECO_SIMULATION,sim-xcheck)
	$(call ECO_SIMULATION,sim-bench-four-state SIM_FOUR_STATE_RUN=workload)
	$(call ECO_SIMULATION,sim-bench-four-state SIM_FOUR_STATE_RUN=eco)

# The round's whole sign-off and the project's checks on its layout
# The sign-off runs ahead of the project's checks, as for the base, so that a count over the limit
# does not keep the round from being signed off.
signoff-round:
	$(MAKE) eco REVISION=$(REVISION)
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --record -D start=$(ECO_START)
	$(MAKE) -k $(ECO_SIGNOFF_CHECKS) REVISION=$(REVISION)

endif
