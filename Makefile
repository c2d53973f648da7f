# Lampung-BIST implementation

DESIGN := lampung_bist
BUILD ?= build/flow
RTL ?= $(if $(wildcard rtl/files.f),$(shell grep -v '^\#' rtl/files.f),$(sort $(wildcard rtl/*.sv)))
SDC := constraints/flow.sdc
# The grade's constraints stand beside the base's and stay out of its stage records
CONSTRAINTS := $(filter-out constraints/grade_%,$(wildcard constraints/*.sdc))
SETTINGS := flow/settings.tcl
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
STAMPS := $(BUILD)/stamps

include tools/flow.mk
include tools/sim.mk

export FLOW_RESULTS := $(BUILD)
export FLOW_NETLIST := $(BUILD)/$(DESIGN).v
export FLOW_SDC := $(SDC)

.PHONY: port-timing signoff release ci bench regress xcheck check-targets-bad all synth floorplan place cts global-route route final timing gds check-parasitics route-checks equiv checks check-utilization check-tm2 check-clocks check-scan check-scan-enable check-eco-room check-mutant-proofs early check-targets picture clean FORCE
all: gds

# Record the content of a stage's inputs; the file changes only when they do
# Each make writes its own temporary file, so that parts of continuous integration that run side by side
# can read the same records.
define record_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis
$(STAMPS)/synth.inputs: $(RTL) tools/synth.tcl tools/flow.mk $(CONSTRAINTS) FORCE
	$(record_inputs)
$(BUILD)/$(DESIGN).v: $(STAMPS)/synth.inputs
	@mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $@ $(BUILD)/synth $(SDC) $(RTL) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; false)
	@grep -E "^(cells|registers|area|worst slack|total negative slack|inferred clock gates|flops)" $(BUILD)/synth/synth.log
synth: $(BUILD)/$(DESIGN).v

# Layout stages, each redone when its script, the settings or the stage before it change
# A stage reads the database of the one before, which holds more than its DEF, so both are hashed.
$(BUILD)/%.odb: $(BUILD)/%.def
	@test -f $@
$(STAMPS)/1_floorplan.inputs: $(BUILD)/$(DESIGN).v flow/floorplan.tcl $(SETTINGS) $(CONSTRAINTS) tools/flow.mk FORCE
	$(record_inputs)
$(STAMPS)/2_scan_swap.inputs: $(BUILD)/1_floorplan.def $(BUILD)/1_floorplan.odb flow/scan_swap.tcl $(SETTINGS) FORCE
	$(record_inputs)
$(STAMPS)/3_power_grid.inputs: $(BUILD)/2_scan_swap.def $(BUILD)/2_scan_swap.odb flow/power_grid.tcl $(SETTINGS) FORCE
	$(record_inputs)
$(STAMPS)/4_global_place.inputs: $(BUILD)/3_power_grid.def $(BUILD)/3_power_grid.odb flow/global_place.tcl $(SETTINGS) FORCE
	$(record_inputs)
$(STAMPS)/5_scan_stitch.inputs: $(BUILD)/4_global_place.def $(BUILD)/4_global_place.odb flow/scan_stitch.tcl $(SETTINGS) FORCE
	$(record_inputs)
$(STAMPS)/6_place.inputs: $(BUILD)/5_scan_stitch.def $(BUILD)/5_scan_stitch.odb flow/detail_place.tcl $(SETTINGS) $(CONSTRAINTS) FORCE
	$(record_inputs)
$(STAMPS)/7_clock_tree.inputs: $(BUILD)/6_place.def $(BUILD)/6_place.odb flow/clock_tree.tcl $(SETTINGS) $(CONSTRAINTS) FORCE
	$(record_inputs)
$(STAMPS)/8_global_route.inputs: $(BUILD)/7_clock_tree.def $(BUILD)/7_clock_tree.odb flow/global_route.tcl $(SETTINGS) $(CONSTRAINTS) FORCE
	$(record_inputs)
$(STAMPS)/9_route.inputs: $(BUILD)/8_global_route.def $(BUILD)/8_global_route.odb flow/detail_route.tcl $(SETTINGS) FORCE
	$(record_inputs)
$(STAMPS)/final.inputs: $(BUILD)/9_route.def $(BUILD)/9_route.odb flow/final.tcl $(SETTINGS) FORCE
	$(record_inputs)

$(BUILD)/1_floorplan.def: $(STAMPS)/1_floorplan.inputs
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/1_floorplan.log 2>&1 || (tail -20 $(BUILD)/1_floorplan.log; false)
$(BUILD)/2_scan_swap.def: $(STAMPS)/2_scan_swap.inputs
	$(LAYOUT) flow/scan_swap.tcl > $(BUILD)/2_scan_swap.log 2>&1 || (tail -20 $(BUILD)/2_scan_swap.log; false)
$(BUILD)/3_power_grid.def: $(STAMPS)/3_power_grid.inputs
	$(LAYOUT) flow/power_grid.tcl > $(BUILD)/3_power_grid.log 2>&1 || (tail -20 $(BUILD)/3_power_grid.log; false)
$(BUILD)/4_global_place.def: $(STAMPS)/4_global_place.inputs
	$(LAYOUT) flow/global_place.tcl > $(BUILD)/4_global_place.log 2>&1 || (tail -20 $(BUILD)/4_global_place.log; false)
$(BUILD)/5_scan_stitch.def: $(STAMPS)/5_scan_stitch.inputs
	$(LAYOUT) flow/scan_stitch.tcl > $(BUILD)/5_scan_stitch.log 2>&1 || (tail -20 $(BUILD)/5_scan_stitch.log; false)
$(BUILD)/6_place.def: $(STAMPS)/6_place.inputs
	$(LAYOUT) flow/detail_place.tcl > $(BUILD)/6_place.log 2>&1 || (tail -20 $(BUILD)/6_place.log; false)
	@grep -E "^(worst slack|tns|Design area)" $(BUILD)/6_place.log

$(BUILD)/7_clock_tree.def: $(STAMPS)/7_clock_tree.inputs
	$(LAYOUT) flow/clock_tree.tcl > $(BUILD)/7_clock_tree.log 2>&1 || (tail -20 $(BUILD)/7_clock_tree.log; false)
	@grep -E "^(worst slack|tns|Design area)" $(BUILD)/7_clock_tree.log
$(BUILD)/8_global_route.def: $(STAMPS)/8_global_route.inputs
	$(LAYOUT) flow/global_route.tcl > $(BUILD)/8_global_route.log 2>&1 || (tail -20 $(BUILD)/8_global_route.log; false)
	@grep -E "^(worst slack|tns|Design area)|GRT-0096|overflow" $(BUILD)/8_global_route.log | tail -8
$(BUILD)/9_route.def: $(STAMPS)/9_route.inputs
	$(LAYOUT) flow/detail_route.tcl > $(BUILD)/9_route.log 2>&1 || (tail -20 $(BUILD)/9_route.log; false)
	@grep -E "^router violations" $(BUILD)/9_route.log
$(BUILD)/final.def: $(STAMPS)/final.inputs
	$(LAYOUT) flow/final.tcl > $(BUILD)/final.log 2>&1 || (tail -20 $(BUILD)/final.log; false)

# Parasitics of the final layout, extracted from its DEF at the three corners
$(BUILD)/final.spef: $(BUILD)/final.def flow/extract.tcl $(SETTINGS)
	$(OPENROAD) flow/extract.tcl > $(BUILD)/extract.log 2>&1 || (tail -20 $(BUILD)/extract.log; false)
	@grep "^parasitics of" $(BUILD)/extract.log

# Routed timing by mode, setup at the slow corner and hold at both
MODES := func shift capture
# A mode fails on negative slack that signoff/pending does not list
timing: $(BUILD)/final.spef scripts/mode_timing.tcl $(CONSTRAINTS)
	@status=0; for mode in $(MODES); do \
	  TIMING_MODE=$$mode $(LAYOUT) scripts/mode_timing.tcl > $(BUILD)/timing_$$mode.log 2>&1 || status=1; \
	  grep -E "^(FAIL|PENDING|Error)" $(BUILD)/timing_$$mode.log; cat $(BUILD)/timing_$$mode.txt; \
	done; exit $$status

# GDS merged from the kit's cell and SRAM layouts
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(KIT_SRAM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(KIT_SRAM)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
             $(KIT_SRAM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
GDS_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$
$(BUILD)/final.gds: $(BUILD)/final.def flow/stream_gds.py
	$(KLAYOUT) -r flow/stream_gds.py -rd def_file=$< -rd gds_file=$@ -rd "lef_files=$(GDS_LEFS)" \
	  -rd "cell_gds=$(GDS_CELLS)" -rd technology=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd 'allow_empty=$(GDS_EMPTY)' > $(BUILD)/gds.log 2>&1 || (grep -v "^Warning" $(BUILD)/gds.log | tail -20; false)
	@grep -v "^Warning" $(BUILD)/gds.log | tail -2
gds: $(BUILD)/final.gds

# Hand-off views for chip integration
# BUILD names the routed layout and HANDOFF_RTL the RTL of the same revision (make final-handoff).
HANDOFF := $(BUILD)/handoff
HANDOFF_RTL ?= rtl
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift capture
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.gds .v .lef $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_CORNERS:%=_%.lib) \
                   $(HANDOFF_MODES:%=_%.sdc) _registers.csv)
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_SCRIPTS := flow/handoff.tcl flow/corners.tcl $(SETTINGS)

# Each view is redone when the layout's content changes, not its date
# A caller may mark the layout's files as made (-o), which also keeps make from comparing their dates,
# so the views follow a record of their content.
HANDOFF_LAYOUT := $(HANDOFF)/stamps/layout.inputs
$(HANDOFF_LAYOUT): $(addprefix $(BUILD)/,final.def final.gds final.spef final_slow.spef final_fast.spef) FORCE
	$(record_inputs)

$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF_LOGS)
	cp $(BUILD)/final.gds $@
$(HANDOFF)/$(DESIGN).v: $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF_LOGS)
	cp $(BUILD)/final.v $@

# Parasitics by corner, the typical corner on the nominal extraction
HANDOFF_SPEF_slow_1p08V_125C := final_slow.spef
HANDOFF_SPEF_typ_1p20V_25C := final.spef
HANDOFF_SPEF_fast_1p32V_m40C := final_fast.spef
$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF_LOGS)
	cp $(BUILD)/$(HANDOFF_SPEF_$*) $@

$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_STEP=abstract $(LAYOUT) flow/handoff.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 || \
	  (rm -f $@; tail -20 $(HANDOFF_LOGS)/abstract.log; false)
	@grep -E "^(supply pin|top metal)" $(HANDOFF_LOGS)/abstract.log
$(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS) $(CONSTRAINTS)
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_STEP=constraints HANDOFF_MODE=$* $(LAYOUT) flow/handoff.tcl > $(HANDOFF_LOGS)/constraints_$*.log 2>&1 || \
	  (rm -f $@; tail -20 $(HANDOFF_LOGS)/constraints_$*.log; false)
	HANDOFF_STEP=reread HANDOFF_MODE=$* $(LAYOUT) flow/handoff.tcl > $(HANDOFF_LOGS)/reread_$*.log 2>&1 || \
	  (rm -f $@; tail -20 $(HANDOFF_LOGS)/reread_$*.log; false)
	@grep -hE "^($* slack|PASS)" $(HANDOFF_LOGS)/constraints_$*.log $(HANDOFF_LOGS)/reread_$*.log

# Timing views, one corner a session, so that each view keeps its own corner's clock-to-output delays
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF_LAYOUT) $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF_SCRIPTS) flow/handoff.sdc $(CONSTRAINTS)
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_STEP=timing HANDOFF_CORNER=$* $(LAYOUT) flow/handoff.tcl > $(HANDOFF_LOGS)/timing_$*.log 2>&1 || \
	  (rm -f $@; tail -20 $(HANDOFF_LOGS)/timing_$*.log; false)

# Flat timing at every port of a revision, corner by corner, as the hand-off check times it
PORTS := $(BUILD)/checks/ports
$(PORTS)/layout.inputs: $(addprefix $(BUILD)/,final.def final.spef final_slow.spef final_fast.spef) FORCE
	$(record_inputs)
$(PORTS)/flat_%.txt: $(PORTS)/layout.inputs scripts/check_handoff_timing.tcl scripts/handoff_timing.sdc flow/corners.tcl $(CONSTRAINTS)
	CHECK_STEP=flat CHECK_CORNER=$* CHECK_NETLIST=$(BUILD)/final.v CHECK_SPEF=$(BUILD)/$(HANDOFF_SPEF_$*) CHECK_FIGURES=$@ \
	  $(OPENROAD) scripts/check_handoff_timing.tcl > $(PORTS)/flat_$*.log 2>&1 || (rm -f $@; tail -20 $(PORTS)/flat_$*.log; false)
port-timing: $(HANDOFF_CORNERS:%=$(PORTS)/flat_%.txt)

# Ring register map, generated from the RTL
$(HANDOFF)/$(DESIGN)_registers.csv: scripts/register_map.py $(addprefix $(HANDOFF_RTL)/,register_file.sv core_access.sv lampung_bist.sv)
	@mkdir -p $(HANDOFF_LOGS)
	python3 scripts/register_map.py $(HANDOFF_RTL) $@

# Each view present and filled, the abstract against the netlist and the die, the timing views read back
.PHONY: handoff handoff-views check-handoff-timing check-register-map
# The checks run in this make, not a recursive one, so that -o on the layout's files holds for them too
handoff: handoff-views check-handoff-timing check-register-map
handoff-views: $(HANDOFF_VIEWS)
	HANDOFF_STEP=check $(OPENROAD) flow/handoff.tcl > $(HANDOFF_LOGS)/check.log 2>&1; status=$$?; \
	  grep -E "^(view|netlist|abstract|$(DESIGN)_|PASS|FAIL|Error)" $(HANDOFF_LOGS)/check.log; exit $$status

# Timing views against flat timing of the hand-off netlist and parasitics, corner by corner
HANDOFF_CHECKS := $(BUILD)/checks/handoff
HANDOFF_TIMING_CHECK = CHECK_HANDOFF=$(HANDOFF) $(OPENROAD) scripts/check_handoff_timing.tcl
HANDOFF_VIEW_CHECK = CHECK_STEP=view CHECK_CORNER=$(1) CHECK_VIEW=$(2) CHECK_FLAT=$(HANDOFF_CHECKS)/flat_$(1).txt \
                     CHECK_FIGURES=$(HANDOFF_CHECKS)/view_$(notdir $(basename $(2))).txt $(HANDOFF_TIMING_CHECK)
$(HANDOFF_CHECKS)/flat_%.txt: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_%.spef scripts/check_handoff_timing.tcl \
                              scripts/handoff_timing.sdc flow/corners.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	CHECK_STEP=flat CHECK_CORNER=$* CHECK_FIGURES=$@ $(HANDOFF_TIMING_CHECK) > $(HANDOFF_CHECKS)/flat_$*.log 2>&1 || \
	  (rm -f $@; tail -20 $(HANDOFF_CHECKS)/flat_$*.log; false)
check-handoff-timing: $(HANDOFF_CORNERS:%=$(HANDOFF_CHECKS)/flat_%.txt) $(HANDOFF_CORNERS:%=$(HANDOFF)/$(DESIGN)_%.lib) \
                      $(HANDOFF)/$(DESIGN).lef
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  $(call HANDOFF_VIEW_CHECK,$$corner,$(HANDOFF)/$(DESIGN)_$$corner.lib) > $(HANDOFF_CHECKS)/view_$$corner.log 2>&1 || status=1; \
	  sed -n '/^group/,$$p' $(HANDOFF_CHECKS)/view_$$corner.log; \
	  grep -q "^PASS" $(HANDOFF_CHECKS)/view_$$corner.log || status=1; \
	done; exit $$status
	python3 tests/cases/timing_view_shifted.py $(HANDOFF)/$(DESIGN)_slow_1p08V_125C.lib $(HANDOFF_CHECKS)/shifted.lib
	$(call expect_failure,handoff_timing,tests/cases/timing_view_shifted.py,$(call HANDOFF_VIEW_CHECK,slow_1p08V_125C,$(HANDOFF_CHECKS)/shifted.lib),^MISS ac_cmd)

# Register map against the RTL, read and written over the ring in simulation
REGISTER_CHECK := $(BUILD)/checks/register_map
$(REGISTER_CHECK)/Vregister_map_tb: $(wildcard $(HANDOFF_RTL)/*.sv) tests/register_map_tb.sv
	@mkdir -p $(@D)
	$(PIN) $(VERILATOR) $(VERILATOR_FLAGS) --top-module register_map_tb -Mdir $(@D) $(SIM_CELLS) $(SIM_MACROS) \
	  $(sort $(wildcard $(HANDOFF_RTL)/*.sv)) tests/register_map_tb.sv > $(REGISTER_CHECK).build.log 2>&1 \
	  || (grep -A3 "%Error" $(REGISTER_CHECK).build.log | head -30; false)
check-register-map: $(REGISTER_CHECK)/Vregister_map_tb $(HANDOFF)/$(DESIGN)_registers.csv
	$(PIN) $< +map=$(HANDOFF)/$(DESIGN)_registers.csv > $(REGISTER_CHECK).log 2>&1; status=$$?; \
	  grep -E "^(read|writ|MISMATCH|REGISTER MAP)" $(REGISTER_CHECK).log; grep -q "^REGISTER MAP PASS" $(REGISTER_CHECK).log && exit $$status || exit 1
	$(call expect_failure,register_map,tests/cases/register_map_bad.csv,$(PIN) $< +map=tests/cases/register_map_bad.csv,^MISMATCH TIMEOUT)

# Routed layout against the CI rules: constraints, SRAMs, supplies, routing, router markers, slack
route-checks: $(BUILD)/final.spef scripts/check_route.tcl
	CHECK_ODB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/final.spef CHECK_DRC=$(BUILD)/9_route_drc.rpt \
	  $(LAYOUT) scripts/check_route.tcl > $(BUILD)/route_checks.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|routed slack|  )" $(BUILD)/route_checks.log; exit $$status

# Parasitics of every loaded net, read from the DEF by the reader that sign-off uses, and once on the
# layout with three registers and their output nets named with bare brackets
# The layout tool's reader also matches names that the extraction spelled otherwise, so the route
# checks and the timing by mode agree with sign-off only where this check passes.
PARASITICS_CHECK = CHECK_DEF=$(1) CHECK_SPEF=$(BUILD)/final_slow.spef $(OPENROAD) scripts/check_parasitics.tcl
check-parasitics: $(BUILD)/final.spef scripts/check_parasitics.tcl tests/cases/eco_names_unescaped.tcl
	@mkdir -p $(CHECKS)
	$(call PARASITICS_CHECK,$(BUILD)/final.def) > $(CHECKS)/parasitics.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|  )" $(CHECKS)/parasitics.log; exit $$status
	grep -E '^ *sg13g2_s?df[a-z0-9_]+ +\\[^ ]*\[' $(BUILD)/final.v | head -3 | awk '{ sub(/^\\/, "", $$2); print "new " $$2 }' \
	  > $(CHECKS)/parasitics_bare.txt
	tclsh tests/cases/eco_names_unescaped.tcl $(BUILD)/final.def $(CHECKS)/parasitics_bare.txt $(CHECKS)/parasitics_bare.def
	$(call expect_failure,parasitics,tests/cases/eco_names_unescaped.tcl,$(call PARASITICS_CHECK,$(CHECKS)/parasitics_bare.def),^FAIL .* partial parasitics)
	rm -f $(CHECKS)/parasitics_bare.def

# Equivalence of the final netlist with the RTL
EQUIV := $(BUILD)/equiv
EQUIV_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
              $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
equiv: $(BUILD)/final.v
	rm -rf $(EQUIV)
	mkdir -p $(EQUIV)/in
	$(call EQUIV_REFERENCE,$(EQUIV)/in/ref.v,$(RTL)) > $(EQUIV)/reference.log 2>&1 || (tail -20 $(EQUIV)/reference.log; false)
	python3 scripts/remove_port.py $< scan_out $(EQUIV)/in/net.v
	cp $(EQUIV_LIBS) $(EQUIV)/in/
	cp -r $(BUILD)/synth/hints $(EQUIV)/in/hints
	$(call EQUIV_JOB,$(EQUIV)/job.yaml)
	($(call EQUIV_CHECK,$(EQUIV))) > $(EQUIV)/run.log 2>&1; status=$$?; tail -5 $(EQUIV)/run.log; \
	  echo "equivalence exit status $$status"; exit $$status

# Project checks, each seen to fail on its bad input
CHECKS := $(BUILD)/checks
SCAN := $(BUILD)/scan
SCAN_MODELS := $(KIT_SRAM)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(KIT_SRAM)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_SOURCES := scripts/scan_gate_model.v $(SCAN_MODELS) scripts/scan_shift_tb.sv

# Expect a check to fail on a bad input: run it, then look for its FAIL line
define expect_failure
	@echo "expecting $(1) to fail on $(2)"
	@if $(3) > $(CHECKS)/$(1).bad.log 2>&1; then echo "FAIL $(1) passed $(2)"; exit 1; fi
	@grep -q "$(4)" $(CHECKS)/$(1).bad.log || (echo "FAIL $(1) stopped on $(2) without its verdict"; tail -5 $(CHECKS)/$(1).bad.log; exit 1)
	@grep "$(4)" $(CHECKS)/$(1).bad.log | head -3
endef

check-utilization: $(BUILD)/3_power_grid.def scripts/check_utilization.tcl
	@mkdir -p $(CHECKS)
	CHECK_DEF=$< $(OPENROAD) scripts/check_utilization.tcl > $(CHECKS)/utilization.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|cells)" $(CHECKS)/utilization.log; exit $$status
	$(call expect_failure,utilization,tests/cases/utilization_low.def,CHECK_DEF=tests/cases/utilization_low.def $(OPENROAD) scripts/check_utilization.tcl,^FAIL utilization)

check-tm2: $(BUILD)/final.gds scripts/check_tm2_spacing.py
	@mkdir -p $(CHECKS)
	$(PYTHON_KLAYOUT) scripts/check_tm2_spacing.py $<
	$(PYTHON_KLAYOUT) tests/cases/tm2_spacing_bad.py $(CHECKS)/tm2_spacing_bad.gds
	$(call expect_failure,tm2,tests/cases/tm2_spacing_bad.py,$(PYTHON_KLAYOUT) scripts/check_tm2_spacing.py $(CHECKS)/tm2_spacing_bad.gds,^FAIL TopMetal2 spacing)

# The tree is reported from its own database, and its skew judged again on the routed, extracted layout
check-clocks: $(BUILD)/7_clock_tree.def $(BUILD)/final.spef scripts/clock_report.tcl
	@mkdir -p $(CHECKS)
	CHECK_DEF=$< CHECK_REPORT=$(BUILD)/clock_report.txt $(OPENROAD) scripts/clock_report.tcl > $(CHECKS)/clocks.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|NOTE|clock|  leaf)" $(CHECKS)/clocks.log; exit $$status
	CHECK_DEF=$(BUILD)/final.def CHECK_SPEF=$(BUILD)/final_slow.spef CHECK_REPORT=$(BUILD)/clock_report_routed.txt \
	  $(OPENROAD) scripts/clock_report.tcl > $(CHECKS)/clocks_routed.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|clock)" $(CHECKS)/clocks_routed.log; exit $$status
	$(call expect_failure,clocks,tests/cases/clock_report_bad_settings.tcl,CHECK_SETTINGS=tests/cases/clock_report_bad_settings.tcl CHECK_DEF=$< CHECK_REPORT=$(CHECKS)/clock_report_bad.txt $(OPENROAD) scripts/clock_report.tcl,^FAIL)

$(SCAN)/cells.v: $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	$(call CELL_MODELS,$<,$@)
$(SCAN)/cut.v: $(BUILD)/final.v tests/cases/scan_cut.txt
	awk -v cut="$$(cat tests/cases/scan_cut.txt)" \
	  'index($$0, " \\" cut) && /^ *sg13g2_sdf/ { inside = 1 } inside && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD()"); inside = 0; cuts++ } \
	   { print } END { if (cuts != 1) exit 1 }' $< > $@ || (echo "no scan flop matches tests/cases/scan_cut.txt"; false)
$(SCAN)/%/Vscan_shift_tb: $(SCAN)/%.v $(SCAN)/cells.v $(SCAN_SOURCES)
	$(SCAN_BUILD) $(SCAN)/$* $(SCAN)/cells.v $(SCAN_SOURCES) $< > $(SCAN)/$*.build.log 2>&1 || (grep -A3 "%Error" $(SCAN)/$*.build.log | head -20; false)
$(SCAN)/final.v: $(BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

check-scan: $(SCAN)/final/Vscan_shift_tb $(SCAN)/cut/Vscan_shift_tb
	@mkdir -p $(CHECKS)
	$(SCAN)/final/Vscan_shift_tb $(SCAN_RUN_FLAGS) +chains=$(BUILD)/scan_chains.txt > $(CHECKS)/scan.log 2>&1; \
	  status=$$?; grep -E "(chain|SCAN|shifting)" $(CHECKS)/scan.log | tail -4; grep -q "SCAN PASS" $(CHECKS)/scan.log && exit $$status || exit 1
	$(call expect_failure,scan,tests/cases/scan_cut.txt,$(SCAN)/cut/Vscan_shift_tb $(SCAN_RUN_FLAGS) +chains=$(BUILD)/scan_chains.txt,SCAN FAIL)

# Free room next to the logic that the engineering changes join
check-eco-room: $(BUILD)/final.def scripts/check_eco_room.tcl
	@mkdir -p $(CHECKS)
	CHECK_DEF=$< $(OPENROAD) scripts/check_eco_room.tcl > $(CHECKS)/eco_room.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|mean)" $(CHECKS)/eco_room.log; exit $$status
	$(call expect_failure,eco_room,tests/cases/eco_room_bad_settings.tcl,CHECK_SETTINGS=tests/cases/eco_room_bad_settings.tcl CHECK_DEF=$< $(OPENROAD) scripts/check_eco_room.tcl,^FAIL ECO room)

# Proofs of what the surviving mutants change, on their units
check-mutant-proofs: scripts/mutant_proofs/prove.tcl scripts/mutant_proofs/cases.tcl
	$(PIN) tclsh scripts/mutant_proofs/prove.tcl -out $(BUILD)/mutant-proofs -threads $(THREADS)
	@echo "expecting the mutant proofs to fail on tests/cases/mutant_proof_wrong_claim.tcl"
	@if $(PIN) tclsh scripts/mutant_proofs/prove.tcl -out $(BUILD)/mutant-proofs-bad -threads $(THREADS) \
	  -cases tests/cases/mutant_proof_wrong_claim.tcl > $(BUILD)/mutant-proofs-bad.log 2>&1; then \
	  echo "FAIL the mutant proofs passed a wrong claim"; exit 1; fi

# Scan enable multicycle of each flow constraint file against its capture mode, and once on grade
# constraints that keep the base's five cycles
SCAN_ENABLE := $(CHECKS)/scan_enable
SCAN_ENABLE_PAIRS := flow.sdc:capture.sdc grade_flow.sdc:grade_capture.sdc
SCAN_ENABLE_WRITE = CHECK_STEP=write CHECK_NETLIST=$(BUILD)/$(DESIGN).v CHECK_SDC=$(1) CHECK_OUT=$(SCAN_ENABLE)/$(notdir $(1)) \
                    $(OPENROAD) scripts/check_scan_enable.tcl > $(SCAN_ENABLE)/write_$(notdir $(1)).log 2>&1 \
                    || (tail -5 $(SCAN_ENABLE)/write_$(notdir $(1)).log; false)
SCAN_ENABLE_COMPARE = CHECK_STEP=compare CHECK_FLOW=$(SCAN_ENABLE)/$(notdir $(1)) CHECK_TEST=$(SCAN_ENABLE)/$(2) CHECK_NAME=$(1) \
                      tclsh scripts/check_scan_enable.tcl
check-scan-enable: $(BUILD)/$(DESIGN).v scripts/check_scan_enable.tcl tests/cases/scan_enable_five_cycles.sdc \
                   $(foreach pair,$(SCAN_ENABLE_PAIRS),$(addprefix constraints/,$(subst :, ,$(pair))))
	@mkdir -p $(SCAN_ENABLE)
	@$(foreach sdc,$(foreach pair,$(SCAN_ENABLE_PAIRS),$(addprefix constraints/,$(subst :, ,$(pair)))) \
	  tests/cases/scan_enable_five_cycles.sdc,$(call SCAN_ENABLE_WRITE,$(sdc)) &&) true
	@status=0; $(foreach pair,$(SCAN_ENABLE_PAIRS), \
	  $(call SCAN_ENABLE_COMPARE,constraints/$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))) || status=1;) exit $$status
	$(call expect_failure,scan_enable,tests/cases/scan_enable_five_cycles.sdc,$(call SCAN_ENABLE_COMPARE,tests/cases/scan_enable_five_cycles.sdc,grade_capture.sdc),^FAIL .*5 core cycles)

checks: check-utilization check-tm2 check-clocks check-scan check-scan-enable check-eco-room
	@echo "all project checks passed"

floorplan: $(BUILD)/3_power_grid.def
place: $(BUILD)/6_place.def
cts: $(BUILD)/7_clock_tree.def
global-route: $(BUILD)/8_global_route.def
route: $(BUILD)/9_route.def
final: $(BUILD)/final.def $(BUILD)/final.spef

# Pictures of the placed and the routed layout
picture: $(BUILD)/6_place.png $(BUILD)/final.png

# Small floorplan picture of the routed layout for the README, committed with this rule as its generator
PICTURE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(KIT_SRAM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
                $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
doc/layout.png: $(BUILD)/final.def flow/floorplan_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_KLAYOUT) flow/floorplan_picture.py $< $@ 800 $(PICTURE_LEFS)
$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(OPENROAD) flow/picture.tcl > $(BUILD)/picture.log 2>&1 || (tail -20 $(BUILD)/picture.log; false)

# Feed points of the die's grid for the static IR drop, committed with this rule as their generator
signoff/feed_points.toml: $(BUILD)/final.def scripts/feed_points.tcl
	CHECK_DEF=$< FEED_POINTS=$@.body $(OPENROAD) scripts/feed_points.tcl > $(BUILD)/feed_points.log 2>&1 || (tail -5 $(BUILD)/feed_points.log; false)
	(echo "[power]"; cat $@.body) > $@
	rm -f $@.body

# Constraints and taps of the placed layout against the locked limits
early: $(BUILD)/6_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff-early

# Floorplan and scan targets of the placed layout and the settings
check-targets: $(BUILD)/6_place.def
	CHECK_DEF=$< $(OPENROAD) scripts/check_targets.tcl

# Bench, mutants, coverage and the locked limits, as sign-off runs them, on SIGNOFF_JOBS cores if given
SIGNOFF_JOBS ?=
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-bench \
	  $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

# Reference model and RTL at two and three lanes, outside the sign-off bench
regress: sim-model sim-lanes

# Four-state run: no control output unknown after reset
xcheck: sim-xcheck

# Target check on a known bad settings file, which must fail
check-targets-bad: $(BUILD)/6_place.def
	@if CHECK_DEF=$< CHECK_SETTINGS=tests/cases/check_targets_bad_settings.tcl $(OPENROAD) scripts/check_targets.tcl > $(BUILD)/bad_targets.log 2>&1; then \
	  echo "the target check passed a bad settings file"; exit 1; fi
	@grep -c FAIL $(BUILD)/bad_targets.log | sed 's/$$/ targets failed on the bad settings file, as they must/'

# The whole sign-off of the base, both revisions and the 150 MHz grade, each recorded in runs/signoff.csv,
# with the project's own checks and the hand-off views of base, final and grade
# The sign-off runs go one at a time, base first, and each revision is signed off before its views are
# built. The layouts, checks and views run beside the sign-off runs, one step at a time. A step that
# fails stops no other step, and one that needs its files then fails too; make signoff fails at the end
# if any step did.
STEPS := build/steps
# Later steps hold the layouts that earlier steps made, so that no two steps visit the same stages.
HELD_BASE := $(addprefix -o build/flow/,final.def final.odb final.v final.gds final.spef)

# Run one step, keep its log, and record its exit status and wall time
define step
	@mkdir -p $(STEPS)
	@echo "$$(date -u +%H:%M:%S) step $(1) started"
	@start=$$(date +%s); ($(2)) > $(STEPS)/$(1).log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1) $$status $$seconds" > $(STEPS)/$(1).status; \
	  echo "$$(date -u +%H:%M:%S) step $(1) ended with status $$status after $$seconds s"; \
	  grep -E "^SIGNOFF [A-Z]+" $(STEPS)/$(1).log | tail -1; true
endef

# Print each step's status and wall time from a folder of records, and fail if any step failed
define step_summary
	@echo "step                 status  wall time"
	@status=0; for step in $(1); do \
	  if [ -f $(2)/$$step.status ]; then read name code seconds < $(2)/$$step.status; \
	  else code=missing; seconds=0; fi; \
	  printf "%-20s %6s  %d min %02d s\n" $$step $$code $$((seconds / 60)) $$((seconds % 60)); \
	  [ "$$code" = 0 ] || status=1; \
	done; exit $$status
endef

SIGNOFF_STEPS := base-layout base-signoff base-checks base-handoff eco1-layout eco1-signoff eco1-checks \
                 final-layout final-signoff final-checks final-handoff grade-layout grade-signoff grade-checks grade-handoff
.PHONY: $(SIGNOFF_STEPS:%=step-%)

step-base-layout:
	$(call step,base-layout,$(MAKE) final gds)
step-base-signoff: step-base-layout
	$(call step,base-signoff,$(SIGNOFF) run $(SIGNOFF_CONFIG) --record)
step-eco1-layout: step-base-layout
	$(call step,eco1-layout,$(MAKE) eco1-layout)
step-final-layout: step-eco1-layout
	$(call step,final-layout,$(MAKE) final-layout)
step-base-checks: step-base-signoff step-final-layout
	$(call step,base-checks,$(MAKE) -k checks check-idle-power check-mutant-proofs)
step-base-handoff: step-base-checks
	$(call step,base-handoff,$(MAKE) handoff $(HELD_BASE))
step-eco1-signoff: step-base-signoff step-eco1-layout
	$(call step,eco1-signoff,$(MAKE) eco1-signoff)
step-eco1-checks: step-eco1-signoff step-base-handoff
	$(call step,eco1-checks,$(MAKE) -k eco1-flow eco1-checks eco1-simulation)
step-final-signoff: step-eco1-signoff step-final-layout
	$(call step,final-signoff,$(MAKE) final-signoff)
step-final-checks: step-final-signoff step-eco1-checks
	$(call step,final-checks,$(MAKE) -k final-flow final-checks final-simulation)
step-final-handoff: step-final-checks
	$(call step,final-handoff,$(MAKE) final-handoff)

# The grade is laid out after the final revision, whose RTL it patches, and signed off after it.
step-grade-layout: step-final-layout
	$(call step,grade-layout,$(MAKE) grade-layout)
step-grade-signoff: step-final-signoff step-grade-layout
	$(call step,grade-signoff,$(SIGNOFF) run $(GRADE_CONFIG) --record)
step-grade-checks: step-grade-signoff step-final-checks
	$(call step,grade-checks,$(MAKE) -k grade-flow grade-checks grade-simulation)
step-grade-handoff: step-grade-checks step-final-handoff
	$(call step,grade-handoff,$(MAKE) grade-handoff)

signoff:
	rm -rf $(STEPS)
	$(MAKE) -j2 step-grade-handoff
	$(call step_summary,$(SIGNOFF_STEPS),$(STEPS))

# The release bars on all four, against their recorded figures: nothing may stand open
RELEASE_STEPS := base-release eco1-release final-release grade-release
.PHONY: $(RELEASE_STEPS:%=step-%) $(SIGNOFF_STEPS:%=step-%)
step-base-release:
	$(call step,base-release,$(SIGNOFF) run $(SIGNOFF_CONFIG) --release)
step-eco1-release: step-base-release
	$(call step,eco1-release,$(MAKE) eco1-release)
step-final-release: step-eco1-release
	$(call step,final-release,$(MAKE) final-release)
step-grade-release: step-final-release
	$(call step,grade-release,$(SIGNOFF) run $(GRADE_CONFIG) --release)

release:
	$(MAKE) final gds
	$(MAKE) eco1-layout final-layout grade-layout
	rm -f $(RELEASE_STEPS:%=$(STEPS)/%.status)
	$(MAKE) step-grade-release
	$(call step_summary,$(RELEASE_STEPS),$(STEPS))

# Everything that continuous integration runs, in parts that run side by side
# The layouts and their checks keep cores 0-7 and eight threads, as make signoff lays out, so that both
# build the same layouts; the revisions and the grade follow the base there. The sign-off bench runs and
# the regressions share the other cores, each with a fixed number of jobs. The base's and the grade's
# runs add mutants and coverage and get the most; each revision's run compiles one bench, nearly all of
# it one large file, and gets one. Each part runs its own make serially, as before, except the regressions' two
# builds. A part that fails stops no other part; make ci fails at the end if any part did.
CI_STEPS := build/ci-steps
CI_LAYOUT_CPUS := 0-7
CI_SIDE_CPUS := 8-14
CI_PARTS := rtl base-layout base-checks eco1-layout final-layout grade-round base-bench eco1-bench final-bench grade-bench \
            regress
.PHONY: $(CI_PARTS:%=ci-part-%)

# Run one part on the given cores as a step of make signoff, with its log and record in CI_STEPS, and
# fail if it failed; a failed part prints its log's end
$(CI_PARTS:%=ci-part-%): STEPS := $(CI_STEPS)
define ci_part
	$(call step,$(1),taskset -c $(2) $(3))
	@read name status seconds < $(CI_STEPS)/$(1).status; \
	  if [ $$status -ne 0 ]; then tail -40 $(CI_STEPS)/$(1).log; fi; exit $$status
endef

# Patch the revisions' and the grade's RTL once, before the parts that read it start
ci-part-rtl:
	$(call ci_part,rtl,$(CI_LAYOUT_CPUS),$(MAKE) -j1 grade-rtl)

# Layout of the base, then its checks beside the revisions' layouts
ci-part-base-layout: ci-part-rtl
	$(call ci_part,base-layout,$(CI_LAYOUT_CPUS),$(MAKE) -j1 final check-parasitics route-checks timing equiv)
ci-part-base-checks: ci-part-base-layout
	$(call ci_part,base-checks,$(CI_LAYOUT_CPUS),$(MAKE) -j1 early check-targets check-targets-bad checks)
ci-part-eco1-layout: ci-part-base-layout
	$(call ci_part,eco1-layout,$(CI_LAYOUT_CPUS),$(MAKE) -j1 eco1-flow eco1-early eco1-frozen eco1-simulation)
ci-part-final-layout: ci-part-eco1-layout
	$(call ci_part,final-layout,$(CI_LAYOUT_CPUS),$(MAKE) -j1 final-flow final-early final-frozen final-simulation)
ci-part-grade-round: ci-part-final-layout
	$(call ci_part,grade-round,$(CI_LAYOUT_CPUS),$(MAKE) -j1 grade-flow grade-early grade-frozen)

# Sign-off bench runs, which need the sources alone
ci-part-base-bench: ci-part-rtl
	$(call ci_part,base-bench,$(CI_SIDE_CPUS),$(MAKE) -j1 bench SIGNOFF_JOBS=5 CPUS=$(CI_SIDE_CPUS))
ci-part-eco1-bench: ci-part-rtl
	$(call ci_part,eco1-bench,$(CI_SIDE_CPUS),$(MAKE) -j1 eco1-bench SIGNOFF_JOBS=1 CPUS=$(CI_SIDE_CPUS))
ci-part-final-bench: ci-part-rtl
	$(call ci_part,final-bench,$(CI_SIDE_CPUS),$(MAKE) -j1 final-bench SIGNOFF_JOBS=1 CPUS=$(CI_SIDE_CPUS))
ci-part-grade-bench: ci-part-rtl
	$(call ci_part,grade-bench,$(CI_SIDE_CPUS),$(MAKE) -j1 grade-bench SIGNOFF_JOBS=3 CPUS=$(CI_SIDE_CPUS))

# Reference model, lane-count regression and the four-state check on the base's RTL
ci-part-regress:
	$(call ci_part,regress,$(CI_SIDE_CPUS),$(MAKE) -j2 regress xcheck SIM_THREADS=2 CPUS=$(CI_SIDE_CPUS))

ci:
	rm -rf $(CI_STEPS)
	@$(MAKE) -k -j$(words $(CI_PARTS)) $(CI_PARTS:%=ci-part-%); status=$$?; \
	  $(MAKE) --no-print-directory ci-summary; exit $$status
.PHONY: ci-summary
ci-summary:
	$(call step_summary,$(CI_PARTS),$(CI_STEPS))

clean:
	rm -rf $(BUILD)

include tools/power.mk
include eco/revisions.mk
include grade/grade.mk
