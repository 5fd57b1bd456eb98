Release run of release 1.2
==========================

Run C7 is ``make signoff RECORD=1`` on a clean checkout of commit 95466df, with an empty build
folder and eight threads for the flow. It rebuilt revision A from the RTL of release 1.2 (the new
ready group and the register transfer's reset fix) to GDS in release 1.1's outline and pins, ran
the sign-off command and the own checks on it, proved the ready group's change equal to release
1.1's RTL, played the reset sweeps at 1.0 ns, ran the own proof of mutant 20, built revision B by
the ECO and signed it off, proved B equal to A, built both hand-offs, then built, signed off and
handed off the fast grade at 0.9 ns with its own checks and the reset sweeps at 0.9 ns, and
compared the pin lists of all three with doc/pins.csv. It took 9,546 s (159 minutes) and ended with
``signoff: 28 passed, 0 failed``, and wrote the main figures of all three configurations to
runs/signoff.csv.

::

  SIGNOFF PASS idrija_cpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS idrija_cpr-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS idrija_cpr_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  touched    1220   1.65 % of the base

A first attempt on commit 5d62444 stopped at revision A's route stage on one track of global-route
overflow (run R6); a second one, on 95466df, stopped when the disk filled beside other runs, and
this run was started again from an empty build folder.

.. list-table:: Main figures
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
     - Fast grade
   * - Setup WNS, func, SS / TT / FF
     - +21.4 / +184.5 / +250.8 ps
     - +20.2 / +183.6 / +250.3 ps
     - +16.1 / +160.5 / +216.6 ps
   * - Setup WNS, shift, SS
     - +350.3 ps
     - +350.4 ps
     - +286.7 ps
   * - Hold WNS, SS / TT / FF (uncertainty)
     - +30.4 / +15.8 / +7.0 ps (5 ps)
     - +25.7 / +15.3 / +5.1 ps (10 ps)
     - +19.0 / +13.2 / +4.3 ps (10 ps)
   * - Cells after synthesis, placed
     - 54,550; 74,064
     - 54,550; 74,672
     - 55,821; 84,815
   * - Cell area
     - 10,623 um2
     - 10,666 um2
     - 11,832 um2
   * - Start utilization
     - 45.93% (45% to 47%)
     - (A's layout)
     - 46.37% (45% to 48%)
   * - IR drop, power at TT
     - 1.99%, 141.0 mW
     - 1.99%, 141.0 mW
     - 2.22%, 157.5 mW
   * - Worst clock pin, SS / TT / FF
     - 49.8 / 45.1 / 44.8 ps
     - 49.9 / 45.1 / 44.8 ps
     - 55.2 / 49.1 / 47.5 ps
   * - SLVT, hold buffers
     - 1.3% (932 cells), 1.81% of cell area
     - 1.2% (932 cells), 1.88% of cell area
     - 1.2% (1,034 cells), 2.59% of cell area
   * - Mutants, coverage
     - 26 of 30, 17 of 20; 100% lines, 98.8% branches
     - the same
     - 26 of 30, 17 of 20; 100% lines, 98.8% branches

Revision A gained 10.6 ps of setup at SS against release 1.1 (+10.8 ps), mainly on the fragment
inputs into the registered ready, and its cells fell by 138 after synthesis. Revision B's ECO
added 608 cells, resized 563 and moved 49 (1,220 instances, 1.65% of revision A's placed cells);
revision A's own estimate of it read 2.69%. The ready group's change was proved equal to release
1.1's RTL with the register transfer's receiver taken as it stands on both sides
(``make equiv-release``, 15 s), both reset sweeps passed in the simulator at 1.0 ns and at 0.9 ns,
and the own proof of mutant 20 passed in 981 s with the machine loaded.

``signoff run --release`` on the run's build, each configuration with its own output folder, gave
SIGNOFF PASS for revision A (29 checks) and for revision B (30 checks). For the fast grade, run after its sign-off step, it gave
SIGNOFF PASS with 29 checks.

Not run here: release 1.1.1's sign-off again (run C6 is on its commit), and the protocol models
(``make model``), which run outside the release steps (run X1).
