# Tool command lines

THREADS ?= 8
CPUS ?= 0-$(shell expr $(THREADS) - 1)
PIN := taskset -c $(CPUS)

# Synthesis: netlist, report folder, constraints, then the sources
SYNTHESIZE = THREADS=$(THREADS) $(PIN) gatesyn tools/synth.tcl

# Synthesis of an engineering change's delta module alone: netlist, top module, then the sources
SYNTHESIZE_DELTA = THREADS=$(THREADS) $(PIN) gatesyn tools/synth_delta.tcl

# Layout stages, one Tcl script each
LAYOUT = $(PIN) laypnr -threads $(THREADS) -exit

# Pictures and the target check on DEF
OPENROAD = QT_QPA_PLATFORM=offscreen $(PIN) openroad -threads $(THREADS) -exit

# Early sign-off on the placed DEF
SIGNOFF = signoff

# GDS merge, and Python with KLayout's module for the GDS checks
KLAYOUT = QT_QPA_PLATFORM=offscreen $(PIN) klayout -zz
PYTHON_KLAYOUT = $(PIN) $(or $(PYTHON_EXE),/opt/eda/bin/python3)

# Scan shift simulation: cell models from Liberty, then a Verilator build and run
CELL_MODELS = yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(1); write_verilog -noattr $(2)"
SCAN_BUILD = $(PIN) verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
             -Wno-MULTIDRIVEN --x-initial unique --x-assign unique --top-module scan_shift_tb -Mdir
SCAN_RUN_FLAGS = +verilator+rand+reset+2

# Equivalence of the last netlist with the RTL
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Scan shifts are held off and the scan outputs left out.
EQUIV_REFERENCE = $(PIN) gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
                  --findings $(1).findings -o $(1) $(2)
define EQUIV_JOB
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'in/$(notdir $(lib))'))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'ring_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/hints']" \
	  "budget_wall_s: $(EQUIV_BUDGET)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)
endef
EQUIV_CHECK = cd "$$(realpath $(1))" && $(PIN) eqcheck --config job.yaml
EQUIV_BUDGET ?= 1200
comma := ,
