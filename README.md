Sesia-DEMOD
===========

Sesia-DEMOD demodulates all 80 Bluetooth BR/EDR channels of a hub radio at once. A channelizer
delivers one valid-qualified stream of 10-bit I and Q samples at four samples per symbol (320 Msps
in all, 531 Msps of capacity). For each sample the block removes DC, de-rotates it by the channel's
NCO in a pipelined CORDIC, appends it to a 64-symbol history in 15 SRAM macros, correlates the
history with the channel's sync word under four frequency-offset bins, and compares the best
metric with a threshold that follows the window's energy. A sync starts a per-channel tracker that
slices GFSK or differential 8-PSK, and a peak search sends a restart sync word at each better
sample. Sync events and soft symbols leave on a 48-bit valid/ready link, and a 32-bit AHB-Lite
slave writes each channel's mode and sync-word reference. It is one flat level, `demod`, in ASAP7
at 1.0625 GHz with 19 SRAM macros.

![Routed layout](doc/images/demod_routed_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

Targets and results
-------------------

Layout and sign-off figures come from commit a2cbc19 and the full sign-off run recorded in
[runs/2026-12-20-signoff-revision-b.rst](runs/2026-12-20-signoff-revision-b.rst) (`make signoff
SIGNOFF_FLAGS=--record`: `signoff run signoff/demod.toml` with all checks, both modes, SS, TT and
FF, then every own check). Testbench figures come from the same run. There is one level, so the
flat timing is the level's own timing. [runs/](runs/) holds the run table and a record of each
run that decided something.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core setup, every mode and corner | slack at least 0 | +17.5 ps (func, SS) | sign-off `slack` |
| Hold, every mode and corner | slack at least 0 | +10.2 ps (FF, both modes) | sign-off `slack` |
| Input rate, workload | at least 320 Msps | 531.4 Msps | sign-off `bench`, run `workload` |
| Sync latency | at most 20 cycles, equal for every event | 15 cycles, every event | sign-off `bench` |
| Clock insertion delay, SS | at most 350 ps | 333.1 ps (clk_core), 137.7 ps (hclk) | own `make check-clock` |
| Clock skew, SS | at most 80 ps | 42.7 ps (clk_core), 8.4 ps (hclk) | own `make check-clock` |
| Static IR drop, SS | at most 2% per rail | 0.61% (3.8 mV) | sign-off `ir` |
| SLVT share | at most 32% | 12.2% | own `make check-vt` |
| Utilization at the start | 48% | 47.90% | own `make check-util` |
| Utilization at the end | | 49.63% | sign-off `placement` |
| Outline | 3:2 | die 327.942 x 220.320 um (72,252.2 um2), core 323.622 x 216.000 um | sign-off `placement` |
| Placed cells (no taps or fill) | about 50,000 | 46,380 at placement, 54,637 routed | runs/2026-12-20-revision-b-bins.rst |
| `NUM_BINS` | 3 to 7, nearest 50,000 placed cells | 4 (+-80 kHz) | runs/2026-12-20-revision-b-bins.rst |
| Signals on M1 to M7, supply on M8 and M9 | | M2 to M7 used; 0 router violations | sign-off `routing` |
| DRC, LVS | no marker beyond a stock block's | 0 violations; LVS passes | sign-off `drc`, `lvs` |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 | sign-off `mutants` |
| Line and branch coverage | 90% | 98.2% lines, 95.6% branches | sign-off `coverage` |
| Scan | 8 chains, chain 7 on hclk | 650 or 651 flops on chains 0 to 6, 536 on chain 7; shift passes | own `make check-scan` |
| No unknown control output after each reset | | passes on RTL and netlist | own `make check-xstate` |
| Power at the workload | | 94.7 mW (72.1 mW of it in the SRAMs) | sign-off `power` |

The IR drop is computed with the block fed over its M9 straps, as sign-off does for a block
without pads; the SoC's bumps are not known here.

Status
------

The base revision is signed off: the sign-off command gives SIGNOFF PASS on commit a2cbc19 (run 3
of the record), and every own check passes. signoff/pending is empty.

A second review of the plan led to revision B of the design (doc/design_review.rst, R11 to R14).
The sync metric is compared with a threshold that follows the window's energy, restart sync words
carry the timing of the correlation peak, and the macro clock pins are fed so that the insertion
delay stays under its cap. With the added logic `NUM_BINS` went from five to four, which comes
nearest the planned cell count. RTL freeze is declared again at commit a2cbc19, with the die at
327.942 x 220.320 um (die_area_um2 72,252.2). After the freeze an RTL change needs a reason from a
report, a review or a failing test, and names it in its commit.

Open:
- As the command notes: DRC ran on 152 of the die's 759 windows, the SRAM timing views are
  typical only, and 331 of 20,003 compare points of the RTL check rest on random cycles.
- The held DC estimate is biased by the sync word's own phasor, so 146 of 456 differential
  8-PSK decisions are wrong in the d8psk case. The specification records the measurement; a fix
  changes the architecture and needs its review.
- The signal-relative threshold still overlaps random GFSK data: 3 of 240 strong packets with a
  foreign sync word sync falsely in the model, and for one word at one point the highest metric
  comes 18 samples after the first sync word, beyond the 15-sample peak search. The
  specification records both.
- The testbench checks the test-mode reset with no words in flight, so `out_valid` falling in a
  test-mode reset is checked only in functional mode.
- Global routing ends with 2,716 tracks over the adjusted capacity on 2,436 edges (0 edges short
  of tracks); detailed routing has 0 violations.
- Mutant survivors: 2 (the floor's bit 4, reached only by a window whose metric falls between the
  floor and 118), 6 (a counter bit above 512), 7 (equivalent: the bin step is a multiple of 656),
  13, and 96, 98, 108, 109 in control.
- The ECO revision (south link, tighter port budgets) has not been started.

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
| `make pictures`, `make pictures-routed` | the layout pictures in `doc/images` |
| `make signoff` | everything to GDS, then `signoff run signoff/demod.toml` and every own check; fails if any fails |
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
