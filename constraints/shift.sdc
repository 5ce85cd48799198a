# demod scan shift mode (ps, fF)

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks {clk_core hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core hclk}]

# Test controls
# Shift, with every clock gate open through its test enable
set_case_analysis 1 [get_ports scan_en]
# The core reset pin bypasses its synchronizer in test mode
set_case_analysis 1 [get_ports test_mode]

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
source /opt/signoff/sdc.tcl
set at_core [at_mean_arrival clk_core]
set at_ahb [at_mean_arrival hclk]

# Ports on clk_core, scan chains 0 to 6 among them
set core_in [get_ports {in_valid in_chan[*] in_i[*] in_q[*] out_ready rst_core_n}]
lappend core_in {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {out_valid out_data[*]}]
lappend core_out {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$at_core -max 3000 $core_in
set_input_delay {*}$at_core -min 0 $core_in
set_output_delay {*}$at_core -max 3000 $core_out
set_output_delay {*}$at_core -min 0 $core_out

# Ports on hclk, scan chain 7 among them
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn scan_in[7]}]
set ahb_out [get_ports {hrdata[*] hreadyout hresp scan_out[7]}]
set_input_delay {*}$at_ahb -max 3000 $ahb_in
set_input_delay {*}$at_ahb -min 0 $ahb_in
set_output_delay {*}$at_ahb -max 3000 $ahb_out
set_output_delay {*}$at_ahb -min 0 $ahb_out

# Clock domain crossings
# No chain crosses between the clocks, so the functional synchronizers and Gray counts are the only
# paths between them. They keep the bounds of the functional mode.
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# Hold across the asynchronous boundary is not defined
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# Hold across the asynchronous boundary is not defined
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
# The copy of hresetn that enters the core synchronizer starts at its 3 ns input delay, so its bound
# is that delay plus 941 ps.
set_max_delay 3941 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]
