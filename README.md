Sesia-DEMOD
===========

Sesia-DEMOD demodulates all 80 Bluetooth BR/EDR channels of a hub radio at once. A channelizer
delivers one valid-qualified stream of 10-bit I and Q samples at four samples per symbol (320 Msps
in all, 531 Msps of capacity). For each sample the block removes DC, de-rotates it by the channel's
NCO in a pipelined CORDIC, appends it to a 64-symbol history in 15 SRAM macros, correlates the
history with the channel's sync word under four frequency-offset bins, and compares the best
metric with a threshold that follows the window's energy. At a sync the tracker fits the window
to the reference to correct the channel's DC estimate, then slices GFSK or differential 8-PSK,
and a peak search sends a restart sync word at each better sample. Sync events and soft symbols
leave on a 48-bit valid/ready link, and a 32-bit AHB-Lite slave writes each channel's mode and
sync-word reference. It is one flat level, `demod`, in ASAP7 at 1.0625 GHz with 19 SRAM macros,
delivered in two revisions: the base, with the link on the east edge, and the ECO revision, with
the link on the south edge and tighter port budgets, made by a script on the base's routed
database.

![Routed layout](doc/images/demod_routed_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the reviews of the plan are in
[doc/design_review.rst](doc/design_review.rst), the notes for chip integration are in
[doc/integration.rst](doc/integration.rst), and the release note is
[doc/release.rst](doc/release.rst).

Targets and results
-------------------

Both revisions come from commit a63b615, release 1.1, on the outline of the second RTL freeze
(the RTL and synthesis of commit e2f859c, release 1.0, are unchanged). The figures come from the
release run on a clean checkout of a63b615, recorded in
[runs/2026-12-20-release-1.1.rst](runs/2026-12-20-release-1.1.rst): `make signoff` end to end,
and beside it `signoff run --release` on `signoff/demod.toml` and on `signoff/demod_eco.toml`
(all checks, both modes, SS, TT and FF). There is one level, so the flat timing is the level's own timing.
[runs/](runs/) holds the run table and a record of each run that decided something.

### Base revision

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core setup, every mode and corner | slack at least 0 (aim +15 ps) | +32.2 ps (func, SS) | sign-off `slack` |
| Hold, every mode and corner | slack at least 0 (aim +10 ps) | +14.8 ps (FF, both modes) | sign-off `slack` |
| Input rate, workload | at least 320 Msps | 531.4 Msps | sign-off `bench`, run `workload` |
| Sync latency | at most 20 cycles, equal for every event | 15 cycles, every event | sign-off `bench` |
| Clock insertion delay, SS | at most 350 ps | 301.4 ps (clk_core), 140.5 ps (hclk) | own `make check-clock` |
| Clock skew, SS | at most 80 ps | 72.9 ps (clk_core), 7.2 ps (hclk) | own `make check-clock` |
| Static IR drop, SS | at most 2% per rail | 0.54% (3.4 mV) | sign-off `ir` |
| SLVT share | at most 32% | 17.38% | own `make check-vt` |
| Outline | 3:2 die, 78,640 to 78,970 um2 | die 343.818 x 229.230 um (ratio 1.4999, 78,813.4 um2), core 339.498 x 224.910 um | sign-off `placement`, `goals`; `make check-layout` |
| Utilization at the start | 48% (47.9% to 48.1%) | 47.995% | floorplan step, `make check-layout` |
| Utilization at the end | 48% to 59.5% | 50.07% | own `make check-util` |
| Placed cells | about 50,000, corrected to the measured size | 69,149 placed instances without taps, 79,692 routed cells (sign-off count) | flow, sign-off `placement` |
| `NUM_BINS` | 3 to 7, nearest the planned size | 4 (+-80 kHz); 3 would be nearer but fails `d8psk` | runs/2026-12-20-dc-fit-bins.rst |
| Global-route overflow | | 299 tracks on 287 gcell edges, 0 edges short (4,579 in 1.0) | flow, `make pictures-routed` |
| Signals on M1 to M7, supply on M8 and M9 | | M2 to M7 used; 0 router violations | sign-off `routing` |
| DRC, LVS | no marker beyond a stock block's | 0 violations (152,821 markers in classes that a stock block also has); LVS passes | sign-off `drc`, `lvs` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 17 of 20 in control (85%) | sign-off `mutants` |
| Line and branch coverage | 90% | 98.7% lines, 96.3% branches | sign-off `coverage` |
| Scan | 8 chains, chain 7 on hclk | 1,146 or 1,147 flops on chains 0 to 6, 536 on chain 7; shift passes | own `make check-scan` |
| No unknown control output after each reset | | passes on RTL and netlist | own `make check-xstate` |
| Differential 8-PSK, clean d8psk case | no wrong decision | 0 of 480 | sign-off `bench`, run `d8psk` |
| Power at the workload | | 110.5 mW (72.1 mW of it in the SRAMs) | sign-off `power` |

### ECO revision

The link pins move to the south edge near its east end (order in `eco/link_pins.txt` and
[doc/interface.rst](doc/interface.rst), Link pins in the ECO revision), and the channelizer and
link budgets tighten. Every other target is the base's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Channelizer input delay | 470 ps | +56.1 ps setup at SS, +42.9 ps hold at FF (views' parasitics) | `make views`; sign-off `slack`, `sdc` |
| Link output and `out_ready` input delay | 518 ps | outputs +179.6 ps setup, +38.0 ps hold; `out_ready` +49.1 ps setup, +33.9 ps hold (views' parasitics); no port path is among sign-off's five worst, the fifth of which has +37.0 ps | `make views`; sign-off `slack`, `sdc` |
| Setup, every mode and corner | slack at least 0 | +32.2 ps (func, SS) | sign-off `slack` |
| Hold, every mode and corner | slack at least 0 | +15.4 ps (FF, both modes) | sign-off `slack` |
| Instances added or moved | at most 2% of the base's (1,594) | 144 added, 0 moved (0.18%); 36 resized in place | `make eco` |
| Clock tree | as built, cell for cell | 0 of 915 clock-net instances changed | `make eco`, sign-off `frozen` |
| Logic, clock tree and outline against the routed base | frozen | passes: 0 changes to each | sign-off `frozen` |
| Equivalence with the base RTL | proved | sign-off `equiv` and `rtl` pass; own proof EQUIVALENT | sign-off `equiv`, `rtl`; own `make eco-equivalence` |
| Static IR drop, SS | at most 2% per rail | 0.54% (3.4 mV) | sign-off `ir` |
| DRC, LVS | no marker beyond a stock block's | 0 violations; LVS passes | sign-off `drc`, `lvs` |
| Clock insertion delay and skew, SS | 350 ps, 80 ps | 228.5 to 301.4 ps, 72.9 ps (clk_core), as the base | own `make eco-check-clock` |
| Scan shift | every chain | 8 chains, 0 failures | own `make eco-check-scan` |

Status
------

Both revisions pass their release run on the new outline. On a clean checkout of commit a63b615,
`make signoff` ran end to end (both layouts, `signoff run` on both configurations and every own
check of each), and `signoff run --release` gave SIGNOFF PASS on `signoff/demod.toml` and on
`signoff/demod_eco.toml`. The release runs ran beside `make signoff`, each started once its layout
was built. Release 1.1 is commit a63b615 ([doc/release.rst](doc/release.rst)); later commits
change only documents and run records. No item is pending: there is no signoff/pending list.

Release 1.1 keeps release 1.0's design, the RTL of the second RTL freeze (commit e2f859c) with
its DC fit at each sync, and lays it out on the die at which that netlist starts at 48%
(343.818 x 229.230 um, 3:2). The floorplan was planned again from 1.0's layout (specification,
Floorplan), which took global-route overflow from 4,579 to 299 tracks and setup slack from
+3.6 to +32.2 ps. The ECO revision comes from the same script on the new base.

Open:
- 8-PSK at bin edges: the model's sweep has 3.58% of the decisions wrong at bin edges (0.49% at
  centres), from the residual carrier of up to 20 kHz and the fit's DC error.
- Random GFSK data still reaches the threshold in 0.036% of samples at amplitude 58; a floor on
  the weakest segment cut that 4.5 times, not ten, and was not adopted.
- Mutants: five survive in the release runs, 10 and 15 of the whole draw and 97, 99 and 110 of
  the control draw. The review table argues five survivors equivalent under their earlier
  numbers (13, 96, 98, 108 and 109); that the two lists name the same mutants has not been
  checked one by one. 7 is shown equivalent in the review table. None of them is killed.
- Hold repair: 10,638 hold buffers in the base (8,841 on scan inputs, whose links have about
  18 ps of hold slack against the flow's 20 ps margin) and 10,782 in the ECO revision.
- Global routing ends with 299 tracks over the adjusted capacity (0 edges short of tracks); the
  router has 0 violations.
- The ECO's link pin order (out_data[0] in the west to out_ready in the east) is the project's;
  the link controller's own order has not been given. Eleven of the pins lie south of the last
  macro of the southern history row, and six link wires pass over it.
- As the command notes: DRC ran on a sample of the die's windows, the SRAM timing views are
  typical only (so SRAM paths, power and IR drop are estimates), and part of the RTL check's
  compare points rest on random cycles.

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
| `make eco` | the ECO revision, by `eco/eco.tcl` on the routed base, to its GDS |
| `make views` | the hand-off views of both revisions in `build/views` (see [doc/integration.rst](doc/integration.rst)) |
| `make equivalence`, `make eco-equivalence` | proof of the placed netlist, or of the ECO netlist, against the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-layout` | outline, starting utilization, pin, macro, scan and layer targets of the placed design |
| `make hold-buffers` | the hold buffers of the routed base by endpoint class (`HOLD_DEF=` for another layout) |
| `make pictures`, `make pictures-routed` | the layout pictures in `doc/images` |
| `make signoff` | both revisions to GDS, then `signoff run` on `signoff/demod.toml` and `signoff/demod_eco.toml` and every own check of each; fails if any fails |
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
| `model/` | the bit-true reference model, the case generator, and the sync-metric and 8-PSK sweeps |
| `tests/cases/` | test inputs and expected outputs generated by `model/gen_cases.py` |
| `tests/scan/`, `tests/xstate/` | scan shift and four-state reset simulations |
| `constraints/` | SDC of modes `func` and `shift`, the flow's own set, and the ECO revision's in `constraints/eco/` |
| `flow/` | layout settings and scripts by stage (floorplan, macros, pins, power grid, scan, clock tree) |
| `eco/` | the ECO script, the link pin order and the ECO's make targets |
| `scripts/` | placement checks, own checks, hand-off views and layout pictures |
| `signoff/` | the sign-off configurations of both revisions, the ECO's port limits and the locked limits |
| `tools/` | everything that names the team's tools |
| `doc/`, `runs/` | specification, interface, reviews, integration notes and release note; run table and records |
