# Scan enable multicycle check

set step $::env(CHECK_STEP)

# Write a constraint file as the timer holds it
if {$step eq "write"} {
    set ::env(FLOW_RESULTS) [file dirname $::env(CHECK_NETLIST)]
    source [file join [file dirname [info script]] .. flow settings.tcl]
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    foreach lib $slow_libs { read_liberty $lib }
    read_verilog $::env(CHECK_NETLIST)
    link_design $design
    read_sdc $::env(CHECK_SDC)
    write_sdc -digits 4 $::env(CHECK_OUT)
    puts "wrote $::env(CHECK_OUT) from $::env(CHECK_SDC)"
    exit 0
}

set failed 0
proc verdict {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        set ::failed 1
    }
}

# Read a written file as one command a line, continuations joined
proc commands {path} {
    set file [open $path]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    return [split $text "\n"]
}

# Find the one figure that a pattern takes from the written commands
proc figure {path what pattern} {
    set found {}
    foreach line [commands $path] {
        if {[regexp $pattern $line -> value]} { lappend found $value }
    }
    if {[llength $found] != 1} {
        puts "FAIL [llength $found] lines give $what in $path, not one"
        exit 1
    }
    return [lindex $found 0]
}

# Compare a flow file's scan enable with the capture mode's, both as written
# Sign-off times scan_en paths only in the capture mode, in one test clock cycle.
set flow $::env(CHECK_FLOW)
set test $::env(CHECK_TEST)
set name $::env(CHECK_NAME)
set period {^create_clock -name clk -period ([0-9.]+) }
set enable_delay {^set_input_delay ([0-9.]+) -clock \[get_clocks \{clk\}\] -max -add_delay \[get_ports \{scan_en\}\]$}

# Find the multiple of each port that a multicycle of one kind starts from
# The writer merges exceptions of equal multiple into one command over a list of ports.
proc multiples {path kind} {
    set found [dict create]
    foreach line [commands $path] {
        if {![regexp "^set_multicycle_path -$kind +-from (.*) (\[0-9\]+)\$" $line -> from cycles]} continue
        if {[regexp -- {-through|-to} $from]} continue
        foreach {-> port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
            if {[dict exists $found $port]} {
                puts "FAIL two $kind multicycles start from $port in $path"
                exit 1
            }
            dict set found $port $cycles
        }
    }
    return $found
}
proc multiple {found port} { expr {[dict exists $found $port] ? [dict get $found $port] : ""} }

set flow_period [figure $flow "the core period" $period]
set setup_multiples [multiples $flow setup]
set hold_multiples [multiples $flow hold]
set setup_cycles [multiple $setup_multiples scan_en]
set hold_cycles [multiple $hold_multiples scan_en]
if {$setup_cycles eq "" || $hold_cycles eq ""} {
    puts "FAIL $name: no setup and hold multicycle from scan_en in $flow"
    exit 1
}
set flow_delay [figure $flow "scan_en's input delay" $enable_delay]
set test_period [figure $test "the test period" $period]
set test_delay [figure $test "scan_en's input delay" $enable_delay]
puts [format "%s: core period %.4f ns, scan_en setup over %d cycles, hold over %d, input delay %.4f ns" \
    $name $flow_period $setup_cycles $hold_cycles $flow_delay]
puts [format "capture mode: test period %.4f ns, scan_en input delay %.4f ns" $test_period $test_delay]

# Judge the multiple, the hold edge and the budget
set window [expr {$setup_cycles * $flow_period}]
verdict [expr {abs($window - $test_period) <= 0.005}] \
    [format "%s: %d core cycles are %.4f ns against the test period of %.4f ns" $name $setup_cycles $window $test_period]
verdict [expr {$hold_cycles == $setup_cycles - 1}] \
    [format "%s: hold multiple %d keeps the hold check at the launching edge" $name $hold_cycles]

# Judge a test_mode multicycle the same way
# test_mode is held in every signed-off mode, so it has no budget there. Without a multicycle it is timed
# in one core period, which is stricter.
set mode_setup [multiple $setup_multiples test_mode]
set mode_hold [multiple $hold_multiples test_mode]
if {$mode_setup eq "" && $mode_hold eq ""} {
    puts "PASS $name: test_mode is timed in one core period"
} elseif {$mode_setup eq "" || $mode_hold eq ""} {
    verdict 0 "$name: test_mode has a setup or a hold multiple but not both"
} else {
    set mode_window [expr {$mode_setup * $flow_period}]
    verdict [expr {abs($mode_window - $test_period) <= 0.005}] \
        [format "%s: test_mode's %d core cycles are %.4f ns against the test period of %.4f ns" $name $mode_setup $mode_window $test_period]
    verdict [expr {$mode_hold == $mode_setup - 1}] \
        [format "%s: test_mode's hold multiple %d keeps the hold check at the launching edge" $name $mode_hold]
}

# A budget that is looser only because the base's file predates this check may stand on the pending list.
set key scan_enable_budget_[file rootname [file tail $name]]
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach row [split [read $file] "\n"] {
        set row [string trim $row]
        if {$row ne "" && [string index $row 0] ne "#"} { lappend pending [lindex [split $row] 0] }
    }
    close $file
}
set flow_budget [expr {$window - $flow_delay}]
set test_budget [expr {$test_period - $test_delay}]
set text [format "%s: scan_en paths get %.4f ns against %.4f ns in the capture mode" $name $flow_budget $test_budget]
if {$flow_budget <= $test_budget + 0.0005} {
    verdict 1 $text
} elseif {$key in $pending} {
    puts "PENDING $text ($key)"
} else {
    verdict 0 $text
}
exit $failed
