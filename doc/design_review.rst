=============
Design review
=============

The plan was reviewed once before design work, from the requirements and the plan alone. The
review worked concrete cases through the design, recomputed its budgets, and reported only
faults that it could show with a failing case. Each finding below is fixed in the specification
or the interface document, and the last column names the test or run that covers it. Testbench
runs are those of ``demod_tb``, selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The peak rule waited for the next phase of the same channel, 160 to 266 cycles later.
       Sample-in to sync was then 176 to 282 cycles and depended on the channelizer's order,
       against a fixed limit of 20. A figure timed from the deciding sample would still have read 16.
     - high
     - Sync is decided on the arriving sample, from its metric and the channel's stored state.
       The early-late loop removes the remaining quarter-symbol error.
     - ``workload`` (531 Msps) and ``order2`` (320 Msps, second channel order). Both measure every
       sync event from the ``in_valid`` of the sample that completes the access code, and fail if
       two events differ or one exceeds 20 cycles.
   * - R2
     - The select chain carried the stored window, so the completing sample was first correlated
       four channel samples later (about 1,080 cycles). Symbols 21 and 42 straddle two macro rows.
     - high
     - The correlator uses the written-back window: the new symbol enters slice 0 and stored symbol
       k meets reference index k + 1. Four bits of each split symbol pass between rows.
     - The testbench runs compare each output word with the bit-true model (``workload``,
       ``offsets``, ``d8psk``), and the latency check of R1.
   * - R3
     - With ``out_ready`` registered and low for one cycle, the sender either loses a word or,
       waiting for the registered ready, sends each word twice.
     - high
     - ``out_ready`` drives the output register's load enable through one gate. It is the one data
       port without a register, and the constraints give the reason.
     - ``ready_drops`` (random and single-cycle drops, every word once and in order). Sign-off of
       the ECO revision times ``out_ready`` at 518 ps.
   * - R4
     - ``hresetn`` is released on an ``hclk`` edge and the master writes at once. A synchronizer
       held the slave in reset two more cycles, and the write ended OKAY without effect.
     - high
     - The slave uses ``hresetn`` directly as a synchronous reset, timed as an AHB input. Only its
       copy into ``clk_core`` is synchronized.
     - ``ahb_reset`` (``hresetn`` alone in mid-traffic, then a write in the first cycle after
       release, read back).
   * - R5
     - With ``out_ready`` low and a word held, the output stage's clock gate stays closed, so
       ``out_valid`` stayed 1 through a core reset. At power-up with ready low it was unknown.
     - medium
     - Each domain's reset is ORed into the enables of that domain's clock gates.
     - ``core_reset`` (core reset with ``out_ready`` low and a word held, ``out_valid`` falls). The
       four-state simulation checks that no control output is unknown after reset.
   * - R6
     - A channel disabled and enabled again with a new sync word resumed tracking stale state for
       up to 2,400 symbols, or fired a false sync from an old metric and a full fill count.
     - medium
     - A commit clears the channel's state-valid flop, and a sample of the channel already in
       the pipeline skips its write-back. The interface document states the outcome.
     - ``commit`` (a new reference while tracking, and a disable and enable: a fresh search and a
       sync on the new word only).
   * - R7
     - The tree to the far corners takes about 300 ps. A unit clock gate above each stage gate adds
       85 to 110 ps, about 390 ps against the 350 ps cap.
     - medium
     - One level of clock gates, with the unit enable ANDed into each stage gate's enable.
     - The project's insertion and skew script on the first clock tree, at SS, over all flops,
       port registers and macro clock pins.
   * - R8
     - The row reductions had no area of their own. Strips and rows took the whole 327 um width,
       so the reductions fell into the east strip with the tracker and packer, about 64% density
       there before growth.
     - medium
     - The tracker and its macro move to the east end of the north band. No region is planned
       above 50% at placement, and the reductions may use the pin channels.
     - The density map and layout picture at the first placement, kept with its run record.
   * - R9
     - With ``scan_en`` held at 1 the timer passes no edge through the clock gates, so the flow
       left shift paths unrepaired while sign-off times them. A scan connection between two flops
       with 50 ps of skew misses hold by 16 ps at FF.
     - medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free. Only sign-off's modes hold
       them by case analysis.
     - Sign-off in ``shift`` mode at FF after the clock tree, and the scan shift simulation through
       every chain.
   * - R10
     - The pair-combining loss was given as 1.1 dB. A 20 kHz offset over 16 us loses 1.5 dB, and
       about 1.9 dB with rounding to the eight-phase grid. Thresholds set from 1.1 dB would miss
       packets at bin edges.
     - medium
     - Loss figures corrected in the specification, and the default threshold derived from them.
     - The model's sweep of the metric over offset, included in the specification, and
       ``offsets`` (channels at every bin centre and edge).

The review also corrected the pin count of ``fakeram7_64x256`` to 521 signal pins (256 read data,
256 write data, 6 address, clock, chip enable and write enable).

It found these consistent with the macro LEF and Liberty views and the requirements: macro sizes,
pin bands and SRAM timing, 320 windows of 768 bits filling 15 macros, the single-port schedules
under legal input, 531 Msps of capacity against 320, the outline of about 327 x 218 um at 48%, and
the port budgets in both revisions.
