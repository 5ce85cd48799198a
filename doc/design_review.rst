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


Second review
=============

A second review read the requirements and the plan again after the first full sign-off and
reported five cases. Four held for the plan and are listed below, each with the test that now
shows it. The design was changed where the test failed on it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - The threshold was an absolute metric level. A threshold low enough for a packet at a 6-bit
       amplitude of 6 (metric about 290 at a bin edge) is crossed by the random data of a packet
       at amplitude 24 with another sync word (about 720). The channel then tracks the wrong
       packet and misses its own.
     - high
     - The metric must also reach ``ratio / 256`` of ``8 sqrt(E2)``, where E2 sums the squared
       magnitudes of the 64 correlated symbols, above an absolute floor (defaults 197 and 102). A
       sum of magnitudes was tried first in the model and still let 98% of strong foreign packets
       sync while they entered or left the window.
     - ``offsets``: five channels see a strong packet with a foreign sync word and then a weak
       packet at a bin edge, and each weak packet must be found with its timing. The case
       generator checks that the absolute rule loses all five. The model's sweep: 3 of 240 strong
       foreign packets sync falsely at the defaults, all 240 with an absolute threshold.
   * - R12
     - Sync was declared on the first sample that reached the threshold, up to 14 samples before
       the peak, and the sync word kept that sample's time. The link controller's timestamp then
       moved with carrier offset and level.
     - high
     - Each higher metric within 15 samples of the first sync sends a restart sync word (bit 20
       set) with its own phase, bin, metric and timestamp. The link controller takes the packet's
       timing from the last one.
     - ``offsets``: 23 packets at two levels, at bin centres and edges, each with a last sync word
       within one channel sample of the sample that completes its access code. Every run compares
       the restart words bit for bit with the model.
   * - R13
     - The plan's clock figures (about 300 ps to the far corners before any gate, 85 to 110 ps for
       a gate level) add up to more than the 350 ps insertion cap. The first routed tree reached
       350.3 ps at a history macro whose buffer was fed over 141 um of wire.
     - medium
     - Each macro clock pin is fed through a repeater at the feed end and a buffer at the pin, on
       a feed chosen by its timed arrival. The measured gate level costs 16 to 37 ps, not 85 to
       110 ps.
     - The project's clock report on the routed layout at SS with sign-off's parasitics, run by
       ``make signoff``: 333.1 ps and 42.7 ps of skew on this revision, 327.1 ps on the netlist of
       the first sign-off (``runs/2026-12-20-clock-insertion.rst``).
   * - R14
     - With the bus reset ORed into every ``hclk`` clock-gate enable, the staging words load
       ``hwdata`` at the reset edge while the core may still apply a pending commit from them, so a
       live channel could get a corrupted reference.
     - medium
     - Already in the design: the staging words and ``COMMIT`` take their reset values one
       ``hclk`` cycle after the request falls (their gates open on a registered copy of the reset),
       and the core stops applying the request within 3.76 ns, 3 of its cycles and the 941 ps
       crossing bound.
     - ``commit``: 56 bus resets of 1 to 3 ``hclk`` cycles at 16 edges around a commit to a live
       channel, with random ``hwdata``. Each channel then syncs on exactly one of its old and new
       words (43 applied once, 13 not at all, none mixed).

The fifth case held that sign-off's ``shift`` mode, which holds ``scan_en`` at 1 by case
analysis, leaves every flop behind a clock gate without a clock, so that scan shift hold behind
the gates would go unchecked. It does not hold for the sign-off used here. Its ``shift`` mode
propagates the clock through the gates: the base sign-off reports that no register clock pin and
no endpoint in ``shift`` is without a clock or constraint, and its worst ``shift`` hold paths at FF
end at flops behind gates (for example ``u_ahb.g_stage[3].word[25]``, clocked through
``u_ahb.g_stage[3].u_gate.u_cell/GCLK``, +14.6 ps). The flow, whose timer does stop at a gate held
open, leaves ``scan_en`` and ``test_mode`` free, as R9 requires.



Third review
============

A reading of the signed-off base found the cases R15 to R21 below. The fix for R15 changed the
specification, so the changed rules had a review of their own before the RTL was written, from
the requirements and the changed specification alone, over ordinary operation, limits and mode
changes, and the budgets. It reported six faults (R22 to R27), which were fixed in the
specification and the model before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - Differential 8-PSK failed on a clean signal: 146 of 456 decisions wrong in the d8psk case,
       whose check accepted up to a third wrong. The running DC average follows the sync word's
       own phasor, and the value held from the sync was 77 to 92 LSB from the port DC on average
       at amplitude 200, up to 160.
     - high
     - At the sync and at each restart the tracker fits the window to the best bin's reference,
       with an amplitude for each segment and one DC for the window, and corrects the estimate
       by the result (specification, DC fit at the sync). Search is unchanged.
     - ``d8psk``: no wrong decision of 480, bit for bit with the model; the case generator fails
       on any wrong decision, and failed on the old rule (146 of 456). The model's 8-PSK sweep in
       the specification: 0.49 % of decisions wrong at bin centres, 3.58 % at bin edges.
   * - R16
     - Random GFSK data reaches the threshold in 0.036 % of samples at amplitude 58, about 1,400
       false syncs a second on a channel that carries such data, and 3 of 240 strong foreign
       packets sync.
     - medium
     - None adopted. A floor on the weakest of the eight segment magnitudes against their mean
       removed 7 of the 9 random-data crossings (4.5 times, against the ten times required) and
       sits at the weakest true word's figure. The property stays listed.
     - The model's sweep, in the specification's Known properties.
   * - R17
     - Mutants survived the testbench, and one was called probably equivalent without a proof. In
       the numbering of the release runs of 1.1 and 1.2 the survivors are 10, 15, 97, 99 and 110.
     - medium
     - Floor bit 4 (mutant 2) and a counter bit above 512 (mutant 8) are killed by new checks.
       Bit 3 of the tracker's bin step is equivalent, because the step between two bins is
       328 x 2 x (b_new - b_old) = 656 Δ and 656 = 16 x 41, so bits 0 to 3 of the difference are
       always 0, for every N and through the 16-bit wrap. A SAT proof on the RTL for N = 3 to 7
       shows the same and fails on bit 4 as it should. That mutant is not in the release draw.

       Mutant 15 (``demod_clock_gate.sv:10``) inverts the clock of ``u_tracker.u_state_gate``. The
       tracker word and the four products then load at the falling edge in cycle 12, with the
       values they would take at its end. Of the registers that use them, only the stage-14 rank
       clocks at the end of cycle 12, for the sample two cycles ahead and with ``live`` low, and
       what it takes then is never read.

       Mutant 97 (``demod_corr_slice.sv:61``) holds the clock gate of slice 2 open, and its piece
       and energy registers load in every cycle. The correlator reads them only at the ends of
       cycles 9 and 10, from the loads at the ends of cycles 8 and 9, which are unchanged.

       Mutant 99 (``demod_input.sv:194``) drops the reset of ``recent_valid[25]``. Bit 24 still
       resets and shifts into it, which clears it by the second reset edge, and ``rst_core_n``
       must be held low for at least two cycles. The mutant shows only under a one-edge core
       reset, which the specification does not allow.

       Mutant 110 (``demod_ahb.sv:213``) sticks the state test of ``commit_load`` at 1. The
       ``COMMIT`` register then also loads while the slave waits, in the same data phase, for the
       core's acknowledge to fall. This differs only if the master changes ``hwdata`` during wait
       states, which AHB-Lite forbids.

       Mutant 10 (``demod_write_buffer.sv:49``) enables the tracker macro in every cycle, and
       each cycle without a read then writes what the write-back registers hold. Finding C7
       argues it; in the draw of the current RTL it is mutant 11.
     - ``d8psk`` replays a packet with the floor set at metrics it reaches and one above, over
       floor bits 0 to 10. ``errors`` runs a storm of sync words and 1,100 bursts of each drop
       kind and compares all seven counters with counts from the specification. Mutant 10 stays
       a survivor (C7).
   * - R18
     - About 8,250 cells came between placement and routing, 8,407 of them hold buffers: 4,674 on
       scan inputs, 1,509 on functional D pins, 1,503 on the core reset's test-mode path and 690
       at the SRAM inputs.
     - medium
     - The flow's constraints count ``rst_core_n`` from the mean arrival, as the shift mode does,
       not from the ideal edge; the macro clock pins lead the median flop by up to 30 ps. The
       scan-input buffers stay: the links have about 18 ps of hold slack against the flow's 20 ps
       margin, and a smaller margin would move the functional hold paths.
     - ``runs/2026-12-20-hold-repair.rst``: 8,407 to 6,041 hold buffers on the same netlist, SRAM
       read-path slack 261.6 to 303.6 ps, skew 45.1 to 65.8 ps (cap 80).
   * - R19
     - The run records gave slack figures but no paths.
     - medium
     - Each sign-off record now carries the five worst setup paths in ``func`` at SS, the worst
       hold path at FF in each mode, and the global-route overflow map, and says what limits the
       next picoseconds.
     - ``runs/`` records from the revision C sign-off on.
   * - R20
     - The testbench did not check ``out_valid`` falling in a test-mode reset with words in flight.
     - low
     - Added to ``core_reset``.
     - ``core_reset``: two words held with ``out_ready`` low and one in the pipeline; ``out_valid``
       falls at the first edge with the pin low and stays low; the first sample after release is
       taken. It fails on a design without the bypass and on one whose packer reset is a cycle
       late.
   * - R21
     - ``flow/config.mk`` and ``flow/pnr.mk`` set the same variables; the end utilization bound was
       written as a centre and a tolerance; the macro write buffer was written twice.
     - low
     - Each setting stands once; the bound is stated as 48 % to 59.5 %; one write-buffer module
       serves the carrier and tracker macros.
     - ``make check-layout``; the end-of-flow check of ``make signoff``; the testbench.
   * - R22
     - The DC fit had no cell budget. The review's lower bound was about 5,600 cells on a block
       planned at 50,000 with about 46,400 placed.
     - high
     - Measured: the fit added about 23,000 placed cells (69,889 at four bins, 61,850 at three).
       Each engine carries its sums only until the registered metrics pick the best bin, and the
       multipliers are shared over two cycles. Three bins would come nearer the planned size but
       fail ``d8psk`` (6 of 480 wrong) and the flow's setup (-1.5 ps), so four bins stay and the
       cell count is listed as open.
     - The bins figures in the specification (Bin coverage and combining loss).
   * - R23
     - One DC step of 4 port LSB reached only 128 LSB, against running-average errors of 160 LSB
       at amplitude 200 and about 230 at 290, and the rest was not corrected at the next packet.
     - medium
     - One step is 8 port LSB, so a step reaches 256 LSB.
     - The model's sweep: running-average error up to 158 LSB at 200 and 228 at 290, within range.
   * - R24
     - On a restart the fit took back a movement of the running average that never happened,
       since the estimate is held from the sync on.
     - medium
     - On a restart the fit leaves out the ``h`` newest positions of segment 0, taken after the
       first sync word.
     - A model test that fails when nothing is held; the 8-PSK sweep at bin edges went from
       5.05 % to 3.58 % wrong.
   * - R25
     - The schedule put a shared multiply and a 40-term sum in one cycle, and the divide with the
       saturating add in two.
     - medium
     - The RTL's schedule is in the specification's latency table: products over cycles 13 to 15,
       ``N`` in 16, the exact quotient in 17 and 18, the add in 19, the write-back by the edge
       that starts cycle 21 or 22, with the commit kill over the span.
     - Timing sign-off of the routed base; the ``kill`` and ``commit`` runs.
   * - R26
     - With I = Q = -32 a product -I-Q = +64 overflows its 7 bits, and a segment sum its 10.
     - low
     - The quantizer saturates to -31..31.
     - A model test at full scale; the testbench compares every word with the model.
   * - R27
     - A packet of one symbol ends inside the peak search, and the next sample on the same
       correlation peak declared a second sync.
     - low
     - The peak search keeps counting down after the packet ends, and no sync is declared before
       it ends.
     - A model test with packet length 1 that fails on the old rule; the ``errors`` run's storm of
       one-symbol packets, whose sync count the testbench derives from the rule.


Review of the carrier revisions
===============================

The pull-in rule of the carrier revisions was reviewed before the ECO by a reader who had not
designed it, from the requirements, the specification with its new section, the model and the
RTL change. It worked bin edges and centres at port amplitudes 58 to 290, restarts in the peak
search, packet ends with ``max_len`` of 1 to 30 and 0, a commit in mid-packet, the wrap of
``nco_freq``, the extreme products and the index test for every index from 0 to 4095, and ran
every distinct product of two 6-bit symbols through the RTL's own lines in simulation against
the model (no mismatch; two broken copies of the lines were caught). It reported six cases. Two
of them (C1 and C2) are faults of the early-late loop of the base, which hit both loop rules
alike. Both are fixed by the early-late rule of the specification's Tracker section.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - When an early update moves ``p0`` onto the phase of the sample just handled as early, the
       next on-time sample comes seven samples after the last, and a symbol is decided by no
       word. In the workload case channel 4 loses payload bit 13 (words at samples 332 and 339),
       and the case has five such skips, order2 two. In the 8-PSK sweep at amplitude 200, 68 of
       576 packets lose a step under either rule. The testbench passes, since the RTL repeats
       the model.
     - high
     - An earlier phase is taken on the on-time sample, after its word, so the next on-time
       sample comes three samples later. A later phase is taken on the late sample, five samples
       after the last on-time one. The test of ``el`` against -64 is made in cycle 13 and
       registered, so cycle 14 gains only a mux.
     - Model tests of an early move and of whole GFSK packets at amplitude 200 sampled 0.31 of a
       sample after the symbol boundaries, which fail on the old rule. The loop sweep and the
       lost columns of the 8-PSK sweep. The testbench run for symbol timing, and the workload
       and order2 runs, which compare every word with the model through 5 and 1 earlier moves.
   * - C2
     - The early-late step ``E >> 4`` grows with the square of the level. Above port amplitude
       of about 262 one 8-PSK sample reaches the limit of 64 and ``p0`` runs away: at 290, seed
       5001 at a bin centre with noise 4 gives 21 words for 30 steps, and 529 of 576 sweep
       packets lose steps (32% of them).
     - high
     - The step of one early or late sample is ``min(E >> 4, 32)``, so one sample cannot carry a
       cleared ``el`` to a move. A step normalized by the level was not needed: with the bound no
       packet of the loop sweep loses a symbol up to amplitude 320, and the GFSK pull-in at 285
       and 300 keeps its speed.
     - A model test with a full-scale 8-PSK sample and whole-packet tests at amplitudes 285 and
       300, which fail on the old rule. The loop sweep at 262 to 320. The testbench run for symbol
       timing, and the d8psk and d8psk_edge runs, whose early and late samples hit the bound 446
       and 408 times.
   * - C3
     - The sweep that judged the rule, and the case generator's decision check, counted only
       words inside the payload, so a skipped step was neither a decision nor an error. At
       amplitude 290 the sweep read 0.02% wrong with 2,715 of 8,640 steps never decided, and the
       specification said the d8psk case had no wrong decision under either rule, where the
       pull-in rule leaves one step undecided.
     - medium
     - The sweep counts the steps that no decision covers in its own column, the case notes
       give them, and the specification says so.
     - The generated sweep tables; the note of the d8psk case under each rule (0 and 1 steps).
   * - C4
     - The carrier build applied a placeholder change (``e >>> 4`` on every symbol, GFSK too)
       and copied the released rule's cases, so the d8psk run compared against released words
       (423 errors) and d8psk_edge did not exist.
     - medium
     - The build applies the reviewed change and writes the copy's d8psk and d8psk_edge cases
       under the pull-in rule.
     - The carrier configuration's bench, which continuous integration runs: d8psk and
       d8psk_edge under the pull-in rule, the GFSK runs unchanged.
   * - C5
     - The specification said the loop takes 5 to 20% of the residual each symbol at any level
       and about half over eight symbols. At amplitude 58 a clean packet loses 26% of it, 9% with
       the test noise, and at bin centres the rule moves the NCO about 117 units off, against 4.
     - low
     - The specification gives the measured figures: 42 to 51% from amplitude 120 to 290, 26%
       at 58, and the noise's lead at 58.
     - A model test at amplitude 200 that fails unless the residual after ten symbols is under
       0.6 of the released loop's. The figures at 58 and 290 are the review's runs.
   * - C6
     - The bound of +-511 rested on ``|e| < 2^(L+2)``, which allows -512
       (``e = -2046`` at ``re = im = 1023``), and its model test never reached that input.
     - low
     - After the slicer ``|e|`` is at most about 0.59 ``max(|re|, |im|)``, so the step stays
       within +-150, and the specification says so.
     - A model test over every distinct product of two 6-bit symbols, which fails on a gain of
       ``2^8``.
   * - C7
     - Mutant 10 of the release runs (``ram_enable`` of the tracker macro's write buffer stuck
       at 1; mutant 11 in the draw of the current RTL, ``write_valid`` stuck at 1 in the same
       expression) survives: the macro is written with ``state19`` at ``write_chan19`` in every
       cycle without a read.
     - low
     - No traffic that the interface allows tells it apart, by this argument. The macro's word
       reaches the tracker only through ``state``, which is 0 for a fresh sample. A sample is
       fresh unless a live sample P of its channel passed cycle 13 with no commit or reset since.
       Then P was not killed, and its real write in cycle 20 or 21 comes after the mutant's
       pre-fit write in cycle 19. Rank 19 then holds P's final word until the next sample of any
       channel enters it, and the next read of P's channel comes 32 cycles after P at the
       earliest. Every other extra write (a killed sample's word, words written in reset, a
       word in the buffer) lands on a channel whose state-valid flop is clear. The mutant does
       show in ``out_data[19:16]`` while ``out_valid`` is 0, when the idle cycle's ``in_chan``
       names a channel with state, and the interface leaves ``out_data`` undefined there. It
       stays a survivor, argued.
     - The kill run's commit storm on ten channels guards the argument's cases: commits that
       kill a sample in cycle 19 (18 times) and in cycle 20 (5, none before), a commit while the
       channel's word waits in the buffer (3, none before), and the next sample of each killed
       channel 32 cycles later. The counts come from monitors in a copy of the testbench.


Review of the symbol-timing repair
==================================

The early-late rule of the specification's Tracker section was reviewed by a reader who had not
designed it, from the requirements, the specification, the interface document's Words section,
the model and the RTL change. It worked an early move on the last sample of the peak search, a
restart and a packet end on the sample that moves, a late move followed by an early one, packets
of length 1 and the bound at the 6-bit extremes. ``el`` stays within -95 to 95, so its
saturation is never reached. The cycle-13 test and the cycle-14 mux of the RTL follow the model
line by line. A synthesis of the tracker alone at SS (941 ps, 28 ps uncertainty, inputs 100 ps
and outputs 150 ps after the clock) left +110 ps on the early-late path, +106 ps on the carrier
add and +72 ps on the axis test, against +115, +98 and +77 ps before the change. The loop sweep
was run again with longer packets. GFSK lost no symbol, in 600 packets of 40 symbols at each of
five amplitudes from 58 to 300 with noise 4 (and at 58 with noise 8), and in 24 packets of 2,000
symbols at each of them. It found one fault, in 8-PSK.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The 8-PSK ``E`` follows the data and not the timing. At amplitude 200 a diagonal step
       gives ``s = 32`` and an axis step 25 to 28, and the rectangular steps give the same ``E``
       at any instant inside a step. Once the late sample falls into the next step, ``el`` walks
       with the data and ``p0`` moves either way. A clean packet of 1,000 steps at amplitude 200
       (loop sweep packet, seed 9068, -60 kHz, instant 0.23) has its on-time sample 0.85 of a
       step into step 939 when a late sample takes ``el`` from 32 to 64 (sample 4057). The next
       word (sample 4061) decides step 941, step 940 has no word, and every later word carries
       the step after its index. An early move 0.10 of a step into a step gives two words for
       one step (seed 9016, 0 kHz, noise 4, samples 3525 and 3528 both decide step 808). The
       sweep's own 120 packets made 1,000 steps long lose 2 at amplitude 200 and 15 with noise 4,
       and 3 and 5 at 120. At 233 and above both steps hit the bound and ``p0`` never moves. The
       loop sweep runs 40 steps, where no move happens, while ``max_len`` reaches 4095 and an
       EDR payload about 2,700 steps. The RTL applies the same rule.
     - high
     - The 8-PSK ``E`` is now ``max(a, b) + 3/8 min(a, b)`` of ``a = |re|``, ``b = |im|``, which
       follows ``|z|`` within 2.8% at every step angle, so early and late samples on a constant
       envelope cancel. A leak of ``el >>> 4`` on each 8-PSK early or late sample takes back the
       walk that noise and the 6-bit ripple leave (2.7% at amplitude 200). The envelope alone
       still lost 11 of 40 packets of 1,000 steps at 200 with noise 4, a leak of ``el >>> 6`` 25,
       ``el >>> 5`` one with noise 8, and ``el >>> 4`` none up to noise 12. Holding ``p0`` for
       8-PSK loses nothing either but tracks no timing at all, and on raised-cosine steps
       (roll-off 0.4, a model run outside the sweeps) it left 3.6% of the decisions wrong at 200
       against 1.7% with the leak. The step is formed in cycle 14 and the update of ``el`` and
       ``p0`` moved to cycle 15.
     - Model tests: the review's seeds 9068 and 9016 with two more long packets, the envelope at
       axis and diagonal steps, and the leak on matching samples, all of which fail on the
       previous rule. The loop sweep's packets of 1,000 steps (8-PSK before: 11 of 640 lost,
       after: none). The testbench's ``symbol_timing`` case under the ``d8psk`` run checks the
       RTL against the model on this rule, but its 40-step packets do not reach the fault.


Review of the sync-timing repair
================================

The peak search that lasts until ``fill`` reaches the sync limit, with the default ratio of 189
and floor of 110, was reviewed by a reader who had not designed it, from the requirements, the
specification, the interface document, the change to the model, the RTL and the testbench, and
its commit message. Cases were run on the bit-true model at ``NUM_BINS`` = 4 against the released
model, with Bluetooth sync words (clean unless noise is named, 64 symbols of silence ahead, payload
run to its end). They were: the commit's ten test packets with ``max_len`` of 1, 2, 4, 10 and 40,
a scan of 2,592 packets (24 random LAPs at every bin centre and edge, port amplitudes 58, 200 and
233, four sampling instants, 60-bit payload, ``max_len`` 80), the sweep's random-data,
noise and foreign-packet runs at both defaults, the 8-PSK sweep, and the sweep itself. The
cycle-13 decision was read in the RTL. It uses the same ``fill >= 252`` compare as the sync, and
the held count is a 5-bit test on ``fill`` in place of ``19 - search``, so no deeper path was
found. It was not synthesized, and the testbench was not run. The model tests of the change pass.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A restart compares the metric with ``peak`` alone and not with the effective threshold,
       and the window has been turned by the tracker's NCO and DC since the first sync word.
       The packet's own payload then restarts it late in the search. LAP 0x79eaa7 at -40 kHz,
       amplitude 200, sampled at the symbol ends, ``max_len`` 80: sync at -2, peak 1075 at 0,
       then a payload sample at +227 with metric 1090, below its effective threshold of 1093,
       restarts the packet. The link controller drops 56 symbol words and takes the timing 227
       samples late, ``nco_freq`` moves to -307 (the signal needs -655) and the DC estimate to
       156 port LSB with no DC at the port. The commit's own case LAP 0x6bf933 (0 kHz, 200, a
       quarter sample late, carrier phase 1.25 pi) restarts at +149 to +151 once its stimulus
       runs 40 payload symbols instead of the test's 12, and drops 37 symbols. The scan has 12
       such packets (last sync 202 to 227 samples after the access code), and the released
       model none.
     - high
     - The peak search now runs while fewer than 12 symbols have passed since the last sync word,
       so after a peak at the end of the access code it ends within 48 samples. The scan's 13
       payload restarts came 204 to 240 samples after the first sync word. A restart must also
       pass the oldest-segment test of the sync.
     - Model tests of the search span (a restart on the 12th on-time sample after the last sync
       word and none after it) and of four scan packets run to their end (LAPs 0x79eaa7,
       0xf3faa8 and 0x253d9e). The testbench checks that every restart comes 1 to 59 samples and
       fewer than 12 symbol words after the sync word before it, and its payload_restarts case
       holds packets that restarted on their payload under the earlier search.
   * - S2
     - A packet that ends inside the search blocks every sync until ``fill`` reaches 252, and
       with a short ``max_len`` it now ends before its own peak. LAP 0x5e9984 at -20 kHz,
       amplitude 58, sampled at the symbol ends, ``max_len`` 10: sync at -75, restarts to -72,
       the packet ends at -32, and no sync word comes at the peak, so the packet's timing is
       18 symbols early. The released model syncs again at -7 and ends at -1. With
       ``max_len`` 1, LAP 0x10083d (+40 kHz, 233) ends at -14 against -1, and LAP 0x610e52 at
       ``NUM_BINS`` 7 (0 kHz, 233, half a sample late) keeps its sync at -20 against -1.
     - high
     - A packet never ends inside its peak search: it ends at the on-time sample where its
       symbol count reaches the larger of its length and 12, and sends symbol words only up to
       its length. The channel can then sync on the next sample.
     - Model tests of one-symbol packets that reach a peak 40 samples after their sync and of
       three far shoulders with a packet length of 1. The testbench's short_packets runs at
       ``NUM_BINS`` 4 and 7 (LAP 0x5e9984 at -20 kHz, lengths 1 and 10), which fail on the
       earlier search.
   * - S3
     - The ratio of 189 raises false syncs several times over, and the documents keep the
       figures of 197. With the sweep's own runs at ``NUM_BINS`` 4, random GFSK data reaches
       the threshold in 0.125 % of samples at amplitude 58 (24 of 19,200), 0.061 % at 200 (35
       of 57,600) and 0.052 % at 233 (10 of 19,200), against 0.036, 0.016 and 0.005 % at 197
       and 102. Strong foreign packets sync falsely in 25 of 240 (10.4 %) against 3 (1.2 %).
       The specification's Known properties and the interface's "once in 2,800 samples" still
       give the old figures. With S2 a false sync now also blinds the channel for up to 252
       samples.
     - high
     - Not changed. The ratio of 189 keeps every clean word at the covered offsets synced. The
       sync sweep gives the random-data and foreign-packet figures at 189 and 110, and the
       interface and the specification's Known properties state them. A false sync now costs
       no more than the packet that it starts.
     - The sync sweep (specification, generated table).
   * - S4
     - A restart more than 15 samples after the first sync word leaves only four of its held
       positions out of the fit, and the estimate is far off for clean packets whose first
       sync word comes from a shoulder. LAP 0x5e9984 at -20 kHz (a bin centre), amplitude 200,
       noise sigma 4, no DC, 40 8-PSK steps: first sync at -74, last restart at -1 or 0. The
       estimate at the last sync word is (94, -129), (-14, -153) and (-99, 80) port LSB for
       three noise seeds, against at most 14 LSB with every held position left out. The
       specification bounds the fit's error at 40 LSB at bin centres, and the commit's own
       mean of 69 LSB is above it too.
     - medium
     - A restart up to the 16th sample after the first sync word fits again with its held
       positions left out, and a later one keeps the DC step that the packet has. Sync words on
       far shoulders no longer come, because their windows fail the oldest-segment test, so the
       late restarts of this case are gone (P5 gives what is left).
     - A model test of a restart on the 16th and 17th sample. The testbench's restart_dc_fit
       case (LAP 0x5e9984 at -20 kHz, 8-PSK at amplitude 200, noise 4), which fails on the
       earlier fit.
   * - S5
     - The defaults come from no committed derivation. ``model/sweep.py`` was not changed,
       still uses 32 random words at the symbol boundaries, and exits with "DEFAULT_RATIO and
       DEFAULT_THRESHOLD are 189 and 110, the sweep gives 197 and 102". The specification's
       generated tables still give 197 and 102 and the 15-sample timing. The model tests do not
       run the sweep, so continuous integration passes.
     - medium
     - ``model/sweep.py`` now measures Bluetooth sync words at sampling instants across the
       symbol for every ``NUM_BINS`` from 3 to 7, and its generated table derives the figures that
       the documents give.
     - The generated sync sweep.
   * - S6
     - The link controller is built to the interface, which allows four symbol words before a
       restart and a 15-sample block after a short packet. A clean packet now sends up to 18
       symbol words before its last restart (LAP 0x5e9984 above), and up to 57 with S1, where
       the released model sent at most 2 in the scan. The interface's Words section, and
       the specification's tracker word (bits 38 to 35), sync rule, peak search, held count
       ``(19 - search) >> 2``, the rule of no early-late update in the search and the first of
       the Known properties still describe the 15-sample search.
     - medium
     - The interface's Words section and the specification's Tracker section state the search
       of 12 symbols, the words that can come before a restart and the packet end.
     - Reading.


Review of the peak-search repair
================================

The peak search of 12 symbols after the last sync word, the segment tests of the sync, the packet
end at the larger of the length and 12 symbols, and the late restart that keeps its DC step were
reviewed by a reader who had not designed them, from the requirements, the specification and a
description of the change, with the bit-true model and the RTL read. Cases were run on the model
against the 192-sample search at the test level (noise 4, DC up to 40, amplitudes 58 to 233,
``NUM_BINS`` 3 to 7, bin centres and edges), with silence, random GFSK bits or a foreign packet
ahead of each word, and lengths 0, 1, 4, 11, 12 and 40. The tracker was also run alone in
Verilator and synthesized alone. Nothing failed for packets after silence (660 GFSK and 216
8-PSK packets), for the segment tests at the true peak (880 packets), for lengths 1 to 12, or for
a commit during the search.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A packet of length 0 never ends in the RTL. The end test compared the 12-bit
       ``index_next`` with 12, and it wraps to 0 after index 4095. The tracker run alone sends
       4,145 symbol words and no new sync, and its search opens again every 4096 symbols.
     - high
     - The end test uses the 13-bit count, as the length test does. The tracker run alone now
       ends the packet after 4096 symbols and syncs on the next sample, as the model does.
     - The testbench's directed run of a packet of length 0.
   * - P2
     - A threshold crossing more than 48 samples ahead of the peak in a window full of signal
       ends the search before the peak. ``NUM_BINS`` 4, LAP 0x2ad9a4, +60 kHz, amplitude 200,
       half a sample late, 80 random bits straight ahead: sync at -90, restarts to -87, and the
       peak at 0 is not taken. Of 660 such packets 26 are lost this way (first crossings 58 to
       222 samples ahead). The 192-sample search lost 43 of the 660 in all, this rule 41.
     - medium
     - Not changed, and stated in the specification's Known properties. A restart that meets the
       whole sync rule until 192 samples after the first sync word lost 28 of the 660, and
       brought back a payload restart on a packet after silence.
     - The review's runs.
   * - P3
     - A packet shorter than 12 symbols sends its last word before its timing is final, and a
       restart can still follow. ``NUM_BINS`` 7, LAP 0xd96c9b, +60 kHz, amplitude 58,
       ``max_len`` 4: words at -35 to -23, then restarts from -5 to 0 and the packet again.
     - medium
     - Stated in the interface: a packet's timing is final 12 symbol periods after its last
       sync word, which for a length of 12 or more is its word of index 11. The link controller
       holds one sync word and up to 11 symbol words per channel.
     - The testbench's short_packets runs.
   * - P4
     - The channel syncs again on the sample after a packet ends, while the window still holds
       that packet. A weak access code alone (``NUM_BINS`` 6, LAP 0xbce887, 0 Hz, amplitude 58,
       ``max_len`` 1) gives a false packet at +53, 6 of 440 such packets in all, none under the
       192-sample search. A packet that syncs right after a false packet can take a wrong bin
       (``NUM_BINS`` 7, LAP 0xe2e645, +60 kHz, 8-PSK: bin 1 for 5, 52 of 60 decisions wrong).
     - medium
     - Not changed, and stated in the specification's Known properties. Waiting for ``fill``
       after a packet removes most of these false packets but makes a false sync cost more than
       the packet that it starts.
     - The review's runs.
   * - P5
     - A restart after the 16th sample keeps its step and can leave a large DC error.
       ``NUM_BINS`` 5, LAP 0x3a0965, +20 kHz, amplitude 200, 80 random bits ahead, 8-PSK: last
       restart 34 samples after the first sync word, estimate 105 LSB off, 35 of 60 decisions
       wrong. 6 of about 760 8-PSK packets restart so late, 69 LSB off on average.
     - low
     - Not changed, and stated in the specification's Known properties. Leaving out every held
       position needs the fit's window terms for each position, and leaving out whole segments
       was worse.
     - The review's runs.
   * - P6
     - The specification gave at least 230 ps of slack for the cycle-13 logic. The segment test
       from ``fit_segment`` to ``state14`` has +28.4 ps in the routed base at SS (the design's
       worst +25.7 ps), and misses by 87 ps in a synthesis of the tracker alone.
     - low
     - The specification gives the routed figure.
     - Sign-off's slack on every layout.



Review of the bin turn in the tracker
=====================================

The change that takes the bin's turn out in the tracker instead of the NCO, bounds the restarts
at 252 samples after the first sync word and makes a sync wait 61 samples after a packet end was
reviewed by two readers who had not designed it, from the requirements, the specification, the
interface document, the model and the RTL. The first read an earlier version, which waited a
whole window after every packet end. Cases were run on the bit-true model, old against new, at
the test level (noise sigma 4, DC up to 40 per part): trains of four packets after noise at
``NUM_BINS`` 4 and 7 (1,584 packets), words with 80 random GFSK bits straight ahead (396),
packets after packets at legal and tight spacings, scans of a packet's own tail (288), and runs
that drive the carrier loop hard. The RTL was read for agreement with the model, widths, signs
and the cycle in which each value is valid, and the bench's ``d8psk`` run and the bins7 timing
case were simulated. The failing cases that led to the change come first.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - After a first sync word the NCO turned the newest symbols by the bin's offset while the
       correlator still applied the bin's ramp to them, so the metric fell before the true peak.
       A window that still held the packet before chose its bin and fitted its DC on turned
       samples: ``NUM_BINS`` 4, LAP 0xbc19ee, +60 kHz, 8-PSK, amplitude 200, 80 random bits
       ahead, a false packet ending 24 samples before the access code, then 30 of 40 decisions
       wrong; ``NUM_BINS`` 7, LAP 0x3deaa2 at -80 kHz synced in bin 4 (+40 kHz).
     - high
     - The NCO follows the carrier loop alone. The carrier word holds the packet's bin and the
       input stage turns the tracker's copy of the new symbol back by it, so the history keeps
       the search's view of the signal (specification, Input stage and Tracker).
     - Model tests of the turn (a tone at +120 kHz in the top bin of seven decides no step) and
       of the carrier word's bin at a sync and a restart. Every stream case of the testbench
       compares the RTL with the model on the new rule.
   * - T2
     - Each restart clears ``index``, so nothing bounded a chain of restarts after a sync on a
       shoulder: ``NUM_BINS`` 4, LAP 0x84a0a8, -60 kHz, amplitude 58, 37 restarts up to +142.
     - high
     - A restart also needed ``fill < 252``. A later change replaced the bound by the near and
       far restart rules, with the DC fitted again on every restart (specification, Tracker).
     - ``chained_restarts``, which fails on the earlier design, and the restart-metric check of
       every streaming run (each restart raises the metric, from 12 symbols on by more than an
       eighth, and none comes 96 symbols or more after the last sync word).
   * - T3
     - The channel searched again on the sample after a packet end, while its window still held
       the packet's own access code, and a sidelobe of it started false packets. With the bin
       turn out of the NCO the tail correlates better, and false packets rose from 10 to 18 in
       200 trains at ``NUM_BINS`` 4 and from 3 to 18 at 7.
     - medium
     - After a packet end ``fill`` started from 192, so a sync waited 61 samples. A later change
       replaced the wait by the kept peak: within 252 samples of a packet's first sync word or
       60 samples of its end, a sync must beat the packet's peak.
     - The kept-peak check of every streaming run (a first sync word within 252 samples of the
       previous packet's first one must beat that packet's peak), and the short_packets
       cases.
   * - T4
     - The first version waited a whole window after every packet end. A false packet then cost
       the true packet after it: ``NUM_BINS`` 4, LAP 0x3622ff, -60 kHz, amplitude 200, 80 random
       bits ahead, a false packet ending at -115 blocked the sync at -4. 107 of 2,034 packets were
       missed or mis-timed against 62.
     - high
     - Replaced by the wait of 61 samples (T3).
     - The review's runs.
   * - T5
     - The wait of 61 samples still loses a packet whose access code ends within it: a packet
       of 10 symbols with a length of 120, followed by a packet whose access code ends 0 to 50
       samples after the first one's end, is found by the old design and missed by the new one
       (LAPs 0x3622ff, 0xa7deff, 0x84a0a8). With 80 random bits ahead at ``NUM_BINS`` 7, 24 of
       180 packets were missed against 20. A wait of 29 samples found some of them again but left
       10 false packets (4 on a packet's tail) and 2 misses in 200 trains at ``NUM_BINS`` 4.
     - medium
     - Not changed at first. The kept peak of a later change mended it for a stronger word,
       which syncs at once after a packet end. A weaker word within 252 samples of the packet's
       first sync word or 60 samples of its end still cannot sync, and this is listed among the
       open faults of the specification's Known properties.
     - ``far_crossing``, which lost an access code on the earlier design, and the kept-peak check
       of every streaming run.
   * - T6
     - A restart from the 17th sample after the first sync word keeps the DC step of the fit
       before it, which was made on the window of a shoulder: ``NUM_BINS`` 7, LAP 0x92a32d,
       -80 kHz, 8-PSK, 80 random bits ahead, first sync -31, last -1, 67 LSB. With the window no
       longer turned, the first sync of a packet that follows another comes earlier (-19 or -20
       for LAP 0x84a0a8 in the tight spacing of T5), more restarts come late, and their
       estimates were 219 and 240 LSB off against 98 and 85.
     - high
     - Not mended at first. A later change mended it: every restart fits again, with the
       positions held since the first sync word left out of the movement and the step that the
       older positions lack taken from the numerator (specification, DC fit at the sync).
     - ``late_restart_dc`` and ``dc_after_signal``, which fail on the earlier design.
   * - T7
     - A crossing far ahead of the peak in a window full of signal ends the 12-symbol search
       before the peak: ``NUM_BINS`` 4, LAP 0xf6d95f, +20 kHz, amplitude 120, after a packet of
       the same word, sync at -131 and no restart.
     - high
     - Not mended at first. A later change mended it with the far rule: up to 96 symbols after
       the last sync word, a metric more than an eighth above the peak that meets the sync rule
       restarts the packet. A crossing less than an eighth below its word's peak stays open
       (specification, Known properties).
     - ``far_crossing``, which fails on the earlier design, and the restart-metric check of
       every streaming run.
   * - T8
     - At some bin edges the metric of the word itself peaks before the end of the access code,
       so the last sync word lies 3 samples early even with the NCO turn gone: LAP 0xa7deff at
       +40 kHz, sampled 0.45 of a sample late, 1438 at -3 against 1430 at -2 with no sync at all.
     - medium
     - Not mended, and stated in Known properties. The early-late loop moves the timing after
       the sync.
     - The review's runs.
   * - T9
     - ``nco_freq`` has 13 bits, and the specification still argued that it could not wrap at
       16. Pull-in steps of up to 150 units reach 4095 in 27 steps, that is after three restarts
       in the worst case. The runs reached 815 at most.
     - low
     - ``nco_freq`` saturates at +-4095 (+-250 kHz), and the specification states the bound.
     - Model test of the saturation.
   * - T10
     - The extra bench's zero_length and search_end runs, and the storm and write-back commits
       of the errors and kill runs, expected a sync on the sample after a packet end.
     - medium
     - The testbench took the wait of 61 samples. Since the later change that replaced the wait
       (T3), the runs expect a sync 253 samples after the previous first sync word, or on the
       61st sample after a packet end.
     - The four runs, which fail on the earlier RTL.

The 8-PSK sweep gives 258 wrong decisions of 8,640 at bin edges (2.99 %, 285 before) and 48 at
centres (41 before). The clean d8psk case has 2 wrong decisions of 480 (0 before), both on a
channel whose fitted DC is 36 LSB off in both designs, within the fit's bound at bin centres.


Review of the peak search over the packet
=========================================

The change that compares every sample of a packet with its peak (the near and far rules), replaces
the wait after a packet end by the kept peak, and fits the DC at every restart with the held and
earlier positions taken out was reviewed by a reader who had not designed it, from the
requirements, the specification, the interface document, the model and the RTL. Cases were run on
the bit-true model, old against new, at the test level: 720 packets of 1,000 symbols after noise
(GFSK at port amplitudes 58 to 290 and 8-PSK at 200 and 290, ``NUM_BINS`` 4 and 7), 360 scenes of
packets after noise, random bits and packets, and 30 commits of the same reference in the middle
of a packet followed by a second packet. The RTL was read against the model for widths, signs, the
cycle of each value, the three ranks that carry the tracker word from cycle 6 to 13, the mask's
all-ones cycles, reset and the commit path. No disagreement between RTL and model was found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - A far restart broke true long packets on their payload, with the far search then 160
       symbols long: ``NUM_BINS`` 4, LAP 0x933309, -40 kHz, amplitude 120, 1,000 symbols, a far
       restart at +524 samples with metric 687 against 684 needed, 130 symbol words dropped and
       the estimate moved from 38 to 93 LSB off; ``NUM_BINS`` 7, LAP 0xbbf377, -60 kHz, amplitude
       58, +585 samples, 146 words dropped. 3 of 720 packets, all at 58 or 120.
     - high
     - The far search ends 96 symbols after the last sync word, which still covers a false sync
       on 80 random bits ahead of a word (at most 84 symbols before its peak). A case at +174
       samples (LAP 0x151f25, ``NUM_BINS`` 7, amplitude 58) is within the bound and stays open
       (specification, Known properties).
     - Model test of the bound. The testbench fails a restart 96 symbols or more after the last
       sync word. The review's 720 long packets with the bound: 1 restarted on its payload
       (``NUM_BINS`` 7, LAP 0x030a32, amplitude 290, +355 samples, 88 words dropped), and none was
       followed by a false packet.
   * - U2
     - A long weak packet started a false packet on its own tail inside the 60 samples after its
       end, with a metric just above the kept peak: ``NUM_BINS`` 7, LAP 0x6554b9, -20 kHz,
       amplitude 58, 1,000 symbols, a sync at +4,018 with metric 331 against a peak of 324.
       2 of 720 packets.
     - medium
     - A sync against the kept peak needs the far rule's margin of an eighth as well.
     - Model tests of the kept-peak sync at and above the margin. Every streaming run of the
       testbench checks the margin on each first sync word within 252 samples of the packet
       before.
   * - U3
     - After a far restart with ``fill`` at 256 every position counted as held with the packet's
       step, but the positions taken before the far restart hold the step before it, so each
       later restart added the same residual again: ``NUM_BINS`` 7, +80 kHz, amplitude 200, a
       commit of the same reference in the middle of a packet and a false sync on its payload,
       then the next packet's far restart and three near restarts left the estimate 185 LSB off.
     - high
     - A far restart starts the packet afresh: ``fill`` and ``moved`` are cleared, and the step
       holds only what the far restart adds, which the positions taken before it lack.
     - Model test of the far restart's step, fill and moved. The late_restart_dc and
       dc_after_signal cases of the testbench.
   * - U4
     - The interface document still gave restarts within 12 symbols, at most 11 symbol words
       dropped, a packet that never ends while a restart can come, and a wait of 61 samples.
       Far restarts dropped up to 146 words in U1.
     - high
     - The interface document gives the near and far rules, up to 95 symbol words dropped, the
       abort of a packet in progress by a link controller that holds fewer, and the kept-peak
       rule after a packet end.
     - Reading.
   * - U5
     - ``moved`` keeps the moved positions in fours, so a restart's fit can take up to 3 moved
       positions as held, and ``limit`` takes every position older than the packet before's end
       as held, which is wrong when a short false packet started inside the window.
     - low
     - Not changed. No case of the review failed on it.
     - The review's runs.

With the repairs of U1 to U3 the model's 2,880 scenes of the specification's table keep one
packet more than 2 samples from the end of its access code (the early peak at a bin edge, T8),
and 1 of the review's 720 long packets is restarted on its payload, none followed by a false
packet.
