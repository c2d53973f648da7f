# Final database, netlist and parasitics

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_stage $results/9_route.odb {slow fast}

# Write the final database and DEF before extraction
# Extraction drops the router's patches, so the layout is written first.
save_stage final

# Write the netlist without fill cells
write_verilog -remove_cells $fill_cells $results/final.v

# Extract parasitics with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $results/final.spef
