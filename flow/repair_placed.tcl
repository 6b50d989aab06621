# SETUP REPAIR AT PLACEMENT
# Sizing and buffering against setup ahead of legalization, so that the
# placed timing shows the RTL's paths rather than weak drivers on long wires.
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
