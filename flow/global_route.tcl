# Global routing, antennas and fill

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_stage $results/7_clock_tree.odb {slow fast}

# Route signals on Metal2 to Metal5 with reduced capacity on the crowded lower layers
# Metal2 and Metal3 carry most pin access here, so their capacity is cut deeper to keep detailed routing short.
set_routing_layers -signal $signal_layers -clock $signal_layers
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/8_congestion.rpt

# Repair timing on the global routes and route the changed nets again
# Hold into the SRAM data pins reads worse on routed wires than on the placement estimate.
# Detailed routes run a little longer than the global ones, so the design repair keeps the placement
# stage's slew and capacitance margins.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas

# Fill the rows with plain fill cells
# Decap cells are left out because they break the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

save_stage 8_global_route
