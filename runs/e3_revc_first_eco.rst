First metal-only ECO of revision C
==================================

Run E3 ran ``make revc`` on the release run C8's build (revision B's final database), with the
patch of eco/revc_rtl.patch made in spare cells by flow/revc_eco.tcl. It took 24 s at eight
threads. The script finds the spares from doc/spares.csv: the cluster nearest the applied
register bits takes the decode, and the two nearest the frag_rate input cells the eight AND
functions (AND2, and AO21, OA21 and AO22 with their spare inputs left on the tie):

::

  decode (AND2, XOR2, NAND2) in cluster 001, 3.3 um from u_cfg_rx.applied_q
  AND functions on frag_rate in cluster 064, 5.6 um from the input cells
  AND functions on frag_rate in cluster 070, 6.4 um from the input cells
  spare cells used: 11; nets routed again: 26

The applied bits' scan flops have only QN, so the decode reads the inverted bits: AND2 of the
inverted RATE_ENABLE and MODE[2], XOR2 of the inverted MODE[1] and MODE[0], and NAND2 of both for
the inverted kill, which each AND function takes beside its frag_rate bit ahead of the input cell.
The touched nets lost their wires and were routed again by an incremental global route on M2 to M5
and a detailed route, which left no router marker.

scripts/mask_compare.py compared revision C's DEF with revision B's: every component is the same (no
cell added, removed, moved or resized, fill included), and no wire or via on M6 to M9 changed in
any net. 29 nets changed or are new, all below M6: the eight frag_rate nets, the four applied bits,
three tie nets, eleven new nets, and three neighbours whose M2 to M5 wires the router moved
(net4506, net8099, net25436). The same script fails on revision A's layout against revision B's
(1,306 faults).

.. list-table:: Timing on the ECO's own extraction (revision B's constraints)
   :header-rows: 1

   * - Path
     - Revision B
     - Revision C
   * - Setup from frag_rate to ready_q, SS
     - +256.6 ps
     - +232.4 ps
   * - Setup from frag_rate to wait_q, SS
     - +238.5 ps
     - +214.3 ps
   * - Setup from frag_rate to c0_q, SS
     - +281.7 ps
     - +251.6 ps
   * - Setup through the kill net, SS
     - (none)
     - +420.8 ps
   * - Hold through the kill net, FF
     - (none)
     - +91.3 ps
   * - Worst setup and hold over the design
     - +45.1 ps, -14.1 ps
     - +45.1 ps, -14.1 ps

These figures come from the router's own extraction with revision B's constraints read directly.
They differ from the sign-off command's (revision B: setup +14.6 ps, hold +4.6 ps at FF, and
+491.3 ps from frag_rate in run T1), so only their differences count: the patch costs 24 to 30 ps on
the frag_rate paths and leaves the worst paths alone.

Revision C's final netlist (build/revc/pnr/final.v) was then played in the four-state simulator,
without timing, with the kit's cell models for each threshold flavour as the four-state reset check
builds them, revision C's testbench and its scenario folder. This was a command run by hand, not a
make target.

.. list-table:: Final netlists in the simulator
   :header-rows: 1

   * - Scenario
     - Revision C's netlist
     - Revision B's netlist
   * - rate_off
     - BENCH PASS (frag_ready spacing checked after 449 beats)
     - fails: tile 2 drain beat 0, pixel (12, 0) is 71544fb2, expected 3c3c3c3c
   * - rate_ring
     - BENCH PASS
     - fails: tile 70 drain beat 230, pixel (32, 57) is 06388f94, expected 5f9736c0
   * - reset_both_sweep
     - BENCH PASS
     - not run
   * - workload
     - BENCH PASS
     - not run

Not done here: a proof that revision C's netlist equals the patched RTL's, or equals revision B's
where the kill term is false; the other scenarios on the netlist; the sign-off of revision C, its
configuration and frozen table; extraction and timing at TT; and the hand-off. Nothing of this
run is signed off.
