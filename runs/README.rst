Runs
====

One line a run that decided something; each has a record beside this file. Slack is at SS
against 941 ps (clk_core). "Overflow" is global-route edges over capacity, "DRC" the router's
violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2, cells and macros)
     - Record
   * - trial synthesis, 3 to 7 bins
     - fed8ae4, 3865416
     - routing (5 and 7 bins)
     - see record
     -
     -
     -
     -
     -
     - 2026-12-20-bins.rst
   * - first placement
     - 582a94f
     - placement
     - -23.4
     - -34.0
     - not timed
     - not routed
     - not routed
     - 34,324
     - 2026-12-20-first-placement.rst
   * - first full sign-off (run 1, run 2)
     - f25e774, 814f993
     - GDS and sign-off
     - +35.8
     - 0
     - +14.6 (FF)
     - 1,997 tracks on 1,950 edges over the adjusted capacity, 0 edges short of tracks
     - 0
     - 34,923
     - 2026-12-20-signoff.rst
   * - clock insertion, macro clock feeds
     - af256f5 with e95023b
     - GDS and own clock report
     - +38.9 (flow)
     - 0
     - +16.7 (flow)
     - not read
     - 0
     - not read
     - 2026-12-20-clock-insertion.rst
   * - bins after the signal-relative threshold (4 and 5 bins)
     - 2853793
     - GDS (flow's report)
     - +29.1 (4), +12.7 (5)
     - 0
     - +16.0 (4), +13.3 (5)
     - not read
     - not read
     - see record
     - 2026-12-20-revision-b-bins.rst
   * - sign-off of revision B (runs 1 to 3)
     - ee8d0c1, 14d95e2, a2cbc19
     - GDS and sign-off
     - +17.5
     - 0
     - +10.2 (FF)
     - 2,716 tracks on 2,436 edges over the adjusted capacity, 0 edges short of tracks
     - 0
     - 34,413
     - 2026-12-20-signoff-revision-b.rst
   * - hold repair at its causes
     - 3183bd2, 157dd5a
     - GDS (flow's report)
     - +9.1, +13.2
     - 0
     - +7.5, +12.1
     - 2,716 and 2,755 tracks
     - 0
     - 34,413 and 34,226
     - 2026-12-20-hold-repair.rst
   * - DC fit, four and three bins; first sign-off reads
     - 8ee6007, 31b1699
     - GDS and sign-off (timing, layout, decks)
     - +27.2, then +20.7
     - 0
     - +7.2 (shift, FF), then +11.3
     - 4,404 and 4,529 tracks
     - 0
     - 38,215
     - 2026-12-20-dc-fit-bins.rst
   * - clock tree of SLVT buffers
     - 407a04c, 54aea18
     - GDS and sign-off (407a04c); timing (54aea18)
     - +20.7, then +3.6
     - 0
     - +11.3, then +10.6
     - 4,529 and 4,579 tracks
     - 0
     - 38,215
     - 2026-12-20-clock-tree-slvt.rst
   * - release 1.0, both revisions
     - e2f859c
     - GDS and sign-off (--release), every own check
     - +3.6 (base), +5.4 (ECO)
     - 0
     - +10.6 (base), +16.6 (ECO)
     - 4,579 tracks on 4,501 edges, 0 edges short of tracks
     - 0
     - 38,075 (base), 38,085 (ECO)
     - 2026-12-20-release-1.0.rst
   * - floorplan trials on the 48% outline: wider channels and gaps; a fourth gap; flipped rows
     - a89bbdc without its pin offset and tracker channel, settings varied on the command line
     - global route
     - -42.4, +11.5, +18.5
     - not read
     - not read
     - 1,863, 193 and 509 tracks
     - not routed
     - 37,134 to 37,149 (flow, placement)
     - 2026-12-20-release-1.1.rst
   * - release 1.1, both revisions on the 48% outline
     - a63b615
     - GDS and sign-off (--release), make signoff end to end
     - +32.2 (base), +32.2 (ECO)
     - 0
     - +14.8 (base), +15.4 (ECO)
     - 299 tracks on 287 edges, 0 edges short of tracks
     - 0
     - 37,954 (base), 37,966 (ECO)
     - 2026-12-20-release-1.1.rst
   * - hold trials on 1.1's netlist and floorplan: margin 13 ps with padding (A); without padding (B)
     - working trees before cde4494: without the delay move (B), and also with the padding (A)
     - GDS, sign-off slack
     - +28.7 (A), +21.9 (B)
     - 0
     - +9.8 (A), +7.9 (B)
     - 387 (A), 342 (B) tracks
     - 0
     - not read
     - 2026-12-21-release-1.2.rst
   * - release 1.2, hold repaired at its causes
     - 51a2ee3
     - GDS and sign-off (--release), make signoff end to end
     - +21.7 (base), +21.7 (ECO)
     - 0
     - +8.2 (base), +8.2 (ECO)
     - 342 tracks on 341 edges, 0 edges short of tracks
     - 0
     - 37,176 (base), 37,176 (ECO)
     - 2026-12-21-release-1.2.rst
   * - release 1.3 candidate, carrier pull-in by ECO on both revisions
     - be8d8d9 to this record's commit, working tree
     - ECO to GDS and sign-off (not --release)
     - +21.6 (carrier), +21.6 (ECO carrier)
     - 0
     - +8.2 (both)
     - not read (incremental global route)
     - 0
     - 37,286 (carrier), 37,272 (ECO carrier)
     - 2026-12-21-release-1.3.rst
   * - carrier configurations signed off again with the testbench's per-case error line
     - 7c9e2cc
     - sign-off (not --release) of both carrier configurations
     - +21.6 (carrier), +21.6 (ECO carrier)
     - 0
     - +8.2 (both)
     - not read (incremental global route)
     - 0
     - 37,286 (carrier), 37,272 (ECO carrier)
     - 2026-12-21-release-1.3.rst
   * - peak search of 12 symbols and the outline of the repaired RTL (clean checkouts)
     - 1fcdd39, 28b2613, 92b2445
     - GDS and sign-off (make signoff; on 1fcdd39 goals failed on the own die-width goal, corrected
       in bf9d028; on 28b2613 SIGNOFF PASS on both configurations; on 92b2445 the release run,
       SIGNOFF PASS on both)
     - +15.6 (base), +15.6 (ECO)
     - 0
     - +6.9 (both)
     - 94 tracks on 91 edges
     - 0
     - 37,337 (cells 10,161 and macros 27,176)
     - 2026-12-22-peak-search.rst
   * - bin turn in the tracker, restart bound, wait after a packet end (clean clones)
     - 6ced97c (margin 2.025 um), 87331be (margin 1.62 um), 953950a
     - GDS and sign-off (make signoff; SIGNOFF PASS on both configurations in both clones; on
       6ced97c the start utilization and the equivalence proof failed, mended in 2356fc1 and
       87331be; on 953950a the release run, SIGNOFF PASS on both)
     - +27.2 (base), +27.2 (ECO)
     - 0
     - +7.4 (base), +8.4 (ECO)
     - 416 tracks on 401 edges
     - 0
     - 37,585 (cells 10,409 and macros 27,176)
     - 2026-12-23-bin-turn.rst
   * - peak search over the packet, kept peak, DC fit of held positions (clean clone)
     - f2ae0e9 (margin 0.945 um)
     - GDS and sign-off (make signoff; SIGNOFF PASS on both configurations; own checks failed on
       the SLVT share, 33.15 %, and make check-layout on the start, 48.16 %; the 0.81 um margin of
       3a1a6b4 not signed off)
     - +47.1 (base), +47.1 (ECO)
     - 0
     - +7.5 (base), +7.5 (ECO)
     - not read
     - 0
     - 38,031 (cells 10,855 and macros 27,176)
     - 2026-12-26-peak-search-packet.rst
