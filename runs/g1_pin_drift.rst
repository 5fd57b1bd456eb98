Pin drift and the first bank column
===================================

Run G1 is a set of global-route trials that looked for the cause of run R2's overflow.

Run R2 left 105 tracks of global route overflow after the clock trees and 194 after the repairs on
global routes, against 8 to 9 in run R1, and some nets went far round. net36847 has 19 um between
its pins and was routed over 309 um, down to y = 0.3 um and back, and its load _131957_/B is the
worst slew pin of run C2. These trials took the database of run C2 (the netlist of commit ace3ae0,
the flow of commit 5824f69) through the global routes of the route stage only, with its repairs
and without detailed routing. Where a change needed a new placement, the flow was run again from
the floorplan in a separate work tree with four threads.

Where the overflow sits
-----------------------

.. figure:: img/g1_congestion_c2.png
   :width: 600

   Free tracks per gcell after the last global route of run C2, horizontal (left) and vertical
   (right), from the router's own capacity and usage. Red is full or over.

The first bank column (banks 0 to 3, x = 95.5 to 103.8 um) blocks M1 to M4 over the whole height of
the field, so M6 is the only horizontal layer across it. Signals between the centre and the channel
east of the column cross it on M6 over the memories, through the three 0.96 um gaps between the
banks, or round its south or north end. M6 over the column was already 90% full in run R1 and is
95% full in run C2, so the extra traffic goes round the ends.

.. list-table:: Horizontal wires across the middle of the first column, each run's routed placement
   :header-rows: 1

   * - Band
     - Free tracks (C2)
     - Run R1
     - Run C2
   * - South of the field, y below 41.0 um
     - 1,703
     - 1,488
     - 1,463
   * - Over the memories and their gaps
     - 1,831
     - 1,641
     - 1,745
   * - North of the field
     - 1,484
     - 163
     - 1,154

In run C2, 63 of the 105 tracks of overflow lie within the width of the column, at its two edges and
south of it. Under the field's M5 straps the M2 to M5 via stacks leave 21 instead of 26 free
horizontal tracks in a gcell, so the corridor south of the column is narrowest at the straps
(x = 96.6 and 102.0 um), and most of the southern overflow sits there. In every trial of this
record, 60 to 99% of the overflow lies within the column's width.

What changed between R1 and R2
-------------------------------

Neither the thicker top grid nor the column step caused it. The placed design of C2 with the grid
of R1 (M8 and M9 at 21.6 um) routes exactly as with its own, with 105 tracks and 29,225 tracks of
first overflow both times, because M8 and M9 carry no signals and the new M7 to M8 vias lie inside
the M7 straps. The routing resources per layer are those of R1 (823,322 tracks on M6 against
823,299). The netlist of C2 with the floorplan and grid of R1 gives 62 and 94 tracks. The layer
adjustments of the route stage are the same in both runs.

The pins moved. The floorplan places them before any cell, from the netlist alone, anywhere inside
each edge's region, so the reset and scan changes of the netlist moved them. The floorplan of R1 on
the netlist of C2 gives nearly the same pins as C2, so the column step did not move them.

.. list-table:: Pin spans in um from the south-west corner
   :header-rows: 1

   * - Ports
     - Run R1
     - Run C2
   * - store_data, east edge
     - 53.8 to 151.2
     - 36.3 to 125.4
   * - rate_data, south edge
     - 32.7 to 52.2
     - 49.9 to 71.3
   * - frag_color, west edge
     - 38.9 to 186.3
     - 82.2 to 177.5
   * - frag_coverage, west edge
     - 35.4 to 66.3
     - 84.1 to 114.2

Global placement followed the pins. The cells in a band 23.5 um wide over the first column rose
from 45.5% to 61.1% of its area south of the field and from 29.4% to 54.3% north of it, while the
area south of the other columns fell from 40.0% to 19.1%. The wires across the first column rose
from 3,292 to 4,362, the wirelength of the global route from 1,284,329 to 1,376,676 um, and the
nets routed more than 10 um outside the box of their pins from 757 to 1,600.

The overflow count alone is a poor guide. The netlist of R1 with the floorplan and grid of R1 or of C2
gives 329 and 532 tracks, and three placer seeds on the netlist of C2 give 90 to 199, always at the first
column. The 9 tracks of R1 came from a favourable placement, not from margin.

Fix
---

Placing the pins again within the floorplan's regions, after a first global placement in which
they float on their edges, lets the pins follow their logic rather than the order of the netlist.
It was tried on the netlist of C2. The figures are on global routes after the route stage's
repairs, at the slow corner, and are estimates.

.. list-table:: Netlist of C2, three placer seeds (seed 1 is the flow's)
   :header-rows: 1

   * - Seed
     - Overflow, first and last global route (tracks)
     - Nets routed over 10 um outside their pins' box
     - Wirelength (um)
     - Setup WNS and TNS (ps)
   * - 1, before
     - 105, 194
     - 1,600
     - 1,369,462
     - -484.0, -79,920
   * - 1, after
     - 54, 75
     - 674
     - 1,258,567
     - -81.7, -687
   * - 2, before
     - 199, 213
     - 1,477
     - 1,376,947
     - -560.1, -92,964
   * - 2, after
     - 208, 33
     - 729
     - 1,264,164
     - -26.6, -88
   * - 3, before
     - 90, 129
     - 1,521
     - 1,355,782
     - -504.7, -15,948
   * - 3, after
     - 135, 141
     - 966
     - 1,296,185
     - -326.1, -832

The detours and most of the setup loss go, and the wires across the first column fall from 4,344
to 3,814. The overflow at the first column stays, at 33 to 208 tracks, because M6 over the column is
still full.

Two other changes were tried and dropped. A density cap of 40% at both ends of the first column,
with the field's M5 straps starting at the column's pin edge, cut the overflow in three placements
(105 to 27, 104 to 21 and 532 to 131 tracks) but lengthened the wires in two of them, and with the
pins placed after placement it raised the overflow from 54 to 125 tracks. Taking the reserve off M6 cut
the overflow of the three seeds above to 6 to 16 tracks without reducing the detours, and raised it to
424 and 429 tracks in two other placements.

Detailed routing, extraction and the sign-off of the new pins were not run. The pin table of the
specification (run P1) no longer describes the pins, which now span 36.2 to 148.0 um on the east
edge and 19.3 to 66.2 um on the south edge. The netlist of R1 did worse with the change (1,420
detoured nets against 930). The overflow at the first column needs more room across it, which only
a change of the floorplan's plan can give.

What was adopted
----------------

The fix that went in is at the source of the traffic rather than at the pins. The color index
change (run S2) took the 1,024 per-slot color bits off the wires between the centre and the field,
and the C5 copies now sit at mid-column in the bank channels under a density cap (run R3 and the
commit after it). On that netlist the route stage ends with 2 tracks of overflow, at single gcell
edges in the channel of bank columns 0 and 1, from 194 in run C2, and detailed routing leaves no
marker. The pin re-placement above was not adopted, because it moves pins on every netlist change
and raised the detours on R1's netlist, and the pins are frozen for revision B from here. The
weakness stays: the floorplan places the pins from the netlist alone, before any cell.
