First synthesis and slot count
==============================

The first synthesis at the slow corner took the full RTL at SLOTS = 32, the design point, and
once at SLOTS = 24 to record the size difference. Both runs used the same script, libraries
(RVT, LVT and SLVT, flops from RVT) and func constraints, four threads.

.. list-table::
   :header-rows: 1

   * - SLOTS
     - Cells
     - Flops
     - Cell area (um2)
     - With memories (um2)
     - SLVT share
     - Slack on the layout estimate
   * - 32
     - 73,464
     - 12,854
     - 10,505
     - 15,596
     - 5.3%
     - +5 ps
   * - 24
     - 58,635
     - 11,567
     - 8,535
     - 13,626
     - 3.7%
     - +7 ps

At 32 slots the count is 47% over the planned 50,000 cells. cpr_merge holds about 44,700 cells
(61%), most of them in the C5 bank-lane selection (32 lanes of 32 bits from 32 slots, about 26,000
cells) and the pairwise bank and word compares of C4 (about 10,000). cpr_xbar holds about 10,400.
About 6,900 inverters sit on flop outputs, since the scan-capable flops have QN only and
registers keep their polarity for the equivalence and sign-off checks.

Decision: SLOTS stays 32, because at 24 a fully covered 2x2-rate tile fills in 181 cycles in
raster order and a lone 4x4-rate beat lands 12 cycles after acceptance (design review, findings
1 and 2). The planned size is corrected to about 73,500 cells instead. The design is neither
padded nor cut, and the outline follows the larger area (run P1).

Worst endpoints on the layout estimate:

::

  frag_x[11] -> u_frag_in.ready_q          +5.1 ps   (per-lane slot-cycle bound for frag_ready)
  u_merge.pending[0] -> u_merge.c5_data    +9.7 ps
  frag_x[11] -> u_frag_in.wait_q[1:0]     about +15 ps

Not checked in this run: hold, transition and the placed timing (run P1).
