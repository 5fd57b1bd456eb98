One track of overflow at rate memory 1 with the RTL of release 1.2
=====================================================================

Run R6 is the set of trials that took revision A's layout with the RTL of release 1.2 (the new
ready group and the register transfer's reset fix) through the route stage. The first release
run of release 1.2, on commit 5d62444, stopped there:

::

  Error: route.tcl, 157 the last global route ends with 1 tracks of overflow (M4 1), listed in
    build/pnr/reports/route_congestion.rpt; detailed routing is not started
  violation type: Horizontal congestion
    comment: capacity:17 usage:18 congestion:1
    bbox = (59.8500, 54.7200) - (60.4200, 55.2900)

Rate memory 1 stands at x 52.16 to 60.52 um and y 12.96 to 54.96 um, and obstructs M1 to M4, so
the gcell row from y 54.72 to 55.29 um loses part of its tracks at the memory's top edge. The
nets through that gcell run east and west in the first rows above the memory: the merge's C5
address registers at x 77 to 91 um, fed from x 38 to 46 um, a crossbar color register and
repair buffers.

Each trial ran the flow from placement to the route stage's last global route, eight threads
for the base grade as in the release run.

.. list-table::
   :header-rows: 1

   * - Trial
     - Base grade
     - Fast grade
     - Kept
   * - Stock reserve (25% on M2 to M5)
     - 1 track on M4 at (59.85, 54.72), the memory's top right corner
     - none (whole sign-off passed on this layout)
     - no
   * - Density cap of 50% over 4.3 um above both rate memories
     - 1 track on M4 at (51.30, 54.72), the top left corner
     - not run
     - no
   * - Cap of 5% over the first 1.6 um above them, then 50%
     - 1 track at (59.85, 55.86), one row up
     - 1 track at (47.88, 177.27)
     - no
   * - 20% reserve on M4 and M5
     - none; setup +10.6 ps at global route
     - 2 tracks, M3 at (146.49, 80.94) and M6 at (11.97, 90.63)
     - base grade only
   * - 20% on M4 and M5 for the base grade, 25% for the fast grade
     - none; +10.6 ps
     - none; +3.6 ps
     - yes (commit 95466df)

The density caps only moved the track from one corner of the memory to the other, because the
wires that need the row cross the memory's span whatever the cells' rows. A smaller reserve on
the layer that overflowed gives the row its track; on the fast grade's netlist the same change
shifted the global router's choices and overflowed two other layers at places far from the
memory, so the reserve follows the grade. The margin is one track in both grades, and a later
netlist change can bring an overflow back, which the route stage then stops on.

Not checked here: detailed routing and sign-off of these layouts, which the release run covers.
