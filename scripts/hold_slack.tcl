# Hold slack of every endpoint, as the flow sees it at one stage

# Libraries and design
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HOLD_DB)
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# The flow repairs hold after the tree with placement estimates and after global routing with
# the router's estimates, and the ECO on its own extraction, so any of these can be read here.
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(SET_RC_TCL)
}
switch $::env(HOLD_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef $::env(HOLD_SPEF)
  }
  default {
    error "hold slack: unknown parasitics '$::env(HOLD_PARASITICS)'"
  }
}

# Endpoints
source [file join [file dirname [info script]] hold_table.tcl]
write_hold_table $::env(HOLD_OUT)
