# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set handoff $results/handoff
set step $::env(HANDOFF_STEP)
set ::clock_tree_built 1

source [file join [file dirname [info script]] corners.tcl]

# Read the routed layout with its physical views
proc read_layout {} {
    global tech_lef cell_lef macro_lefs results
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    read_db $results/final.odb
}

# Fail the step with a message
proc fail {message} {
    puts "FAIL $message"
    exit 1
}

if {$step eq "abstract"} {
    read_layout
    set block [ord::get_db_block]

    # Write the abstract with every occupied layer blocked over the die
    set abstract $handoff/$design.abstract.lef
    write_abstract_lef -bloat_occupied_layers $abstract

    # Collect the supply pins that the grid put on TopMetal1 and TopMetal2
    set top_layers {TopMetal1 TopMetal2}
    set pin_boxes {}
    foreach name {VDD VSS} {
        foreach bterm [[$block findNet $name] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    # Collect the top metal of the grid outside those pins
    # Straps over the turned SRAMs and the via landings on them are supply metal without a pin,
    # so the integrating design must see them as obstructions. Straps go first, so that
    # landings inside a pin or a strap add nothing.
    set wires {}
    set landings {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lappend landings {*}[$box getViaBoxes]
                } else {
                    lappend wires $box
                }
            }
        }
    }
    set covers $pin_boxes
    set top_shapes {}
    foreach shape [concat $wires $landings] {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $top_layers} continue
        set rect [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set covered 0
        foreach cover $covers {
            lassign $cover cover_layer x0 y0 x1 y1
            if {$cover_layer eq $layer && $x0 <= [lindex $rect 1] && $y0 <= [lindex $rect 2] \
                    && $x1 >= [lindex $rect 3] && $y1 >= [lindex $rect 4]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            dict set top_shapes $rect 1
            lappend covers $rect
        }
    }
    puts "supply pin shapes on the top metals: [llength $pin_boxes]"
    puts "top metal shapes outside the pins: [dict size $top_shapes]"

    # Keep the full blockage of Metal1 to Metal5 and block only the extra top metal
    set units [$block getDbUnitsPerMicron]
    set file [open $abstract]
    set lines [split [read $file] "\n"]
    close $file
    set output {}
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> found] && [string match "    LAYER*" $line]} { set layer $found }
        if {$line eq "  END" && $layer ne ""} {
            foreach top_layer $top_layers {
                set rects [lmap rect [dict keys $top_shapes] { expr {[lindex $rect 0] eq $top_layer ? $rect : [continue]} }]
                if {![llength $rects]} continue
                lappend output "    LAYER $top_layer ;"
                foreach rect $rects {
                    lassign $rect -> x0 y0 x1 y1
                    lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                        [expr {double($x0) / $units}] [expr {double($y0) / $units}] \
                        [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
                }
            }
            set layer ""
        }
        if {$layer in $top_layers} continue
        lappend output $line
    }
    set file [open $handoff/$design.lef w]
    puts -nonewline $file [join $output "\n"]
    close $file
    file delete $abstract
    puts "wrote $handoff/$design.lef"

} elseif {$step in {constraints reread}} {
    set mode $::env(HANDOFF_MODE)
    set written $handoff/${design}_$mode.sdc
    set slack_file $handoff/logs/slack_$mode.txt

    # Read both corners and their parasitics, as the mode timing does
    # The port budgets take their reference register from the extracted clock arrivals.
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
    }
    read_db $results/final.odb
    foreach corner {slow fast} { read_spef -corner $corner $results/final_$corner.spef }
    set prefix [expr {[info exists ::env(MODE_SDC_PREFIX)] ? $::env(MODE_SDC_PREFIX) : ""}]
    read_sdc [expr {$step eq "constraints" ? "constraints/$prefix$mode.sdc" : $written}]
    set slacks [list \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
        [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
    puts [format "%s slack from %s: setup %.4f tns %.4f hold_slow %.4f hold_fast %.4f" $mode $step {*}$slacks]

    if {$step eq "constraints"} {
        # Write the mode's constraints as one file
        write_sdc -digits 6 $written.raw

        # Drop the library name from the driving cell
        # The writer names the first library that holds the cell, which would tie every
        # corner's analysis to the slow library.
        set file [open $written.raw]
        set text [read $file]
        close $file
        regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
        set file [open $written w]
        puts -nonewline $file $text
        close $file
        file delete $written.raw
        set file [open $slack_file w]
        puts $file $slacks
        close $file
        puts "wrote $written"
    } else {
        # Compare with the slack that the source constraints gave
        set file [open $slack_file]
        set original [gets $file]
        close $file
        foreach now $slacks before $original {
            if {abs($now - $before) > 0.001} { fail "$mode slack from the written constraints differs: $slacks against $original" }
        }
        puts "PASS $mode constraints time the layout as their sources do"
    }

} elseif {$step eq "timing"} {
    set corner $::env(HANDOFF_CORNER)

    # Load this corner alone
    # With several corners loaded, every view gets the slow corner's clock to output delays.
    read_layout
    foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
    read_spef $handoff/${design}_$corner.spef
    read_sdc flow/handoff.sdc

    # Write the timing model of the routed block
    report_checks -path_delay max -format end -group_path_count 3
    report_checks -path_delay min -format end -group_path_count 3
    write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
    puts "wrote $handoff/${design}_$corner.lib"

} elseif {$step eq "check"} {
    set views [list $design.gds $design.v $design.lef]
    foreach corner [dict keys $corner_libs] { lappend views ${design}_$corner.spef ${design}_$corner.lib }
    foreach mode {func shift capture} { lappend views ${design}_$mode.sdc }
    lappend views ${design}_registers.csv

    # Check that every view exists and holds data
    set failed 0
    foreach view $views {
        set path $handoff/$view
        if {![file exists $path] || [file size $path] == 0} {
            puts "FAIL $view is missing or empty"
            set failed 1
        } else {
            puts [format "view %-40s %12d bytes" $view [file size $path]]
        }
    }
    if {$failed} { exit 1 }

    # Count the port bits of the netlist's top module
    set file [open $handoff/$design.v]
    set ports 0
    set inside 0
    while {[gets $file line] >= 0} {
        if {[regexp "^module $design\\y" $line]} { set inside 1 }
        if {!$inside} continue
        if {[regexp {^\s*(wire|endmodule)\y} $line] || [regexp {^\s*sg13g2_|^\s*RM_IHPSG13} $line]} break
        if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);} $line -> direction range high low names]} {
            set width [expr {$range eq "" ? 1 : abs($high - $low) + 1}]
            incr ports [expr {$width * [llength [split $names ,]]}]
        }
    }
    close $file
    puts "netlist ports: $ports"

    # Read the die from the final DEF
    set file [open $results/final.def]
    while {[gets $file line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} break
    }
    close $file
    set die_width [expr {double($x1 - $x0) / $units}]
    set die_height [expr {double($y1 - $y0) / $units}]

    # Check the abstract's pins and size against the netlist and the die
    set file [open $handoff/$design.lef]
    set lef [read $file]
    close $file
    set lef_pins [regexp -all -line {^  PIN \S+$} $lef]
    set supply_pins [regexp -all -line {^    USE (POWER|GROUND) ;$} $lef]
    regexp -line {^  SIZE (\S+) BY (\S+) ;$} $lef -> width height
    puts "abstract pins: $lef_pins ($supply_pins supply), size $width x $height um, die $die_width x $die_height um"
    if {$lef_pins - $supply_pins != $ports} { fail "the abstract has [expr {$lef_pins - $supply_pins}] signal pins, the netlist $ports ports" }
    if {$supply_pins != 2} { fail "the abstract has $supply_pins supply pins, not 2" }
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} { fail "the abstract's size differs from the die" }

    # Check the blockages and the supply pins' layers
    set obstructions [string range $lef [string first "\n  OBS\n" $lef] end]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        if {[string first "    LAYER $layer ;" $obstructions] < 0} { fail "the abstract blocks no $layer" }
    }
    foreach name {VDD VSS} {
        set start [string first "  PIN $name\n" $lef]
        set body [string range $lef $start [string first "  END $name\n" $lef $start]]
        foreach layer {TopMetal1 TopMetal2} {
            if {[string first "LAYER $layer ;" $body] < 0} { fail "the $name pin has no $layer shape" }
        }
    }
    puts "abstract blocks Metal1 to Metal5, and VDD and VSS have pins on TopMetal1 and TopMetal2"

    # Read the abstract back as a block
    read_lef $tech_lef
    read_lef $handoff/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} { fail "the abstract gives no block $design" }
    set tech_units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts [format "abstract read back: %s, %.2f x %.2f um, %d pins" $design \
        [expr {double([$master getWidth]) / $tech_units}] [expr {double([$master getHeight]) / $tech_units}] \
        [llength [$master getMTerms]]]
    if {[llength [$master getMTerms]] != $ports + 2} { fail "the abstract read back has [llength [$master getMTerms]] pins" }

    # Read the timing views back and compare their pins with the netlist
    foreach corner [dict keys $corner_libs] {
        read_liberty $handoff/${design}_$corner.lib
        set cell [get_lib_cells ${design}_$corner/$design]
        if {$cell eq ""} { fail "${design}_$corner.lib has no cell $design" }
        set pins 0
        foreach pin [get_lib_pins ${design}_$corner/$design/*] {
            if {![$pin is_bus]} { incr pins }
        }
        puts "${design}_$corner.lib: cell $design with $pins pins"
        if {$pins != $ports} { fail "${design}_$corner.lib has $pins pins, the netlist $ports ports" }
    }
    puts "PASS hand-off views"
}
