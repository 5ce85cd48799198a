DC fit: size, bin count and the first sign-off reads
=====================================================

The DC fit at the sync (commit 8ee6007) grew the block far beyond the review's estimate of
about 5,600 cells. We laid it out at four bins and, from the same commit with ``NUM_BINS = 3``, at
three, each with the committed flow at four threads, to choose the bin count by the sizing rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four bins
     - Three bins
   * - Synthesized cells (registers)
     - 65,517 (8,561)
     - 55,371 (8,558)
   * - Synthesis build kept, and its estimate
     - speed at its own period, 927 ps
     - balanced, 8 ps to spare at 941 ps
   * - Utilization at the start, frozen outline
     - 52.43%
     - 51.07%
   * - Placed cells (no taps)
     - 69,889
     - 61,850
   * - Hold buffers, tree stage + global route
     - 8,764 + 3,137
     - 9,852 + 3,451
   * - Routed cells (no taps or fill)
     - 82,410
     - 76,654
   * - Flow's final setup / hold slack (ps)
     - +20.1 / +7.4
     - -1.5 / +17.0
   * - Global-route overflow (tracks on edges)
     - 4,404 on 4,337
     - 3,159 on 3,142
   * - d8psk case in the model
     - 0 of 480 decisions wrong
     - 6 of 480 wrong

Three bins come nearer the planned 50,000 placed cells, but the d8psk case then fails, since at
plus or minus 60 kHz of coverage more of its packets lie near a bin edge, where the residual
carrier turns a differential 8-PSK symbol by up to 7.2 degrees. Three bins use the same two
engines as four, so the saving is mostly what the synthesis build choice gave. Four bins stay,
and the cell count is listed as open: the fit's carried sums and delay ranks brought 3,472 new
registers, and with their scan links and short paths about 4,000 more hold buffers.

Sign-off reads at four bins
---------------------------

``signoff run signoff/demod.toml --only logic,timing,layout,decks`` on the four-bin layout of
8ee6007 passed all 21 checks that it ran, DRC and LVS among them, with setup +27.2 ps (``func``,
SS) and hold +13.7 ps in ``func`` at FF but +7.2 ps in ``shift`` at FF, below the base's +10.2 ps:

::

    Startpoint: scan_in[1] (input port clocked by clk_core)
    Endpoint: u_tracker.u_dc_fit.remainder17[1][11]$_DFFE_PP_
                              0.0000    0.1713 v input external delay
         1    2.6057    0.0090    0.0024    0.1737 v scan_in[1] (in)
         1   14.3587    0.0066    0.0108    0.1845 v rebuffer8629/Y (BUFx12f_ASAP7_75t_L)
         1    1.1362    0.0070    0.0285    0.2130 v input615/Y (BUFx2_ASAP7_75t_L)
                                            0.2132   data arrival time
                                            0.2061   data required time
                                            0.0072   slack (MET)

The flow's own timer read +7.0 ps on the same path: hold repair ends at global routing, and the
chain head lies on a leaf 21.5 ps later than the mean arrival that the port budget counts from.
The flow now repairs the chain heads against a tester edge 15 ps earlier (commit 31b1699). On the
rebuilt layout ``--only slack`` gave setup +20.7 ps and hold +11.3 ps, with the flow's own figures
+17.4 ps and +8.1 ps, and global-route overflow 4,529 tracks on 4,479 edges.
