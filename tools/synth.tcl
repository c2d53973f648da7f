# Synthesis of lampung_bist
# Arguments: netlist, report folder, constraints file, then the RTL files.

lassign $argv netlist reports sdc
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Read the slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Read the technology for wire estimates
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Keep free clock gates, hold cells and delay cells out of mapping
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}

# Keep every register as written, with its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep each plane lane as one module so that its cells carry the lane's name
set_keep_hierarchy plane_lane

# Gate registers whose load enable is off with the scan-enabled latch gate
# Its SCE pin comes out tied low and is joined to scan_en by the scan swap stage.
set_clock_gating -cells sg13g2_slgcp_1

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
read_rtl -top lampung_bist {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $reports/stages
write_hints $reports/hints
report_results
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 2 > $reports/estimate.txt
write_netlist -flat -paths $netlist

# Count the inferred leaf gates and the flops
set netlist_text [read [open $netlist]]
set gates [regexp -all {sg13g2_slgcp_1 \S*clockgate} $netlist_text]
set flops [regexp -all {\msg13g2_df\w+} $netlist_text]
puts "inferred clock gates $gates"
puts "flops $flops"
