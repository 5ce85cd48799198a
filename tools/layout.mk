# Settings of the layout that name the place-and-route tool's own commands

LAYOUT_TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# The flow sources this file in place of the platform's wire values at every step, so it also
# carries the tool's own repair settings.
export LAYER_PARASITICS_FILE = $(abspath $(LAYOUT_TOOLS_DIR))/layout_hook.tcl
