Sesia-DEMOD
===========

Sesia-DEMOD demodulates all 80 Bluetooth BR/EDR channels of a hub radio at once. A channelizer
delivers one valid-qualified stream of 10-bit I and Q samples at four samples per symbol (320 Msps
in all, 531 Msps of capacity). For each sample the block removes DC, de-rotates it by the channel's
NCO in a pipelined CORDIC, appends it to a 64-symbol history in 15 SRAM macros, correlates the
history with the channel's sync word under four frequency-offset bins, and compares the best
metric with a threshold that follows the window's energy. At a sync the tracker fits the window
to the reference to correct the channel's DC estimate, then slices GFSK or differential 8-PSK.
For 12 symbols after each sync word a peak search sends a restart sync word at every better
sample, and the carrier loop pulls in a bin-edge residual during the first eight symbols of an
8-PSK packet. Sync events and soft symbols leave on a 48-bit valid/ready link, and a 32-bit
AHB-Lite slave writes each channel's mode and sync-word reference. It is one flat level, `demod`,
in ASAP7 at 1.0625 GHz with 19 SRAM macros, delivered in two revisions: the base, with the link on
the east edge, and the ECO revision, with the link on the south edge and tighter port budgets,
made by a script on the base's routed database.

![Routed layout](doc/images/demod_routed_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the reviews of the plan are in
[doc/design_review.rst](doc/design_review.rst), the notes for chip integration are in
[doc/integration.rst](doc/integration.rst), and the release note is
[doc/release.rst](doc/release.rst).

Targets and results
-------------------

The figures come from a clean checkout of commit 28b2613, which ran `make signoff
SIGNOFF_FLAGS=--record` end to end in 69 minutes (layout at eight threads, recorded in
[runs/2026-12-22-peak-search.rst](runs/2026-12-22-peak-search.rst)): SIGNOFF PASS on both
configurations (`demod` 28 checks passed, `demod_eco` 29), every own check of both revisions
passing, and make's exit status 0. The layouts are those of commit 1fcdd39's inputs; later commits
changed the die-width goal, documents and comments of the model only, and the recorded figures
(`runs/signoff.csv`) came out the same as those of the clean checkout of 1fcdd39. There is one level, so the flat timing is
the level's own timing.

### Base revision

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core setup, every mode and corner | slack at least 0 (aim +15 ps) | +15.6 ps (func, SS) | sign-off `slack` |
| Hold, every mode and corner | slack at least 0 (aim +5 ps) | +6.9 ps (FF) | sign-off `slack` |
| Hold buffers | at most 3,000, at most 1,000 on scan inputs | 1,612: 407 scan, 434 SRAM, 69 port, 702 functional | own `make hold-buffers` |
| Input rate, workload | at least 320 Msps | 531.4 Msps | sign-off `bench`, run `workload` |
| Sync latency | at most 20 cycles, equal for every event | 15 cycles, every event | sign-off `bench` |
| Clock insertion delay, SS | at most 350 ps | 297.3 ps (clk_core), 168.3 ps (hclk) | own `make check-clock` |
| Clock skew, SS | at most 80 ps | 47.2 ps (clk_core), 8.9 ps (hclk) | own `make check-clock` |
| Static IR drop | at most 2% per rail | passes | sign-off `ir` |
| SLVT share | at most 32% | 11.07% | own `make check-vt` |
| Outline | 3:2 die, 78,640 to 78,970 um2 | die 344.088 x 229.500 um (78,968.2 um2), core 340.038 x 225.450 um (margin 2.025 um) | sign-off `placement`, `goals`; `make check-layout` |
| Utilization at the start | 48% (47.9% to 48.1%) | 48.0743% | floorplan step, `make check-layout` |
| Utilization at the end | 48% to 59.5% | 49.14% | own `make check-util` |
| Cells | about 50,000, corrected to the measured size | 66,630 after synthesis, 71,297 placed instances in the base (ECO count) | synthesis, `make eco` |
| Cell area | | 10,161 um2 | sign-off `placement` |
| `NUM_BINS` | 3 to 7, nearest the planned size | 4 (+-80 kHz); 3 would be nearer but fails `d8psk` | runs/2026-12-20-dc-fit-bins.rst |
| Global-route overflow | | 94 tracks on 91 gcell edges (342 in release 1.2) | `make pictures-routed` |
| DRC, LVS | no marker beyond a stock block's | pass | sign-off `drc`, `lvs` |
| Mutants | 85% of 30, 70% of 20 in control | pass; survivors 11 and 15 of the whole draw, 97 and 99 of the control draw | sign-off `mutants` |
| Line and branch coverage | 90% | 98.8% lines, 96.9% branches | sign-off `coverage` |
| Scan | 8 chains, chain 7 on hclk | 1,147 or 1,148 flops on chains 0 to 6, 537 on chain 7; shift passes | own `make check-scan` |
| No unknown control output after each reset | | passes on RTL and netlist | own `make check-xstate` |
| Differential 8-PSK, clean d8psk case (unshaped phase steps) | no wrong decision | 0 of 480 (d8psk_edge: 54 of 480) | sign-off `bench` |
| Power at the workload | | 108.0 mW | sign-off `power` |

### ECO revision

The link pins move to the south edge near its east end (order in `eco/link_pins.txt` and
[doc/interface.rst](doc/interface.rst), Link pins in the ECO revision), and the channelizer and
link budgets tighten. Every other target is the base's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Channelizer input delay | 470 ps | +95.0 ps setup at SS, +14.9 ps hold at FF (views' parasitics) | `make views`; sign-off `slack`, `sdc` |
| Link output and `out_ready` input delay | 518 ps | outputs +199.0 ps setup, +35.4 ps hold; `out_ready` +55.3 ps setup, +23.7 ps hold (views' parasitics) | `make views`; sign-off `slack`, `sdc` |
| Setup, every mode and corner | slack at least 0 | +15.6 ps (func, SS) | sign-off `slack` |
| Hold, every mode and corner | slack at least 0 | +6.9 ps (FF) | sign-off `slack` |
| Instances added or moved | at most 2% of the base's | 0 added, 0 moved | `make eco` |
| Logic, clock tree and outline against the routed base | frozen | passes | sign-off `frozen` |
| Equivalence with the RTL | proved | sign-off `equiv` and `rtl` pass; own proof EQUIVALENT | sign-off `equiv`, `rtl`; own `make eco-equivalence` |
| DRC, LVS | no marker beyond a stock block's | pass | sign-off `drc`, `lvs` |
| Clock insertion delay and skew, SS | 350 ps, 80 ps | as the base | own `make eco-check-clock` |
| Scan shift | every chain | 8 chains, 0 wrong | own `make eco-check-scan` |

Status
------

The RTL carries the carrier pull-in rule and the repairs of the core reset report, the first
read after a one-edge bus reset, the early-late loop and the sync's peak search (release note).
Release 1.3 is commit 92b2445 ([doc/release.rst](doc/release.rst)). Both configurations are
signed off on the clean checkout of 28b2613 (SIGNOFF PASS), and the same checkout, pulled to
92b2445 with no stage redone, passed `make signoff SIGNOFF_FLAGS=--release` (SIGNOFF PASS on both
configurations, recorded figures matched 23 of 23). The figures of `make views` and `make
hold-buffers` in the tables come from the same checkout, run on its routed layouts.

Closed in this layout: the peak search of 12 symbols after the last sync word with the window's
end-segment tests, so that short packets, payload restarts and far false syncs no longer move a
packet's timing (specification, Tracker; design review, S1, S2, S4, P1); the DC step kept at a
late restart; a packet of length 0 that never ended; the starting utilization, now 48.0743%
with no pending item. Continuous integration (`.ci/run`, empty HOME) passed on a clean clone of
28b2613 in 18 minutes.

Open:
- Known properties of the sync (specification, Known properties; design review, P2 to P5): a
  crossing more than 12 symbols ahead of the peak in a window full of signal (26 of 660 packets
  with random bits straight ahead); false packets on the tail of a short packet and a possible
  wrong bin right after one; a late restart's DC error (about 1 in 130 8-PSK packets without
  silence ahead); no overall bound on chained restarts after a false sync; false syncs at the
  default ratio (random data at amplitude 58 once in about 900 samples at four bins).
- The sync sweep's rule now derives a ratio of 188 and a floor of 126, against the defaults of
  189 and 110, so `model/sweep.py` ends with an error on that comparison; the defaults were not
  changed.
- The testbench allows the first symbol word 2 to 5 samples after the access code, where the
  interface now gives 2 to 6 (noisy sweep packets reach 6). The runs pass.
- The directed runs `zero_length` and `search_end` run as a second bench of `demod_tb`
  (`signoff/demod.toml`), which coverage and mutants use but the `bench` check and a release do
  not, because the design may list at most 12 runs.
- Mutant survivors 11, 15, 97 and 99 stay, argued without a test that kills them. Mutant 11
  (`write_valid` stuck at 1 in the tracker macro's enable, `demod_write_buffer.sv:49`) is the
  same change as mutant 10 of the releases, and the design review argues it in C7: each extra
  write lands on a channel whose state is unused or rewrites the word already there. 15, 97 and
  99 are argued in R17. The arguments are reasoning on the RTL, not proofs.
- The bin-edge target of 1.5% for 8-PSK is missed (3.30% in the model's sweep at amplitude 200).
- The ECO's link pin order is the project's; the link controller's own order has not been given.
- As the command notes: DRC ran on a sample of the die's windows, the SRAM timing views are
  typical only (so SRAM paths, power and IR drop are estimates), and part of the RTL check's
  compare points rest on random cycles.

Building and testing
--------------------

The test command is `make test`. It runs the model's tests, the sign-off command's `lock`,
`design`, `bench`, `mutants` and `coverage` checks, the flow through placement with its own
checks (unconstrained endpoints, constraints that match nothing, macro legality, unconnected
supplies), the equivalence proof of the placed netlist against the RTL, `signoff run --early`
on the placed DEF, the layout check against the floorplan and scan targets, and the sync-timing
run at seven bins.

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
| `make check-bins7` | the sync-timing run on a copy of the RTL at seven bins |
| `make hold-buffers` | the hold buffers of the routed base by endpoint class (`HOLD_DEF=` for another layout) |
| `make hold-report` | hold slack by endpoint class before repair, the flow's estimates against the last sign-off run's at FF, and the setup slack through each hold buffer |
| `make pictures`, `make pictures-routed` | the layout pictures in `doc/images` |
| `make signoff` | both revisions to GDS, then `signoff run` on both configurations, two at a time, and every own check of each; fails if any fails |
| `make check-xstate`, `check-vt`, `check-util`, `check-clock`, `check-scan` | the project's own checks of targets that sign-off does not measure |

Stages are redone when the content of their inputs changes. `build/` may be a link to a cache
folder; a clean checkout rebuilds everything from the committed files.

The carrier revisions of an earlier candidate for release 1.3, an ECO of the carrier loop on
both routed revisions, are no longer built, since the RTL carries the pull-in rule. Their scripts and patches stay in
`eco/carrier/` outside the build and continuous integration, and run as they stand at commit
04ebb8f (`eco/carrier/carrier.mk`).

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
| `tb/` | the self-checking testbench and the clock-gate model for own simulations |
| `model/` | the bit-true reference model, the case generator, and the sync-metric, 8-PSK and timing-loop sweeps |
| `tests/cases/` | test inputs and expected outputs generated by `model/gen_cases.py` |
| `tests/scan/`, `tests/xstate/` | scan shift and four-state reset simulations |
| `constraints/` | SDC of modes `func` and `shift`, the flow's own set, and the ECO revision's in `constraints/eco/` |
| `flow/` | layout settings and scripts by stage (floorplan, macros, pins, power grid, scan, clock tree) |
| `eco/` | the ECO script, the link pin order and the ECO's make targets; `eco/carrier/` the earlier carrier ECO, kept outside the build |
| `scripts/` | placement checks, own checks, hand-off views and layout pictures |
| `signoff/` | the sign-off configurations of both revisions, the ECO's port limits and the locked limits |
| `tools/` | everything that names the team's tools |
| `doc/`, `runs/` | specification, interface, reviews, integration notes and release note; run table and records |
