# Starting utilization check

source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(CHECK_SETTINGS)]} { source $::env(CHECK_SETTINGS) }

# Read the layout at the start of placement
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the standard cells and the SRAMs
set cell_area 0.0
set sram_area 0.0
set cells 0
set srams 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        incr srams
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
if {$core_area <= 0} {
    puts "FAIL utilization: the layout has no core area"
    exit 1
}

# Hold the ratio to the target within half a point
set utilization [expr {($cell_area + $sram_area) / $core_area}]
set tolerance 0.005
puts [format "cells %d, %.0f um2; SRAMs %d, %.0f um2; core %.0f um2" $cells $cell_area $srams $sram_area $core_area]
set text [format "utilization %.2f%% against %.2f%% (cells and SRAMs at placement start over the core)" \
    [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
if {[info exists ::env(CHECK_UTILIZATION_MAX)]} {
    # Hold a layout in a fixed outline to its upper bound instead
    set text [format "utilization %.2f%% against at most %.2f%% (cells and SRAMs at placement start over the core)" \
        [expr {100 * $utilization}] [expr {100 * $::env(CHECK_UTILIZATION_MAX)}]]
    set failed [expr {$utilization > $::env(CHECK_UTILIZATION_MAX)}]
} else {
    set failed [expr {abs($utilization - $start_utilization) > $tolerance}]
}
if {$failed} {
    puts "FAIL $text"
    exit 1
}
puts "PASS $text"
