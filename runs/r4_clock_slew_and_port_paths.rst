Clock slew of the memory feeds and the fragment input paths
===========================================================

Run R4 is the last set of trials on revision A's layout before the release run, with the
sign-off command's slack and electrical checks and the own clock slew check on each.

The own clock slew check on run C3's layout, at SS with the sign-off extraction, found ten clock
pins over 60 ps:

::

  SS func: 13119 clock pins, worst 64.1 ps at memory_clock_g_bank_8_u_bank_u_sram_u_macro_feed/A,
           10 over 60 ps
  over SS func: 64.1 ps at clkbuf_leaf_1_gpu_clk/A
  over SS func: 63.5 ps at clkbuf_2_0__f_gpu_clk/A

All ten sat on tree nets that fed memory clock feeds; a tree net could feed four memories, and the
buffer at each tap added its input to a net that the tree builder had already taken to about its
60 ps aim. The sign-off command's own clock check passed (35.6 ps), since it reads slew at the
registers' clock pins only. A first fix refused taps whose net read over 45 ps on placement
estimates, but the memories then took later taps and led their registers by only 25.6 to 35 ps at
SS. The fix kept builds the tree for 50 ps of sink transition and refuses a tap where the feed
takes its net or its own wire over 50 ps on the estimates.

The deeper tree moved the mean register arrival later against the fragment input registers,
which sit on a short ungated branch, and the fragment input paths into the registered ready
(frag_x[3] to u_frag_in.wait_q[0]) read -0.1 ps at sign-off. The repair stage could not mend
them (its own extraction read -5.7 ps, and repair found no step worth its area), and the tree
stage's late clock was refused for their registers by the port skew rule. Synthesis now times
the fragment inputs 50 ps tighter than the constraints, which gave those cones faster cells
(54,706 cells against 54,613).

.. list-table:: Sign-off slack and electrical, and the own clock slew check, SS unless named
   :header-rows: 1

   * - Item
     - C3 layout
     - Tree at 50 ps
     - Tree at 50 ps, tighter synthesis
   * - Setup WNS
     - +9.4 ps
     - -0.1 ps (1 endpoint)
     - +17.7 ps
   * - Hold WNS, FF
     - +4.8 ps
     - +6.9 ps
     - +4.6 ps
   * - Worst clock pin, SS / TT / FF
     - 64.1 / 56.4 / 54.7 ps
     - 56.1 / 46.9 / 44.5 ps
     - 59.0 / 52.8 / 50.8 ps
   * - Memory clock lead, least at SS / FF
     - 45.8 / 28.4 ps
     - 54.1 / 27.0 ps
     - 57.2 / 23.4 ps
   * - Pins over the transition limit
     - 0
     - 0
     - 0
   * - Global route overflow
     - 2 tracks
     - 3 tracks
     - 2 tracks

The repair stage of revision A on the last layout touched one instance (a hold buffer). With
the free setup repair aimed 10 ps over zero it had inserted 641 buffers for 2.5 ps, so its aim is
now 2 ps. Not checked in these trials: everything outside slack, electrical and the clock slew
check; the release run (C4) runs the whole sign-off.
