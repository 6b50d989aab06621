# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins; the chip's TopMetal2 rails
# cross them. TopMetal2 itself is left to the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins

# Each Metal5 strap lies in the middle of a row, between a VDD and a VSS
# rail, 20 rows apart for each net. The rail stacks up to TopMetal1 then pass
# 0.58 um beside the straps. A strap over a rail of its own net makes the
# grid builder drop that rail's stacks, and the rail is then fed only along
# its Metal1.
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.0 -pitch 75.6 -offset 17.01 -spacing 35.8
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs bring their supplies up on Metal4 stripes; Metal5 straps across
# every macro pick them up. The pitch puts a VDD strap over the short VDD!
# stripes near the pin edge whatever the orientation.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 25.2 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
