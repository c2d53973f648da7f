# Global placement

source [file join [file dirname [info script]] settings.tcl]
load_stage $results/3_power_grid.odb

set block [ord::get_db_block]

# Buffer the ports in the south band and along the edges
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Keep each page stream's port buffers in its lane's column
# The placer treats the lane columns as fences, so a buffer outside the lane's group would land in the top band.
for {set lane 0} {$lane < $lanes} {incr lane} {
    set group [$block findGroup lane$lane]
    set members 0
    foreach bterm [$block getBTerms] {
        if {![string match pg${lane}_* [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$inst getGroup] eq "NULL"} {
                $group addInst $inst
                incr members
            }
        }
    }
    puts "lane $lane: $members port buffers in its column"
}

# Keep room next to the logic that the engineering changes join
pad_eco_room

# Spread the cells for wire length
# Timing-driven placement strings long inverter chains on side paths here, so timing is repaired after it.
global_placement -density $place_density

# Lift the lane fences once the lanes are placed
# Clock, repair and hold buffers join no group, and the fences would push them into the top band.
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

save_stage 4_global_place
