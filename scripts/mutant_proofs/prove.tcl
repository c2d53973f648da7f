#!/usr/bin/env tclsh
# Mutant proofs

package require json

set here [file dirname [file normalize [info script]]]
set root [file normalize [file join $here .. ..]]
set out [file join $root build mutant-proofs]
set threads 3
set case_files [list [file join $here cases.tcl]]
set selected {}

# Read the command line
set usage "usage: prove.tcl ?-out DIR? ?-threads N? ?-cases FILE? ?NAME ...?"
set index 0
while {$index < [llength $argv]} {
    set word [lindex $argv $index]
    switch -- $word {
        -out { set out [file normalize [lindex $argv [incr index]]] }
        -threads { set threads [lindex $argv [incr index]] }
        -cases { set case_files [list [file normalize [lindex $argv [incr index]]]] }
        default {
            if {[string match -* $word]} {
                puts $usage
                exit 2
            }
            lappend selected $word
        }
    }
    incr index
}

set kit_sram [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram verilog]
set kit_cells [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell verilog]
set cases {}

# Collect the cases
proc proof {name body} { add_case proof $name $body }
proc ports {name body} { add_case ports $name $body }

proc add_case {kind name body} {
    set ::case [dict create kind $kind name $name mutant none title $name unit {} macros {} changes {} \
        harness {} defines {} mode prove depth 20 expect pass]
    namespace eval case_keys $body
    lappend ::cases $::case
}

namespace eval case_keys {
    foreach key {mutant title unit macros harness defines mode depth expect} {
        proc $key {value} "dict set ::case $key \$value"
    }
    proc change {module original replacement} {
        dict lappend ::case changes [list $module $original $replacement]
    }
}

foreach file $case_files { source $file }

# Run one command, with its output in a log
proc run_logged {log args} {
    set status [catch {exec {*}$args >& $log} message]
    return $status
}

# Copy the kit's SRAM models without their cell markers, which the reader takes for a black box
proc copy_macros {names directory} {
    set files {}
    if {$names eq ""} { return {} }
    foreach name [concat $names RM_IHPSG13_1P_core_behavioral_bm_bist] {
        set text [read_text [file join $::kit_sram $name.v]]
        regsub -all -line {^\s*`(end)?celldefine.*$} $text "" text
        write_text [file join $directory $name.v] $text
        lappend files $name.v
    }
    return [lsort -unique $files]
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Apply one change to a text, which must hold its original exactly once
proc apply_change {text original replacement where} {
    set first [string first $original $text]
    if {$first < 0 || [string first $original $text [expr {$first + 1}]] >= 0} {
        error "$where: the text to change is not there exactly once"
    }
    return [string replace $text $first [expr {$first + [string length $original] - 1}] $replacement]
}

# Give every unit module and its instances the suffix of the mutant copy
proc rename_modules {text names} {
    foreach module $names {
        regsub -all -line "^(\\s*(module\\s+)?)$module\\M" $text "\\1${module}_mutant" text
    }
    return $text
}

# Write the original and the mutant copy of a unit, without the concurrent assertions the reader lacks
proc write_unit {case directory} {
    set names [dict get $case unit]
    set files {}
    foreach module $names {
        set text [read_text [file join $::root rtl $module.sv]]
        if {[regexp -line {^\s*assert property[^;]*$} $text]} {
            error "rtl/$module.sv: an assertion spans lines"
        }
        regsub -all -line {^\s*assert property.*$} $text "" text
        write_text [file join $directory $module.sv] $text
        set mutant [rename_modules $text $names]
        foreach change [dict get $case changes] {
            lassign $change target original replacement
            if {$target eq $module} {
                set mutant [apply_change $mutant $original $replacement "rtl/$module.sv"]
            }
        }
        write_text [file join $directory ${module}_mutant.sv] $mutant
        lappend files $module.sv ${module}_mutant.sv
    }
    return $files
}

# Prove that the mutant copy changes no output of the unit
proc run_proof {case} {
    set name [dict get $case name]
    set directory [file join $::out $name]
    file delete -force $directory
    file mkdir $directory

    # write the sources
    set files [copy_macros [dict get $case macros] $directory]
    lappend files {*}[write_unit $case $directory]
    set defines "-D FUNCTIONAL"
    foreach define [dict get $case defines] { append defines " -D $define" }

    # read the original against the mutant, as a harness or as a miter of all outputs
    set gold [lindex [dict get $case unit] 0]
    if {[dict get $case harness] ne ""} {
        set harness [dict get $case harness]
        file copy -force [file join $::here $harness] $directory
        lappend files $harness
        set top [file rootname $harness]
        set script "read_slang $defines --top $top $files\nprep -top $top\n"
    } else {
        set top miter
        set script "read_slang $defines --top $gold --top ${gold}_mutant $files\n"
        append script "miter -equiv -flatten -make_assert $gold ${gold}_mutant miter\n"
        append script "hierarchy -top miter\nprep -top miter\n"
    }

    # start both copies from zeros, memories included
    append script "memory_map\nopt -fast\nsetundef -zero -init\n"
    if {[dict get $case mode] eq "bmc"} {
        set options "mode bmc\ndepth [dict get $case depth]\n"
        set engine "abc bmc3"
    } else {
        set options "mode prove\n"
        set engine "abc pdr"
    }
    write_text [file join $directory $name.sby] \
        "\[options\]\n${options}timeout 1800\n\n\[engines\]\n$engine\n\n\[script\]\n$script\n\[files\]\n[join $files \n]\n"

    # run the solver and read its verdict
    set log [file join $directory sby.log]
    set start [pwd]
    cd $directory
    run_logged $log sby -f $name.sby
    cd $start
    set text [read_text $log]
    if {[regexp {DONE \(PASS, rc=0\)} $text]} {
        return [list pass "proved"]
    }
    if {[regexp {DONE \(FAIL, rc=2\)} $text]} {
        set step "?"
        regexp {failed assertion .* step (\d+)} $text -> step
        return [list fail "outputs differ at step $step, trace $name/$name/engine_0/trace.vcd"]
    }
    if {[dict get $case mode] eq "bmc" && [regexp {DONE \(PASS} $text]} {
        return [list undecided "no difference within [dict get $case depth] steps, which proves nothing"]
    }
    return [list undecided "no verdict, see $name/sby.log"]
}

# Build the bench once with every port case's change behind a run-time select
proc build_ports {port_cases} {
    set directory [file join $::out ports]
    file delete -force $directory
    file mkdir [file join $directory rtl]
    set design [json::json2dict [read_text [file join $::root design.json]]]
    set top_file [file join $::root rtl [dict get $design top].sv]
    foreach path [dict get $design files] {
        set text [read_text [file join $::root $path]]
        if {[file normalize [file join $::root $path]] eq [file normalize $top_file]} {
            foreach case $port_cases {
                foreach change [dict get $case changes] {
                    lassign $change target original replacement
                    set text [apply_change $text $original $replacement $path]
                }
            }
            set header_end [string first ");\n" $text [string first "module [dict get $design top]" $text]]
            set text [string replace $text $header_end [expr {$header_end + 2}] \
                ");\n\n  int mutant_select;\n\n  initial if (!\$value\$plusargs(\"mutant=%d\", mutant_select)) mutant_select = 0;\n"]
        }
        write_text [file join $directory rtl [file tail $path]] $text
    }

    # compile as the sign-off bench, with the port trace bound to the top
    set bench [dict get $design bench]
    set sources [list [file join $::kit_cells sg13g2_udp.v] [file join $::kit_cells sg13g2_stdcell.v]]
    foreach macro [dict get $design macros] { lappend sources [file join $::kit_sram $macro.v] }
    lappend sources [file join $::kit_sram RM_IHPSG13_1P_core_behavioral_bm_bist.v]
    foreach path [dict get $design files] { lappend sources [file join $directory rtl [file tail $path]] }
    foreach path [dict get $bench files] { lappend sources [file join $::root $path] }
    lappend sources [file join $::here port_monitor.sv]
    set includes {}
    foreach path [dict get $bench inc] { lappend includes -I[file join $::root $path] }
    set count 0
    foreach case $port_cases { incr count [llength [dict get $case changes]] }
    puts "building the bench with $count switchable changes"
    set status [run_logged [file join $directory build.log] verilator --binary --timing -j $::threads \
        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
        -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique {*}$includes \
        --top-module [dict get $bench top] -Mdir [file join $directory obj] {*}$sources]
    if {$status != 0} { error "the bench did not build, see ports/build.log" }
    set period [dict get [lindex [dict get $design clocks] 0] period_ns]
    return [list [file join $directory obj V[dict get $bench top]] [dict get $bench plusargs] $period]
}

# Run every bench run with one select value and keep its port trace
proc port_traces {build select} {
    lassign $build binary runs period
    set traces {}
    set number 0
    foreach plusargs $runs {
        set log [file join $::out ports run[incr number]_$select.log]
        run_logged $log $binary {*}$plusargs +mutant=$select +period_ns=$period
        set text [read_text $log]
        if {![regexp -line {^BENCH PASS$} $text] || [regexp {BENCH FAIL} $text]} {
            error "run '$plusargs' with select $select did not pass, see [file tail $log]"
        }
        set lines {}
        foreach line [split $text "\n"] {
            if {[string match "PORT *" $line]} { lappend lines $line }
        }
        lappend traces $plusargs $lines
    }
    return $traces
}

# Compare a case's port traces with the original's
proc run_ports {case build reference} {
    set traces [port_traces $build [dict get $case mutant]]
    set differences {}
    foreach {plusargs lines} $traces {
        set original [dict get $reference $plusargs]
        set length [expr {min([llength $lines], [llength $original])}]
        for {set line 0} {$line < $length} {incr line} {
            if {[lindex $lines $line] ne [lindex $original $line]} { break }
        }
        if {$line < $length || [llength $lines] != [llength $original]} {
            set seen [regsub -all {\s+} [string range [lindex $lines $line] 5 end] " "]
            set want [regsub -all {\s+} [string range [lindex $original $line] 5 end] " "]
            lappend differences "'$plusargs' first at \[$seen\] against \[$want\]"
        }
    }
    if {$differences eq ""} {
        return [list pass "same port trace in all [expr {[llength $traces] / 2}] runs"]
    }
    return [list fail "[llength $differences] of [expr {[llength $traces] / 2}] runs differ, [lindex $differences 0]"]
}

# Select the cases
if {$selected ne ""} {
    set chosen {}
    foreach name $selected {
        set found 0
        foreach case $cases {
            if {[dict get $case name] eq $name} {
                lappend chosen $case
                set found 1
            }
        }
        if {!$found} { error "no case named $name" }
    }
    set cases $chosen
}
file mkdir $out
set port_cases {}
foreach case $cases {
    if {[dict get $case kind] eq "ports"} { lappend port_cases $case }
}

# Run the proofs, then the port comparisons
set unexpected 0
set build {}
set reference {}
foreach case $cases {
    set name [dict get $case name]
    puts "[dict get $case kind] $name: [dict get $case title]"
    if {[catch {
        if {[dict get $case kind] eq "proof"} {
            set result [run_proof $case]
        } else {
            if {$build eq ""} {
                set build [build_ports $port_cases]
                puts "running the original design"
                set reference [port_traces $build 0]
            }
            set result [run_ports $case $build $reference]
        }
    } message]} {
        set result [list undecided $message]
    }
    lassign $result verdict detail
    set word [expr {$verdict eq "pass" ? "PASS" : "FAIL"}]
    set note ""
    if {$verdict eq "undecided"} {
        set note " (undecided, which fails the case)"
        incr unexpected
    } elseif {$verdict ne [dict get $case expect]} {
        set note " (expected [string toupper [dict get $case expect]])"
        incr unexpected
    }
    puts "$word mutant [dict get $case mutant] $name: $detail$note"
}

if {$unexpected > 0} {
    puts "MUTANT PROOFS FAIL: $unexpected of [llength $cases] cases against their expected verdict"
    exit 1
}
puts "MUTANT PROOFS PASS: [llength $cases] cases as expected"
