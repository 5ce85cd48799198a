# Sesia-DEMOD, level demod: the ECO revision's port budgets, read ahead of the specification's limits

kind = "block"
kit = "asap7"

# Channelizer
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.470]

# Link controller of the B0 stepping
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]
