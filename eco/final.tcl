# Valley margin edits

# Find the eco1 nets that the new logic reads or replaces
# Synthesis names these only by number, so each is named here as the eco1 database has it, and
# checked against the cell that drives it. The database is rebuilt exactly from its scripts.
proc final_net {name master} {
    set net [eco_net $name]
    set driver [eco_driver $net]
    if {$driver eq "" || ![string match $master [[[$driver getInst] getMaster] getName]]} {
        error "net $name is not driven by a $master cell"
    }
    return $net
}
set search_result [final_net _04740_ sg13g2_*]
set sense_step [final_net _04710_ sg13g2_nor2_*]
set level_begin [final_net net14178 sg13g2_nand2_*]
set new_minimum [final_net _02957_ sg13g2_nand2_*]
set store_valley [final_net _03120_ sg13g2_*]
set line_final [final_net _03207_ sg13g2_*]
set register_write_n [final_net _02568_ sg13g2_nand3b_*]
set valleys_select [final_net _02057_ sg13g2_*]
set read_cycle_n [final_net _01783_ sg13g2_nand3b_*]
set sweep_last [final_net net14109 sg13g2_and3_*]
set bisects_n [list [final_net net14137 sg13g2_or2_*] [final_net net14161 sg13g2_or2_*]]
set remaining [final_net _04342_ sg13g2_a21oi_*]

# Name the register outputs by RTL name
proc final_q {name} {
    return [[[eco_register [string map {[ \\[ ] \\]} $name]] findITerm Q] getNet]
}
proc final_d {name} {
    return [[[eco_register [string map {[ \\[ ] \\]} $name]] findITerm D] getNet]
}

# Add the new registers
# Each takes the clock leaf, reset and scan enable of a register beside it. left_ok and
# widen_on_stay have no reset, like the candidates.
set valley_reset [eco_register {u_valley_search.bisecting}]
set valley_free [eco_register {u_valley_search.candidate_stay\[0\]}]
set flops [dict create]
foreach {name reference} [list \
        {u_valley_search.widened$_DFFE_PP0P_} $valley_reset \
        {u_valley_search.restart$_DFF_PP0_} $valley_reset \
        {u_valley_search.issue_done$_DFFE_PP0P_} $valley_reset \
        {u_valley_search.valley_stored$_DFF_PP0_} $valley_reset \
        {u_valley_search.widen_on_stay$_DFF_P_} $valley_free \
        {u_valley_search.left_ok$_DFFE_PP_} $valley_free] {
    dict set flops [regsub {\$_\w+$} $name {}] [eco_flop $name sg13g2_sdfrbpq_1 $reference "" ""]
}
for {set bit 0} {$bit < 3} {incr bit} {
    dict set flops "u_valley_search.level_flags\[$bit\]" \
        [eco_flop "u_valley_search.level_flags\[$bit\]\$_DFFE_PP0P_" sg13g2_sdfrbpq_1 $valley_reset "" ""]
    dict set flops "u_sequencer.valley_flags\[$bit\]" \
        [eco_flop "u_sequencer.valley_flags\[$bit\]\$_DFFE_PP0P_" sg13g2_sdfrbpq_1 \
            [eco_register "u_sequencer.valleys\\\[$bit\\\]"] "" ""]
}
set limit_low [eco_register {u_register_file.limit\[0\]}]
for {set bit 0} {$bit < 8} {incr bit} {
    dict set flops "u_register_file.margin\[$bit\]" \
        [eco_flop "u_register_file.margin\[$bit\]\$_DFFE_PP0P_" sg13g2_sdfrbpq_1 $limit_low \
            [eco_anchor {u_register_file.limit\[*\]$_*}] ""]
}

# List the delta's inputs by port bit
set inputs [dict create \
    search_result $search_result sense_step $sense_step level_begin $level_begin \
    new_minimum $new_minimum store_valley $store_valley line_final $line_final \
    register_write_n $register_write_n valleys_select $valleys_select read_cycle_n $read_cycle_n \
    sweep_last_base $sweep_last bisects_n_base [lindex $bisects_n 0] remaining_base $remaining \
    right_pending [final_q u_valley_search.right_pending] bisecting [final_q u_valley_search.bisecting]]
dict for {name flop} $flops {
    regexp {^[^.]+\.(\w+)(\[\d+\])?$} $name -> port bit
    dict set inputs $port$bit [[$flop findITerm Q] getNet]
}
foreach {port register width} {
        sweep_start u_register_file.sweep_start 8 sweep_stride_exp u_register_file.sweep_stride_exp 3
        half u_valley_search.half 8 issue_offset u_valley_search.issue_offset 8
        previous_offset u_valley_search.previous_offset 8 issue_step u_valley_search.issue_step 6
        result_step u_valley_search.result_step 6 bin_min u_valley_search.bin_min 19
        bin_left u_valley_search.bin_left 19 bin_right u_valley_search.bin_right 19
        address u_ring_node.u_ring_handshake.hold_address 5 write_data u_ring_node.u_ring_handshake.hold_data 8} {
    for {set bit 0} {$bit < $width} {incr bit} {
        dict set inputs "$port\[$bit\]" [final_q "$register\[$bit\]"]
    }
}

# Take the next state of the changed registers from their D pins
set overridden {issue_offset previous_offset half candidate_stay candidate_move}
foreach register $overridden {
    for {set bit 0} {$bit < 8} {incr bit} {
        dict set inputs "${register}_next\[$bit\]" [final_d "u_valley_search.$register\[$bit\]"]
    }
}
foreach register {bound_low bound_high} {
    foreach bit {19 20} {
        dict set inputs "${register}_next\[$bit\]" [final_d "u_valley_search.$register\[$bit\]"]
    }
}

# List the input pins on a net
proc final_all_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}
# Find the read terms that MARGIN and the flags join
# Each is the inverted sum of SEED and another register at one read data bit.
proc final_read_term {bit} {
    set seed_bit [final_q "u_register_file.seed\[$bit\]"]
    array unset ::eco_reach_memo
    set term [eco_load_reaching $seed_bit "u_core_access.access_read_data\\\[$bit\\\]*"]
    eco_expect [$term getInst] sg13g2_a2*oi_* {}
    return [eco_output [$term getInst]]
}
set read_terms {}
for {set bit 0} {$bit < 8} {incr bit} {
    set term [final_read_term $bit]
    dict set inputs "read_term_n\[$bit\]" $term
    lappend read_terms $term
}
set valley_terms {}
for {set bit 0} {$bit < 3} {incr bit} {
    set term [final_read_term [expr {24 + $bit}]]
    dict set inputs "valley_term_n\[$bit\]" $term
    lappend valley_terms $term
}

# List the loads that move, before the delta adds loads of its own
# The stride decode moves to the widened stride wherever it serves the search, and stays on the
# register for the read path and the register's own hold.
proc final_loads_within {net patterns} {
    set moved {}
    array unset ::eco_reach_memo
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} continue
        set registers [eco_reach $iterm]
        if {![llength $registers]} continue
        set inside 1
        foreach register $registers {
            set matched 0
            foreach pattern $patterns {
                if {[string match $pattern [string map {\\ {}} $register]]} { set matched 1 }
            }
            if {!$matched} { set inside 0 }
        }
        if {$inside} { lappend moved $iterm }
    }
    return $moved
}
set stride_loads {}
for {set bit 0} {$bit < 3} {incr bit} {
    lappend stride_loads [final_loads_within [final_q "u_register_file.sweep_stride_exp\[$bit\]"] \
        {u_valley_search.* u_sequencer.* u_command_port.*}]
}

# Split level_begin: the issue and result counters clear on a restart as well, right_pending no more
set cleared {u_valley_search.issue_step* u_valley_search.result_step* u_valley_search.bisecting*
             u_valley_search.bisect_count*}
set clear_loads {0 {} 1 {}}
set cleared_apart {}
set pending_loads {}
array unset eco_reach_memo
foreach load [eco_tree_loads $level_begin] {
    lassign $load iterm parity
    set registers [lmap register [eco_reach $iterm] { string map {\\ {}} $register }]
    if {[llength $registers] == 1 && [lindex $registers 0] eq {u_valley_search.right_pending$_DFFE_PP0P_}} {
        lappend pending_loads $iterm
        continue
    }
    set inside [llength $registers]
    foreach register $registers {
        set matched 0
        foreach pattern $cleared {
            if {[string match $pattern $register]} { set matched 1 }
        }
        if {!$matched} { set inside 0 }
    }
    if {$inside} {
        dict lappend clear_loads $parity $iterm
        continue
    }
    foreach register $registers {
        foreach pattern $cleared {
            if {[string match $pattern $register] && $register ni $cleared_apart} { lappend cleared_apart $register }
        }
    }
}
if {[llength $pending_loads] != 1} { error "level_begin reaches right_pending on [llength $pending_loads] pins" }
puts "level_begin: [llength [dict get $clear_loads 0]] loads and [llength [dict get $clear_loads 1]] inverted\
    loads clear on a restart"

# Feed the bound adders from the floor select, and nothing else of bin_min
# A load that reaches the bounds and other registers as well would need the old and new value both.
set bound_loads {}
for {set bit 0} {$bit < 19} {incr bit} {
    set bin_bit [final_q "u_valley_search.bin_min\[$bit\]"]
    set loads [final_loads_within $bin_bit {u_valley_search.bound_*}]
    foreach iterm [final_all_loads $bin_bit] {
        if {$iterm in $loads} continue
        foreach register [eco_reach $iterm] {
            if {[string match {u_valley_search.bound_*} [string map {\\ {}} $register]]} {
                error "[[$iterm getInst] getName] takes bin_min\[$bit\] into the bounds and elsewhere"
            }
        }
    }
    lappend bound_loads $loads
}

# Note the other loads that move
set sweep_last_loads [final_all_loads $sweep_last]
set bisects_loads [concat [final_all_loads [lindex $bisects_n 0]] [final_all_loads [lindex $bisects_n 1]]]
set remaining_loads [final_all_loads $remaining]
set read_loads [lmap term $read_terms { final_all_loads $term }]
set valley_read_loads [lmap term $valley_terms { final_all_loads $term }]

# Tie right_pending's level_begin pin low with a tie cell nearby
proc final_page_table {lane} {
    set found [find_instances "g_lane\\\[$lane\\\].u_lane.u_page_table.u_macro"]
    if {[llength $found] != 1} { error "[llength $found] page tables in lane $lane" }
    return [lindex $found 0]
}
set tie_reference [[final_page_table 0] findITerm {A_DIN[38]}]
lassign [eco_center [[lindex $pending_loads 0] getInst]] x y
eco_connect [lindex $pending_loads 0] [eco_spare_like $tie_reference $x $y]

# Import the delta's cells
set delta_outputs [eco_import_netlist $results/delta/final_delta.v final $inputs]
proc final_out {bit} {
    global delta_outputs
    return [dict get $delta_outputs $bit]
}

# Move the loads
for {set bit 0} {$bit < 3} {incr bit} {
    eco_move_loads [lindex $stride_loads $bit] [final_out "stride_exp\[$bit\]"]
}
eco_move_loads [dict get $clear_loads 0] [final_out clear]
eco_move_loads [dict get $clear_loads 1] [final_out clear_n]
eco_move_loads $sweep_last_loads [final_out sweep_last]
eco_move_loads $bisects_loads [final_out bisects_n]
eco_move_loads $remaining_loads [final_out remaining]
for {set bit 0} {$bit < 19} {incr bit} {
    eco_move_loads [lindex $bound_loads $bit] [final_out "bound_bin_low\[$bit\]"]
}
for {set bit 0} {$bit < 8} {incr bit} {
    eco_move_loads [lindex $read_loads $bit] [final_out "read_term_n_new\[$bit\]"]
}
for {set bit 0} {$bit < 3} {incr bit} {
    eco_move_loads [lindex $valley_read_loads $bit] [final_out "valley_term_n_new\[$bit\]"]
}

# Give the changed registers their new next state
foreach register $overridden {
    for {set bit 0} {$bit < 8} {incr bit} {
        eco_connect [[eco_register "u_valley_search.$register\\\[$bit\\\]"] findITerm D] \
            [final_out "${register}_d\[$bit\]"]
    }
}
foreach register {bound_low bound_high} {
    foreach bit {19 20} {
        eco_connect [[eco_register "u_valley_search.$register\\\[$bit\\\]"] findITerm D] \
            [final_out "${register}_d\[$bit\]"]
    }
}

# Clear the counter bits that level_begin also reaches through logic shared with other registers
foreach register $cleared_apart {
    set flop [lindex [find_instances [string map {[ \\[ ] \\]} $register]] 0]
    set name "final_[regsub -all {\W+} [regsub {\$_\w+$} $register {}] _]_clear"
    eco_cell $name sg13g2_and2_1 [list A [[$flop findITerm D] getNet] B [final_out clear_n] X ${name}_next]
    eco_connect [$flop findITerm D] [eco_net ${name}_next]
}
puts "level_begin: [llength $cleared_apart] registers cleared at their D pins"

# Load the new registers
dict for {name flop} $flops {
    regexp {^[^.]+\.(\w+)(\[\d+\])?$} $name -> port bit
    eco_connect [$flop findITerm D] [final_out "${port}_d$bit"]
}

# Write the level flags into each page record's reserved bits 39 to 37
for {set lane 0} {$lane < $lanes} {incr lane} {
    set page_table [final_page_table $lane]
    for {set bit 0} {$bit < 3} {incr bit} {
        eco_connect [$page_table findITerm "A_DIN\[[expr {37 + $bit}]\]"] \
            [[[dict get $flops "u_valley_search.level_flags\[$bit\]"] findITerm Q] getNet]
    }
}
