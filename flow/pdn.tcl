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

# Each Metal5 strap lies over a rail of its own net, 20 rows apart for each
# net and VDD 9 rows above VSS, so that the rail stacks up to TopMetal1 never
# pass through a strap of the other net. One small stack per strap segment
# joins it to its rail; without it the grid builder takes the rails under the
# straps for unconnected channels.
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.0 -pitch 75.6 -offset 15.12 -spacing 32.02
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 Metal5} -max_rows 1 -max_columns 4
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
