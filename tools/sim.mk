# Simulation commands: testbench, lane-count regression, four-state check

PDK_ROOT ?= /opt/pdk
SIM_BUILD ?= build/tb
SIM_THREADS ?= 3

SIM_RTL ?= $(sort $(wildcard rtl/*.sv))
SIM_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MACROS := $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
              $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_CELLS := $(SIM_CELL_DIR)/sg13g2_udp.v $(SIM_CELL_DIR)/sg13g2_stdcell.v
SIM_MODEL := model/lampung_bist_model_pkg.sv tb/lampung_bist_array_pkg.sv
SIM_BENCH := tb/lampung_bist_tb.sv tb/lampung_bist_bench.svh tb/lampung_bist_tests.svh

# Runs of the sign-off bench, as design.json lists them; reset_minimum starts from random state
# A run written test:next runs the second test after the first, from a fresh reset (+then).
SIM_RUNS := workload idle retry valley:lagging full ring abort:timeout resets reset_minimum clock_stop protocol:page_ends \
            eco:wait_abort

VERILATOR ?= verilator
# Compile without optimization: the bench's own module becomes one C++ file of about 13 MB, which takes
# over half an hour at Verilator's default -Os and about a minute at -O0, while its runs take minutes.
VERILATOR_FLAGS := --binary --timing -j $(SIM_THREADS) -MAKEFLAGS OPT_FAST=-O0 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
                   --x-initial unique --x-assign unique -Itb
POPPY ?= poppy
SIM_DEFINES ?=
# Core clock period of the bench runs, in picoseconds
SIM_PERIOD_PS ?= 8000

.PHONY: sim-model sim-bench sim-runs sim-bench-four-state sim-lanes sim-xcheck sim-all

# Reference model self-check
$(SIM_BUILD)/model_check/Vmodel_check: $(SIM_MODEL) tests/model_check.sv
	@mkdir -p $(SIM_BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module model_check -Mdir $(SIM_BUILD)/model_check $(SIM_MODEL) tests/model_check.sv
sim-model: $(SIM_BUILD)/model_check/Vmodel_check
	$< | tee $(SIM_BUILD)/model_check.log
	@grep -q "^MODEL PASS" $(SIM_BUILD)/model_check.log

# Sign-off bench, built as sign-off builds it
$(SIM_BUILD)/bench/Vlampung_bist_tb: $(SIM_RTL) $(SIM_MODEL) $(SIM_BENCH)
	@mkdir -p $(SIM_BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) $(addprefix -D,$(SIM_DEFINES)) --top-module lampung_bist_tb -Mdir $(SIM_BUILD)/bench \
	  $(SIM_CELLS) $(SIM_MACROS) $(SIM_RTL) $(SIM_MODEL) tb/lampung_bist_tb.sv > $(SIM_BUILD)/bench.build.log 2>&1 \
	  || (grep -A3 "%Error" $(SIM_BUILD)/bench.build.log | head -30; false)
sim-bench: $(SIM_BUILD)/bench/Vlampung_bist_tb

sim-runs: $(SIM_BUILD)/bench/Vlampung_bist_tb
	@status=0; for run in $(SIM_RUNS); do \
	  start=$$(date +%s.%N); \
	  extra=; [ $$run = reset_minimum ] && extra=+verilator+rand+reset+2; \
	  case $$run in *:*) extra="$$extra +then=$${run#*:}";; esac; \
	  $< +verilator+seed+1 $$extra +test=$${run%%:*} +period_ps=$(SIM_PERIOD_PS) > $(SIM_BUILD)/run.$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(SIM_BUILD)/run.$$run.log | tail -1); \
	  printf "%-22s %6s s  %s\n" $$run $$(awk -v a=$$start -v b=$$end 'BEGIN { printf "%.1f", b - a }') "$${verdict:-no verdict}"; \
	  grep -q "^BENCH PASS" $(SIM_BUILD)/run.$$run.log || status=1; \
	done; \
	grep -h "^FIGURE" $(SIM_BUILD)/run.workload.log || true; exit $$status

# The same bench in the simulator, four-state, one run
SIM_FOUR_STATE_RUN ?= workload
sim-bench-four-state: $(SIM_RTL) $(SIM_MODEL) $(SIM_BENCH)
	@mkdir -p $(SIM_BUILD)/poppy
	cd $(SIM_BUILD)/poppy && $(POPPY) sim -j $(SIM_THREADS) --threads $(SIM_THREADS) -I$(CURDIR)/tb $(addprefix $(CURDIR)/,$(SIM_RTL) $(SIM_MODEL) tb/lampung_bist_tb.sv) \
	  $(SIM_MACROS) $(SIM_CELLS) $(addprefix -D,$(SIM_DEFINES)) --top lampung_bist_tb --timescale 1ns/1ps +test=$(SIM_FOUR_STATE_RUN) +period_ps=$(SIM_PERIOD_PS) \
	  > $(CURDIR)/$(SIM_BUILD)/poppy.$(SIM_FOUR_STATE_RUN).log 2>&1; \
	  status=$$?; grep -E "^BENCH|^FIGURE" $(CURDIR)/$(SIM_BUILD)/poppy.$(SIM_FOUR_STATE_RUN).log; \
	  grep -q "^BENCH PASS" $(CURDIR)/$(SIM_BUILD)/poppy.$(SIM_FOUR_STATE_RUN).log && exit $$status || exit 1

# Lane-count regression at two and three lanes
# The C++ is compiled without optimization: the build then takes about a minute instead of fifteen, and
# the three runs about a minute and a half together.
SIM_LANES_FLAGS := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
$(SIM_BUILD)/lanes%/Vlane_count_tb: $(SIM_RTL) $(SIM_MODEL) $(SIM_BENCH) tests/lane_count_tb.sv
	@mkdir -p $(SIM_BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) $(SIM_LANES_FLAGS) --top-module lane_count_tb -GLANES=$* -Mdir $(SIM_BUILD)/lanes$* \
	  $(SIM_CELLS) $(SIM_MACROS) $(SIM_RTL) $(SIM_MODEL) tests/lane_count_tb.sv > $(SIM_BUILD)/lanes$*.build.log 2>&1 \
	  || (grep -A3 "%Error" $(SIM_BUILD)/lanes$*.build.log | head -30; false)

# Runs as lanes:test, the full run at two lanes for its two passes into one page table, and a lagging
# plane at two lanes, where lane 1 serves the lagging plane 2 in its first pass
SIM_LANE_RUNS := 2:lanes 3:lanes 2:full 2:lagging
sim-lanes: $(SIM_BUILD)/lanes2/Vlane_count_tb $(SIM_BUILD)/lanes3/Vlane_count_tb
	@status=0; for run in $(SIM_LANE_RUNS); do \
	  lanes=$${run%%:*}; test=$${run#*:}; log=$(SIM_BUILD)/lanes$$lanes.$$test.log; \
	  $(SIM_BUILD)/lanes$$lanes/Vlane_count_tb +test=$$test +period_ps=$(SIM_PERIOD_PS) > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf "%s lanes, %s: %s\n" $$lanes $$test "$${verdict:-no verdict}"; \
	  grep -q "^BENCH PASS" $$log || status=1; \
	done; exit $$status

# Four-state check of the control outputs after reset
sim-xcheck: $(SIM_RTL) tests/x_check_tb.sv
	@mkdir -p $(SIM_BUILD)/xcheck
	cd $(SIM_BUILD)/xcheck && $(POPPY) sim -j $(SIM_THREADS) --threads $(SIM_THREADS) $(addprefix $(CURDIR)/,$(SIM_RTL) tests/x_check_tb.sv) \
	  $(SIM_MACROS) $(SIM_CELLS) --top x_check_tb --timescale 1ns/1ps > $(CURDIR)/$(SIM_BUILD)/xcheck.log 2>&1; \
	  status=$$?; tail -3 $(CURDIR)/$(SIM_BUILD)/xcheck.log; \
	  grep -q "^X CHECK PASS" $(CURDIR)/$(SIM_BUILD)/xcheck.log && exit $$status || exit 1

sim-all: sim-model sim-runs sim-lanes sim-xcheck
