# Synthesis of an engineering change delta
# Arguments: netlist, top module, then the RTL files.

lassign $argv netlist top
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Keep the cells that the layout keeps out, and every value in its own polarity
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_tie*}
set_design_rules -same_polarity

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
read_rtl -top $top {*}$sources

# Build for area alone: the delta has no clock, and its paths are timed in the layout
synthesize -goal area -effort high
report_results
write_netlist -flat $netlist
