==============================
Sesia-DEMOD integration notes
==============================

``demod`` is one flat hard block of 344.088 x 229.500 um in ASAP7, closed at 1.0625 GHz on
``clk_core`` and 250 MHz on ``hclk``. It contains 19 SRAM macros and 73,411 routed standard cells
(73,412 in the ECO revision), not counting fill, decap and tap cells. We deliver two revisions. The
base revision has the link to the link controller on the east edge. The ECO revision moves that link
to the south edge for the B0 stepping and tightens the channelizer and link budgets, with the same
function, the same clock tree and the same outline. Ports, words, registers and resets are specified
in the interface document (Sesia-DEMOD interface), and the floorplan, clocking and budgets in the
specification (Sesia-DEMOD specification).

The figures of these notes come from a clean clone that built both layouts from the inputs of
commit 87331be and ran ``make signoff SIGNOFF_FLAGS=--record`` there, which ended SIGNOFF PASS on
both revisions with the project's own checks passing, and then ``make views`` on the same layouts
(runs/2026-12-23-bin-turn.rst, section Layout and sign-off). The power and the IR drop are those of
the same sign-off.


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
(83,093 nets and 193.6 pF in all at SS in the base revision, 83,094 nets and 193.8 pF in the ECO
revision), and the corners differ only in the cells. The files are written by separate extractions,
which round and split a few nets differently. In both revisions the totals of the same two nets at
TT and at FF differ from SS in the last printed digit, by at most 0.00001 fF, which is why the check
of the views reports the TT and FF totals as different from SS. Within 76 nets at TT and 77 at FF
the same total is shared out differently between the nodes or the resistors (over a different set
of nodes in 6 of them at each corner), and the sum of each such net's resistances moves by at most
0.026 ohm at TT and 0.062 ohm at FF.

Mode constraints
----------------

``func.sdc`` and ``shift.sdc`` are the block's mode files read on the routed block and written out
again. The port budgets count from the mean clock arrival at the registers, and the written files
give that arrival as a reference register (``-reference_pin``). For ``clk_core`` this is
``u_ahb.u_counters.g_counter[4].gray[1]$_DFF_P_/CLK`` in the base revision and
``u_packer.g_entry[1].entry_word[28]$_DFF_P_/CLK`` in the ECO revision, and for ``hclk``
``u_ahb.g_stage[2].word[19]$_DFF_P_/CLK`` in both.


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
     - ``in_i[9]`` to ``in_i[0]``, then ``in_q[9]`` to ``in_q[0]``, south to north
     - y = 118.572 to 120.396
   * - West
     - M4
     - ``in_valid``, then ``in_chan[6]`` to ``in_chan[0]``, south to north
     - y = 157.740 to 158.412
   * - East
     - M4
     - ``out_data[47]`` to ``out_data[0]``, south to north
     - y = 21.996 to 26.508
   * - East
     - M4
     - ``out_valid``, ``out_ready``
     - y = 28.716, 29.004
   * - North
     - M5
     - ``clk_core``, at the middle of the edge
     - x = 172.044
   * - North
     - M5
     - ``scan_en``
     - x = 181.260
   * - North
     - M5
     - west to east: ``test_mode``, ``rst_core_n``, ``hwrite``, ``htrans[1]``, ``hsize[2:0]``,
       ``hsel``, ``hresp``, ``hresetn``, ``hreadyout``, ``hready``, ``hclk``, ``scan_in[7:0]``,
       ``scan_out[7:0]``, ``haddr[11:0]``, ``hrdata[31:0]``, ``hwdata[31:0]``, each bus from its
       high bit
     - x = 187.212 to 197.196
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
     - +142.0 ps
     - +57.7 ps
     - +325.0 ps
     - +13.8 ps
   * - ``out_ready``, base
     - +217.9 ps
     - +49.8 ps
     - +364.2 ps
     - +17.7 ps
   * - Link outputs, base
     - +355.0 ps
     - +63.6 ps
     - +441.2 ps
     - +30.7 ps
   * - Channelizer inputs, ECO (470 ps)
     - +48.3 ps
     - +58.1 ps
     - +231.1 ps
     - +13.9 ps
   * - ``out_ready``, ECO (518 ps)
     - +67.7 ps
     - +58.5 ps
     - +217.7 ps
     - +21.8 ps
   * - Link outputs, ECO (518 ps)
     - +212.2 ps
     - +84.1 ps
     - +290.8 ps
     - +34.3 ps
   * - AHB inputs, base
     - +700.8 ps
     - +31.1 ps
     - +804.6 ps
     - +9.2 ps
   * - AHB inputs, ECO
     - +700.8 ps
     - +33.2 ps
     - +804.6 ps
     - +10.6 ps
   * - AHB outputs, both
     - +1865.1 ps
     - +104.0 ps
     - +1965.7 ps
     - +53.4 ps

In the ECO revision the channelizer inputs are the tightest interface at SS, at +48.3 ps on these
parasitics, ahead of ``out_ready`` at +67.7 ps. At FF the order is reversed, and ``out_ready``
is the tighter at +217.7 ps against +231.1 ps for the channelizer inputs.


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
     - 8,127
     - 231.1 ps
     - 298.5 ps
     - 67.4 ps
   * - ``clk_core``
     - flops
     - 8,108
     - 256.4 ps
     - 298.5 ps
     - 42.2 ps
   * - ``clk_core``
     - SRAM clock pins
     - 19
     - 231.1 ps
     - 269.2 ps
     - 38.1 ps
   * - ``clk_core``
     - port registers
     - 79
     - 268.6 ps
     - 283.8 ps
     - 15.1 ps
   * - ``hclk``
     - all
     - 537
     - 135.8 ps
     - 144.2 ps
     - 8.3 ps
   * - ``hclk``
     - port registers
     - 38
     - 136.4 ps
     - 142.5 ps
     - 6.1 ps

These figures come from the project's clock report (``make check-clock`` and ``make
eco-check-clock``) in the clean-clone run, on the routed layouts with the SS parasitics of their own
sign-off runs. The skews are taken before rounding, so they can differ by 0.1 ps from the printed
arrivals. The ECO keeps the tree cell for cell, and its report gives the same figures, except that
the earliest port register prints as 268.7 ps, with the same latest arrival and skew.

The models give the latency of a rising clock edge that a top's timer sees, without derate and at
the least slew on the clock pin. The check of the views prints the later of the rising and falling
edges as the maximum (280.1 ps for ``clk_core`` at SS), so its figures can be larger than these.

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
     - 200.0 ps
     - 273.0 ps
     - ``demod_SS.lib``
   * - ``clk_core``
     - TT
     - 158.9 ps
     - 213.5 ps
     - ``demod_TT.lib``
   * - ``clk_core``
     - FF
     - 137.6 ps
     - 183.2 ps
     - ``demod_FF.lib``
   * - ``hclk``
     - SS
     - 88.8 ps
     - 103.6 ps
     - ``demod_SS.lib``
   * - ``hclk``
     - TT
     - 69.0 ps
     - 79.4 ps
     - ``demod_TT.lib``
   * - ``hclk``
     - FF
     - 57.9 ps
     - 66.7 ps
     - ``demod_FF.lib``

The ECO revision keeps the tree cell for cell, and its models give the same figures.


What the top must hold
======================

The port budgets only hold if the top clocks the channelizer and the link controller in step with
the block's registers. The budgets count from the mean clock arrival at the block's registers, so
the top should balance its ``clk_core`` tree to the block's port registers (268.6 to 283.8 ps after
the ``clk_core`` pin at SS). A neighbour clocked later than that mean loses setup time at the block's
inputs and hold margin at its outputs by the same amount, and one clocked earlier the reverse.

Hold at the ports is closed with minimum external delays of 0. The hold slack in the table above
is the whole margin that the top has at FF. For example, in the base revision the channelizer's
registers may be clocked at most 13.8 ps earlier than the block's mean arrival, less the top's own
hold uncertainty, and the link controller's registers at most 30.7 ps later. On ``hclk`` the
margins are 9.2 ps at the AHB inputs (10.6 ps in the ECO revision) and 53.4 ps at its outputs.

``out_ready`` is not registered inside the block. It drives the load enable of the output register
(``!out_valid | out_ready``) through one gate, because a sender that registers its receiver's ready
can only lose or repeat words. The link controller must therefore deliver ``out_ready`` within the
budget of the revision (376 or 518 ps after the mean clock arrival). In the base revision this path
has +217.9 ps of setup slack at SS. The ECO revision leaves 395 ps inside the block for it once the
28 ps setup uncertainty is taken off, and its slack is +67.7 ps on the views' parasitics, so an
``out_ready`` that arrives up to 67.7 ps after its budget still meets the block's setup at SS.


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
   * - 0 to 6
     - ``clk_core``
     - 1,158 each
     - as shifted in
   * - 7
     - ``hclk``
     - 537
     - inverted

These are the lengths of both revisions, 8,643 flops in all, since the ECO keeps every flop on its
chain. The scan shift simulation of each revision's netlist passed 128 bits through every chain with
none wrong, each chain's output compared as in the table. The two flops of the core reset
synchronizer are not scan flops.


Power
=====

The block has one supply, VDD and VSS at 0.63 V at SS. Its pins are the M9 straps, 32 for each
net, 1.6 um wide at a pitch of 10.8 um, running north to south from y = 1.611 to 227.889 um. VDD
straps start at x = 3.92 um and VSS straps at x = 1.32 um. M8 straps of the same width and pitch
run east to west below them, and signals use M1 to M7 only.

The static IR drop limit is 2% of the supply (12.6 mV) on each rail at SS. Sign-off of both
revisions measured at most 0.495% (3.12 mV) on each rail, 0.4952% on VDD and 0.4951% on VSS, at
109.7 mW, the power of the testbench's workload run, with the block fed over the whole length of
every M9 strap. The SoC's bump map is not known here, so the top's drop from its bumps to these
straps is not included. The drops add, so the top must connect every strap along its length and keep
its own share of the drop to what the chip allows beyond the block's. 72.1 mW of the power is in the
SRAMs: 57.7 mW from their typical views, and 14.4 mW that the sign-off configuration adds as 0.8 mW
for each 64x256 macro and 0.4 mW for each 128x64. The power and the drop are therefore estimates.
