Clock insertion with the DC fit: SLVT tree buffers
==================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 407a04c gave SIGNOFF PASS
for the base revision (28 checks; setup +20.7 ps in ``func`` at SS, hold +11.3 ps at FF, mutants
28 of 30 and 17 of 20 in control, coverage 98.7% of lines and 96.3% of branches), but the
project's clock report failed:

::

    clock     sinks                count    min_ps    max_ps  skew_ps
    clk_core  flops                 8025     309.0     358.7     49.8
    clk_core  port registers          79     311.3     337.1     25.8
    clk_core  macro clock pins        19     292.1     343.9     51.8
    clk_core  all sinks             8044     292.1     358.7     66.6  FAIL
    clk_core  latest sink u_correlator.phases\[173\]$_DFF_P_
    FAIL: clk_core insertion delay 358.7 ps is over 350 ps

The DC fit brought the core's flops from 4,553 to 8,025, and the tree builder added a level of
BUFx12f to reach them. Its leaves behind the correlator's reference gate ended 8.7 ps over the
cap. The tree is now built of SLVT buffers (``BUFx12f_ASAP7_75t_SL``), which are faster per level.
The gates stay LVT. That run was
stopped before the ECO revision's sign-off, since its base was to change.

.. list-table::
   :header-rows: 1

   * - Figure
     - LVT tree (407a04c)
     - SLVT tree (54aea18)
   * - clk_core insertion, latest sink (own report)
     - 358.7 ps, sign-off parasitics
     - 287.0 ps, flow parasitics
   * - clk_core skew, all sinks
     - 66.6 ps
     - 57.0 ps
   * - Sign-off setup, ``func`` at SS
     - +20.7 ps
     - +3.6 ps
   * - Sign-off hold, FF
     - +11.3 ps
     - +10.6 ps
   * - Global-route overflow (tracks on edges)
     - 4,529 on 4,479
     - 4,579 on 4,501

Setup fell because the worst path, the low six bits of the window energy's square root
(``u_correlator.energy_low`` to ``root_low``, cycle 11), now has its capture clock 28 ps before its
launch clock: the two registers sit behind different gates (``u_root_gate``, ``u_early_gate``) on
branches that the new tree balanced differently. The path has 863 ps of logic. It meets the
period, but the base's setup margin of +17.5 ps is not kept. Splitting the root's bits between
cycles 10 and 11 differently, or a setup margin in the flow's repair, would be the next
attempts; neither was run.
