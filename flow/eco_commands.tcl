# Netlist edits on a routed database

set eco_buffer_masters {sg13g2_buf_* sg13g2_dlygate*}
set eco_new_instances {}
set eco_touched_nets {}
set eco_leaf_new_sinks 8
set eco_join_at_depth 0

# Tell the cell kinds apart
proc eco_is_buffer {inst} {
    global eco_buffer_masters
    set master [[$inst getMaster] getName]
    foreach pattern $eco_buffer_masters {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

proc eco_is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    return [expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}

proc eco_is_fill {inst} {
    global fill_cells
    return [expr {[[$inst getMaster] getName] in $fill_cells}]
}

# Spell a design name as the database holds the base's names
# A flat database keeps the hierarchy's bus brackets escaped (u_register_file.limit\[0\]), and the
# extraction writes every bracket escaped. A name with bare brackets therefore comes back from the
# parasitics as a name that the layout does not have, so new names are escaped the same way.
proc eco_name {name} {
    return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

# Find a net by its plain name
proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet [eco_name $name]]
    if {$net eq "NULL"} { set net [$block findNet $name] }
    if {$net eq "NULL"} {
        foreach candidate [$block getNets] {
            if {[string map {\\ {}} [$candidate getName]] eq $name} { return $candidate }
        }
        error "no net $name"
    }
    return $net
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Count the input pins on a net
proc eco_fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc eco_is_inverter {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# Follow a signal back through buffers and inverters to the net of its first other driver
# Repair builds buffer trees from inverters as well, so a signal is known by its source and the
# count of inverters on the way (its parity).
proc eco_source {net} {
    set parity 0
    while {1} {
        set driver [eco_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[eco_is_inverter $inst]} {
            set parity [expr {!$parity}]
        } elseif {![eco_is_buffer $inst]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list $net $parity]
}

# List the nets of a signal's tree with their parities and depths in stages, the source first
proc eco_tree {net} {
    set tree [list [list [lindex [eco_source $net] 0] 0 0]]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        lassign [lindex $tree $index] member parity depth
        foreach iterm [$member getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            if {[eco_is_buffer $inst]} {
                lappend tree [list [eco_output $inst] $parity [expr {$depth + 1}]]
            } elseif {[eco_is_inverter $inst]} {
                lappend tree [list [eco_output $inst] [expr {!$parity}] [expr {$depth + 1}]]
            }
        }
    }
    return $tree
}

# List the nets that carry a signal unchanged: its source and every copy of the same parity
proc eco_copies {net} {
    set parity [lindex [eco_source $net] 1]
    set copies {}
    foreach member [eco_tree $net] {
        if {[lindex $member 1] == $parity} { lappend copies [lindex $member 0] }
    }
    return $copies
}

# List the pins that a signal's tree reaches, each with its parity, without antenna diodes
proc eco_tree_loads {net} {
    global antenna_cell
    set loads {}
    foreach member [eco_tree $net] {
        lassign $member copy parity
        foreach iterm [$copy getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [eco_is_buffer $inst] || [eco_is_inverter $inst]} continue
            if {[[$inst getMaster] getName] eq $antenna_cell} continue
            lappend loads [list $iterm $parity]
        }
    }
    return $loads
}

# List the pins that see a signal unchanged
proc eco_loads {net} {
    set parity [lindex [eco_source $net] 1]
    set loads {}
    foreach load [eco_tree_loads $net] {
        if {[lindex $load 1] == $parity} { lappend loads [lindex $load 0] }
    }
    return $loads
}

# Find the registers and output ports that a pin reaches through logic
# Scan inputs carry no function, so they reach nothing.
proc eco_reach {iterm} {
    global eco_reach_memo
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] in {SCD SCE}} { return {} }
    if {[eco_is_register $inst]} { return [list [$inst getName]] }
    set key [$inst getName]
    if {[info exists eco_reach_memo($key)]} { return $eco_reach_memo($key) }
    set eco_reach_memo($key) {}
    set found {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} { lappend found {*}[eco_reach $load] }
        }
        foreach port [[$output getNet] getBTerms] { lappend found "port [$port getName]" }
    }
    set eco_reach_memo($key) [lsort -unique $found]
    return $eco_reach_memo($key)
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pick the copy of a signal with a free input nearest to a point
proc eco_spare_copy {net x y} {
    global leaf_fanout_limit
    set best ""
    foreach copy [eco_copies $net] {
        if {[eco_fanout $copy] >= $leaf_fanout_limit} continue

        # Skip the port's own net, whose only load must stay its port buffer
        set driver [eco_driver $copy]
        if {$driver eq ""} continue
        lassign [eco_center [$driver getInst]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "every copy of [[lindex [eco_source $net] 0] getName] has $leaf_fanout_limit loads" }
    return $best
}

# Mark a net whose pins change, so that its wires are routed anew
proc eco_touch {net} {
    global eco_touched_nets
    if {$net ne "NULL" && [lsearch -exact $eco_touched_nets $net] < 0} { lappend eco_touched_nets $net }
}

proc eco_connect {iterm net} {
    eco_touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    eco_touch $net
}

# Add a cell with its connections; an output pin gets a new net of the given name
proc eco_cell {name master connections} {
    global eco_new_instances
    set block [ord::get_db_block]
    set name [eco_name $name]
    set cell_master [[ord::get_db] findMaster $master]
    if {$cell_master eq "NULL"} { error "no cell $master" }
    set inst [odb::dbInst_create $block $cell_master $name]
    if {$inst eq "NULL"} { error "cannot add $name" }
    lappend eco_new_instances $inst
    dict for {pin target} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "no pin $pin on $master" }
        if {[$iterm isOutputSignal]} {
            # Netlist readers refuse a net that bears the name of a cell
            set target [eco_name $target]
            if {$target eq $name} { error "net $target would bear the name of its cell" }
            set net [odb::dbNet_create $block $target]
            if {$net eq "NULL"} { error "cannot add net $target" }
        } else {
            set net $target
        }
        eco_connect $iterm $net
    }
    return $inst
}

# Move load pins from their net to another
proc eco_move_loads {iterms net} {
    foreach iterm $iterms { eco_connect $iterm $net }
}

# Find the flop of an RTL register bit, named as synthesis names it
proc eco_register {name} {
    set found {}
    foreach inst [find_instances "$name\$_*"] {
        if {[eco_is_register $inst]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "[llength $found] registers match $name, not one" }
    return [lindex $found 0]
}

proc eco_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "[$inst getName] drives no net"
}

# Find the one cell that a net feeds, past buffers
proc eco_next {net} {
    set loads [eco_loads $net]
    if {[llength $loads] != 1} { error "[$net getName] feeds [llength $loads] pins, not one" }
    return [[lindex $loads 0] getInst]
}

# Find the pin of a signal whose logic reaches a register of the given pattern
proc eco_load_reaching {net pattern} {
    set found {}
    foreach iterm [eco_loads $net] {
        foreach register [eco_reach $iterm] {
            if {[string match $pattern [string map {\\ {}} $register]]} {
                lappend found $iterm
                break
            }
        }
    }
    if {[llength $found] != 1} { error "[llength $found] loads of [$net getName] reach $pattern, not one" }
    return [lindex $found 0]
}

# Check a cell's kind (a pattern, so that any drive strength will do) and the signals on some of
# its pins before editing around it
proc eco_expect {inst master pins} {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $master [[$inst getMaster] getName]]} { error "$name is [[$inst getMaster] getName], not $master" }
    dict for {pin signal} $pins {
        lassign [eco_source [[$inst findITerm $pin] getNet]] source_net parity
        set source [string map {\\ {}} [$source_net getName]]
        if {$parity} { set source "!$source" }
        if {$source ne $signal} { error "$name/$pin carries $source, not $signal" }
    }
}

# Take the middle of a group of instances as a place
proc eco_anchor {pattern} {
    set insts [find_instances $pattern]
    if {![llength $insts]} { error "no instance matches $pattern" }
    set x 0
    set y 0
    foreach inst $insts {
        lassign [eco_center $inst] cx cy
        incr x $cx
        incr y $cy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Find the clock gate or port at the head of a clock pin's branch
proc eco_clock_head {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [eco_driver $net]
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] { return [$bterm getName] }
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} { return [$inst getName] }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Find the clock port behind every gate and buffer
proc eco_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [eco_driver $net]
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] { return [$bterm getName] }
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Choose the leaf net with a free sink nearest to a point, under the same gate as a reference clock pin
# Only leaves whose first gate is the reference's own qualify, so a new register gets its gating.
proc eco_clock_leaves {reference x y} {
    global leaf_fanout_limit
    set head [eco_clock_head $reference]
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[eco_fanout $net] >= $leaf_fanout_limit} continue
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [eco_is_register [$iterm getInst]]
                && [[[$iterm getInst] getMaster] findMTerm GCLK] eq "NULL"} { incr sinks }
        }
        if {!$sinks || [eco_clock_head [lindex [$net getITerms] 0]] ne $head} continue
        set driver [eco_driver $net]
        if {$driver eq ""} continue
        lassign [eco_center [$driver getInst]] cx cy
        lappend found [list $net [expr {abs($cx - $x) + abs($cy - $y)}]]
    }
    if {![llength $found]} { error "no leaf under $head has a free sink" }
    return [lmap leaf [lsort -integer -index 1 $found] { lindex $leaf 0 }]
}
proc eco_clock_leaf {reference x y} {
    return [lindex [eco_clock_leaves $reference $x $y] 0]
}

# Pick a net of the same kind as a reference pin's with a free input near a point
# Tie cells serve only their neighbours, so any tie net of the same cell will do.
proc eco_spare_like {reference x y} {
    global leaf_fanout_limit
    set net [$reference getNet]
    set driver [eco_driver $net]
    if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        return [eco_spare_copy $net $x $y]
    }
    set master [[$driver getInst] getMaster]
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getMaster] ne $master} continue
        set tie_net [eco_output $inst]
        if {[eco_fanout $tie_net] >= $leaf_fanout_limit} continue
        lassign [eco_center $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $tie_net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no [$master getName] has a free output" }
    return $best
}

# Pick the net of a reference pin's tree that a new flop's same pin joins
# Without eco_join_at_depth, any copy of the signal nearest to the flop serves. With it, the flop
# joins the reference's own net or one at the same depth in the tree that already has a sink in the
# flop's clock leaf box, preferring the net that feeds most sinks of that leaf, then the nearest sink.
# A copy near the top of the tree reaches the flop earlier than it reaches the registers beside it,
# which takes hold margin from the port at the block's pins.
proc eco_join_like {reference x y leaf} {
    global eco_join_at_depth leaf_fanout_limit
    set net [$reference getNet]
    set driver [eco_driver $net]
    if {!$eco_join_at_depth || $driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        return [eco_spare_like $reference $x $y]
    }
    set tree [eco_tree $net]
    foreach member $tree {
        lassign $member copy parity depth
        if {$copy eq $net} {
            set net_parity $parity
            set net_depth $depth
        }
    }

    # Rank each free net at the reference's depth by its sinks on the leaf and its nearest sink
    set leaf_insts {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} { lappend leaf_insts [[$iterm getInst] getName] }
    }
    set box [eco_leaf_box $leaf]
    set inside {}
    set outside {}
    foreach member $tree {
        lassign $member copy parity depth
        if {$parity != $net_parity || $depth != $net_depth || [eco_fanout $copy] >= $leaf_fanout_limit} continue
        if {[eco_driver $copy] eq ""} continue
        set beside 0
        set nearest ""
        set in_box 0
        foreach iterm [$copy getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[$sink getName] in $leaf_insts} { incr beside }
            if {[eco_outside $sink $box] == 0} { set in_box 1 }
            lassign [eco_center $sink] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest eq ""} continue
        set rank [list [expr {$copy ne $net}] [expr {-$beside}] $nearest $copy]
        if {$in_box} {
            lappend inside $rank
        } else {
            lappend outside $rank
        }
    }
    if {[llength $inside]} {
        return [lindex [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $inside]]] 0 3]
    }
    if {![llength $outside]} { error "no net at depth $net_depth of [[$reference getMTerm] getName]'s tree has a free input" }
    set found [lindex [lsort -index 2 -integer $outside] 0 3]
    puts "no net at depth $net_depth of the [[$reference getMTerm] getName] tree has a sink in the box of leaf [$leaf getName]: [$found getName] is nearest"
    return $found
}

# Add a scan flop that is clocked, reset and scan-enabled like a reference register
# A place may be given; without one the flop goes beside the cells that its output feeds. Clock,
# reset and scan enable are joined once it stands (eco_join_flops), and scan input by eco_insert_scan.
proc eco_flop {name master reference place data} {
    global eco_flops eco_flop_references
    set name [eco_name $name]
    set q_name [regsub {\$_[A-Z0-9_]*$} $name {}]
    set flop [eco_cell $name $master [list Q $q_name]]
    if {$data ne ""} { eco_connect [$flop findITerm D] $data }
    if {$place ne ""} {
        $flop setLocation {*}$place
        $flop setPlacementStatus PLACED
    }
    lappend eco_flops $flop
    set eco_flop_references($name) $reference
    return $flop
}

# Find the box that a leaf's buffer and its sinks from before the round span, grown by half the tree's
# leaf diameter, so that a sink added inside it keeps the leaf's wire as short as the tree built it
proc eco_leaf_box {leaf} {
    global clock_leaf_diameter eco_new_instances
    set driver [eco_driver $leaf]
    if {$driver eq ""} { error "leaf [$leaf getName] has no driver" }
    lassign [eco_center [$driver getInst]] x0 y0
    set x1 $x0
    set y1 $y0
    foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [lsearch -exact $eco_new_instances $inst] >= 0} continue
        lassign [eco_center $inst] cx cy
        set x0 [expr {min($x0, $cx)}]
        set y0 [expr {min($y0, $cy)}]
        set x1 [expr {max($x1, $cx)}]
        set y1 [expr {max($y1, $cy)}]
    }
    set margin [expr {round($clock_leaf_diameter / 2.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Measure how far a point, or a cell's middle, stands outside a box, in database units
proc eco_outside_point {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}
proc eco_outside {inst box} {
    lassign [eco_center $inst] x y
    return [eco_outside_point $x $y $box]
}

# Join each new flop to a spare sink of a clock leaf and to reset and scan enable nets nearby
# A flop that its data would place away from the leaf is pulled into the leaf's box first: the leaf
# buffer is sized for the wire that the tree built, and a long branch to one far sink slows every edge
# on the leaf.
proc eco_join_flops {} {
    global eco_flops eco_flop_references eco_new_instances clock_leaf_diameter
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    # Keep a fifth of the reach in hand, since repair may yet resize a flop and shift it on its sites
    set reach [expr {round($clock_leaf_diameter / 2.0 * 0.8 * $units)}]
    lassign [eco_free_sites $eco_new_instances] free fill

    # Share the new flops out over the leaves, at most eco_leaf_new_sinks on each, since a leaf's
    # driver was sized for the sinks it had
    global eco_leaf_new_sinks
    set taken [dict create]
    foreach flop $eco_flops {
        set reference $eco_flop_references([$flop getName])
        lassign [eco_center $flop] x y
        lassign [$flop getLocation] left bottom
        set width [[$flop getMaster] getWidth]
        set height [[$flop getMaster] getHeight]

        # Take the nearest leaf whose box has free sites within reach, trying the next leaves where the
        # sites near the first are all taken
        set chosen ""
        set leaves [lrange [eco_clock_leaves [$reference findITerm CLK] $x $y] 0 11]
        foreach clock $leaves {
            if {[dict exists $taken $clock] && [dict get $taken $clock] >= $eco_leaf_new_sinks} continue
            set box [eco_leaf_box $clock]
            lassign $box x0 y0 x1 y1
            set inside_x [expr {min(max($x, $x0), $x1)}]
            set inside_y [expr {min(max($y, $y0), $y1)}]
            set site [eco_nearest_site $free $width [expr {$left + $inside_x - $x}] [expr {$bottom + $inside_y - $y}]]
            if {$site eq ""} continue
            lassign $site row_y place
            if {[eco_outside_point [expr {$place + $width / 2}] [expr {$row_y + $height / 2}] $box] > $reach} continue
            set chosen $clock
            break
        }
        if {$chosen eq ""} { error "no clock leaf near [$flop getName] has free sites within reach" }
        set free [eco_take_sites $free $row_y $place $width]
        set clock $chosen
        dict incr taken $clock

        # Stand on the leaf's box, or on the free sites found when the nearest leaf had none
        if {$clock eq [lindex $leaves 0]} {
            set to_x $inside_x
            set to_y $inside_y
        } else {
            set to_x [expr {$x + $place - [[$flop getBBox] xMin]}]
            set to_y [expr {$y + $row_y - [[$flop getBBox] yMin]}]
            puts "new flop [string map {\\ {}} [$flop getName]] takes leaf [$clock getName], since the nearest has no free sites"
        }
        if {$to_x != $x || $to_y != $y} {
            $flop setLocation [expr {$left + $to_x - $x}] [expr {$bottom + $to_y - $y}]
            puts [format "new flop %s pulled %.1f um to its clock leaf" [string map {\\ {}} [$flop getName]] \
                [expr {(abs($to_x - $x) + abs($to_y - $y)) / double($units)}]]
            set x $to_x
            set y $to_y
        }
        eco_connect [$flop findITerm CLK] $clock
        eco_connect [$flop findITerm RESET_B] [eco_join_like [$reference findITerm RESET_B] $x $y $clock]
        eco_connect [$flop findITerm SCE] [eco_join_like [$reference findITerm SCE] $x $y $clock]
        puts "new flop [string map {\\ {}} [$flop getName]] on leaf [$clock getName]"
    }
}

# Trace every scan chain from its input port, past buffers, to its output port
proc eco_chains {} {
    set block [ord::get_db_block]
    set chains [dict create]
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
        set members {}
        set net [$bterm getNet]
        while {1} {
            set next ""
            foreach load [eco_tree_loads $net] {
                set iterm [lindex $load 0]
                if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
            }
            if {$next eq ""} break
            lappend members $next
            set net [[$next findITerm Q] getNet]
        }
        dict set chains $chain $members
    }
    return $chains
}

# Insert each new flop into the nearest chain of its clock that has room, ahead of the nearest member
proc eco_insert_scan {flops limit} {
    set chains [eco_chains]
    foreach flop $flops {
        set root [eco_clock_root [$flop findITerm CLK]]
        lassign [eco_center $flop] x y
        set best ""
        dict for {chain members} $chains {
            if {[llength $members] + 1 >= $limit} continue
            if {[eco_clock_root [[lindex $members 0] findITerm CLK]] ne $root} continue
            foreach member $members {
                lassign [eco_center $member] cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $member
                    set best_chain $chain
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} { error "no chain on $root has room for [$flop getName]" }
        eco_connect [$flop findITerm SCD] [[$best findITerm SCD] getNet]
        eco_connect [$best findITerm SCD] [[$flop findITerm Q] getNet]
        set members [dict get $chains $best_chain]
        set index [lsearch -exact $members $best]
        dict set chains $best_chain [linsert $members $index $flop]
        puts "scan: [string map {\\ {}} [$flop getName]] joins chain $best_chain ahead of [string map {\\ {}} [$best getName]],\
            [llength [dict get $chains $best_chain]] flops"
    }
}

# Write the chain order as the scan stitching does: chain, length, clock, first and last flop
proc eco_write_chains {file} {
    set report [open $file w]
    dict for {chain members} [eco_chains] {
        set root [eco_clock_root [[lindex $members 0] findITerm CLK]]
        puts $report "chain $chain [llength $members] $root [[lindex $members 0] getName] [[lindex $members end] getName]"
    }
    close $report
}

# Place each new cell next to what it serves: a flop by the cells that its output feeds, a gate
# between the drivers of its inputs and the loads of its output. Cells that touch only new cells
# follow once those stand.
proc eco_place_new {insts} {
    set waiting {}
    foreach inst $insts {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} { lappend waiting $inst }
    }
    while {[llength $waiting]} {
        set left {}
        foreach inst $waiting {
            set x 0
            set y 0
            set count 0
            set flop [eco_is_register $inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[$iterm isOutputSignal]} {
                    set neighbours {}
                    foreach other [$net getITerms] {
                        if {[$other isInputSignal]} { lappend neighbours [$other getInst] }
                    }
                } elseif {$flop} {
                    continue
                } else {
                    set driver [eco_driver $net]
                    set neighbours [expr {$driver eq "" ? {} : [list [$driver getInst]]}]
                }
                foreach neighbour $neighbours {
                    if {[$neighbour getPlacementStatus] in {NONE UNPLACED}} continue
                    lassign [eco_center $neighbour] cx cy
                    incr x $cx
                    incr y $cy
                    incr count
                }
            }
            if {!$count} {
                lappend left $inst
                continue
            }
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
            $inst setPlacementStatus PLACED
        }
        if {[llength $left] == [llength $waiting]} { error "[llength $left] new cells touch nothing placed" }
        set waiting $left
    }
}

# Move new loads off nets past the fanout limit onto a copy of the same signal nearby
proc eco_spread_loads {insts} {
    global leaf_fanout_limit
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[eco_fanout $net] <= $leaf_fanout_limit} continue
            lassign [eco_center $inst] x y
            if {[catch {eco_spare_copy $net $x $y} copy]} continue
            eco_connect $iterm $copy
        }
    }
}

# List the free runs of sites in each row, and the fill cells, with the given cells taken out
# Every other cell stays where it is.
proc eco_free_sites {insts} {
    set block [ord::get_db_block]

    # Note each row piece: rows that a macro cuts come in several pieces at one height
    set rows [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set site [[$row getSite] getWidth]
        dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * $site}] $site [$row getOrient] \
            [[$row getSite] getHeight]]
    }
    set height [lindex [dict get $rows [lindex [dict keys $rows] 0]] 0 4]

    # Note what stands in each row, the fill apart, and what blocks several rows: macros, their
    # halos and placement blockages
    set blocked [dict create]
    set fill [dict create]
    set areas {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $insts $inst] >= 0} continue
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        if {[eco_is_fill $inst]} {
            dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
            continue
        }
        if {[$box yMax] - [$box yMin] == $height && [dict exists $rows [$box yMin]]} {
            dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
            continue
        }
        lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend areas [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        dict for {row_y pieces} $rows {
            if {$row_y < $y1 && $row_y + $height > $y0} { dict lappend blocked $row_y [list $x0 $x1] }
        }
    }

    # Find the free runs of each row piece, each with the piece's origin, site and orientation
    set free [dict create]
    dict for {row_y pieces} $rows {
        set cells [expr {[dict exists $blocked $row_y] ? [lsort -integer -index 0 [dict get $blocked $row_y]] : {}}]
        set runs {}
        foreach piece $pieces {
            lassign $piece row_x0 row_x1 site orient
            set at $row_x0
            foreach cell $cells {
                lassign $cell x0 x1
                if {$x1 <= $at || $x0 >= $row_x1} continue
                if {$x0 > $at} { lappend runs [list $at $x0 $row_x0 $site $orient] }
                set at [expr {max($at, $x1)}]
            }
            if {$at < $row_x1} { lappend runs [list $at $row_x1 $row_x0 $site $orient] }
        }
        dict set free $row_y $runs
    }

    return [list $free $fill]
}

# Find the nearest free sites for a cell at a point: row, place, orientation and distance
proc eco_nearest_site {free width x y} {
    set nearest [lsort -integer -index 1 [lmap row_y [dict keys $free] { list $row_y [expr {abs($row_y - $y)}] }]]
    set best ""
    foreach candidate $nearest {
        lassign $candidate row_y row_distance
        if {$best ne "" && $row_distance >= [lindex $best 3]} break
        foreach run [dict get $free $row_y] {
            lassign $run run_x0 run_x1 origin site orient
            set place [expr {min(max($x, $run_x0), $run_x1 - $width)}]
            set place [expr {$origin + (($place - $origin) / $site) * $site}]
            if {$place < $run_x0} { incr place $site }
            if {$place + $width > $run_x1} continue
            set distance [expr {abs($place - $x) + $row_distance}]
            if {$best eq "" || $distance < [lindex $best 3]} { set best [list $row_y $place $orient $distance] }
        }
    }
    return $best
}

# Take a cell's sites out of the free runs of its row
proc eco_take_sites {free row_y place width} {
    set runs {}
    foreach run [dict get $free $row_y] {
        lassign $run run_x0 run_x1 origin site run_orient
        if {$place >= $run_x0 && $place + $width <= $run_x1} {
            if {$place > $run_x0} { lappend runs [list $run_x0 $place $origin $site $run_orient] }
            if {$place + $width < $run_x1} { lappend runs [list [expr {$place + $width}] $run_x1 $origin $site $run_orient] }
        } else {
            lappend runs $run
        }
    }
    dict set free $row_y $runs
    return $free
}

# Put each cell on the nearest free sites of a row, where only fill cells stand, and remove that fill
proc eco_place_free {insts} {
    lassign [eco_free_sites $insts] free fill
    set removed 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set best [eco_nearest_site $free $width $x $y]
        if {$best eq ""} { error "no free sites take [$inst getName]" }
        lassign $best row_y place orient
        set free [eco_take_sites $free $row_y $place $width]
        if {[dict exists $fill $row_y]} {
            set kept {}
            foreach cell [dict get $fill $row_y] {
                lassign $cell x0 x1 filler
                if {$x1 > $place && $x0 < $place + $width} {
                    odb::dbInst_destroy $filler
                    incr removed
                } else {
                    lappend kept $cell
                }
            }
            dict set fill $row_y $kept
        }
        $inst setOrient $orient
        $inst setLocation $place $row_y
        $inst setPlacementStatus PLACED
    }
    puts "placed [llength $insts] cells on free sites, removing $removed fill cells"
}

# List the instances whose names a dictionary does not hold
proc eco_added {names} {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $names [$inst getName]]} { lappend added $inst }
    }
    return $added
}

# Gate a signal with an enable on its way into one group of registers only
# A load that reaches registers both in and out of the group must be an AND gate, whose output
# is then gated instead; its output is low whenever this input is, so gating after it is the same.
# Loads behind an odd count of inverters get the inverted gated signal.
proc eco_gate_loads {net enable pattern name} {
    global eco_reach_memo
    array unset eco_reach_memo
    set parity [lindex [eco_source $net] 1]
    set inside {0 {} 1 {}}
    set mixed {}
    foreach load [eco_tree_loads $net] {
        lassign $load iterm load_parity
        set inverted [expr {$load_parity != $parity}]
        set registers [eco_reach $iterm]
        set in 0
        foreach register $registers {
            if {[string match $pattern [string map {\\ {}} $register]]} { incr in }
        }
        if {!$in} continue
        if {$in == [llength $registers]} {
            dict lappend inside $inverted $iterm
        } elseif {!$inverted} {
            lappend mixed $iterm
        } else {
            error "[[$iterm getInst] getName] takes [$net getName] inverted into registers in and out of $pattern"
        }
    }
    foreach inverted {0 1} master {sg13g2_and2_1 sg13g2_nand2_1} pin {X Y} suffix {{} _inverted} {
        set loads [dict get $inside $inverted]
        if {![llength $loads]} continue
        eco_cell ${name}${suffix}_gate $master [list A $net B $enable $pin $name$suffix]
        eco_move_loads $loads [eco_net $name$suffix]
    }
    set index 0
    foreach iterm $mixed {
        set gate [$iterm getInst]
        if {![string match sg13g2_and* [[$gate getMaster] getName]]} {
            error "[$gate getName] feeds registers in and out of $pattern and is no AND gate"
        }
        eco_gate_loads [eco_output $gate] $enable $pattern ${name}_[incr index]
    }
    puts "gated [string map {\\ {}} [$net getName]]: [llength [dict get $inside 0]] loads,\
        [llength [dict get $inside 1]] inverted, [llength $mixed] gates that feed both"
}

# Import the cells of a flat netlist of one module, as synthesis writes it, with a prefix on every
# name. Inputs join the nets that a dictionary gives by port bit (name[bit]); every output bit
# becomes a new net named prefix_port[bit], which the dictionary returned gives by port bit.
# Buffers are left out and their loads join the buffer's input, since the round's repair buffers
# the new nets by their real loads.
proc eco_import_netlist {file prefix inputs} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    regsub -all {/\*.*?\*/} $text {} text

    # Read the port directions and widths
    set directions [dict create]
    foreach {all direction range names} [regexp -all -inline {\m(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);} $text] {
        foreach port [split [string map {, " "} $names]] {
            if {$port eq ""} continue
            set bits [list $port]
            if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
                set bits {}
                for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$port\[$bit\]" }
            }
            foreach bit $bits { dict set directions $bit $direction }
        }
    }

    # Read the cells: master, name and pin connections
    set cells {}
    foreach {all master name pins} [regexp -all -inline {\m(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
        set connections [dict create]
        foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
            dict set connections $pin [string map {\\ {}} $net]
        }
        lappend cells [list $master [string map {\\ {}} $name] $connections]
    }
    if {[regexp {\massign\M} $text]} { error "$file joins nets by assign, which the import does not take" }

    # Follow buffers back to their inputs
    set alias [dict create]
    foreach cell $cells {
        lassign $cell master name connections
        if {[string match sg13g2_buf_* $master]} { dict set alias [dict get $connections X] [dict get $connections A] }
    }
    set resolve {{alias net} {
        while {[dict exists $alias $net]} { set net [dict get $alias $net] }
        return $net
    }}

    # Make a net for every output bit and every internal net
    set block [ord::get_db_block]
    set nets [dict create]
    dict for {bit direction} $directions {
        if {$direction eq "input"} {
            if {![dict exists $inputs $bit]} { error "no net is given for input $bit" }
            dict set nets $bit [dict get $inputs $bit]
        }
    }
    set outputs [dict create]
    foreach cell $cells {
        lassign $cell master name connections
        if {[string match sg13g2_buf_* $master]} continue
        dict for {pin net} $connections {
            set net [apply $resolve $alias $net]
            if {[dict exists $nets $net]} continue
            if {[dict exists $directions $net]} {
                set new_name [eco_name "${prefix}_$net"]
            } else {
                set new_name [eco_name "${prefix}_net[string trim $net _]"]
            }
            set new_net [odb::dbNet_create $block $new_name]
            if {$new_net eq "NULL"} { error "cannot add net $new_name" }
            dict set nets $net $new_net
        }
    }

    # Add the cells
    foreach cell $cells {
        lassign $cell master name connections
        if {[string match sg13g2_buf_* $master]} continue
        set inst [eco_cell "${prefix}_inst[string trim $name _]" $master {}]
        dict for {pin net} $connections {
            eco_connect [$inst findITerm $pin] [dict get $nets [apply $resolve $alias $net]]
        }
    }

    # Hand back the output nets; an output that only repeats an input is that input's net
    dict for {bit direction} $directions {
        if {$direction ne "output"} continue
        set net [apply $resolve $alias $bit]
        if {![dict exists $nets $net]} { error "output $bit of $file is driven by no cell" }
        dict set outputs $bit [dict get $nets $net]
    }
    puts "imported [expr {[llength $cells] - [dict size $alias]}] cells of $file, [dict size $alias] buffers left out"
    return $outputs
}
