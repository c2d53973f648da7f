# Failing endpoints by group

source [file join [file dirname [info script]] .. flow settings.tcl]

# Propagate the clocks of a stage whose tree is built
set ::clock_tree_built [info exists ::env(REPORT_PROPAGATED)]
load_stage $results/$::env(REPORT_STAGE).odb
estimate_parasitics -placement
set slack_limit [expr {[info exists ::env(REPORT_SLACK_MAX)] ? $::env(REPORT_SLACK_MAX) : 0.0}]

# Buffer the long and wide nets first, as placement does before its timing repair
# Before that buffering, scan_en and the resets drive thousands of pins each and hide every other path.
if {[info exists ::env(REPORT_BUFFER)]} {
    set_max_transition 1.2 [current_design]
    repair_design -slew_margin 10 -cap_margin 10
    estimate_parasitics -placement
}

# Name a group after its register or pin, with lane and bit indices folded
proc endpoint_group {name} {
    set name [string map {\\ {}} $name]
    regsub {\$_[A-Z_]+$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
}

# Count the cells, leaving out fill and taps
set cells 0
set flops 0
set area 0.0
set dbu [[ord::get_db_block] getDefUnits]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {sg13g2_fill_*} [$master getName]] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match {sg13g2_*df*} [$master getName]]} { incr flops }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Collect the worst path to every failing endpoint
set groups [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit]
puts "endpoints under $slack_limit ns: [llength $paths]"
set total 0.0
foreach path $paths {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    set endpoint [get_property $path endpoint]
    set start [get_property $path startpoint]
    set end_name [get_full_name $endpoint]
    set start_name [get_full_name $start]
    if {[$endpoint is_top_level_port]} {
        set key [endpoint_group $end_name]
    } else {
        set key [endpoint_group [get_full_name [$endpoint instance]]]/[regsub -all {\[[0-9]+\]} [get_property $endpoint lib_pin_name] {[*]}]
    }
    dict lappend groups $key [list $slack $start_name $end_name $start $endpoint]
}

# Write one line a group, worst first
set rows {}
dict for {key members} $groups {
    set members [lsort -real -index 0 $members]
    lassign [lindex $members 0] worst start end start_object end_object
    lappend rows [list $worst [llength $members] $key $start $end $start_object $end_object]
}
set rows [lsort -real -index 0 $rows]
set report [open $::env(REPORT_FILE) w]
set worst [expr {[llength $rows] ? [lindex $rows 0 0] : 0}]
set period [get_property [get_clocks clk] period]
if {$slack_limit == 0.0} {
    puts $report [format "stage %s, clk %s ns, %d failing endpoints, worst %.3f ns, TNS %.1f ns" $::env(REPORT_STAGE) \
        $period [llength $paths] $worst $total]
} else {
    puts $report [format "stage %s, clk %s ns, %d endpoints under %s ns, worst %.3f ns" $::env(REPORT_STAGE) \
        $period [llength $paths] $slack_limit $worst]
}
puts $report [format "%d standard cells, %d flops, %.0f um2" $cells $flops $area]
puts $report [format "%8s %6s  %s" worst count "endpoint group (worst path's start and end)"]
foreach row $rows {
    lassign $row worst count key start end
    puts $report [format "%8.3f %6d  %s" $worst $count $key]
    puts $report [format "%16s from %s to %s" "" $start $end]
}
close $report
puts "wrote $::env(REPORT_FILE)"

# Print the worst path of the first groups in full, with the clock arrivals at both ends
if {[info exists ::env(REPORT_PATHS)]} {
    foreach row [lrange $rows 0 [expr {$::env(REPORT_PATHS) - 1}]] {
        lassign $row worst count key start end start_object end_object
        puts "group $key"
        report_checks -path_delay max -from $start_object -to $end_object -digits 3
    }
}
