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

![Routed layout](doc/images/demod_routed_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

Targets and results
-------------------

Layout and sign-off figures come from commit 814f993 and the full sign-off run recorded in
[runs/2026-12-20-signoff.rst](runs/2026-12-20-signoff.rst) (`signoff run signoff/demod.toml`,
all checks, both modes, SS, TT and FF). Testbench figures come from the same run. There is one
level, so the flat timing is the level's own timing. [runs/](runs/) holds the run table and a
record of each run that decided something.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core setup, every mode and corner | slack at least 0 | +35.8 ps (func, SS) | sign-off `slack` |
| Hold, every mode and corner | slack at least 0 | +14.6 ps (FF), shift mode at FF +14.6 ps | sign-off `slack` |
| Input rate, workload | at least 320 Msps | 531.4 Msps | sign-off `bench`, run `workload` |
| Sync latency | at most 20 cycles, equal for every event | 15 cycles, every event | sign-off `bench` |
| Clock insertion delay, SS | at most 350 ps | 350.3 ps (clk_core, one SRAM clock pin), 153.4 ps (hclk) | own `make check-clock` |
| Clock skew, SS | at most 80 ps | 66.1 ps (clk_core), 18.3 ps (hclk) | own `make check-clock` |
| Static IR drop, SS | at most 2% per rail | 0.47% (3.0 mV) | sign-off `ir` |
| SLVT share | at most 32% | 3.65% | own `make check-vt` |
| Utilization at the start | 48% | 47.98% | own `make check-util` |
| Utilization at the end | | 49.71% | sign-off `placement` |
| Outline | 3:2 | die 330.156 x 221.670 um (73,185.7 um2), core 325.836 x 217.350 um | sign-off `placement` |
| Placed cells (no taps or fill) | about 50,000 | 49,376 at placement, 57,630 routed | runs/2026-12-20-bins.rst |
| `NUM_BINS` | 3 to 7, nearest 50,000 placed cells | 5 (+-100 kHz) | runs/2026-12-20-bins.rst |
| Signals on M1 to M7, supply on M8 and M9 | | M2 to M7 used; 0 router violations | sign-off `routing` |
| DRC, LVS | no marker beyond a stock block's | 0 violations; LVS passes | sign-off `drc`, `lvs` |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | sign-off `mutants` |
| Line and branch coverage | 90% | 97.9% lines, 95.3% branches | sign-off `coverage` |
| Scan | 8 chains, chain 7 on hclk | 661 or 662 flops on chains 0 to 6, 536 on chain 7; shift passes | own `make check-scan` |
| No unknown control output after each reset | | passes on RTL and netlist | own `make check-xstate` |
| Power at the workload | | 95.3 mW (72.2 mW of it in the SRAMs) | sign-off `power` |

The IR drop is computed with the block fed over its M9 straps, as sign-off does for a block
without pads; the SoC's bumps are not known here.

Status
------

RTL freeze is declared at commit 814f993, with NUM_BINS = 5 and the die frozen at 330.156 x
221.670 um (die_area_um2 73,185.7, core 325.836 x 217.350 um). After the freeze an RTL change
needs a reason from a report, a review or a failing test, and names it in its commit.

The sign-off command gives SIGNOFF PASS on the routed base revision (run 2 of the record), but
the design is not signed off, because one of the project's own checks misses (below). Closed: the
specification, the bit-true model and its cases, the RTL at full size, the testbench with mutants
and coverage, the constraints, the flow to GDS with scan and clock tree, and every check of the
sign-off command.

Open:
- Own clock check: clk_core insertion is 350.3 ps against 350 ps at the clock pin of history
  macro `g_group[1].g_slice[0]`, whose buffer is fed over 122.6 um, with sign-off's parasitics
  and the 5% derate (signoff/pending, `clock_insertion`).
- As the command notes: DRC ran on 157 of the die's 782 windows, the SRAM timing views are
  typical only, and 369 of 20,240 compare points of the RTL check rest on random cycles.
- The held DC estimate is biased by the sync word's own phasor, so 140 of 469 differential
  8-PSK decisions are wrong in the d8psk case (GFSK: 6 of 1,595). The specification records the
  measurement; a fix changes the architecture and needs its review.
- The first sample that reaches the threshold comes 3 to 14 samples before the end of the sync
  word, and random GFSK data reaches the default threshold in 0.083% of samples (two false syncs
  in the workload case); the specification records both.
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
