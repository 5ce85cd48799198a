Hold repair: where the buffers sit
==================================

About 8,250 cells came between placement (46,380) and the routed base (54,637). We traced every
cell that hold repair inserted on the routed base of commit a2cbc19 forward to the endpoint it
serves, and fixed the two causes that had one. Both runs below start from the same netlist and
placement. Flow figures are the flow's own (its parasitics), not sign-off's.

.. list-table::
   :header-rows: 1

   * - Endpoint served
     - Hold buffers, routed base
   * - Scan inputs (shift paths)
     - 4,674
   * - Functional D pins
     - 1,509
   * - Core reset, through the test-mode bypass
     - 1,503
   * - SRAM inputs (492 of them on the carrier macro's write data)
     - 690
   * - Total (5,420 after the clock tree, 2,988 after global routing)
     - 8,407

Core reset
----------

The flow leaves ``test_mode`` free, so ``rst_core_n`` reaches the synchronous reset of every core
flop through the bypass. Its input delay was set against the ideal clock edge, about 300 ps
before the leaves of the tree, so 464 D pins missed hold by up to 245.6 ps before repair. The
shift mode, in which the tester drives the pin in step with the clock, counts it from the mean
arrival like every other port, and sign-off removes the hold check in ``func``. The flow's
constraints now count it from the mean arrival too.

SRAM inputs
-----------

The macro clock pins were hung at the median flop's arrival. With the 50 ps macro hold and the
doubled derate of a typical-only view, the flops that launch into a macro then need buffers. The
macro pins are now hung up to 30 ps ahead of the median, as far as each macro's input setup
slack allows (the carrier macro has -24 ps there and gets no lead). A lead of 50 ps broke the
80 ps skew cap (85.1 ps, at the tracker macro, whose long feed came out 33 ps early after
extraction).

Scan inputs
-----------

A scan input link has about 18 ps of hold slack at zero skew, against the flow's margin of 20 ps,
so nearly every link is repaired. Links between flops on different leaves of the tree fail more
often (1,811 of 2,273) than links on one leaf (1,134 of 2,194). A margin of 10 ps at the tree stage
took the scan-input buffers from 4,086 to 1,576, but the worst sign-off hold path of the base is a
functional one at +10.2 ps (FF), and a smaller margin would move it, so the margin stays. Stitching
the chains by leaf after the tree would be the fix at the cause; it is not done.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed base (a2cbc19)
     - Macro lead only
     - Macro lead and reset timing (157dd5a)
   * - Hold buffers, tree stage + global route
     - 5,420 + 2,988
     - 5,259 + 3,009
     - 4,628 + 1,413
   * - Routed cells (no taps or fill)
     - 54,637
     - 54,555
     - 52,390
   * - Cell area (um2)
     - 7,237.1
     - 7,237.7
     - 7,050.3
   * - Flow's final setup / hold slack (ps)
     - +9.1 / +7.5
     - +13.9 / +14.9
     - +13.2 / +12.1
   * - Worst SRAM read-path slack (ps)
     - 261.6
     - 303.6
     - not read
   * - Global-route overflow (tracks on edges)
     - 2,716 on 2,436
     - 2,568 on 2,283
     - 2,755 on 2,473
   * - clk_core insertion, skew (own report, flow parasitics)
     - 288.8 to 333.9 ps, 45.1 ps
     - 273.9 to 335.5 ps, 61.6 ps
     - 272.5 to 338.3 ps, 65.8 ps

The overflow did not move: it sits in one pin channel of the southern history row, between the
second and third macros from the west, and on the second macro, not at the SRAM inputs that the
buffers served (``doc/images/demod_congestion.png`` shows the final base). The routed cells fell
by 2,247 and the skew rose by 20.7 ps, within its cap.
