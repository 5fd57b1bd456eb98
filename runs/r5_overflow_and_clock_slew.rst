Global-route overflow, clock slew and the memory inputs on the new pins
=======================================================================

Run R5 is the set of trials that took run P2's layout to the one of the release run (C5). Each
trial ran the flow from placement to the end at 8 threads and was judged at the route stage's
two global routes, before detailed routing. Two of the causes were first found on run C4's
layout (rebuilt from commit 68998ea) and then tried on the new pins.

Overflow. On run C4's layout the last global route ended with 2 tracks on M2, at
(104.88, 94.05) um, the mouth of the gap between banks 5 and 6, and at (95.76, 103.17) um, at
the top of the color copies of column 0. The copies of columns 0 and 1 were placed four to a row
in regions that overlapped by 3 um in the middle of the channel, and so formed one solid block
of scan flops about 10 x 26 um, whose M2 pins and obstructions left about one free M2 track in
each row. The C4 color feeds for the east channel cross the west channel at that height. With
the new pins a second cause showed: the channels are full, so global placement puts the lane
selectors and write registers of column 0 in the centre (median x 77 um, against the column's
pins at x 90 um), and every output of column 0's copies, held in the channel, crossed the
memories at mid-column:

::

  copyloads: column 0: centre 1675, channel 475; copies x 92.2-97.8; loads x median 77.0
  Horizontal capacity:22 usage:23 = (89.4900, 94.6200) - (90.0600, 95.1900)

.. list-table:: Trials, last global route of the route stage
   :header-rows: 1

   * - Trial
     - Overflow
     - Kept
   * - Run P2's layout
     - 9 tracks, over column 0 at mid-column
     - baseline
   * - Write registers held in the channel beside their pins
     - 12 tracks, channel of column 1; setup -5.8 ps at the route stage
     - no
   * - Copies of columns 0 and 3 on the far side of their memories, in solid blocks
     - 27 tracks, then 15 with the caps over the channels
     - no
   * - Tree nets all spaced (below), copies as in run P2
     - 12 tracks
     - yes
   * - Copies two to a row in their own half, lanes every 2.7 um and over the bank gaps, cap 40%
     - 10 tracks (M2 1, M3 4, M5 2, M7 3), over column 0
     - yes
   * - Copies of columns 0 and 3 on the far side
     - 4 tracks: rate record block, top of rate memory 0
     - partly
   * - Rate record over 28 um with the copies' lanes
     - 1 to 2 tracks, in the store strip at mid-height
     - yes
   * - Column 3's copies back in the channel (commit e77cb81)
     - none, in both global routes
     - yes

Column 3's copies were tried in the store strip, next to its selectors, but the strip carries
the store beat in bit order along the east edge, whose vertical traffic peaks at mid-height,
and each placement there left a vertical track of overflow beside the copies. A rate record
held four to a row formed a vertical wall of flops at x = 14.8 um and gave 20 tracks, which the
lanes avoid.

The stop before detailed routing was seen to fail twice: on run C4's layout (the route stage of
commit 968f488, before the copy change) with

::

  the last global route ends with 2 tracks of overflow (M2 2), listed in build/pnr/reports/route_congestion.rpt; detailed routing is not started

and on the trial with thinned copies only, with 10 tracks (M2 1, M3 4, M5 2, M7 3).

Clock slew. The worst clock pin of release 1.0, clkbuf_2_0__f__012868_/A at 59.0 ps at SS, is
on the first net of the tree behind the crossbar's clock gate u_xbar.u_icg (net _012868_ is its
GCLK). That net runs 178 um from the root buffer beside the gate to four level-2 buffers over the
crossbar's registers. The tree builder gave its wider spacing only to the upper half of the
levels counted from gpu_clk, so no gated tree's first net had it, and 13.4 of its 29.6 fF were
coupling. With the spacing on every tree net the pin read 49.7 ps on run C4's layout. The
rerouted layout then showed a memory feed's tree net at 57.8 ps: the tap rule had read only the
feed's own input pin (49.3 ps on the estimate) while the net's far pins read 51.1 ps. The rule
now reads every pin of the tree net. On run C4's layout the worst pin read 53.5 ps at SS (47.9
at TT, 46.3 at FF), sign-off setup +18.2 ps and hold +4.6 ps at FF.

Memory inputs behind a delay cell. See run P2: the route stage drives a memory pin that an HB
delay cell feeds through a BUFx2. On the adopted layout 223 pins took one.

.. list-table:: Run P2 against the adopted layout (run C5's, identical DEF), flow's own figures
   :header-rows: 1

   * - Item
     - Run P2
     - Adopted
   * - Overflow, first and last global route
     - 7 and 9 tracks
     - 0 and 0
   * - Setup at placement (estimates, ideal clocks)
     - +31.6 ps
     - -3.6 ps (u_merge.c4_pixel_index), ready group +12.4 ps
   * - Setup, hold at the route stage (global-route estimate)
     - +2.4, +7.9 ps
     - +1.9, +8.5 ps
   * - Repair stage before its repairs (own extraction), setup SS, hold FF
     - +7.8, -0.1 ps
     - +6.3, +7.4 ps
   * - ECO estimate on the flow's own extraction
     - 1,390 nets, 1,640 hold ends, 4.13%
     - 408 nets, 1,645 hold ends, 2.78%
   * - Wire of the fragment input and store output cones
     - 28,195 and 26,333 um
     - 26,634 and 26,201 um

Not checked in these trials: the sign-off command, the own clock slew check and revision B on
the adopted layout, which the release run (C5) covers; the pins and the rate record's place
were left as in run P2.
