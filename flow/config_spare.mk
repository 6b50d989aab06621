# Layout R9 takes the grade's settings and changes only what follows.
include $(PROJECT_DIR)/flow/config_grade.mk

# ID TIES
# Kept whole from the start of the floorplan stage.
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/spare_id_ties.tcl
export SPARE_ID_BITS ?= 32

# SPARE CELLS
# Added after the chains are stitched, with each ID pair placed beside its
# reader, ahead of repair and legalization.
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/spare_stage.tcl
