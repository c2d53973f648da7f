# Names of an engineering change round

# Read the instances and nets of a DEF: master by instance, and by net its pins and whether a port is on it
proc read_names {path} {
    set file [open $path]
    set instances [dict create]
    set nets [dict create]
    set section ""
    set entry ""
    while {[gets $file line] >= 0} {
        if {$section eq ""} {
            if {[regexp {^\s*(COMPONENTS|NETS)\s+\d+} $line -> section]} { set entry "" }
            continue
        }
        if {[regexp {^\s*END\s+(COMPONENTS|NETS)} $line]} {
            set section ""
            continue
        }
        if {[regexp {^\s*-\s} $line]} {
            set entry $line
        } elseif {$entry ne ""} {
            append entry " " $line
        }
        if {$entry eq ""} continue

        # Keep a net's connections only: its wires follow the first keyword
        if {$section eq "NETS" && [regexp {^([^+;]*)[+;]} $entry -> head]} {
            if {![regexp {^\s*-\s+(\S+)(.*)$} $head -> name pins]} {
                close $file
                error "unparsed net in $path: $entry"
            }
            set port 0
            set connections {}
            foreach {match inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $pins] {
                if {$inst eq "PIN"} { set port 1 } else { lappend connections $inst $pin }
            }
            dict set nets $name [list $port $connections]
            set entry ""
        } elseif {$section eq "COMPONENTS" && [string match *\;* $entry]} {
            if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $entry -> name master]} {
                close $file
                error "unparsed component in $path: $entry"
            }
            dict set instances $name $master
            set entry ""
        }
    }
    close $file
    if {![dict size $instances] || ![dict size $nets]} { error "no components or no nets in $path" }
    return [list $instances $nets]
}

proc plain {name} { string map {\\ {}} $name }

puts "reading the start $::env(CHECK_START)"
lassign [read_names $::env(CHECK_START)] start_instances start_nets
puts "reading the round $::env(CHECK_DEF)"
lassign [read_names $::env(CHECK_DEF)] instances nets

# Index every name of the round by its plain spelling
set plain_instances [dict create]
dict for {name master} $instances { dict lappend plain_instances [plain $name] $name }
set plain_nets [dict create]
dict for {name net} $nets { dict lappend plain_nets [plain $name] $name }

# Find the output net of every new register
set outputs [dict create]
dict for {net_name net} $nets {
    foreach {inst pin} [lindex $net 1] {
        if {$pin eq "Q" && ![dict exists $start_instances $inst]} { dict set outputs $inst $net_name }
    }
}

# Judge the new names by the base's conventions
# The base escapes every bracket of a name but a port's, keeps the synthesis suffix ($_DFF...) on
# register instances alone, and names a register's output net as the register without the suffix.
set faults {}
set new_instances 0
set new_nets 0
dict for {name master} $instances {
    if {[dict exists $start_instances $name]} continue
    incr new_instances
    if {![regexp {^[A-Za-z_][A-Za-z0-9_.$\\\[\]]*$} $name]} { lappend faults "instance $name has characters that the base's names do not" }
    if {[regexp {(^|[^\\])[][]} $name]} { lappend faults "instance $name has a bare bracket" }
    if {[llength [dict get $plain_instances [plain $name]]] > 1} {
        lappend faults "instance $name differs from [lsearch -all -inline -not -exact [dict get $plain_instances [plain $name]] $name] only by escapes"
    }
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> register]} {
        if {![string match sg13g2_*df* $master]} {
            lappend faults "instance $name ($master) bears a synthesis register suffix"
            continue
        }
        if {[dict exists $outputs $name] && [dict get $outputs $name] ne $register} {
            lappend faults "register $name drives [dict get $outputs $name], not $register"
        }
    }
}
dict for {name net} $nets {
    if {[dict exists $start_nets $name]} continue
    incr new_nets
    lassign $net port connections
    if {![regexp {^[A-Za-z_][A-Za-z0-9_.\\\[\]]*$} $name]} { lappend faults "net $name has characters that the base's nets do not" }
    if {!$port && [regexp {(^|[^\\])[][]} $name]} { lappend faults "net $name has a bare bracket" }
    if {[llength [dict get $plain_nets [plain $name]]] > 1} {
        lappend faults "net $name differs from [lsearch -all -inline -not -exact [dict get $plain_nets [plain $name]] $name] only by escapes"
    }
    if {[dict exists $plain_instances [plain $name]]} { lappend faults "net $name bears the name of an instance" }
}

# Report and judge
puts "new names: $new_instances instances, $new_nets nets"
foreach fault [lrange $faults 0 19] { puts "  $fault" }
if {[llength $faults]} {
    puts "FAIL [llength $faults] new names break the base's conventions"
    exit 1
}
puts "PASS every new name follows the base's conventions"
