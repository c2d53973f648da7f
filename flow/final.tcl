# Final database, netlist and parasitics

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_stage $results/9_route.odb {slow fast}

# Write the final database and DEF before extraction
# Extraction drops the router's patches, so the layout is written first.
save_stage final

# Write the netlist without fill cells
write_verilog -remove_cells $fill_cells $results/final.v
