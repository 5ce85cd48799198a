Bin turn in the tracker, restart bound and the wait after a packet end
======================================================================

After the peak-search repair of 1da6ef6 the sync still went wrong after other signal. Every
sample taken after a first sync word entered the history turned by the NCO at the bin's offset,
while the correlator kept applying each bin's ramp to those positions, so the metric fell before
the true peak and a window that still held the packet before chose its bin and fitted its DC on
turned samples. A channel could also sync again on the sample after a packet end, on a sidelobe
of the packet's own access code, and nothing bounded a chain of restarts. This record covers the
change and the candidates that were tried and dropped on the bit-true model.

Candidates
----------

All runs are of the bit-true model at the test level (noise sigma 4, DC up to 40 per part),
Bluetooth sync words of random LAPs at bin centres and edges, 150 packets of each kind at
``NUM_BINS`` 4 and 7. A packet follows 70 to 80 symbols of noise (noise), 80 random GFSK bits of
the same transmitter straight ahead of its four symbols (bits), or a packet of the same word with
44 random symbols that ended 10 to 20 symbols earlier (pkt). 8-PSK packets (``_psk``) are at
amplitude 200, GFSK ones at 58, 200 and 233.

* A wait of a whole window after every packet end (``fill`` set to 0) removes every sync on a
  window that holds the packet before, but turns a false packet into a lost true one. An
  independent review found 107 packets missed or mis-timed in 2,034 against 62 before, for
  example ``NUM_BINS`` 4, LAP 0x3622ff, -60 kHz, amplitude 200, where a false packet that ended
  115 samples before the access code blocked the sync at -4. Dropped.
* A search for the whole window after the first sync word, with the packet end waiting for it,
  reached the peak after more far crossings (6 against 20 mis-timed bits packets at ``NUM_BINS``
  7) but restarted packets on their payload up to 181 samples after the access code, and with the
  whole-window wait it missed 39 of 150 packets that followed another. Dropped.
* A restart fit that takes every held position out of the movement, with the DC step that they
  were taken with, brings a late restart's estimate from 53 to 79 LSB down to 2 to 18 LSB (LAP
  0x92a32d at ``NUM_BINS`` 7, -80 kHz, 80 random bits ahead). The fit has only the newest four
  positions at hand in cycle 13, and with whole segments in their place the misplaced positions
  carry the whole step: 77 and 65 LSB where the kept step gave 29 and 35. Dropped, and the late
  restart's kept step stays open.
* The bin's turn taken out in the tracker instead of the NCO, restarts bounded by ``fill < 252``,
  and a wait of 61 samples after a packet end (``fill`` set to 192) were kept. Without the wait
  the history, now free of the NCO turn, let the packet's own access code correlate on its tail,
  and false packets rose from 10 to 18 in 200 trains at ``NUM_BINS`` 4 and from 3 to 18 at 7.

The turned symbol is taken from the CORDIC output at 1/8 of the symbol's LSB and rounded once.
Turning the 6-bit symbol itself gave 224 wrong 8-PSK decisions at bin edges and 58 at centres in
the 8-PSK sweep, 1/8 LSB gave 258 and 48, full precision 261 and 46. The sweep moves by about 20
decisions with changes of this size, so the choice rests on rounding once, as the symbol itself
is rounded.

Model figures
-------------

Same packets, released design (e26eb71) against this one:

========== ======== ========== ========== =============== =============== ================
Kind       NUM_BINS missed     mis-timed  DC over 60 LSB  8-PSK wrong     8-PSK wrong
                    (before)   (before)   (before)        (before)        (after)
========== ======== ========== ========== =============== =============== ================
noise      4        0 (0)      0 (0)      0 (0)
noise      7        0 (0)      0 (0)      2 (2)
bits       4        0 (0)      5 (4)      6 (5)
bits       7        0 (2)      14 (15)    6 (9)
bits_psk   4        2 (3)      2 (1)      0 (1)           129 of 5,851    112 of 5,851
bits_psk   7        0 (3)      14 (11)    10 (11)         257 of 5,556    203 of 5,590
pkt        4        0 (0)      5 (3)      1 (4)
pkt        7        0 (0)      7 (6)      3 (5)
pkt_psk    4        0 (0)      4 (3)      2 (3)           110 of 5,892    90 of 5,861
pkt_psk    7        0 (0)      6 (6)      5 (5)           172 of 5,842    153 of 5,847
========== ======== ========== ========== =============== =============== ================

Mis-timed counts packets whose last sync word lies more than 2 samples from the end of the access
code. In all, 2 packets are missed against 8, 56 are mis-timed against 49, 35 are left more than
60 LSB from the port DC against 45, and 558 of 23,149 8-PSK decisions are wrong against 668 of
23,141. The mis-timed packets are those with a crossing far ahead of the peak, which the change
does not mend, and the 8-PSK errors left are mostly those of late restarts and of windows that
still hold a packet taken with the estimate held. In 400 trains of the sync sweep's kind at
``NUM_BINS`` 4 and 7 (200 each) no false packet and no miss remained, against 13 and 1.

The 8-PSK sweep (288 packets, 8,640 decisions at bin edges) now has 258 wrong decisions at bin
edges (2.99 %, 285 before) and 48 at centres (0.56 %, 41 before). The clean d8psk case has 2
wrong decisions of 480 (0 before), on channel 15 at +55 kHz, whose fitted DC is 36 LSB off in
both designs. d8psk_edge has 43 of 480 (54 before).

Layout and sign-off
-------------------

A first clean clone built both layouts from the RTL of 6ced97c on the outline of release 1.3
(core margin 2.025 um) and ran ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS on both
configurations, with every own check passing but the start utilization, 48.2250 % (67,291 cells,
9,743.9 um2, rows 76,557.6 um2) against at most 48.1 %. In the same run the equivalence proof of
the placed netlist (``make equivalence``, as continuous integration runs it) ended without an
answer: "no relation between the registers was found", 192 registers of the reference unknown,
at budgets of 900 s and 1,800 s and with unset registers chosen after reset, while sign-off's own
``equiv`` and ``rtl`` checks passed.

The cause was the turn table of the input stage. It had 7 entries for a 3-bit index, and the
reference builder warned that a read can pass its end (demod_input.sv, the ``TURN_COS`` and
``TURN_SIN`` reads): the reference then takes any value there, and synthesis took its own. No bin
reaches 7 units, but the bin register of a free start state can, and the proof found no relation
between the two designs' registers. Commit 2356fc1 gives the table an eighth entry, the turn of 7
units as the model computes it (163, 197), and declares ``carrier2`` ahead of its first use, which
synthesis also warned of. The proof of the placed netlist then ended EQUIVALENT in under a minute.
The eighth entry costs 603 cells (67,894), which start the core of the 1.755 um margin at
48.1129 %. Commit 87331be sets the margin to 1.62 um, 838 rows by 6,312 sites (77,120.3 um2),
which starts the netlist at 47.9525 %.

A clean clone of 87331be then built both layouts (``make layouts``, 6 minutes at eight threads)
and ran ``make signoff SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` (62 minutes)::

  SIGNOFF PASS demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS demod_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  ECO instances: 1 added, 0 moved, 1 in all, 0.00% of 73430 base instances (bound 2%, 1468)
  clk_core  all sinks             8127     231.1     298.5     67.4  PASS
  PASS: utilization 49.10%, within 48% to 59.5%
  PASS: SLVT share 15.88%, limit 32%

Every own check of both revisions passed, both equivalence proofs among them, and make ended with
status 0. ``make views``, ``make hold-buffers`` and ``make pictures-routed`` ran in the same clone.

============================= ===================== =====================
Figure                        release 1.3 (28b2613) this RTL (87331be)
============================= ===================== =====================
cells after synthesis         66,630                67,894
setup at SS (func)            +15.6 ps              +27.2 ps
hold at FF, base and ECO      +6.9 ps               +7.4 ps, +8.4 ps
power at the workload         108.0 mW              109.7 mW
cell area                     10,161 um2            10,409 um2
clk_core insertion, skew      250.1 to 297.3, 47.2  231.1 to 298.5, 67.4
hclk insertion, skew          159.4 to 168.3, 8.9   135.8 to 144.2, 8.3
SLVT share                    11.07 %               15.88 %
utilization at the end        49.14 %               49.10 %
hold buffers                  1,612                 1,929
global-route overflow         94 tracks             416 tracks on 401 edges
ECO instances                 0 added, 0 moved      1 added, 0 moved
ECO channelizer setup (views) +95.0 ps              +48.3 ps
ECO ``out_ready`` setup       +55.3 ps              +67.7 ps
mutants, control survivors    97, 99                97, 99, 102
branch coverage               96.9 %                96.4 %
============================= ===================== =====================

The overflow of global routing is four times that of release 1.3, and the router still finished
with no violation. It was not looked into. The testbench's 8-PSK error counts grew in three runs
(noise syncs 1 to 3, payload restarts 21 to 24, restart DC fit 1 to 2), and the clean d8psk case
has 2 wrong decisions where the target is none; the model's figures above give the causes. Mutant
102 survives in the control draw, which release 1.3 had set aside by rule, and has no test.

The same clone, pulled to 953950a (documents only, no stage redone), ran ``make signoff
SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release`` in 62 minutes, which makes release 1.4::

  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS demod_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed again and make ended with status 0. ``.ci/run`` with an empty HOME passed
on another clean clone of 953950a while the release run was going, in 54 minutes on the shared
cores.
