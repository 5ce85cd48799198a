# Sesia-DEMOD, level demod, carrier revision: the pull-in rule on the routed base
# The design is the patched copy of the sources that eco/carrier/carrier.mk writes.
include = "signoff/demod.limits.toml"
design = "build/carrier/design.json"

[files]
synth = "build/demod/carrier/netlist/demod.v"
def = "build/flow/results/asap7/demod/carrier/6_final.def"
gds = "build/flow/results/asap7/demod/carrier/6_final.gds"

# Routed base
[frozen]
start = "build/flow/results/asap7/demod/base/6_final.def"
keep = ["clock_tree", "outline", "pins"]
reason = "the carrier loop's next-state logic is rebuilt from the patched RTL by design, its old gates are removed, and repair adds and resizes cells around it"

# Modes
[[mode]]
name = "func"
sdc = "constraints/func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/shift.sdc"

# Macros
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Resets
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n"]
reason = "test_mode bypasses the core reset synchronizer, so the tester drives the reset directly"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "asynchronous pin from the SoC reset controller, released through the two-stage core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_bus_reset_sync.first_stage"]
reason = "the bus reset is synchronous to hclk and reaches clk_core only to clear the core side of the commit handshake"

# Commit handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request"]
reason = "commit request, a register held until the core acknowledges"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_commit_rx.acknowledge"]
reason = "commit acknowledge, a register held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.g_stage*.word", "u_ahb.commit_channel", "u_ahb.commit_channel_enable"]
reason = "staging buffer and COMMIT register are held while the request is high, and the core loads or writes them only after its synchronized copy of the request has risen"

# Status into hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_counters.g_counter*.gray"]
reason = "Gray-coded status counters, so at most one bit changes between two samples, except in the hclk cycles in which a core reset clears a counter, when a read can return any value"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.core_reset_launch"]
reason = "core reset status for STATUS and for aborting a waiting commit"

# Structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave has no bursts, so SEQ is taken as NONSEQ and BUSY as IDLE, and only htrans[1] is read"

# Outline, frozen with the RTL: the specification's limits hold the area, and the width keeps it 3:2
[[goal]]
figure = "die_width_um"
min = 343.81
max = 343.82
