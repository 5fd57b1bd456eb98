Runs
====

Each row is one run of the flow on a committed state. A record (linked in the last column) says
what the run decided, with lines from its reports. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 30 ps setup uncertainty; before the clock tree the clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S1
     - 560d341
     - synthesis, SLOTS 32 and 24
     - +5 (estimate)
     - 0 (estimate)
     - not timed
     - none
     - none
     - 10,505 (32), 8,535 (24)
     - `First synthesis and slot count <s1_first_synthesis.rst>`_
   * - P1
     - 560d341
     - global placement
     - -31.5
     - -56.9
     - not timed
     - 0.098 density; trial route 2,932 on M6
     - none
     - 18,447 with memories
     - `First placement <p1_first_placement.rst>`_
