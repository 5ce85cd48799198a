Sesia-DEMOD
===========

Sesia-DEMOD demodulates all 80 Bluetooth BR/EDR channels of a hub radio at once. A channelizer
delivers one valid-qualified stream of 10-bit I and Q samples at four samples per symbol (320 Msps
in all, 531 Msps of capacity). For each sample the block removes DC, de-rotates it by the channel's
NCO in a pipelined CORDIC, appends it to a 64-symbol history in 15 SRAM macros, correlates the
history with the channel's sync word under four frequency-offset bins, and compares the best
metric with a threshold that follows the window's energy. At a sync the tracker fits the window
to the reference to correct the channel's DC estimate, then slices GFSK or differential 8-PSK.
While a packet is tracked every sample's metric is compared with the packet's peak, and a better
one sends a restart sync word: any higher metric for 12 symbols after a sync word, and up to 96
symbols one that meets the sync rule an eighth above the peak, which restarts a packet that began
far ahead of its word. The tracker takes the bin's offset out of its own copy of each symbol, so the history
keeps the search's view of the signal, and the carrier loop pulls in a bin-edge residual during
the first eight symbols of an 8-PSK packet. Sync events and soft symbols leave on a 48-bit
valid/ready link, and a 32-bit AHB-Lite slave writes each channel's mode and sync-word
reference. It is one flat level, `demod`, in ASAP7 at 1.0625 GHz with 19 SRAM macros, delivered
in two revisions: the base, with the link on the east edge, and the ECO revision, with the link
on the south edge and tighter port budgets, made by a script on the base's routed database.

![Routed layout](doc/images/demod_routed_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the reviews of the plan are in
[doc/design_review.rst](doc/design_review.rst), the notes for chip integration are in
[doc/integration.rst](doc/integration.rst), and the release note is
[doc/release.rst](doc/release.rst).

Targets and results
-------------------

The figures come from a clean clone of commit f2ae0e9, the RTL of the peak search over the packet
on a core margin of 0.945 um, which built both layouts (`make layouts`) and ran `make signoff
SIGNOFF_FLAGS=--record`, recorded in
[runs/2026-12-26-peak-search-packet.rst](runs/2026-12-26-peak-search-packet.rst): SIGNOFF PASS on
both configurations (`demod` 28 checks passed, `demod_eco` 29). Two own checks failed on that
layout, so make ended with status 2: the SLVT share (33.15% against 32%) and the start
utilization, which `make check-layout` counts at 48.16% against 48.1%. Commit 3a1a6b4 then moved
the core margin to 0.81 um, where the check counts 47.9992%. In the working checkout (build cache,
not a clean clone) `make signoff SIGNOFF_FLAGS=--record` on the 0.81 um layouts of 3a1a6b4 ended
SIGNOFF PASS on both configurations with every own check passing and make's exit status 0: setup
+11.9 ps at SS (under the aim of +15 ps), hold +4.6 ps at FF (under the aim of +5 ps), 112.0 mW,
SLVT 27.76%, utilization at the end 49.10%, clk_core 233.4 to 298.4 ps (skew 65.0), hclk 156.1 to
160.4 ps (skew 4.3); `runs/signoff.csv` holds that run's figures. The table below gives the clean
clone's figures of f2ae0e9. `make views`,
`make hold-buffers` and `make pictures-routed` were not run on these layouts, so the views, the
hold-buffer count, the overflow and the pictures (`doc/images`) are still those of release 1.4
(commit 87331be). The last layout that passed sign-off and every own check is that of 87331be
(release 1.4). There is one level, so the flat timing is the level's own timing.

### Base revision

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core setup, every mode and corner | slack at least 0 (aim +15 ps) | +47.1 ps (func, SS) | sign-off `slack` |
| Hold, every mode and corner | slack at least 0 (aim +5 ps) | +7.5 ps (FF) | sign-off `slack` |
| Hold buffers | at most 3,000, at most 1,000 on scan inputs | not counted on this layout (1,929 in release 1.4) | own `make hold-buffers` |
| Input rate, workload | at least 320 Msps | 531.4 Msps | sign-off `bench`, run `workload` |
| Sync latency | at most 20 cycles, equal for every event | 15 cycles, every event | sign-off `bench` |
| Clock insertion delay, SS | at most 350 ps | 304.3 ps (clk_core), 151.2 ps (hclk) | own `make check-clock` |
| Clock skew, SS | at most 80 ps | 59.6 ps (clk_core), 5.9 ps (hclk) | own `make check-clock` |
| Static IR drop | at most 2% per rail | passes | sign-off `ir` |
| SLVT share | at most 32% | missed: 33.15% (27.76% on the 0.81 um margin, flow's layout only) | own `make check-vt` |
| Outline | 3:2 die, 78,640 to 78,970 um2 | die 344.088 x 229.500 um (78,968.2 um2), core 342.198 x 227.610 um (margin 0.945 um); 0.81 um from 3a1a6b4 | sign-off `placement`, `goals`; `make check-layout` |
| Utilization at the start | 48% (47.9% to 48.1%) | missed: 48.16% by `make check-layout` (48.09% by the floorplan step); 47.9992% on the 0.81 um margin | floorplan step, `make check-layout` |
| Utilization at the end | 48% to 59.5% | 49.26% | own `make check-util` |
| Cells | about 50,000, corrected to the measured size | 71,449 after synthesis, 77,295 placed instances in the base (ECO count) | synthesis, `make eco` |
| Cell area | | 10,855 um2 | sign-off `placement` |
| `NUM_BINS` | 3 to 7, nearest the planned size | 4 (+-80 kHz); 3 would be nearer but fails `d8psk` | runs/2026-12-20-dc-fit-bins.rst |
| Global-route overflow | | not read on this layout (416 tracks on 401 edges in release 1.4); routed with no violation | `make pictures-routed` |
| DRC, LVS | no marker beyond a stock block's | pass | sign-off `drc`, `lvs` |
| Mutants | 85% of 30, 70% of 20 in control | pass; 96.7% and 90.0%; survivor 11 of the whole draw, 97 and 99 of the control draw (102 set aside by rule) | sign-off `mutants` |
| Line and branch coverage | 90% | 98.8% lines, 96.6% branches | sign-off `coverage` |
| Scan | 8 chains, chain 7 on hclk | 1,198 flops on each of chains 0 to 5, 1,199 on chain 6, 537 on chain 7; shift passes | own `make check-scan` |
| No unknown control output after each reset | | passes on RTL and netlist | own `make check-xstate` |
| Differential 8-PSK, clean d8psk case (unshaped phase steps) | no wrong decision | missed: 1 of 480 (d8psk_edge: 43 of 480) | case generator, sign-off `bench` |
| Power at the workload | | 112.0 mW | sign-off `power` |

### ECO revision

The link pins move to the south edge near its east end (order in `eco/link_pins.txt` and
[doc/interface.rst](doc/interface.rst), Link pins in the ECO revision), and the channelizer and
link budgets tighten. Every other target is the base's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Channelizer input delay | 470 ps | release 1.4's views: +48.3 ps setup at SS, +13.9 ps hold at FF (views not rebuilt for this layout; sign-off `sdc` and `slack` pass) | `make views`; sign-off `slack`, `sdc` |
| Link output and `out_ready` input delay | 518 ps | release 1.4's views: outputs +212.2 ps setup, +34.3 ps hold; `out_ready` +67.7 ps setup, +21.8 ps hold (not rebuilt) | `make views`; sign-off `slack`, `sdc` |
| Setup, every mode and corner | slack at least 0 | +47.1 ps (func, SS) | sign-off `slack` |
| Hold, every mode and corner | slack at least 0 | +7.5 ps (FF) | sign-off `slack` |
| Instances added or moved | at most 2% of the base's | 0 added, 0 moved (of 77,295) | `make eco` |
| Logic, clock tree and outline against the routed base | frozen | passes | sign-off `frozen` |
| Equivalence with the RTL | proved | sign-off `equiv` and `rtl` pass; own proof EQUIVALENT | sign-off `equiv`, `rtl`; own `make eco-equivalence` |
| DRC, LVS | no marker beyond a stock block's | pass | sign-off `drc`, `lvs` |
| Clock insertion delay and skew, SS | 350 ps, 80 ps | as the base | own `make eco-check-clock` |
| Scan shift | every chain | 8 chains, 0 wrong | own `make eco-check-scan` |

Status
------

The RTL carries the carrier pull-in rule, the repairs of the core reset report, the first read
after a one-edge bus reset and the early-late loop, the bin's turn taken out in the tracker, and
since release 1.4 the peak search over the packet: every sample of a tracked packet is compared
with its peak, by the near rule for 12 symbols after a sync word and by the far rule (the sync
rule and an eighth above the peak) up to 96 symbols, and a far restart starts the packet afresh.
A sync soon after a packet must beat that packet's peak by an eighth, in place of the fixed wait
of 61 samples, and the DC fit leaves out of the running average's movement every position taken
with the estimate held, with the step those positions lack taken out of a restart's fit
(specification, Tracker and DC fit at the sync; design review, U1 to U5). Both configurations of
the layout of f2ae0e9 passed sign-off on a clean clone (SIGNOFF PASS), with two own checks
missed (above). Release 1.5 was not made: no layout of this RTL has passed every own check, and
no `--release` run was made. Release 1.4 (commit 953950a) is the last release.

Closed by this RTL, on the bit-true model and in the testbench: the crossing far ahead of the
peak (packets whose last sync word lay more than 2 samples off, 57 of 2,880 after other signal in
release 1.4, none now), the chains of restarts driven by a wrong DC step and the access codes they
cost, the late restart that kept the step of the fit before it, and the fit after a packet end
that modelled movement for the positions taken with the estimate held (estimates at amplitude
200 more than 58.7 LSB off, 57 of 1,964 in release 1.4, 11 of 1,991 now). Five testbench cases
show these faults on release 1.4 (all but early_settle) and pass now.

Open:
- Faults of the sync that stay open (specification, Known properties): the word's own early peak
  at some bin edges (LAP 0xa7deff at +40 kHz, 13 of 24 runs at -3); the fit after a large
  movement of the running value (LAP 0x88c967, 4 of 24 runs beyond 58.7 LSB); the fit soon after
  a packet in silence trains (10 of 1,512 estimates beyond 58.7 LSB); payload restarts within the
  far search (1 of 240 packets of 300 symbols, 1 of 720 of 1,000 symbols, and 2 of 160 GFSK
  packets of 1,000 symbols at amplitude 285 in the loop sweep, none in release 1.4); an access
  code that a false packet covers more than 96 symbols after its last sync word, or that does not
  beat its peak by an eighth, is lost; false syncs at the default ratio.
- The layout of f2ae0e9 misses the SLVT target (33.15% against 32%) and, by `make
  check-layout`, the start utilization (48.16% against 48.1%). The 0.81 um layout of 3a1a6b4
  passed sign-off and every own check in the working checkout only, not on a clean clone, with
  setup and hold under their aims (+11.9 ps, +4.6 ps). The views, hold-buffer count, overflow and pictures are those of
  release 1.4.
- The clean d8psk case has 1 wrong decision of 480, where the target is none (2 in release 1.4),
  and the case generator reports the count instead of refusing the case.
- The sync sweep's rule derives a ratio of 188 and a floor of 126, against the defaults of 189
  and 110, so `model/sweep.py` ends with an error on that comparison; the defaults were not
  changed.
- The testbench allows the first symbol word 2 to 5 samples after the access code, where the
  interface gives 2 to 6 (noisy sweep packets reach 6). The runs pass.
- The directed runs `zero_length` and `search_end` run as a second bench of `demod_tb`
  (`signoff/demod.toml`), which coverage and mutants use but the `bench` check and a release do
  not, because the design may list at most 12 runs.
- Mutant survivors 11, 97 and 99 stay without a test that kills them (102 is set aside by the
  command's rule in this draw). Mutant 11 (`write_valid` stuck at 1 in the tracker macro's enable,
  `demod_write_buffer.sv:49`) is argued in the design review, C7, and 97 and 99 in R17, by
  reasoning on the RTL, not by proof.
- The bin-edge target of 1.5% for 8-PSK is missed (2.92% in the model's sweep at amplitude 200).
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
