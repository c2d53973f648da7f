# Valley margin edits

# Repair only the changed nets that break a limit, since most of them only gain a load
set eco_repair_scope violators

# Put at most two new flops on one clock leaf, since the register file's leaves are short of slew
set eco_leaf_new_sinks 2

# Join scan enable and reset at the reference register's depth, to keep the ports' hold at the pins
set eco_join_at_depth 1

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
set search_result [final_net _04740_ sg13g2_inv_*]
set sense_step [final_net _04710_ sg13g2_nor2_*]
set level_begin [final_net net14178 sg13g2_nand2_*]
set sweep_last [final_net net14109 sg13g2_and3_*]
set decide [final_net _03118_ sg13g2_inv_*]
set remaining [final_net _04342_ sg13g2_a21oi_*]
set stop_clear [final_net net14007 sg13g2_nor2_*]
set line_final [final_net _03207_ sg13g2_*]
set register_write_n [final_net _02568_ sg13g2_nand3b_*]
set valleys_select [final_net _02057_ sg13g2_*]
set read_cycle_n [final_net _01783_ sg13g2_nand3b_*]

# Name the register outputs and inputs by RTL name
proc final_q {name} {
    return [[[eco_register [string map {[ \\[ ] \\]} $name]] findITerm Q] getNet]
}
proc final_d {name} {
    return [[[eco_register [string map {[ \\[ ] \\]} $name]] findITerm D] getNet]
}

# The decision net is the inverted gate of the search result with bisecting or the sweep's last step
set decide_cells [list [[eco_driver $decide] getInst]]
lappend decide_cells [[eco_driver [[[lindex $decide_cells 0] findITerm A] getNet]] getInst]
eco_expect [lindex $decide_cells 0] sg13g2_inv_* {}
eco_expect [lindex $decide_cells 1] sg13g2_o21ai_* {}
foreach {pin net} [list B1 $search_result A1 [final_q u_valley_search.bisecting] A2 $sweep_last] {
    if {[[[lindex $decide_cells 1] findITerm $pin] getNet] ne $net} { error "the decision gate's $pin is not [$net getName]" }
}
if {[eco_fanout $sweep_last] != 1} { error "the sweep's last step feeds more than the decision" }

# Name each new register as synthesis of the patched RTL names it
set listing [open $results/registers.txt]
set synthesized [lmap line [split [read $listing] \n] { expr {[regexp {^new (\S+)$} $line -> name] ? $name : [continue]} }]
close $listing
proc final_register_name {register} {
    global synthesized
    set found [lsearch -all -inline -glob $synthesized [string map {[ \\[ ] \\]} $register]\$_*]
    if {[llength $found] != 1} { error "synthesis lists [llength $found] registers for $register" }
    return [lindex $found 0]
}

# Add the new registers
# Each takes the clock leaf, reset and scan enable of a register of its unit. The test's datapath
# flops have no reset, like the search's candidates.
set valley_reset [eco_register {u_valley_search.bisecting}]
set valley_free [eco_register {u_valley_search.candidate_stay\[0\]}]
set flops [dict create]
set inverted [dict create]
proc final_flop {register reference {place ""}} {
    global flops
    dict set flops $register [eco_flop [final_register_name $register] sg13g2_sdfrbpq_1 $reference $place ""]
}

# Registers whose read-back takes the inverted output have it on a net of their own
proc final_flop_inverted {register reference {place ""}} {
    global flops inverted
    set flop [eco_flop [final_register_name $register] sg13g2_sdfrbp_1 $reference $place ""]
    dict set flops $register $flop
    regexp {^([^\[]+)(\[\d+\])?$} $register -> stem bit
    set net [odb::dbNet_create [ord::get_db_block] [eco_name "${stem}_n$bit"]]
    eco_connect [$flop findITerm Q_N] $net
    dict set inverted $register $net
}
foreach register {margin_set widened issue_done test_run test_end test_side} {
    final_flop u_valley_search.$register $valley_reset
}
for {set bit 0} {$bit < 5} {incr bit} {
    final_flop "u_valley_search.test_bit\[$bit\]" $valley_reset
}
foreach register {carry neighbour_ge neighbour_ones test_fails} {
    final_flop u_valley_search.$register $valley_free
}
for {set bit 0} {$bit < 3} {incr bit} {
    final_flop "u_valley_search.level_flags\[$bit\]" $valley_reset
    final_flop_inverted "u_sequencer.valley_flags\[$bit\]" [eco_register "u_sequencer.valleys\\\[$bit\\\]"]
}
set limit_low [eco_register {u_register_file.limit\[0\]}]
set limit_place [eco_anchor {u_register_file.limit\[*\]$_*}]
for {set bit 0} {$bit < 8} {incr bit} {
    final_flop_inverted "u_register_file.margin\[$bit\]" $limit_low $limit_place
    final_flop_inverted "u_register_file.widen_start\[$bit\]" $limit_low $limit_place
}

# List the delta's inputs by port bit
set inputs [dict create \
    search_result $search_result sense_step $sense_step level_begin $level_begin \
    sweep_last_base $sweep_last remaining_base $remaining stop_clear $stop_clear \
    line_final $line_final register_write_n $register_write_n read_cycle_n $read_cycle_n \
    valleys_select $valleys_select \
    bisecting [final_q u_valley_search.bisecting] stopping [final_q u_sequencer.stopping]]
dict for {name flop} $flops {
    regexp {^[^.]+\.(\w+)(\[\d+\])?$} $name -> port bit
    dict set inputs $port$bit [[$flop findITerm Q] getNet]
    if {[dict exists $inverted $name]} { dict set inputs ${port}_n$bit [dict get $inverted $name] }
}
foreach {port register width} {
        sweep_start u_register_file.sweep_start 8 sweep_stride_exp u_register_file.sweep_stride_exp 3
        issue_offset u_valley_search.issue_offset 8 issue_step u_valley_search.issue_step 6
        result_step u_valley_search.result_step 6
        low_offset u_valley_search.low_offset 8 bin_min u_valley_search.bin_min 19
        bin_left u_valley_search.bin_left 19 bin_right u_valley_search.bin_right 19
        phase u_sequencer.phase 3 outstanding u_sequencer.outstanding 2
        address u_ring_node.u_ring_handshake.hold_address 5 write_data u_ring_node.u_ring_handshake.hold_data 16} {
    for {set bit 0} {$bit < $width} {incr bit} {
        dict set inputs "$port\[$bit\]" [final_q "$register\[$bit\]"]
    }
}

# Take the next state of the changed registers from their D pins
# The issue offset's restart joins at its D pin only at bits 1 and 0 (see below).
set overridden {previous_offset 8 issue_offset 2}
foreach {register width} $overridden {
    for {set bit 0} {$bit < $width} {incr bit} {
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

# Find the read terms that MARGIN, WIDEN_START and the flags join
# Each is the inverted sum of SEED and another register at one read data bit.
proc final_read_term {bit} {
    set seed_bit [final_q "u_register_file.seed\[$bit\]"]
    array unset ::eco_reach_memo
    set term [eco_load_reaching $seed_bit "u_core_access.access_read_data\\\[$bit\\\]*"]
    eco_expect [$term getInst] sg13g2_a2*oi_* {}
    return [eco_output [$term getInst]]
}
set read_terms {}
for {set bit 0} {$bit < 16} {incr bit} {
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

# Tell whether the registers that a pin reaches all match the patterns (inside), none do (outside),
# or some do (mixed); a pin that reaches no register is none of them
proc final_reach_class {iterm patterns} {
    set inside 0
    set outside 0
    foreach register [eco_reach $iterm] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [string map {\\ {}} $register]]} { set matched 1 }
        }
        if {$matched} { incr inside } else { incr outside }
    }
    if {$inside && $outside} { return mixed }
    if {$inside} { return inside }
    if {$outside} { return outside }
    return none
}

# List the loads that move, before the delta adds loads of its own
# The stride decode moves to the widened stride wherever it serves the search, and stays on the
# register for the read path and the register's own hold.
proc final_loads_within {net patterns} {
    set moved {}
    array unset ::eco_reach_memo
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} continue
        if {[final_reach_class $iterm $patterns] eq "inside"} { lappend moved $iterm }
    }
    return $moved
}
set stride_loads {}
for {set bit 0} {$bit < 3} {incr bit} {
    lappend stride_loads [final_loads_within [final_q "u_register_file.sweep_stride_exp\[$bit\]"] \
        {u_valley_search.* u_sequencer.* u_command_port.*}]
}

# Split level_begin: the sweep counters and the bisection state clear on a restart as well
set cleared {u_valley_search.issue_step* u_valley_search.result_step* u_valley_search.bisecting*
             u_valley_search.bisect_count* u_valley_search.right_pending*}
set clear_loads {0 {} 1 {}}
set cleared_apart {}
array unset eco_reach_memo
foreach load [eco_tree_loads $level_begin] {
    lassign $load iterm parity
    switch [final_reach_class $iterm $cleared] {
        inside { dict lappend clear_loads $parity $iterm }
        mixed {
            foreach register [lmap register [eco_reach $iterm] { string map {\\ {}} $register }] {
                foreach pattern $cleared {
                    if {[string match $pattern $register] && $register ni $cleared_apart} { lappend cleared_apart $register }
                }
            }
        }
    }
}
puts "level_begin: [llength [dict get $clear_loads 0]] loads and [llength [dict get $clear_loads 1]] inverted\
    loads clear on a restart"

# Note the level_begin pins that reach the previous offset alone
# Each sweep now takes its start before its first result, so the start less a stride that
# level_begin loads there is never read, and these pins are tied off.
set start_loads {}
foreach load [eco_tree_loads $level_begin] {
    lassign $load iterm parity
    switch [final_reach_class $iterm {u_valley_search.previous_offset*}] {
        inside { lappend start_loads [list $iterm $parity] }
        mixed { error "[[$iterm getInst] getName] takes level_begin into the previous offset and elsewhere" }
    }
}
puts "level_begin: [llength $start_loads] loads reach the previous offset alone"

# Tie those pins off with tie cells nearby: low where the pin sees level_begin, high where it sees
# its inverse
set tie_low [[lindex [find_instances {g_lane\[0\].u_lane.u_page_table.u_macro}] 0] findITerm {A_DIN[38]}]
set tie_high [$valley_free findITerm RESET_B]
foreach reference [list $tie_low $tie_high] {
    if {![string match sg13g2_tie* [[[[eco_driver [$reference getNet]] getInst] getMaster] getName]]} {
        error "[[$reference getInst] getName]/[[$reference getMTerm] getName] is not tied"
    }
}
foreach load $start_loads {
    lassign $load iterm parity
    lassign [eco_center [$iterm getInst]] x y
    eco_connect $iterm [eco_spare_like [expr {$parity ? $tie_high : $tie_low}] $x $y]
}

# Restart the issue offset where level_begin loads it with the sweep's start
# level_begin reaches the issue offset alone, and so does the start at bits 7 to 2, so the restart
# joins there, ahead of the late sum, and at the D pins of bits 1 and 0 only.
proc final_loads_only {net pattern} {
    array unset ::eco_reach_memo
    set only {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} continue
        switch [final_reach_class $iterm [list $pattern]] {
            inside { lappend only $iterm }
            mixed { error "[[$iterm getInst] getName] takes [$net getName] into $pattern and elsewhere" }
        }
    }
    return $only
}
set issue_start_loads {}
for {set bit 2} {$bit < 8} {incr bit} {
    set loads [final_loads_only [final_q "u_register_file.sweep_start\[$bit\]"] {u_valley_search.issue_offset*}]
    if {![llength $loads]} { error "the sweep's start bit $bit reaches no issue offset alone" }
    lappend issue_start_loads $loads
}
set issue_begin_loads {0 {} 1 {}}
array unset eco_reach_memo
foreach load [eco_tree_loads $level_begin] {
    lassign $load iterm parity
    switch [final_reach_class $iterm {u_valley_search.issue_offset*}] {
        inside { dict lappend issue_begin_loads $parity $iterm }
        mixed { error "[[$iterm getInst] getName] takes level_begin into the issue offset and elsewhere" }
    }
}
puts "level_begin: [llength [concat {*}[dict values $issue_begin_loads]]] loads reach the issue offset alone"

# Note the other loads that move
set decide_loads [final_all_loads $decide]
set remaining_loads [final_all_loads $remaining]
set read_loads [lmap term $read_terms { final_all_loads $term }]
set valley_read_loads [lmap term $valley_terms { final_all_loads $term }]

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
eco_move_loads [dict get $issue_begin_loads 0] [final_out clear]
eco_move_loads [dict get $issue_begin_loads 1] [final_out clear_n]
for {set bit 2} {$bit < 8} {incr bit} {
    eco_move_loads [lindex $issue_start_loads [expr {$bit - 2}]] [final_out "issue_start\[$bit\]"]
}
eco_move_loads $decide_loads [final_out decide]
eco_move_loads $remaining_loads [final_out remaining]
for {set bit 0} {$bit < 16} {incr bit} {
    eco_move_loads [lindex $read_loads $bit] [final_out "read_term_n_new\[$bit\]"]
}
for {set bit 0} {$bit < 3} {incr bit} {
    eco_move_loads [lindex $valley_read_loads $bit] [final_out "valley_term_n_new\[$bit\]"]
}

# Take out the old decision gates, which drive nothing now
foreach inst $decide_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [eco_fanout [$iterm getNet]]} { error "[$inst getName] still drives loads" }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { eco_touch [$iterm getNet] }
    }
    set output [eco_output $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Give the changed registers their new next state
foreach {register width} $overridden {
    for {set bit 0} {$bit < $width} {incr bit} {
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
proc final_page_table {lane} {
    set found [find_instances "g_lane\\\[$lane\\\].u_lane.u_page_table.u_macro"]
    if {[llength $found] != 1} { error "[llength $found] page tables in lane $lane" }
    return [lindex $found 0]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set page_table [final_page_table $lane]
    for {set bit 0} {$bit < 3} {incr bit} {
        eco_connect [$page_table findITerm "A_DIN\[[expr {37 + $bit}]\]"] \
            [[[dict get $flops "u_valley_search.level_flags\[$bit\]"] findITerm Q] getNet]
    }
}
