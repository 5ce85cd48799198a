=========================
Release 1.5 (not made)
=========================

No release 1.5 was made. The RTL of the peak search over the packet (commit f2ae0e9) was laid out
and passed sign-off on a clean clone (SIGNOFF PASS on the base and the ECO revision), but two own
checks missed their targets on that layout, and no ``--release`` run was made. Release 1.4 stays
the release. This note gives what has changed since, with the figures of that run (runs/, Peak
search over the packet).

What changed
============

* Every sample of a tracked packet is compared with its peak. For 12 symbols after a sync word a
  higher metric whose oldest segment passes restarts the packet; from then on up to 96 symbols a
  metric an eighth above the peak that meets the sync rule does (a far restart), which catches
  the peak of a word whose sidelobe or other signal ahead started the packet. A far restart starts
  the packet afresh. Restarts can drop up to 95 symbol words (interface, Words).
* The wait of 61 samples after a packet end is gone. Until the window holds no sample from before
  the packet's first sync word, and for 60 samples after its end, a sync must beat the packet's
  peak by an eighth.
* The DC fit leaves every position taken with the estimate held out of the running average's
  movement, after the first sync word and while the packet before was tracked, and a restart's
  fit takes out the step that the older positions lack. Every restart fits the DC again.
* The tracker word is read in cycle 6 so that the fit knows the moved positions in cycle 9; the
  latency stays 15 cycles.
* In the model, of 2,880 packets after noise, random bits, a packet or silence, none has its last
  sync word more than 2 samples off (57 in release 1.4 counted as missed or off), and 11 of 1,991
  estimates at amplitude 200 lie beyond 58.7 LSB (57 of 1,964). The 8-PSK sweep has 2.92 % wrong
  at bin edges (2.99 %) and 0.47 % at centres (0.56 %), and the clean d8psk case 1 wrong decision
  of 480 (2).
* Sign-off of the layout of f2ae0e9 (core margin 0.945 um): setup +47.1 ps at SS, hold +7.5 ps at
  FF, 112.0 mW at the workload, 71,449 cells after synthesis, 10,855 um2 of cells, clk_core
  insertion 304.3 ps with 59.6 ps of skew, ECO 0 instances added or moved.

What stays open
===============

* The SLVT share of that layout is 33.15 % against 32 %, and ``make check-layout`` counts its
  start utilization at 48.16 % against 48.1 %. The layouts of the core margin of 0.81 um (commit
  3a1a6b4) passed sign-off and every own check (47.9992 %, 27.76 % SLVT, setup +11.9 ps, hold
  +4.6 ps), but in the working checkout only, not on a clean clone.
* Open faults of the sync, with figures in the specification's Known properties: the word's own
  early peak at some bin edges, the fit after a large movement of the running value, the fit
  soon after a packet in silence trains, payload restarts within the far search (none in
  release 1.4, for example 2 of 160 long GFSK packets at amplitude 285 in the loop sweep), and
  access codes that a false packet covers beyond the far search or that do not beat its peak by
  an eighth.
* The views, the hold-buffer count, the overflow and the pictures were not made for this layout.
* As in release 1.4: the 8-PSK bin-edge target of 1.5 % is missed, the sweep's ratio and floor
  differ from the defaults, the second bench is not counted at a release, mutant survivors are
  argued only, the ECO's link pin order is the project's, and DRC is sampled.


===========
Release 1.4
===========

Release 1.4 of ``demod`` is commit 953950a. It is the base and the ECO revision laid out again from RTL that takes the bin's turn
out in the tracker, bounds the restarts of the peak search and waits after a packet end before
the next sync. The base is built from the RTL and the ECO revision by ``eco/eco.tcl`` on the
base's routed database, as in release 1.3, and each netlist is proved against the RTL. Both
revisions were laid out from the inputs of commit 87331be on the die of release 1.3 with a core
margin of 1.62 um, and a clean-clone ``make signoff`` of that commit ended SIGNOFF PASS on both
configurations (runs/, Bin turn in the tracker). Later commits changed documents only.

What changed
============

* The NCO no longer carries the bin's offset, so the history keeps the search's view of the
  signal and the metric no longer falls before the true peak once a packet has synced. The
  carrier word holds the packet's bin, and the input stage turns a copy of each new symbol back
  by the bin's turn over one symbol for the tracker's differential product (specification, Input
  stage and Tracker; design review, T1).
* Restarts stop 252 samples after the first sync word, so a chain of restarts that a wrong DC
  step drives ends there (T2).
* After a packet end a sync waits 61 samples, so that a sidelobe of the packet's own access code
  cannot start a packet on its tail (T3 to T5).
* The turn table has an entry for each value of its 3-bit index, which the equivalence proof of
  the placed netlist needs. The core margin is 1.62 um, so the larger netlist starts at 47.95 %.
* In the model's sweeps at port amplitude 200, 0.56 % of the 8-PSK decisions are wrong at bin
  centres and 2.99 % at bin edges (0.47 % and 3.30 % in release 1.3). In the trains of the sync
  sweep, false packets fell from 110 to 4 and those on a packet's own tail from 100 to 3.
* Setup is +27.2 ps at SS in both revisions, hold +7.4 ps (base) and +8.4 ps (ECO) at FF, and the
  power at the workload 109.7 mW. The synthesized netlist has 67,894 cells.

What was run
============

The model's tests and the sync, 8-PSK and early-late sweeps of the specification. On a clean
clone of 87331be, ``make layouts`` and then ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS
on both configurations (28 checks for the base, 29 for the ECO revision), every own check passing,
make's exit status 0, and then ``make views``, ``make hold-buffers`` and ``make pictures-routed``
on the same layouts. An earlier clean clone of the same RTL on the core margin of 2.025 um also
ended SIGNOFF PASS, but its start utilization (48.2250 %) and its equivalence proof failed, which
2356fc1 and 87331be mend. The clone of 87331be, pulled to 953950a (documents only, so no stage
was redone), then ran ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS on both
configurations (29 checks for the base, 30 for the ECO revision, each with its recorded figures
matched, 23 of 23), every own check passing, make's exit status 0, in 62 minutes. Continuous
integration (``.ci/run`` with an empty HOME) passed on another clean clone of 953950a.

What stays open
===============

* A crossing far ahead of the peak in a window full of signal still ends the search early (35 of
  600 packets with random bits straight ahead kept a last sync word more than 2 samples early).
* A restart from the 17th sample after the first sync word keeps the DC step of the fit before
  it, and a sync soon after a packet end fits its DC on samples taken with the estimate held.
* The wait of 61 samples misses an access code that ends inside it, after a false packet or a
  packet whose length field exceeds it. At some bin edges the word's own metric peaks 3 samples
  early.
* The bin-edge target of 1.5 % for 8-PSK is missed (2.99 % in the model's sweep).
* The clean d8psk case has 2 wrong decisions of 480 (0 in release 1.3), on a channel whose fitted
  DC is 36 LSB off in both designs.
* False syncs at the default ratio, as in release 1.3. The sync sweep's derivation gives a ratio
  of 188 and a floor of 126 against the defaults of 189 and 110.
* Five mutants survive (11, 15, 97, 99 and 102), argued by reasoning on the RTL (design review,
  C7 and R17, and the README for 102), not killed by a test.
* The directed runs ``zero_length`` and ``search_end`` are a second bench, which a release run
  does not count. The testbench allows the first symbol word 2 to 5 samples after the access
  code, where the interface gives 2 to 6.
* Global routing ends with 416 tracks over capacity on 401 edges (94 in release 1.3), routed with
  no violation.
* The link controller's pin order for the ECO revision has not been given. DRC is sampled and the
  SRAM views are typical only, as the command notes.


===========
Release 1.3
===========

Release 1.3 of ``demod`` is commit 92b2445. It is the base and the ECO revision laid out again
from RTL that carries the carrier loop's pull-in rule for differential 8-PSK and the repairs made
since release 1.2, on a die of 344.088 x 229.500 um. The base is built from the RTL and the ECO
revision by ``eco/eco.tcl`` on the base's routed database, as in release 1.2, and each netlist
is proved against the RTL. No functional ECO is part of the release. The carrier revisions,
which applied the pull-in rule by an ECO to the routed databases of release 1.2, are no longer
built. Their scripts, patches and sign-off configurations stay in ``eco/carrier/`` and run at
commit 04ebb8f. The layouts are built from the inputs of commit 1fcdd39; later commits changed
the die-width goal and documents only.

What changed
============

* The carrier loop pulls in the residual of a bin edge during the first eight 8-PSK symbols
  after each sync word (specification, Carrier pull-in). The d8psk and d8psk_edge cases are
  written under this rule, and ``make signoff`` and continuous integration cover the base and
  ECO configurations only.
* The early-late loop is repaired (design review, C1 and C2). An earlier phase is taken on the
  on-time sample after its symbol word and a later one on the late sample, so every symbol gets
  one word. The step of one sample is ``min(E >> 4, 32)``, so no single sample moves the phase.
  For 8-PSK, ``E = max + 3/8 min`` of the differential product's parts follows the envelope, and
  ``el`` leaks by ``el >>> 4`` on each early or late sample.
* The sync is repaired. The peak search runs until 12 symbols after the last sync word, a sync
  needs the window's oldest and newest segments to reach 1/16 and 1/32 of the metric, a restart
  from the 17th sample after the first sync word on keeps its DC step, a packet of length 0 ends
  after 4096 symbols, and a packet ends no earlier
  than 12 symbols after its last sync word, after which the channel can sync at once
  (interface, Words). The default ratio is 189 and the floor 110.
* Every core reset is reported to the bus side, and a read in the first cycle after a one-edge
  bus reset returns the reset values (interface, Resets).
* Synthesis builds the speed netlist alone, and the outline grows by one row to 344.088 x
  229.5 um so that the larger netlist starts within the utilization bound.
* In the model's sweeps at port amplitude 200 (specification, Tracker), 0.47 % of the 8-PSK
  decisions are wrong at bin centres and 3.30 % at bin edges. In the sync sweep the last sync
  word lies within one channel sample of the end of the access code for 96 % of 8,000 packets
  and within 2 samples for all that synced.

What was run
============

The model's tests and the sync, 8-PSK and early-late sweeps of the specification. On a clean
checkout of 1fcdd39, ``make signoff``: SIGNOFF FAIL on both configurations on ``goals`` alone
(the own die-width goal, corrected in bf9d028), every other check and every own check passing.
On a clean checkout of 28b2613, ``make signoff SIGNOFF_FLAGS=--record`` with the layouts rebuilt:
SIGNOFF PASS on both configurations (28 checks for the base, 29 for the ECO revision), every own
check passing, with setup +15.6 ps at SS, hold +6.9 ps at FF, power 108.0 mW, a start at
48.0743% and 66,630 cells after synthesis. The same checkout, pulled to 92b2445 (documents
only, so no stage was redone), then ran ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS on
both configurations (29 checks for the base, 30 for the ECO revision, each with its recorded
figures matched, 23 of 23), every own check passing, make's exit status 0, in 62 minutes.
``runs/2026-12-21-release-1.3.rst`` records the carrier revisions, which the build no longer
makes.

What stays open
===============

* The bin-edge target of 1.5 % for 8-PSK is missed (3.30 % in the model's sweep), mostly from
  the DC that the fit leaves at a bin edge.
* False syncs at the default ratio: random GFSK data syncs a searching channel on 0.112 % of
  samples at amplitude 58 (``NUM_BINS`` = 4), and a false sync can cost the next packet
  (specification, Known properties). The sync sweep's derivation gives a ratio of 188 and a floor
  of 126 against the defaults of 189 and 110.
* The link controller's pin order for the ECO revision has not been given.
* Four mutants survive (11, 15, 97 and 99), each argued in the design review (C7 and R17) by
  reasoning on the RTL, not killed by a test.
* The directed runs ``zero_length`` and ``search_end`` are a second bench, which a release run
  does not count. By the main bench alone, the sign-off of 28b2613 gave 98.8 % of lines, 96.9 %
  of branches, and 93.3 % of the whole mutant draw and 90.0 % of the control draw killed.
* The testbench allows the first symbol word 2 to 5 samples after the access code, where the
  interface gives 2 to 6.


===========
Release 1.2
===========

Release 1.2 of ``demod`` is commit 51a2ee3. It keeps the RTL and the synthesis settings of commit
e2f859c, the 3:2 die of release 1.1 and its floorplan, and repairs hold at its causes. Both
revisions are laid out again and signed off. ``make`` builds both from a clean checkout,
``make views`` their hand-off views, and ``make signoff`` signs both off.

What changed
============

* The hold margin is set from the measured gap between the flow's hold slack and sign-off's at
  FF: 13 ps in place of 20 (specification, Hold repair). The flow's wire estimates follow the
  extraction rules that sign-off uses, which narrowed that gap, and repair takes on only the
  endpoints that miss the margin.
* Once the clock tree is built, each scan chain is ordered again by clock leaf between its
  unchanged ends. Links across leaves fell from 4,926 to 945.
* Hold buffers that would leave a path under 60 ps of setup slack are moved to the short path.
* Hold buffers fell from 10,638 to 2,186 in the base (495 on scan inputs). Cells fell from 79,692
  to 70,583, cell area from 10,778.0 to 10,000.2 um2, the utilization at the end from 50.07% to
  49.06%, and the power at the workload from 110.5 to 108.5 mW.
* Setup is +21.7 ps and hold +8.2 ps in both revisions (+32.2 and +14.8 ps in 1.1). clk_core
  skew is 64.5 ps at SS (72.9 ps in 1.1).
* The ECO script repairs to 8 ps on its own extraction and adds no hold buffer on the new base.
* The testbench is locked to the specification's copy.
* The review table's mutant numbers are matched to the release runs' numbering.

What was run
============

On a clean checkout of 51a2ee3: ``make signoff`` end to end, which built both revisions, ran
``signoff run`` on ``signoff/demod.toml`` and ``signoff/demod_eco.toml`` and every own check of
each (the four-state reset runs, the Vt mix, the scan shift through every chain, the end-of-flow
utilization and the clock report, and for the ECO revision the equivalence proof of its netlist
against the RTL). ``signoff run --release`` ran on each configuration in a folder of its own,
each started once its layout was built and while ``make signoff`` signed off the other parts.
CI (``.ci/run``) passed on another clean checkout of 51a2ee3. The layouts of both revisions equal,
in DEF and netlist, those on which ``make views`` built the hand-off views and the runs that
renewed ``runs/signoff.csv``. The outcome of each run is in ``runs/2026-12-21-release-1.2.rst``.

``make signoff`` ended with rc 0: SIGNOFF PASS on both configurations (29 checks for the base, 30
for the ECO revision with its frozen check), and every own check passed on both layouts. Both
``--release`` runs ended SIGNOFF PASS, with the recorded figures matched (18 of 18 each).

What stays listed
=================

* Differential 8-PSK at bin edges: 3.58% of the decisions wrong in the model's sweep.
* Random GFSK data reaches the threshold in 0.036% of samples at amplitude 58.
* Five mutants survive (10, 15, 97, 99 and 110). Four are argued in the review table. Mutant 10,
  the tracker write buffer's enable stuck at 1, has no argument and needs a better test, which
  needs the locked testbench opened. The sign-off command refuses a pending row for it, since its
  check passes, so it is listed here and in the README.
* Global routing ends with 342 tracks over the adjusted capacity (299 in 1.1), none short.
* The ECO's link pin order is the project's; the link controller's has not been given.
* The write data of the carrier and tracker macros carries 409 hold buffers: the carrier macro's
  clock gets no lead, and the tracker macro's feed gives only part of its lead.
* DRC is sampled, the SRAM views are typical only, and part of the RTL check's compare points
  rest on random cycles, as the command notes.


===========
Release 1.1
===========

Release 1.1 of ``demod`` is commit a63b615. It is release 1.0's design on a new die: the RTL and
the synthesis settings of commit e2f859c are unchanged, and both revisions are laid out again and
signed off on the 3:2 die of 343.818 x 229.230 um, at which the frozen netlist starts at 48.0%
utilization (52.4% on 1.0's die). ``make`` builds both revisions from a clean checkout,
``make views`` their hand-off views, and ``make signoff`` signs both off.

What changed
============

* The outline: a 3:2 die of 78,813.4 um2, which the specification's limits now hold, computed
  from the netlist of the second RTL freeze. The layout check holds the ratio, the area and the
  starting utilization (47.9% to 48.1%), counted as the floorplan step counts it.
* The floorplan, planned again from release 1.0's layout: wider pin channels (26 um), narrower
  west and east strips, taller gaps between the history rows, and the rows flipped so that each
  row's read data faces the free gap above it. Global routing now ends with 299 tracks over
  capacity, against 4,579.
* The specification gives the measured size of the frozen netlist, 69,149 placed instances at
  four bins, in place of the estimate of 50,000 (specification, Bins).
* Timing: setup +32.2 ps in both revisions (+3.6 and +5.4 ps in 1.0), hold +14.8 ps (base) and
  +15.4 ps (ECO) at FF. The ECO revision's ``out_ready`` path, 1.0's worst, is no longer among
  the five worst.
* The ECO script is unchanged. On the new base it adds 144 hold buffers and resizes 36 cells
  (0.18% of the base's instances), and keeps the clock tree cell for cell.

What was run
============

On a clean checkout of a63b615: ``make signoff`` end to end, which built both revisions, ran
``signoff run`` on ``signoff/demod.toml`` and ``signoff/demod_eco.toml`` and every own check of
each (the four-state reset runs, the Vt mix, the scan shift through every chain, the end-of-flow
utilization and the clock report, and for the ECO revision the equivalence proof of its netlist
against the RTL). Beside it, ``signoff run --release`` ran on both configurations, each in a
folder of its own and started as soon as its layout was built. ``make views`` ran on another
clean checkout of a63b615, and CI (``.ci/run``) on a third. The outcome of each is in
``runs/2026-12-20-release-1.1.rst``.

``make signoff`` ended with rc 0: SIGNOFF PASS on both configurations (29 checks for the base, 30
for the ECO revision with its frozen check), and every own check passed on both layouts. Both
``--release`` runs ended SIGNOFF PASS, with the recorded figures matched (18 of 18 each).

What stays listed
=================

* Differential 8-PSK at bin edges: 3.58% of the decisions wrong in the model's sweep.
* Random GFSK data reaches the threshold in 0.036% of samples at amplitude 58.
* Five mutants survive (10, 15, 97, 99 and 110 in the release runs' numbering), argued
  equivalent in the review table under earlier numbers, not killed.
* 10,638 hold buffers in the base (8,841 on scan inputs) and 10,782 in the ECO revision.
* 299 tracks of global-route overflow with no edge short of tracks, and 0 router violations.
* The ECO's link pin order is the project's; the link controller's has not been given.
* DRC is sampled, the SRAM views are typical only, and part of the RTL check's compare points
  rest on random cycles, as the command notes.


===========
Release 1.0
===========

Release 1.0 of ``demod`` is commit e2f859c. It holds both revisions of the block: the base, with
the link to the link controller on the east edge, and the ECO revision, with the link on the
south edge near its east end and the B0 stepping's budgets (470 ps at the channelizer, 518 ps at
the link), made by ``eco/eco.tcl`` on the base's routed database. ``make`` builds both from a
clean checkout, ``make views`` their hand-off views (routed database, GDS, LEF abstract, Liberty
at SS, TT and FF, netlist, SPEF at each corner and the SDC of each mode), and ``make signoff``
signs both off. The later commits change only the documents and the run records.

What was run
============

On a clean checkout of e2f859c: ``make gds eco``, then ``signoff run --release`` on
``signoff/demod.toml`` and on ``signoff/demod_eco.toml``, and every own check of
``make signoff``: the four-state reset runs, the Vt mix, the scan shift through every chain, the
end-of-flow utilization, the clock report, and for the ECO revision the equivalence proof of its
netlist against the RTL and the same checks on its layout. The two sign-off runs ran side by
side rather than one after the other as ``make signoff`` runs them. The outcome of each is in
``runs/2026-12-20-release-1.0.rst``.

Both sign-off runs ended SIGNOFF PASS (29 checks for the base, 30 for the ECO revision with its
frozen check), and every own check passed on both layouts.

What is closed
==============

* Differential 8-PSK decodes the clean d8psk case without a wrong decision, from a DC estimate
  that is fitted against the reference at each sync (specification, DC fit at the sync).
* The ECO revision changes 128 instances (0.16% of the base's, against 2%), keeps the clock tree
  cell for cell and every flop on its leaf and chain, and is proved equivalent to the RTL.
* The reviews' findings R1 to R27 each have a fix or a stated reason and a covering test or run
  (design review).

What stays listed
=================

* Size: the block places 69,889 cells against the planned 50,000 and starts at 52.3% on the
  frozen outline, because the DC fit added about 23,000. Three bins would come nearer but fail
  the d8psk case (6 of 480 decisions wrong).
* Setup margin: +3.6 ps in the base (the window energy's square root) and +5.4 ps in the ECO
  revision (``out_ready`` through four hold buffers of the base), against +17.5 ps before the DC
  fit. Both meet the period.
* Differential 8-PSK at bin edges: 3.58% of the decisions wrong in the model's sweep.
* Random GFSK data reaches the threshold in 0.036% of samples at amplitude 58.
* Mutants 13, 96, 98, 108 and 109 are argued equivalent, not killed.
* About 12,400 hold buffers, most on scan inputs, and 4,579 tracks of global-route overflow with
  no edge short of tracks.
* The ECO's link pin order is the project's; the link controller's has not been given.
* DRC is sampled, the SRAM views are typical only, and part of the RTL check's compare points
  rest on random cycles, as the command notes.
