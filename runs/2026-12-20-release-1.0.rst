Release 1.0: both revisions from a clean checkout
=================================================

A clean checkout of commit e2f859c was built with ``make gds eco`` (four threads; the layouts
equal those of the working tree byte for byte), then signed off with ``signoff run --release`` on
``signoff/demod.toml`` and on ``signoff/demod_eco.toml``, side by side at six threads each, and
every own check of ``make signoff`` was run on both layouts.

::

    SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demod_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed (both)
    PASS  drc          3 of 3 items passed (both)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup, func at SS
     - +3.6 ps
     - +5.4 ps
   * - Hold at FF, both modes
     - +10.6 ps
     - +16.6 ps
   * - Power at the workload
     - 112.0 mW
     - 112.0 mW
   * - Static IR drop, SS
     - 0.61% (3.8 mV)
     - 0.61% (3.8 mV)
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
   * - Placed cells (sign-off count)
     - 81,247
     - 81,375
   * - Cell area
     - 10,898.9 um2
     - 10,908.7 um2
   * - Utilization
     - 54.87%
     - 54.88%
   * - Wire length
     - 1,112,264 um
     - 1,113,861 um
   * - Mutants caught
     - 28 of 30, 17 of 20 in control
     - 28 of 30, 17 of 20 in control
   * - Coverage
     - 98.7% lines, 96.3% branches
     - 98.7% lines, 96.3% branches
   * - Frozen against the routed base
     - not judged
     - 128 added, 20 resized, 0 moved or removed, 336 nets rerouted

Own checks: four-state reset (RTL and netlist), SLVT share (25.30% and 25.26%), scan shift through
all 8 chains (0 failures on each layout), end utilization (54.87% and 54.88%, within 48% to
59.5%), the ECO netlist's equivalence proof against the RTL (EQUIVALENT), and the clock report:
``clk_core`` 230.3 to 286.5 ps at SS with 56.2 ps of skew in both revisions, ``hclk`` 122.8 to
132.7 ps. The ECO stage changed 128 instances (128 added, 0 moved, 0.16% of the base's 81,266;
20 more resized in place) and 0 of the 953 clock-net instances.

Worst paths
-----------

Setup in ``func`` at SS, the five worst ``clk_core`` paths of each revision (slack, start, end):

::

    base  +3.6 ps  u_correlator.energy_low[10]       -> u_correlator.root_low[0]
    base +16.7 ps  u_correlator.g_slice[1].u_reduce.energy_late_pass[9]
                                                     -> ...g_slice[1].u_reduce.partial_energy_carry[20]
    base +21.5 ps  u_tracker.u_dc_fit.scale_energy[2][0] -> u_tracker.u_dc_fit.scaled_low15[1][21]
    base +25.6 ps  u_correlator.g_slice[2].u_reduce.piece_sum[2] -> u_correlator.pair_abs[0][2][0][1]
    base +28.0 ps  u_tracker.u_dc_fit.scale_energy[2][0] -> u_tracker.u_dc_fit.scaled16[1][21]

    ECO   +5.4 ps  out_ready -> u_packer.g_entry[2].u_gate.u_cell (clock gate enable)
    ECO   +6.4 ps  out_ready -> u_packer.g_entry[3].u_gate.u_cell
    ECO   +8.2 ps  out_ready -> u_packer.g_entry[1].u_gate.u_cell
    ECO   +8.7 ps  out_ready -> u_packer.g_entry[0].u_gate.u_cell
    ECO  +12.0 ps  u_correlator.energy_low[10]       -> u_correlator.root_low[0]

In the base the time goes into 863 ps of logic on the energy root (the low six bits of an integer
square root in one cycle) and 28 ps of clock skew against it: the launch register sits behind
``u_root_gate`` at 264 ps and the capture register behind ``u_early_gate`` at 236 ps. Those 28 ps,
or a root bit moved to cycle 10, are the next picoseconds.

In the ECO the ``out_ready`` path starts 518 ps after the mean arrival (274 ps), so it reaches the
pin at 792 ps, and then passes four hold buffers that the base's repair put behind the port
(110 ps), the input buffer, and two gates into the enables of the packer's clock gates. Those
buffers are the next picoseconds: the base's hold repair sized them for a minimum delay of 0 at
the pin, and the ECO keeps every base cell that it need not touch.

Hold at FF, the worst path of each mode:

::

    base  func  +10.6 ps  u_correlator.g_slice[1].u_reduce.piece_sum[99] -> ...g_slice[0].u_reduce.piece_sum[49]
    base  shift +10.6 ps  (the same path)
    ECO   func  +16.6 ps  u_tracker.carrier19[3] -> u_input.u_carrier_buffer.buffer_data[3]
    ECO   shift +16.6 ps  (the same path)

Global routing of the base ends with 4,579 tracks over the adjusted capacity on 4,501 edges, 0 edges
short of tracks; the router then has 0 violations. ``doc/images/demod_congestion.png`` shows where:
over the second column of history macros from the west and in the pin channel east of it, where
the select chains and partial sums of the rows cross. The ECO's link pins are east of the
southern row, away from it.

Not run or not judged
---------------------

* ``make signoff`` itself was not run end to end on this commit. Its steps were run one by one on
  the clean checkout, and the two sign-off runs side by side, to save an hour. The earlier
  ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 407a04c ran end to end and
  stopped only on the clock report (runs/2026-12-20-clock-tree-slvt.rst).
* The record figures of both configurations were renewed by runs with ``--only`` (slack, power,
  size, placement, routing and the constraint checks; for the ECO also bench and frozen) on
  54aea18, whose layouts equal those of this checkout.
* DRC ran on a sample of the die's windows, as the command does; the SRAM timing views are
  typical only; 977 of 30,537 compare points of the RTL check rest on random cycles.
