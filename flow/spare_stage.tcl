# PLACED NETLIST EDITS
source $::env(PROJECT_DIR)/flow/place_stage.tcl

# SPARE CELLS AND ID TIES
# After the chains are stitched, so that no spare flop joins a chain.
source $::env(PROJECT_DIR)/flow/spare_cells.tcl
