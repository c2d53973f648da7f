# Idle power check: gate-level bench runs with activity, then power at the typical corner

POWER := $(BUILD)/power
POWER_NETLIST ?= $(BUILD)/final.v
POWER_DEF ?= $(BUILD)/final.def
POWER_SPEF ?= $(BUILD)/final.spef
POWER_RUNS := workload idle
POWER_MODE_SDC ?= constraints/func.sdc
POWER_SCOPE := idle_power_window/bench/dut
POWER_SRAM_MODELS := $(KIT_SRAM)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                     $(KIT_SRAM)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                     $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
POWER_BENCH := model/lampung_bist_model_pkg.sv tb/lampung_bist_array_pkg.sv tb/lampung_bist_tb.sv \
               scripts/idle_power_window.sv
POWER_SOURCES := $(POWER)/cells.v scripts/scan_gate_model.v $(POWER_SRAM_MODELS) $(POWER_NETLIST) $(POWER_BENCH)

# Verilator build of the bench around the netlist, cells from the typical Liberty file
# Yosys's cell models leave out the clock gate, whose model comes from the scan check.
POWER_SIM_BUILD = $(PIN) verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
                  --x-initial unique --x-assign unique --trace-saif --trace-underscore -Itb \
                  --top-module idle_power_window -Mdir
POWER_SIM_FLAGS = +verilator+seed+1

# Cut the activity file to the window
# Verilator opens the SAIF file at the window start but counts DURATION and T0 from time zero, and it adds the
# package scopes as further top instances, which read_saif rejects. The start comes from the run's log in ps,
# the file's time unit.
define POWER_WINDOW_SAIF
	awk -v start=$$(awk '/^POWER WINDOW START/ { print $$4 }' $(1)) \
	  'start == "" { exit 1 } \
	   /^\(TIMESCALE / && $$2 != "1ps)" { exit 1 } \
	   /^ \(INSTANCE / { tops++ } \
	   tops > 1 && !/^\)$$/ { next } \
	   /^\(DURATION / { sub(/\)$$/, "", $$2); print "(DURATION " $$2 - start ")"; next } \
	   /\(T0 / { match($$0, /\(T0 [0-9]+\)/); low = substr($$0, RSTART + 4, RLENGTH - 5) - start; \
	             $$0 = substr($$0, 1, RSTART - 1) "(T0 " low ")" substr($$0, RSTART + RLENGTH) } \
	   { print }' $(2) > $(3)
endef

$(POWER)/cells.v: $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	$(call CELL_MODELS,$<,$@)
# The layout comes first, so that a stale netlist is rewritten with it before the build.
$(POWER)/sim/Vidle_power_window: $(POWER_DEF) $(POWER_SOURCES) $(wildcard tb/*.svh)
	@echo "building the bench on the final netlist"
	$(POWER_SIM_BUILD) $(POWER)/sim $(POWER_SOURCES) > $(POWER)/sim.build.log 2>&1 \
	  || (grep -A3 "%Error" $(POWER)/sim.build.log | head -20; false)

# One bench run per activity file, cut to its window
$(POWER)/%.saif: $(POWER)/sim/Vidle_power_window
	@echo "running $* on the final netlist"
	@rm -f $@ $(POWER)/$*.raw.saif
	$< $(POWER_SIM_FLAGS) +test=$* +activity=$(POWER)/$*.raw.saif +period_ps=$(SIM_PERIOD_PS) > $(POWER)/$*.log 2>&1; status=$$?; \
	  grep "^POWER" $(POWER)/$*.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^POWER PASS window" $(POWER)/$*.log; then tail -5 $(POWER)/$*.log; exit 1; fi
	$(call POWER_WINDOW_SAIF,$(POWER)/$*.log,$(POWER)/$*.raw.saif,$@) || (rm -f $@; echo "FAIL idle power: no window in $*"; false)
	@rm -f $(POWER)/$*.raw.saif

POWER_CHECK = POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_MODE_SDC) POWER_SCOPE=$(POWER_SCOPE) \
              POWER_WORKLOAD_ACTIVITY=$(POWER)/workload.saif POWER_IDLE_ACTIVITY=$(POWER)/idle.saif \
              $(OPENROAD) scripts/idle_power.tcl

.PHONY: check-idle-power
check-idle-power: $(addprefix $(POWER)/,$(addsuffix .saif,$(POWER_RUNS))) scripts/idle_power.tcl $(POWER_DEF) $(POWER_SPEF)
	@mkdir -p $(CHECKS)
	@grep -h "^POWER WINDOW [a-z]" $(addprefix $(POWER)/,$(addsuffix .log,$(POWER_RUNS)))
	@echo "measuring power on $(POWER_DEF) with $(POWER_SPEF)"
	$(POWER_CHECK) > $(CHECKS)/idle_power.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|layout|parasitics|workload:|idle:|lane clocks)" $(CHECKS)/idle_power.log; exit $$status
	$(call expect_failure,idle-power,tests/cases/idle_power_lane_clocks.tcl,POWER_IDLE_CHANGES=tests/cases/idle_power_lane_clocks.tcl $(POWER_CHECK),^FAIL idle power)
