# Flow settings

# Design and kit
set design lampung_bist
set results $::env(FLOW_RESULTS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set step_table_master RM_IHPSG13_1P_256x32_c2_bm_bist
set page_table_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_lefs [list $kit/sg13g2_sram/lef/$step_table_master.lef $platform/lef/$page_table_master.lef]
set slow_libs [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${step_table_master}_slow_1p08V_125C.lib \
    $platform/lib/${page_table_master}_slow_1p08V_125C.lib]
set fast_libs [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${step_table_master}_fast_1p32V_m55C.lib \
    $platform/lib/${page_table_master}_fast_1p32V_m55C.lib]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Floorplan
set lanes 4
set start_utilization 0.55

# Outline fixed at RTL freeze
# The cells at placement start (1,447,082 um2) and the SRAMs (1,098,568 um2) over 0.55 give this 2:1 core.
set frozen_core {3047.04 1523.34}
set core_aspect 2.0
set core_margin 10.08
set south_band 40.0
set macro_halo 40.0
set page_table_orientation R270
set top_band_orientation R0
set port_layer_vertical Metal2
set port_layer_horizontal Metal3
set command_port_reach 300.0
set lane_pattern {g_lane\[%d\].u_lane.*}
set lane_gate_pattern {g_lane\[%d\].u_lane_gate.u_cell}
set page_table_pattern {g_lane\[%d\].u_lane.u_page_table.u_macro}
set step_table_pattern {g_lane\[%d\].u_lane.u_step_table.u_macro}
set log_patterns {u_log_writer.u_log0.u_macro u_log_writer.u_log1.u_macro}
set shared_gate_name u_shared_gate.u_cell
set command_port_pattern u_command_port.*

# Routing layers
set signal_layers Metal2-Metal5
set top_signal_layer Metal5

# Power grid
set rail_width 0.44
set top1_strap_width 2.2
set top1_strap_pitch 75.6
set top2_strap_width 4.0
set top2_strap_pitch 75.6
set top2_strap_spacing 5.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# Placement
set place_density 0.60

# Room for the engineering changes: unit, register pattern, margin in um, logic cells needed
# Each round places about a hundred cells next to the logic it changes, with the other cells locked.
set eco_room_targets {
    {lane 0 S4} {g_lane\[0\].u_lane.u_codeword_accumulator.*} 20.0 100
    {lane 1 S4} {g_lane\[1\].u_lane.u_codeword_accumulator.*} 20.0 100
    {lane 2 S4} {g_lane\[2\].u_lane.u_codeword_accumulator.*} 20.0 100
    {lane 3 S4} {g_lane\[3\].u_lane.u_codeword_accumulator.*} 20.0 100
    {valley search} u_valley_search.* 20.0 100
    {register file} u_register_file.* 20.0 100
}
set eco_room_padding 2

# Pad the registers that the engineering changes join, and the cells that drive them
# Padding in sites on each side spreads these cells at placement, and the gaps stay free for the new cells.
proc pad_eco_room {} {
    global eco_room_targets eco_room_padding
    set padded {}
    foreach {unit pattern margin needed} $eco_room_targets {
        set cells [get_cells -quiet $pattern]
        foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
            foreach net [get_nets -quiet -of_objects $pin] {
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    lappend cells [get_cells -of_objects $driver]
                }
            }
        }
        set padded [concat $padded $cells]
    }
    set padded [lsort -unique $padded]
    set_placement_padding -instances $padded -left $eco_room_padding -right $eco_room_padding
    puts "padded [llength $padded] cells by $eco_room_padding sites for the engineering changes"
}

# Scan
set scan_chains 24
set ring_chain 23
set chain_limit 790
set scan_flops {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Clock tree
set leaf_fanout_limit 8
set clock_leaf_sinks 6
set clock_leaf_diameter 60.0
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_max_skew 0.08
set hold_margin 0.1
set clock_skew_limit 0.3
set sram_clock_offset_limit 0.5
set spare_sink_targets {
    {register file} u_register_file.* 12
    {lane 0 S4} {g_lane\[0\].u_lane.u_codeword_accumulator.*} 1
    {lane 1 S4} {g_lane\[1\].u_lane.u_codeword_accumulator.*} 1
    {lane 2 S4} {g_lane\[2\].u_lane.u_codeword_accumulator.*} 1
    {lane 3 S4} {g_lane\[3\].u_lane.u_codeword_accumulator.*} 1
    {valley search} u_valley_search.* 6
}
set register_file_spare_sinks 12
set register_file_gate u_register_gate.u_cell

# Routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read the kit and a checkpoint of an earlier stage
# Stages from the clock tree on read the fast corner as well, for hold.
proc load_stage {checkpoint {corners slow}} {
    global tech_lef cell_lef macro_lefs slow_libs fast_libs platform dont_use_cells
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
        }
    } else {
        foreach lib $slow_libs { read_liberty $lib }
    }
    read_db $checkpoint
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
}

# Find instances by a glob pattern on their plain names
proc find_instances {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    return $found
}

# Find exactly one instance
proc find_instance {pattern} {
    set found [find_instances $pattern]
    if {[llength $found] != 1} { error "[llength $found] instances match $pattern, not one" }
    return [lindex $found 0]
}

# Write a stage's database and its DEF
proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
    puts "checkpoint $results/$name"
}
