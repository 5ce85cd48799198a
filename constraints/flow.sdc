# demod constraints for synthesis, placement and routing

# The functional mode with scan_en and test_mode left free. The flow passes this file's folder in
# CONSTRAINTS_DIR, because it reads a copy of the file from elsewhere.
set scan_free 1
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  source [file join $::env(CONSTRAINTS_DIR) func.sdc]
} else {
  source [file join [file dirname [info script]] func.sdc]
}

# Scan chain heads
# Hold repair ends at global routing, and on the routed base the path from scan_in[1] to the head
# of its chain read +7 ps at FF against the 20 ps margin. The flow therefore repairs the chain
# heads against a tester edge 15 ps earlier than the shift mode's, so that detailed routing leaves
# them above sign-off's margin.
set_input_delay {*}$at_core -min -15 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$at_ahb -min -15 [get_ports {scan_in[7]}]
