First clock tree and route
==========================

The first pass through the clock trees, routing, fill and the GDS stream started from a
placement with the centre density cap raised from 60% to 80%; the stitched chains were the 16
gpu_clk chains of the RTL of that time. Its database came from a placement in a scratch folder
that differed from the committed flow only in that cap, which the flow then took over (commit
769b64c). The whole sign-off ran on it once, with four cores, in 39 minutes.

Global routing
--------------

With the 60% cap, global routing after the clock tree overflowed by 12,397 tracks, 8,666 of them
on M6. The router reported that 4,897 nets must cross the first bank column, where the memories
block M1 to M4 and M6 is the only horizontal signal layer, against 4,857 tracks. The cap had
pushed crossbar and merge logic out over and beside the bank field. Lowering the reserve on M6
and M7 to 0.10 alone left 2,544 tracks and stopped the route (GRT-0116). With the cap at 80% as
well, overflow fell to 9 tracks on 8 edges after repair, with M6 at 41% use.

.. list-table::
   :header-rows: 1

   * - Case
     - Overflow (tracks)
   * - cap 60%, 0.25 reserve on every layer, after the tree
     - 12,397 (8,666 on M6)
   * - cap 60%, M6 and M7 at 0.10
     - 2,544, route stopped
   * - cap 80%, M6 and M7 at 0.10
     - 9

Timing and the tree
-------------------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS at SS
     - Hold WNS
   * - after the tree, estimated
     - +3.2 ps
     - +8.5 ps
   * - after routing, the router's extraction
     - -6.7 ps
     - +6.8 ps
   * - sign-off, func mode
     - +8.7 ps, no endpoint failing
     - +24.2 ps SS, +12.8 ps TT, +3.1 ps FF

The gpu_clk tree has 622 SLVT buffers in 9 levels, a latency of 268 to 283 ps and 14.9 ps of
tree skew; the cfg_clk tree has 6 buffers. Hold repair placed 4,075 cells, 264 um2 or 1.93% of
the cell area. Hold at the memory inputs at FF is at least 13.95 ps over all 2,388 inputs, but the
early arrival of the memory clocks ranges from -44.5 to +97.5 ps against the 50 ps aimed at, so
five memories reach the 10 ps margin through delay cells rather than through the tree, and
revision B would have to touch their inputs again.

Sign-off
--------

::

  SIGNOFF FAIL idrija_cpr (not signed off): 19 passed; failed: structure, crossings, routing,
  ir, drc, lvs, slack, clocks, electrical, record
  fail rules/Lef58SpacingEndOfLine/M4: 405, Corner_Spacing/M4: 225, Lef58EolKeepOut/M4: 203 ...
  fail shorts: 87 shorts: net17913 to net42621, net2135 to net43017 ...
  fail drop/VDD: 3.18 % (at most 3), 22.3 mV at g_bank[9].u_bank.u_sram.u_macro
  fail drop/VSS: 3.195 % (at most 3), 22.4 mV at g_bank[5].u_bank.u_sram.u_macro
  fail slew/func/SS: 62 pins over; worst _082495_/A 0.2807 ns (at most 0.15)
  fail output_setup/shift/SS: -0.48419 ns (at least 0), gpu_rst_n to frag_ready
  fail port_skew/func/SS/gpu_clk: 0.05898 ns (at most 0.05), u_frag_in.ready_q
  fail unread_input: frag_x[0], frag_x[6], frag_y[0], frag_y[6]
  fail unlisted/func: 863 crossings with no [[crossing]] entry

Passed: lock, size, design, placement, coverage, grid, bench, equiv, rtl, parasitics, corners,
macros, constrained, exceptions, sdc, power (145.5 mW), gatesim, mutants and goals.

Diagnosis and the fixes that followed
-------------------------------------

The 2,186 router violations sit almost all at x = 137.2 um, the pin edge of the column that holds
banks 8 to 11, where pin access meets the memories' own M4 supply pins and the channel is packed
with registers of five banks. Moving every bank register to its memory's pin edge made it worse
(1,453 tracks of overflow, 2,814 violations) and was reverted. The 87 LVS shorts and most of the
slew misses follow from the same unfinished pin edge.

The 863 crossings came from the handshake masks: they follow the reset's asynchronous assertion,
and they also fed each port's internal transfer, so the reset reached the registers untimed. The
registers now take the registered handshake and only the port is masked (commit 7098059). The
shift-mode miss was the reset pin's path through the test-mode bypass and the whole reset tree to
the port masks, under a bound that counted the ports' output delay; the masks now have their own
plain stages and the port-to-port paths their own bound. The unread origin bits are listed with
their reason. The port skew came from an extra clock buffer that the tree stage gave the
frag_ready register; the IR drop and the pin edge are the next work on the grid and placement.
