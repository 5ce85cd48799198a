# Mode constraints for the timing models, without port drivers

# A timing model counts a driver on the clock port into every arc, so set_driving_cell is only
# recorded here, for the port paths that are timed after the model is written. This also covers a
# mode file that sources another one.
set ::port_drivers {}
rename set_driving_cell port_driver_command
proc set_driving_cell {args} {
  lappend ::port_drivers $args
}

source $::env(VIEW_SDC)

rename set_driving_cell {}
rename port_driver_command set_driving_cell
puts "timing model: [file tail $::env(VIEW_SDC)] read without its [llength $::port_drivers] set_driving_cell commands"
