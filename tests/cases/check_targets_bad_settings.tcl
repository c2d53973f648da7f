# Wrong floorplan and scan settings for the target check

# Expect upright page tables, signals on TopMetal1 and chains of at most 100 flops
set page_table_orientation R0
set signal_layers Metal2-TopMetal1
set chain_limit 100
