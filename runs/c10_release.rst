Release run of release 1.5
==========================

Run C10 is ``make signoff RECORD=1`` on a clean checkout of commit 027b5c1, with an empty build
folder and eight threads for each flow. It rebuilt and signed off revisions A and B and the fast
grade and revision C's ECO as run C9 did, and, as a fourth process, revision D: its patched sources,
its flow to GDS, the gate enable slack at placement, its sign-off, the own equivalence of its
memory wrappers with the bad gate seen to fail, its own checks, the power by group against
revision A, its hand-off once revision A's was there and its routing margin. It ended by comparing
the pin lists of all five layouts with doc/pins.csv. It took 9,174 s (153 minutes) and ended
with ``signoff: 57 passed, 0 failed`` (20 steps in revision A's and B's part, 11 in the fast grade's, 11 in
revision C's, 15 in revision D's), and wrote the main figures of all five configurations to
runs/signoff.csv.

::

  SIGNOFF PASS idrija_cpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS idrija_cpr-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS idrija_cpr-revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS idrija_cpr_revd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS idrija_cpr_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two earlier attempts did not count. The first, on commit 5f81180, failed revision D's sign-off at
every bench run: revision C's testbench reads build/revc/cases unless +cases names another folder,
and in a clean build revision D's sign-off ran before revision C's folder existed (commit 027b5c1
names build/revd/cases in every run). The second, on commit 027b5c1, lost the sign-off runs of
revision B and the fast grade to the kernel's out-of-memory killer, because a ``signoff run
--release`` of revision A was started beside make signoff's own two; it was stopped and run again
from a clean checkout. In run C10 each ``--release`` run waited for its configuration's sign-off to
pass and then took one of make signoff's two sign-off slots, so that at most two sign-off runs ran
at once.

Revisions A, B and C and the fast grade are byte for byte the layouts of run C9 (the same DEF), and
their figures are those of run C9. Revision D's layout is run D2's (the same DEF), and so are its
figures:

.. list-table:: Revision D against revision A
   :header-rows: 1

   * - Item
     - Revision A
     - Revision D
   * - Setup WNS, func, SS / TT / FF; shift SS
     - +13.5 / +172.8 / +245.8 ps; +336.5 ps
     - +13.7 / +164.5 / +240.6 ps; +227.7 ps
   * - Hold WNS, SS / TT / FF (uncertainty)
     - +30.3 / +16.6 / +6.7 ps (5 ps)
     - +20.5 / +11.4 / +2.8 ps (10 ps)
   * - Worst data transition at SS (limit)
     - 128.2 ps (150 ps)
     - 92.2 ps (100 ps)
   * - Worst clock pin, SS / TT / FF
     - 53.6 / 48.0 / 47.8 ps
     - 58.8 / 52.2 / 50.1 ps
   * - Cells after synthesis, placed; cell area
     - 54,550; 76,398; 10,854.6 um2
     - 55,690; 88,779; 12,188.7 um2
   * - IR drop, power at TT on the workload
     - 2.00%, 141.1 mW
     - 1.13%, 87.4 mW
   * - SLVT, hold buffers
     - 1.2% (918 cells), 2.05% of cell area
     - 1.1% (933 cells), 2.97% of cell area
   * - Mutants, coverage
     - 26 of 30, 17 of 20; 100% lines, 98.8% branches
     - 26 of 30, 17 of 20; 100% lines, 98.8% branches (revision D's RTL)
   * - Routing margin
     - 0 points
     - 0 points

The power by group (the step "power by group, revision A against revision D") printed the table of
run D2 unchanged: memory clock pins 91.5 mW (64.8%) in revision A and 36.6 mW (41.8%) in revision
D. ``make equiv-revd-wrappers`` proved both wrappers equal in 50 (both jobs with their synthesis) s and found the gate enabled one
cycle early not equivalent. Revision D's hand-off has the outline and the 1,185 pins of revision
A's abstract, and its pin list equals doc/pins.csv.

``signoff run --release`` on this build, each configuration with its own output folder and in one of
the two sign-off slots, gave SIGNOFF PASS for revision A (29 checks, the record check among them),
revision B (30), revision C (30), revision D (29) and the fast grade (29).

::

  SIGNOFF PASS idrija_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS idrija_cpr-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS idrija_cpr-revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS idrija_cpr_revd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS idrija_cpr_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked here: the routing margin of revisions B and C, whose ECOs route incrementally on revision
A's routes; revision D's leads at six memories, which stay short of the aim (run D2).
