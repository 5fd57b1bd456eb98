Revision D's first layout and its routing caps
==============================================

Run D1 is the first flow of revision D (``make GRADE=revd``, eight threads) from its patched
sources to the last global route of the route stage, and the trials that took that route to no
overflow. The trials ran the place, stitch, tree and route stages in folders of their own from the
same netlist and floorplan, with the route stage stopped after its last global route.

Synthesis and placement. Synthesis of the patched copy gave 55,708 cells, 11,743 of them registers,
and 82 clock gates (34 in front of the memory clock pins), against 54,591 cells for revision C's
reference netlist; the difference lies in how the crossbar and merge were mapped, not in the gates.
The floorplan started at 46.29% (45% to 47% allowed). Placement read -13.9 ps at SS with ideal
clocks, on one merge C5 address register. ``make GRADE=revd gate-enable-slack`` read every gate's
enable before anything else, with the gate's clock taken 120 ps early, the lead it gets from the
tree (55 ps) plus the gate and its buffer:

::

  g_rate_mem[1].u_mem.u_clk_icg.u_cell        clk       493.4     373.4  u_rate.loaded_q[0]$_DFF_P_/QN
  g_bank[2].u_bank.u_sram.u_rclk_icg.u_cell   rclk      591.3     471.3  u_store.rd_en_q[2]$_DFF_P_/QN
  worst gate enable slack at SS: 373.4 ps with the gate's clock 120.0 ps early

Every enable starts at a register (wen_q beside the memory, the store's rd_en_q, the rate unit's
loaded_q), so none limits the cycle.

Clock tree. The tree stage found a gate in front of each of the 34 memory clock pins, took the
gates' clock pins off the net, and put each gate and its BUFx16f beside the pin. On placement
estimates the gates' outputs read 41.9 to 44.9 ps and the memory pins 20.1 to 22.8 ps
(reports/cts_memory_gates.rpt), and the leads at SS lay between 33.1 and 87.7 ps, against 46.6 to
91.9 ps in revision A (run C9's layout). Bank 0's feed lands 19.3 ps later than aimed, the widest
miss, which hold repair pays for at its inputs. Revision B's constraints from the start cost hold cells: 2,906 at the tree
against 1,744 in revision A, and 23,601 repair buffers at placement against 13,770, since every data
net is built to 100 ps.

Routing. The route stage's last global route ended with 4 tracks of overflow (M3 3, M6 1), three
of them in the store strip just south of the handshake pins (x 152.8 to 163.6 um, y 87.8 to 90.1
um), where placement's trial route had already read 107% in the same place. The nets there are
repair buffer chains of the store's head register and output multiplexer, running along the east
edge. The trials:

.. list-table:: Last global route of the route stage
   :header-rows: 1

   * - Trial
     - Overflow
     - Kept
   * - First layout
     - 4 tracks (M3 3, M6 1), store strip
     - no
   * - Extra 15% reserve on M3 and M5 over the store strip's middle (to test the router's region
       setting, which adds to the layer's reserve)
     - 370 tracks
     - no
   * - M2 and M3 at a 22% reserve instead of 25%
     - 3 tracks (M3 2, M5 1), the same gcell row
     - no
   * - Density cap of 45% over x 150 to 164.16, y 82 to 98 um
     - 1 track on M2 at rate memory 1's top corner (51.3, 59.3)
     - no
   * - Density cap of 50% over x 148 to 164.16, y 76 to 104 um
     - 1 track on M6 at rate memory 1's east edge (59.9, 54.7)
     - no
   * - Either cap, with rate memory 1's gate and buffer 3 um below its pin
     - 3 tracks (M4 1, M6 2) and 1 track (M6), both at rate memory 1's edges
     - no
   * - Cap of 50% over the store strip, cap of 40% over the pocket east of rate memory 1 (x 60.52
       to 70, y 17.28 to 59.28 um), gate and buffer 3 um below the pin
     - none; tree: setup +7.2 ps, hold +5.6 ps
     - yes
   * - The same with a cap of 40% over the rate channel as well
     - 1 track on M2
     - no

With the store strip relieved, the next hot spots are rate memory 1's corners, as run R7 found for
revision A and the fast grade: the merge's C5 address nets pass over and beside it. The rate
memory's clock pin is 0.6 um under its top corner, so its gate and buffer stand 3 um lower. The
kept caps are in flow/settings.tcl (``density_caps``, revision D only); global placement reads them
and they turn soft after it, as the centre's cap does. Revision A and the fast grade have no caps,
and revision A's layout is unchanged (its DEF is release 1.4's).

Note that each of these routes is at a margin of zero: a change of a few cells (a pad buffer's
place at the tree, in one trial) moved a single track of overflow to the north edge near the scan
pins. The routing margin of revision D is measured by make signoff (make GRADE=revd route-margin).
Not tried: a lower placement density over the whole core, or the router's own effort settings
beyond 150 rounds of congestion removal (which left one track, as 50 did).
