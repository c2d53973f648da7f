# Floorplan and scan target check

source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(CHECK_SETTINGS)]} { source $::env(CHECK_SETTINGS) }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0

# Report one target
proc judge {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc microns {value} { expr {$value / $::dbu} }
proc plain {name} { string map {\\ {}} $name }

set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set die [$block getDieArea]
set column_width [expr {$core_width / $lanes}]

# Check the outline: a 2:1 rectangle with the long edge south
set aspect [expr {$core_width / $core_height}]
judge outline [expr {abs($aspect - $core_aspect) < 0.01}] [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]

# Check utilization against the start value and room for repair
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
judge utilization [expr {$utilization >= $start_utilization - 0.02 && $utilization <= $start_utilization + 0.10}] \
    [format "%.1f%% placed (cells %.0f um2, SRAMs %.0f um2), start target %.0f%%" \
        [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $start_utilization}]]

# Check macro orientation and position
set band_y 0.0
for {set lane 0} {$lane < $lanes} {incr lane} {
    set west [expr {$core_x + $lane * $column_width}]
    set east [expr {$west + $column_width}]
    foreach {kind pattern orientation} [list page $page_table_pattern $page_table_orientation step $step_table_pattern $top_band_orientation] {
        set found [find_instances [format $pattern $lane]]
        if {[llength $found] != 1} {
            judge "$kind table $lane" 0 "[llength $found] instances"
            continue
        }
        set box [[lindex $found 0] getBBox]
        set inside [expr {[microns [$box xMin]] >= $west && [microns [$box xMax]] <= $east}]
        judge "$kind table $lane" [expr {[[lindex $found 0] getOrient] eq $orientation && $inside}] \
            "[[lindex $found 0] getOrient] at [microns [$box xMin]] [microns [$box yMin]], column $west to $east"
        set top($kind,$lane) [microns [$box yMax]]
        set bottom($kind,$lane) [microns [$box yMin]]
    }
    if {[info exists top(page,$lane)] && [info exists bottom(step,$lane)]} {
        judge "top band $lane" [expr {$bottom(step,$lane) >= $top(page,$lane) + $macro_halo - 0.01}] \
            "step table above the page table's halo"
        set band_y [expr {max($band_y, $top(page,$lane) + $macro_halo)}]
    }
}
foreach pattern $log_patterns {
    set inst [find_instance $pattern]
    set box [$inst getBBox]
    judge "log [plain [$inst getName]]" [expr {[$inst getOrient] eq $top_band_orientation && [$box yMax] == [$core yMax]}] \
        "[$inst getOrient], top edge at [microns [$box yMax]]"
}

# Check halos: no cell and no other macro within the halo of a macro
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        if {$macro eq $inst} continue
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            if {$intruders < 5} { puts "  [plain [$inst getName]] lies within the halo of [plain [$macro getName]]" }
            incr intruders
        }
    }
}
judge halos [expr {$intruders == 0}] "$intruders instances within $macro_halo um of a macro"

# Check pin sides
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    return [[lindex [$bterm getBPins] 0] getBBox]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set west [expr {$core_x + $lane * $column_width}]
    set east [expr {$west + $column_width}]
    set last -1
    set wrong 0
    for {set bit 0} {$bit < 512} {incr bit} {
        set box [pin_box "pg${lane}_dat\[$bit\]"]
        if {$box eq "" || [$box yMin] != [$die yMin]} { incr wrong; continue }
        set x [microns [$box xMin]]
        if {$x < $west || $x > $east || $x <= $last} { incr wrong }
        set last $x
    }
    foreach name [list pg${lane}_vld {*}[lmap bit {0 1 2 3 4 5 6} { string cat pg${lane}_col\[$bit\] }]] {
        set box [pin_box $name]
        if {$box eq "" || [$box yMin] != [$die yMin] || [microns [$box xMin]] < $west || [microns [$box xMin]] > $east} { incr wrong }
    }
    judge "page stream $lane pins" [expr {$wrong == 0}] "$wrong pins off the south edge under lane $lane or out of bit order"
}
foreach {side patterns edge} {east {ac_*} xMax west {ring_* scan_* test_mode} xMin} {
    set wrong 0
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
        if {!$match} continue
        incr count
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {[$box $edge] != [$die $edge] || [microns [$box yMin]] < $band_y} { incr wrong }
    }
    judge "$side pins" [expr {$wrong == 0 && $count > 0}] "$wrong of $count pins off the $side edge or below the top band at $band_y um"
}
set wrong 0
foreach name {clk rst_n} {
    set box [pin_box $name]
    if {$box eq "" || [$box yMax] != [$die yMax] || abs([microns [$box xMin]] - [microns [$die xMax]] / 2) > 100} { incr wrong }
}
judge "clock and reset pins" [expr {$wrong == 0}] "$wrong of 2 off the north edge centre"

# Check routing layers: signals on Metal1 to Metal5, power on the planned layers
set tech [ord::get_db_tech]
lassign [split $signal_layers -] low high
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
judge "signal layers" [expr {[[$tech findLayer $low] getRoutingLevel] >= 1 && [[$tech findLayer $high] getRoutingLevel] <= $top_level}] \
    "$signal_layers within Metal1-$top_signal_layer"
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
        }
    }
}
judge "pin layers" [expr {$high_pins == 0}] "$high_pins signal pins above $top_signal_layer"

# Check TopMetal2 straps: 5 um apart where one is wider than 5 um and they run side by side over 50 um
set straps {}
set wrong_direction 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal1" && [$box getDX] > [$box getDY]} { incr wrong_direction }
            if {$layer eq "TopMetal2" && [$box getDY] > [$box getDX]} { incr wrong_direction }
            if {$layer eq "TopMetal2"} { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
}
judge "strap directions" [expr {$wrong_direction == 0}] "$wrong_direction TopMetal1 straps not vertical or TopMetal2 straps not horizontal"
set close 0
set wide [expr {5.0 * $dbu}]
foreach first $straps {
    lassign $first ax0 ay0 ax1 ay1
    foreach second $straps {
        lassign $second bx0 by0 bx1 by1
        if {$first eq $second || $by0 < $ay1} continue
        if {($ay1 - $ay0) <= $wide && ($by1 - $by0) <= $wide} continue
        set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        if {$run > 50 * $dbu && $by0 - $ay1 < $wide} { incr close }
    }
}
judge "TopMetal2 spacing" [expr {$close == 0}] "$close pairs of wide TopMetal2 lines closer than 5 um over 50 um"

# Find the clock port behind a pin through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Follow a net through buffers to the scan inputs and ports it reaches
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend loads $inst
        } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
            lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
        } elseif {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
            lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend loads [$bterm getName] } }
    return $loads
}

# Trace every chain from its scan input
set scan_flop_count 0
foreach inst [$block getInsts] { if {[$inst findITerm SCD] ne "NULL"} { incr scan_flop_count } }
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set domain [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set mixed 0
    set ending ""
    set last NULL
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        set flops [lsearch -all -inline -not -glob $loads scan_out*]
        if {[llength $flops] == 0} { set ending [lindex $loads 0]; break }
        if {[llength $flops] > 1} { set ending "a fork to [join [lmap flop $flops { plain [$flop getName] }] {, }]"; break }
        set last [lindex $flops 0]
        incr length
        if {[clock_port [$last findITerm CLK]] ne $domain} { incr mixed }
        set net [[$last findITerm Q] getNet]
    }
    incr chained $length
    # Trace the last flop's data through buffers and inverters to its source
    set first_stage 0
    if {$last ne "NULL"} {
        set net [[$last findITerm D] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} { set first_stage 1; break }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_tie* $master]} { set first_stage 1; break }
            if {[$inst findITerm CLK] ne "NULL"} {
                set first_stage [expr {[clock_port [$inst findITerm CLK]] ne $domain}]
                break
            }
            if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} break
            set net [[$inst findITerm A] getNet]
        }
    }
    judge "chain $chain" [expr {$length > 0 && $length <= $chain_limit && $mixed == 0 && !$first_stage && $ending eq "scan_out\[$chain\]"}] \
        "$length flops on $domain, $mixed of another clock, ends at '$ending'[expr {$first_stage ? ", on a synchronizer's first stage" : ""}]"
}
judge "chain coverage" [expr {$chained == $scan_flop_count}] "$chained of $scan_flop_count scan flops in chains"

# Check spare clock sinks on the register file's leaves
set gate [find_instance $register_file_gate]
set sinks 0
set leaves 0
set spare 0
proc leaf_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf* [[$inst getMaster] getName]] || [string match sg13g2_inv* [[$inst getMaster] getName]]} {
            set below [leaf_sinks [[lindex [lsearch -all -inline -not [lmap i [$inst getITerms] { expr {[$i isOutputSignal] ? $i : ""} }] {}] 0] getNet]]
            lappend ::leaf_counts [lindex $below 0]
        } elseif {![[$inst getMaster] isBlock]} {
            incr count
        }
    }
    return [list $count]
}
set ::leaf_counts {}
set direct [lindex [leaf_sinks [[$gate findITerm GCLK] getNet]] 0]
if {[llength $::leaf_counts] == 0} {
    set sinks $direct
    set leaves [expr {int(ceil($sinks / double($clock_leaf_sinks)))}]
    set spare [expr {$leaves * $leaf_fanout_limit - $sinks}]
    judge "register file spare sinks" [expr {$spare >= $register_file_spare_sinks}] \
        "no tree yet: $sinks sinks in at least $leaves leaves of $clock_leaf_sinks leave $spare spare places"
} else {
    foreach count $::leaf_counts { set spare [expr {$spare + max(0, $leaf_fanout_limit - $count)}] }
    judge "register file spare sinks" [expr {$spare >= $register_file_spare_sinks}] \
        "[llength $::leaf_counts] leaves leave $spare spare places"
}

if {$failures} {
    puts "targets: $failures failed"
    exit 1
}
puts "targets: all passed"
