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
database. The carrier loop pulls in a bin-edge residual during the first eight symbols of an
8-PSK packet.

![Routed layout](doc/images/demod_routed_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the reviews of the plan are in
[doc/design_review.rst](doc/design_review.rst), the notes for chip integration are in
[doc/integration.rst](doc/integration.rst), and the release note is
[doc/release.rst](doc/release.rst).

Targets and results
-------------------

Current state (commit bc6a223): the RTL carries the carrier pull-in rule and four repairs (the
core reset report to the bus side, reads after a one-edge bus reset, the peak search of the sync,
and the early-late loop). A clean checkout of bc6a223 ran `make signoff SIGNOFF_FLAGS=--record`:
SIGNOFF PASS demod (28 checks) and SIGNOFF PASS demod_eco (29 checks), with every own check of
both passing (rc 0, 64 minutes). Its figures: setup +18.8 ps (func, SS), hold +8.8 ps (FF),
power 109.2 mW, cell area 10,116 um2, 66,342 cells after synthesis, sync latency 15 cycles,
531.4 Msps, d8psk_edge 54 of 480 wrong. The `record` check was not applicable in that run
(`--record`), and runs/signoff.csv was not renewed in the repository. The starting utilization
is 48.1004% against the bound of 48.1%, listed in `signoff/pending`. The tables below are
release 1.2's and are not yet renewed.


The base and ECO revisions come from commit 51a2ee3, release 1.2, on the outline and floorplan of
release 1.1 (the RTL and synthesis of commit e2f859c are unchanged). The figures come from the
release run on a clean checkout of 51a2ee3, recorded in
[runs/2026-12-21-release-1.2.rst](runs/2026-12-21-release-1.2.rst): `make signoff` end to end,
then `signoff run --release` on `signoff/demod.toml` and on `signoff/demod_eco.toml` (all checks,
both modes, SS, TT and FF). Both revisions rebuild byte for byte on this branch, and with its
testbench `signoff run` gave SIGNOFF PASS on both configurations again, with every recorded figure
matched (18 of 18). There is one level, so the flat timing is the level's own timing.
[runs/](runs/) holds the run table and a record of each run that decided something.

### Base revision

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core setup, every mode and corner | slack at least 0 (aim +15 ps) | +21.7 ps (func, SS) | sign-off `slack` |
| Hold, every mode and corner | slack at least 0 (aim +5 ps) | +8.2 ps (FF, both modes) | sign-off `slack` |
| Hold buffers | at most 3,000, at most 1,000 on scan inputs | 2,186: 495 scan, 409 SRAM, 65 port, 1,217 functional (10,638 in 1.1) | own `make hold-buffers` |
| Input rate, workload | at least 320 Msps | 531.4 Msps | sign-off `bench`, run `workload` |
| Sync latency | at most 20 cycles, equal for every event | 15 cycles, every event | sign-off `bench` |
| Clock insertion delay, SS | at most 350 ps | 293.5 ps (clk_core), 139.1 ps (hclk) | own `make check-clock` |
| Clock skew, SS | at most 80 ps, no worse than 1.1's 72.9 ps | 64.5 ps (clk_core), 6.1 ps (hclk) | own `make check-clock` |
| Static IR drop, SS | at most 2% per rail | 0.54% (3.4 mV, VSS; VDD 0.47%) | sign-off `ir` |
| SLVT share | at most 32% | 12.41% | own `make check-vt` |
| Outline | 3:2 die, 78,640 to 78,970 um2 | die 343.818 x 229.230 um (ratio 1.4999, 78,813.4 um2), core 339.498 x 224.910 um | sign-off `placement`, `goals`; `make check-layout` |
| Utilization at the start | 48% (47.9% to 48.1%) | 47.995% | floorplan step, `make check-layout` |
| Utilization at the end | 48% to 59.5%, under 1.1's 50.07% | 49.06% | own `make check-util` |
| Placed cells | about 50,000, corrected to the measured size | 68,539 placed instances without taps (69,149 in 1.1); 70,583 routed cells, under 1.1's 79,692 (sign-off count) | flow, sign-off `placement` |
| Cell area | under 1.1's 10,778.0 um2 | 10,000.2 um2 | sign-off `placement` |
| `NUM_BINS` | 3 to 7, nearest the planned size | 4 (+-80 kHz); 3 would be nearer but fails `d8psk` | runs/2026-12-20-dc-fit-bins.rst |
| Global-route overflow | | 342 tracks on 341 gcell edges, 0 edges short (299 in 1.1) | flow, `make pictures-routed` |
| Signals on M1 to M7, supply on M8 and M9 | | M2 to M7 used; 0 router violations | sign-off `routing` |
| DRC, LVS | no marker beyond a stock block's | 0 violations (152,821 markers in classes that a stock block also has); LVS passes | sign-off `drc`, `lvs` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 17 of 20 in control (85%) | sign-off `mutants` |
| Line and branch coverage | 90% | 98.7% lines, 96.3% branches | sign-off `coverage` |
| Scan | 8 chains, chain 7 on hclk | 1,146 or 1,147 flops on chains 0 to 6, 536 on chain 7; shift passes | own `make check-scan` |
| No unknown control output after each reset | | passes on RTL and netlist | own `make check-xstate` |
| Differential 8-PSK, clean d8psk case (unshaped phase steps) | no wrong decision | 0 of 480 | sign-off `bench`, run `d8psk` |
| Power at the workload | under 1.1's 110.5 mW | 108.5 mW (72.1 mW of it in the SRAMs) | sign-off `power` |

### ECO revision

The link pins move to the south edge near its east end (order in `eco/link_pins.txt` and
[doc/interface.rst](doc/interface.rst), Link pins in the ECO revision), and the channelizer and
link budgets tighten. Every other target is the base's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Channelizer input delay | 470 ps | +80.3 ps setup at SS, +11.8 ps hold at FF (views' parasitics) | `make views`; sign-off `slack`, `sdc` |
| Link output and `out_ready` input delay | 518 ps | outputs +154.7 ps setup, +39.7 ps hold; `out_ready` +99.4 ps setup, +26.6 ps hold (views' parasitics); no port path is among sign-off's five worst, the fifth of which has +27.4 ps | `make views`; sign-off `slack`, `sdc` |
| Setup, every mode and corner | slack at least 0 | +21.7 ps (func, SS) | sign-off `slack` |
| Hold, every mode and corner | slack at least 0 | +8.2 ps (FF, both modes) | sign-off `slack` |
| Instances added or moved | at most 2% of the base's (1,412) | 0 added, 1 moved (0.00%); the ECO adds no hold buffer | `make eco` |
| Clock tree | as built, cell for cell | 0 of 941 clock-net instances changed | `make eco`, sign-off `frozen` |
| Logic, clock tree and outline against the routed base | frozen | passes: 0 changes to each | sign-off `frozen` |
| Equivalence with the base RTL | proved | sign-off `equiv` and `rtl` pass; own proof EQUIVALENT | sign-off `equiv`, `rtl`; own `make eco-equivalence` |
| Static IR drop, SS | at most 2% per rail | 0.54% (3.4 mV, VSS; VDD 0.47%) | sign-off `ir` |
| DRC, LVS | no marker beyond a stock block's | 0 violations; LVS passes | sign-off `drc`, `lvs` |
| Clock insertion delay and skew, SS | 350 ps, 80 ps | 229.1 to 293.5 ps, 64.5 ps (clk_core), as the base | own `make eco-check-clock` |
| Scan shift | every chain | 8 chains, 0 failures | own `make eco-check-scan` |

### Carrier revisions

The carrier revisions keep every target of the revision they start from, and add those of the
change. Their figures come from `signoff run` of `signoff/demod_carrier.toml` and
`signoff/demod_eco_carrier.toml` and from the own checks, run on the working tree on layouts that
the scripts of commit be8d8d9 built and that the later commits rebuild byte for byte, as recorded in
[runs/2026-12-21-release-1.3.rst](runs/2026-12-21-release-1.3.rst). Both configurations were signed
off again on commit 7c9e2cc, whose testbench patch counts the d8psk case's errors on a line of its
own: SIGNOFF PASS with 30 checks each, the record check included, and the same figures. No release
run has been made. The 8-PSK figures below, of the model sweep and the cases, use ideal phase steps
without pulse shaping and do not cover the raised-cosine pulses of Bluetooth EDR.

| Target | Limit | Carrier | ECO carrier | Source |
|---|---|---|---|---|
| Wrong 8-PSK decisions at bin edges, amplitude 200 | at most 1.5% | 3.18% (3.58% released): missed | as carrier | model sweep, `doc/generated/psk_rules.rst` |
| Wrong 8-PSK decisions at bin centres, amplitude 200 | at most 0.6% | 0.58% (0.49% released) | as carrier | model sweep |
| Amplitudes 58 and 233 | edges lower, centres at most 0.2 points higher | edges 27.30 and 2.29% (27.69, 3.11); centres +0.18 and +0.12 points | as carrier | model sweep |
| `d8psk` case | no wrong decision | 0 of 480 | 0 of 480 | sign-off `bench` |
| `d8psk_edge` case | | 49 of 480 wrong (57 under the released rule, in the model) | 49 | sign-off `bench` |
| Instances added or moved | at most 2% of the start (1,412 of 70,602) | 1,277 added, 1 moved (1.81%) | 1,114 added, 0 moved (1.58%) | `make carrier`, `make eco-carrier` |
| Hold buffers added | | 0 | 0 | `make carrier`, `make eco-carrier` |
| Clock tree, outline, pins against the start | frozen | 0 changes each | 0 changes each | sign-off `frozen` |
| Setup, every mode and corner | at least 0 (aim +15 ps) | +21.6 ps (func, SS) | +21.6 ps (func, SS) | sign-off `slack` |
| Worst path through the changed logic | | +45.2 ps (`im14[2]` to `carrier15[30]`, SS) | +25.4 ps (`im14[2]` to `carrier15[31]`) | sign-off timing |
| Hold, every mode and corner | at least 0 | +8.2 ps (FF) | +8.2 ps (FF) | sign-off `slack` |
| Power at the workload | | 108.8 mW (+0.3 mW) | 108.8 mW (+0.3 mW) | sign-off `power` |
| Static IR drop, SS | at most 2% per rail | 0.54% (VSS) | 0.54% (VSS) | sign-off `ir` |
| Port paths, worst at SS | the starting revision's budgets | output setup +343.3 ps, output hold +103.8 ps | output setup +190.5 ps, output hold +111.0 ps | sign-off `slack`, `sdc` |
| Equivalence with the patched RTL | proved | sign-off `equiv` and `rtl` pass; own proof: routed netlist equals the edited netlist, but the edited netlist against the patched RTL is not closed | as carrier | sign-off `equiv`, `rtl`; own `make carrier-checks` |
| SLVT share | at most 32% | 13.62% | 13.51% | own `check-vt` |
| Utilization at the end | 48% to 59.5% | 49.20% | 49.18% | own `check-util` |
| Clock insertion and skew, SS | 350 ps, 80 ps | 229.1 to 293.5 ps, 64.5 ps (clk_core), as the base | as the carrier revision | own `check-clock` |
| Scan shift | every chain | 8 chains, 0 wrong | 8 chains, 0 wrong | own `check-scan` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | sign-off `mutants` |
| Line and branch coverage | 90% | 98.7% lines, 96.4% branches | as carrier | sign-off `coverage` |
| DRC, LVS | no marker beyond a stock block's | 0 violations; LVS passes | 0 violations; LVS passes | sign-off `drc`, `lvs` |

![Cells of the carrier ECO](doc/images/demod_carrier_eco.png)

The picture shows the cells that the ECO added (red) and moved (blue) on the base: most sit
between the two eastern history columns of the middle row, beside the tracker.

Status
------

Release 1.2 is commit 51a2ee3 ([doc/release.rst](doc/release.rst)): both of its revisions passed
their release run (`make signoff` on a clean checkout, then `signoff run --release` on
`signoff/demod.toml` and `signoff/demod_eco.toml`). It keeps the RTL, the synthesis settings, the
outline and the floorplan of release 1.1, and repairs hold at its causes (specification, Hold
repair).

Release 1.3, the carrier revisions, is not made yet. In the runs recorded in
[runs/2026-12-21-release-1.3.rst](runs/2026-12-21-release-1.3.rst) both carrier configurations
give SIGNOFF PASS, the ECO meets its rules on both revisions, and both released configurations pass
again with the changed testbench, but:
- the project's own proof of the edited synthesized netlist against the patched RTL is not closed:
  its middle step ends INCONCLUSIVE on the DC fit's products, so `make carrier-checks`, and with
  it `make signoff`, fails ([tools/README.rst](tools/README.rst), Equivalence). Later jobs showed
  that the released synthesis's stages carry a direct proof everywhere but through the 16 changed
  bits, after which the search does not finish the DC fit; no job closed it. Sign-off's `equiv`
  and `rtl` pass;
- the release run (`make signoff` on a clean checkout, then `signoff run --release` on the four
  configurations) has not been made;
- the bin-edge target of 1.5% is missed (3.18% at amplitude 200, from 3.58%), after five rules
  were tried: most of the loss comes from the DC that the fit leaves at a bin edge, not from the
  carrier (specification, Carrier revisions).

The testbench under `tb/` is no longer locked, since the carrier change adds tests. No item is
pending: there is no signoff/pending or tb/pending list.

Open:
- Review findings C1 and C2 (design review, Review of the carrier revisions): when the early-late
  loop moves the sampling phase earlier a symbol can be decided by no word, and above port
  amplitude 262 the early-late step lets `p0` run away. Both are faults of the base's timing
  loop, which hit both carrier rules alike.
- Random GFSK data still reaches the threshold in 0.036% of samples at amplitude 58; a floor on
  the weakest segment cut that 4.5 times, not ten, and was not adopted.
- Mutants: five survive in every configuration's draw, 10 and 15 of the whole draw and 97, 99 and
  110 of the control draw. The review table argues 15, 97, 99 and 110 (R17) and mutant 10 (C7,
  the tracker write buffer's enable stuck at 1, equivalent in function by the buffer's rule).
- Hold buffers at the SRAM write data: 409, because the carrier macro's clock gets no lead (its
  address has no setup slack to give) and the tracker macro's feed gives only part of its lead.
- Global routing ends with 342 tracks over the adjusted capacity (299 in 1.1), along the second
  history column from the west; 0 edges are short of tracks and the router has 0 violations.
- The ECO's link pin order (out_data[0] in the west to out_ready in the east) is the project's;
  the link controller's own order has not been given. Eleven of the pins lie south of the last
  macro of the southern history row, and six link wires pass over it.
- As the command notes: DRC ran on a sample of the die's windows, the SRAM timing views are
  typical only (so SRAM paths, power and IR drop are estimates), and part of the RTL check's
  compare points rest on random cycles.

Building and testing
--------------------

The test command is `make test`. It runs the model's tests, the sign-off command's `lock`,
`design`, `bench`, `mutants` and `coverage` checks, the carrier patches and the carrier
configuration's `design` and `bench` checks, the flow through placement with its own
checks (unconstrained endpoints, constraints that match nothing, macro legality, unconnected
supplies), the equivalence proof of the placed netlist against the RTL, `signoff run --early`
on the placed DEF, and the layout check against the floorplan and scan targets.

| Target | What it makes |
|---|---|
| `make synth` | the synthesized netlist in `build/demod/synth` |
| `make place` | floorplan, scan swap, placement, scan stitching and placement checks |
| `make route`, `make gds` | clock tree, routing and the merged GDS |
| `make eco` | the ECO revision, by `eco/eco.tcl` on the routed base, to its GDS |
| `make carrier`, `make eco-carrier` | the carrier revisions, by `eco/carrier/eco.tcl` on the routed base and ECO revision, to their GDS |
| `make carrier-sources`, `make carrier-netlist` | the patched copy of the sources in `build/carrier/src`, and the edited synthesized netlist |
| `make carrier-checks`, `make eco-carrier-checks` | the own checks of each carrier revision, its equivalence proof among them |
| `make pictures-carrier` | the pictures of the carrier ECO's cells in `doc/images` |
| `make views` | the hand-off views of the four revisions in `build/views` (see [doc/integration.rst](doc/integration.rst)) |
| `make equivalence`, `make eco-equivalence` | proof of the placed netlist, or of the ECO netlist, against the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-layout` | outline, starting utilization, pin, macro, scan and layer targets of the placed design |
| `make hold-buffers` | the hold buffers of the routed base by endpoint class (`HOLD_DEF=` for another layout) |
| `make hold-report` | hold slack by endpoint class before repair, the flow's estimates against the last sign-off run's at FF, and the setup slack through each hold buffer |
| `make pictures`, `make pictures-routed` | the layout pictures in `doc/images` |
| `make signoff` | the four revisions to GDS, then `signoff run` on the four configurations, two at a time, and every own check of each; fails if any fails |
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
| `eco/` | the ECO script, the link pin order and the ECO's make targets; `eco/carrier/` the carrier change's RTL and testbench patches, its scripts and make targets |
| `scripts/` | placement checks, own checks, hand-off views and layout pictures |
| `signoff/` | the sign-off configurations of the four revisions, the ECO's port limits and the locked limits |
| `tools/` | everything that names the team's tools |
| `doc/`, `runs/` | specification, interface, reviews, integration notes and release note; run table and records |
