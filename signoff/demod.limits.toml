# Sesia-DEMOD, level demod: the specification's limits

kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.0              # per rail, at SS

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 for power

[power]
corner = "SS"
macro_mw = { fakeram7_64x256 = 0.8, fakeram7_128x64 = 0.4 }

# Clocks, by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# Channelizer
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.376]

# Link controller
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# AHB-Lite slave
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hresetn", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and sync latency, from the testbench's workload run
[[goal]]
figure = "bench_input_msps"
min = 320.0

[[goal]]
figure = "bench_sync_latency_cycles"
max = 20

# Outline, frozen with the RTL: the 3:2 die at which the netlist of the RTL freeze (commit e2f859c:
# 9,471.6 um2 of cells with every flop counted as its scan flop, and 27,176.0 um2 of macros) starts
# at 48% utilization, about 343.8 x 229.2 um. The bounds are 47.9% to 48.1%. Both revisions keep it.
[[goal]]
figure = "die_area_um2"
min = 78640.0
max = 78970.0
