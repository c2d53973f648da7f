# Global placement

source [file join [file dirname [info script]] settings.tcl]
load_stage $results/3_power_grid.odb

# Buffer the ports in the south band and along the edges
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Spread the cells for wire length
# Timing-driven placement strings long inverter chains on side paths here, so timing is repaired after it.
global_placement -density $place_density

save_stage 4_global_place
