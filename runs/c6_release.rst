Release run of release 1.1.1
============================

Run C6 is ``make signoff RECORD=1`` on a clean checkout of commit c2ca8aa, with an empty build
folder and eight threads for the flow. Against release 1.1 it changes no RTL, constraint or
layout script that shapes the layout: the route stage now writes the extraction of its routed
wires and times on it, the hand-off's guard compares each SPEF's content with its layout, and
signoff/pending holds the mutant item and two open faults of the register transfer. It took
5,153 s (86 minutes) and ended with ``signoff: 15 passed, 0 failed``.

::

  SIGNOFF PASS idrija_cpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS idrija_cpr-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  mutants      2 of 2 items passed, 1678 s      (revision A)
  PASS  mutants      2 of 2 items passed, 1796 s      (revision B)
        note: nothing fails under the pending row idrija_cpr*:mutants:all in signoff 1.6d: remove
              the row if its fault is mended

Every figure that the sign-off command recorded equals run C5's, so runs/signoff.csv is
unchanged: setup at SS +10.8 ps (A) and +9.0 ps (B), hold at FF +7.7 ps and +5.0 ps, 73,834 and
74,286 placed cells, IR drop 2.00%, 141.0 mW, the ECO at 1,242 instances (1.68%). Both layouts
are byte for byte run C5's. The route stage's report now has two headed halves, the global-route
estimate (setup +1.9 ps) and the extracted wires (+7.4 ps).

Mutants
-------

Both revisions met 26 of 30 and 17 of 20, with the survivors 5, 21, 22, 25, 97, 106 and 108.
Mutant 20 was proved equivalent in both (its proof took 6.8 s of CPU in revision A's run and
8.7 s in revision B's, against the 22 s limit). The mutant check was then run three more times
on the release checkout, one after another, each with its own output folder, while the next
release's flow and sign-off ran beside it:

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - All modules
     - Control logic
     - Mutant 20 (proof CPU time)
   * - 1
     - 166 s
     - 26 of 30
     - 17 of 20
     - equivalent (10.9 s)
   * - 2
     - 167 s
     - 26 of 30
     - 17 of 20
     - equivalent (8.3 s)
   * - 3
     - 162 s
     - 26 of 30
     - 17 of 20
     - equivalent (7.5 s)

No survivor can be shown at the ports to the locked bench (tb/README.rst), so no test gives the
bar a margin, and mutant 20's verdict still rests on the command's fixed limit (run M1). The
project's own proof stands in for it: ``make mutant-proof`` on commit 847f56c, whose RTL is this
run's, proved mutant 20 equivalent (pdr invariant at frame 9, 126 s to build the model and 384 s
for the engines), and ``make mutant-proof MUTANT=33`` reports the difference of mutant 33.

``signoff run --release`` on the same build gave SIGNOFF PASS for revision A (29 checks) and for
revision B (30 checks). Its first attempt, beside the next release's run, stopped when the disk
filled and, for revision B, when the machine ran out of memory; both were run again alone.

Not run again here: release 1.0's sign-off, and the model checks (``make model``), whose inputs
did not change.
