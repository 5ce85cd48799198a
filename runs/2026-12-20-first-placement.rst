First placement at full size
============================

The first placement of the whole block at 5 bins, from commit 582a94f and ``make place`` (4
threads). The netlist was synthesized for speed in LVT (47,142 cells); the flow swapped every flop
but the two of the core reset synchronizer for ``SDFHx1`` after the floorplan and stitched eight
chains by location after global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 330.2 x 221.7 um, 325.8 x 217.4 um (3:2)
   * - Utilization, cells and macros over the core
     - 47.98% at the floorplan, 48.47% placed
   * - Placed cells without taps (taps)
     - 49,376 (9,689)
   * - SLVT share
     - 11.0% (from placement's repair; synthesis used LVT alone)
   * - clk_core, SS, ideal clocks
     - WNS -23.4 ps, TNS -34.0 ps (minimum period 964 ps)
   * - hclk
     - minimum period 2,612 ps against 4,000
   * - Scan chains
     - 661 or 662 flops on each of chains 0 to 6 (clk_core), 536 on chain 7 (hclk)
   * - Highest placement density in a 10 um bin
     - below 50%

The worst path at placement runs from the history's group-select register
(``u_history.write_group[4]``) through the 5-to-1 window select into the window register
(``u_history.window[176]``, -23.4 ps): each group-select bit fans out to the 768 select gates of
its group across three rows. It is left to the repair after the clock tree. The density map
(``doc/images/demod_placement_density.png``) shows each slice's reduction logic in and around
its own row, the tracker and AHB logic in the north band and the packer in the south-east corner.

Checks run on this placement, all passing: the flow's placement checks (no unconstrained
endpoint, no constraint that matches nothing, legal macros, every supply pin connected), the
equivalence proof of the placed netlist against the RTL, ``signoff run --early`` (lock,
placement, constrained, exceptions, sdc) and ``scripts/check_layout`` (outline, utilization,
keep-outs, macro orientation, pin sides, chains, layers).

Two departures from the plan's regions were measured in the layout work before this run: holding
the slice reductions in the east strip cost 515 ps of setup slack and holding the tracker and AHB
logic in their bands 100 to 370 ps, so only the packer is held (in the south-east corner, which
the ECO revision needs). Soft blockages over the two row gaps halved the global-route overflow
(4,576 to 2,192 edges) for about 90 ps of placement slack.
