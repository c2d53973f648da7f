# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]
load_stage $results/1_floorplan.odb

set block [ord::get_db_block]
set database [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its muxed scan twin and tie its select to scan_en
# The twin has more pins than the flop, so each flop is rebuilt under its own name with its own nets.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_flops $name]} continue
    set twin [$database findMaster [dict get $scan_flops $name]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set instance_name [$inst getName]
    set group [$inst getGroup]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $instance_name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $scan_flop }
    if {$status ne "NONE"} {
        $scan_flop setOrient $orientation
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}
puts "swapped $swapped flops for scan flops"

# Join the test enable of every clock gate to scan_en
# Synthesis ties the inferred gates' SCE low, so in shift mode they would stop their registers.
set joined 0
foreach inst [$block getInsts] {
    set test_enable [$inst findITerm SCE]
    if {$test_enable eq "NULL" || [$inst findITerm GCLK] eq "NULL"} continue
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr joined
    }
}
puts "joined $joined clock gate test enables to scan_en"

save_stage 2_scan_swap
