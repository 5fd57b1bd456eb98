Release run of release 1.3
==========================

Run C8 is ``make signoff RECORD=1`` on a clean checkout of commit 7593633, with an empty build
folder and eight threads for the flow. It rebuilt revision A from the RTL of release 1.2 with the
spare cells and the rate memories on a gcell boundary, ran the sign-off command and the own checks
on it, built revision B by the ECO and signed it off, proved B equal to A and built both
hand-offs. Beside these, in a second process, it built, signed off and handed off the fast grade
with its own checks and ran the own proof of mutant 20. It ended by comparing the pin lists of all
three with doc/pins.csv and measuring each grade's routing margin. It took 6,303 s (105 minutes) and ended
with ``signoff: 31 passed, 0 failed`` (20 steps in revision A's part, 11 in the fast grade's), and wrote the main figures of all three configurations to runs/signoff.csv.

::

  SIGNOFF PASS idrija_cpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS idrija_cpr-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS idrija_cpr_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  touched    1327   1.74 % of the base
  ok   spares: 1872 cells in 144 clusters as doc/spares.csv plans them, at most 0.00 um away,
       inputs on their own tie cells, outputs open, so off the clock trees and scan chains

The floorplan and scan check passed with the spare list on revision A, revision B and the fast
grade, so revision B's ECO left every spare where revision A placed it. Revision A's layout is
byte for byte the one of run S3's last build (the same commit's flow at the same thread count).

.. list-table:: Main figures
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
     - Fast grade
   * - Setup WNS, func, SS / TT / FF
     - +13.5 / +172.8 / +245.8 ps
     - +14.6 / +173.9 / +244.2 ps
     - +9.2 / +142.0 / +211.5 ps
   * - Setup WNS, shift, SS
     - +336.5 ps
     - +337.2 ps
     - +334.7 ps
   * - Hold WNS, SS / TT / FF (uncertainty)
     - +30.3 / +16.6 / +6.7 ps (5 ps)
     - +26.3 / +14.4 / +4.6 ps (10 ps)
     - +30.6 / +17.2 / +5.3 ps (10 ps)
   * - Cells after synthesis, placed
     - 54,550; 76,398
     - 54,550; 77,059
     - 55,821; 86,593
   * - Cell area, spare cells
     - 10,854.6 um2; 174.3 um2 (1.61%)
     - 10,901.8 um2; 174.3 um2 (1.60%)
     - 11,997.2 um2; 174.3 um2 (1.45%)
   * - Utilization, start and final
     - 45.93%; 52.90%
     - (A's layout); 53.06%
     - 46.37%; 56.63%
   * - IR drop, power at TT
     - 2.00%, 141.1 mW
     - 2.00%, 141.1 mW
     - 2.22%, 157.6 mW
   * - Worst clock pin, SS / TT / FF
     - 53.6 / 48.0 / 47.8 ps
     - 53.5 / 47.9 / 47.9 ps
     - 51.2 / 42.6 / 39.7 ps
   * - SLVT, hold buffers
     - 1.2% (918 cells), 2.05% of cell area
     - 1.2% (918 cells), 2.09% of cell area
     - 1.3% (1,138 cells), 2.61% of cell area
   * - Routing margin
     - 0 points; at +1 point 7 tracks (M2 2, M3 2, M5 3) at rate memory 1
     - (A's routes)
     - under 1 point; the margin's own route at the reserve: 2 tracks on M6 over rate memory 1
   * - Mutants, coverage
     - 26 of 30, 17 of 20; 100% lines, 98.8% branches
     - the same
     - 26 of 30, 17 of 20; 100% lines, 98.8% branches

Against run C7 revision A lost 7.9 ps of setup at SS (+21.4 to +13.5 ps) and the fast grade 6.9 ps
(+16.1 to +9.2 ps). The netlists are the same; the spare clusters take sites that placement had
used, and the rate memories stand 4.32 um higher, which moved the fast grade's crossbar C3 and merge
C4 stages (runs table, stage positions). Revision B's ECO added 661 cells, resized 573 and moved 93
(1,327 instances, 1.74% of revision A's placed cells, the spares included in the base); revision
A's own estimate of it read 2.56%. The own proof of mutant 20 passed in 1,004 s beside the sign-off
runs.

``signoff run --release`` on this build, each configuration with its own output folder, gave
SIGNOFF PASS for revision A (29 checks), revision B (30 checks) and the fast grade (29 checks); the
fast grade's ran beside the base part's revision B sign-off, and revision B's beside revision A's.

Not checked here: the routing margin of revision B, whose ECO routes incrementally on revision A's
routes.
