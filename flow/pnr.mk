# Layout settings of demod, included by config.mk

PNR_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Floorplan
# The outline is frozen with the RTL. The core keeps the margin on every side, and the floorplan
# reports the utilization that the netlist starts at.
export DIE_WIDTH = 344.088
export DIE_HEIGHT = 229.5
export OUTLINE_MARGIN = 0.81
export PRE_FLOORPLAN_TCL = $(PNR_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PNR_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PNR_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
# Bands and channels in um. The history rows are flipped about the horizontal axis, so that each
# row's read data faces the free gap above it.
export MACRO_WEST_STRIP = 20.0
export MACRO_PIN_CHANNEL = 26.0
export MACRO_NORTH_BAND = 50.0
export MACRO_SOUTH_GAP = 0
export MACRO_ROW_ORIENT = MX MX MX
export PDN_TCL = $(PNR_DIR)/pdn.tcl

# Placement
# The pin regions are read from the placed macros, so they are set just before the pins are
# placed and not at the end of the floorplan. The chains are stitched by location after the first
# global placement.
export IO_CONSTRAINTS =
export PRE_IO_PLACEMENT_TCL = $(PNR_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PNR_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.45

# Clock tree
# BUFx12f cells from root to leaf. The skew bound is half the limit, which leaves room for the SRAMs
# that are hung on the tree after it is built, and for routing. The buffers are SLVT: with the
# 8,000 flops of the DC fit an LVT tree reached 358.7 ps at SS against the 350 ps cap.
export PRE_CTS_TCL = $(PNR_DIR)/cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_SL -max_skew 40
# The SRAM clock pins are hung on the register tree ahead of the median flop, by at most this many
# ps at the slow corner. Extraction brought long feeds up to 33 ps earlier than the estimate that
# places them, and the flops span about 40 ps, so a larger lead breaks the 80 ps skew limit.
export MACRO_CLOCK_LEAD = 30

# Timing repair
# Port budgets follow the tree, so repair waits for the hook that reads the constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/scripts/repair_after_cts.tcl
# The hold margin covers the gap between the slack that repair sees after global routing and
# sign-off's at the fast corner, over the endpoints that repair works on: 10.7 ps at worst and
# 8.3 ps at the 0.1% quantile on release 1.1's base (specification, Hold repair).
export HOLD_SLACK_MARGIN = 13
# Hold buffers that leave a path under this setup slack, in ps, are moved to the short path after
# the repair on global routes: the aim of 15 ps and two more hold buffers of about 22 ps each.
export POST_GLOBAL_ROUTE_TCL = $(PNR_DIR)/hold_launch.tcl
export HOLD_SETUP_GUARD = 60

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(PNR_DIR)/layer_rc.tcl
