Timing ahead of revision C's patch
==================================

Run T1 read revision B's layout of the release run C8 (build/revb/final.def, the sign-off extraction
SS.spef and revision B's func.sdc, slow libraries, OpenROAD) for the patch point that the plan
chooses: the eight frag_rate bits forced to 0 where they enter, under a kill term decoded from the
applied CTRL.RATE_ENABLE and COMBINE.MODE (u_cfg_rx.applied_q bits 1 to 4). Nothing was patched or
routed.

The draw-rate paths skip the 64-entry lookup and have far more room than the 60 ps that the plan
asks for. Each frag_rate port drives one input buffer at the west edge, beside its pin, and the
worst setup slack from each port at SS is:

::

  frag_rate[0..7] pins at x 0, y 102.9 to 105.9 um; input buffers at x 2.4 to 3.0 um
  worst slack from frag_rate: 549.1 535.5 519.8 513.8 514.9 491.3 581.1 550.6 ps (bits 0 to 7)
  worst from frag_rate into ready_q +508.9 ps, into wait_q +491.3 ps, into c0_q +528.0 ps

The applied register bits stand in the south-west corner, at x 19.7 to 21.2 um and y 10.7 to
12.0 um, with a worst setup slack of +256.7 to +264.0 ps from each at SS. The kill term is constant
while a tile is open, so its wire of about 95 um from there to the west edge at mid-height costs
slack on a path that has a whole cycle.

.. list-table:: Spare clusters near the patch points
   :header-rows: 1

   * - Patch point
     - Nearest clusters (distance from the cluster's centre)
   * - The decode, beside u_cfg_rx.applied_q[1:4]
     - 001 (4.1 to 5.0 um), 012 (5.6 to 7.6 um), 000 (10.3 to 12.0 um)
   * - The eight gates on frag_rate, beside the input buffers
     - 064 (9.9 to 11.3 um), 070 (9.5 to 10.3 um), 075 and 059 (12.8 to 14.6 um)

A cluster gives four two-input AND functions (AND2x2, and AO21x1, OA21x2 and AO22x1 with one input
on the tie), so clusters 064 and 070 hold the eight gates, and cluster 001 the decode (XOR2 of MODE[1]
and MODE[0], NOR2 of RATE_ENABLE and MODE[2], NAND2 of the two for the inverted kill). An AND2 at SS
costs about 21.6 to 48 ps with its load (finding 29) and 10 um of wire a few picoseconds more,
against +491.3 ps on the tightest bit.

Not checked here: the routing room at those spares, hold on the new paths at FF, and the exact cost
after an incremental route; the ECO of release 1.4 covers them.

Correction
----------

The slacks above overstate the room. ``make revc-ready-slack`` (scripts/ready_slack.tcl) reads the
sign-off extraction ahead of revision B's func.sdc, so that the port delays are resolved against the
propagated clock arrivals, and on the same layout it gives the sign-off command's worst path exactly
(frag_y[9] to u_frag_in.wait_q[0], +14.6 ps). From frag_rate it reads +197.2 ps into ready_q,
+179.7 ps into wait_q and +216.3 ps into c0_q, about 310 ps less than above, which still leaves
the plan's 60 ps three times over. The session of this run was not kept, so the cause of its
figures was not traced.
