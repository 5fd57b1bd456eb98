Own equivalence and checks of revision C
========================================

Run E4 takes run E3's revision C (``make revc`` on run C8's revision B) through the project's own
proof against revision B and the own checks that revision B gets, before they join ``make signoff``.
The layout was built again after flow/revc_eco.tcl gained the list of the spare cells it takes
(build/revc/pnr/spares_used.txt): the DEF, database and netlist were byte for byte the same.

Equivalence to revision B where the kill term is false
------------------------------------------------------

The checker has no assumption on register states, so the claim is put into the golden.
scripts/revc_care_golden.py moves every cell input on frag_rate in revision B's final netlist to a net
that carries frag_rate while the kill term is false and an unknown while it holds, the kill term
decoded from revision B's own applied RATE_ENABLE and MODE registers (their QN outputs):

::

  revc_kill_term = ~(~_004516_) & ~(~_004519_) & ((~_004518_) ^ (~_004517_))
  8 cell inputs moved from frag_rate to revc_frag_rate_care

The job (``make equiv-revc``) compares the final netlist of revision C with that golden from the
reset, scan_en held at 0, with the golden's unknowns taken as don't-cares, so it says nothing about
the states in which the kill term holds; the sign-off command's own equivalence covers those against
the patched RTL's netlist. Register pairing by name could not be asked together with don't-cares, so
the registers are matched by the checker.

.. list-table:: Results
   :header-rows: 1

   * - Candidate
     - Result
   * - Revision C's final netlist
     - equivalent, 5 s
   * - A copy whose decode AND reads the inverted RATE_ENABLE twice instead of MODE[2], so that the
       kill also takes modes 5 and 6 (``EQUIV_REVC_BAD=1``)
     - not equivalent: "the designs differ at frag_ready in frame 872", with the decode's XOR2, AND2,
       NAND2 and the kill buffers named as suspects
   * - The golden with the unknowns written as a short constant (first trial)
     - refused by the checker's reader; the golden now writes all eight bits

``make equiv-revc EQUIV_REVC_BAD=1`` passes only when the checker finds the bad copy not
equivalent, and fails on any other end, no answer included.

Own checks
----------

Each ran on the rebuilt layout, with revision C's sign-off extraction from run E3 for the clock slew.

.. list-table::
   :header-rows: 1

   * - Check
     - Revision C
   * - Floorplan, scan and spares (SPARES_USED)
     - passed: 1,183 pins where doc/pins.csv puts them, 20 chains (the longest 612), 1,872 spare
       cells at most 0.00 um from their place, the 22 of spares_used.txt rewired, every other on its own
       tie cell with its output open
   * - The same with spare_064_oa21 left out of the list
     - 3 failures (its inputs off the tie cell, its output driving input17796)
   * - The same with spare_100_nor2 added, and with an unknown name
     - fails: named but still on its tie cell; not in doc/spares.csv
   * - SLVT share, hold buffers, outline
     - 918 of 77,059 cells (1.2%); 3,667 hold buffers, 2.09% of 10,901.8 um2; 164.16 x 196.29 um
   * - Scan shift through every chain
     - 14,240 bits through 20 chains
   * - Four-state reset, revision C's reference netlist
     - control outputs known from 4 cycles after each reset's release
   * - Clock slew at every clock pin
     - 13,309 pins, none over 60 ps; worst 53.5 ps at SS, 47.9 ps at TT and FF
   * - Hand-off (make handoff-revc)
     - every view written; abstract the same as revision B's; 77,057 nets of each SPEF match the
       layout; pin list the same as doc/pins.csv; spare list with 22 cells used, exactly those with an
       input off their tie cell; revision B's list rebuilt with none used

The hand-off's view sessions read, in ps:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
   * - func SS
     - +23.4
     - +26.3
   * - func TT
     - +177.9
     - +14.4
   * - func FF
     - +247.6
     - +5.0
   * - shift SS
     - +333.8
     - +26.3

The sign-off command's run on this layout is run E3's; its record row comes from the release run.
