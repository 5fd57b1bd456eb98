Pin plan at placement and global route
======================================

Run P2 is the first layout with the pins of release 1.1 (commits 77f5e78 to dfc68c2): the fixed
outline of release 1.0, every pin computed from the port list, the outline and the memories, and
the scan chains stitched from those pins. The baseline is run C4's layout, rebuilt from commit
68998ea with the same synthesis netlist and thread count (its scan chain report matched C4's line
for line). Both were judged at placement and global route before any detailed route, and then
taken to the end and read by the sign-off command's timing checks.

The floorplan placed 1,183 pins on eight spans and reported the start utilization:

::

  start utilization 46.00 %, allowed 45.0 47.0 %
  pins: west  421 on M4 from 7.404 to 188.844 um at 0.432 um
  pins: east  515 on M4 from 32.892 to 156.252 um at 0.240 um
  pins: south 130 on M5 from 23.340 to 60.492 um at 0.288 um
  pins: south  75 on M5 from 5.532 to 19.740 um at 0.192 um

With the ready group at the middle of the west edge, the first placement read -31.3 ps on the
fragment ready paths (frag_y[11] to u_frag_in.wait_q[0]). The path's cone sat at (35, 45) um, next
to the rate memories, and the origin fields travelled 55 um from their pins at y = 98 um. The
cone's other inputs are the 256 bits of the current rate record, which global placement had drawn
toward the memories that load it. Held beside the ready group through global placement (x 6 to
24 um, centred on the group's mean y), the record drew the rate lookup and the ready registers to
the pins, and the paths read +31.6 ps. The gpu_clk reset synchronizer had been placed at (40, 37)
um, so gpu_rst_n ran 160 um south and back north-east to store_valid (+14.5 ps against the reset's
1 ns bound). Held at mid-height 8 um west of the bank field, it read +160.7 ps.

.. list-table:: Placement (estimates, ideal clocks) and global route, SS
   :header-rows: 1

   * - Item
     - Run C4's layout
     - Pins of release 1.1, first placement
     - Record and synchronizer held (run P2)
   * - Ready group to its registers
     - +9.7 ps
     - -31.3 ps
     - +31.6 ps
   * - Colors and coverage to their registers
     - +348.5 ps
     - not measured
     - +312.5 ps
   * - Rate link inputs
     - +66.3 ps
     - not measured
     - +60.3 ps
   * - store_ready
     - +70.1 ps
     - not measured
     - +76.6 ps
   * - gpu_rst_n to store_valid
     - +103.1 ps
     - +14.5 ps
     - +160.7 ps
   * - store_data and store_last
     - +276.7 ps
     - not measured
     - +241.4 ps
   * - frag_ready, rate_ready
     - +281.1 ps, +160.9 ps
     - not measured
     - +211.1 ps, +229.0 ps
   * - Wire of the fragment input cones (half-perimeter)
     - 26,567 um
     - not measured
     - 28,195 um
   * - Wire of the store output cones (half-perimeter)
     - 12,205 um
     - not measured
     - 26,333 um
   * - Overflow after the last global route
     - 2 tracks
     - not measured
     - 9 tracks
   * - Sign-off setup, hold at FF
     - +17.7 ps, +4.6 ps (run C4)
     - not measured
     - +16.1 ps, +1.8 ps
   * - ECO estimate on the sign-off extraction
     - 571 nets over 100 ps, 1,667 hold ends, 3.09% (run C4)
     - not measured
     - 1,245 nets, 1,646 hold ends, 3.94%

The port-path figures come from scripts/port_paths.tcl and the cone wire from
scripts/cone_wire.tcl, both on the placed database. The store output cones doubled in wire
because the output registers of store_data are spread along a span in bit order where release
1.0's pins had followed the registers; their slack stayed over 240 ps, so the order was kept.
The hold at FF that sign-off read, +1.8 ps, is on scan_in[14] into the first flop of its chain
in functional mode, and the next ones are other scan inputs and fragment inputs into the skid
registers; revision B's 10 ps of uncertainty takes them into its ECO.

The ECO estimate is what stood against the pins. Its nets over 100 ps doubled, and 701 of them
were HB1 delay cells at the end of a hold fix driving a memory's wdata_in, against 177 on run C4's
layout: 794 memory inputs ended behind a delay cell, against 259. The route stage now drives each
such pin through a BUFx2 after the delay cell (commit 3055a59). On the flow's own extraction the
estimate fell from 1,390 nets and 4.13% to 583 nets and 2.99% (run C4's layout on the same
extraction: 645 nets, 3.17%), with setup at the route stage at +1.3 ps against +2.4 ps.

Checks seen to fail. The floorplan check was run on run P2's placed layout with one row of the
pin list moved (frag_x[3] to y = 90 um) and with store_data[10] and store_data[11] swapped in a
copy of the DEF:

::

  FAIL pin list: 1 pins differ from moved.csv, such as {frag_x[3] at 0.04 91.64 on the west edge, listed at 0.042 90.000 on the west edge}
  FAIL pin order: 1 bits out of bit order, such as {store_data[11] on the east edge}
  FAIL pin list: 2 pins differ from doc/pins.csv, such as {store_data[10] at 164.12 35.53 ...}

Not checked in this run: the sign-off command's checks other than timing, the own clock slew
check (read once, 54.9 ps at SS), revision B, and detailed routing beyond the route stage's own
report. The global route overflow is taken up in run R5.
