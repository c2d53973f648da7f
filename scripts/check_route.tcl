# Routed layout checks

source [file join [file dirname [info script]] .. flow settings.tcl]
set ::clock_tree_built 1

set failures 0
proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

# Read the pending list: a key and its reason on each row
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach row [split [read $file] "\n"] {
        set row [string trim $row]
        if {$row eq "" || [string index $row 0] eq "#"} continue
        lappend pending [lindex [split $row] 0]
    }
    close $file
}
proc listed {key} { expr {$key in $::pending} }

# Read the routed layout at both corners with its parasitics
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
}
read_db $::env(CHECK_ODB)
foreach corner {slow fast} { read_spef -corner $corner [regsub {\.spef$} $::env(CHECK_SPEF) _$corner.spef] }
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# Look for endpoints without a constraint and other gaps in the constraints
# An endpoint that a tie cell holds has nothing to time, and one under a path delay bound alone is constrained.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
set gaps {}
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning:*" $line]} continue
    set pin [get_pins -quiet $line]
    if {[llength $pin] == 1 && [sta::pin_sim_logic_value $pin] in {0 1}} {
        puts "  $line is held constant"
        continue
    }
    if {[llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay max]]} {
        puts "  $line is bounded by a path delay"
        continue
    }
    lappend gaps $line
}
foreach line [lrange $gaps 0 9] { puts "  $line" }
verdict [expr {[llength $gaps] == 0}] "constraints cover every endpoint and clock ([llength $gaps] gaps)"

# Hold every SRAM inside the core, on the grid, fixed and clear of the others
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set bad_macros {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { lappend bad_macros "$name not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad_macros "$name outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend bad_macros "$name off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend bad_macros "$name overlaps [$other getName]"
        }
    }
}
foreach problem [lrange $bad_macros 0 9] { puts "  $problem" }
verdict [expr {[llength $macros] > 0 && [llength $bad_macros] == 0}] "[llength $macros] SRAMs placed legally"

# Find supply pins left off the grid nets
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
verdict [expr {$open_supplies == 0}] "every supply pin is on its grid net ($open_supplies open)"

# Find signal nets with more than one pin and no wire
set unrouted 0
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} { puts "  [$net getName] has no wire" }
    } else {
        incr routed
    }
}
verdict [expr {$unrouted == 0}] "every signal net is routed ($routed routed, $unrouted not)"

# Count the router's markers
if {[file exists $::env(CHECK_DRC)]} {
    set file [open $::env(CHECK_DRC)]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    verdict [expr {$markers == 0 || [listed route_drc]}] "router violations: $markers"
} else {
    verdict 0 "router violations: no report at $::env(CHECK_DRC)"
}

# Compare the routed slack with the pending list
set setup [sta::worst_slack -corner slow -max]
set hold [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
puts [format "routed slack: setup %.3f ns (tns %.3f), hold %.3f ns" $setup [sta::total_negative_slack -corner slow -max] $hold]
if {$setup < 0} { report_checks -corner slow -path_delay max -group_path_count 3 -format end }
if {$hold < 0} { report_checks -path_delay min -group_path_count 3 -format end }
verdict [expr {$setup >= 0 || [listed route_setup]}] [format "setup slack %.3f ns%s" $setup [expr {$setup < 0 && [listed route_setup] ? " (pending)" : ""}]]
verdict [expr {$hold >= 0 || [listed route_hold]}] [format "hold slack %.3f ns%s" $hold [expr {$hold < 0 && [listed route_hold] ? " (pending)" : ""}]]

if {$failures} {
    puts "route checks: $failures failed"
    exit 1
}
puts "route checks: all passed"
