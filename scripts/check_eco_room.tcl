# Free room for the engineering changes

source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(CHECK_SETTINGS)]} { source $::env(CHECK_SETTINGS) }

# Read the routed layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc plain {name} { string map {\\ {}} $name }
proc is_fill {master} {
    global fill_cells
    expr {[$master getName] in $fill_cells}
}

# Take the mean logic cell as the unit of room
# Fill, taps and SRAMs are left out of the mean.
set logic_area 0.0
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $master]} continue
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
    incr logic_cells
}
if {$logic_cells == 0} {
    puts "FAIL ECO room: the layout has no logic cells"
    exit 1
}
set mean_cell [expr {$logic_area / $logic_cells / double($dbu * $dbu)}]
puts [format "mean logic cell %.2f um2 over %d cells" $mean_cell $logic_cells]

# Sum the row area inside a box
proc row_area {box} {
    global block
    lassign $box x0 y0 x1 y1
    set area 0.0
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        set dx [expr {min($x1, [$bounds xMax]) - max($x0, [$bounds xMin])}]
        set dy [expr {min($y1, [$bounds yMax]) - max($y0, [$bounds yMin])}]
        if {$dx > 0 && $dy > 0} { set area [expr {$area + double($dx) * $dy}] }
    }
    return $area
}

# Sum the area of logic cells inside a box, clipped to it
proc logic_area_in {box} {
    global block
    lassign $box x0 y0 x1 y1
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_fill $master]} continue
        set bounds [$inst getBBox]
        set dx [expr {min($x1, [$bounds xMax]) - max($x0, [$bounds xMin])}]
        if {$dx <= 0} continue
        set dy [expr {min($y1, [$bounds yMax]) - max($y0, [$bounds yMin])}]
        if {$dy > 0} { set area [expr {$area + double($dx) * $dy}] }
    }
    return $area
}

# Measure each unit's surroundings
# The region is the box around the unit's registers, widened by the margin on each side. Room is row area
# that no logic cell takes, so fill counts as free because an engineering change removes it first.
foreach {unit pattern margin needed} $eco_room_targets {
    set x0 {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [plain [$inst getName]]]} continue
        if {[[$inst getMaster] findMTerm Q] eq "NULL"} continue
        set bounds [$inst getBBox]
        if {$x0 eq ""} {
            lassign [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] x0 y0 x1 y1
        } else {
            set x0 [expr {min($x0, [$bounds xMin])}]
            set y0 [expr {min($y0, [$bounds yMin])}]
            set x1 [expr {max($x1, [$bounds xMax])}]
            set y1 [expr {max($y1, [$bounds yMax])}]
        }
    }
    if {$x0 eq ""} {
        puts "FAIL ECO room: no register matches $unit ($pattern)"
        incr failures
        continue
    }
    set grow [expr {round($margin * $dbu)}]
    set box [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    set rows [row_area $box]
    set used [logic_area_in $box]
    set free [expr {($rows - $used) / double($dbu * $dbu)}]
    set density [expr {$rows > 0 ? $used / $rows : 1.0}]
    set room [expr {$free / $mean_cell}]
    set line [format "%s: %.0f x %.0f um, density %.1f%%, free %.0f um2, room for %.0f cells, %d needed" \
        $unit [expr {([lindex $box 2] - [lindex $box 0]) / double($dbu)}] \
        [expr {([lindex $box 3] - [lindex $box 1]) / double($dbu)}] [expr {100.0 * $density}] $free $room $needed]
    if {$room >= $needed} {
        puts "PASS ECO room $line"
    } else {
        puts "FAIL ECO room $line"
        incr failures
    }
}

if {$failures} { exit 1 }
