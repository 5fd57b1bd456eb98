Revision B ECO on run R4's layout
=================================

Run E2 took revision A's layout of run R4 and its sign-off extraction through `make revb` with
different repair settings. Figures are the repair stage's own, after rerouting, at SS for setup
and transition and at FF for hold, under revision B's constraints.

.. list-table::
   :header-rows: 1

   * - Hold margin, rounds
     - Added / resized / moved
     - Touched
     - Setup SS
     - Hold FF
     - Data pins over 100 ps
   * - 1 ps, 1
     - 428 / 851 / 175
     - 1,454 (2.01%)
     - +8.0 ps
     - -2.9 ps, 5 ends
     - 0
   * - 3 ps, 1
     - 495 / 851 / 175
     - 1,521 (2.10%)
     - +8.0 ps
     - -3.3 ps, 2 ends
     - 0
   * - 3 ps, 2
     - 636 / 992 / 188
     - 1,816 (2.51%)
     - +8.0 ps
     - +0.1 ps
     - 0
   * - 5 ps, 2
     - 759 / 998 / 188
     - 1,945 (2.68%)
     - +8.2 ps
     - +5.1 ps
     - 0

The ends that stayed short after one round were fragment input registers (u_frag_in.skid0_q[48]
and [41]), whose data arrives from the port with no hold delay; the first round's repair met them
on its estimates, and only the rerouted wires showed the miss. A second round repairs on those
wires. The base is revision A's 72,468 placed cells. The last setting went into the flow. The
transition margin stays at 10%.
