# Scan stitching by location

source [file join [file dirname [info script]] settings.tcl]
load_stage $results/4_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the clock port that reaches a pin through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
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

# Tell whether a flop is the first stage of a synchronizer: its data comes, through buffers and
# inverters alone, from another clock domain, an input port or a constant, so a chain must not end on it.
proc first_stage {flop domain} {
    set net [[$flop findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 1 }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return 1 }
        if {[$inst findITerm CLK] ne "NULL"} { return [expr {[clock_port [$inst findITerm CLK]] ne $domain}] }
        if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return 1
}

# Sort the scan flops by clock domain
set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set domain [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $domain]} { error "scan flop [$inst getName] has no known clock: '$domain'" }
    dict lappend flops $domain $inst
}
puts "scan flops: [llength [dict get $flops clk]] on clk, [llength [dict get $flops ring_clk]] on ring_clk"

# Order flops down the west half of their stripe and up the east half, so both ends lie north
proc snake {insts} {
    set places {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend places [list $inst $x $y]
    }
    set places [lsort -integer -index 1 $places]
    set half [expr {[llength $places] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $places 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $places $half end]]
    return [lmap place [concat $west $east] { lindex $place 0 }]
}

# Cut the core clock's flops into west-to-east stripes of equal length, one chain each
set core_flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} [dict get $flops clk]]
set core_chains [expr {$scan_chains - 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
    dict set chains $chain [snake [lrange $core_flops $first $last]]
}
dict set chains $ring_chain [snake [dict get $flops ring_clk]]

# Make sure no chain ends on a synchronizer's first stage
dict for {chain members} $chains {
    set domain [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    if {[llength $members] > $chain_limit} { error "chain $chain holds [llength $members] flops, over $chain_limit" }
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $members $index] $domain]} break
    }
    if {$index < 0} { error "chain $chain has no flop that may end it" }
    set tail [lindex $members $index]
    dict set chains $chain [concat [lreplace $members $index $index] [list $tail]]
}

# Find or make the net of a port
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Stitch each chain from its scan_in port to a buffer on its scan_out port
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set report [open $results/scan_chains.txt w]
dict for {chain members} $chains {
    # Buffer the scan input at its port, as every other input is
    # The port buffers are kept from repair, which would otherwise remove them as redundant.
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$in_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block scan_in_$chain]
    [$in_buffer findITerm X] connect $previous
    set port_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    $in_buffer setLocation [expr {max([$port_box xMin], [[$block getCoreArea] xMin])}] [$port_box yMin]
    $in_buffer setPlacementStatus PLACED
    $in_buffer setDoNotTouch 1

    foreach flop $members {
        [$flop findITerm SCD] connect $previous
        set previous [[$flop findITerm Q] getNet]
    }
    set out_net [port_net "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] { if {[$iterm isOutputSignal]} { $iterm disconnect } }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts $report "chain $chain [llength $members] [lindex [list clk ring_clk] [expr {$chain == $ring_chain}]] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
}

puts "stitched [dict size $chains] chains"
save_stage 5_scan_stitch
