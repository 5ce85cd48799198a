Peak search and outline of the repaired RTL
===========================================

The sync repair of bc6a223 ran its peak search for 192 samples after the first sync word and let a
packet end inside it. Short packets then kept a sync word on a shoulder 15 to 18 symbols early,
payload after a weak peak could restart a packet up to 127 samples after the access code, a false
sync far ahead held the channel until 252 samples after it, and a restart more than 15 samples
after the first sync word fitted the DC with only four of its held positions left out. The
starting utilization of its netlist, 48.1004%, was over the bound and listed as pending. This
record covers the repair of those four faults and the new layout of both revisions.

Repair
------

The search now runs while fewer than 12 symbols have passed since the last sync word, and a
packet ends at the on-time sample where its symbol count reaches the larger of its length and
12, so it never ends inside its search. The channel can then sync on the next sample. A sync
needs the best bin's oldest segment to reach 1/16 of the metric and its newest 1/32, so that a
window with silence at either end (a sidelobe far ahead of a word that follows silence, or a
packet leaving) cannot start a packet, and a restart needs the oldest. A restart from the 17th
sample after the first sync word on keeps the DC step that the packet has (commits 0578f29 and
287c704). The design review of this change found that a packet of length 0 never ended in the
RTL, since the end test used the 12-bit ``index_next``, which wraps after 4095; 1da6ef6 uses the
13-bit count (design review, P1). Its other findings are stated as known properties or in the
interface (P2 to P6).

Bit-true model, Bluetooth LAPs at the test level (noise 4, DC 40, amplitudes 58, 200 and 233, bin
centres and edges, lengths 1, 10, 20 and 40, trains of four packets), 400 trains at each
``NUM_BINS``:

======== ========== ===================== ====== ===============
NUM_BINS search     last sync within 3    missed false packets
======== ========== ===================== ====== ===============
4        192 span   1590 of 1600          9      10
4        12 symbols 1599 of 1600          1      10
7        192 span   1574 of 1600          26     27
7        12 symbols 1600 of 1600          0      7
======== ========== ===================== ====== ===============

Short packets of LAP 0x5e9984 at -20 kHz (no noise, lengths 1 and 10): 144 of 144 within one
sample at ``NUM_BINS`` 4 and 7, against 2 of 72 and 38 of 72. 8-PSK at -20 kHz and amplitude 200
(LAPs 0x5e9984 and 0x9e8b33): DC estimate 16 LSB from the port DC on average and up to 35, 1 of
1,280 decisions wrong, against 81 LSB, up to 182, and 31%. The testbench's new cases
(short_packets at 4 and 7 bins, payload_restarts, noise_syncs, restart_dc_fit) and the directed
runs zero_length and search_end failed on the earlier RTL and pass on this one.

Synthesis and outline
---------------------

With the repaired tracker the speed goal kept its own balanced build (56,288 cells, 34,471 um2 by
its estimate), which it rated 11.2% faster. That build starts the outline near 46.9%, below what
the die-area goal allows, and earlier layouts left its paths 80 to 190 ps short. Synthesis now
names the speed goal's trade-off alone (``-tradeoff 3``, tools/README.rst).

=============================== ======== ========= ============= ===================
Layout                          cells    start     setup SS (ps) hold FF (ps)
=============================== ======== ========= ============= ===================
5846a3e, die 344.088 x 229.5,   66,412   48.0839%  +31.7         +7.0
margin 2.16 um
1da6ef6 on the same outline     66,630   48.1049%  +7.1          +3.3
93d7892, margin 2.025 um        66,630   48.0743%  +15.6         +6.9
=============================== ======== ========= ============= ===================

Setup and hold are sign-off's ``slack`` figures of the base on working-tree layouts (``--only
slack``); the ECO revision had the same figures on the last one. The one-line repair of 1da6ef6
drew the netlist anew, 218 cells larger, and its start passed the bound of 48.1%. The die was
already at the goal's largest area (78,968.2 of 78,970 um2), so the margin between die and core
took the smallest step that keeps the core on whole rows and sites (835 rows, 6,297 sites). Two
other synthesis settings were tried on 1da6ef6 and not adopted: four tries (``-tries 4``) kept a
build of 35,537 um2 and the operator builds of the earlier run (``-like``) one of 35,540 um2,
both larger than the 35,495 um2 of the plain build. The layout is built at eight threads, now the
default.

Sign-off
--------

A clean checkout of commit 1fcdd39 ran ``make signoff SIGNOFF_FLAGS=--record`` end to end
(layout at eight threads, the two sign-off runs at eight threads side by side, then the own checks
of both revisions; 50 minutes to the end of the sign-off runs):

::

    SIGNOFF FAIL demod: 27 passed; failed: goals
      fail die_width_um/max: 344.09 (at most 343.82)
    SIGNOFF FAIL demod_eco: 28 passed; failed: goals
    figures: synth_cells=66630 die_area_um2=78968 core_area_um2=76558 cell_area_um2=10161
      power_mw=108.03 setup_slack_ns=0.015587 hold_slack_ns=0.006858 bench_input_msps=531.4
      bench_sync_latency_cycles=15 bench_d8psk_edge_wrong=54 bench_restart_dc_fit_psk_wrong=1
    PASS  mutants  survivors 11, 15 (all), 97, 99 (control)
    PASS  coverage lines 98.8%, branches 96.9%
    own checks: four-state reset, SLVT 11.07%, scan shift (8 chains, 128 bits each, 0 wrong),
      utilization 49.14%, clock clk_core 250.1 to 297.3 ps (skew 47.2), hclk 159.4 to 168.3 ps,
      ECO proof EQUIVALENT, ECO 0 instances added or moved

The only failed item was the configurations' own goal on the die width, which still held the
outline of release 1.2. Commit bf9d028 moves it to 344.08 to 344.09 um. A clean checkout of
commit 28b2613 (that goal and documents since 1fcdd39) then ran ``make signoff
SIGNOFF_FLAGS=--record`` end to end again, the layout rebuilt from scratch at eight threads and
the two sign-off runs at seven threads side by side, in 69 minutes:

::

    SIGNOFF PASS demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demod_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  goals        6 of 6 items passed
    PASS  drc          3 of 3 items passed (161 of the die's 805 windows)
    PASS  mutants      all: 93.3%, control: 90.0% by the design's own bench alone
    PASS  coverage     lines 98.8%, branches 96.9% by the design's own bench alone
    ECO instances: 0 added, 0 moved, 0 in all, 0.00% of 71297 base instances (bound 2%, 1425)
    ECO proof: Verdict: EQUIVALENT (exit 0)
    make: exit status 0

Its figures in ``runs/signoff.csv`` are the same, figure for figure, as those of the run on
1fcdd39 above, and so are the own checks. ``make views`` and ``make hold-buffers`` ran on the
same checkout after the sign-off: 1,612 hold buffers (407 scan, 434 SRAM, 69 port, 702
functional), and views whose check reports and abstracts equal those made earlier on a working
tree of the same inputs. Continuous integration (``.ci/run``, empty HOME) passed on a clean clone
of 1fcdd39 in 17 minutes and on 28b2613 in 18 minutes. Global routing ends with 94 tracks over on
91 gcell edges.

The same checkout, pulled to 92b2445 (documents only, so make redid no stage), ran ``make signoff
SIGNOFF_FLAGS=--release`` for release 1.3 in 62 minutes:

::

    PASS  record       23 of 23 items passed
    SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       23 of 23 items passed
    SIGNOFF PASS demod_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make: exit status 0

Not run or not closed
---------------------

* A full sign-off of 287c704's working tree was stopped before its ECO configuration, after the
  base had passed every check it reached, when the length-0 fault was found.
* Mutant survivor 11 (``write_valid`` stuck at 1 in the tracker macro's enable) is release
  mutant 10, argued in the design review (C7) and not killed by a test.
* The review's cases P2 to P5 stay as known properties (specification, Known properties).
