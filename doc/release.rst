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
