# demod constraints for the ECO's repair and routing

# The functional mode with scan_en and test_mode left free, as in the base flow's own file
set scan_free 1
source [file join [file dirname [info script]] func.sdc]
