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
sample. The tracker takes the bin's offset out of its own copy of each symbol, so the history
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

The figures come from a clean clone of commit 87331be, which built both layouts (`make layouts`,
6 minutes at eight threads) and ran `make signoff SIGNOFF_FLAGS=--record` (62 minutes), recorded
in [runs/2026-12-23-bin-turn.rst](runs/2026-12-23-bin-turn.rst): SIGNOFF PASS on both
configurations (`demod` 28 checks passed, `demod_eco` 29), every own check of both revisions
passing, and make's exit status 0. `make views`, `make hold-buffers` and `make pictures-routed`
ran in the same clone on its routed layouts. Later commits changed documents, pictures, the
recorded figures (`runs/signoff.csv`) and the tools' notes only. There is one level, so the flat timing is the level's
own timing.

### Base revision

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core setup, every mode and corner | slack at least 0 (aim +15 ps) | +27.2 ps (func, SS) | sign-off `slack` |
| Hold, every mode and corner | slack at least 0 (aim +5 ps) | +7.4 ps (FF) | sign-off `slack` |
| Hold buffers | at most 3,000, at most 1,000 on scan inputs | 1,929: 510 scan, 380 SRAM, 67 port, 972 functional | own `make hold-buffers` |
| Input rate, workload | at least 320 Msps | 531.4 Msps | sign-off `bench`, run `workload` |
| Sync latency | at most 20 cycles, equal for every event | 15 cycles, every event | sign-off `bench` |
| Clock insertion delay, SS | at most 350 ps | 298.5 ps (clk_core), 144.2 ps (hclk) | own `make check-clock` |
| Clock skew, SS | at most 80 ps | 67.4 ps (clk_core), 8.3 ps (hclk) | own `make check-clock` |
| Static IR drop | at most 2% per rail | passes | sign-off `ir` |
| SLVT share | at most 32% | 15.88% | own `make check-vt` |
| Outline | 3:2 die, 78,640 to 78,970 um2 | die 344.088 x 229.500 um (78,968.2 um2), core 340.848 x 226.260 um (margin 1.62 um) | sign-off `placement`, `goals`; `make check-layout` |
| Utilization at the start | 48% (47.9% to 48.1%) | 47.9525% | floorplan step, `make check-layout` |
| Utilization at the end | 48% to 59.5% | 49.10% | own `make check-util` |
| Cells | about 50,000, corrected to the measured size | 67,894 after synthesis, 73,430 placed instances in the base (ECO count) | synthesis, `make eco` |
| Cell area | | 10,409 um2 | sign-off `placement` |
| `NUM_BINS` | 3 to 7, nearest the planned size | 4 (+-80 kHz); 3 would be nearer but fails `d8psk` | runs/2026-12-20-dc-fit-bins.rst |
| Global-route overflow | | 416 tracks on 401 gcell edges (94 in release 1.3), routed with no violation | `make pictures-routed` |
| DRC, LVS | no marker beyond a stock block's | pass | sign-off `drc`, `lvs` |
| Mutants | 85% of 30, 70% of 20 in control | pass; 93.3% and 85.0%; survivors 11 and 15 of the whole draw, 97, 99 and 102 of the control draw | sign-off `mutants` |
| Line and branch coverage | 90% | 98.8% lines, 96.4% branches | sign-off `coverage` |
| Scan | 8 chains, chain 7 on hclk | 1,158 flops on each of chains 0 to 6, 537 on chain 7; shift passes | own `make check-scan` |
| No unknown control output after each reset | | passes on RTL and netlist | own `make check-xstate` |
| Differential 8-PSK, clean d8psk case (unshaped phase steps) | no wrong decision | missed: 2 of 480 (d8psk_edge: 43 of 480) | case generator, sign-off `bench` |
| Power at the workload | | 109.7 mW | sign-off `power` |

### ECO revision

The link pins move to the south edge near its east end (order in `eco/link_pins.txt` and
[doc/interface.rst](doc/interface.rst), Link pins in the ECO revision), and the channelizer and
link budgets tighten. Every other target is the base's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Channelizer input delay | 470 ps | +48.3 ps setup at SS, +13.9 ps hold at FF (views' parasitics) | `make views`; sign-off `slack`, `sdc` |
| Link output and `out_ready` input delay | 518 ps | outputs +212.2 ps setup, +34.3 ps hold; `out_ready` +67.7 ps setup, +21.8 ps hold (views' parasitics) | `make views`; sign-off `slack`, `sdc` |
| Setup, every mode and corner | slack at least 0 | +27.2 ps (func, SS) | sign-off `slack` |
| Hold, every mode and corner | slack at least 0 | +8.4 ps (FF) | sign-off `slack` |
| Instances added or moved | at most 2% of the base's | 1 added, 0 moved (of 73,430) | `make eco` |
| Logic, clock tree and outline against the routed base | frozen | passes | sign-off `frozen` |
| Equivalence with the RTL | proved | sign-off `equiv` and `rtl` pass; own proof EQUIVALENT | sign-off `equiv`, `rtl`; own `make eco-equivalence` |
| DRC, LVS | no marker beyond a stock block's | pass | sign-off `drc`, `lvs` |
| Clock insertion delay and skew, SS | 350 ps, 80 ps | as the base | own `make eco-check-clock` |
| Scan shift | every chain | 8 chains, 0 wrong | own `make eco-check-scan` |

Status
------

The RTL carries the carrier pull-in rule, the repairs of the core reset report, the first read
after a one-edge bus reset and the early-late loop, the 12-symbol peak search of release 1.3, and
since then the bin's turn taken out in the tracker instead of the NCO, a bound on restarts of 252
samples after the first sync word, and a wait of 61 samples after a packet end before the next
sync (specification, Input stage and Tracker; design review, T1 to T10). Both configurations
are signed off on the clean clone of 87331be (SIGNOFF PASS). Release 1.4 is commit 953950a
([doc/release.rst](doc/release.rst)): the same clone, pulled to 953950a with no stage redone,
passed `make signoff SIGNOFF_FLAGS=--release` (SIGNOFF PASS on both configurations, recorded
figures matched 23 of 23, every own check passing). Continuous integration (`.ci/run`, empty
HOME) passed on a clean clone of 953950a.

Closed in this layout: the metric that fell before the true peak once the NCO turned the newest
symbols (the search that settled early), chained restarts without a bound after a shoulder sync,
a sync on the sample after a packet end on a sidelobe of the packet's own access code, and the
8-PSK bin-edge error, now 2.99% in the model's sweep against 3.30% in release 1.3. The proof of
the placed netlist against the RTL (`make equivalence`) is EQUIVALENT again, once the tracker's
turn table has an entry for every value of its 3-bit index (runs/2026-12-23-bin-turn.rst).

Open:
- Known properties of the sync (specification, Known properties; design review, T5 to T8): a
  crossing far ahead of the peak in a window full of signal ends the search early (35 of 600
  packets with random bits straight ahead kept a last sync word more than 2 samples early); a
  restart from the 17th sample after the first sync word keeps the DC step of the fit before it;
  a sync soon after a packet end fits its DC on samples taken with the estimate held; the wait of
  61 samples misses an access code that ends inside it, after a false packet or a packet whose
  length field exceeds it; at some bin edges the word's own metric peaks 3 samples early; false
  syncs at the default ratio (random data at amplitude 58 once in about 900 samples at four
  bins).
- The clean d8psk case has 2 wrong decisions of 480, where the target is none (0 in release 1.3).
  Both are on a channel whose fitted DC is 36 LSB off in both designs, within the fit's bound, and
  the case generator reports the count instead of refusing the case. The testbench's 8-PSK error
  counts of three runs grew as well (noise syncs 1 to 3, payload restarts 21 to 24, restart DC fit
  1 to 2 wrong decisions; `runs/signoff.csv`).
- The sync sweep's rule derives a ratio of 188 and a floor of 126, against the defaults of 189
  and 110, so `model/sweep.py` ends with an error on that comparison; the defaults were not
  changed.
- The testbench allows the first symbol word 2 to 5 samples after the access code, where the
  interface gives 2 to 6 (noisy sweep packets reach 6). The runs pass.
- The directed runs `zero_length` and `search_end` run as a second bench of `demod_tb`
  (`signoff/demod.toml`), which coverage and mutants use but the `bench` check and a release do
  not, because the design may list at most 12 runs.
- Mutant survivors 11, 15, 97, 99 and 102 stay without a test that kills them. Mutant 11
  (`write_valid` stuck at 1 in the tracker macro's enable, `demod_write_buffer.sv:49`) is argued
  in the design review, C7, and 15, 97 and 99 in R17, by reasoning on the RTL, not by proof.
  Mutant 102 (`valid[16]` stuck at 1 as the load condition of the DC fit's divisor,
  `demod_dc_fit.sv:400`) is new in the control draw of this RTL (release 1.3 set it aside by
  rule). It also loads the divisor at the end of cycle 17, from the register of cycle 16, which
  still holds the same fit's divisor unless another fit left cycle 15 one cycle after it. Fits
  are at least two cycles apart, since the input stage drops back-to-back samples, so the
  mutant changes no step. This too is reasoning on the RTL, not a proof.
- The bin-edge target of 1.5% for 8-PSK is missed (2.99% in the model's sweep at amplitude 200).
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
