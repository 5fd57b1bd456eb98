Routing margin at rate memory 1
===============================

Run R7 is the set of trials that took release 1.2's layouts, with the spare cells of run S3, to a
single routing reserve for both grades. Each trial ran the flow from the floorplan or from
placement to the route stage's last global route at 8 threads. The margin is measured by
flow/route_margin.tcl (``make route-margin``) from the database that the route stage saves ahead of
its last global route: one route at the stage's reserve, whose parasitics weight the critical nets
as the stage's first route does, then one more point of reserve on M2 to M5 at a time until a
route overflows. The first of these routes need not repeat the stage's own route exactly.

Cause. With the spares in and release 1.2's reserves (20% on M4 and M5 for revision A, 25% for
the fast grade), revision A's last global route ended without overflow and the fast grade's with
2 tracks, both at the top right corner of rate memory 1 (52.16 to 60.52 um in x, top edge at
54.96 um):

::

  capacity:26 usage:26   bbox = (59.8500, 55.8600) - (60.4200, 56.4300)
  capacity:24 usage:25   bbox = (58.7100, 57.0000) - (59.2800, 57.5700)

The global router's gcells are 0.57 um squares from the die's origin, so the memory's top edge
lay inside the gcell row from 54.72 to 55.29 um, and its M1 to M4 obstruction took part of that
row's tracks. The nets through the two gcells run east and west just above the memory: the merge's
C5 address registers at x 74 to 91 um, fed from x 38 to 47 um (``u_merge.c5_addr[9]``, ``[13]``,
``[34]``, ``[57]``, ``[94]``), the repair buffers on them, and the merge's arbitration logic,
which global placement spreads over both sides of the memory (the rate channel and the pocket
east of it) as the layout picture shows.

Fix. The rate memories now stand at y 17.28 um instead of 12.96 um, the first place on the 2.16 um
macro grid at or above the south gap whose top edge (59.28 um) is a gcell boundary. No pin moves,
since the south pins follow the memories' x span alone. The route stage checks that the router's
gcells are still 0.57 um from the origin. The reserve is 25% on M2 to M5 and 10% on M6 and M7 for
both grades.

.. list-table:: Last global route of the route stage, then the margin routes
   :header-rows: 1

   * - Trial
     - Revision A
     - Fast grade
     - Kept
   * - Memories at 12.96 um, release 1.2's reserves
     - none
     - 2 tracks (M2 1, M4 1) at the memory's top right corner
     - baseline
   * - Memories at 12.96 um, 25% on M2 to M5 (margin routes)
     - not run
     - 3 tracks at the reserve itself (M2 2, M4 1), both top corners
     - no
   * - Memories at 17.28 um, 25% on M2 to M5
     - none; +1 point: 7 tracks (M2 2, M3 2, M5 3)
     - none; the margin's first route: 2 tracks on M6 over the memory
     - yes
   * - Density cap of 40% over the rate channel and the pocket east of rate memory 1
     - 1 track on M3 in the store strip (163.59, 87.21)
     - 1 track on M4; placement -20.6 ps
     - no
   * - Centre stages fenced (run P3)
     - 2 to 32 tracks, see run P3
     - not run
     - no

With the memories on the gcell boundary the hot gcells at one point over the reserve are the
memory's two top corners and the row just east of it (x 60.42 to 68.40 um, y 57.57 to 58.71 um),
where the merge's logic in the pocket east of the memory reaches the centre:

::

  1 7 {M2 2 M3 2 M5 3} (51.3000, 59.2800) (59.8500, 59.8500) (60.4200, 57.5700) (62.7000, 57.5700)
      (65.5500, 58.1400) (67.8300, 58.1400)
  margin: 0 points

The fast grade's first margin route overflowed on M6 over the memory, at (59.85, 51.30) and
(51.30, 52.44), which the stage's own route did not. Keeping the merge's logic out of the pockets
took the overflow away from the memory and put it in the store strip, where the store beat's bit
order runs vertical nets along the east edge, and cost the fast grade 20 ps at placement.

Result. One reserve for both grades, and the route stage's global routes of both grades end
without overflow, except revision A's first route, before repair, with one track. The margin is
0 points for revision A and under one point for the fast grade, against the aim of 5 points. The
memories' top edge was one cause; the other is the merge's logic on both sides of rate memory 1,
and with the pockets held free the store strip is next.

Not checked here: revision A's margin before the fix, since the route stage did not yet save its
database ahead of the last global route; and whether a lower density over the whole centre would
widen the margin, since the outline is fixed and the centre's cells already fill it to the cap. The
release run C8 measured the same margins on the same layouts.
