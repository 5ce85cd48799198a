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
