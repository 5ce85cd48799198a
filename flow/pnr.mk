# Layout settings of demod, included by config.mk

PNR_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Floorplan
export OUTLINE_UTILIZATION = 48
export OUTLINE_ASPECT = 1.5
export OUTLINE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(PNR_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PNR_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PNR_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL = $(PNR_DIR)/pdn.tcl

# Placement
# The pin regions are read from the placed macros, so they are set just before the pins are
# placed and not at the end of the floorplan.
export IO_CONSTRAINTS =
export PRE_IO_PLACEMENT_TCL = $(PNR_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PNR_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.45

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(PNR_DIR)/layer_rc.tcl
