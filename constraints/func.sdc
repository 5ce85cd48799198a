# demod functional mode (ps, fF)

# Clocks
create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls
# Sign-off holds both at 0 here. The flow's own file sets scan_free and then reads this one, so that
# the clock gates pass every edge and the scan paths behind them get hold repair.
if {![info exists scan_free]} {
  # No shift in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # The core reset goes through its synchronizer in functional operation
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they get twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# Port budgets from the mean clock arrival
# The ECO revision sets its tighter budgets before it reads this file.
if {![info exists channelizer_delay]} {
  set channelizer_delay 376
}
if {![info exists link_delay]} {
  set link_delay 376
}
source /opt/signoff/sdc.tcl
set at_core [at_mean_arrival clk_core]
set at_ahb [at_mean_arrival hclk]

# Channelizer
set channelizer [get_ports {in_valid in_chan[*] in_i[*] in_q[*]}]
set_input_delay {*}$at_core -max $channelizer_delay $channelizer
set_input_delay {*}$at_core -min 0 $channelizer

# Link controller
set_input_delay {*}$at_core -max $link_delay [get_ports out_ready]
set_input_delay {*}$at_core -min 0 [get_ports out_ready]
set link_out [get_ports {out_valid out_data[*]}]
set_output_delay {*}$at_core -max $link_delay $link_out
set_output_delay {*}$at_core -min 0 $link_out

# AHB-Lite
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_out [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$at_ahb -max 1800 $ahb_in
set_input_delay {*}$at_ahb -min 0 $ahb_in
set_output_delay {*}$at_ahb -max 1800 $ahb_out
set_output_delay {*}$at_ahb -min 0 $ahb_out

# Core reset
# rst_core_n is asynchronous, and in functional operation it reaches only the first synchronizer stage.
# It is bounded to one core period so that the wire does not eat into the synchronizer's resolution
# time. The zero input delay only makes the timer count the path as constrained, since the bound
# replaces the clock's requirement.
if {![info exists scan_free]} {
  set_input_delay 0 -clock clk_core [get_ports rst_core_n]
} else {
  # The flow keeps the hold check, because the tester drives the pin in step with the clock in the
  # shift mode. It counts from the mean arrival there, as the shift budgets do, so it does here too.
  set_input_delay {*}$at_core -max 0 [get_ports rst_core_n]
  set_input_delay {*}$at_core -min 0 [get_ports rst_core_n]
}
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_core_n]
if {![info exists scan_free]} {
  # No hold requirement on an asynchronous input
  set_false_path -hold -from [get_ports rst_core_n]
}

# Clock domain crossings
# Every hclk to clk_core path ends in a synchronizer (commit request, returned reset report, hresetn)
# or in commit data that the synchronized request qualifies. Every clk_core to hclk path ends in a
# synchronizer (Gray counts, commit acknowledge, core reset report). One core period keeps the bits of
# a Gray count and of the commit data within one core cycle of each other.
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# Hold across the asynchronous boundary is not defined
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# Hold across the asynchronous boundary is not defined
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
# The copy of hresetn that enters the core synchronizer starts at its AHB input delay, so its bound
# is that delay plus one core period.
set_max_delay 2741 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]

# Scan ports
# Chains 0 to 6 are on clk_core and chain 7 on hclk. The ports keep their shift mode budgets.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$at_core -max 3000 $scan_core_in
set_input_delay {*}$at_core -min 0 $scan_core_in
set_input_delay {*}$at_ahb -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$at_ahb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$at_core -max 3000 $scan_core_out
set_output_delay {*}$at_core -min 0 $scan_core_out
set_output_delay {*}$at_ahb -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$at_ahb -min 0 [get_ports {scan_out[7]}]
if {![info exists scan_free]} {
  # scan_in reaches only scan inputs of flops, which scan_en = 0 deselects. Shift is timed in the shift mode.
  set_false_path -from [get_ports {scan_in[*]}]
  # scan_out is driven by the last flop of each chain and carries no functional data.
  set_false_path -to [get_ports {scan_out[*]}]
} else {
  set_input_delay {*}$at_core -max 3000 [get_ports {scan_en test_mode}]
  set_input_delay {*}$at_core -min 0 [get_ports {scan_en test_mode}]
  # Scan and test ports are static in functional operation and shift at 10 ns. Setup from and to them
  # is bounded by that period, their port delays included, and hold stays on the clocks.
  set_max_delay 10000 -from [get_ports {scan_en test_mode scan_in[*]}]
  # The same shift period bounds the chain outputs
  set_max_delay 10000 -to [get_ports {scan_out[*]}]
}
