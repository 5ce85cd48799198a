Peak search over the packet, kept peak after a packet end, DC fit of held positions
===================================================================================

Release 1.4 still went wrong when a packet followed other signal. A crossing far ahead of the
peak, on a sidelobe of the word or on random data ahead of it, ended the 12-symbol search before
the peak. A wrong DC step held in the window drove chains of restarts up to the bound of 252
samples, and the chain cost the next access code. The fit modelled the running average's movement
for every window position, also for those taken with the estimate held, either after the first
sync word (so a restart from the 17th sample on kept the step before it) or while the packet
before was tracked. This record covers the repair, the candidates tried on the bit-true model,
the review and the layout.

Candidates
----------

All runs are of the bit-true model at the test level (noise sigma 4, DC up to 40 per part) with
Bluetooth sync words of random LAPs at bin centres and edges, at ``NUM_BINS`` 4 and 7, on one
channel: 120 scenes each after noise, after 80 random bits of the same transmitter, after a packet
of the same word, and silence trains of nine packets 10 symbols apart (2,880 packets in all, the
scenes of ``model/signal_sweep.py``).

* A far search in track, until ``fill`` reached 252, with the whole sync rule for restarts after
  12 symbols, brought packets more than 2 samples off from 57 to 39. The rest were false packets
  that covered the word, or whose end put the word's peak into the 61-sample wait.
* The wait replaced by the kept peak (a sync before the window is clear must beat the packet
  before's peak), with the far search over the whole packet: 57 to 2 off, and the silence trains
  of LAP 0x5e9984 at ``NUM_BINS`` 7 from 64 of 216 off to 2.
* A tie rule that restarts on a metric within 1/64 of the peak, for the word whose own metric
  peaks 3 samples early at a bin edge (LAP 0xa7deff at +40 kHz): 13 to 4 of 24 runs at -3, but it
  moved every packet later and made more restarts late, and the DC of other runs worse. Dropped.
* A restart that requires the effective threshold from the 17th sample on, against chains: no
  change once the fit was exact, so dropped.
* The fit with a mask of the moving positions (those from ``held`` to ``limit``) and the old step
  taken out of the held-on positions: estimates more than 58.7 LSB off at amplitude 200 from 31 to
  8 of about 1,990, and LAP 0x92a32d (``NUM_BINS`` 7, 8-PSK) from 10 to 1 of 24 runs. Rounding
  ``held`` to whole segments ruined the early restarts (all 216 silence-train packets of LAP
  0x10083d beyond the bound), and rounding ``limit`` cost 47 more 8-PSK decisions; both dropped.

Unbounded, the far rule restarted 8 of 640 GFSK packets of 1,000 symbols (random 64-bit words, the
loop sweep's kind) on their payload, and the end of a packet longer than the window, with a full
``fill``, let the packet's own tail start a false packet. The kept peak now also holds for 60
samples after a packet end, and the far search first ended at 160 symbols.

Review
------

An independent review (design review, peak search over the packet, U1 to U5) found on the model:
far restarts within 160 symbols on 3 of 720 long weak packets (130 and 146 symbol words dropped),
a false packet on the tail of 2 long weak packets inside the 60-sample wait, with a metric just
above the kept peak, and a DC step that ran away to 185 LSB when near restarts followed a far
restart with ``fill`` at 256. The repair:

* The kept-peak sync needs the far rule's margin of an eighth.
* A far restart starts the packet afresh: ``fill`` and ``moved`` are cleared and the step holds only
  what the far restart adds.
* The far search ends at 96 symbols. At 64 symbols it lost 7 of 240 packets of 300 symbols whose
  false sync on 80 random bits ahead came 66 to 86 symbols before the word's peak; a false sync
  needs a window full of other signal, so 80 bits and 4 symbols ahead put it at most 84 symbols
  before the peak.

Model figures
-------------

The table of ``doc/generated/signal_sweep.rst`` for release 1.4 and for the repaired design (a
packet is missed when no packet has its last sync word within 40 samples before the end of its
access code, so a far crossing counts as missed):

============ ============= ============= ========================== ================
Kind         Missed        Off > 2       DC over 58.7 LSB (200)     8-PSK wrong
             1.4 / now     1.4 / now     1.4 / now                  1.4 / now
============ ============= ============= ========================== ================
noise        0 / 0         0 / 0         1 of 154 / 0 of 154        67 / 55
bits         11 / 0        0 / 0         3 of 154 / 1 of 159        140 / 109
packet       10 / 0        0 / 0         2 of 160 / 0 of 166        106 / 70
silence      37 / 3        1 / 0         51 of 1,496 / 10 of 1,512
============ ============= ============= ========================== ================

The 3 packets missed now are words at +80 kHz, the outer edge at ``NUM_BINS`` 4, whose metric
stays under the ratio in both designs. Over 8-PSK, 234 of 14,480 decisions are wrong against 313
of 14,160.

The 8-PSK sweep gives 252 wrong decisions of 8,640 at bin edges (2.92 %, 258 before) and 41 at
bin centres (0.47 %, 48 before). The clean d8psk case has 1 wrong decision of 480 (2 before).

Examples, 24 runs each at the test level:

===============================================  ============================  ================
Case                                             Release 1.4                   Now
===============================================  ============================  ================
4 bins, 0x10083d, +40 kHz, 233, silence trains   3 of 216 off (-121 to -130)   0
4 bins, 0x2d1676, +20 kHz, 58, 80 bits ahead     1 off (-197)                  0
7 bins, 0x3deaa2, -80 kHz, 233, 80 bits ahead    3 off (-170)                  0
7 bins, 0x5e9984, -20 kHz, 58, silence trains    64 of 216 off (-138 to +123)  0
7 bins, 0x92a32d, -80 kHz, 8-PSK, 80 bits ahead  10 over 58.7 LSB, 226 wrong   2 over, 32 wrong
4 bins, 0xcd8d25, 0 kHz, 8-PSK, 80 bits ahead    3 off (to -206)               0 off, 60 wrong
4 bins, 0xa7deff, +40 kHz, 8-PSK                 13 at -3                      13 at -3 (open)
4 bins, 0x88c967, +40 kHz, 8-PSK, 80 bits ahead  4 over 58.7 LSB               4 (open)
===============================================  ============================  ================

Testbench
---------

Five scene cases (far_crossing, early_settle, chained_restarts, dc_after_signal, late_restart_dc)
fail on the RTL and model of release 1.4, all but early_settle, whose scene 1.4 already handled.
The bench passes 16 of 16 items on the repaired RTL, and the extra runs zero_length and
search_end pass.

Layout and sign-off
-------------------

The RTL reads the tracker word in cycle 6, so that the fit's mask of moving positions is ready in
cycle 9. The first layout missed by 110 ps from the held count through the compare of the mask to
the window total in cycle 8; the mask is now registered in cycle 8 and the total added from two
halves in cycle 9. Synthesis swings by about a thousand cells with such changes (67,869 to 71,589),
and the core margin followed in whole rows: 1.08 um, then 0.945 um (342.198 x 227.610 um), where
the netlist starts at 48.08 %.

A clean clone of f2ae0e9 (core margin 0.945 um) built both layouts and ran ``make signoff
SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record``::

  SIGNOFF PASS demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS demod_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  ECO instances: 0 added, 0 moved, 0 in all, 0.00% of 77295 base instances (bound 2%, 1545)
  FAIL: SLVT share 33.15% is over the limit of 32%
  PASS: utilization 49.26%, within 48% to 59.5%
  clk_core  all sinks             8408     244.7     304.3     59.6  PASS
  hclk      all sinks              537     145.3     151.2      5.9  PASS

The own checks of the base and the ECO revision failed on the SLVT share, so make ended with
status 2; the bins7 run, the four-state reset and scan checks passed. Continuous integration's
``make test`` on another clean clone of the same code then failed in ``make check-layout``, which
counts the start at 48.1588 % against a row area of 77,783.0 um2, while the floorplan step had
reported 48.09 %. Commit 3a1a6b4 moved the margin to 0.81 um, where the check counts 47.9992 %. The
flow's layout on that margin has 27.76 % SLVT and a setup slack of +6.2 ps by the flow's own
estimate; it has not been through sign-off. The views, hold buffers, overflow and pictures were not
made for these layouts.

============================= ===================== ==========================
Figure                        release 1.4 (87331be) this RTL (f2ae0e9)
============================= ===================== ==========================
cells after synthesis         67,894                71,449
setup at SS (func)            +27.2 ps              +47.1 ps
hold at FF                    +7.4 ps               +7.5 ps
power at the workload         109.7 mW              112.0 mW
cell area                     10,409 um2            10,855 um2
clk_core insertion, skew      231.1 to 298.5, 67.4  244.7 to 304.3, 59.6
hclk insertion, skew          135.8 to 144.2, 8.3   145.3 to 151.2, 5.9
SLVT share                    15.88 %               33.15 % (missed)
start, check-layout           47.9525 %             48.1588 % (missed)
utilization at the end        49.10 %               49.26 %
ECO instances                 1 added, 0 moved      0 added, 0 moved
mutants, all and control      93.3 %, 85.0 %        96.7 %, 90.0 %
branch coverage               96.4 %                96.6 %
============================= ===================== ==========================

The working checkout (build cache, not a clean clone) then ran ``make signoff SIGNOFF_CORES=7
SIGNOFF_FLAGS=--record`` on the 0.81 um layouts of 3a1a6b4: SIGNOFF PASS demod (28) and demod_eco
(29), every own check passing, make status 0, setup +11.9 ps at SS, hold +4.6 ps at FF, 112.0 mW,
SLVT 27.76 %, utilization at the end 49.10 %, clk_core 233.4 to 298.4 ps (skew 65.0). Its figures
are those of ``runs/signoff.csv``.

Not done: a clean-clone sign-off of the 0.81 um layout, the cause of the larger SLVT share (the flow's repair
on the 0.945 um core; the 0.81 um core stays under the limit), the views, the hold-buffer count,
and a ``--release`` run.
