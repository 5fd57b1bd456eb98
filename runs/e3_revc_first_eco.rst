First metal-only ECO of revision C
==================================

Run E3 is the set of trials of ``make revc`` on the release run C8's build (revision B's final
database), which makes the patch of eco/revc_rtl.patch in spare cells with flow/revc_eco.tcl. Each
trial took under 30 s at eight threads. The script finds the spares from doc/spares.csv: the
cluster nearest the applied register bits takes the decode, the two nearest the frag_rate input
cells the eight AND functions (AND2, and AO21, OA21 and AO22 with their spare inputs left on the
tie), and those two with the next two the port buffers. The applied bits' scan flops have only QN,
so the decode reads the inverted bits: AND2 of the inverted RATE_ENABLE and MODE[2], XOR2 of the
inverted MODE[1] and MODE[0], and NAND2 of both for the inverted kill.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Result
     - Kept
   * - Gates between each port and its input cell, routed on M2 to M5
     - no router marker, components and M6 to M9 unchanged; the sign-off command's first run: data
       transition 257.7 ps at SS on the inverted kill (a NAND2x1 driving some 95 um and eight
       pins), and eight ports that meet logic before a buffer
     - no
   * - Gates behind the input cells
     - the input cells' output nets lose their M6 and M7 wires to the logic (4 nets, mask
       comparison fails)
     - no
   * - A spare buffer on each port, the gate, then the input cell, whose net keeps its wires; the
       cluster's BUFx4 on the inverted kill; routed on M2 to M5
     - the router moved a neighbour's M6 wires (net9510, mask comparison fails)
     - no
   * - The same, routed on M2 to M4
     - no router marker, components and M6 to M9 unchanged; the sign-off command's second run: data
       transition 161.3 ps at SS on the inverted kill, whose M2 to M4 wire slows the edge
     - no
   * - The same with two BUFx4 repeaters on the inverted kill, at a third and two thirds of its way
     - no router marker, components and M6 to M9 unchanged; the sign-off command's third run: no
       data pin over 100 ps
     - yes

The kept ECO uses 22 spare cells of clusters 001 (decode and BUFx4), 064 and 070 (AND functions and
buffers), 059 and 075 (buffers) and 026 and 042 (repeaters), and routes 41 touched nets:

::

  decode (AND2, XOR2, NAND2, BUFx4) in cluster 001, 3.3 um from u_cfg_rx.applied_q
  AND functions ahead of the frag_rate input cells in cluster 064, 5.6 um from them
  AND functions ahead of the frag_rate input cells in cluster 070, 6.4 um from them
  port buffers in clusters 059 (11.6 um) and 075 (12.8 um), and in the gate clusters
  repeaters on the inverted kill in clusters 026, 042
  spare cells used: 22; nets routed again: 41
  masks: 45 nets changed or new, components unchanged

scripts/mask_compare.py compares revision C's DEF with revision B's: every component is the same (no
cell added, removed, moved or resized, fill included) and no wire or via on M6 to M9 changed in any
net. It fails on revision A's layout against revision B's (1,306 faults) and caught the two
rejected trials above.

.. list-table:: Timing on the ECO's own extraction (revision B's constraints)
   :header-rows: 1

   * - Path
     - Revision B
     - Revision C
   * - Setup from frag_rate to ready_q, SS
     - +256.6 ps
     - +202.7 ps
   * - Setup from frag_rate to wait_q, SS
     - +238.5 ps
     - +184.6 ps
   * - Setup from frag_rate to c0_q, SS
     - +281.7 ps
     - +221.4 ps
   * - Setup through the inverted kill, SS
     - (none)
     - +353.4 ps
   * - Hold through the inverted kill, FF
     - (none)
     - +127.5 ps

These figures come from the router's own extraction with revision B's constraints read directly,
which differ from the sign-off command's (revision B: +491.3 ps from frag_rate in run T1), so only
their differences count: the buffer and gate cost 54 to 60 ps on the frag_rate paths.

Revision C's final netlist was played in the four-state simulator, without timing, with the kit's
cell models for each threshold flavour as the four-state reset check builds them, revision C's
testbench and its scenario folder (a command run by hand, not a make target): rate_off, rate_ring,
reset_both_sweep and workload pass on the trial with the port buffers, and rate_off and rate_ring
on the kept one. Revision B's final netlist fails rate_off (tile 2 drain beat 0,
pixel (12, 0) is 71544fb2, expected 3c3c3c3c) and rate_ring (tile 70 drain beat 230, pixel (32, 57)
is 06388f94, expected 5f9736c0), as its RTL does.

``signoff run signoff/idrija_cpr_revc.toml`` on the kept layout (its own output folder), with the
reference netlist synthesized from the patched RTL copy, ended SIGNOFF FAIL with 29 checks passed
and only the record check failed, because runs/signoff.csv has no row for idrija_cpr-revc yet (a run
with --record writes it). Among the passes: frozen (ports, clock tree, placement, base layers, pins,
pin order, outline, and the layers V5 to M9 of revision B), equiv and rtl (the layout equals the
patched RTL's netlist), LVS, DRC, electrical (no data pin over 100 ps), bench, mutants and gatesim
on revision C's RTL and scenarios. Setup at SS +16.0 ps, hold +5.0 ps (revision B: +14.6 and
+4.6 ps).

Not done here: the record row and a passing sign-off, the project's own proof that revision C
equals revision B where the kill term is false, the own checks on revision C, its hand-off, and its
place in make signoff and a release.
