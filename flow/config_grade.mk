# The 115.2 MHz grade takes release 1.3's settings and changes only what
# follows. CORE_PERIOD_NS comes from the Makefile.
include $(PROJECT_DIR)/flow/config.mk

# CONSTRAINTS
export SDC_FILE = $(PROJECT_DIR)/flow/seedeater_func_period.sdc
export FLOW_SDC = $(PROJECT_DIR)/flow/seedeater_func_period.sdc

# PINS
# Every signal pin stays where release 1.3 has it, so that the grade drops
# into 1.3's place. The pin placer then has nothing left to place.
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/grade_pins.tcl
