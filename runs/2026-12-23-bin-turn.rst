Bin turn in the tracker, restart bound and the wait after a packet end
======================================================================

After the peak-search repair of 1da6ef6 the sync still went wrong after other signal. Every
sample taken after a first sync word entered the history turned by the NCO at the bin's offset,
while the correlator kept applying each bin's ramp to those positions, so the metric fell before
the true peak and a window that still held the packet before chose its bin and fitted its DC on
turned samples. A channel could also sync again on the sample after a packet end, on a sidelobe
of the packet's own access code, and nothing bounded a chain of restarts. This record covers the
change and the candidates that were tried and dropped on the bit-true model.

Candidates
----------

All runs are of the bit-true model at the test level (noise sigma 4, DC up to 40 per part),
Bluetooth sync words of random LAPs at bin centres and edges, 150 packets of each kind at
``NUM_BINS`` 4 and 7. A packet follows 70 to 80 symbols of noise (noise), 80 random GFSK bits of
the same transmitter straight ahead of its four symbols (bits), or a packet of the same word with
44 random symbols that ended 10 to 20 symbols earlier (pkt). 8-PSK packets (``_psk``) are at
amplitude 200, GFSK ones at 58, 200 and 233.

* A wait of a whole window after every packet end (``fill`` set to 0) removes every sync on a
  window that holds the packet before, but turns a false packet into a lost true one. An
  independent review found 107 packets missed or mis-timed in 2,034 against 62 before, for
  example ``NUM_BINS`` 4, LAP 0x3622ff, -60 kHz, amplitude 200, where a false packet that ended
  115 samples before the access code blocked the sync at -4. Dropped.
* A search for the whole window after the first sync word, with the packet end waiting for it,
  reached the peak after more far crossings (6 against 20 mis-timed bits packets at ``NUM_BINS``
  7) but restarted packets on their payload up to 181 samples after the access code, and with the
  whole-window wait it missed 39 of 150 packets that followed another. Dropped.
* A restart fit that takes every held position out of the movement, with the DC step that they
  were taken with, brings a late restart's estimate from 53 to 79 LSB down to 2 to 18 LSB (LAP
  0x92a32d at ``NUM_BINS`` 7, -80 kHz, 80 random bits ahead). The fit has only the newest four
  positions at hand in cycle 13, and with whole segments in their place the misplaced positions
  carry the whole step: 77 and 65 LSB where the kept step gave 29 and 35. Dropped, and the late
  restart's kept step stays open.
* The bin's turn taken out in the tracker instead of the NCO, restarts bounded by ``fill < 252``,
  and a wait of 61 samples after a packet end (``fill`` set to 192) were kept. Without the wait
  the history, now free of the NCO turn, let the packet's own access code correlate on its tail,
  and false packets rose from 10 to 18 in 200 trains at ``NUM_BINS`` 4 and from 3 to 18 at 7.

The turned symbol is taken from the CORDIC output at 1/8 of the symbol's LSB and rounded once.
Turning the 6-bit symbol itself gave 224 wrong 8-PSK decisions at bin edges and 58 at centres in
the 8-PSK sweep, 1/8 LSB gave 258 and 48, full precision 261 and 46. The sweep moves by about 20
decisions with changes of this size, so the choice rests on rounding once, as the symbol itself
is rounded.

Model figures
-------------

Same packets, released design (e26eb71) against this one:

========== ======== ========== ========== =============== =============== ================
Kind       NUM_BINS missed     mis-timed  DC over 60 LSB  8-PSK wrong     8-PSK wrong
                    (before)   (before)   (before)        (before)        (after)
========== ======== ========== ========== =============== =============== ================
noise      4        0 (0)      0 (0)      0 (0)
noise      7        0 (0)      0 (0)      2 (2)
bits       4        0 (0)      5 (4)      6 (5)
bits       7        0 (2)      14 (15)    6 (9)
bits_psk   4        2 (3)      2 (1)      0 (1)           129 of 5,851    112 of 5,851
bits_psk   7        0 (3)      14 (11)    10 (11)         257 of 5,556    203 of 5,590
pkt        4        0 (0)      5 (3)      1 (4)
pkt        7        0 (0)      7 (6)      3 (5)
pkt_psk    4        0 (0)      4 (3)      2 (3)           110 of 5,892    90 of 5,861
pkt_psk    7        0 (0)      6 (6)      5 (5)           172 of 5,842    153 of 5,847
========== ======== ========== ========== =============== =============== ================

Mis-timed counts packets whose last sync word lies more than 2 samples from the end of the access
code. In all, 2 packets are missed against 8, 56 are mis-timed against 49, 35 are left more than
60 LSB from the port DC against 45, and 558 of 23,149 8-PSK decisions are wrong against 668 of
23,141. The mis-timed packets are those with a crossing far ahead of the peak, which the change
does not mend, and the 8-PSK errors left are mostly those of late restarts and of windows that
still hold a packet taken with the estimate held. In 400 trains of the sync sweep's kind at
``NUM_BINS`` 4 and 7 (200 each) no false packet and no miss remained, against 13 and 1.

The 8-PSK sweep (288 packets, 8,640 decisions at bin edges) now has 258 wrong decisions at bin
edges (2.99 %, 285 before) and 48 at centres (0.56 %, 41 before). The clean d8psk case has 2
wrong decisions of 480 (0 before), on channel 15 at +55 kHz, whose fitted DC is 36 LSB off in
both designs. d8psk_edge has 43 of 480 (54 before).
