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

Both revisions come from commit e2f859c, release 1.0. The figures come from the release runs of its
layouts on a clean checkout, recorded in [runs/2026-12-20-release-1.0.rst](runs/2026-12-20-release-1.0.rst):
`signoff run --release` on `signoff/demod.toml` and on `signoff/demod_eco.toml` (all checks,
both modes, SS, TT and FF), and every own check of `make signoff`. There is one level, so the
flat timing is the level's own timing. [runs/](runs/) holds the run table and a record of each
run that decided something.

### Base revision

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core setup, every mode and corner | slack at least 0 | +3.6 ps (func, SS) | sign-off `slack` |
| Hold, every mode and corner | slack at least 0 | +10.6 ps (FF, both modes) | sign-off `slack` |
| Input rate, workload | at least 320 Msps | 531.4 Msps | sign-off `bench`, run `workload` |
| Sync latency | at most 20 cycles, equal for every event | 15 cycles, every event | sign-off `bench` |
| Clock insertion delay, SS | at most 350 ps | 286.5 ps (clk_core), 132.7 ps (hclk) | own `make check-clock` |
| Clock skew, SS | at most 80 ps | 56.2 ps (clk_core), 10.0 ps (hclk) | own `make check-clock` |
| Static IR drop, SS | at most 2% per rail | 0.61% (3.8 mV) | sign-off `ir` |
| SLVT share | at most 32% | 25.30% | own `make check-vt` |
| Utilization at the start | 48% at the RTL freeze | 52.32% on the frozen outline (the DC fit came after the freeze) | `make check-layout` |
| Utilization at the end | 48% to 59.5% | 54.87% | own `make check-util` |
| Outline | 3:2, frozen | die 327.942 x 220.320 um (72,252.2 um2), core 323.622 x 216.000 um | sign-off `placement`, `goals` |
| Placed cells (no taps or fill) | about 50,000 | 69,889 at placement, 81,247 routed (open, below) | flow, runs/2026-12-20-dc-fit-bins.rst |
| `NUM_BINS` | 3 to 7, nearest 50,000 placed cells | 4 (+-80 kHz); 3 would be nearer but fails `d8psk` | runs/2026-12-20-dc-fit-bins.rst |
| Signals on M1 to M7, supply on M8 and M9 | | M2 to M7 used; 0 router violations | sign-off `routing` |
| DRC, LVS | no marker beyond a stock block's | 0 violations (138,556 markers in classes that a stock block also has); LVS passes | sign-off `drc`, `lvs` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 17 of 20 in control (85%) | sign-off `mutants` |
| Line and branch coverage | 90% | 98.7% lines, 96.3% branches | sign-off `coverage` |
| Scan | 8 chains, chain 7 on hclk | 1,146 or 1,147 flops on chains 0 to 6, 536 on chain 7; shift passes | own `make check-scan` |
| No unknown control output after each reset | | passes on RTL and netlist | own `make check-xstate` |
| Differential 8-PSK, clean d8psk case | no wrong decision | 0 of 480 | sign-off `bench`, run `d8psk` |
| Power at the workload | | 112.0 mW (72.1 mW of it in the SRAMs) | sign-off `power` |

### ECO revision

The link pins move to the south edge near its east end (order in `eco/link_pins.txt` and
[doc/interface.rst](doc/interface.rst), Link pins in the ECO revision), and the channelizer and
link budgets tighten. Every other target is the base's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Channelizer input delay | 470 ps | +101.4 ps setup at SS, +26.2 ps hold at FF (views' parasitics) | sign-off `slack`, `sdc` |
| Link output and `out_ready` input delay | 518 ps | outputs +167.4 ps setup, +45.5 ps hold; `out_ready` +5.4 ps setup in sign-off, the block's worst path | sign-off `slack`, `sdc` |
| Setup, every mode and corner | slack at least 0 | +5.4 ps (func, SS) | sign-off `slack` |
| Hold, every mode and corner | slack at least 0 | +16.6 ps (FF, both modes) | sign-off `slack` |
| Instances added or moved | at most 2% of the base's (1,625) | 128 added, 0 moved (0.16%); 20 resized in place | `make eco` |
| Clock tree | as built, cell for cell | 0 of 953 clock-net instances changed | `make eco`, sign-off `frozen` |
| Logic, clock tree and outline against the routed base | frozen | passes: 128 cells added, 20 resized, 0 moved or removed, 336 nets rerouted | sign-off `frozen` |
| Equivalence with the base RTL | proved | sign-off `equiv` and `rtl` pass; own proof EQUIVALENT | sign-off `equiv`, `rtl`; own `make eco-equivalence` |
| Static IR drop, SS | at most 2% per rail | 0.61% (3.8 mV) | sign-off `ir` |
| DRC, LVS | no marker beyond a stock block's | 0 violations; LVS passes | sign-off `drc`, `lvs` |
| Clock insertion delay and skew, SS | 350 ps, 80 ps | 286.5 ps, 56.2 ps (clk_core), as the base | own `make eco-check-clock` |
| Scan shift | every chain | 8 chains, 0 failures | own `make eco-check-scan` |

Status
------

Both revisions pass their release runs: `signoff run --release` gave SIGNOFF PASS on
`signoff/demod.toml` and on `signoff/demod_eco.toml` on a clean checkout of commit e2f859c, and
every own check passed on both layouts. Release 1.0 is commit e2f859c
([doc/release.rst](doc/release.rst)); later commits change only documents and run records.
signoff/pending is empty.

Revision C of the design fits the DC estimate against the reference at each sync, which the
third review asked for (doc/design_review.rst, R15 to R27), and the ECO revision moves the link
south by a script on the routed base. RTL freeze is declared again at commit e2f859c (the RTL is unchanged since 8ee6007), with the
outline of the first freeze (die 327.942 x 220.320 um).

Open:
- Size: the DC fit added about 23,000 placed cells, so the block places 69,889 cells against the
  planned 50,000 and starts at 52.3% utilization on the frozen outline. Three bins would come
  nearer (61,850) but fail the d8psk case (6 of 480 decisions wrong), so four bins stay.
- Setup margin: the base's worst setup slack is +3.6 ps (the window energy's square root, with
  28 ps of clock skew against it under the SLVT tree that holds the insertion cap), below the
  +17.5 ps of revision B; the ECO's is +5.4 ps on `out_ready`, which passes four hold buffers of
  the base. Both meet the period. Hold is +10.6 ps (base) and +16.6 ps (ECO) at FF.
- 8-PSK at bin edges: the model's sweep has 3.58% of the decisions wrong at bin edges (0.49% at
  centres), from the residual carrier of up to 20 kHz and the fit's DC error.
- Random GFSK data still reaches the threshold in 0.036% of samples at amplitude 58; a floor on
  the weakest segment cut that 4.5 times, not ten, and was not adopted.
- Mutants: 7 is shown equivalent in the review table; 13, 96, 98, 108 and 109 are argued
  equivalent under the specification's rules, not killed.
- Hold repair: about 12,400 hold buffers, most on scan inputs, whose links have about 18 ps of
  hold slack against the flow's 20 ps margin.
- Global routing ends with 4,579 tracks over the adjusted capacity (0 edges short of tracks); the
  router has 0 violations.
- The ECO's link pin order (out_data[0] in the west to out_ready in the east) is the project's;
  the link controller's own order has not been given.
- As the command notes: DRC ran on a sample of the die's windows, the SRAM timing views are
  typical only (so SRAM paths, power and IR drop are estimates), and part of the RTL check's
  compare points rest on random cycles.
- The two release sign-off runs ran side by side, not one after the other as `make signoff`
  runs them.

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
| `make check-layout` | floorplan, pin, macro, scan and layer targets of the placed design |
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
