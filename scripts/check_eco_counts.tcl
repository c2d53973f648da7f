# Instance counts of an engineering change round

set added_limit 300
set moved_share 0.01
set fill_pattern sg13g2_fill_*
if {[info exists ::env(CHECK_SETTINGS)]} { source $::env(CHECK_SETTINGS) }

# Read the components of a DEF: master, place and orientation by instance name
proc read_components {path} {
    set file [open $path]
    set components [dict create]
    set inside 0
    set entry ""
    while {[gets $file line] >= 0} {
        if {!$inside} {
            if {[regexp {^\s*COMPONENTS\s+\d+} $line]} { set inside 1 }
            continue
        }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} break
        append entry " " $line
        if {![string match *\;* $line]} continue
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)(.*);} $entry -> name master rest]} {
            close $file
            error "unparsed component in $path: $entry"
        }
        set place ""
        regexp {\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $rest -> x y orient
        if {[info exists x]} { set place "$x $y $orient" }
        unset -nocomplain x y orient
        dict set components $name [list $master $place]
        set entry ""
    }
    close $file
    if {!$inside} { error "no COMPONENTS section in $path" }
    return $components
}

puts "reading the start $::env(CHECK_START)"
set start [read_components $::env(CHECK_START)]
puts "reading the round $::env(CHECK_DEF)"
set round [read_components $::env(CHECK_DEF)]

# Compare cell by cell; fill cells are counted apart, since the round clears and refills them
set counts [dict create added 0 removed 0 resized 0 moved 0 fill_added 0 fill_removed 0 start 0]
set examples [dict create]
proc note {kind name} {
    global counts examples
    dict incr counts $kind
    if {![dict exists $examples $kind] || [llength [dict get $examples $kind]] < 5} { dict lappend examples $kind $name }
}
dict for {name entry} $start {
    lassign $entry master place
    set fill [string match $fill_pattern $master]
    if {!$fill} { dict incr counts start }
    if {![dict exists $round $name]} {
        note [expr {$fill ? "fill_removed" : "removed"}] $name
        continue
    }
    lassign [dict get $round $name] new_master new_place
    if {$fill} continue
    if {$new_master ne $master} { note resized $name }
    if {$new_place ne $place} { note moved $name }
}
dict for {name entry} $round {
    if {[dict exists $start $name]} continue
    note [expr {[string match $fill_pattern [lindex $entry 0]] ? "fill_added" : "added"}] $name
}

# Report and judge
set moved_limit [expr {int($moved_share * [dict get $counts start])}]
puts [format "start instances %d (fill cells apart)" [dict get $counts start]]
foreach kind {added removed resized moved fill_added fill_removed} {
    puts [format "%-13s %6d   %s" $kind [dict get $counts $kind] \
        [expr {[dict exists $examples $kind] ? [string map {\\ {}} [dict get $examples $kind]] : ""}]]
}
set failures 0
if {[dict get $counts added] > $added_limit} {
    puts "FAIL [dict get $counts added] instances added, over $added_limit"
    incr failures
} else {
    puts "PASS [dict get $counts added] instances added, at most $added_limit"
}
if {[dict get $counts moved] > $moved_limit} {
    puts "FAIL [dict get $counts moved] instances moved, over $moved_limit ([expr {100 * $moved_share}]% of the start)"
    incr failures
} else {
    puts "PASS [dict get $counts moved] instances moved, at most $moved_limit ([expr {100 * $moved_share}]% of the start)"
}
exit [expr {$failures > 0}]
