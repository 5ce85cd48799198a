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
