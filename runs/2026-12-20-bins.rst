Trial synthesis and the number of bins
======================================

The specification plans about 50,000 placed cells and leaves ``NUM_BINS`` between 3 and 7 until
trial synthesis gives the area. We synthesized the whole block at every odd bin count, first with
the synthesis tool's balanced goal and both LVT and SLVT cells, then for speed in LVT alone, and
placed and routed the candidates. Counts are standard cells without tap, fill or decap cells.
The RTL is that of commit fed8ae4 (the synthesis settings of 3865416 for the speed runs).

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Bins
     - Synthesized cells
     - SLVT share
     - Placed cells
     - Placed worst slack
     - Routed cells
     - Routed worst slack
   * - balanced, LVT and SLVT
     - 3
     - 27,321
     - 14.5%
     - 30,359
     - -31 ps
     - not run
     -
   * - balanced, LVT and SLVT
     - 5
     - 33,560
     - 16.7%
     - 37,946
     - -82 ps
     - 43,530
     - +29 ps
   * - balanced, LVT and SLVT
     - 7
     - 38,620
     - 19.1%
     - 43,354
     - -189 ps
     - 52,238 (33.0% SLVT)
     - +13 ps
   * - speed, LVT and SLVT
     - 5
     - 45,829
     - 61.9%
     - not run
     -
     -
     -
   * - speed, LVT and SLVT
     - 7
     - 53,986
     - 64.7%
     - not run
     -
     -
     -
   * - speed, LVT
     - 3
     - 38,644
     - 0%
     - not run
     -
     - about 45,000 (estimate)
     -
   * - speed, LVT
     - 5
     - 47,142
     - 0%
     - 49,374
     - +0.3 ps
     - 53,701 (2.0% SLVT)
     - +47 ps
   * - speed, LVT
     - 7
     - 56,323
     - 0%
     - not run
     -
     - about 63,000 (estimate)
     -

Slacks are at SS against 941 ps with ideal clocks after placement, and with the built tree and
global-route parasitics after routing (our own timing script, not sign-off). The routed estimates
for 3 and 7 bins add the 6,600 cells that routing added at 5 bins.

The balanced goal does not hold placement timing: 5 bins miss by 82 ps and 7 bins by 189 ps,
against the 47 ps that we allow at placement, and 7 bins end above the SLVT limit of 32%. For
speed in LVT alone, 5 bins place with timing met and route with 47 ps to spare, and their cell
area (7,070 um2) matches the plan's estimate of 7,000 um2. Under that synthesis, 5 bins
(53,700 routed cells) come nearest the planned 50,000: 3 bins would give about 45,000 and 7 bins
about 63,000. We set ``NUM_BINS = 5``, which covers +-100 kHz, and synthesize for speed in LVT.

The committed flow (commit f25e774, with the clock tree of 9ee4e2c) routes 5 bins to 57,630
standard cells: the hold repair at the SRAM inputs and the tree add 8,254 cells to the 49,376 at
placement. The choice was made on the count at placement, which the plan's 50,000 describes; by
the same growth 3 bins would end near 49,000 routed cells and 7 bins near 66,000.

Unchecked: 3 and 7 bins were not placed or routed under the chosen synthesis.
