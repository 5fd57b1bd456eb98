Release 1.1's layout timed at 0.9 ns
=====================================

Run F0 times release 1.1's routed layout of revision A (run C5, commit bac60ea) with the fast
grade's constraints, before any change to the RTL or the flow: gpu_clk at 900 ps with each
interface's share of the period, 10 ps of hold uncertainty and 100 ps of data transition. The
sign-off command's timing and electrical checks ran with the fast grade's configuration on run C5's
netlist, layout and its own extraction:

::

  signoff run signoff/idrija_cpr_fast.toml --only timing -D grade=<C5 files> -j 2
  FAIL  slack        41 of 42 items passed
        fail setup/func/SS: -0.054754 ns (at least 0), u_rate.in_rate[1]$_DFF_P_/QN to
             u_expand.c2_slot_valid[29]$_DFF_P_/D; 281 of 25909 endpoints miss, by 5.123 ns in all
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 2084 pins over; worst _056598_/A 0.1396 ns (at most 0.1)

Hold is met in every corner and mode (worst +2.7 ps at FF, ``scan_in[19]`` to
``u_regs.clear_q[7]``), and setup at TT and FF (+124.3 and +191.4 ps). The transition misses are
the second stepping's limit, which the fast grade's repair works to from the start.

``scripts/endpoint_groups.tcl`` groups the endpoints that miss at SS by register or port, with
the bit indices taken out, on the same layout and the sign-off extraction (280 endpoints; the
command counts one more):

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Ends
     - Worst (ps)
     - Worst path from
   * - u_expand.c2_slot_valid
     - 23
     - -54.8
     - u_rate.in_rate[1]
   * - u_frag_in.ready_q
     - 1
     - -51.7
     - frag_x[9]
   * - u_frag_in.wait_q
     - 2
     - -49.9
     - frag_x[3]
   * - u_merge.c4_pixel_valid
     - 59
     - -38.0
     - u_xbar.c3_slot_x[157]
   * - u_merge.c4_pixel_index
     - 186
     - -37.4
     - u_xbar.c3_slot_x[4]
   * - u_frag_in.c0_q
     - 5
     - -25.9
     - frag_x[9]
   * - u_frag_in.u_skid1_icg enable
     - 1
     - -23.8
     - u_rate.in_rate[0]
   * - u_frag_in.u_c0_icg enable
     - 1
     - -9.3
     - u_rate.in_rate[0]
   * - u_frag_in.u_skid0_icg enable
     - 1
     - -2.7
     - u_rate.in_rate[0]
   * - u_rate.ready_q
     - 1
     - -2.7
     - rate_valid

The ready group (``ready_q``, ``wait_q``, ``c0_q``) misses by about 52 ps, as the plan expected.
Two internal groups miss by as much: the C2 slot valids of the expander, from the current rate
record, and the C4 conflict results of the merge, from the crossbar's C3 slot coordinates. The
clock-gate enables of the fragment input and the rate link's ready, which the plan took from
placement estimates, miss as well, by up to 24 ps. The store interface meets at 0.9 ns
(``store_data`` +80.9 ps, ``store_ready`` not among the misses).

Not checked here: a layout built for 0.9 ns, whose synthesis, repair and clock tree would size
against these paths; that is run F1 and later. The triage after the first fast clock tree is in
those records.
