# HAND-OFF VIEWS OF ONE CORNER
# CORNER is slow or fast. Each corner runs in a session of its own, because
# with both corners loaded the fast model takes the slow clock-to-output
# times.
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS
# EXTRACTION_RULES are the flow's rules spread to the corner: maximum RC at
# the slow corner, minimum at the fast one.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $view_dir/seedeater_$corner.spef
read_spef $view_dir/seedeater_$corner.spef

# CONSTRAINTS
# The flow mode of the block's constraints, from a copy without the driving
# cells: those name the slow library and would count into every arc. The
# flow mode leaves the test controls free, so the models hold the shift
# paths as well as the functional ones.
set ::clock_tree_built 1
set ::SDC_MODE flow
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name seedeater_$corner -cell_name seedeater $view_dir/seedeater_$corner.lib

# ABSTRACT
if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
