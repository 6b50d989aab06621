# SRAM CLOCK LEAD
source $::env(PROJECT_DIR)/flow/sram_clock_lead.tcl

# CONSTRAINTS ON THE BUILT TREE
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# SETUP AND HOLD REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
