# 150 MHz grade

# The grade builds the final revision's function at 6.666 ns in its own folder, with the base's
# floorplan, outline and pin scripts. Its RTL is the final revision's patched copy with the grade's patch.
GRADE_BUILD := build/grade
GRADE_SOURCE := $(GRADE_BUILD)/rtl
GRADE_RTL := $(patsubst rtl/%,$(GRADE_SOURCE)/%,$(ECO_BASE_RTL))
GRADE_SDC := constraints/grade_flow.sdc
GRADE_CONSTRAINTS := $(CONSTRAINTS) $(GRADE_SDC)
GRADE_CONFIG := signoff/$(DESIGN)_150.toml
GRADE_PERIOD_PS := 6666
GRADE_DEFINES := REVISION_ECO1 REVISION_FINAL

# Run a base target on the grade's folder, RTL, constraints, period and sign-off configuration
# The patch rules read the base's RTL list, which the grade's RTL must not replace.
GRADE_MAKE = $(MAKE) BUILD=$(GRADE_BUILD) RTL="$(GRADE_RTL)" ECO_BASE_RTL="$(RTL)" SDC=$(GRADE_SDC) \
             CONSTRAINTS="$(GRADE_CONSTRAINTS)" MODE_SDC_PREFIX=grade_ CORE_PERIOD_NS=6.666 \
             SIM_PERIOD_PS=$(GRADE_PERIOD_PS) POWER_MODE_SDC=constraints/grade_func.sdc \
             SIGNOFF_CONFIG=$(GRADE_CONFIG) HANDOFF_RTL=$(GRADE_SOURCE)
export MODE_SDC_PREFIX CORE_PERIOD_NS

.PHONY: grade-rtl grade-synth grade-place grade-global-route grade-route grade-layout grade-trial grade-flow \
        grade-early grade-checks grade-simulation grade-handoff grade-bench grade-signoff grade-release grade-tree-cost grade-frozen grade-review-paths
# Patch the final revision's RTL into the grade's own folder by the revisions' rule
ECO_SOURCE_grade := build/final/rtl
ECO_PATCH_grade := grade/grade.patch
$(eval $(call eco_rtl_rule,grade))
grade-rtl:
	$(MAKE) final-rtl
	$(MAKE) $(GRADE_SOURCE)/.patched
grade-synth: grade-rtl
	$(GRADE_MAKE) synth
grade-place: grade-synth
	$(GRADE_MAKE) place
grade-global-route: grade-place
	$(GRADE_MAKE) global-route
grade-route: grade-global-route
	$(GRADE_MAKE) route
grade-layout: grade-rtl
	$(GRADE_MAKE) final gds

# The grade's flow as continuous integration runs it: layout, parasitics of every net as sign-off reads
# them, routing rules, timing by mode and the equivalence proof of its last netlist
grade-flow: grade-layout
	$(GRADE_MAKE) check-parasitics route-checks timing equiv

# Constraints and taps of the placed layout, and the floorplan and scan targets
grade-early: grade-rtl
	$(GRADE_MAKE) early check-targets

# Outline and pins of the grade's routed layout against the base's
grade-frozen: grade-layout
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,frozen --out $(GRADE_BUILD)/signoff-frozen -v

# The project's checks on the grade's layout
# The grade keeps the base's outline, so its starting utilization is held to the plan's bound of 56%
# rather than to the base's 55%.
grade-checks: grade-layout grade-review-paths
	$(GRADE_MAKE) -k check-tm2 check-clocks check-scan check-eco-room check-idle-power
	@mkdir -p $(GRADE_BUILD)/checks
	CHECK_UTILIZATION_MAX=0.56 CHECK_DEF=$(GRADE_BUILD)/3_power_grid.def $(OPENROAD) scripts/check_utilization.tcl \
	  > $(GRADE_BUILD)/checks/utilization.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|cells)" $(GRADE_BUILD)/checks/utilization.log; \
	  exit $$status
	$(call expect_failure,utilization,a bound of 50%,CHECK_UTILIZATION_MAX=0.50 CHECK_DEF=$(GRADE_BUILD)/3_power_grid.def \
	  $(OPENROAD) scripts/check_utilization.tcl,^FAIL utilization)

# Routed slack of the paths that the design review names, under the grade's functional constraints, and
# once on the base's layout, which has no margin registers
REVIEW_PATHS = FLOW_RESULTS=$(1) REVIEW_SDC=constraints/grade_func.sdc REVIEW_REPORT=$(2) $(LAYOUT) scripts/review_paths.tcl
grade-review-paths: CHECKS := $(GRADE_BUILD)/checks
grade-review-paths: grade-layout
	@mkdir -p $(CHECKS)
	$(call REVIEW_PATHS,$(GRADE_BUILD),$(CHECKS)/review_paths.txt) > $(CHECKS)/review_paths.log 2>&1; status=$$?; \
	  grep "^FAIL" $(CHECKS)/review_paths.log; cat $(CHECKS)/review_paths.txt; exit $$status
	$(call expect_failure,review_paths,the base's layout,$(call REVIEW_PATHS,build/flow,$(CHECKS)/review_paths_base.txt),^FAIL GR-1)

# Four-state check, and the simulator's runs of the bench on the grade's RTL at both periods
# The 6,666 ps runs come last, so that the run logs left in the folder are the grade's.
GRADE_SIMULATION = $(MAKE) $(1) SIM_RTL="$(GRADE_RTL)" SIM_BUILD=$(GRADE_BUILD)/tb SIM_DEFINES="$(GRADE_DEFINES)"
grade-simulation: grade-rtl
	$(call GRADE_SIMULATION,sim-xcheck)
	$(call GRADE_SIMULATION,sim-runs SIM_PERIOD_PS=8000)
	$(call GRADE_SIMULATION,sim-runs SIM_PERIOD_PS=$(GRADE_PERIOD_PS))
	$(call GRADE_SIMULATION,sim-bench-four-state SIM_FOUR_STATE_RUN=workload SIM_PERIOD_PS=$(GRADE_PERIOD_PS))

# Hand-off views of the grade, with the final revision's ring register map
grade-handoff: grade-layout
	$(GRADE_MAKE) handoff

# Lock, design, bench, mutants and coverage of the grade's configuration, which need its RTL alone
grade-bench: grade-rtl
	$(GRADE_MAKE) bench

# The grade's whole sign-off, recorded, and its release bars
grade-signoff: grade-layout
	$(SIGNOFF) run $(GRADE_CONFIG) --record
grade-release: grade-layout
	$(SIGNOFF) run $(GRADE_CONFIG) --release

# Trial of the grade: cells, utilization, placed timing by endpoint group and global-route overflow
GRADE_TRIAL := $(GRADE_BUILD)/trial
grade-trial: grade-global-route
	@mkdir -p $(GRADE_TRIAL)
# The utilization is reported against the base's 55% target, which the grade may pass up to 56%, so its
# verdict stops nothing; a report without its figures does.
	CHECK_DEF=$(GRADE_BUILD)/3_power_grid.def $(OPENROAD) scripts/check_utilization.tcl > $(GRADE_TRIAL)/utilization.log 2>&1; \
	  grep -E "^(PASS|FAIL|cells)" $(GRADE_TRIAL)/utilization.log; grep -q "^cells" $(GRADE_TRIAL)/utilization.log
	$(foreach stage,5_scan_stitch 6_place,FLOW_RESULTS=$(GRADE_BUILD) FLOW_SDC=$(GRADE_SDC) REPORT_STAGE=$(stage) \
	  $(if $(filter 5_scan_stitch,$(stage)),REPORT_BUFFER=1) \
	  REPORT_FILE=$(GRADE_TRIAL)/endpoints_$(stage).txt $(LAYOUT) scripts/endpoint_groups.tcl > $(GRADE_TRIAL)/endpoints_$(stage).log 2>&1 \
	  || (tail -20 $(GRADE_TRIAL)/endpoints_$(stage).log; false);)
	@head -40 $(GRADE_TRIAL)/endpoints_5_scan_stitch.txt; head -4 $(GRADE_TRIAL)/endpoints_6_place.txt
	@grep -E "^(worst slack|tns)" $(GRADE_BUILD)/8_global_route.log
	@grep -E "GRT-9010|GRT-0096|overflow" $(GRADE_BUILD)/8_global_route.log || echo "global route: no gcell edge over its adjusted capacity"

# Endpoints under a slack bound before and after the clock tree, with the worst path of each group
grade-tree-cost: grade-layout
	@mkdir -p $(GRADE_TRIAL)
	$(foreach stage,6_place 7_clock_tree,FLOW_RESULTS=$(GRADE_BUILD) FLOW_SDC=$(GRADE_SDC) REPORT_STAGE=$(stage) \
	  REPORT_SLACK_MAX=1.0 REPORT_PATHS=12 $(if $(filter 7_clock_tree,$(stage)),REPORT_PROPAGATED=1) \
	  REPORT_FILE=$(GRADE_TRIAL)/tree_$(stage).txt $(LAYOUT) scripts/endpoint_groups.tcl > $(GRADE_TRIAL)/tree_$(stage).log 2>&1 \
	  || (tail -20 $(GRADE_TRIAL)/tree_$(stage).log; false);)
	@head -12 $(GRADE_TRIAL)/tree_6_place.txt; head -12 $(GRADE_TRIAL)/tree_7_clock_tree.txt

# Small floorplan picture of the grade's routed layout for the README, committed with this rule as its
# generator
doc/layout-150.png: $(GRADE_BUILD)/final.def flow/floorplan_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_KLAYOUT) flow/floorplan_picture.py $< $@ 800 $(PICTURE_LEFS)

