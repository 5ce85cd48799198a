Clock insertion under the cap
=============================

The first full sign-off left one own check open: ``clk_core`` insertion reached 350.3 ps against
the 350 ps cap, at the clock pin of history macro ``u_history.g_group[1].g_slice[0]``. Flops
arrived at 289 to 325 ps and the 19 macro clock pins at 284 to 350 ps, a skew of 66 ps. The runs
below were made on the netlist of commit af256f5, routed again from its placement with 4 threads,
and measured with the project's clock report on sign-off's SS parasitics (``signoff run --only
parasitics``).

Cause
-----

The macro clock pins are taken off the tree before it is built and hung on it afterwards. Each got
one buffer beside its pin, fed from the nearest tree net that arrived 20 to 60 ps ahead of the
earliest flop. The late macro's feed ran 109.5 um on M6 and 31.9 um on M7. The wire cost 24 ps and
left an 81 ps slew at the buffer, which then took 41 ps instead of about 29::

      4   31.7   41.9   29.2  282.5 ^ clkbuf_5_5__f_clk_core/Y
                 80.9   24.3  306.8 ^ clkbuf_macro_5/A
      1   25.4   35.3   41.0  347.8 ^ clkbuf_macro_5/Y
                 26.9    2.6  350.3 ^ u_history.g_group[1].g_slice[0].u_bank.u_macro/clk

The arrivals were read before any macro buffer was connected, so the nearest net won every time.
One net ended up feeding six macro buffers over about 254 um of wire, which also made the flops
below it about 12 ps later.

Fix
---

Each macro clock pin now gets two buffers, one beside the pin for its load and one beside the
feed net's driver for the long wire, so a feed net gains a single input pin. Feeds are tree nets
that reach no registers and arrive before the median flop. The nearest 24 are timed in turn with
both buffers and the wire in place, and the first whose arrival at the macro pin comes within
5 ps of the median flop is kept (``scripts/repair_after_cts.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - clk_core insertion, sign-off SS parasitics
     - 350.3 ps (macro pin)
     - 327.1 ps (flop ``u_input.g_stage[3].chan[1]``)
   * - Flops, macro clock pins
     - 289 to 325, 284 to 350 ps
     - 284 to 327, 286 to 327 ps
   * - Skew
     - 66.1 ps
     - 43.5 ps
   * - Setup WNS, worst hold (flow's final report)
     - +31.0, +13.3 ps
     - +38.9, +16.7 ps
   * - Standard cells without taps, router violations
     - 57,630, 0
     - 57,711, 0

The ungated flops in the south-east corner (``u_input.timestamp``) now arrive at 282 to 289 ps;
the tree builder balances every sink into one window, so no part of the tree stays near the
240 ps that a budget for the ungated path alone would allow. The one level of clock gates costs
16 to 37 ps per gate cell (35.6 ps of the latest flop's 326.9 ps), well below the 85 to 110 ps per
gate level that the plan had assumed. Long feed wires now reach up to 313 um (the tracker macro),
almost all on M6 and M7. The full sign-off was not run on this layout. The design then changed
(the signal-relative threshold and four bins), and the figures for the final layout are in the
sign-off record of that revision.
