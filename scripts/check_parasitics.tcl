# Parasitics of a routed layout, read as sign-off reads them

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the layout from its DEF, as sign-off does, then the extracted parasitics
# The parasitics name every bracket escaped, so a layout name with a bare bracket finds no match here.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set block [ord::get_db_block]

# List the drivers that the parasitics leave out in whole or in part
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set kind ""
set drivers {unannotated {} partial {}}
foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set kind unannotated
        set expected(unannotated) $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set kind partial
        set expected(partial) $count
    } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> pin]} {
        dict lappend drivers $kind $pin
    }
}
foreach kind {unannotated partial} {
    if {![info exists expected($kind)] || $expected($kind) != [llength [dict get $drivers $kind]]} {
        puts "FAIL the parasitic annotation report could not be read ($kind drivers)"
        exit 1
    }
}

# Count a driver only where its net has a load, as a driver of no net carries nothing to extract
proc loaded {pin} {
    set block [ord::get_db_block]
    if {[string first / $pin] < 0} {
        set net [[$block findBTerm $pin] getNet]
    } else {
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} { error "no instance has the driver $pin" }
        set net [[$inst findITerm [file tail $pin]] getNet]
    }
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return [llength [$net getBTerms]]
}
set missing {}
foreach kind {unannotated partial} {
    foreach pin [dict get $drivers $kind] {
        if {$kind eq "partial" || [loaded $pin]} { lappend missing "$pin ($kind)" }
    }
}

# Report and judge
set loaded_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr loaded_nets }
}
foreach driver [lrange $missing 0 9] { puts "  $driver" }
if {[llength $missing]} {
    puts "FAIL [llength $missing] of $loaded_nets loaded nets have no or partial parasitics in [file tail $::env(CHECK_SPEF)]"
    exit 1
}
puts "PASS every one of $loaded_nets loaded nets carries its parasitics in [file tail $::env(CHECK_SPEF)]"
