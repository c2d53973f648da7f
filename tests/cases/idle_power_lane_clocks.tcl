# Idle activity with the lane clocks running

# Collect each lane's clock tree below its root gate
# Buffers and inverters pass the walk on, and every other load (register or leaf gate) ends it.
set clock_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set drivers [get_pins -of_objects [get_cells [format $lane_gate_pattern $lane]] -filter "direction==output"]
    while {[llength $drivers]} {
        set driver [lindex $drivers 0]
        set drivers [lrange $drivers 1 end]
        lappend clock_pins $driver
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
            lappend clock_pins $load
            set cell [get_cells -of_objects $load]
            set master [get_lib_cells -of_objects $cell]
            if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
                lappend drivers {*}[get_pins -of_objects $cell -filter "direction==output"]
            }
        }
    }
}

# Run the lane clocks as if the root gates were stuck open
set_power_activity -pins $clock_pins -activity 2.0 -duty 0.5
puts "lane clocks forced running on [llength $clock_pins] pins"
