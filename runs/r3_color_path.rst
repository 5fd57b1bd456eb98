Color index path on the layout
==============================

Run R3 took the color index RTL (run S2) through the whole flow on commit 48f26b5 and ran the
sign-off command's slack and electrical checks on the routed layout, with its own extraction at
SS, TT and FF. It decided the placement of the color copies, the test control trees and the
memory clock feeds. Figures below are from that run unless a trial is named.

Three trials on the same RTL led there. In the first (commit aa18a14 before the test_mode
change) sign-off read setup +11.5 ps and hold +4.1 ps, and one pin over 150 ps, the input of
the scan_en tree's root buffer, which sat at the centre of its middle buffers with a long wire
from the north port. The root moved to the port. The next trial had two pins over on the
test_mode tree (root output 180 ps, a repair buffer's input 204 ps) because test_mode stayed
held at 0 while repair_design ran after placement, and the repairs passed its long wire by. It
is now freed with scan_en wherever repair_design runs. In the same trial 20 lane-selector pins
of three color copy nets read 100.6 to 107.8 ps at SS. The routing stage now upsizes a copy flop
whose worst load reads over 85 ps on the global routes (58 of 1,024 in this run).

C4 to C5 worst paths at SS, sign-off extraction:

.. list-table::
   :header-rows: 1

   * - Run
     - Worst C4 to C5 path
     - Slack
   * - C2 (per-slot colors)
     - u_merge.pending[29] to u_merge.c5_addr[77]
     - -273.9 ps
   * - R3 (color index)
     - u_merge.pending[2] to u_merge.c5_wen[3]
     - +110.9 ps

The C5 endpoints now follow from first alone. The worst setup path of the design is a fragment
input path (frag_y to u_frag_in.ready_q, the registered ready's slot-cycle bound).

Color copy nets at SS: 2,351 load pins on the 1,024 nets that the copy flops drive, worst
transition 87.2 ps, none over 100 ps. The nets' pins span a median of 4.1 um and at most
34.5 um (half perimeter), since global placement draws the lane selectors to the copies at
mid-column, and the selected 32-bit lane values then run to each bank's C6 register.

Worst paths to the banks beside the keep-out, SS:

::

  g_bank[15]: u_cfg_rx.applied_q[23] -> g_bank[15].u_bank.data_q[50]   +251.0 ps (clear color)
  g_bank[11]: u_merge.c5_index[71]  -> g_bank[11].u_bank.data_q[51]    +160.0 ps

Memory clocks: all 18 memories lead their launching registers by 56.5 to 86.2 ps at SS and by
31.1 ps or more at FF (reports/cts_memory_clocks.rpt).

.. list-table:: Sign-off slack and electrical, run C2 against run R3
   :header-rows: 1

   * - Item
     - C2
     - R3
   * - Setup WNS, func, SS / TT / FF
     - -273.9 / +111 / +237 ps
     - +10.7 / +176.2 / +244.9 ps
   * - Hold WNS, SS / TT / FF
     - +24.5 / +8.5 / -2.8 ps
     - +27.4 / +16.9 / +8.8 ps
   * - Pins over 150 ps, SS
     - 1,089
     - 0
   * - Global route overflow, routing stage
     - 194 tracks
     - 26 tracks
   * - Router markers
     - 0
     - 0

Not checked in this run: everything outside slack and electrical (the whole sign-off follows in
run C3). The 26 tracks of global-route overflow sit at the pin edge and the middle of the
channel between bank columns 2 and 3 around the copies (x 122.5 to 131 um, y 80 to 95 um);
detailed routing closed them with no marker, but the flow should reach detailed routing with
none. Spreading the copies over two or three flops a row instead of four did not lower it at
placement (21 tracks for two a row, 29 for three, 21 for four).
