# Pin sides, after the macros are placed

global block dbu
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc macro_box {master pattern} {
  global block dbu
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {![info exists boxes]} {
    utl::error FLW 931 "Pins: no placed $master matches $pattern."
  }
  return $boxes
}

# Channelizer, west edge above the carrier macro
lassign [lindex [macro_box fakeram7_128x64 {^u_input}] 0] - - - carrier_top
set input_low [expr {$carrier_top + 4.0}]
set input_high [expr {$input_low + 40.0}]
foreach bus {in_chan in_i in_q} {
  set_io_pin_constraint -group -order -pin_names [get_ports "$bus\[*\]"]
}
set_io_pin_constraint -pin_names [get_ports {in_valid in_chan* in_i* in_q*}] \
  -region left:$input_low-$input_high

# Link controller, east edge along the southern history row
set bank_tops {}
foreach box [macro_box fakeram7_64x256 {^u_history.*g_slice\\?\[0\\?\]}] {
  lappend bank_tops [lindex $box 3]
}
set output_high [tcl::mathfunc::max {*}$bank_tops]
set_io_pin_constraint -group -order -pin_names [get_ports {out_data[*]}]
set_io_pin_constraint -pin_names [get_ports {out_valid out_data* out_ready}] \
  -region right:2.0-$output_high

# AHB, clocks, resets, scan and test, north edge west of the reference macros
set reference_west $die_width
foreach box [macro_box fakeram7_64x256 {^u_ahb}] {
  set reference_west [expr {min($reference_west, [lindex $box 0])}]
}
foreach bus {haddr hwdata hrdata scan_in scan_out} {
  set_io_pin_constraint -group -order -pin_names [get_ports "$bus\[*\]"]
}
set_io_pin_constraint -pin_names [get_ports {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata*
  hready hrdata* hreadyout hresp rst_core_n scan_en test_mode scan_in* scan_out*}] \
  -region top:2.0-[expr {$reference_west - 2.0}]

# clk_core enters at the middle of the north edge, so that the tree reaches both far corners alike.
place_pin -pin_name clk_core -layer M5 -location [list [expr {$die_width / 2.0}] $die_height] \
  -force_to_die_boundary
