Release 1.3 candidate: carrier pull-in for 8-PSK, by ECO on both routed revisions
=================================================================================

Release 1.2 loses 3.58% of the differential 8-PSK decisions at bin edges in the specification's
sweep, against 0.49% at bin centres. At a bin edge the carrier is up to 20 kHz off after the sync,
and the loop's step ``e >>> 6`` grows with the square of the signal level, so at port amplitude
200 it moves ``nco_freq`` by about one unit a symbol against a residual of 328 units. We changed
the loop rule for 8-PSK alone and made the change as a late change on the closed layouts: an RTL
patch, the same edits on the released synthesized netlist, and one script on the routed database
of the base and of the ECO revision. Release 1.2's RTL, synthesis settings, floorplan and routed
revisions are unchanged, and its synthesized netlist and base DEF rebuild byte for byte.

The sweep figures come from ``model/psk_sweep.py --rules`` (``doc/generated/psk_rules.rst``).
The layouts, sign-off runs and checks below ran on the working tree of this record's commit and
the commits before it, on a new machine from an empty build folder. The release run (``make signoff`` on a clean checkout,
then ``signoff run --release`` on each configuration) was not run, so release 1.3 is not yet made.

Loop rule
---------

The candidates were judged on the specification's 8-PSK sweep (24 packets a row) at port amplitude
200. Centres and edges are the wrong decisions in percent.

::

    rule                                                   centres   edges
    released, e >>> 6                                        0.49     3.58
    e >>> 1 for every 8-PSK symbol                           0.71     3.00
    e unscaled for the first 8 symbols, then e >>> 6         0.70     3.19
    (e x 2^7) >>> L for every 8-PSK symbol                   0.71     2.92
    (e x 2^8) >>> L for 8 symbols, then 2^5                  0.62     2.83
    (e x 2^7) >>> L for the first 8 symbols (chosen)         0.58     3.18

``L`` is the position of the highest set bit of ``|re| | |im|``. The chosen rule is the only one
that keeps the centres under 0.6%, and it needs no register. At amplitudes 58 and 233 it is lower
at the edges than the released loop (27.30 against 27.69%, 2.29 against 3.11%) and within 0.2
points at the centres (21.96 against 21.78%, 0.41 against 0.29%). The edge target of 1.5% is
missed. With the NCO set to the true offset from the second symbol on, the model still decides
2.24% of the edge steps wrong, and with the released loop but the true DC written at the sync only
0.26%: the DC that the fit leaves at a bin edge, turned by the NCO, costs most of the decisions.

The bench's bin-edge case ``d8psk_edge`` (16 channels, edges at -40, 0 and +40 kHz, amplitude 200
on even channels and 58 on odd ones, the test noise) decides 49 of 480 steps wrong under the
pull-in rule and 57 under the released one. The clean ``d8psk`` case has no wrong decision under
either rule, and under the pull-in rule one step is decided by no word (review finding C1). GFSK
cases are unchanged, since the rule applies to 8-PSK alone.

Review
------

The rule was reviewed by a reader who had not designed it (design review, Review of the carrier
revisions). Of its seven rows, C3 to C6 were fixed in the sweep, the case notes, the build and the
specification. C1 (a symbol skipped when the early-late loop moves the sampling phase earlier)
and C2 (the early-late step grows with the square of the level, and above amplitude 262 ``p0``
runs away) are faults of the base that hit both rules alike, and stay open. C7 argues mutant 10
equivalent in function, and the kill run now sends a commit storm that covers the argument's
cases.

The ECO
-------

The cone script found 16 changed end points, ``u_tracker.carrier15[31:16]`` (``nco_freq``), among
22,100 compared, and 5,282 that synthesis rebuilt with the same simulated function. Their new cone
has 636 cells read from 111 register outputs. The netlist edit took the released synthesized
netlist from 65,536 to 66,046 cells, 126 dead cells swept. The layout script on each revision
(``6_0_carrier.log`` of the flow's logs):

::

    carrier revision (from the base)
    Cone cells added: 636, dead cells swept: 192, unloaded cells kept: 0
    ECO worst slack: setup 14.2 ps, hold 8.1 ps
    ECO instances: 1277 added, 1 moved, 1278 in all, 1.81% of 70602 starting instances (bound 2%, 1412)
    ECO instances resized in place: 1, removed: 192 (dead cells swept: 192)
    ECO hold buffers added: 0 ()
    ECO flops added, moved or resized: 0
    ECO pins moved: 0
    ECO clock-net instances changed: 0 of 941, clock nets with other pins: 0 of 943
    ECO router violations: 0

    ECO carrier revision (from the ECO revision)
    ECO worst slack: setup 14.2 ps, hold 8.2 ps
    ECO instances: 1114 added, 0 moved, 1114 in all, 1.58% of 70602 starting instances (bound 2%, 1412)
    ECO instances resized in place: 0, removed: 192 (dead cells swept: 192)
    ECO hold buffers added: 0 ()
    ECO flops added, moved or resized: 0
    ECO pins moved: 0
    ECO clock-net instances changed: 0 of 941, clock nets with other pins: 0 of 943
    ECO router violations: 0

The instances by cell type are in the same logs. Grouped by kind and Vt:

::

                                 carrier                ECO carrier
                                 added  moved  removed  added  moved  removed
    buffers and inverters, LVT     114      1       28     75      0       28
    buffers and inverters, SLVT    385      0       35    426      0       35
    logic, LVT                      59      0       59     34      0       59
    logic, SLVT                    719      0       70    579      0       70

The moved instance is ``hold12159``, a hold buffer of the base that the repair took from BUFx2 to
BUFx4 and moved 54 nm. The cone comes from synthesis unbuffered and at its smallest sizes, placed
at the mean of its neighbours, and reads -603 ps on global routes before its repair, which takes
it to +2.9 ps against a 20 ps margin with 469 buffers and resizing, most of it to SLVT. The
picture ``doc/images/demod_carrier_eco.png`` shows the cells: most sit between the two eastern
history columns of the middle row, beside the tracker.

At sign-off (SS, ``func``) the worst path through the changed logic runs from ``u_tracker.im14[2]``
to ``u_tracker.carrier15[30]`` at +45.2 ps in the carrier revision and to ``carrier15[31]`` at
+25.4 ps in the ECO carrier revision. The worst path of each revision lies elsewhere, as in 1.2.

Proof
-----

Sign-off's ``equiv`` compares each routed netlist with the edited synthesized netlist, and its
``rtl`` check that netlist with the patched RTL (982 of 30,537 compare points rest on random
cycles, ``u_ahb.hrdata`` and more, outside the change). The project's own proof goes through three
steps, since no direct proof finished:

::

    patched RTL      -> netlist built like the released one (stages)   EQUIVALENT, 2 min
    that netlist     -> edited synthesized netlist                     INCONCLUSIVE, 39 points open
    edited netlist   -> routed carrier netlist                         EQUIVALENT, under 1 min

The netlist built like the released one is a second synthesis of the patched RTL, which follows
the released run's record of its operator choices (432 of 507 operators built as then). It serves
the proof alone; the cone comes from the plain synthesis. The middle step's open points all lie
in the DC fit's ``scaled16``, whose products synthesis built in another form than in the released
netlist, after 900 s in ``make carrier-checks`` and after 1,800 s in a trial. Until that step
closes, ``make carrier-checks`` fails.

The direct proof of the edited netlist against the patched RTL ended INCONCLUSIVE after 2,400 s
with the stages of the plain synthesis of the patched RTL (open points in the DC fit's products),
of the released synthesis, of both, and of a synthesis built like the released one (open points in
the correlator's ``piece_grid``). The plain synthesis against the edited netlist ended
INCONCLUSIVE after 1,800 s with 133 open points, all in the DC fit's ``cross15``.

Sign-off
--------

::

    SIGNOFF PASS demod_carrier: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demod_eco_carrier: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       3 of 3 items passed (both, against the starting routed DEF)
    PASS  bench        16 of 16 items passed (FIGURE d8psk_edge_wrong 49)
    PASS  mutants      survivors 10, 15 (all) and 97, 99, 110 (control); 102 set aside (both)

The survivors match the review table: 15, 97, 99 and 110 are argued in row R17, and 10 in row C7.
Both runs wrote their figures with ``--record``. The released configurations ran again with this
branch's testbench, whose kill run now sends the commit storm, on layouts that equal release 1.2's
in DEF (base ``47c9ff40``, ECO revision ``c38b7708``, first eight hex digits of SHA-256):

::

    SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demod_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed (both)
    PASS  mutants      survivors 10, 15 (all) and 97, 99, 110 (control) (both)

Own checks and views
--------------------

After the base had been built again (see Status), ``make carrier-checks`` and
``make eco-carrier-checks`` ran on the same layouts:

::

    carrier:     xstate 12874 checks, 0 failures (RTL and netlist, out_ready 0 and 1)
                 scan shift: 8 chains, 1024 bits checked, 0 failures
                 SLVT share 13.62%, utilization 49.20%
                 clk_core all sinks 229.1 to 293.5 ps, skew 64.5 ps; hclk skew 6.1 ps: PASS
                 proof steps: EQUIVALENT, INCONCLUSIVE (39 points, 900 s), EQUIVALENT   rc 2
    ECO carrier: scan shift: 8 chains, 1024 bits checked, 0 failures
                 SLVT share 13.51%, utilization 49.18%
                 clock report as the carrier revision: PASS
                 proof, edited netlist against the routed netlist: EQUIVALENT       rc 0

``make views-carrier views-eco_carrier`` passed its check. The port slack of the views is within
0.7 ps of release 1.2's (channelizer +175.3 and +81.0 ps at SS, hold at least +11.7 ps at FF).
CI (``.ci/run`` with an empty HOME) passed on a clean clone of commit 0bad301 in 31 minutes, with
the carrier configuration's ``design`` and ``bench`` checks among its steps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (1.2)
     - Carrier
     - ECO revision (1.2)
     - ECO carrier
   * - Wrong 8-PSK decisions at bin edges, sweep at 200
     - 3.58%
     - 3.18%
     - 3.58%
     - 3.18%
   * - ``d8psk_edge``, wrong of 480
     - 57 (model)
     - 49
     - 57 (model)
     - 49
   * - Setup, SS (sign-off)
     - +21.7 ps
     - +21.6 ps
     - +21.7 ps
     - +21.6 ps
   * - Hold, FF (sign-off)
     - +8.2 ps
     - +8.2 ps
     - +8.2 ps
     - +8.2 ps
   * - Cell area (sign-off)
     - 10,000.2 um2
     - 10,110.4 um2
     - 10,000.2 um2
     - 10,095.7 um2
   * - Power at the workload
     - 108.46 mW
     - 108.79 mW
     - 108.46 mW
     - 108.76 mW
   * - Synthesized cells (sign-off)
     - 65,517
     - 66,027
     - 65,517
     - 66,027

The change costs 0.3 mW of power and about 100 um2 of cell area on either revision.

Later proof jobs
----------------

A second round of jobs tried to close the proof; none did. The verdict lines are in
``tools/logs/carrier_equivalence.txt`` and the jobs in ``tools/README.rst`` (Equivalence). All ran
with 7 threads on the same netlists as above.

::

    job                                                               budget   verdict, open points
    released RTL -> released synthesized netlist, released stages     2,400 s  EQUIVALENT in 52 s
    patched RTL (reference renumbered) -> edited netlist,
      released stages                                                 2,400 s  INCONCLUSIVE, 142
      released and plain stages                                       2,400 s  INCONCLUSIVE, 106
      released and plain stages, middle netlists named apart         3,600 s  INCONCLUSIVE, 157
    like-built netlist -> edited netlist, no stages                   5,400 s  INCONCLUSIVE, 39
      stages of the like-built and of the released synthesis          5,400 s  INCONCLUSIVE, 39

The first line is a control: with the released reference and netlist the released stages carry the
whole proof. With the patched reference, whose internal names a trial script renumbered to those of
the released reference, the same stages decide every compare point but 16, the bits of the changed
cone (``u_tracker.carrier15[31:16]``, 636 cells that read 111 registers); the search that then
takes over does not finish the DC fit's products. Adding the stages of the plain synthesis, which
built the cone, does not help: the equivalence tool takes a second stage set only once its middle
netlists are named apart, and then leaves the same 16 points to the search. The middle step of the
chain leaves the same 39 points of ``scaled16`` open after 5,400 s as after 1,800 s. An earlier
reading of this record's jobs, that the numbering of the patched reference kept registers of the DC
fit from their partners, was wrong: the same registers are listed without a partner after the
renumbering too.

Two other routes were tried outside the flow and are not part of the project:

* Open tools as a stand-in for the middle step, which the equivalence tool was seen to fail at: a
  miter of the like-built and the edited netlist with every register, clock gate and SRAM cut to
  ports by name (Yosys), checked combinationally by ABC. ``&cec`` reduced the miter from 353,415 to
  about 11,800 AND nodes, the DC fit's products, and had not decided them when its 1,800 s ran
  out; ``iprove`` ran out at 2,400 s; the arithmetic checker ``&acec`` stopped on an assertion on
  the miter with one output for each compared bit.
* A proof in two parts, cut at the data inputs of the 16 changed bits: the whole design with those
  inputs taken from a new port and the registers that the cone reads shown on another, and the cone
  alone. The equivalence tool then leaves its stages out, because the stage netlists lack the new
  ports, so the first part would rest on the search alone, which did not finish the DC fit in the
  jobs above. It was stopped after about 90 s.

So the project's own proof stays open. The released stages carry it everywhere but through the
changed cone; a stage set that leads through the edited netlist's cone, or stage netlists with
the cut's ports, would be the next step.

Testbench summary
-----------------

Commit 7c9e2cc makes the carrier testbench's d8psk run print the errors of its own case
(``case d8psk: 0 errors``) before it loads the bin-edge case, since the run's summary line names
the case loaded last. ``signoff run signoff/demod_carrier.toml --only design,bench`` passed with
the change (``FIGURE d8psk_edge_wrong 49``), and both carrier configurations were signed off again
on that commit:

::

    make signoff-run-demod_carrier SIGNOFF_CORES=4 and make signoff-run-demod_eco_carrier
    SIGNOFF_CORES=4, side by side, working tree of 7c9e2cc
      SIGNOFF PASS demod_carrier: 30 passed; not applicable: antenna, rebuilt, levels, faults
      SIGNOFF PASS demod_eco_carrier: 30 passed; not applicable: antenna, rebuilt, levels, faults
      PASS  record       19 of 19 items passed (both, against runs/signoff.csv)
      setup +21.6 ps, hold +8.2 ps, power 108.78 and 108.76 mW, FIGURE d8psk_edge_wrong 49
      mutants: survivors 10 and 15 of the whole draw, 97, 99 and 110 of the control draw

The figures equal those recorded before the change; the record check, which the first runs of these
configurations could not make since they wrote its rows, now passes on both. CI (``.ci/run``,
empty HOME) passed on a clean clone of 7c9e2cc in 33 minutes.

Status
------

Not run or not met here:

* The release run: ``make signoff`` on a clean checkout and ``signoff run --release`` on each of
  the four configurations.
* The middle step of the own proof, so the chain from the patched RTL to the routed netlists is
  not closed by the project's own tool; sign-off's ``equiv`` and ``rtl`` pass.
* The 1.5% edge target (3.18% at amplitude 200), for the cause above.
* Review findings C1 and C2, faults of the base's early-late loop.
* The first sign-off run of the carrier configuration was ended from outside after 13 minutes
  and run again in full; the figures are those of the second run.
* An error in the first version of the carrier checks synthesized the base again from the patched
  RTL and laid out its floorplan; the base was built again from the released RTL before the
  checks and views below, and its DEF was compared with the one signed off.
