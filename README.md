Sesia-DEMOD
===========

Sesia-DEMOD demodulates all 80 Bluetooth BR/EDR channels of a hub radio at once. A channelizer
delivers one valid-qualified stream of 10-bit I and Q samples at four samples per symbol (320 Msps
in all, 531 Msps of capacity). For each sample the block removes DC, de-rotates it by the channel's
NCO in a pipelined CORDIC, appends it to a 64-symbol history in 15 SRAM macros, correlates the
history with the channel's sync word under five frequency-offset bins, and on a sync starts a
per-channel tracker that slices GFSK or differential 8-PSK. Sync events and soft symbols leave on
a 48-bit valid/ready link, and a 32-bit AHB-Lite slave writes each channel's mode and sync-word
reference. It is one flat level, `demod`, in ASAP7 at 1.0625 GHz with 19 SRAM macros.

![Placed layout](doc/images/demod_placed_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

Targets and results
-------------------

Figures come from commit 582a94f (fed8ae4 for the testbench figures) and the runs named in the last column; [runs/](runs/)
holds the run table and a record of each run that decided something.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Input rate, workload | at least 320 Msps | 531.4 Msps | sign-off `bench`, testbench run `workload` |
| Sync latency | at most 20 cycles, equal for every event | 15 cycles, every event | sign-off `bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | sign-off `mutants` |
| Line and branch coverage | 90% | passes | sign-off `coverage` |
| `NUM_BINS` | 3 to 7, nearest 50,000 placed cells | 5 | runs/2026-12-20-bins.rst |
| Placed cells (no taps) | about 50,000 | 49,376 after placement | runs/2026-12-20-first-placement.rst |
| Outline | 3:2 at 48% starting utilization | core 325.8 x 217.4 um, 48.0% | runs/2026-12-20-first-placement.rst |
| clk_core at placement, SS, ideal clocks | WNS no worse than -47 ps | -23.4 ps (TNS -34.0 ps) | runs/2026-12-20-first-placement.rst |
| SLVT share | at most 32% | 11.0% | runs/2026-12-20-first-placement.rst |

Status
------

The design is not signed off. Closed: the specification, the bit-true model and its cases, the
RTL at full size (5 bins), the testbench with its mutants and coverage, the constraints, and the
flow through placement with its checks, equivalence proof and early sign-off.

Open:
- The full sign-off run on the routed layout has not been made yet.
- The held DC estimate is biased by the sync word's own phasor, so 140 of 469 differential
  8-PSK decisions are wrong in the d8psk case (GFSK: 6 of 1,595). The specification records the
  measurement; a fix changes the architecture and needs its review.
- The first sample that reaches the threshold comes 3 to 14 samples before the end of the sync
  word, and random GFSK data reaches the default threshold in 0.083% of samples (two false syncs
  in the workload case); the specification records both.

Building and testing
--------------------

The test command is `make test`. It runs the model's tests, the sign-off command's `lock`,
`design`, `bench`, `mutants` and `coverage` checks, the flow through placement with its own
checks (unconstrained endpoints, constraints that match nothing, macro legality, unconnected
supplies), the equivalence proof of the placed netlist against the RTL, `signoff run --early`
on the placed DEF, and the layout check against the floorplan and scan targets.

| Target | What it makes |
|---|---|
| `make synth` | the synthesized netlist in `build/demod/synth` |
| `make place` | floorplan, scan swap, placement, scan stitching and placement checks |
| `make route`, `make gds` | clock tree, routing and the merged GDS |
| `make equivalence` | proof of the placed netlist against the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-layout` | floorplan, pin, macro, scan and layer targets of the placed design |
| `make pictures` | the layout pictures in `doc/images` |
| `make check-xstate`, `check-vt`, `check-util`, `check-clock`, `check-scan` | the project's own checks of targets that sign-off does not measure |

Stages are redone when the content of their inputs changes. `build/` may be a link to a cache
folder; a clean checkout rebuilds everything from the committed files.

The project needs the machine's `signoff` command (version 1.6d), which is the project's sign-off:
only `SIGNOFF PASS` is signed off. It also needs OpenROAD-flow-scripts at `$FLOW_HOME` with its
ASAP7 platform, OpenROAD and KLayout, Verilator, Python 3 with NumPy and pytest, and the team's
synthesis, layout, simulation and equivalence tools, whose versions and use are listed in
[tools/README.rst](tools/README.rst).

Repository
----------

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` the SRAM simulation models |
| `tb/` | the self-checking testbench (twelve runs) and the clock-gate model for own simulations |
| `model/` | the bit-true reference model, the case generator and the sync-metric sweep |
| `tests/cases/` | test inputs and expected outputs generated by `model/gen_cases.py` |
| `tests/scan/`, `tests/xstate/` | scan shift and four-state reset simulations |
| `constraints/` | SDC of modes `func` and `shift`, and the flow's own set |
| `flow/` | layout settings and scripts by stage (floorplan, macros, pins, power grid, scan, clock tree) |
| `scripts/` | placement checks, own checks and layout pictures |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tools/` | everything that names the team's tools |
| `doc/`, `runs/` | specification, interface and review; run table and records |
