Spare cells in every layout
===========================

Run S3 added the spare stage to the flow and built revision A and the fast grade with it to GDS, at
8 threads, on the RTL of release 1.2. The plan is found from the floorplan alone (core, rows,
memories, hard blockages and taps) by flow/spares.tcl, so both grades plan the same clusters, and
``make spare-list`` writes it to doc/spares.csv. With the floorplan of release 1.3 (rate memories
on a gcell boundary, run R7) it holds 144 clusters, 98 of them over the west band and the centre
region, 1,872 cells:

::

  spare list: 144 clusters, 1872 cells
  spare cells placed: 1872 in 144 clusters
  ok   spares: 1872 cells in 144 clusters as doc/spares.csv plans them, at most 0.00 um away,
       inputs on their own tie cells, outputs open, so off the clock trees and scan chains

The first floorplan, with the rate memories still at 12.96 um, planned 145 clusters. The first
placement stopped on the spares themselves (``ODB-0369 Attempt to connect iterm of dont_touch
instance spare_000_tie``), so the cells are now marked dont_touch after their tie nets are
connected.

The clusters are placed after global placement on their planned sites and held FIRM, and
legalization moves the placed cells off them, so each stands exactly where the list puts it. The
placement with spares kept the stages where release 1.2 had them (merge C4 median at 40.0,
119.7 um in both), and the route stage's last global route of revision A ended without overflow.

The floorplan and scan check compares every layout's spares with the list. It was seen to fail on
two copies of the placed layout made for the purpose:

::

  one spare removed (spare_017_nand2):      FAIL spares: spare_017_nand2 is missing
  one spare moved 41 um (spare_042_xor2):   FAIL spares: spare_042_xor2 stands 41.12 um from its
                                            planned place (71.118, 62.100)

Both copies were of the first floorplan's layout, whose list had 145 clusters. The hand-off's own
step (flow/handoff_spares.tcl) was seen to fail on release 1.2's layout, which holds no spare, and
on lists with a missing row, a wrong master or no rows.

Not checked here: the sign-off of the layouts with spares, revision B's ECO over them and the
hand-off of the spare list, which the release run covers.
