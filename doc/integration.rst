==============================
Sesia-DEMOD integration notes
==============================

``demod`` is one flat hard block of 344.088 x 229.500 um in ASAP7, closed at 1.0625 GHz on
``clk_core`` and 250 MHz on ``hclk``. It contains 19 SRAM macros and 71,278 routed standard cells,
not counting fill, decap and tap cells. We deliver two revisions. The base revision has the link to
the link controller on the east edge. The ECO revision moves that link to the south edge for the B0
stepping and tightens the channelizer and link budgets, with the same function, the same clock tree
and the same outline. Ports, words, registers and resets are specified in the interface document
(Sesia-DEMOD interface), and the floorplan, clocking and budgets in the specification (Sesia-DEMOD
specification).

The figures of these notes come from a clean checkout of commit 28b2613. It rebuilt both layouts
from the inputs of commit 1fcdd39, since later commits changed no input of the layout, ran ``make
signoff SIGNOFF_FLAGS=--record`` to SIGNOFF PASS on both revisions with the project's own checks,
and then ``make views`` on the same layouts (runs/, Peak search and outline of the repaired RTL).
The IR drop and the SRAM share of the power are read from the sign-off that ran next on the same
checkout and layouts, ``make signoff SIGNOFF_FLAGS=--release`` at commit 92b2445 (documents only),
because that run cleared the first run's reports before they were read. It also ended SIGNOFF PASS
on both revisions, with the same recorded figures, 108.0 mW of power among them.


Views
=====

``make views`` builds both revisions, and ``make views-base`` or ``make views-eco`` builds one. The
views of a revision are written to ``build/views/base`` or ``build/views/eco``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``demod.gds``
     - layout, cells and SRAMs merged
   * - ``demod.lef``
     - abstract. The signal pins and the M9 supply straps are pins, and M1 to M9 are blocked
       over the whole block, so the top routes nothing across it.
   * - ``demod.def``, ``demod.odb``
     - routed design. The database is the router's own, so other tools should read the DEF.
   * - ``demod.v``
     - flat netlist, without fill, decap and tap cells
   * - ``demod_SS.lib``, ``demod_TT.lib``, ``demod_FF.lib``
     - timing model of the ``func`` mode, one cell ``demod`` per corner
   * - ``demod_SS.spef``, ``demod_TT.spef``, ``demod_FF.spef``
     - extracted parasitics
   * - ``func.sdc``, ``shift.sdc``
     - constraints of each mode as they apply to the routed block
   * - ``ports_SS.txt``, ``ports_TT.txt``, ``ports_FF.txt``
     - worst setup and hold slack of each interface, in ``func``
   * - ``check.txt``
     - the check of the views, with the clock-to-output and clock latency of each model

The corners are those of the kit: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and
0 C. The SRAMs have a typical timing view only (0.70 V, 25 C), which is used at every corner. Every
figure that rests on the SRAMs (their clock to output, the checks at their pins and their share of
the power) is therefore an estimate. The block's constraints give the SRAMs a 10% derate for this,
twice that of the cells.

Timing models
-------------

Each corner's model is written in a session of its own. With several corners loaded, a fast model
takes the slow clock-to-output and would hide hold misses at the top. The models are written from
the ``func`` constraints with every ``set_driving_cell`` left out, because a driver on the clock port
would be counted into every arc. The 10 fF ``set_load`` stays, since the output arcs are tables over
the load and the figure does not enter them (a model written without it came out the same), and
because the port slack in the same session is then timed with the mode's own loads.

The checks at the input pins include the block's derates (5%, and 10% on the SRAMs). The
clock-to-output arcs and the clock tree paths do not, so the top's own derate applies to them.
Path exceptions with ``-through`` or ``-to`` are not carried into the models, so a model can be
tighter than the block. The arcs to ``scan_out`` are an example. They are false paths in ``func``,
and the top should give them the same exception. The ``shift`` mode has no model and is timed on
the netlist with its parasitics.

Parasitics
----------

The kit has one set of extraction rules, so the three SPEF files hold the same RC up to rounding
(80,720 nets and 197.3 pF in all at SS in the base revision, 197.4 pF in the ECO revision), and the
corners differ only in the cells. The files are written by separate extractions, which round and
split a few nets differently. In both revisions the total of one net at TT and of two nets at FF
differs from SS in the last printed digit, by at most 0.001 fF, which is why the check of the views
reports the TT and FF totals as different from SS. Within 78 nets at TT and 85 at FF the same total
is shared out differently between the nodes (over a different set of nodes in 3 and 10 of them), and
the sum of each such net's resistances moves by at most 0.0014 ohm.

Mode constraints
----------------

``func.sdc`` and ``shift.sdc`` are the block's mode files read on the routed block and written out
again. The port budgets count from the mean clock arrival at the registers, and the written files
give that arrival as a reference register (``-reference_pin``). For ``clk_core`` this is
``u_tracker.carrier19[19]$_DFFE_PP_/CLK`` in the base revision and
``u_tracker.carrier15[36]$_DFFE_PP_/CLK`` in the ECO revision, and for ``hclk``
``u_ahb.g_stage[0].word[7]$_DFF_P_/CLK`` in both.


Pins
====

All signal pins are 24 x 84 nm shapes at the die edge, on M4 on the west and east edges and on M5
on the north and south edges, at a pitch of 96 nm within a group. Positions are measured from the
die's lower left corner, along the edge.

.. list-table:: Base revision
   :header-rows: 1
   :widths: 10 8 44 38

   * - Edge
     - Layer
     - Ports, in order
     - Position (um)
   * - West
     - M4
     - ``in_i[9]`` to ``in_i[0]``, ``in_q[9]`` to ``in_q[0]``, ``in_chan[6]`` to
       ``in_chan[0]``, then ``in_valid``, south to north
     - y = 118.572 to 121.164
   * - East
     - M4
     - ``out_data[47]`` to ``out_data[0]``, south to north
     - y = 9.132 to 13.644
   * - East
     - M4
     - ``out_valid``, ``out_ready``
     - y = 28.812, 29.196
   * - North
     - M5
     - ``clk_core``, at the middle of the edge
     - x = 172.044
   * - North
     - M5
     - ``scan_en``
     - x = 184.428
   * - North
     - M5
     - west to east: ``test_mode``, ``rst_core_n``, ``hwrite``, ``htrans[1]``, ``hsize[2:0]``,
       ``hsel``, ``hresp``, ``hresetn``, ``hreadyout``, ``hready``, ``hclk``, ``scan_in[7:0]``,
       ``scan_out[7:0]``, ``haddr[11:0]``, ``hrdata[31:0]``, ``hwdata[31:0]``, each bus from its
       high bit
     - x = 186.828 to 196.812
   * - North
     - M5
     - ``htrans[0]``, which the slave does not read
     - x = 2.028

In the ECO revision ``out_data``, ``out_valid`` and ``out_ready`` move to the south edge near its
east end, on M5, in the link controller's order. The order is given in the interface document,
section Link pins in the ECO revision. They span x = 312.876 to 341.100 um, ``out_data[0]`` in
the west and ``out_ready`` in the east, at a pitch of 0.576 um. Every other pin stays where it is
in the base revision.


Port budgets
============

Budgets are external delays, counted from the mean clock arrival at the block's registers, and the
minimum delays are 0. The block is timed with a ``BUFx4_ASAP7_75t_R`` driving every input and
10 fF on every output. The derivation of the time left inside is in the specification, section Port
budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Interface
     - Base
     - ECO
     - Mode and clock
   * - Channelizer inputs (``in_valid``, ``in_chan``, ``in_i``, ``in_q``)
     - 376 ps
     - 470 ps
     - ``func``, ``clk_core``
   * - Link outputs (``out_valid``, ``out_data``)
     - 376 ps
     - 518 ps
     - ``func``, ``clk_core``
   * - ``out_ready``
     - 376 ps
     - 518 ps
     - ``func``, ``clk_core``
   * - AHB inputs and outputs, ``hresetn``
     - 1.8 ns
     - 1.8 ns
     - ``func``, ``hclk``
   * - Scan and test ports
     - 3.0 ns
     - 3.0 ns
     - ``shift``, both clocks at 10 ns

``rst_core_n`` is asynchronous. Inside the block its path to the synchronizer is bounded to one
``clk_core`` period. ``scan_en`` and ``test_mode`` must be held at 0 in functional operation.

The views time each interface in ``func`` with these budgets. The slack below is on the
parasitics of the views (``ports_SS.txt`` and ``ports_FF.txt``). Sign-off judges the same paths
with its own extraction.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Interface
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - Channelizer inputs, base
     - +188.7 ps
     - +56.7 ps
     - +355.5 ps
     - +15.2 ps
   * - ``out_ready``, base
     - +207.8 ps
     - +55.5 ps
     - +355.5 ps
     - +19.2 ps
   * - Link outputs, base
     - +349.3 ps
     - +62.8 ps
     - +438.8 ps
     - +28.2 ps
   * - Channelizer inputs, ECO (470 ps)
     - +95.0 ps
     - +57.1 ps
     - +261.1 ps
     - +14.9 ps
   * - ``out_ready``, ECO (518 ps)
     - +55.3 ps
     - +66.0 ps
     - +207.5 ps
     - +23.7 ps
   * - Link outputs, ECO (518 ps)
     - +199.0 ps
     - +72.3 ps
     - +295.7 ps
     - +35.4 ps
   * - AHB inputs, both
     - +685.5 ps
     - +38.4 ps
     - +785.8 ps
     - +12.6 ps
   * - AHB outputs, both
     - +1811.3 ps
     - +118.3 ps
     - +1955.2 ps
     - +63.7 ps

In the ECO revision ``out_ready`` is the tightest interface at SS, at +55.3 ps on these
parasitics, ahead of the channelizer inputs at +95.0 ps.


Clocks
======

Both clocks enter on the north edge, ``clk_core`` at its middle. The tree has one level of clock
gates and reaches every flop and the clock pins of all 19 SRAMs. Its limits at SS are 350 ps of
insertion delay and 80 ps of skew (specification, section Clock tree).

.. list-table:: Insertion delay at SS, late arrival with the 5% derate
   :header-rows: 1
   :widths: 16 28 14 14 14 14

   * - Clock
     - Sinks
     - Count
     - Earliest
     - Latest
     - Skew
   * - ``clk_core``
     - all, with the SRAMs
     - 8,054
     - 250.1 ps
     - 297.3 ps
     - 47.2 ps
   * - ``clk_core``
     - flops
     - 8,035
     - 271.4 ps
     - 297.3 ps
     - 25.9 ps
   * - ``clk_core``
     - SRAM clock pins
     - 19
     - 250.1 ps
     - 276.2 ps
     - 26.1 ps
   * - ``clk_core``
     - port registers
     - 79
     - 274.1 ps
     - 287.8 ps
     - 13.6 ps
   * - ``hclk``
     - all
     - 537
     - 159.4 ps
     - 168.3 ps
     - 8.9 ps
   * - ``hclk``
     - port registers
     - 38
     - 159.4 ps
     - 166.6 ps
     - 7.2 ps

These figures come from the project's clock report (``make check-clock`` and ``make
eco-check-clock``) in the clean-checkout run, on the routed layouts with the SS parasitics of their
own sign-off runs. The ECO keeps the tree cell for cell, and its report gives the same figures,
except that the skew of the port registers prints as 13.7 ps between the same earliest and latest
arrivals.

The models give the latency that a top's timer sees, without derate and at the least slew on the
clock pin:

.. list-table:: Clock tree paths of the models
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Corner
     - Min
     - Max
     - Source
   * - ``clk_core``
     - SS
     - 218.0 ps
     - 281.6 ps
     - ``demod_SS.lib``
   * - ``clk_core``
     - TT
     - 172.4 ps
     - 224.6 ps
     - ``demod_TT.lib``
   * - ``clk_core``
     - FF
     - 147.6 ps
     - 195.0 ps
     - ``demod_FF.lib``
   * - ``hclk``
     - SS
     - 135.3 ps
     - 156.3 ps
     - ``demod_SS.lib``
   * - ``hclk``
     - TT
     - 105.1 ps
     - 124.7 ps
     - ``demod_TT.lib``
   * - ``hclk``
     - FF
     - 88.7 ps
     - 108.3 ps
     - ``demod_FF.lib``

The ECO revision keeps the tree cell for cell, and its models give the same figures.


What the top must hold
======================

The port budgets only hold if the top clocks the channelizer and the link controller in step with
the block's registers. The budgets count from the mean clock arrival at the block's registers, so
the top should balance its ``clk_core`` tree to the block's port registers (274.1 to 287.8 ps after
the ``clk_core`` pin at SS). A neighbour clocked later than that mean loses setup time at the block's
inputs and hold margin at its outputs by the same amount, and one clocked earlier the reverse.

Hold at the ports is closed with minimum external delays of 0. The hold slack in the table above
is the whole margin that the top has at FF. For example, in the base revision the channelizer's
registers may be clocked at most 15.2 ps earlier than the block's mean arrival, less the top's own
hold uncertainty, and the link controller's registers at most 28.2 ps later. On ``hclk`` the
margins are 12.6 ps at the AHB inputs and 63.7 ps at its outputs.

``out_ready`` is not registered inside the block. It drives the load enable of the output register
(``!out_valid | out_ready``) through one gate, because a sender that registers its receiver's ready
can only lose or repeat words. The link controller must therefore deliver ``out_ready`` within the
budget of the revision (376 or 518 ps after the mean clock arrival). In the base revision this path
has +207.8 ps of setup slack at SS. The ECO revision leaves 395 ps inside the block for it once the
28 ps setup uncertainty is taken off, and its slack is +55.3 ps on the views' parasitics, so an
``out_ready`` up to about 55 ps later than the budget still meets the block's setup at SS, and no
later.


Resets and start-up
===================

The full rules are in the interface document, sections Resets and Commit. A start-up of the block
goes as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - Assert ``rst_core_n`` (asynchronously) and ``hresetn`` (on an ``hclk`` edge). Hold
       ``rst_core_n`` low for at least two ``clk_core`` cycles.
   * - 2
     - Release ``hresetn``. The slave accepts a transfer whose address phase is sampled at the
       first ``hclk`` edge with ``hresetn`` at 1.
   * - 3
     - Release ``rst_core_n``. If E1 is the first ``clk_core`` edge after its rise, the first
       sample that can be accepted is captured at E3.
   * - 4
     - Wait until ``STATUS[0]`` reads 0.
   * - 5
     - For each channel, write ``STAGE0`` to ``STAGE7`` with its reference word, then ``COMMIT``
       with the channel number and the enable bit. The ``COMMIT`` write is held for about 8 to 12
       ``hclk`` cycles and ends with OKAY.

A core reset disables every channel, so software must commit each channel again after it. A
``COMMIT`` write while the core is in reset ends with ERROR and has no effect. The channelizer may
send samples at any time. Samples of a disabled channel, and every sample during a core reset, are
ignored.


Scan
====

There are eight chains, stitched by placement. ``scan_in[n]`` feeds chain n and ``scan_out[n]``
ends it. Shift runs at 10 ns on both clocks with ``scan_en`` and ``test_mode`` at 1. Every scan
flop is an ``SDFHx1``, which drives only QN, so a chain of odd length delivers each bit inverted.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - Clock
     - Flops
     - Output
   * - 0, 2, 4
     - ``clk_core``
     - 1,147 each
     - inverted
   * - 1, 3, 5, 6
     - ``clk_core``
     - 1,148 each
     - as shifted in
   * - 7
     - ``hclk``
     - 537
     - inverted

These are the lengths of both revisions, 8,570 flops in all, since the ECO keeps every flop on its
chain. The scan shift simulation of each revision's netlist passed 128 bits through every chain with
none wrong, each chain's output compared as in the table. The two flops of the core reset
synchronizer are not scan flops.


Power
=====

The block has one supply, VDD and VSS at 0.63 V at SS. Its pins are the M9 straps, 32 for each
net, 1.6 um wide at a pitch of 10.8 um, running north to south from y = 2.151 to 227.349 um. VDD
straps start at x = 4.352 um and VSS straps at x = 1.752 um. M8 straps of the same width and pitch
run east to west below them, and signals use M1 to M7 only.

The static IR drop limit is 2% of the supply (12.6 mV) on each rail at SS. Sign-off of both
revisions measured at most 0.53% (3.4 mV, on VSS; 0.48% on VDD) at 108.0 mW, the power of the
testbench's workload run, with the block fed over the whole length of every M9 strap. The SoC's bump
map is not known here, so the top's drop from its bumps to these straps is not included. The drops
add, so the top must connect every strap along its length and keep its own share of the drop to what
the chip allows beyond the block's. 72.2 mW of the power is in the SRAMs: 57.8 mW from their typical
views, and 14.4 mW that the sign-off configuration adds as 0.8 mW for each 64x256 macro and 0.4 mW
for each 128x64. The power and the drop are therefore estimates.
