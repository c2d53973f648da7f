# Round layout with its new registers named with bare brackets

# The first final round named its new registers and their output nets as the edits spelled them
# (u_register_file.margin[5]$_DFFE_PP0P_, u_register_file.margin[5]), where the base escapes the
# brackets. This writes a round's DEF with the same fault, for the name and parasitics checks.
lassign $argv def_path registers_path out_path

# Map each new register with a bracket, and its output net, from the escaped to the bare spelling
set file [open $registers_path]
set renames {}
foreach line [split [read $file] "\n"] {
    if {![regexp {^new (\S+)$} $line -> register] || ![string match {*\[*} $register]} continue
    set escaped [string map {[ \\[ ] \\]} $register]
    set net [regsub {\$_[A-Z0-9_]+$} $register {}]
    lappend pairs [list $escaped $register] [list [string map {[ \\[ ] \\]} $net] $net]
}
close $file
if {![info exists pairs]} { error "no new register of $registers_path has a bracket to leave bare" }

# Rewrite the names wherever they stand
# A register's name holds its output net's name, so the longer names come first in the map.
set renames {}
foreach pair [lsort -decreasing -command {apply {{a b} { expr {[string length [lindex $a 0]] - [string length [lindex $b 0]]} }}} $pairs] {
    lappend renames {*}$pair
}
set input [open $def_path]
set output [open $out_path w]
set changed 0
while {[gets $input line] >= 0} {
    if {[string first "\\\[" $line] >= 0} {
        set mapped [string map $renames $line]
        if {$mapped ne $line} {
            incr changed
            set line $mapped
        }
    }
    puts $output $line
}
close $input
close $output
puts "wrote $out_path: [expr {[llength $renames] / 4}] registers and their nets named with bare brackets on $changed lines"
