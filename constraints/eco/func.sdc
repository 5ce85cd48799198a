# demod functional mode, ECO revision (ps, fF)

# Channelizer and link controller of the B0 stepping
set channelizer_delay 470
set link_delay 518

source [file join [file dirname [info script]] .. func.sdc]
