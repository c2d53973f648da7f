# Kit views by corner

# The SRAMs have no fast view at -40 C, so the fast corner takes their -55 C view as the flow does.
set corner_libs [dict create \
    slow_1p08V_125C $slow_libs \
    typ_1p20V_25C [list \
        $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $kit/sg13g2_sram/lib/${step_table_master}_typ_1p20V_25C.lib \
        $platform/lib/${page_table_master}_typ_1p20V_25C.lib] \
    fast_1p32V_m40C $fast_libs]
