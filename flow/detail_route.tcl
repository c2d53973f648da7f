# Detailed routing

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_stage $results/8_global_route.odb {slow fast}

# Route on the global guides, Metal2 to Metal5
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc $results/9_route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1

# Count the markers that the router leaves
set markers [open $results/9_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $markers]]
close $markers
puts "router violations $violations"
check_antennas
check_wiring
check_placement

save_stage 9_route
