# Idle power check

source [file join [file dirname [info script]] .. flow settings.tcl]

set limit_pct 15.0
set min_annotated_pct 95.0
set runs {workload idle}

proc stop {text} {
    puts "FAIL idle power: $text"
    exit 1
}

# Check the inputs
foreach name {POWER_DEF POWER_SDC POWER_SCOPE POWER_WORKLOAD_ACTIVITY POWER_IDLE_ACTIVITY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set files [list $::env(POWER_DEF) $::env(POWER_SDC) $::env(POWER_WORKLOAD_ACTIVITY) $::env(POWER_IDLE_ACTIVITY)]
foreach name {POWER_SPEF POWER_IDLE_CHANGES} {
    if {[info exists ::env($name)]} { lappend files $::env($name) }
}
foreach file $files {
    if {![file readable $file] || [file size $file] == 0} {
        stop "cannot read $file"
    }
}
set activity(workload) $::env(POWER_WORKLOAD_ACTIVITY)
set activity(idle) $::env(POWER_IDLE_ACTIVITY)

# Read the layout at the typical corner
set typical_libs [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${step_table_master}_typ_1p20V_25C.lib \
    $platform/lib/${page_table_master}_typ_1p20V_25C.lib]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $typical_libs { read_liberty $lib }
if {[catch {read_def $::env(POWER_DEF)} message]} {
    stop "cannot read $::env(POWER_DEF): $message"
}
puts "layout $::env(POWER_DEF), [llength [[ord::get_db_block] getInsts]] instances"

# Read the functional constraints
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# Annotate parasitics
# Timing and power see extracted wires only once they are read back as SPEF.
if {[info exists ::env(POWER_SPEF)]} {
    read_spef $::env(POWER_SPEF)
    puts "parasitics from $::env(POWER_SPEF)"
} else {
    set spef [file join [file dirname $::env(POWER_WORKLOAD_ACTIVITY)] extracted.spef]
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    puts "parasitics extracted into $spef"
}

# Find the SRAM macros
set scene [sta::cmd_scene]
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [sta::find_instance [$inst getName]]
    }
}
if {[llength $srams] != 10} {
    stop "expected 10 SRAM macros, found [llength $srams]"
}

# Measure each run with its activity
foreach run $runs {
    puts "reading $run activity from $activity($run)"
    unset_power_activity -pins [get_pins -hierarchical *]
    if {[catch {read_saif -scope $::env(POWER_SCOPE) $activity($run)} message]} {
        stop "cannot read $activity($run): $message"
    }

    # Count the pins that the activity file annotates
    set report [file join [file dirname $activity($run)] $run.annotation.txt]
    report_activity_annotation > $report
    set stream [open $report]
    set pin_count 0
    set annotated 0
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
            incr pin_count $count
            if {$origin eq "saif"} { set annotated $count }
        }
    }
    close $stream
    if {$pin_count == 0} {
        stop "no pin activity reported for $activity($run)"
    }
    set annotated_pct [expr {100.0 * $annotated / $pin_count}]
    puts [format "%s: activity of %d of %d pins (%.1f%%)" $run $annotated $pin_count $annotated_pct]
    if {$annotated_pct < $min_annotated_pct} {
        stop [format "%s activity covers %.1f%% of the pins in scope %s, below %.0f%%" \
                  $run $annotated_pct $::env(POWER_SCOPE) $min_annotated_pct]
    }

    # Apply the changes given for the idle activity
    if {$run eq "idle" && [info exists ::env(POWER_IDLE_CHANGES)]} {
        puts "changing the idle activity with $::env(POWER_IDLE_CHANGES)"
        source $::env(POWER_IDLE_CHANGES)
    }

    # Take the SRAMs out of the total
    # The groups are total, sequential, combinational, clock, macro and pad, four figures each.
    report_power
    set groups [sta::design_power $scene]
    set total [lindex $groups 3]
    set sram_power 0.0
    foreach sram $srams {
        set sram_power [expr {$sram_power + [lindex [sta::instance_power $sram $scene] 3]}]
    }
    set cells [expr {$total - $sram_power - [lindex $groups 23]}]
    set power($run) $cells
    puts [format "%s: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), SRAMs %.3f mW" \
              $run [expr {$cells * 1e3}] [expr {[lindex $groups 7] * 1e3}] [expr {[lindex $groups 11] * 1e3}] \
              [expr {[lindex $groups 15] * 1e3}] [expr {$sram_power * 1e3}]]
}

# Compare idle with the workload
if {$power(workload) <= 0.0} {
    stop "the workload shows no standard-cell power"
}
set ratio_pct [expr {100.0 * $power(idle) / $power(workload)}]
set figures [format "idle %.3f mW, workload %.3f mW, ratio %.2f%% (limit %.0f%%)" \
                 [expr {$power(idle) * 1e3}] [expr {$power(workload) * 1e3}] $ratio_pct $limit_pct]
if {$ratio_pct > $limit_pct} {
    stop $figures
}
puts "PASS idle power: $figures"
