# Engineering change round on a routed database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_commands.tcl]
set ::clock_tree_built 1
load_stage $::env(ECO_START)/final.odb {slow fast}
set block [ord::get_db_block]

# Note the start's cells
set start_names [dict create]
foreach inst [$block getInsts] { dict set start_names [$inst getName] 1 }
puts "start: [dict size $start_names] instances"

# Take the fill cells out, so that new cells and repair buffers find the free sites
# The rows are filled again at the end, which puts the same fill back wherever nothing changed.
# Decap cells that the base placed stay, since the fill step does not put them back.
foreach inst [$block getInsts] {
    if {[eco_is_fill $inst]} { odb::dbInst_destroy $inst }
}

# Open an incremental routing session with the base's layers and capacities
set_routing_layers -signal $signal_layers -clock $signal_layers
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Edit the netlist
# The edits may narrow the first repair to the changed nets that break a limit (eco_repair_scope).
set eco_flops {}
set eco_repair_scope all
source $::env(ECO_EDITS)

# Hold the new and removed flops to the registers that synthesis of the new RTL added and dropped
set listing [open $results/registers.txt]
set added_registers {}
foreach line [split [read $listing] \n] {
    if {[regexp {^new (\S+)$} $line -> name]} { lappend added_registers $name }
    if {[regexp {^removed (\S+)$} $line -> name] && [llength [find_instances [string map {[ \\[ ] \\]} $name]]]} {
        error "synthesis drops register $name, which the edits keep"
    }
}
close $listing
set edited_registers [lmap flop $eco_flops { string map {\\ {}} [$flop getName] }]
if {[lsort $added_registers] ne [lsort $edited_registers]} {
    error "synthesis adds the registers {$added_registers}, the edits {$edited_registers}"
}
puts "new registers as synthesis lists them: [llength $added_registers]"

# Place the new cells by their neighbours, then clock them and join them to the nearest scan chains
eco_place_new $eco_new_instances
eco_join_flops
set eco_chain_limit 800
eco_insert_scan $eco_flops $eco_chain_limit

# Put the new cells on free sites and share out loads on full nets
eco_place_free $eco_new_instances
eco_spread_loads $eco_new_instances

# Repair slew, load, fanout and timing on the new and changed nets alone
# Every other cell and net is held, and the cells locked, so that repair can neither resize,
# rebuffer nor shift the frozen design while it finds room for its buffers.
set held {}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]} continue
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The new flops keep their sites by their clock leaves too, so repair neither resizes nor moves them.
foreach flop $eco_flops {
    if {![$flop isDoNotTouch]} {
        $flop setDoNotTouch 1
        lappend held $flop
    }
}
foreach net [$block getNets] {
    if {[lsearch -exact $eco_touched_nets $net] < 0 && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
estimate_parasitics -placement

# Hold the changed nets that break no limit of slew, capacitance or fanout, where the edits ask for it
# The buffer repair otherwise also splits nets that only gained a load, a buffer each.
set repair_held {}
if {$eco_repair_scope eq "violators"} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/eco_limits.rpt
    set report [open $results/eco_limits.rpt]
    set violating {}
    foreach line [split [read $report] \n] {
        if {![regexp {^(\S+)/([^/\s]+)\s.*\(VIOLATED\)} $line -> inst_name pin_name]} continue
        set inst [$block findInst [eco_name $inst_name]]
        if {$inst eq "NULL"} { error "limit report names $inst_name, which the layout does not hold" }
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend violating [$iterm getNet] }
    }
    close $report
    foreach net $eco_touched_nets {
        if {[catch {$net getSigType} type] || $type ne "SIGNAL" || [$net isDoNotTouch]} continue
        if {[lsearch -exact $violating $net] >= 0} continue
        $net setDoNotTouch 1
        lappend repair_held $net
    }
    puts "repair of limits: [llength [lsort -unique $violating]] nets break a limit, [llength $repair_held] changed nets held"
}
repair_design
foreach net $repair_held { $net setDoNotTouch 0 }
repair_timing -setup -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
foreach object $held { $object setDoNotTouch 0 }
foreach inst $locked { $inst setPlacementStatus PLACED }

# Place again every new cell, since repair adds buffers and may resize the cells it was given
# The new flops go first, so that they keep their sites by their clock leaves.
set added [eco_added $start_names]
set others [lmap inst $added { expr {[lsearch -exact $eco_flops $inst] < 0 ? $inst : [continue]} }]
eco_place_free [concat [lmap inst $added { expr {[lsearch -exact $eco_flops $inst] >= 0 ? $inst : [continue]} }] $others]
check_placement
puts "added [llength $added] instances"

# Hold every new flop within reach of its clock leaf once it stands on its site
# The nearest free site may lie beyond the leaf's box, by at most half a leaf diameter.
set reach [expr {round($clock_leaf_diameter / 2.0 * [$block getDbUnitsPerMicron])}]
foreach flop $eco_flops {
    set leaf [[$flop findITerm CLK] getNet]
    set outside [eco_outside $flop [eco_leaf_box $leaf]]
    puts [format "clock reach: %s stands %.1f um outside the box of leaf %s" [string map {\\ {}} [$flop getName]] \
        [expr {$outside / double([$block getDbUnitsPerMicron])}] [$leaf getName]]
    if {$outside > $reach} { error "[$flop getName] stands beyond the reach of its clock leaf [$leaf getName]" }
}
save_stage eco_place

# Route the nets whose pins changed
foreach inst $added {
    foreach iterm [$inst getITerms] { eco_touch [$iterm getNet] }
}
set rerouted 0
# Repair removes some of the buffers it was given, and their nets with them, so a net that no
# longer exists is passed over.
foreach net $eco_touched_nets {
    if {[catch {$net getSigType} type]} continue
    if {$type ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "rerouting [llength $eco_touched_nets] nets, $rerouted with wires"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc $results/eco_route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1

# Repair antennas and route again while any remain
for {set pass 1} {$pass <= 3} {incr pass} {
    set antennas [check_antennas]
    puts "antenna pass $pass: $antennas violations"
    if {!$antennas} break
    set placed $start_names
    foreach inst [eco_added $start_names] { dict set placed [$inst getName] 1 }
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    eco_place_free [eco_added $placed]
    detailed_route \
        -output_drc $results/eco_route_drc.rpt \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -verbose 1
}

# Count the markers that the router leaves
set markers [open $results/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $markers]]
close $markers
puts "router violations $violations"

# Fill the rows again and join the supplies
filler_placement $fill_cells
global_connect
check_wiring
check_placement
set antennas [check_antennas]
puts "antenna violations $antennas"
if {$antennas} { error "$antennas antenna violations remain after repair" }

# Report timing on the placement estimate of the new wires
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Write the database, the netlist without fill and the chain order
save_stage final
write_verilog -remove_cells $fill_cells $results/final.v
eco_write_chains $results/scan_chains.txt
