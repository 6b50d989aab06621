# SETUP REPAIR AT PLACEMENT
# Sizing and buffering against setup ahead of legalization, so that the
# placed timing shows the RTL's paths rather than weak drivers on long wires.
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# BROADCAST LOAD LIMIT
# Setup repair rebuilds cones of logic, and a rebuilt cone can read a
# broadcast copy with one more pin than the split left it.
source $::env(PROJECT_DIR)/flow/broadcast_loads.tcl
limit_broadcast_loads 32
