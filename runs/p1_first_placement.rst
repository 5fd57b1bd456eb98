First placement
===============

The synthesized netlist of run S1 went through the designed floorplan, the scan flop swap, the
power grid and timing-driven global placement with repair and legalization, eight threads, in
about 35 seconds.

The outline came from 46% utilization of the core, counting 11,441 um2 of cells at the size of
their scan twins and 5,197 um2 of memories: die 177.98 x 212.49 um, core 173.66 x 208.17 um,
height/width 1.19. The bank field spans x 95.9 to 160.7 um and y 41.0 to 178.3 um and ends below
the keep-out, which starts at (147.98, 182.49). The scan swap replaced 12,850 flops and left the
four asynchronous flops of the two reset synchronizers.

Placed timing at SS with ideal clocks, from build/pnr/reports/place_timing.rpt:

::

  worst slack max -31.5
  tns max -56.9
  u_frag_in.ready_q$_DFF_P_/D       928.0  959.5  -31.5 (VIOLATED)
  u_frag_in.wait_q[1]$_DFF_P_/D     928.0  943.7  -15.7 (VIOLATED)
  u_frag_in.wait_q[0]$_DFF_P_/D     928.4  938.1   -9.7 (VIOLATED)
  u_merge.c5_data[312]$_DFF_P_/D    948.3  939.9    8.4 (MET)

The three failing endpoints are the registered frag_ready and its hold counter, fed from the
fragment port through the image-entry lookup, the combiner and the slot-cycle bound of the
beat being accepted (input budget 350 ps). WNS is within the 50 ps that the trial netlist
allows. The fix, if the clock tree does not recover it, is to precompute the combined area class
per record entry in the C1 domain, which shortens the port path by the combiner.

A trial global route after placement showed 2,932 tracks of overflow on 2,837 gcell edges,
2,536 of them on M6, with the worst spot 112% over the westmost bank column. M6 is the only
horizontal signal layer above the memories, whose obstructions cover M1 to M4. That is the
layer to watch before detailed routing.

The floorplan check passed on this run, the placed netlist was proved equal to the RTL, and the
early sign-off passed lock, placement (taps), constrained, exceptions and sdc.
