# Repair and detailed placement

source [file join [file dirname [info script]] settings.tcl]
load_stage $results/5_scan_stitch.odb

# Buffer long and wide nets, scan_en and the resets among them
# A 1.2 ns slew limit keeps the repair from leaving weak buffers on the long nets between the columns.
estimate_parasitics -placement
set_max_transition 1.2 [current_design]
repair_design -slew_margin 10 -cap_margin 10

# Repair setup before the clock tree
repair_timing -setup

# Legalize with the room for the engineering changes kept
pad_eco_room
detailed_placement
check_placement

# Report placed timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3
report_design_area

save_stage 6_place
