# The identity wrapper of release 1.5 on its own, with the value that
# SYNTH_DEFINES gives, and both tie cells of every bit kept.
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set defines {}
foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
}
read_rtl -top id_straps {*}$defines $::env(SYNTH_FILES)
set_dont_touch [get_cells *]

synthesize
report_cell_usage
write_netlist $::env(SYNTH_OUT_DIR)/id_straps.v
