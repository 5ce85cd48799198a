# demod constraints for synthesis, placement and routing

# The functional mode with scan_en and test_mode left free. The flow passes this file's folder in
# CONSTRAINTS_DIR, because it reads a copy of the file from elsewhere.
set scan_free 1
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  source [file join $::env(CONSTRAINTS_DIR) func.sdc]
} else {
  source [file join [file dirname [info script]] func.sdc]
}
