# Power grid

source [file join [file dirname [info script]] settings.tcl]
load_stage $results/2_scan_swap.odb

# Join cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core mesh: Metal1 rails, TopMetal1 up and TopMetal2 across
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_strap_width -pitch $top1_strap_pitch -offset 13.6
# Keep TopMetal2 straps at most 5 um wide, so the wide-line spacing rule never applies to them.
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_strap_width -pitch $top2_strap_pitch -offset 13.6 \
    -spacing [expr {$top2_strap_pitch / 2 - $top2_strap_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

set sram_cells [list $step_table_master $page_table_master]

# Cross the upright SRAMs' Metal4 supply pins with Metal5 straps
define_pdn_grid -macro -name sram_upright -cells $sram_cells -orient $top_band_orientation -voltage_domains CORE
add_pdn_stripe -grid sram_upright -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 5.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# Cross the turned SRAMs' Metal4 pins, now running across, with TopMetal1 straps and stacked vias
define_pdn_grid -macro -name sram_turned -cells $sram_cells -orient $page_table_orientation -voltage_domains CORE
add_pdn_stripe -grid sram_turned -layer TopMetal1 -width $top1_strap_width -pitch $sram_strap_pitch -offset 5.0
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned -layers {TopMetal1 TopMetal2}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_power_grid
