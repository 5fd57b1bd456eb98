Revision B ECO on run C3's layout
=================================

Run E1 took revision A's final database of run C3 and the sign-off extraction of it through
`make revb` three times, with revision B's constraints (hold uncertainty 10 ps, data transition
100 ps), then ran the whole sign-off of revision B on the third. The repair stage's own reports
time the result with its own extraction after rerouting.

.. list-table:: Tries, figures after rerouting (stage reports)
   :header-rows: 1

   * - Try
     - Margins (transition, hold)
     - Added / resized / moved
     - Touched
     - Setup SS
     - Hold FF
     - Data pins over 100 ps
   * - 1
     - 5%, 1 ps
     - 120 / 880 / 372
     - 1,372 (1.85%)
     - +9.7 ps
     - +1.7 ps
     - 8, up to 105.5 ps
   * - 2
     - 15%, 3 ps
     - 522 / 1,448 / 436
     - 2,406 (3.24%)
     - +10.4 ps
     - +3.1 ps
     - 0
   * - 3
     - 10%, 1 ps
     - 271 / 1,006 / 410
     - 1,687 (2.27%)
     - +9.7 ps
     - +1.5 ps
     - 1 at 100.0 ps

The base is revision A's 74,195 placed cells (fill, taps and memories aside). Before the ECO,
revision A's layout read 764 pins over 100 ps at SS and one hold endpoint at -0.2 ps at FF under
revision B's constraints. The stage also counted ten clock pins of the frozen tree between 60.7
and 65.2 ps in its own extraction, which the ECO may not touch (see run R4).

Try 2 met the transition limit but went over the 3% limit on touched instances, mostly through
the hold margin. Try 3 was kept. Its whole sign-off (`signoff run
signoff/idrija_cpr_revb.toml --record -j 4`) passed 28 checks, among them frozen (ports, logic,
clock tree, pins, pin order and outline unchanged), equiv, slack (setup +11.3 ps at SS, hold
+1.4 ps at FF) and the goal on touched instances (2.27%), and failed one:

::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 5 pins over; worst load_slew28970/A 0.1299 ns (at most 0.1),
             test_mode_tree_root15640/Y 0.1152 ns (at most 0.1)

All five pins are on the test_mode tree, whose nets the stage's transition repair passed by
because test_mode is held by case analysis in both modes. The stage now lifts it with scan_en
while repair_design runs. The ECO of the release run (run C4) starts from a later layout of
revision A.
