# The spliced DEF of the metal change as a database for the stock final report.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(METAL_LEFS) {
    read_lef $lef
}
read_def $::env(METAL_DEF)
write_db $::env(METAL_OUT)/6_1_fill.odb
