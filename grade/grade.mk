# 150 MHz grade

# The grade builds the final revision's function at 6.666 ns in its own folder, with the base's
# floorplan, outline and pin scripts. Its RTL is the patched copy that the final round builds from.
GRADE_BUILD := build/grade
GRADE_SOURCE := build/final/rtl
GRADE_RTL := $(patsubst rtl/%,$(GRADE_SOURCE)/%,$(RTL))
GRADE_SDC := constraints/grade_flow.sdc
GRADE_CONSTRAINTS := $(CONSTRAINTS) $(GRADE_SDC)

# Run a base target on the grade's folder, RTL and constraints
# The rounds' rules patch from the base's RTL list, which the grade's RTL must not replace.
GRADE_MAKE = $(MAKE) BUILD=$(GRADE_BUILD) RTL="$(GRADE_RTL)" ECO_BASE_RTL="$(RTL)" SDC=$(GRADE_SDC) \
             CONSTRAINTS="$(GRADE_CONSTRAINTS)"

.PHONY: grade-rtl grade-synth grade-place grade-global-route grade-trial
grade-rtl:
	$(MAKE) eco-rtl REVISION=final
grade-synth: grade-rtl
	$(GRADE_MAKE) synth
grade-place: grade-synth
	$(GRADE_MAKE) place
grade-global-route: grade-place
	$(GRADE_MAKE) global-route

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
