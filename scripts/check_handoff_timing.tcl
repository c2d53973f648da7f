# Hand-off timing view against flat timing

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
set step $::env(CHECK_STEP)
set corner $::env(CHECK_CORNER)
set handoff [expr {[info exists ::env(CHECK_HANDOFF)] ? $::env(CHECK_HANDOFF) : ""}]
set figures $::env(CHECK_FIGURES)
set constraints [file join [file dirname [info script]] handoff_timing.sdc]

# Largest difference allowed between the view and flat timing, in ns
# The view holds each arc as a table over slew and load, so timing at the constraints' slew and
# load is interpolated between table points. 20 ps is below the delay of the fastest buffer at the
# fast corner (36 ps for sg13g2_buf_1), so a view that gains or loses a cell on a port path fails.
set tolerance 0.020

# Port groups, each timed in the mode whose arcs it must match
# The view leaves the test controls free, so its functional arcs are held against flat timing
# with the controls off, and the test ports' arcs against flat timing with them free.
set groups {
    {page inputs}        func {pg*_vld pg*_col[*] pg*_dat[*]}
    {controller input}   func {ac_ack}
    {ring inputs}        func {ring_in_vld ring_in_dat[*]}
    {controller outputs} func {ac_req ac_cmd[*]}
    {ring outputs}       func {ring_out_vld ring_out_dat[*]}
    {scan inputs}        test {scan_in[*]}
    {scan outputs}       test {scan_out[*]}
    {test controls}      test {scan_en test_mode}
    {resets}             test {rst_n ring_rst_n}
}

# Fail the check with a message
proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# Record the worst setup and hold slack at every port of the groups in one mode
proc time_ports {mode} {
    global groups
    set result {}
    foreach {name group_mode patterns} $groups {
        if {$mode ne "all" && $group_mode ne $mode} continue
        set ports [get_ports $patterns]
        if {![llength $ports]} { fail "no port matches the $name" }
        foreach port $ports {
            dict set result [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
        }
    }
    return $result
}

# Write one line a port
proc write_slacks {slacks path} {
    set file [open $path w]
    dict for {port pair} $slacks { puts $file [list $port {*}$pair] }
    close $file
}

read_lef $tech_lef
read_lef $cell_lef
if {$step eq "flat"} {
    # Read the routed netlist and the corner's parasitics of the hand-off
    foreach lef $macro_lefs { read_lef $lef }
    foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
    # A revision's own netlist and parasitics may stand in for the hand-off copies
    set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$handoff/$design.v"}]
    set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$handoff/${design}_$corner.spef"}]
    read_verilog $netlist
    link_design $design
    read_spef $parasitics
    read_sdc $constraints

    # Time the test ports with the controls free, then the functional ports with them off
    puts "timing the test ports at $corner with scan_en and test_mode free"
    set slacks [time_ports test]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    puts "timing the functional ports at $corner with scan_en and test_mode off"
    set slacks [dict merge $slacks [time_ports func]]
    dict for {port pair} $slacks {
        if {[lindex $pair 0] eq "INF"} { fail "flat timing has no setup path through $port" }
    }
    write_slacks $slacks $figures
    puts "wrote flat timing of [dict size $slacks] ports at $corner to $figures"

} elseif {$step eq "view"} {
    set view $::env(CHECK_VIEW)

    # Read the block as its abstract and timing view
    read_lef $handoff/$design.lef
    read_liberty $view

    # Take the block's ports from the hand-off netlist
    set ports {}
    set file [open $handoff/$design.v]
    set declarations {}
    set inside 0
    while {[gets $file line] >= 0} {
        if {[regexp "^module $design\\y" $line]} { set inside 1 }
        if {!$inside} continue
        if {[regexp {^\s*(wire|endmodule)\y} $line] || [regexp {^\s*sg13g2_|^\s*RM_IHPSG13} $line]} break
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);} $line -> direction range names]} {
            foreach name [split $names ,] {
                set name [string trim $name]
                lappend declarations "  $direction $range$name;"
                lappend ports $name
            }
        }
    }
    close $file
    if {![llength $ports]} { fail "no ports of $design in $handoff/$design.v" }

    # Place the block alone in a wrapper whose ports carry the same names
    set wrapper [file rootname $figures].v
    set file [open $wrapper w]
    puts $file "module handoff_top ([join $ports {, }]);"
    puts $file [join $declarations "\n"]
    puts $file "  $design u_block ([join [lmap port $ports { string cat ".$port" "($port)" }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design handoff_top
    read_sdc $constraints
    puts "timing every port of [file tail $view]"
    set slacks [time_ports all]
    write_slacks $slacks $figures

    # Read flat timing
    set file [open $::env(CHECK_FLAT)]
    set flat {}
    while {[gets $file line] >= 0} { dict set flat [lindex $line 0] [lrange $line 1 2] }
    close $file

    # Compare every port, and report each group's worst slacks and largest difference
    puts [format "%-20s %6s %11s %11s %11s %11s %9s" group ports "flat setup" "view setup" "flat hold" "view hold" "diff ps"]
    set misses {}
    foreach {name mode patterns} $groups {
        set worst {}
        set largest 0.0
        set ports [lmap port [get_ports $patterns] { get_full_name $port }]
        foreach port $ports {
            if {![dict exists $flat $port]} { fail "flat timing has no figures for $port" }
            foreach check {setup hold} flat_slack [dict get $flat $port] view_slack [dict get $slacks $port] {
                foreach source {flat view} value [list $flat_slack $view_slack] {
                    if {$value ne "INF" && (![dict exists $worst $source$check] || $value < [dict get $worst $source$check])} {
                        dict set worst $source$check $value
                    }
                }
                if {$flat_slack eq "INF" && $view_slack eq "INF"} continue
                if {$flat_slack eq "INF" || $view_slack eq "INF"} {
                    lappend misses "$port $check: flat $flat_slack, view $view_slack"
                    continue
                }
                set difference [expr {$view_slack - $flat_slack}]
                if {abs($difference) > abs($largest)} { set largest $difference }
                if {abs($difference) > $tolerance} {
                    lappend misses [format "%s %s: flat %.4f, view %.4f" $port $check $flat_slack $view_slack]
                }
            }
        }
        set row {}
        foreach key {flatsetup viewsetup flathold viewhold} {
            if {[dict exists $worst $key]} {
                lappend row [format %.4f [dict get $worst $key]]
            } else {
                lappend row none
            }
        }
        puts [format "%-20s %6d %11s %11s %11s %11s %9.1f" $name [llength $ports] {*}$row [expr {1000 * $largest}]]
    }
    foreach miss [lrange $misses 0 19] { puts "MISS $miss" }
    if {[llength $misses]} { fail "[file tail $view] differs from flat timing at $corner in [llength $misses] port checks" }
    puts "PASS [file tail $view] matches flat timing at $corner within [expr {round($tolerance * 1000)}] ps at every port"
} else {
    fail "unknown step $step"
}
