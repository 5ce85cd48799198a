Release 1.1: the outline at 48%, both revisions re-closed
========================================================

Release 1.0 started at 52.4% on the outline of the first RTL freeze, because the DC fit at the
sync came after that freeze. Release 1.1 puts the netlist of the second freeze (commit e2f859c,
RTL and synthesis unchanged) on the 3:2 die at which it starts at 48%, with the floorplan planned
again from what 1.0's layout showed, and re-closes both revisions on it.

A clean checkout of commit a63b615 ran ``make signoff`` end to end at its defaults (layout at four
threads, sign-off at eight): synthesis, both layouts, ``signoff run`` on ``signoff/demod.toml``
with every own check of the base, then the ECO stage, ``signoff run`` on ``signoff/demod_eco.toml``
and the ECO's own checks. ``signoff run --release`` ran on each configuration at six threads into a
folder of its own, each started as soon as its layout was built, beside ``make signoff`` rather
than after it. The layouts equal those of the working tree that renewed ``runs/signoff.csv`` (the
DEF and netlist of both revisions byte for byte; the GDS files differ only in the date fields of
their library and cell records). CI passed on another clean checkout of a63b615, and a third built
``make views`` (Release 1.1 in the integration notes).

::

    make signoff (rc 0)
      SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS demod_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
      own checks of both: four-state reset, SLVT 17.38% and 17.35%, scan shift (8 chains,
      0 failures), utilization 50.07% and 50.09%, clock report PASS, ECO proof EQUIVALENT
    signoff run --release
      SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS demod_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
      PASS  record       18 of 18 items passed (both)
      PASS  drc          3 of 3 items passed (both)

The ECO revision's ``frozen`` check reports 0 changes to the logic, the clock tree and the outline
against the base's routed DEF. The ECO stage itself added 144 instances (hold buffers), moved 0,
resized 36 in place, and changed 0 of the 915 clock-net instances (0.18% of the base's 79,711,
against a bound of 1,594).


Outline and size
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Die
     - 327.942 x 220.320 um (ratio 1.4885), 72,252.2 um2
     - 343.818 x 229.230 um (ratio 1.4999), 78,813.4 um2
   * - Core
     - 323.622 x 216.000 um
     - 339.498 x 224.910 um (6,287 sites, 833 rows)
   * - Utilization at the start, floorplan step and layout check
     - 52.43%
     - 47.995%
   * - Placed instances without taps (flow)
     - 69,889 (as its record counted them)
     - 69,149 (69,130 cells and 19 macros)
   * - Routed cells (sign-off ``placement``, base and ECO)
     - 81,247 and 81,375
     - 79,692 and 79,836
   * - Cell area, utilization at the end (base)
     - 10,898.9 um2, 54.87%
     - 10,778.0 um2, 50.07%
   * - Wire length (base)
     - 1,112,264 um
     - 1,096,365 um
   * - Global-route overflow
     - 4,579 tracks on 4,501 edges
     - 299 tracks on 287 edges
   * - SLVT share (base)
     - 25.30%
     - 17.38%
   * - Clock at SS (base, clk_core): insertion, skew
     - 230.3 to 286.5 ps, 56.2 ps
     - 228.5 to 301.4 ps, 72.9 ps

The floorplan step and ``make check-layout`` count the starting figure one way: every cell of the
netlist at its own area and every flop at the area of ``SDFHx1``, with the macros, over the core.
The layout check holds it to 47.9% to 48.1%, the die to 3:2 within one site or one row, and the
die area to the specification's goal, and it failed all three on 1.0's outline (52.427%, ratio
1.4885, 72,252.2 um2) before the new floorplan was in.

Floorplan
---------

1.0's global routing ended with 4,579 tracks over the adjusted capacity, 3,191 of them on M6 over
the second macro column from the west and in the channel east of it. Tracing the M6 wires there
on the routed DEF showed 1,295 nets, mostly repair buffers on the read data of the two western
bank groups: each slice's window register sat near the middle of its row (slice 0's about x = 195
um), so the read data crossed the macros east of it on M6. The macros' read data left at their
south edges, and the southern row had no gap below it. The west strip beside the carrier macro
and the east strip below the tracker macro held few cells.

The new width went to the pin channels (20 to 26 um), the west strip shrank from 25 to 20 um and
the east strip from 32 to 23 um, and the height went to the gaps between the rows (8.5 to 11.5
um). Three floorplans were then judged at global routing in runs side by side at four threads,
and the flipped rows were adopted (specification, Floorplan, with the table of trials):

::

    floorplan                                   overflow (M6)   setup at global route
    release 1.0                                  4,579 (3,191)        -20.8 ps
    wider channels and gaps                      1,863 (1,214)        -42.4 ps
      and a fourth gap below the south row         193   (105)        +11.5 ps
      rows flipped, read data to the gap above     509   (365)        +18.5 ps
    adopted: flipped, pins on track, 8 um
      tracker channel                              299   (216)        +16.1 ps

The first flipped layout failed in detailed routing: flipped about the horizontal axis, the macros'
M4 pins lay half a track (24 nm) off the grid, and the router found no access point for 6,204 pins.
Flipped macros now sit 0.024 um above the 2.16 um grid. The layout check then failed on the tracker
macro, whose pins faced the east reference macro across 6.5 um against the 8 um rule, so the
reference pair moved 1.5 um west. The adopted layout routes with 0 router violations and 299 tracks
over capacity on 287 gcell edges, 0 edges short of tracks (``doc/images/demod_congestion.png``).
The placed picture and the density map are ``doc/images/demod_placed.png`` and
``doc/images/demod_placement_density.png``. Strips of nearly empty rows remain along the west edge
north and south of the carrier macro, and in the east strip between the tracker macro and the
packer.

Hold buffers
------------

Counted by ``make hold-buffers`` on each routed layout, by the class of the endpoint that each
buffer serves. The flow's hold repair and its 20 ps margin are unchanged.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - 1.0 base
     - 1.1 base
     - 1.1 ECO
   * - Scan inputs
     - 8,578
     - 8,841
     - 8,920
   * - SRAM inputs
     - 518
     - 195
     - 195
   * - Port inputs
     - 130
     - 138
     - 138
   * - Functional
     - 1,794
     - 1,464
     - 1,529
   * - Total
     - 11,020
     - 10,638
     - 10,782

The ECO's repair adds 144 hold buffers, all on endpoints that met hold by less than the repair's
own allowance for coupling and variation.

Worst paths
-----------

Setup in ``func`` at SS, the five worst ``clk_core`` paths of each revision (slack, start, end).
The two revisions have the same five:

::

    base, ECO  +32.2 ps  u_tracker.size_re14[0]         -> u_tracker.state15[28]
    base, ECO  +35.7 ps  u_tracker.product_qq[0]        -> u_tracker.axis_re14
    base, ECO  +35.9 ps  u_input.g_rotate[1].y_start[4] -> u_input.g_rotate[2].x_start[11]
    base, ECO  +36.3 ps  u_tracker.size_re14[0]         -> u_tracker.state15[10]
    base, ECO  +37.0 ps  u_tracker.product_iq[0]        -> u_tracker.axis_im14

Hold at FF, the worst path of each mode:

::

    base  func   +14.8 ps  u_correlator.symbol2[0] -> u_tracker.u_dc_fit.newest12[2][1][4]
    base  shift  +14.8 ps  (the same path)
    ECO   func   +15.4 ps  u_correlator.g_slice[2].u_reduce.piece_sum[116]
                           -> u_correlator.g_slice[2].u_reduce.piece_carry[20]
    ECO   shift  +15.4 ps  (the same path)

Both aims of this release are met: +15 ps of setup and +10 ps of hold. 1.0's worst path, the window
energy's square root (+3.6 ps under 28 ps of skew), is no longer among the five. The worst path now
is the tracker's state update: 848 ps from the launch flop's clock pin to the D pin of
``state15[28]``, of which 61 ps are two buffers that hold repair put in front of that D pin, and 23
ps of skew against it (launch behind ``u_tracker.u_gate14`` at 262 ps, capture behind ``u_gate15``
at 239 ps). Those buffers and that skew are the next picoseconds; the paths behind it are in the
tracker and the input stage's CORDIC.

In the ECO revision of 1.0 the worst path ran from ``out_ready`` through four hold buffers that the
base had put behind the port (+5.4 ps). On the new base the port drives two hold buffers, the input
buffer and an inverter, placed beside the east-edge pin about 29 um above the south edge. The ECO
moves the pin to the south edge at x = 340.812 um and reroutes the port net north to the same
cells. Its setup repair finds no violation, so it leaves them as they are: the path has +39.6 ps at
the packer's clock-gate enables in the ECO's own extraction and +49.1 ps on the views' parasitics.
It is not among the five worst paths of the ECO's sign-off. Resizing or removing those buffers
would be within the ECO's rules (no flop or clock cell is touched, and the 2% bound holds), but the
path gives no reason to.

Not run or not judged
---------------------

* ``make signoff`` and the two ``--release`` runs overlapped in time on one machine; each has its
  own output folder and reads the same layouts. The ECO's ``--release`` run was stopped once after
  11 minutes, when three sign-off runs at once left about 1 GB of memory free, and started again
  once the base's had ended. The run reported here is the second.
* The record figures of ``runs/signoff.csv`` were written by full runs with ``--record`` on the
  working tree's layouts, which failed only the die-width goal of the sign-off configurations
  (still at 1.0's die, fixed in commit 7d0c9aa).
* DRC ran on a sample of the die's windows, as the command does; the SRAM timing views are
  typical only; 960 of 30,537 compare points of the RTL check rest on random cycles.
* The five surviving mutants (10, 15, 97, 99 and 110 in this draw) were not argued again here;
  the review table argues five survivors of an earlier numbering.
* The hold-buffer count was reported, not worked on. The strips of nearly empty rows beside the
  carrier macro and below the tracker macro were left as they are.

