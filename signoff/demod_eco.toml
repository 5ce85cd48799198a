# Sesia-DEMOD, level demod, ECO revision
# The ECO's port budgets come first, so that their entries bind ahead of the base's.
include = ["signoff/demod_eco.limits.toml", "signoff/demod.limits.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/demod/base/1_2_yosys.v"
def = "build/flow/results/asap7/demod/eco/6_final.def"
gds = "build/flow/results/asap7/demod/eco/6_final.gds"

# Routed base
[frozen]
start = "build/flow/results/asap7/demod/base/6_final.def"
keep = ["logic", "clock_tree", "outline"]
reason = "the link pins move to the south edge by design, and repair adds and resizes cells under the tighter budgets"

# Modes
[[mode]]
name = "func"
sdc = "constraints/eco/func.sdc"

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
scheme = "synchroniser"
from = ["u_ahb.reset_seen"]
reason = "bus side's copy of the core reset report, returned so that the core holds the report and refuses requests until the slave has aborted the ones it raised before"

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
from = ["u_ahb.u_commit_rx.reset_report"]
reason = "core reset report for STATUS and for aborting a waiting commit, a register that stays high until the bus side's copy has come back, so that a two-cycle core reset reaches an hclk edge"

# Structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave has no bursts, so SEQ is taken as NONSEQ and BUSY as IDLE, and only htrans[1] is read"

# Outline, frozen with the RTL: the specification's limits hold the area, and the width keeps it 3:2
[[goal]]
figure = "die_width_um"
min = 344.08
max = 344.09
