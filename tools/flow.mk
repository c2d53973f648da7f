# Tool command lines

THREADS ?= 8
CPUS ?= 0-$(shell expr $(THREADS) - 1)
PIN := taskset -c $(CPUS)

# Synthesis: netlist, report folder, constraints, then the sources
SYNTHESIZE = THREADS=$(THREADS) $(PIN) gatesyn tools/synth.tcl

# Layout stages, one Tcl script each
LAYOUT = $(PIN) laypnr -threads $(THREADS) -exit

# Pictures and the target check on DEF
OPENROAD = QT_QPA_PLATFORM=offscreen $(PIN) openroad -threads $(THREADS) -exit

# Early sign-off on the placed DEF
SIGNOFF = signoff
