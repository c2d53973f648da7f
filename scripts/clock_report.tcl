# Clock tree report and leaf check

source [file join [file dirname [info script]] .. flow settings.tcl]

# Hold every clock pin to sign-off's slew limit, judged at the slow corner, where the slews are largest
set clock_slew_limit 0.150
if {[info exists ::env(CHECK_SETTINGS)]} { source $::env(CHECK_SETTINGS) }

set failures 0
proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

# Read the layout with its tree
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set report [open $::env(CHECK_REPORT) w]

# Measure insertion delay and skew at the register and SRAM clock pins
# Each pin counts midway between its early and late arrival, as the port budgets do.
puts $report "clock\tpins\tmin_ns\tmean_ns\tmax_ns\tskew_ns\tsram_min_ns\tsram_max_ns"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    set sram_latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set rise [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$rise eq "" || $early eq ""} continue
        set latency [expr {($rise + $early) / 2.0}]
        if {[string match RM_* [get_property [$pin instance] ref_name]]} {
            lappend sram_latencies $latency
        } else {
            lappend latencies $latency
        }
    }
    if {![llength $latencies]} {
        verdict 0 "clock $name reaches no register"
        continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set sram_low [expr {[llength $sram_latencies] ? [tcl::mathfunc::min {*}$sram_latencies] : 0}]
    set sram_high [expr {[llength $sram_latencies] ? [tcl::mathfunc::max {*}$sram_latencies] : 0}]
    set line [format "%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $name [llength $latencies] \
        $low $mean $high [expr {$high - $low}] $sram_low $sram_high]
    puts $report $line
    puts [format "clock %s: %d registers, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns, SRAMs %.3f to %.3f ns" \
        $name [llength $latencies] $low $high $mean [expr {$high - $low}] $sram_low $sram_high]
    # Judge skew on extracted wires only; the placement estimate prices clock wires far above the routed ones
    if {[info exists ::env(CHECK_SPEF)]} {
        verdict [expr {$high - $low <= $clock_skew_limit}] [format "clock %s skew %.3f ns within %.3f ns" \
            $name [expr {$high - $low}] $clock_skew_limit]
    } else {
        puts [format "NOTE clock %s skew %.3f ns on the placement estimate, judged on the routed layout" $name [expr {$high - $low}]]
    }
    if {[llength $sram_latencies]} {
        set sram_offset [tcl::mathfunc::max [expr {abs($sram_low - $mean)}] [expr {abs($sram_high - $mean)}]]
        verdict [expr {$sram_offset <= $sram_clock_offset_limit}] [format \
            "clock %s SRAM clock pins within %.3f ns of the registers' mean (%.3f ns)" \
            $name $sram_clock_offset_limit $sram_offset]
    }

    # Require a built tree: neither the port nor its own buffer drives a clock pin
    set net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    set buffered 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK}} { set buffered 0 }
    }
    verdict $buffered "clock $name has a tree from its port"
}

# Find the branch of each register: the root gate that its clock passes, or the free trunk
# Walk up from the clock pin through buffers, inverters and leaf gates to a root gate or the port.
set root_gates [list $shared_gate_name $register_file_gate]
for {set lane 0} {$lane < $lanes} {incr lane} { lappend root_gates [string map {\\ {}} [format $lane_gate_pattern $lane]] }
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
proc clock_branch {net} {
    global root_gates branch_of
    set key [$net getName]
    if {[info exists branch_of($key)]} { return $branch_of($key) }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        set branch free
    } elseif {[string map {\\ {}} [$driver getName]] in $root_gates} {
        set branch [string map {\\ {}} [$driver getName]]
    } else {
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        set branch [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "free" : [clock_branch [$input getNet]]}]
    }
    set branch_of($key) $branch
    return $branch
}

# Report each branch's insertion at the registers of clk
# The tree builder balances each gated net on its own, so the branches differ by more than its skew target.
set core_clock [lindex [all_clocks] 0]
foreach pin [all_registers -clock $core_clock -clock_pins] {
    set rise [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$rise eq "" || $early eq ""} continue
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL"} continue
    set branch [clock_branch [$db_pin getNet]]
    set latency [expr {($rise + $early) / 2.0}]
    lappend branch_latencies($branch) $latency
    if {![info exists earliest($branch)] || $latency < [lindex $earliest($branch) 0]} {
        set earliest($branch) [list $latency [get_full_name $pin]]
    }
    if {![info exists latest($branch)] || $latency > [lindex $latest($branch) 0]} {
        set latest($branch) [list $latency [get_full_name $pin]]
    }
}
puts $report "branch\tpins\tmin_ns\tmean_ns\tmax_ns"
foreach branch [lsort [array names branch_latencies]] {
    set values $branch_latencies($branch)
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%s\t%d\t%.3f\t%.3f\t%.3f" $branch [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    puts $report $line
    puts "branch [string map {\t { }} $line]"
    puts [format "  earliest %.3f ns at %s, latest %.3f ns at %s" {*}$earliest($branch) {*}$latest($branch)]
}

# Report each root gate's enable setup slack at the slow corner
# A root gate sees the clock early while its enable register is clocked after the whole insertion delay.
foreach gate $root_gates {
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $gate]/GATE"]
    if {$pin eq ""} {
        verdict 0 "root gate $gate has no enable pin in the layout"
        continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        verdict 0 "root gate $gate enable is not timed"
        continue
    }
    puts $report [format "enable\t%s\t%.3f" $gate $slack]
    verdict [expr {$slack >= 0}] [format "root gate %s enable setup slack %.3f ns" $gate $slack]
}

# Find the leaf nets: every net that reaches a register or SRAM clock pin
proc clock_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return [string equal [[$iterm getMTerm] getName] A_CLK] }
    if {[[$iterm getMTerm] getName] ne "CLK"} { return 0 }
    return [expr {[$master findMTerm Q] ne "NULL"}]
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    set sinks 0
    set loads 0
    set members {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {[clock_pin $iterm]} {
            incr sinks
            lappend members [string map {\\ {}} [[$iterm getInst] getName]]
        }
    }
    if {$sinks} { dict set leaves [$net getName] [list $loads $members] }
}

# Hold every leaf to the fanout limit
set worst 0
set over 0
dict for {net leaf} $leaves {
    lassign $leaf loads members
    set worst [expr {max($worst, $loads)}]
    if {$loads > $leaf_fanout_limit} {
        incr over
        if {$over <= 10} { puts "  leaf $net drives $loads loads" }
    }
}
puts $report "leaves\t[dict size $leaves]\tlargest fanout\t$worst\tover limit\t$over"
verdict [expr {$over == 0}] "[dict size $leaves] leaf nets, largest fanout $worst, $over over $leaf_fanout_limit"

# Measure the slew at every register and SRAM clock pin on the extracted wires
# The new registers of a round (CHECK_NEW_REGISTERS, the round's register list) are reported one by
# one, since a new sink far from its leaf slows the edges of the whole leaf.
if {[info exists ::env(CHECK_SPEF)]} {
    set new_registers {}
    if {[info exists ::env(CHECK_NEW_REGISTERS)]} {
        set file [open $::env(CHECK_NEW_REGISTERS)]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^new (\S+)$} $line -> name]} { lappend new_registers $name }
        }
        close $file
    }
    set worst 0
    set worst_pin ""
    set over 0
    set new_sinks [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} continue
        set name [string map {\\ {}} [get_full_name $pin]]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $clock_slew_limit} {
            incr over
            if {$over <= 10} { puts [format "  %s slew %.3f ns" $name $slew] }
        }
        set register [string map {\\ {}} [get_full_name [$pin instance]]]
        if {$register in $new_registers} { dict set new_sinks $register [list $name $slew] }
    }
    foreach register $new_registers {
        if {![dict exists $new_sinks $register]} {
            verdict 0 "new register $register has no clock pin in the layout"
            continue
        }
        lassign [dict get $new_sinks $register] name slew
        puts $report [format "new_sink\t%s\t%.3f" $name $slew]
        puts [format "new sink %s slew %.3f ns" $name $slew]
    }
    puts $report [format "slew\t%.3f\t%s\tover limit\t%d" $worst $worst_pin $over]
    verdict [expr {$over == 0}] [format "clock pin slew %.3f ns at most %.3f ns (worst %s, %d over)" \
        $worst $clock_slew_limit $worst_pin $over]
}

# Count spare sinks on the leaves of each group that engineering changes will join
# A round's layout has used some of them, so its report leaves them out.
if {[info exists ::env(CHECK_NEW_REGISTERS)]} { set spare_sink_targets {} }
foreach {group pattern needed} $spare_sink_targets {
    set spare 0
    set nets 0
    dict for {net leaf} $leaves {
        lassign $leaf loads members
        foreach member $members {
            if {[string match $pattern $member]} {
                incr spare [expr {$leaf_fanout_limit - $loads}]
                incr nets
                break
            }
        }
    }
    puts $report "spare\t$group\t$nets\t$spare\t$needed"
    verdict [expr {$nets > 0 && $spare >= $needed}] "$group: $spare spare sinks on $nets leaves, $needed needed"
}
close $report

if {$failures} {
    puts "clock report: $failures checks failed"
    exit 1
}
puts "clock report: all checks passed"
