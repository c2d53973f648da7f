# Port timing of a round against its start

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
set corner $::env(CHECK_CORNER)

# Ports whose timing at the pins the die takes from the block's flat figures
# No budget row covers the hold of the free test controls, so the die's scan-enable and test-mode
# timing was set from the base's flat figures. Every other port is timed against a budget row that
# sign-off checks, and its change is only listed.
set held_checks {{scan_en hold} {test_mode hold}}
set tolerance 0.020

# Smallest change listed, and how many of the worsened ports get their worst path
set listed_change 0.005
set reported_paths 12

# Test ports, timed with scan_en and test_mode free as the hand-off check times them
set test_ports {scan_in[*] scan_out[*] scan_en test_mode rst_n ring_rst_n}

# Fail the check with a message
proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# Read one revision's flat figures, a port a line
proc read_figures {path} {
    if {![file exists $path]} { fail "no flat figures in $path" }
    set file [open $path]
    set figures {}
    while {[gets $file line] >= 0} {
        if {[catch {llength $line} count] || $count != 3} { fail "unreadable line in $path: $line" }
        dict set figures [lindex $line 0] [lrange $line 1 2]
    }
    close $file
    if {![dict size $figures]} { fail "no ports in $path" }
    return $figures
}
set start [read_figures $::env(CHECK_START_FLAT)]
set round [read_figures $::env(CHECK_ROUND_FLAT)]
puts "comparing [dict size $round] ports at $corner with the start's [dict size $start]"
if {[lsort [dict keys $start]] ne [lsort [dict keys $round]]} { fail "the round and its start have different ports" }

# Compare every port's setup and hold slack
set changes {}
set misses {}
set held_seen {}
dict for {port pair} $round {
    foreach check {setup hold} before [dict get $start $port] after $pair {
        if {$before eq "INF" && $after eq "INF"} continue
        if {$before eq "INF" || $after eq "INF"} { fail "$port $check is timed in one revision only: $before against $after" }
        set change [expr {$after - $before}]
        if {[list $port $check] in $held_checks} {
            lappend held_seen [list $port $check]
            set verdict [expr {$change < -$tolerance ? "MISS" : "held"}]
            puts [format "%s %-10s %-5s start %8.4f round %8.4f ns, %+6.1f ps" $verdict $port $check $before $after [expr {1000 * $change}]]
            if {$verdict eq "MISS"} { lappend misses "$port $check" }
        } elseif {abs($change) >= $listed_change} {
            lappend changes [list $port $check $before $after $change]
        }
    }
}
foreach held $held_checks {
    if {$held ni $held_seen} { fail "no figures for [join $held]" }
}

# List the other ports that changed, the most worsened first
set changes [lsort -real -index 4 $changes]
puts "other ports changed by [expr {round($listed_change * 1000)}] ps or more: [llength $changes]"
foreach change $changes {
    lassign $change port check before after difference
    puts [format "  %-22s %-5s start %9.4f round %9.4f ns, %+7.1f ps" $port $check $before $after [expr {1000 * $difference}]]
}

# Report the worst path of each port that got worse by more than the tolerance
set worse [lmap change $changes { expr {[lindex $change 4] < -$tolerance ? $change : [continue]} }]
foreach miss $misses {
    lassign $miss port check
    set worse [linsert $worse 0 [list $port $check]]
}
if {[llength $worse]} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
    read_verilog $::env(CHECK_NETLIST)
    link_design $design
    read_spef $::env(CHECK_SPEF)
    read_sdc [file join [file dirname [info script]] handoff_timing.sdc]

    # Test ports first, with the controls free, then the functional ports with them off
    set test_names [lmap object [get_ports $test_ports] { get_full_name $object }]
    set worse [lrange $worse 0 [expr {$reported_paths - 1}]]
    foreach pass {test func} {
        if {$pass eq "func"} { set_case_analysis 0 [get_ports {scan_en test_mode}] }
        foreach change $worse {
            lassign $change port check
            if {($port in $test_names) != ($pass eq "test")} continue
            set object [get_ports $port]
            set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
            puts "worst $check path of $port in the round"
            report_checks $side $object -path_delay [expr {$check eq "setup" ? "max" : "min"}] -fields {fanout cap slew} -digits 3
        }
    }
}

if {[llength $misses]} { fail "the round worsens [join $misses {, }] at $corner by more than [expr {round($tolerance * 1000)}] ps" }
puts "PASS every held port at $corner within [expr {round($tolerance * 1000)}] ps of the start"
