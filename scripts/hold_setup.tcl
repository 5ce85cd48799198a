# Setup slack through each hold buffer, at the slow corner on sign-off's parasitics

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      set slack 1e9
    }
    set delay [expr {[get_property $pin arrival_max_rise] - [get_property \
      [get_pins [$inst getName]/A] arrival_max_rise]}]
    lappend rows [list $slack $delay [$inst getName] [[$inst getMaster] getName]]
  }
}
if {![llength $rows]} {
  error "hold setup: no hold buffers in $::env(HOLD_DB)"
}

set out [open $::env(HOLD_OUT) w]
puts $out "buffer\tcell\tsetup_slack_ps\tdelay_ps"
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack delay name master
  puts $out [format "%s\t%s\t%.1f\t%.1f" $name $master $slack $delay]
}
close $out
puts "hold setup: [llength $rows] hold buffers written to $::env(HOLD_OUT)"
