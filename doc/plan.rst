=========================
Sesia-DEMOD specification
=========================

Sesia-DEMOD demodulates all 80 Bluetooth BR/EDR channels of the hub radio at the same time.
A channelizer outside the block sends one stream of 10-bit I and Q samples, four per symbol for
each channel and 320 Msps in all, with a 7-bit channel tag on each sample. For each sample we
remove DC, rotate it by the channel's carrier NCO, append it to the 64-symbol history of that
channel and sample phase, and correlate the history with the channel's sync word under several
frequency-offset bins. A correlation peak starts a per-channel tracker, which follows carrier and
symbol timing and slices GFSK or differential 8-PSK. Soft symbols and sync events leave on a
48-bit valid/ready link, and a 32-bit AHB-Lite slave on the fabric clock lets software set each
channel's mode and sync word.

The block is one level, ``demod``, closed flat in ASAP7 at 1.0625 GHz. It holds about 70,000
placed cells (planned at 50,000, see Bins) and 19 SRAM macros. The ports, words and registers are specified in the interface
document. This document gives the arithmetic, the pipeline and the physical plan.

We follow the pattern of the spread-spectrum baseband receiver in W. R. Davis et al., *An
Automated Design Flow for Low-Power, High-Throughput, Dedicated Signal Processing Systems*,
section 4.1 and its block diagram: coarse acquisition by correlation against a known code,
rotation by an estimated carrier in CORDIC, early-late timing tracking, and a bit-true,
cycle-accurate model that the hardware is checked against. Our model is ``model/demod_model.py``.


Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Period
     - Uncertainty, setup / hold
     - Domain
   * - ``clk_core``
     - 0.941 ns (1.0625 GHz)
     - 28 / 8 ps
     - everything except the register slave
   * - ``hclk``
     - 4.0 ns, asynchronous to ``clk_core``
     - 120 / 8 ps
     - AHB slave and staging registers

Timing is closed at SS, 0.63 V and 100 C with 5% OCV, and hold also at FF. There are two modes.
In ``func`` both clocks run at the periods above. In ``shift`` both clocks run at 10 ns from the
tester, ``scan_en`` and ``test_mode`` are 1, and setup uncertainty is 120 ps. Capture runs at
speed and is timed as ``func``.

Each domain has a separate reset, and all flops reset synchronously, because ASAP7 has no scan
flop with an asynchronous reset. Only control state is reset. Macro contents are never reset.

* ``rst_core_n`` comes from the SoC reset controller asynchronously. It passes through a
  two-stage synchronizer in ``clk_core``, which ``test_mode`` bypasses. Assertion and release both
  take two clock edges.
* ``hresetn`` is released by AMBA on an ``hclk`` edge, so the AHB slave uses it directly as a
  synchronous reset and it is timed as an AHB input. A synchronizer here would hold the slave in
  reset for two more cycles and lose the master's first transfer. Only the copy of ``hresetn``
  that enters ``clk_core`` is synchronized, and it clears the core-side half of the commit
  handshake.
* Each domain's reset is ORed into the enables of that domain's clock gates. Without this a closed
  gate would keep its flops out of reset (for example a full output register with
  ``out_ready`` low).

What each reset does at the ports, and the first cycle that accepts a transfer after it, is given
in the interface document.

Clock-domain crossings
----------------------

Three groups of signals cross between the domains. Every bit that is sampled in the other domain
without a qualifier passes through ``demod_sync`` (two flops).

* The commit handshake is four-phase, with the request and acknowledge each synchronized. The
  ``hclk`` side holds the channel, enable bit and the 256-bit staging word stable while its
  request is high, and the core side samples them only after it sees the synchronized request.
  These data bits are not synchronized. Note that ``hresetn`` clears the request at the first
  ``hclk`` edge at which it is sampled low, while the core can still see the synchronized request
  for up to three of its cycles. The crossing data must therefore not change under a request that
  the core can still see, so that a commit is applied with the data staged before the reset or not
  at all. The staging words and the ``COMMIT`` register take their reset values one ``hclk`` cycle
  later (their clock gates open on a registered copy of the reset), and hold ``hwdata`` out until
  then. The last write that the core can make under the old request reaches the macro within
  the 941 ps bound on the request wire plus three ``clk_core`` cycles (one of them for a
  metastable first stage), 3.76 ns after that edge, and the staging data change no earlier than
  4 ns after it. A read in that cycle returns the reset value, so ``hresetn`` low at a single
  edge is a full bus reset as seen from the bus.
* The seven status counters count in Gray code in ``clk_core``, each bit is synchronized into
  ``hclk``, and the value is converted back to binary there. ``DROP_CHANNEL`` and ``DROP_CLOSE``
  can step in consecutive core cycles, so two successive bit changes may be only 941 ps apart. The
  constraints must therefore hold the crossing wires of one counter within one ``clk_core`` period
  of each other (a maximum delay on those paths). A read then sees a value that the counter
  actually held, except in the ``hclk`` cycles in which a core reset clears the counter, when a
  read can return any value.
* The core reset reaches the ``hclk`` side as a report, which drives ``STATUS[0]`` and aborts a
  waiting commit. A two-cycle reset lasts 1.88 ns, less than an ``hclk`` period, so a plain level
  can fall between two ``hclk`` edges. ``reset_report`` in ``demod_commit_rx`` rises one
  ``clk_core`` cycle after the core enters reset and stays high until the slave's copy has come
  back (``reset_seen``, registered on ``hclk`` and synchronized into the core), the core has left
  reset and the request is low. From its reset until that cycle the core takes no request
  (``ready_for_request`` is low). The slave aborts every request that it raised before it saw the
  report and starts no commit while it shows it, so the core refuses only requests that the slave
  drops, and the next request it sees comes from a commit that started after the core left reset.

  We worked the states through against both resets and every order of edges:

  - ``reset_seen`` rises at the ``hclk`` edge at which a request raised on the old status falls.
    That request rose an ``hclk`` period earlier, and the crossing wires are bounded by one
    ``clk_core`` period, so the core has seen the request before it takes the report as seen.
  - A reset while the report is high extends it. The slave has then shown 1 from before the new
    reset until after it, so no commit passes its check in between.
  - A reset while ``reset_seen`` is still high after the report fell must not raise the report at
    once. That stale copy would clear it after two cycles, perhaps between two ``hclk`` edges,
    while the slave already starts commits again. It waits in ``report_queued`` until the copy
    has fallen, at most three ``hclk`` and three ``clk_core`` cycles. No commit can have been
    applied by then, so the late report cannot turn an ERROR into OKAY.
  - The core's copy of ``hresetn`` clears the report and the queue. The slave has dropped its
    commits, and the status it still shows can only fall until a new report rises, so a commit
    checked after the bus reset is never aborted by the old one. A core reset still in progress is
    reported again. The report loop through both domains needs this reset to start from known
    values in the four-state simulation, and clearing is the value that needs no knowledge of the
    other side.
  - A COMMIT in the first ``hclk`` cycle after ``hresetn`` while the core leaves reset either sees
    the report and gets ERROR, with the core refusing its request, or finds the report dropped and
    the core out of reset, and the core takes the request once it has seen it low. In no order of
    edges does the core wait for a request to fall that the slave keeps high.
  - The response is decided one edge before the end of the transfer from the synchronized report,
    which shows the report as it stood two edges earlier. A reset that enters less than three
    ``hclk`` cycles and one ``clk_core`` cycle before the end can therefore end in OKAY. The core
    acknowledges only after it has applied the commit, so the reset then disables the channel
    again.


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Unit
     - Instance
     - Function
   * - Input stage
     - ``u_input``
     - port registers, sample acceptance, per-channel enable and state-valid flops, DC removal, NCO,
       pipelined CORDIC (12 iterations, 3 per stage), quantizing to 6-bit I and Q, the carrier
       macro
   * - History store
     - ``u_history``
     - 15 macros in five bank groups of three. Reads the window and writes it back shifted by one
       symbol.
   * - Sync correlator
     - ``u_correlator``
     - per bin: rotated reference, eight segment sums, pair combining, magnitude. Best bin.
   * - Tracker
     - ``u_tracker``
     - per-channel state (search, track), sync decision, peak search, carrier and early-late
       timing loops, slicer, soft symbols, DC fit at the sync, the tracker macro
   * - Output packer
     - ``u_packer``
     - four-word FIFO and the output register
   * - AHB slave
     - ``u_ahb``
     - registers, 256-bit staging buffer, commit handshake, status counters, the two reference
       macros

Latency
-------

We count cycles from the sample that completes the access code. Cycle 0 is the cycle in which
that sample sits in the input port registers, that is the cycle after the ``clk_core`` edge that
captured its ``in_valid``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 0
     - port registers hold the sample and its timestamp. Acceptance is decided and the carrier
       macro address is set up for an accepted sample.
   * - 1
     - carrier word read from its macro, enable and state-valid flops looked up
   * - 2
     - DC removal, NCO step, quadrant pre-rotation
   * - 3 to 6
     - CORDIC, iterations 0-2, 3-5, 6-8 and 9-11. In cycle 6 the history, reference and tracker
       macro addresses are set up.
   * - 7
     - quantized symbol in a register. History, reference and tracker read data valid. History
       write data is formed from the read data.
   * - 8
     - history written back. The written-back window (768 bits), the reference (256 bits) and the
       tracker word are in registers. The tracker registers the mask of the window positions that
       moved the DC estimate, and the segment trees of the DC fit sum the whole window.
   * - 9 to 12
     - products, segment sums, pairs and magnitudes, in two passes over the bins. Window energy and
       the effective threshold. DC fit: the sums of the moved positions and the window total in
       cycle 9, their prefix sums in cycle 10 and the window terms in cycle 11. Each engine's
       segment and grid sums are carried along until the registered metrics pick the best bin in
       cycles 11 and 12.
   * - 13
     - best bin and metric registered, tracker word in its last rank, sync and slicer decision. DC
       fit: ``E_m`` and ``D``, the newest symbol's own term, ``Q``, the low half of the cross
       products.
   * - 14, 15
     - output word registered, ``out_valid`` rising in cycle 15. DC fit: the high half of the cross
       products and the movement products, on multipliers shared between the two cycles, and
       ``843 x s x Q`` in cycle 14, taken from the numerator in cycle 15.
   * - 16 to 18
     - ``N`` and the dividend in cycle 16, the six quotient bits in cycles 17 and 18.
   * - 19, 20
     - the new step added to the estimate in cycle 19, and the carrier and tracker write requests
       in cycle 20. Both words are written by the edge that starts cycle 21, or cycle 22 when the
       write waits in its buffer.

``out_valid`` therefore rises 15 cycles after the edge that captured the deciding sample, against
the limit of 20. The 5 spare cycles are kept for timing repair. If a unit needs one of them, the
total must stay the same for all words. The decision uses only the arriving sample and state
stored before it, never a later sample, so the latency does not depend on channel order or rate.
While ``out_ready`` is low a word waits in the packer, and its timestamp still gives the cycle of
its sample.

Capacity
--------

A sample may arrive at most every second cycle, which gives a capacity of
1062.5 MHz / 2 = 531 Msps against the 80 x 4 Msps = 320 Msps that the channelizer sends. At full
rate one channel's samples are 80 x 2 = 160 cycles apart, and at 320 Msps they are
1062.5 / 4 = 266 cycles apart. The block also requires 32 cycles between two accepted samples of
one channel. The longest per-channel read-modify-write loop in the pipeline above is the carrier
word, read in cycle 1 and written back by the edge that starts cycle 22 at the latest, so the
32-cycle rule leaves room without any forwarding. The correlator has two cycles per sample, so
ceil(N/2) bin engines handle N bins in two passes (two engines for four bins).


Arithmetic
==========

All arithmetic is integer. ``>>>`` is an arithmetic shift, which rounds toward minus infinity,
and widths given below are sufficient for the full input range without overflow unless a
saturation is named. The reference model implements the same operations and the RTL must match it
word for word.

Input stage
-----------

Each channel has a 64-bit carrier word in the carrier macro, at address equal to the channel.
A sample whose channel state is not valid (see `Per-channel state`_) uses a carrier word of 0.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Carrier word field
   * - [15:0]
     - ``nco_phase``, unsigned, 65536 is one turn
   * - [28:16]
     - ``nco_freq``, signed, in turns/65536 per channel sample
   * - [31:29]
     - ``bin``: the bin of the packet's last sync word, written by the tracker, 0 in search
   * - [45:32]
     - ``dc_i``, signed, 4 fractional bits
   * - [59:46]
     - ``dc_q``, as ``dc_i``
   * - [61:60]
     - ``sphase``, the sample phase (0 to 3) of the channel's next sample
   * - [62]
     - ``dc_hold``: 1 from a sync to the end of its packet, set and cleared by the tracker
   * - [63]
     - 0

With ``x`` and ``y`` the signed 10-bit port values, the input stage computes:

* ``xd = x - (dc_i >>> 4)`` and ``yd = y - (dc_q >>> 4)``, signed 11 bits.
* ``dc_i' = dc_i + (((x <<< 4) - dc_i) >>> 5)`` and the same for ``dc_q'``. This is a first-order
  average over about 32 samples of the channel. While ``dc_hold`` is 1 the estimate is kept
  instead (``dc_i' = dc_i``, ``dc_q' = dc_q``), and it is still subtracted.
* ``theta = nco_phase`` and ``nco_phase' = (nco_phase + nco_freq) mod 65536``, with ``nco_freq``
  sign-extended.
* The sample phase is ``p = sphase`` and ``sphase' = (sphase + 1) mod 4``.

The updated word ``C' = {1'b0, dc_hold, sphase', dc_q', dc_i', bin, nco_freq, nco_phase'}``
travels down the pipeline to the tracker, which may change every field but ``sphase`` before it is
written back.

In search the average removes the DC well enough for the sync decision, but it also follows the
signal. A GFSK phasor moves slowly over a run of equal bits, and the last eight or so symbols of
the sync word are in the average when the sync is declared. The running value at the sync is
therefore not the port DC. At amplitude 200 it was 77 to 92 LSB away on average, and up to
160 LSB, which cost about a third of the 8-PSK decisions (146 of 456 in the d8psk case). So at
the sync the tracker corrects the estimate with a fit against the known reference, described in
`DC fit at the sync`_, and the result is held to the end of the packet. It is held while the
channel tracks because a payload with a run of equal bits would pull the average in the same way.

The CORDIC rotates ``(xd, yd)`` by ``-theta``. A quadrant step first brings the angle into
plus or minus 45 degrees:

* ``q = ((theta + 8192) mod 65536) >> 14`` and ``z0 = (theta - 16384 q) mod 65536``, read as a
  signed 16-bit value in [-8192, 8191].
* ``(X0, Y0)`` is ``(xd, yd)``, ``(yd, -xd)``, ``(-xd, -yd)`` or ``(-yd, xd)`` for ``q`` = 0 to 3.
* ``X = 4 X0``, ``Y = 4 Y0`` in a signed 15-bit datapath, and ``z = z0``.

Then for ``i`` = 0 to 11, if ``z >= 0`` the step is ``X + (Y >>> i)``, ``Y - (X >>> i)``,
``z - A[i]``, and otherwise ``X - (Y >>> i)``, ``Y + (X >>> i)``, ``z + A[i]``, with both new
values formed from the old ``X`` and ``Y``. The angles are
``A = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]``, which is arctan(2^-i) in
the same units. Finally ``I6 = sat((X + 32) >>> 6)`` and ``Q6 = sat((Y + 32) >>> 6)`` to
[-31, 31], and the symbol is ``{Q6, I6}`` (12 bits, I in the low half). The saturation is
symmetric on purpose. With -32 allowed, ``I = Q = -32`` would give the product ``-I - Q = +64``
in the correlator, one past the signed 7-bit range, and the sums after it would overflow too.

The CORDIC gain over 12 iterations is 1.6468, so a port amplitude ``A`` comes out as
4 x 1.6468 / 64 = 0.103 ``A`` at 6 bits. For example, the test signals use an amplitude of about
200, which gives about 21 out of a range of 31, leaving 3.5 dB of headroom before saturation.

Each channel simply counts its samples modulo 4 to get the sample phase. The block never knows
which sample of a symbol is on time until the tracker has found it.

The NCO follows the carrier loop alone and never takes the bin's offset, so the history holds the
same view of the signal in track as in search, and the correlator's bin ramps stay valid for every
position of the window. The tracker needs the offset out of its differential product, so the
input stage also hands it the new symbol turned back by the bin's turn over one symbol,
``phi_b = 2 pi x 4 x 328 m_b / 65536`` (7.2 degrees for each unit of ``m_b``). With
``(c, s) = round(256 (cos phi_b, sin phi_b))`` from a table over ``|m_b|`` and the CORDIC output
taken at 1/8 of the symbol's LSB, ``Xf = X >>> 3`` and ``Yf = Y >>> 3``:

* ``I0t = sat((Xf c + Yf s + 1024) >>> 11)`` and ``Q0t = sat((Yf c - Xf s + 1024) >>> 11)``,
  saturated to [-31, 31] as the symbol is.

The turn is formed in cycle 7 from the registered ``Xf`` and ``Yf`` and the ``bin`` of the
carrier word, which travels down the control pipeline, and the turned symbol is carried to cycle
12 for the tracker's products. Rounding once from the finer CORDIC output keeps the turned symbol
as close to the signal as the symbol itself. For example, with ``m_b = 3`` the table gives
``(238, 94)``, 21.6 degrees, and a symbol ``(20, 0)`` with ``Xf = 160`` and ``Yf = 0`` becomes
``((38080 + 1024) >>> 11, (-15040 + 1024) >>> 11) = (19, -7)``.

History store
-------------

Channel ``c`` and sample phase ``p`` form the index ``c * 4 + p`` (0 to 319). The index selects
bank group ``g = index mod 5`` and word ``index div 5`` (0 to 63). Each bank group is three
macros, and macro (g, s) holds bits ``256 s + 255`` down to ``256 s`` of the 768-bit window of
each index in group g. The window holds 64 symbols of 12 bits, position k at bits
``12 k + 11`` to ``12 k``, position 0 the newest. So 320 windows of 768 bits fill the 15 macros
with no word to spare.

The three macros of the group are read at the start of cycle 7 and written at the start of
cycle 8, at the same address. The written-back window is the new symbol at position 0 followed by
the stored symbols 0 to 62 at positions 1 to 63, and stored symbol 63 drops out. The write data
of macro (g, s) is its own read data shifted up by 12 bits, with the 12 low bits taken from the
new symbol for s = 0 and from the top 12 bits of macro (g, s - 1) for s = 1 and 2. This is wiring
only, with no register between read and write. Symbols 21 and 42 straddle two slices (bits 252 to
263 and 504 to 515), so 4 bits of each pass between neighbouring macro rows.

The correlator sees the written-back window, not the stored one, so the symbol that completes
the access code is correlated on its own sample. A 5-to-1 select of the group read data loads the
window into registers for cycle 8.

Sync correlator
---------------

The reference word of a channel holds 64 three-bit phase indices ``r(k)``, the expected phase of
window position k in multiples of pi/4, and the channel's threshold, packet length and
modulation. Its layout is in the interface document. Because the reference phases lie on the
eight-phase grid, a product ``conj(ref) x sample`` needs no multiplier. For a symbol ``(I, Q)``
and index ``r`` the product is:

======  ===========  ===========
``r``   real         imaginary
======  ===========  ===========
0       I            Q
1       I + Q        Q - I
2       Q            -I
3       Q - I        -I - Q
4       -I           -Q
5       -I - Q       I - Q
6       -Q           I
7       I - Q        I + Q
======  ===========  ===========

Products are signed 7 bits, at most 62 in magnitude, because ``I6`` and ``Q6`` are limited to
[-31, 31]. Note that odd indices carry a gain of sqrt(2) against even ones. The
model and the thresholds include this, so it is kept rather than scaled out.

With ``N = NUM_BINS`` (3 to 7, default 4), bin ``b`` = 0 to N-1 has ``m_b = 2 b - (N - 1)`` and
sits at ``m_b x 20`` kHz. A bin does not turn the samples. It turns the reference instead: a
carrier offset of f shifts the phase by 8 f T eighth-turns per symbol (T = 1 us), which is
0.16 ``m_b`` per symbol for bin b. The offset for position k is the rounded ramp

``offset_b(k) = sign(t) x floor((|t| + 50) / 100)`` with ``t = 16 m_b k``,

and the bin uses ``r_b(k) = (r(k) - offset_b(k)) mod 8``, a three-bit add per position and bin.
Each bin then forms:

* eight segment sums ``S_m``, the sum of the products over positions ``8m`` to ``8m + 7``
  (10 bits signed per part, at most 496 in magnitude),
* four pairs ``P_j = S_2j + S_2j+1`` (11 bits signed per part, at most 992 in magnitude),
* magnitudes ``mag(a, b) = max(|a|, |b|) + (min(|a|, |b|) >> 1)``, at most 992 for a pair,
* the metric, the sum of the four pair magnitudes, at most 3968 and carried in 13 bits.

``mag`` is a norm (the largest of ``|a| + |b| / 2`` and ``|b| + |a| / 2``), so the magnitude of
a pair is at most the sum of the magnitudes of its 16 products, and no product exceeds 62
(for example ``(62, 0)`` from ``I = Q = 31`` at an odd index).

The best bin is the one with the highest metric, and the lowest index on a tie. Its metric and
index go to the tracker in cycle 13, with the newest symbol, the previous symbol of the same phase
(window position 1), the effective threshold below, and the packet length and modulation from the
reference word. The magnitude approximation reads between 0 and 0.97 dB high, depending on the
angle.

Signal-relative threshold
~~~~~~~~~~~~~~~~~~~~~~~~~

The metric grows with the signal level, and random data correlates with a GFSK phase path at
about 0.45 of a matched word's metric. A fixed threshold low enough for a weak packet is therefore
crossed by the random data of a strong one. For example, a packet at a 6-bit amplitude of 6 reaches
a metric of about 290 at a bin edge, while random data at an amplitude of 24 gives about 720. We
therefore compare the metric with the window's energy. Once a sample, the correlator forms the
magnitudes ``m_k = mag(I_k, Q_k)`` of the same 64 symbols that the metric uses, and

* ``E2 = sum over k = 0 to 63 of m_k x m_k``, at most 64 x 46 x 46 = 135,424 (18 bits),
* ``S = isqrt(E2)``, the integer square root rounded down, at most 368,
* ``level = (ratio x S + 31) >> 5``, that is ``ratio x S / 32`` rounded up,
* ``effective threshold = max(threshold, level)``,

with the 10-bit ``ratio`` and the 16-bit ``threshold`` of the reference word. A matched window of
constant amplitude has a metric close to ``8 S``, so the ratio is in units of 1/256 of
``metric / (8 S)``. We sum squares rather than magnitudes because of partly filled windows. While
a strong packet enters or leaves the window, a few of its symbols carry nearly all the energy and
correlate well with any reference. Against a sum of magnitudes they reach the ratio of a matched
word, and all 240 strong foreign packets synced falsely in the sweep below. Against the root of the
summed squares a window with k strong symbols scores at most ``sqrt(k / 64)`` of a full match.

The floor keeps a nearly silent window, in which a few non-zero samples can reach any ratio, from
syncing. A ratio of 0 gives the absolute rule alone. The energy does not depend on the bin, so it
is formed once a sample from the window registers of the three slices, half of the window in each
of the two passes, and the root, the product and the maximum are registered before cycle 13. The
tracker compares the best metric with the effective threshold exactly as it compared the plain
threshold before. The default ratio of 189 and floor of 110 were set by a first run of the rule
that the sweep below states, over another sample of Bluetooth sync words. On its present sample
the sweep gives a ratio of 188 and a floor of 126, and the defaults were kept.

Bin coverage and combining loss
-------------------------------

Bin edges lie 20 kHz either side of each centre, so N bins cover plus or minus 20 N kHz. The
default of four bins, at -60, -20, +20 and +60 kHz, covers plus or minus 80 kHz, which includes
the transmitter's initial tolerance of plus or minus 75 kHz. Drift builds up after the access
code, where the tracker's carrier loop follows it. Three bins would cover only 60 kHz.

``NUM_BINS`` is the sizing parameter, set to come nearest the planned size. The plan estimated
about 50,000 placed cells. With the signal-relative threshold the block placed 46,741 cells at
four bins and 56,328 at five (the bins record in ``runs/``), so four bins became the default. The
DC fit at the sync then added about 23,000 placed cells, and the planned size is corrected to
the measured size of the frozen netlist (commit e2f859c) at four bins: 65,517 cells after
synthesis, and 69,149 placed instances without taps (69,130 cells and 19 macros) on the outline
below. Since release 1.2 the flow's estimates follow the extraction rules, and placement's repair
leaves 68,539. At three bins the netlist placed 61,850 cells on the first outline, nearer the estimate,
but the d8psk case then has 6 wrong 8-PSK decisions of 480, since more of its packets lie near a
bin edge, and the flow's setup slack falls to -1.5 ps. Four bins stay the
default, and the block is neither padded nor cut to meet the estimate. Five bins would cover plus
or minus 100 kHz.

We sum coherently over a pair of segments (16 symbols, 16 us) and add pairs by magnitude. At a
bin edge the residual offset is 20 kHz, and the coherent loss over 16 us is

``20 log10(sin(pi x 0.32) / (pi x 0.32)) = -1.5 dB``, with 0.32 = 20 kHz x 16 us.

Rounding the reference phases and the bin ramp to the eight-phase grid adds a random phase error
of up to plus or minus pi/8 in each. Each rounding costs about 0.2 dB on average, and together
they bring the loss at a bin edge to about 1.9 dB. A coherent sum over all 64 us would lose
``20 log10(|sin(pi x 1.28) / (pi x 1.28)|) = -14.4`` dB at the same offset, and rotating finished
segment sums instead of the reference would alias every 1 / 8 us = 125 kHz. Both were rejected
for these reasons.

The sweep below is generated by the bit-true model. It applies the rule for the ratio and floor
to its sample of words, and gives the metric of clean Bluetooth sync words over carrier offset,
the false syncs and the sync timing. Note that a word outside the sample can lie lower (see Known
properties).

.. include:: generated/sync_sweep.rst

Tracker
-------

The tracker word lives in the tracker macro, at address equal to the channel. A sample whose
channel state is not valid uses a tracker word of 0.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Tracker word field
   * - [0]
     - ``track``: 0 in search, 1 in track. A disabled channel is off through its enable flop.
   * - [9:1]
     - ``fill``, saturating at 256. Samples of the channel since the first sync word or the last
       far restart of its last packet, in track and after the packet end, or since the commit if
       the channel has not synced since.
   * - [11:10]
     - ``p0``: the on-time sample phase
   * - [23:12]
     - ``index``. In track, symbols since the last sync word of the packet (the sync or the last
       restart). In search, 255 from a packet end on, less one for each later sample that does
       not sync, down to 0. It is 0 after a commit.
   * - [26:24]
     - bin of the last sync word
   * - [34:27]
     - ``el``: early-late accumulator, signed
   * - [38:35]
     - ``moved``: the window positions that moved the DC estimate, in fours, taken at the sync
       (see `DC fit at the sync`_). Kept in track but cleared by a far restart, 0 in search.
   * - [51:39]
     - ``peak``. In track, the metric of the packet's last sync word. In search, the same value
       of the packet before, kept while ``fill`` is below 252 or fewer than 61 samples have
       passed since the packet end, and 0 otherwise.
   * - [57:52]
     - ``dc_step_i``: the DC step of the packet, signed, 0 in search
   * - [63:58]
     - ``dc_step_q``, as ``dc_step_i``

For each live sample in cycle 13 the tracker takes the new symbol ``(I0, Q0)`` and the previous
symbol of the same phase ``(I1, Q1)`` and forms the differential product
``z = sym0 x conj(sym1)``, that is ``re = I0 I1 + Q0 Q1`` and ``im = Q0 I1 - I0 Q1`` (signed
13 bits). ``fill`` is incremented with saturation on each live sample.

A searching channel syncs on a sample that meets the sync rule, with ``fill`` and ``index`` as
read from the tracker word. The sync rule is met when the best metric is at least the effective
threshold and both end segments of the window reach a share of the metric. With ``S_0`` the best
bin's segment sum over the newest positions (0 to 7) and ``S_7`` its sum over the oldest (56 to
63), the tests are ``mag(S_7) >= metric >> 4`` and ``mag(S_0) >= metric >> 5``, with ``mag`` as
in the correlator. The sample must also either find the window clear of the packet before, or
beat that packet's peak:

* The window is clear when ``fill >= 252`` and ``index <= 195``, that is on the 253rd sample
  after the first sync word of the packet before (or after the commit) and the 61st after the
  sample that ended it, or later. With 252 earlier samples the window of the current phase holds
  64 symbols received since that word or that commit, so stale history cannot cause a sync.
* The peak is beaten when ``peak`` is not 0 and the metric is above ``peak + (peak >> 3)``, as
  for a far restart below.

Until the window is clear it still holds the end of the packet's own access code or, for 60
samples after the end of a packet longer than the window, its tail in the newest 15 symbols. The
kept peak keeps a sidelobe of either from starting a false packet, while a word that is clearly
stronger, such as a true packet after a false one, syncs at once. The margin of an eighth keeps
the tail of a long weak packet, whose payload can come close to its peak, from syncing. After a commit the tracker word reads as 0, so
``peak`` is 0 and the first sync needs a clear window.

On a sync the tracker sets ``track``, takes ``p0`` from the current phase, clears ``index``,
``el`` and ``fill``, and stores the bin in the tracker word and the carrier word, from which the
input stage turns the tracker's symbols back by it (see `Input stage`_). One bin step of 20 kHz
over one channel sample of 0.25 us is 20e3 x 0.25e-6 x 65536 = 327.7 units, taken as 328. It
also sets ``peak`` to the metric, ``moved`` as the DC fit gives it, and ``dc_hold`` to 1, and it
adds the DC step of `DC fit at the sync`_ to the estimate. The sync sample emits a sync word and
no symbol word, and ``SYNC_EVENTS`` counts it.

The segment tests keep a window that holds signal at one end only from starting a packet. The
threshold follows the window's energy, so such a window can reach it on a sidelobe far from the
peak: with silence at its old end while a word arrives after silence, or at its new end while a
packet leaves. Without the tests a clean word after 64 symbols of silence synced up to 167 samples
ahead of the end of its access code (``NUM_BINS`` = 7, 102 at ``NUM_BINS`` = 4). In a matched
window full of signal each segment carries about an eighth of the metric, so the limits leave a
margin of two for the oldest segment and four for the newest. The newest limit is lower because
the running DC average has followed the newest symbols most and taken part of their signal out.
The segment sums are those that the correlator hands to the DC fit.

The first sync word comes from the first sample that reaches the threshold. That sample lies on
the rising edge of a wide correlation peak, and for some words on a shoulder ahead of the peak.
A packet can also start on other signal ahead of its word, random data of the same transmitter
for example. A tracking channel therefore compares the metric of every sample with ``peak``, and
``index`` decides the rule:

* Near rule, ``index < 12``: a metric above ``peak`` whose oldest segment passes its test
  restarts the packet.
* Far rule, ``12 <= index < 96``: a metric above ``peak + (peak >> 3)`` that meets the whole
  sync rule restarts the packet.
* From ``index`` 96 on the packet is not restarted.

A restart does the following:

* ``peak`` takes the metric, ``p0`` the sample phase, the bin the best bin in the tracker word
  and the carrier word, and ``index`` and ``el`` are cleared. ``nco_freq`` is kept. A near
  restart keeps ``fill`` and ``moved``, and a far restart clears both, since it starts the packet
  afresh.
* The DC step is fitted again on this window, and the estimate moves by what the fit leaves (see
  `DC fit at the sync`_).
* The sample emits a restart sync word, a sync word with bit 20 set, which carries its phase,
  bin, metric and timestamp. The link controller takes its timing from the last sync word of a
  packet, which is the peak of the correlation and not the first sample that crossed the
  threshold. ``SYNC_EVENTS`` does not count it.

The near rule follows the rising edge and the shoulders up to the peak, and 12 symbols outlast
the gap from a shoulder to the peak in a window full of signal. After a sync the newest positions
of the window are taken with the estimate held and the DC step of the sync, which the running
average of the search would not have given them, so a near restart tests the oldest segment
alone. It needs a higher metric but not the effective threshold, because the DC step of a sync on
a shoulder can hold the window at the peak under it. A restart clears ``index``, so a chain of
near restarts goes on as long as each comes within 12 symbols of the one before, and a packet
never ends inside the near search.

The far rule is there for a packet that started far ahead of its word's peak, on a sidelobe of
the word or on other signal ahead of it (a false sync). The word's own peak restarts it, so that
its timing and DC are taken from the word. A false sync on other signal needs a window full of
it, so with 80 random bits and 4 symbols straight ahead of a word it comes at most 84 symbols
before the word's peak, and the far search lasts 96 symbols. The margin of an eighth and the
bound keep the payload of true packets from restarting them. Unbounded, the far rule restarted 8
of 640 GFSK packets of 1,000 symbols on their payload, 839 to 3,624 samples after the access code,
and bounded at 160 symbols it restarted 3 of 720 weak ones, 174 to 585 samples after it. Bounded
at 64 symbols, it lost 7 of 240 packets of 300 symbols whose false sync on 80 random bits ahead
came 66 to 86 symbols before the word's peak.

For example, a sync at phase 1 in bin 1 with metric 1000, followed by metrics 990 at phase 2 and
1200 at phase 3 in bin 3, moves ``p0`` to 3 and the bin to 3, leaves ``nco_freq`` as it was and
sends a restart sync word for phase 3, bin 3 and metric 1200. The first symbol word then comes
from the next sample of phase 3, with index 0. From the 12th symbol after that restart on, only a
sample that meets the sync rule with a metric above 1200 + (1200 >> 3) = 1350 restarts the
packet, and from the 96th symbol on none does. The link controller drops the symbol words that
came before a restart, by the rule in the interface document, up to 95 of them.

In track, a sample that does not restart the packet is handled by its sample phase ``p``:

* On time (``p = p0``): emit a symbol word if ``index`` is below the packet length, add
  ``e >>> 6`` to ``nco_freq`` and increment ``index``. If ``el <= -64``, ``p0`` then moves one
  phase earlier and ``el`` is cleared. When ``index`` reaches the packet length, or 12 if the
  packet length is shorter (a length of 0 counts as 4096), the packet ends. The channel returns to
  search, and ``dc_hold``, ``nco_phase``, ``nco_freq``, the carrier word's ``bin`` and the DC step
  are cleared. The NCO is cleared because the fit at the next sync expects the search windows to
  hold the port DC without a turn. ``fill`` is not changed and goes on counting from the packet's
  first sync word, and ``peak`` is kept. ``index`` is set to 255 and counts down in search, so the
  fit at the next sync knows which positions of the window were taken while the packet was
  tracked. For example, a packet of length 1 whose ``p0`` does not move sends its one symbol word
  4 samples after its sync word and ends 48 samples after it. From the next sample on the channel
  can sync with a metric more than an eighth above the packet's peak, and from the 253rd sample
  after the sync word on with any metric that meets the sync rule.
* Early (``p = p0 - 1`` mod 4): ``el = sat8(el - l - s)``.
* Late (``p = p0 + 1`` mod 4): ``el = sat8(el - l + s)``. If then ``el >= 64``, ``p0`` moves one
  phase later, to the phase of this sample, and ``el`` is cleared.
* The remaining phase updates only ``fill``.

The step is ``s = min(E >> 4, 32)`` and ``sat8`` limits to [-128, 127]. For GFSK ``E = |im|`` and
the leak ``l`` is 0. For 8-PSK, with ``a = |re|`` and ``b = |im|``,
``E = max(a, b) + (min(a, b) >> 2) + (min(a, b) >> 3)``, about ``max + 3/8 min``, and
``l = el >>> 4``. This removes the quarter-symbol timing error that the coarse sync leaves.

The 8-PSK error measures the envelope and not the data. ``|z| = |sym0| |sym1|`` is the same for
every step of a constant-envelope signal, and ``E`` follows ``|z|`` within 2.8% at every step
angle (an axis step gives ``E = |z|``, a diagonal one 0.972 ``|z|``). The 6-bit symbols add more
than that. Over all carrier phases and the eight steps, ``E`` spreads by 2.7% (standard deviation)
at port amplitude 200 and 2.0% at 285, against 2.4% and 1.6% for the exact ``|z|``. The former
``|re| + |im|`` spread by 17% and was 41% larger on a diagonal step than on an axis step, so on
unshaped steps ``el`` walked with the data. With the envelope, early and late samples on the same
step cancel, and ``el`` still moves where the envelope dips between shaped symbols. The leak takes
back the walk that noise and the 6-bit ripple leave. It holds ``el`` to a few steps when early
and late samples match on average, while late steps that exceed the early ones by more than about
8 per symbol still reach 64. For example, with ``p0 = 2``, ``el = 40`` and a step of 27 on every sample of
an unchanging 8-PSK signal at amplitude 200, ``el`` after each late sample goes 38, 36, 34 and so
on down to 27, and ``p0`` never moves.

A move never leaves a symbol without a word. An earlier phase waits for the on-time sample, which
sends its word first, so the next on-time sample comes three samples later. A later phase is
taken on the late sample, and the next on-time sample comes five samples after the last one.
Taking the earlier phase on the early sample itself would put the next on-time sample seven
samples after the last and skip a symbol. For example, with ``p0 = 2`` and ``el = -60``, an early
sample (phase 1) with ``E >> 4 = 27`` leaves ``el = -87`` and ``p0 = 2``. The sample of phase 2
then sends its word, with ``p0 = 1`` and ``el = 0`` written back, and the next word comes from
the sample of phase 1, three samples later.

The bound on ``s`` keeps one sample from carrying a cleared ``el`` to a move. ``E >> 4`` grows
with the square of the level, and from about port amplitude 262 a single 8-PSK sample reaches
64. Without the bound ``p0`` then moves on single samples and runs away. A GFSK sample reaches 32
from about port amplitude 240, and an 8-PSK sample from about 220. A bound of 16 made the GFSK
pull-in at 285 and 300 about three times slower. A step scaled by the level of each
sample, as in the carrier pull-in, was not taken. The power of two at or below
``max(|re|, |im|)`` can differ by a factor of two between an axis and a diagonal 8-PSK step of
the same magnitude, so the step would follow the data.

The sweep below runs whole packets through the bit-true model at port amplitudes from 58 to 320,
past the saturation of the 6-bit symbols near 300, and at random sampling instants, and packets
of 1,000 symbols at 120 to 285. Two GFSK packets of 1,000 symbols at 285 lose symbols, because
the far rule restarts them on their payload (see Known properties). No other packet has a symbol
without a word or with two.

.. include:: generated/loop_sweep.rst

The slicer depends on the modulation bit:

* GFSK: the bit is ``im >= 0``, the decision is ``{2'b00, bit}``, and both the soft value and the
  error ``e`` are ``im``.
* Differential 8-PSK: with ``a = |re|`` and ``b = |im|``, the decision ``d`` is 0 or 4 (by the
  sign of ``re``) when ``128 b < 53 a``, 2 or 6 (by the sign of ``im``) when ``128 a < 53 b``, and
  otherwise the odd phase of the quadrant, 1, 3, 5 or 7 counter-clockwise from the first (the zero
  vector gives 1). 53/128 approximates tan(22.5 degrees). The unit vector ``c_d`` of the decision
  has components in {-1, 0, 1}, and the error is ``e = im c_re - re c_im`` (signed 14 bits), the
  soft value being ``e`` saturated to 13 bits.

The tracker macro is read in cycle 6, its address set up in that cycle and its data valid in
cycle 7, so that the DC fit knows in cycle 8 which window positions moved the estimate. The word
is carried to cycle 13 in three ranks, loaded for cycles 8, 10 and 12, since samples are at
least two cycles apart. The tracker writes back the tracker word and the carrier word by the
edge that starts cycle 21 (22 through the buffer), after the DC fit, each through a one-entry
buffer that waits for the first cycle without a read of that macro. The read-modify-write loop
of the tracker word thus runs from cycle 6 to cycle 21 or 22, and the next sample of the channel
reads the word 32 cycles after the last at the earliest, so the write needs no forwarding.

The peak comparison and the new state are formed in cycle 13 next to the sync decision, and the
bin step for the carrier is registered there, so cycle 14 still has a single add into
``nco_freq``. At the speed goal, synthesis of the tracker alone at SS gave 2,888 cells and a
worst slack of +90 ps, which is on the cycle-12 products. The segment tests (two magnitudes and
two compares in cycle 13) are the tightest logic of that cycle. In the routed base the path from
the best bin's oldest segment sum to the state register has +28.4 ps at SS, against +38.5 ps from
the metric, with the design's worst path at +25.7 ps (layout of commit 1da6ef6 with placement
estimates).

The early-late step is formed in cycle 14 beside the carrier add, from the magnitudes that cycle
13 registers: the compare of ``a`` and ``b``, the three-input add of ``E`` and the bound. It is
registered with the early, late and move flags into the first write-back rank. The update of
``el`` and ``p0`` (the leak, the saturating add and the test against 64) is made in cycle 15,
between that rank and the next, since the word is written back only from cycle 20. The test of
the stored ``el`` against -64 is made in cycle 13 and registered. In a synthesis of the tracker
alone at SS (LVT, speed goal), timed without wires, the step into its register has +195 ps of
slack, the cycle-15 update +205 ps, the carrier add +172 ps and the 8-PSK axis test +164 ps.

DC fit at the sync
~~~~~~~~~~~~~~~~~~

On a sync sample and on every restart the tracker fits the window that the metric used to a
model in which each segment m (positions ``8m`` to ``8m + 7``) holds the best bin's reference
times its own complex amplitude, plus one complex DC ``c`` for the whole window. The amplitude
of each segment takes up the phase of the packet and most of the residual carrier within the
bin, which at a bin edge turns the signal by 58 degrees over a segment. The DC is what is left,
and only it is kept.

The amplitude of a segment is never formed, because only its product with the reference sum
``U_m`` enters the DC, and the correlator has already formed the segment sum
``S_m = sum of conj(ref) x sample``. One more term is needed because the running average moved
while the window was taken, by an eighth of the window symbol at each symbol (four samples at
1/32 each). The fit takes that movement back out, spread evenly within each segment, so the DC
that it finds is the one left after the estimate in ``C'``. The estimate stands still while a
packet is tracked, so only the positions ``k`` with ``held <= k < limit`` moved it, and only they
enter the movement. Their choice is given below the table.

With ``(I_k, Q_k)`` the symbols of the window, ``r_k`` the best bin's reference index of
position k, ``g(r)`` the grid vector (1, 0), (1, 1), (0, 1), (-1, 1), (-1, 0), (-1, -1),
(0, -1), (1, -1) for ``r`` = 0 to 7, and ``s`` the packet's DC step before the fit
(``dc_step_i`` or ``dc_step_q`` of the tracker word, 0 on a sync), each part (I and Q) of the
complex values is formed as follows, for ``m`` = 0 to 7:

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Term
     - Rule
     - Width
   * - ``W_m``
     - sum of ``(I_k, Q_k)`` over the segment
     - signed 10 bits per part
   * - ``W'_m``
     - sum of ``(I_k, Q_k)`` over the positions of the segment with ``held <= k < limit``
     - signed 10 bits per part
   * - ``B_m``
     - ``W'_0 + ... + W'_(m-1)``, 0 for ``m = 0``
     - signed 12 bits per part
   * - ``R_m``
     - ``8 B_m + 4 W'_m + (W'_m >>> 1) - 6 (I_0, Q_0)``, with ``(I_0, Q_0)`` taken as 0 on a
       restart
     - signed 16 bits per part
   * - ``U_m``
     - sum of ``g(r_k)`` over the segment
     - signed 5 bits per part
   * - ``E_m``
     - ``U_re x U_re + U_im x U_im``
     - unsigned 8 bits
   * - ``X_m``
     - ``U_m x S_m`` as complex numbers: ``U_re S_re - U_im S_im`` and ``U_re S_im + U_im S_re``
     - signed 15 bits per part
   * - ``Q``
     - sum over m of ``sigma_m x (96 - E_m)``, with ``sigma_m`` the number of positions of
       segment m at or beyond ``held``
     - signed 14 bits
   * - ``N``
     - sum over m of ``12 W_m - R_m - (R_m >>> 1) - X_m + ((E_m x (R_m >>> 4)) >>> 2)``, less
       ``(843 x s x Q) >>> 13``
     - signed 21 bits per part, the product ``843 x s x Q`` signed 30 bits
   * - ``D``
     - ``max(768 - (E_0 + ... + E_7), 192)``
     - unsigned 10 bits
   * - ``t``
     - ``a = floor((2487 |N| + 1024 D) / (2048 D))``, then ``t = min(a, 31)`` for ``N >= 0`` and
       ``t = -min(a, 32)`` for ``N < 0``
     - signed 6 bits per part
   * - new step
     - ``sat6(s + t)``, limited to [-32, 31]
     - signed 6 bits per part

``R_m / 8`` is the movement of the running average summed over the positions of segment m, in
6-bit LSB. On a sync it includes a quarter of the newest symbol, because the estimate in ``C'``
has already taken the sample's own update. ``N / D`` is the DC left in the window in 6-bit LSB,
with the sum of ``|g(r)|^2`` over a segment taken as its mean of 12 (8 positions, half of them
odd and counting 2). A port LSB is 0.1029 LSB at 6 bits, and a step is 8 port LSB (128 in the
units of ``dc_i``), so ``t`` is ``(N / D) / 0.8234 = 1.2144 N / D``, rounded half away from
zero. ``D`` is limited to a quarter of its largest value for a reference whose segments barely
turn, where the DC cannot be told from the signal.

The positions that moved the estimate are chosen as follows:

* On a sync ``held`` is 0, and ``limit = ((255 - index) >> 2) + 1`` with ``index`` as read in
  search. Positions from ``limit`` on were taken while the packet before was tracked, with the
  estimate held. After a commit ``index`` is 0 and all 64 positions moved. The sync writes
  ``moved = 15`` to the tracker word if ``limit >= 60``, and ``limit >> 2`` otherwise.
* On a restart ``held = min((fill >> 2) + 1, 64)``, with ``fill`` as read, the number of
  positions of this phase taken since the first sync word of the packet, or since its last far
  restart. ``limit`` is 64 if ``moved`` is 15, and ``min(held + 4 moved, 64)`` otherwise. After a
  far restart ``moved`` is 0, so ``limit`` is ``held``.

On a restart the positions from ``held`` on were taken before the first sync word, without the
packet's step ``s``, which the estimate has had since. After a far restart they were taken with
the step before it, and ``s`` holds only what the far restart added, so the same rule holds. A DC of one 6-bit LSB on a position of
segment m counts ``(96 - E_m) / 8`` in ``N``, and 843/1024 is a step of 8 port LSB in 6-bit LSB
(0.8234). So the numerator loses ``(843 x s x Q) >>> 13``, the fit gives what is left, ``t``,
and the new step is ``sat6(s + t)``. On a sync ``s`` is 0, and the new step is ``t``. A far
restart takes ``t`` alone as its step, since the positions before it carry ``s`` already. Then
``dc_i' = sat14(dc_i + 128 (new step - s))``, with ``dc_i`` the value in ``C'`` and ``s`` taken
as 0 for a far restart. The same holds
for ``dc_q``, and ``sat14`` limits to [-8192, 8191]. The new step goes into ``dc_step_i`` and
``dc_step_q`` of the tracker word.

A step reaches 248 port LSB up and 256 down. That covers the error of the running value at the
sync, which grows with the amplitude. Over 40 packets at bin centres and edges with no DC the
running value was off by up to 158 LSB at amplitude 200 and up to 228 LSB at amplitude 290, near
the top of the 6-bit range, and the largest step taken was 28. A step of 4 port LSB would reach
only 128 LSB, and the rest of a larger error is not corrected at a later packet either, because
the average forgets the correction within the next access code. Rounding to 8 port LSB adds at
most 4 LSB per part.

For example, with an estimate of ``dc_i = 480`` (30 LSB) in ``C'`` and ``N_i = 2000`` with
``D = 600``, ``a = floor((4974000 + 614400) / 1228800) = 4`` and ``t = 4``. On a sync the step is
4 and the tracker writes ``dc_i' = 992`` (62 LSB). If the same ``N`` came on a restart of a
packet whose step is ``s = 3``, the new step would be 7, and the estimate would move by
128 x (7 - 3) = 512 to the same 992.

The terms are formed as follows:

* In cycle 8 the tracker forms ``held`` and ``limit`` from the tracker word and registers a
  64-bit mask of the moving positions, which is all ones except in cycle 9.
* The correlator's segment trees take the window through the mask, so one set of trees serves
  both sums. In cycle 8 they sum the whole window, and only its total ``T`` is kept, in two
  halves that are added in cycle 9. In cycle 9 they sum the moved positions (``W'_m``), whose
  prefix sums ``B_m`` follow in cycle 10.
* In cycle 11 the fit forms ``12 T - 6 (B_7 + W'_7) - 12 (B_1 + ... + B_7)`` less the shifted
  moved sums, which is the sum of ``12 W_m - R_m - (R_m >>> 1)`` without the newest symbol's
  term, and the ``R_m`` without it.
* ``U_m`` is formed by each engine from its turned reference in the bin passes, together with
  ``S_m``. Both are carried along until the registered metrics pick the best bin, the first pass
  in cycle 11 and the second in cycle 12.
* In cycle 13 the fit forms ``E_m``, ``D`` and ``Q``, and adds the newest symbol's own term
  only on a sync (``held`` = 0).
* The 32 products of ``X_m`` are formed on 16 multipliers in cycles 13 and 14, and the 16 of
  ``E_m x (R_m >>> 4)`` on 8 multipliers in cycles 14 and 15. A sample arrives at most every
  second cycle, so each multiplier serves two cycles. ``Q`` is multiplied by 843 and by ``s`` in
  cycle 14, and the shifted product is taken from the numerator in cycle 15.
* ``N`` and the dividend are registered in cycle 16 and the quotient in cycles 17 and 18. Cycle 19
  forms the new step and adds its change to the estimate.

The sync word and ``out_valid`` do not wait for the fit, so the latency stays at 15 cycles.

The table below gives the 8-PSK symbol errors of the bit-true model over noise and DC. The 8-PSK
payload is ideal phase steps without pulse shaping. The figures do not cover the raised-cosine
pulses of Bluetooth EDR. Over the sweep 0.47 % of the decisions at bin centres are wrong (41 of
8,640) and 2.92 % at bin edges (252), against about a third with the running value held from
the sync. The d8psk case has 1 wrong decision out of 480 (see Known properties).

.. include:: generated/psk_sweep.rst

Known properties
~~~~~~~~~~~~~~~~

The following properties of the sync follow from the metric, the reference and the rules above,
and are accepted. The figures are from the generated tables, run on the bit-true model. The
trains of the sync sweep hold 8,000 packets of Bluetooth sync words with the test noise and DC,
at every bin centre and edge, for ``NUM_BINS`` 3 to 7. The table below runs 2,880 packets that
follow other signal on their channel, at ``NUM_BINS`` 4 and 7.

.. include:: generated/signal_sweep.rst

* The first sync word is early. The peak of a GFSK sync word is several samples wide, and the
  first sample that reaches the effective threshold can lie well before the end of the access
  code. The restart sync words of the near search bring the last sync word to the peak, and the
  timing table of the sync sweep gives how close it comes. Each restart drops the symbol words
  sent since the sync word before it.
* The ratio overlaps random data. At the default ratio and ``NUM_BINS`` = 4, random GFSK data
  syncs a searching channel on 0.112 % of samples at a port amplitude of 58, 0.055 % at 200 and
  0.047 % at 233, and on 0.56 % at 58 with ``NUM_BINS`` = 7. Random data fills the whole window,
  so the segment tests remove few of these (43 of 46 samples at 58 that reach the threshold
  still sync). Of 240 strong packets (amplitude 233) with another LAP's sync word, 17 sync the
  channel falsely (7.1 %, 21 without the segment tests), against all of them with an absolute
  threshold low enough for a packet at amplitude 58. Software that can afford more misses at the
  bin edges can raise the ratio.
* A word outside the sample of the derivation can stay under the ratio. LAP 0x400a60 at
  +60 kHz, the covered edge at ``NUM_BINS`` = 3, has a clean ratio of 174 at amplitude 200, and
  all four packets of its train were missed. One packet (LAP 0x7d01fd at ``NUM_BINS`` = 7,
  -80 kHz, amplitude 233) was missed because its oldest segment reached 99 against a limit of 103.
* The DC fit leaves an error. The reference is rounded to the eight-phase grid and the window is
  sampled up to half a sample from the symbol ends, so the model does not fit the signal exactly,
  and some of the signal leaks into ``c``. At amplitude 200 the estimate is 20 to 25 LSB from the DC
  of the channel on average, whatever the DC, and in the 8-PSK sweep up to 44 LSB at bin centres
  and 53 LSB at bin edges, with the rounding of the step, which adds up to 4 LSB per part. The
  bounds are 45.7 LSB at bin centres and 58.7 LSB at bin edges. In the table above, after other
  signal, the estimate at amplitude 200 is 18 to 24 LSB off on average, and 11 of 1,991 packets lie
  beyond 58.7 LSB, 9 of them in the silence trains at ``NUM_BINS`` = 4. At a bin edge the carrier is also
  up to 20 kHz off, 7.2 degrees a symbol, which the carrier loop does not pull in within a packet.
  Together they cost most of the 8-PSK decisions that are wrong at bin edges in the sweep (2.92 %),
  against 39 to 42 % with the running value held from the sync. A DC error near the bound can tip a
  step near a decision edge, and the clean d8psk case has 1 wrong decision of 480.

The following faults of the sync are open. The cases are at the test level (noise sigma 4, DC up
to 40 per part), 24 runs each unless stated.

* At some bin edges the metric of the word itself peaks before the end of the access code. For
  LAP 0xa7deff at +40 kHz (``NUM_BINS`` = 4), sampled 0.45 of a sample late, the clean metric is
  1438 at -3 against 1430 at -2, and with 8-PSK the last sync word lies 3 samples early in 13 of
  24 runs. The first symbol word then comes 1 sample after the access code, and the first 8-PSK
  step has no word. The early-late loop moves the timing afterwards. The one packet of the table
  above whose last sync word lies more than 2 samples from the end is of this kind (at -3).
* The DC fit can miss after a large movement of the running value. For LAP 0x88c967 at +40 kHz
  (``NUM_BINS`` = 4), 8-PSK with DC (-35, 8), sampled 0.42 of a sample late with 80 random bits
  ahead, the estimate is more than 58.7 LSB off in 4 of 24 runs (47 LSB on average). The running
  value moved about 100 LSB over the last 15 symbols ahead of the word, and the fit's model of
  the movement, in which one symbol of the phase stands for four samples, leaves an error of that
  size.
* The DC fit can miss soon after a packet. In the silence trains of the table above (packets 10
  symbols of silence apart, no noise or DC), 9 of 828 packets at amplitude 200 at ``NUM_BINS`` = 4
  and 1 of 684 at 7 ended more than 58.7 LSB from the DC, and 1 packet after 80 random bits at
  ``NUM_BINS`` = 7 did too. In the trains the window still holds samples of the packet before, taken with
  the estimate held and turned by its carrier loop. The fit leaves them out of the movement but
  not out of the amplitudes, and the cause of each miss was not looked into further.
* The payload of a true packet can restart it within the far search. Of 240 packets of 300
  symbols with Bluetooth sync words (after noise or 80 random bits, ``NUM_BINS`` 4 and 7), 1
  restarted on its payload, 286 samples after the access code, after a sync at -3, and of 720
  packets of 1,000 symbols after noise (amplitudes 58 to 290), 1 at +355 samples, which dropped
  88 symbol words. In the loop sweep 2 of 160 GFSK packets of 1,000 symbols at amplitude 285 lose
  symbols this way (none in release 1.4).
* A packet that starts on a far crossing keeps the crossing's timing when its word's peak is not
  more than an eighth above the crossing. With the first version of the far rule this left 1 of
  24 runs of LAP 0x92a32d (``NUM_BINS`` = 7, -80 kHz, 8-PSK, 80 random bits ahead) at -85. The
  present rules keep all 24 within 2 samples, but the rule allows it.
* An access code that ends more than 96 symbols after the last sync word of a false packet,
  while that packet is still tracked, is lost, because the far search has ended.
* Within 252 samples of the first sync word of a false packet, or 60 samples of its end, a word
  not more than an eighth above the false packet's peak cannot sync, and its access code is lost. The same holds
  after a true packet whose length field exceeds its own.

Two properties of the early-late loop are accepted as well.

* Unshaped 8-PSK steps carry no timing information. With rectangular phase steps every sample
  inside a step sees the same envelope, so there is no best phase to find. The early and late
  errors then cancel, the leak holds ``el`` near 0, and ``p0`` stays where the sync put it. No
  8-PSK packet of 1,000 steps in the loop sweep moved ``p0``, and neither did 40 packets of 1,000
  steps with noise sigma 12 or 12 packets of 2,700 steps with sigma 8 at amplitudes 120 to 233.
  The loop follows 8-PSK timing only where the envelope dips between shaped symbols.
* The loop is slow on weak signals. At port amplitude 58 the GFSK step is about 1, and a
  quarter-symbol error put into the tracker after the near search was not pulled in within the
  96 symbols left of any of 12 packets (noise sigma 4). The same error took a median of 42 symbols
  at amplitude 120 and 14 at 200.

Per-channel state
-----------------

The macros start with random contents, so the input stage keeps an enable flop and a state-valid
flop for each channel (160 flops), both cleared by the core reset. A commit sets the enable to
the committed value and clears the state-valid flop. Samples of that channel already in the
pipeline are then killed, which means they write nothing back and emit no word. Note that this
covers a sample up to cycle 20, because the DC fit delays its carrier and tracker write-back to
the edge that starts cycle 21. A write that already waits in its one-entry buffer is not killed;
it lands on a channel whose state-valid flop is clear, so the next sample starts from words of 0
all the same. A sample accepted while the state-valid flop is clear starts from
carrier and tracker words of 0, and the flop is set when a live sample of the channel reaches the
end of cycle 13. The history is not cleared, which is why sync waits for 252 samples.

Output packer
-------------

Sync and symbol words leave the tracker at the same stage, at most one word per sample, so the
packer receives at most one word every second cycle. With ``out_ready`` high a word bypasses the
FIFO and reaches the output register in cycle 15. The FIFO holds four words behind the output
register, and its overflow rule is in the interface document.


Memories
========

All macros are single-port (one read or one write per cycle, no write mask). Clock to output is
218 ps with 50 ps setup and hold, from a typical-only timing view, so these figures are estimates.
Each macro is instantiated through a wrapper (``demod_sram_64x256``, ``demod_sram_128x64``) with
a simulation model written for the project that matches its pins.

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 34 22

   * - Macro
     - Count
     - Words x bits
     - Contents
     - Access per sample
   * - ``fakeram7_64x256`` history
     - 15
     - 64 x 256
     - one third of 64 windows each
     - read in cycle 7, write in cycle 8
   * - ``fakeram7_64x256`` reference
     - 2
     - 64 x 256
     - channel c in macro c mod 2, word c div 2 (40 words used)
     - read in cycle 7
   * - ``fakeram7_128x64`` carrier
     - 1
     - 128 x 64
     - carrier words
     - read in cycle 1, written by the tracker
   * - ``fakeram7_128x64`` tracker
     - 1
     - 128 x 64
     - tracker words
     - read in cycle 6, written by the tracker

Because samples are accepted at most every second cycle, no macro is asked for two accesses in
one cycle under legal input:

* A history group is read in cycle 7 and written in cycle 8 of the same sample. The next sample
  reaches cycle 7 two cycles later at the earliest.
* A tracker or carrier write-back waits at most one cycle in its buffer.
* A commit from the AHB side writes a reference macro in a cycle without a datapath read and waits
  at most one cycle.


Floorplan
=========

Outline
-------

Utilization is counted as in sign-off, cells and macros over the core area.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Area (um2)
     - Derivation
   * - 17 x ``fakeram7_64x256``
     - 26,454
     - 17 x 33.25 x 46.8
   * - 2 x ``fakeram7_128x64``
     - 722
     - 2 x 16.72 x 21.6
   * - Macros
     - 27,176
     -
   * - Standard cells, first estimate
     - 7,000
     - 50,000 cells, 10,000 of them scan flops at 0.36
   * - Standard cells, frozen netlist (commit e2f859c)
     - 9,471.6
     - 65,517 cells at 4 bins, every flop counted as ``SDFHx1`` (8,561 flops)
   * - Standard cells, repaired netlist (commit 1da6ef6)
     - 9,628.5
     - 66,630 cells at 4 bins, every flop counted as ``SDFHx1`` (8,572 flops)
   * - Standard cells, netlist with the tracker's turn (commit 2356fc1)
     - 9,805.1
     - 67,894 cells at 4 bins, every flop counted as ``SDFHx1`` (8,645 flops)
   * - Core at 48% utilization
     - 77,044
     - (9,805.1 + 27,176.0) / 0.48
   * - Die, 3:2
     - 344.088 x 229.500 um
     - the largest die within the goal of 78,970 um2 with whole rows and sites in the core

The die is the 3:2 rectangle, its height within one row of two thirds of its width, and the core
lies inside it with a margin of 0.81 um on every side: 6,342 sites of 0.054 um by 844 rows of
0.27 um, 342.468 x 227.880 um, whose rows cover 78,041.6 um2. The netlist of the sync repair
(71,449 cells after synthesis) starts at 48.00% of that core, counted as above. The floorplan
step reports the figure, and ``make check-layout`` counts it again from the netlist and holds it
to 47.9% to 48.1%, the die to 3:2 within one site or one row, and the die area to the
specification's goal of 78,640 to 78,970 um2 (78,968.2 um2). A core at exactly 48% would need a
die of about 79,100 um2, above the goal, so the die takes the goal's largest area and the margin
a step that keeps the core on whole rows and sites (twice the margin a multiple of 0.27 um, so
the margin moves by 0.135 um). Each netlist since the repaired one has taken its own margin, and
the netlist of the sync repair started at 48.36% on the previous margin of 1.62 um. On the margin
of 0.945 um the floorplan step reported 48.09% for it while ``make check-layout`` counted 48.16%
against a row area of 77,783.0 um2, so the check's figure is the one that binds.

The first outline (die 327.942 x 220.320 um, 3:2 in its core only) was frozen with the netlist of
the signal-relative threshold (44,230 cells, 6,287 um2). The DC fit came after that freeze, and
its netlist started at 52.4% there. The outline was computed again at the second RTL freeze
(343.818 x 229.230 um, margin 2.16 um), and a third time for the repaired netlist, which started at
48.10% on the second. Both revisions use the third.

Regions
-------

The history macros are sliced by bit position. Slice s holds bits ``256 s`` to ``256 s + 255``
of all five bank groups, so the five macros of one slice hold the same bits at the same heights.
A sample reads one bank group, three macros side by side in one column, one per slice. Each slice
is a row of five macros, each with its pin channel on its west side, for a row length of
5 x (26 + 33.25) = 296 um. Bit j of the five groups lies on one horizontal line, and the 5-to-1
window select feeds one window register per slice. Only partial sums, a few hundred bits, leave
a row.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Region
     - Size
     - Contents
   * - West strip
     - 20 x 225 um
     - input port registers, input stage, carrier macro at mid-height
   * - Three rows, south
     - 296 x 164 um
     - history slices 0, 1 and 2 from south to north, each flipped so that its read data faces
       the 11.5 um gap above it; the gaps are kept free of cells for wiring
   * - North band
     - 339 x 61 um
     - reference macros, AHB slave and its pins, clock and test pins, slice 2's window and the
       correlator's final stages, and the tracker macro at the east end
   * - East strip
     - 23 x 225 um
     - tracker macro (north), link pins, and the output packer in the south-east corner

The widths add up as 20 + 296 + 23 = 339.5 um. The three rows take 3 x 46.8 = 140.4 um, and the
three gaps above them 3 x 11.5 um, which leaves 50 um of the north band above the top gap. No
region is planned above 50% cell density at first placement, because repair, the clock tree and
scan grow the cell area by 8 to 24% on the way to routing.

The bands follow what release 1.0's layout showed on the first outline. Its global routing ended
with 4,579 tracks over the adjusted capacity, 3,191 of them on M6 over the second macro column
and in the channel east of it. The netlist's window select is not a chain along the row: each
slice's window register was placed near the middle of its row (slice 0's at about x = 195 um), so
the read data of the western groups crossed the macros east of them on M6, the only horizontal
signal layer above their obstructions. Every macro had its read data at its south edge, and the
southern row had no gap below it. The west strip north and south of the carrier macro, and the
east strip below the tracker macro, held few cells, while the pin channels were full.

So the new outline's width goes to the pin channels (20 to 26 um) and the strips shrink to what
they hold (west 25 to 20 um, east 32 to 23 um), and its height goes to the three gaps (8.5 to
11.5 um). The rows are flipped about the horizontal axis, so that each row's read data lies at its
north edge beside a free gap, and the top row's read data faces the north band. We judged each
step at global routing, on the same netlist and settings (run record for release 1.1 in
``runs/``):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Floorplan
     - Overflow, tracks (M6)
     - Setup slack at global route
   * - Release 1.0, first outline
     - 4,579 (3,191)
     - -20.8 ps
   * - New outline, wider channels and gaps, rows unflipped
     - 1,863 (1,214)
     - -42.4 ps
   * - As above, with a fourth gap below the south row
     - 193 (105)
     - +11.5 ps
   * - As above without the fourth gap, rows flipped
     - 509 (365)
     - +18.5 ps
   * - Flipped rows with their pins on the M4 tracks and an 8 um channel for the tracker macro
       (adopted)
     - 299 (216)
     - +16.1 ps

The fourth gap routes best, but it takes 11.5 um from the north band, and its setup slack is
below our aim of 15 ps. The flipped rows keep the north band and give the shortest wiring (1.92
million global-route track units, against 1.99 million with the fourth gap). The first flipped
trial put the pins half a track off the M4 grid, which only the detailed router refused, and
squeezed the tracker macro's channel to 6.5 um. Both were mended in the adopted floorplan.

Macro pins and orientation
--------------------------

A ``fakeram7_64x256`` is 33.25 x 46.8 um and has all 521 signal pins on its west edge on M4, one
per 48 nm track. Read data takes the lowest 12.3 um (256 x 0.048), write data runs from 19.5 to
31.8 um, and address and controls lie above. M4 runs east-west, so the macro can only be flipped
about the vertical axis (pins east) or the horizontal axis. In the rows all macros keep their pins
on the west and are flipped about the horizontal axis, so read data takes the top 12.3 um. The
flipped pins then lie half an M4 pitch off the tracks, so a flipped macro's origin sits 0.024 um
above the 2.16 um grid. Each pin channel carries 512 data escapes on the vertical layers M3 (36 nm pitch) and
M5 (48 nm pitch), which offer 722 + 541 = 1,263 tracks in 26 um, so the escapes use about 40% of
them and the rest is left for the write-back shift, the select gates and power. The write-back
shift stays inside the pin channel of each macro, apart from 12 bits that pass to the next slice.
The placement scripts find macros by query on master and instance name.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Edge
     - Pins
     - Ports
   * - West
     - 28
     - channelizer: ``in_valid``, ``in_chan``, ``in_i``, ``in_q``
   * - North
     - 108
     - AHB (87), ``clk_core``, ``rst_core_n``, ``hclk``, and test (18)
   * - East, south end
     - 50
     - link: ``out_valid``, ``out_data``, ``out_ready``. In the ECO revision these move to the south
       edge, east end, in the link controller's pin order.

The output packer and its port registers sit in the south-east corner, so that the ECO can move
the link from the east edge to the south edge with short wires and no moved flop.

The ECO revision
----------------

The B0 stepping moves the link controller south. The ECO revision moves the 48-bit link to the
south edge and tightens the channelizer input delay to 470 ps and the link delays to 518 ps, with
no change of function. It is a script on the routed base database. The clock tree stays as built
(no clock buffer added, removed, resized or moved), moved or new flops stay on their leaves and
scan chains, and at most 2% of instances are added or moved. The ECO is proved equivalent to the
base RTL and signed off again.


Port budgets
============

Port budgets count from the mean clock arrival at the registers, and minimum delays are 0.
Each data port has a register right behind it, with no logic between pin and register, except
two. AHB inputs feed the address-phase logic. ``out_ready`` drives the load enable of the output
register (``!out_valid | out_ready``) through one gate, because a sender that registers its
receiver's ready can only lose or repeat words. Drivers are ``BUFx4_ASAP7_75t_R`` and loads are
10 fF. The time left inside the block is the period less the external delay and the setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 17 17

   * - Path
     - External delay, base / ECO
     - Period
     - Left, base
     - Left, ECO
   * - Channelizer to input registers
     - 376 / 470 ps
     - 941 ps
     - 537 ps
     - 443 ps
   * - Output registers to link
     - 376 / 518 ps
     - 941 ps
     - 537 ps
     - 395 ps
   * - ``out_ready`` to output register enable
     - 376 / 518 ps
     - 941 ps
     - 537 ps
     - 395 ps
   * - AHB inputs and outputs, ``hresetn``
     - 1.8 ns
     - 4.0 ns
     - 2.08 ns
     - 2.08 ns
   * - Scan ports in ``shift``
     - 3.0 ns
     - 10 ns
     - 6.88 ns
     - 6.88 ns

For example, the ECO's link output leaves 941 - 518 - 28 = 395 ps for clock to output of the
register and the wire to the south edge. A port register can see up to the 80 ps skew bound
against the mean arrival, which still leaves over 300 ps. The tightest path is ``out_ready``,
which must pass one gate and fan out to the 49 flops of the output register within 395 ps. The
scan ports stand in the RTL with outputs tied low, and in ``func`` they are held by case analysis
or carry a false path with its reason.


Clock tree
==========

``clk_core`` enters at the centre of the north edge. The far corners of the core are
340 / 2 + 225 = 395 um away in Manhattan distance. The cap is 350 ps of insertion delay and 80 ps
of skew, measured at all flops, port registers and the 19 macro clock pins, so that the block
balances with the channelizer and the link controller. The tree is built of SLVT buffers
(``BUFx12f_ASAP7_75t_SL``) with a wire model on M5 and above. With the 8,025 core flops of the DC
fit an LVT tree reached 358.7 ps at its latest flop, over the cap; the SLVT tree's figures are in
the release record in ``runs/``.

Clock gates (``ICGx1_ASAP7_75t_L`` behind ``demod_clock_gate``, test enable from ``scan_en``) sit
at one level only, on each pipeline stage's enable with the unit's enable ANDed in. The tree
builder balances gated and ungated sinks into one window, so the gate sits inside the insertion
delay rather than on top of it. A gate cell costs 16 to 37 ps, and a second level of gates in
series would add a gate and the subtree behind it to every gated path.

The macros' clock pins are taken off the tree builder's macro tree and hung on the register tree
after it is built, so they are balanced with the flops that launch into and capture from them.
Each macro pin gets a buffer beside it for its load and a repeater beside the driver of its feed
net for the long wire, so a feed net gains only one input pin and the flops below it keep their
arrival. The feed is a tree net that reaches no registers and arrives early enough, and among the nearest
such nets the first whose timed arrival at the macro pin, at both corners, comes within 5 ps of
its target is taken. The target is up to 30 ps ahead of the median flop, as far as the macro's
input setup slack allows, so that the flops that launch into a macro meet its 50 ps hold without
a buffer on every input. The project's clock report checks insertion delay and skew at SS with
sign-off's parasitics over all flops, port registers and macro clock pins.

Hold repair
===========

Hold is repaired twice in the flow, after the tree on placement estimates and after global
routing on the router's estimates, and both repairs aim at the same margin. The margin must cover
the gap between the slack that the last repair sees and the slack that sign-off finds at FF on
the extracted layout. We measured that gap endpoint by endpoint on the routed base of release 1.1,
over the endpoints that the repair works on (those that the flow reads under 40 ps). With the
flow's estimates set from sign-off's extraction rules, sign-off read at most 10.7 ps less than the
flow, and 8.3 ps less at the 0.1% quantile (10,542 endpoints in both modes).

The margin is the larger of the worst gap and the 5 ps aim plus the 0.1% quantile, so every
endpoint ends above 0 and all but one in a thousand above 5 ps:

* margin = max(10.7, 5 + 8.3) = 13.3 ps, which the flow takes to the whole picosecond, 13 ps.

Release 1.1 repaired to 20 ps on the platform's wire values, whose worst gap was 14.8 ps. A scan
link on one leaf has about 18 ps of hold slack before repair, so at 20 ps nearly every link got a
buffer, and at 13 ps only links that cross leaves with some skew need one. The repair adds
buffers only at endpoints that miss the margin. The ECO repairs on its own extraction, which reads
at most 7.7 ps better than sign-off's on the base of release 1.2, and aims at 8 ps.

Hold repair puts its buffers in front of the endpoint, where they delay the long paths into the
same pin too. After the repair on global routes, every chain of hold buffers that leaves a path
under 60 ps of setup slack (the 15 ps aim and two more buffers) is taken out again. Its delay goes
on a pin of the short path that carries at least 90 ps of setup slack, so that no long path is
delayed. The pin with the most setup slack is taken, and an endpoint that finds none goes back to
the ordinary repair.

Two classes of hold buffers remain by design. The SRAMs check 50 ps of hold at every input, and
their typical-only views carry twice the cell derate. A macro whose clock leads the median flop
needs fewer buffers, but the lead is limited by the macro's input setup slack, and by the feeds
that the tree offers. The carrier macro's address leaves it no lead, and the nearest feed of the
tracker macro gives it about 10 ps of its 30 ps at SS and none at FF. The write data of these two
macros comes straight from the write buffer registers, so it carries hold buffers. The channelizer and link ports have a minimum input delay of 0 ps from the mean clock
arrival, and their port registers sit on leaves up to about 30 ps later, so those inputs carry
buffers as well.

Power grid
==========

Standard cells take their supply from M1 rails. M5 straps cross the macros' M4 supply stripes, and
a mesh on M8 and M9 feeds both. Signals use M1 to M7 only.

The static IR drop limit is 2% of 0.63 V, 12.6 mV, on each rail at SS. The block is one level, so
the whole 2% belongs to it, counted from its power pins.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Load
     - Power (mW)
     - Derivation
   * - 15 history macros
     - 12.0
     - 15 x 0.8
   * - 2 reference macros
     - 1.6
     - 2 x 0.8
   * - 2 carrier and tracker macros
     - 0.8
     - 2 x 0.4
   * - Macros
     - 14.4
     -
   * - Standard cells
     - pending
     - from the workload run's activity

An effective grid resistance R from the pins to the worst point gives a drop of R P / V, so the
limit requires R below 0.02 x 0.63^2 / P = 7.94 mW ohm / P. For the macros alone this is
0.55 ohm, and the cell power lowers it further. The grid pitch is set from this once the cell power
is known, and sign-off measures the drop.


Scan
====

All flops except those of the reset synchronizer are scan flops (``SDFHx1``, which has QN only, so
chains invert). There are eight chains, stitched by placement. Chains 0 to 6 are on ``clk_core``
and chain 7 on ``hclk``, so no chain crosses domains. At four bins the ``hclk`` domain has 537
flops (mostly the staging buffer and the counter synchronizers), and the seven core chains hold
1,158 flops each (8,106 in all). ``scan_en`` gets a separate buffer tree.

Once the clock tree is built, each chain is ordered again by clock leaf. A chain keeps its flops
and its first and last flop, so the chains stay balanced and both ends stay near the scan ports on
the north edge. Between the ends, the flops of one leaf net and one half of the chain follow each
other, and the groups run in the order of their mean place in the chain of the placement. A link
then crosses leaves only where a group ends, and a link on one leaf has no skew to pay for. On the
layout of 87331be this took the links that cross leaves from 4,807 to 995 of 8,635.

The flow's constraints leave ``scan_en`` and ``test_mode`` free, so that shift paths through the
clock gates get hold repair. The timer passes no clock edge through a gate whose test enable is
held at 1, so holding them in the flow would leave those paths unrepaired while sign-off times
them. Only sign-off's ``shift`` mode holds them by case analysis. A scan shift simulation runs
through each chain.


Vt
==

Cells are LVT, with SLVT allowed on critical paths up to 32% of the cell count (about 22,000 of
the 70,000 placed cells).


Carrier pull-in
===============

At a bin edge the sync leaves the carrier 20 kHz off, 7.2 degrees a symbol. A fixed loop gain
does not pull that in within a packet: adding ``e >>> 6`` to ``nco_freq`` on each on-time sample
moves the NCO by about one unit a symbol at port amplitude 200, where a bin edge gives an ``e`` of
about 58, against the 328 units of the residual, because ``e`` grows with the square of the
signal level. For differential 8-PSK the tracker therefore normalizes the first steps of a
packet to the level.

Pull-in rule
------------

For the first eight 8-PSK symbols of a packet (symbol index 0 to 7, counted from the last sync or
restart) the step is normalized to the signal level:

``step = (e x 2^7) >>> L``, where ``L`` is the position of the highest set bit of
``|re| | |im|`` (0 when both are 0).

From symbol 8 on, and for GFSK throughout, the step stays ``e >>> 6``. ``nco_freq`` saturates at
13 bits, +-4095 units or +-250 kHz, far past any residual that the bins leave. After the slicer
``|e|`` is at most about 0.59 ``max(|re|, |im|)``, so over every pair of 6-bit symbols the
normalized step stays within +-150 (a model test covers all pairs). The symbol index counts from
the last sync word, so each sync word of a packet allows eight such steps, and a packet with r
restarts moves ``nco_freq`` by at most 1,200 (r + 1) units. A clean packet pulls in toward its
residual, at most 328 units, and saturation can only come in a long chain of restarts after a
false sync, where it affects that false packet alone, since the packet end clears ``nco_freq``.
Since ``e`` is close to ``|c|^2 |c_d| sin(phi)`` for a phase error ``phi`` and a product ``c``,
and ``2^L`` lies between ``|c|^2 / 2.8`` and ``|c|^2``, a clean packet loses 42 to 51% of its
residual over the eight symbols from port amplitude 120 to 290, and 26% at 58, where the
quantized symbols are small. A larger gain pulls in faster but follows the noise, which at port
amplitude 200 and noise sigma 12 is worth about 300 units a symbol. At amplitude 58 the noise
leads: with the test noise the residual falls by only 9%, and at bin centres the rule moves the
NCO about 117 units off, against 4 with the fixed gain.

For example, at ``re = 300`` and ``im = -200`` with ``e = 100``, ``L = 8`` and the step is
``12800 >>> 8 = 50``, where the fixed gain adds 1.

The rule is formed in cycle 14 beside the fixed-gain step. ``|re|`` and ``|im|`` are the registered
magnitudes of cycle 13 (12 bits each), so the priority encoder runs in parallel with the slicer
and only the shift of ``e`` (signed 21 bits) and one select lie on the path to the ``nco_freq``
adder. The symbol index of an on-time sample is ``index`` in the stage register and ``index + 1``
in the state word, so ``index < 8`` is tested as bit 3 of the first and bits 11 to 4 of the
second being clear. No register is added.

Sweep of the rules
------------------

The rules were judged on the 8-PSK sweep of the tracker section, at three amplitudes. The
pull-in rule takes the wrong decisions at bin edges down by about a quarter at amplitudes 200
and 233 and leaves them as they were at 58. At the bin centres it moves them by 0.1 points at 200
and 233 and by 0.7 points at 58, where the noise leads.

.. include:: generated/psk_rules.rst

The target of 1.5% at bin edges is missed (2.92%). The residual carrier is not the main cause.
In runs made before the bin's turn moved from the NCO to the tracker, with the NCO set to the
true offset from the second symbol on, the model still had 193 wrong decisions of 8,600 at bin
edges (2.24%), and with the fixed gain but the true DC written at the sync, only 22 (0.26%). At a
bin edge the fit at the sync leaves up to 53 LSB of DC (see Known properties), and the residual
DC costs most of the decisions. The following rules were tried on the same sweep at amplitude
200 in those runs (centres and edges in percent):

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - Rule
     - Centres
     - Edges
   * - Fixed gain, ``e >>> 6``
     - 0.50
     - 3.58
   * - ``e >>> 1`` for every 8-PSK symbol
     - 0.71
     - 3.00
   * - ``e`` unscaled for the first 8 symbols, then ``e >>> 6``
     - 0.70
     - 3.19
   * - Normalized, ``(e x 2^7) >>> L``, for every 8-PSK symbol
     - 0.71
     - 2.92
   * - Normalized, ``2^8``, for the first 8 symbols, then ``2^5``
     - 0.62
     - 2.83
   * - Pull-in rule (chosen)
     - 0.59
     - 3.16

The rules with more gain lower the edges further but raise the centres over 0.6%, and at
amplitude 58, where the noise is worth more than the residual, a normalized gain of ``2^8``
raised the centres by 2 points. Under the pull-in rule the d8psk case has 1 wrong decision of
480 (see Known properties), and every one of its 480 steps is decided by one word. The lost
columns count the steps that no word
decides. The four at amplitude 58 are the first step of one packet at a bin edge with noise sigma
8, once at each DC level. Its last sync word comes two samples after the end of the access code,
so the symbol words start one step late.


Verification and sign-off
=========================

The bit-true model produces the test cases in ``tests/cases``, and the self-checking testbench
``demod_tb`` compares each output word with them. Its workload run offers one sample every
second cycle on all 80 channels and prints ``FIGURE input_msps`` (at least 320) and
``FIGURE sync_latency_cycles`` (at most 20, and the same for all events). Sign-off has one
configuration for each revision: ``signoff/demod.toml`` for the base and ``signoff/demod_eco.toml``
for the ECO with the same limits, tighter port targets and a ``[frozen]`` table against the
routed base. The findings of the plan review and their tests are listed in the design review.
