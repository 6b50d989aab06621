# Scan shift: the functional constraints with both clocks at 40 ns and the
# test controls held high.
set SDC_MODE shift
source [file join [file dirname [info script]] seedeater_func_period.sdc]
