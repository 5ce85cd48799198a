Bins after the signal-relative threshold
========================================

The signal-relative threshold adds the window energy (a square for each of 32 symbol magnitudes
a pass, carry-save sums in the slices, an 18-bit sum, its integer square root and a product with
the ratio) and restart sync words. Synthesized at five bins it grew the block from 47,142 to
53,501 cells, so ``NUM_BINS`` was chosen again against the planned 50,000 placed cells. Both
counts were run through the committed flow to GDS with 4 threads, on the RTL of this revision and
the macro clock feeds of ``runs/2026-12-20-clock-insertion.rst``. Placed cells are counted in the
placed DEF without tap cells. Slack is from the flow's reports at SS with its own parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four bins
     - Five bins
   * - Synthesized cells (speed goal, LVT)
     - 44,230
     - 53,501
   * - Placed cells without taps (taps)
     - 46,741 (9,590)
     - 56,328 (9,757)
   * - Distance from 50,000
     - -3,259
     - +6,328
   * - Die at 48%
     - 327.888 x 219.780 um
     - 333.666 x 223.830 um
   * - Setup WNS and TNS at placement, ideal clocks
     - -181.4, -892.3 ps
     - -62.9, -860.6 ps
   * - Setup WNS, hold after routing
     - +29.1, +16.0 ps
     - +12.7, +13.3 ps
   * - Covered carrier offset
     - +-80 kHz
     - +-100 kHz

Four bins come nearest the planned size and are now the default. They cover the transmitter's
initial tolerance of plus or minus 75 kHz. The two passes then use both engines fully, so the
east strip loses one engine.

At five bins the worst placement path was the new energy sum in a slice, from a window register
through the magnitude, its square and six carry-save levels into ``partial_energy_sum`` (946 ps
of arrival against 884 ps required). At four bins it was a partial segment sum in slice 0, where
full adders of the smallest size drove long wires (176 to 200 ps each, 235 ps of slew). The repair
after the clock tree closed both, and at four bins with more margin. Neither was run through
sign-off before the choice.
