Runs
====

Each row is a run that decided something. The record of each run gives the
report lines, the diagnosis and what followed. Slacks are at the slow corner
with the 5% derate and the 0.21 ns setup uncertainty, from the flow's own
timer unless a record says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 8 8 8 8 8 10

   * - Run
     - Commit or state
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01-sizing
     - a386d7a
     - synthesis
     -
     -
     -
     -
     -
     -
   * - 02-first-placement
     - LANES = 2, uncommitted RTL
     - global placement
     - +0.072
     - 0
     - -0.687
     -
     -
     - 872,614
   * - 03-placement-one-lane
     - 870b6ea
     - global placement
     - -0.173
     - -0.173
     - -0.704
     -
     -
     - 630,069
