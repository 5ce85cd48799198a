Release 1.2: hold repair at its causes
======================================

Release 1.1 closed with 10,638 hold buffers in its base, 8,841 of them on scan inputs. Release 1.2
keeps the RTL and synthesis of commit e2f859c, the 48% outline and the floorplan of 1.1, and
repairs hold where the buffers came from: the repair's margin against the gap to sign-off, the
scan chains' order against the clock tree, and the place of the delay on paths that are also
setup-critical. Both revisions are re-closed on the new base.

A clean checkout of commit 51a2ee3 ran ``make signoff`` end to end at its defaults (layout at four
threads, sign-off at eight): synthesis, both layouts, ``signoff run`` on ``signoff/demod.toml``
with every own check of the base, then the ECO stage, ``signoff run`` on
``signoff/demod_eco.toml`` and the ECO's own checks. ``signoff run --release`` ran on each
configuration into a folder of its own (six threads for the base, four for the ECO), each started
once its layout was built, so each overlapped the other parts of ``make signoff``. The synthesized
netlist equals that of release 1.1 byte for byte, and the DEF and netlist of both revisions equal
those of the working tree on which ``runs/signoff.csv`` was renewed and ``make views`` was run. CI
(``.ci/run``, empty HOME) passed on another clean checkout of 51a2ee3.

::

    make signoff (rc 0)
      SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS demod_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
      own checks of both: four-state reset, SLVT 12.41%, scan shift (8 chains, 128 bits each,
      0 wrong), utilization 49.06%, clock report PASS, ECO proof EQUIVALENT
    signoff run --release
      SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS demod_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
      PASS  record       18 of 18 items passed (both)
      PASS  drc          3 of 3 items passed (both)
      PASS  mutants      survivors 10, 15, 97, 99 and 110, as in 1.1's release runs

The ECO revision's ``frozen`` check reports 0 changes to the logic, the clock tree and the outline
against the base's routed DEF, with 0 cells added or removed, 1 resized and moved, and 52 nets
rerouted.

Hold slack before repair
------------------------

The flow now writes every endpoint's hold slack after the clock tree, just before the first
repair (placement estimates, both corners loaded). ``make hold-report`` reads it by class, in ps:

::

    class         count      q0   q0.001   q0.01   q0.05    q0.5   q0.95
    scan inputs    8559   -38.9    -12.9    -0.1    14.5    19.9    39.1
    SRAM inputs    4122   -23.0    -19.7   -15.0    91.4   142.6   143.1
    port inputs    8439   -27.7    -25.9    21.2    51.4   145.6   218.5
    functional     8200   -16.2     -5.1    -1.8     6.7    51.9   161.2

Below the 13 ps margin lie 376 scan inputs, 123 SRAM inputs, 23 port inputs and 796 functional
D pins. The port class here holds every endpoint that a port starts, ``scan_en`` to the scan
enables among them; the 23 below the margin are 20 of the channelizer's sample bits and three
paths from ``out_ready``, at -27.7 ps at worst. The SRAM endpoints below it are all write data:
63 bits of the carrier macro, whose clock gets no lead because its address leaves -8 ps of setup
slack at the median, and 60 of the tracker macro, whose nearest feed gives 9.8 of the 30 ps lead at
SS and arrives 6.7 ps after the median flop at FF. The functional ones are flop-to-flop transfers
with no logic between, such as the input stage's pipeline (``g_stage[11]`` to ``g_stage[12]``,
-16.2 ps) and the correlator's segment delay line.

Scan links split by clock leaf, on the chain order of this release:

::

    links            count      q0   q0.001   q0.01   q0.05    q0.5   q0.95
    one leaf          7606    10.5     13.9    14.8    15.5    20.0    38.0
    across leaves      945   -17.1    -15.6    -8.9    -2.7    17.2    53.0

A link on one leaf has 20.0 ps at the median and at least 10.5 ps, so a 13 ps margin leaves nearly
all of them alone, where a 20 ps margin would take about half. The eight chain heads, from the
``scan_in`` ports, are in the scan class too, with the three worst scan inputs (-38.9 ps at
chain 5's head).

Correlation gap
---------------

The gap is sign-off's hold slack at FF (both modes, the worse of the two) minus the flow's at the
same endpoint, on the same routed layout. It was first measured on release 1.1's base, where the
flow repaired on the platform's wire values, and then with the flow's estimates set from the
extraction rules that sign-off extracts with (the new layout hook, read on the same 1.1 database).
Over the endpoints that the flow reads under 40 ps (10,542 with the rules):

::

    release 1.1 base, after global routing   worst    0.1%     1%
    platform wire values                     -14.8   -11.7   -8.7
    extraction rules                         -10.7    -8.3   -5.0

The margin is the larger of the worst gap and the 5 ps aim over the 0.1% quantile,
max(10.7, 5 + 8.3) = 13.3 ps, taken as 13 ps (specification, Hold repair). On the base of this
release the same measure reads, by class:

::

    after global routing           count   worst    0.1%     1%     5%   median
    scan inputs                     7949   -11.0    -8.1   -4.6   -2.7    -0.3
    SRAM inputs                      129    -9.0    -9.0   -8.2   -6.4    -3.1
    port inputs                      327    -8.1    -8.1   -7.8   -3.8     0.2
    functional                      3466   -14.2   -10.2   -4.8   -2.7    -0.0

    flow's own extraction           count   worst    0.1%     1%     5%   median
    scan inputs                     8043    -5.4    -4.1   -2.4   -1.5    -0.4
    SRAM inputs                      129    -5.3    -5.3   -4.8   -4.2    -1.7
    port inputs                      326    -2.5    -2.5   -1.5   -1.0     1.2
    functional                      3449    -7.7    -6.3   -4.1   -2.6    -0.5

The worst gap after global routing, -14.2 ps, is at an endpoint that the flow read at 37.3 ps
(sign-off 23.1 ps). The worst sign-off hold slack of the base, +8.2 ps, is at an endpoint that the
flow read at 13.7 ps, so the gap near the margin stayed within what the margin allows for. The ECO
repairs on the flow's own extraction, whose worst gap is 7.7 ps, and aims at 8 ps.

Chain stitch
------------

The chains are stitched by place after the first global placement as before, and ordered again
once the tree is built: each chain keeps its flops, its first and its last flop, and between them
the flops of one leaf net and one half of the chain follow each other. Links across leaves fell
from 4,926 to 945 of 8,551 (``Scan leaves`` in the tree stage's log), and 149 cells that repair had
put on the old links and that drove nothing any more were taken out. The chains keep 1,146 or 1,147
flops on ``clk_core`` and 536 on ``hclk``, with their ports on the north edge. ``make check-scan``
shifts 128 bits through each of the eight chains of the final netlist with 0 wrong, and the
``shift`` mode closes hold at FF at +8.2 ps.

Delay off the critical paths
----------------------------

After the repair on global routes, every chain of hold buffers that leaves its path under 60 ps of
setup slack is taken out again, and its delay goes on a pin of the short path with at least 90 ps
of setup slack. In the adopted run this moved 10 endpoints, six of the tracker's ``carrier19``
bits, ``carrier14[62]`` and three bits of the correlator's ``corr_threshold``, each to one or two
buffers on the short path, and left none to the ordinary repair. The tracker's state update, 1.1's
worst path, no longer carries a hold buffer: its D pin reads +37.1 ps before repair, above the
margin. ``make hold-report`` lists the setup slack through every hold buffer at SS on sign-off's
parasitics. One buffer is left on a path under 60 ps: ``hold11840`` (50.0 ps) feeds a repair buffer
in front of ``u_correlator.delayed_grid[0][6][0][0]``, and the move passes it over because its
chain ends at that buffer and not at a register. The next has 104.0 ps. In layout B, without the
move, five were under 60 ps, the lowest at 26.1 ps (``corr_threshold[6]``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (base)
     - Release 1.1
     - Release 1.2
   * - Hold buffers: scan, SRAM, port, functional
     - 8,841, 195, 138, 1,464
     - 495, 409, 65, 1,217
   * - Hold buffers in all
     - 10,638
     - 2,186
   * - Routed cells (sign-off ``placement``, without taps)
     - 79,692
     - 70,583
   * - Cell area
     - 10,778.0 um2
     - 10,000.2 um2
   * - Utilization at the end
     - 50.07%
     - 49.06%
   * - Power at the workload (SRAMs)
     - 110.5 mW (72.1 mW)
     - 108.5 mW (72.1 mW)
   * - Setup WNS, func at SS
     - +32.2 ps
     - +21.7 ps
   * - Hold WNS at FF, func and shift
     - +14.8 ps
     - +8.2 ps
   * - clk_core insertion, skew at SS
     - 228.5 to 301.4 ps, 72.9 ps
     - 229.1 to 293.5 ps, 64.5 ps
   * - SLVT share
     - 17.38%
     - 12.41%
   * - Global-route overflow
     - 299 tracks on 287 edges
     - 342 tracks on 341 edges

The ECO revision adds no hold buffer. Its repair, at 8 ps on its own extraction, found one
endpoint under the margin and resized one cell; the ECO's own report counts 0 instances added, 1
moved (that cell, 0.00% of the base's 70,602 against the bound of 1,412), 0 of 941 clock-net
instances changed and 0 router violations, and sign-off's ``frozen`` check passes. The ECO layout
keeps the base's 2,186 hold buffers. ``out_ready`` reaches the packer's clock-gate enables through
one hold buffer that the base put behind the port (26.4 ps), the input buffer, an inverter, an
AO32 and an AND3: +103.4 ps at SS on sign-off's parasitics of the ECO, read with
``report_checks -from out_ready``, and +99.4 ps setup and +26.6 ps hold on the views. It is not
among the five worst paths of the ECO's sign-off, which are the base's.

Worst paths
-----------

Setup in ``func`` at SS, the five worst ``clk_core`` paths of the base (slack, start, end):

::

    +21.7 ps  u_tracker.state_read[38]          -> u_tracker.u_dc_fit.window_term14[0][17]
    +26.1 ps  u_tracker.state_read[38]          -> u_tracker.u_dc_fit.window_term14[0][20]
    +26.3 ps  u_history.window[113]             -> u_correlator.g_slice[0].u_reduce.partial_energy_sum[18]
    +27.1 ps  u_input.g_rotate[2].x_start[6]    -> u_input.g_rotate[3].y_start[7]
    +27.4 ps  u_input.g_rotate[1].turn[0]       -> u_input.g_rotate[2].y_start[14]

Hold at FF, the worst path of each mode:

::

    func   +8.2 ps  u_input.sample_y1[3] -> u_input.sample_y2[3]
    shift  +8.2 ps  (the same path)

The worst setup path has no hold buffer. It launches behind the tracker's state gate at 265.2 ps
and is captured behind the DC fit's sum gate at 231.4 ps, so 33.8 ps of skew work against it, and
those are the next picoseconds. Setup fell from +32.2 ps because the flow's estimates now follow
the extraction rules, which read the long wires slower than the platform's values, so repair and
the tree work to a different view; the 15 ps aim holds.

Tried and not adopted
---------------------

Three layouts were built from the same netlist and floorplan, each to GDS at four threads, and
judged with ``signoff run --only slack`` beside the hold-buffer count:

::

    layout                                         hold buffers (scan)   setup    hold
    A  margin 13, rules, chains by leaf             3,535 (741)          +28.7    +9.8
    B  A without padding of met endpoints           2,185 (495)          +21.9    +7.9
    C  B with the delay moved off critical paths    2,186 (495)          +21.7    +8.2

In A the repair padded endpoints that already met the margin: after global routing it found 202
endpoints under 13 ps and put in 1,570 buffers. The ECO script with its old 5 ps margin did the same
on B's base: 1,638 endpoints padded with 1,316 buffers, 1.86% of the base's instances against the
2% bound. Both repairs now take on only the endpoints that miss their margin.

Not run or not judged
---------------------

* The margin was derived from release 1.1's routed base read with the new estimates, not from a
  flow run that repaired with them; the figures of this release's base above confirm it.
* The trial layouts A and B were judged on sign-off's ``slack`` figures only; their ``clocks``
  runs were stopped before the end.
* One hold buffer is left on a path under 60 ps of setup slack at SS (50.0 ps), because the move
  takes only chains that end at a register.
* The SRAM write-data buffers (409) were explained, not taken out: the carrier macro's lead and the
  tracker macro's feed were left as they are.
* Global-route overflow rose from 299 to 342 tracks, in the pin channels beside the second history
  column from the west; it was not worked on.
* Mutant 10 has no argument and no test that kills it. A pending row for it was tried in a
  mutants-only run, and the command refused it because the check passes with it
  (``nothing fails under the pending row``); it is listed in the README instead.
* DRC ran on a sample of the die's windows, as the command does; the SRAM timing views are
  typical only; part of the RTL check's compare points rest on random cycles.
