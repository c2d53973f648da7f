# Clock tree and repair

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 0
load_stage $results/6_place.odb {slow fast}

set block [ord::get_db_block]

# Build the trees under the kit's fanout limit
# Leaves get six sinks, which leaves room for the flops of later engineering changes.
set_max_fanout $leaf_fanout_limit [current_design]
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_leaf_sinks \
    -sink_clustering_max_diameter $clock_leaf_diameter \
    -max_skew $clock_max_skew

# Buffer every clock that the builder left without a tree
# The builder can skip a clock of a few registers, and sign-off asks each clock for a tree. A clock is bare
# when its port, or the port's own buffer, drives clock pins directly.
proc drives_clock_pins {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK}} { return 1 }
    }
    return 0
}
set clock_buffer_master [lindex $clock_buffers end]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL"} continue
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set net [[[lindex $loads 0] getInst] findITerm X]
            set net [$net getNet]
        }
        if {[drives_clock_pins $net]} {
            insert_buffer -net [$net getName] -buffer_cell $clock_buffer_master \
                -buffer_name [get_name $clock]_root_buffer -net_name [get_name $clock]_root
            puts "clock [get_name $clock]: inserted a root buffer on [$net getName]"
        }
    }
}

# Time the ports from the built tree
# Port budgets count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Repair setup, then hold at both corners
# The 0.1 ns hold margin covers the SRAM data and address pins, whose fast-corner hold time is large.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Bring the nets that timing repair widened back under the fanout limit
repair_design

# Legalize
detailed_placement
check_placement

# Report timing with the propagated tree
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3
report_design_area

save_stage 7_clock_tree
