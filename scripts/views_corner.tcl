# Timing model, parasitics and port slack of the routed block at one corner

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# Parasitics
# The kit has one set of extraction rules, so the three corners get the same RC.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/demod_$corner.spef
read_spef $out/demod_$corner.spef

# Functional constraints without port drivers
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] timing_model.sdc]
set_propagated_clock [all_clocks]

write_timing_model -library_name demod_$corner -cell_name demod $out/demod_$corner.lib

# Port paths with the drivers back
foreach driver $::port_drivers {
  set_driving_cell {*}$driver
}
set interfaces {
  channelizer -from {in_valid in_chan[*] in_i[*] in_q[*]}
  out_ready -from {out_ready}
  link -to {out_valid out_data[*]}
  ahb_in -from {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}
  ahb_out -to {hrdata[*] hreadyout hresp}
}
set report [open $out/ports_$corner.txt w]
puts $report [format "%-12s %10s %10s" interface setup_ps hold_ps]
foreach {interface direction ports} $interfaces {
  set slack {}
  foreach side {max min} {
    set path [lindex [find_timing_paths $direction [get_ports $ports] -path_delay $side] 0]
    if {$path eq ""} {
      error "no $side path $direction $ports"
    }
    lappend slack [expr {[get_property $path slack]}]
  }
  puts $report [format "%-12s %10.1f %10.1f" $interface {*}$slack]
}
close $report
