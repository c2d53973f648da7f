# Routed timing of one mode

source [file join [file dirname [info script]] .. flow settings.tcl]
set mode $::env(TIMING_MODE)
set ::clock_tree_built 1

# Read the routed layout at both corners with each corner's parasitics
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
}
read_db $results/final.odb
foreach corner {slow fast} { read_spef -corner $corner $results/final_$corner.spef }

# Read the mode's constraints once the parasitics are in
# The port budgets pick their reference register from the clock arrivals, which need the parasitics.
# A grade names its own mode files by a prefix.
set prefix [expr {[info exists ::env(MODE_SDC_PREFIX)] ? $::env(MODE_SDC_PREFIX) : ""}]
read_sdc constraints/$prefix$mode.sdc

# Report setup at the slow corner and hold at both
set setup [sta::worst_slack -corner slow -max]
set tns [sta::total_negative_slack -corner slow -max]
set hold_slow [sta::worst_slack -corner slow -min]
set hold_fast [sta::worst_slack -corner fast -min]
report_checks -corner slow -path_delay max -group_path_count 3 -format end
report_checks -corner fast -path_delay min -group_path_count 3 -format end
report_checks -corner slow -path_delay max -digits 3
report_checks -corner fast -path_delay min -digits 3
set line [format "%s setup_wns %.3f tns %.3f hold_slow %.3f hold_fast %.3f" $mode $setup $tns $hold_slow $hold_fast]
puts $line
set report [open $results/timing_$mode.txt w]
puts $report $line
close $report

# Fail on negative slack unless the pending list names it (route_setup_MODE, route_hold_MODE)
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach row [split [read $file] "\n"] {
        if {[string trim $row] ne "" && [string index [string trim $row] 0] ne "#"} { lappend pending [lindex [split [string trim $row]] 0] }
    }
    close $file
}
set failed 0
foreach {kind slack} [list setup $setup hold [expr {min($hold_slow, $hold_fast)}]] {
    if {$slack >= 0} continue
    if {"route_${kind}_$mode" in $pending} {
        puts [format "PENDING %s %s slack %.3f ns (route_%s_%s)" $mode $kind $slack $kind $mode]
    } else {
        puts [format "FAIL %s %s slack %.3f ns" $mode $kind $slack]
        set failed 1
    }
}
if {$failed} { exit 1 }
