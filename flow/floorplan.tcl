# Floorplan

source [file join [file dirname [info script]] settings.tcl]

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDefUnits]
proc to_dbu {microns} { expr {round($microns * [[ord::get_db_block] getDefUnits])} }
proc on_grid {value pitch} { expr {round($value / $pitch) * $pitch} }
proc above_grid {value pitch} { expr {ceil($value / $pitch - 1e-6) * $pitch} }

# Measure cells at placement start, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_flops $name]} { set master [$database findMaster [dict get $scan_flops $name]] }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Size a 2:1 core from the start utilization, then take the outline fixed at RTL freeze
set row_height 3.78
set site_width 0.48
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set sized_height [expr {ceil(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
set sized_width [expr {ceil($sized_height * $core_aspect / $site_width) * $site_width}]
puts [format "sized core %.2f x %.2f um, frozen core %.2f x %.2f um" $sized_width $sized_height {*}$frozen_core]
lassign $frozen_core core_width core_height
set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# Work out the lane columns and the top band
set column_width [expr {$core_width / $lanes}]
set page_master [$database findMaster $page_table_master]
set step_master [$database findMaster $step_table_master]
set page_width [expr {[$page_master getHeight] / double($dbu)}]
set page_height [expr {[$page_master getWidth] / double($dbu)}]
set step_width [expr {[$step_master getWidth] / double($dbu)}]
set step_height [expr {[$step_master getHeight] / double($dbu)}]
set log_width [expr {[$page_master getWidth] / double($dbu)}]
set log_height [expr {[$page_master getHeight] / double($dbu)}]
set page_y [above_grid [expr {$core_y + $south_band + $macro_halo}] $row_height]
set band_y [expr {$page_y + $page_height + $macro_halo}]
set step_y [above_grid $band_y $row_height]
set log_y [expr {$core_y + $core_height - $log_height}]
if {$step_y + $step_height + $macro_halo > $log_y} {
    error "the top band has no room for the step tables below the logs: core height $core_height um"
}

# Place each lane's page table rotated at the east of its column, pins facing west
# Place each lane's step table unrotated above its column, pins facing south
for {set lane 0} {$lane < $lanes} {incr lane} {
    set column_east [expr {$core_x + ($lane + 1) * $column_width - $macro_halo}]
    place_macro -macro_name [[find_instance [format $page_table_pattern $lane]] getName] -orientation $page_table_orientation -exact \
        -location [list [on_grid [expr {$column_east - $page_width}] $site_width] $page_y]
    place_macro -macro_name [[find_instance [format $step_table_pattern $lane]] getName] -orientation $top_band_orientation -exact \
        -location [list [on_grid [expr {$column_east - $step_width}] $site_width] $step_y]
}

# Place the two logs at the north edge, pins facing south
set log_index 0
foreach name $log_patterns {
    set centre [expr {$core_x + (2 * $log_index + 1) * $core_width / 4.0}]
    place_macro -macro_name [[find_instance $name] getName] -orientation $top_band_orientation -exact \
        -location [list [on_grid [expr {$centre - $log_width / 2}] $site_width] [expr {$core_y + $core_height - $log_height}]]
    incr log_index
}

# Keep cells out of a halo around every macro
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set halo [to_dbu $macro_halo]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [to_dbu $core_x])}] [expr {max([$box yMin] - $halo, [to_dbu $core_y])}] \
        [expr {min([$box xMax] + $halo, [to_dbu [expr {$core_x + $core_width}]])}] \
        [expr {min([$box yMax] + $halo, [to_dbu [expr {$core_y + $core_height}]])}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place page stream P under lane P along the south edge, bits in order
for {set lane 0} {$lane < $lanes} {incr lane} {
    set names {}
    for {set bit 0} {$bit < 512} {incr bit} { lappend names "pg${lane}_dat\[$bit\]" }
    for {set bit 0} {$bit < 7} {incr bit} { lappend names "pg${lane}_col\[$bit\]" }
    lappend names pg${lane}_vld
    set west [expr {$core_x + $lane * $column_width + $macro_halo / 2}]
    set pitch [expr {($column_width - $macro_halo) / [llength $names]}]
    set index 0
    foreach name $names {
        set x [on_grid [expr {$west + ($index + 0.5) * $pitch}] $site_width]
        place_pin -pin_name $name -layer $port_layer_vertical -location [list $x 0] -force_to_die_boundary
        incr index
    }
}

# Place a column of pins on a side edge within the top band
proc place_side_pins {names x} {
    global band_y core_y core_height port_layer_horizontal
    set low [expr {$band_y + 20}]
    set high [expr {$core_y + $core_height - 20}]
    set pitch [expr {min(10.0, ($high - $low) / [llength $names])}]
    set y [expr {($low + $high - $pitch * [llength $names]) / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer $port_layer_horizontal -location [list $x [on_grid $y 0.42]] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}

# Place the array controller on the east edge
set names {ac_req ac_ack}
for {set bit 0} {$bit < 48} {incr bit} { lappend names "ac_cmd\[$bit\]" }
place_side_pins $names $die_width

# Place the ring and scan ports on the west edge
set names {ring_clk ring_rst_n ring_in_vld}
for {set bit 0} {$bit < 8} {incr bit} { lappend names "ring_in_dat\[$bit\]" }
lappend names ring_out_vld
for {set bit 0} {$bit < 8} {incr bit} { lappend names "ring_out_dat\[$bit\]" }
lappend names scan_en test_mode
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend names "scan_in\[$chain\]" "scan_out\[$chain\]" }
place_side_pins $names 0

# Place the core clock and reset at the north edge centre
place_pin -pin_name clk -layer $port_layer_vertical -location [list [on_grid [expr {$die_width / 2}] $site_width] $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer $port_layer_vertical -location [list [on_grid [expr {$die_width / 2 + 20}] $site_width] $die_height] -force_to_die_boundary

# Keep each lane's logic in its column, up to the step tables
set lane_top [expr {$step_y + $step_height + $macro_halo}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set west [expr {$core_x + $lane * $column_width}]
    set region [odb::dbRegion_create $block lane$lane]
    odb::dbBox_create $region [to_dbu $west] [to_dbu $core_y] [to_dbu [expr {$west + $column_width}]] [to_dbu $lane_top]
    set group [odb::dbGroup_create $region lane$lane]
    set members 0
    foreach inst [find_instances [format $lane_pattern $lane]] {
        if {[[$inst getMaster] isBlock]} continue
        $group addInst $inst
        incr members
    }
    puts "lane $lane: $members cells in its column"
}

# Keep the array controller registers near the east edge
set east [expr {$core_x + $core_width}]
set region [odb::dbRegion_create $block command_port]
odb::dbBox_create $region [to_dbu [expr {$east - $command_port_reach}]] [to_dbu $band_y] [to_dbu $east] [to_dbu $log_y]
set group [odb::dbGroup_create $region command_port]
foreach inst [find_instances $command_port_pattern] { $group addInst $inst }

# Place a clock gate and its enable register side by side
proc place_gate {name x y} {
    global row_height site_width
    set block [ord::get_db_block]
    set gate [find_instance $name]
    set x [on_grid $x $site_width]
    set y [expr {floor($y / $row_height) * $row_height}]
    set orientation {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == [to_dbu $y] && [$box xMin] <= [to_dbu $x] && [$box xMax] >= [to_dbu [expr {$x + 30}]]} {
            set orientation [$row getOrient]
        }
    }
    if {$orientation eq ""} { error "no row at $x $y for $name" }
    place_inst -name [$gate getName] -location [list $x $y] -orientation $orientation -status FIRM
    set register [[[[$gate findITerm GATE] getNet] getFirstOutput] getInst]
    while {[$register findITerm CLK] eq "NULL"} {
        set input [lindex [lmap iterm [$register getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set register [[[$input getNet] getFirstOutput] getInst]
    }
    set width [expr {[[$gate getMaster] getWidth] / double([[ord::get_db_block] getDefUnits])}]
    place_inst -name [$register getName] -location [list [on_grid [expr {$x + $width + 1}] $site_width] $y] \
        -orientation $orientation -status FIRM
    puts "clock gate $name and [$register getName] at $x $y"
}

# Place each lane's root gate at the head of its column
for {set lane 0} {$lane < $lanes} {incr lane} {
    set logic_width [expr {$column_width - $macro_halo - $page_width - $macro_halo}]
    set x [expr {$core_x + $lane * $column_width + $logic_width / 2}]
    place_gate [format $lane_gate_pattern $lane] $x [expr {$band_y - $macro_halo - $row_height}]
}

# Place the shared root gate in the middle of the top band
place_gate $shared_gate_name [expr {$core_x + $core_width / 2}] [expr {($band_y + $log_y) / 2}]

save_stage 1_floorplan
