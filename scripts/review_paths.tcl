# Routed slack of the paths that the design review names

source [file join [file dirname [info script]] .. flow settings.tcl]
set ::clock_tree_built 1

# Read the routed layout at the slow corner with its parasitics
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $results/final.odb
read_spef $results/final_slow.spef
read_sdc $::env(REVIEW_SDC)

# Item, start cells, end pins
set items {
    GR-1 {u_register_file.margin* u_register_file.widen_start*} {u_command_port.ac_cmd*/D u_command_port.ac_req*/D}
    GR-1 {g_lane*.u_lane.waiting* g_lane*.u_lane.s1_valid*} {u_sequencer.*/D}
    GR-3 {*} {u_log_writer.u_log*.u_macro/A_DIN*}
    GR-5 {*} {g_lane*.u_lane.u_seed_expander.*/D}
}

# Report the worst path of each item
set report [open $::env(REVIEW_REPORT) w]
puts $report [format "%-5s %9s  %s" item "slack ns" "worst path"]
set failed 0
foreach {item starts ends} $items {
    set to [get_pins -quiet $ends]
    set from_args {}
    if {$starts ne "*"} { set from_args [list -from [get_cells -quiet $starts]] }
    if {[llength $to] == 0 || ($from_args ne {} && [llength [lindex $from_args 1]] == 0)} {
        puts "FAIL $item: no start cell matches {$starts} or no end pin matches {$ends}"
        set failed 1
        continue
    }
    set paths [find_timing_paths -path_delay max {*}$from_args -to $to -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "FAIL $item: no timed path from {$starts} to {$ends}"
        set failed 1
        continue
    }
    set path [lindex $paths 0]
    set line [format "%-5s %9.3f  %s to %s" $item [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $report $line
    report_checks -path_delay max {*}$from_args -to $to -digits 3
}
close $report
exit $failed
