Runs
====

One row per run that decided something. Setup and hold are the worst slack
at SS and FF; before clock tree synthesis they are taken with ideal clocks
and estimated wire parasitics. Area is the standard-cell area without the
SRAMs (9,831 um2 for all seven), with taps after placement. The overflow is
the global placer's final density overflow; no global route has run yet. The records below the table give the tool
lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit of the RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - S1
     - ``4c494c3``
     - synthesis
     -
     -
     -
     -
     -
     - 8,469
   * - P1
     - ``4c494c3``
     - placement
     - +18.6
     - 0
     - -0.4
     - 0.19 (global placement)
     - not run
     - 9,251

   * - P2
     - ``4c494c3``
     - placement
     - +19.8
     - 0
     - -0.1
     - not recorded
     - not run
     - 9,254

Records: `first synthesis and placement <2026-12-24-first-placement.rst>`_
(S1, P1, P2).
