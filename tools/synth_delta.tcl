# Synthesis of an engineering change delta
# Arguments: netlist, top module, constraints, then the RTL files.

lassign $argv netlist top constraints
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Keep the cells that the layout keeps out, and every value in its own polarity
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_tie*}
set_design_rules -same_polarity

# Keep each part of the delta apart, so that its cells can be counted by part
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_keep_hierarchy -all
read_rtl -top $top {*}$sources

# Build against the core clock at the slow corner, with the delta's share of the period
read_sdc $constraints
synthesize -effort high
report_results

# Write the parts for the count, and the flat netlist that the round imports
write_netlist [file rootname $netlist]_parts.v
write_netlist -flat $netlist
