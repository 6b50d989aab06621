# PLACED NETLIST EDITS
source $::env(PROJECT_DIR)/flow/clone_broadcast.tcl
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
