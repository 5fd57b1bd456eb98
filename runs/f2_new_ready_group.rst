Fast-grade layout with the new ready group
==========================================

Run F2 builds the fast grade again with the new ready-group RTL (thermometer axes and
per-boundary slot-count terms in rtl/cpr_frag_in.sv) and the same scripts as run F1. It ran on
branch fast at 5bc905b, with no uncommitted changes:

::

  make GRADE=fast THREADS=8 synth place cts
  make GRADE=fast THREADS=8 route
  make GRADE=fast THREADS=8 final
  signoff run signoff/idrija_cpr_fast.toml --only slack,electrical --out <build folder>/so_slack_f2 -j 4

It reached GDS, and the sign-off command's timing and electrical checks pass on it:

::

  PASS  electrical   13 of 13 items passed, 407 s
  PASS  slack        42 of 42 items passed, 408 s
  figures: period_ns=0.9 setup_slack_ns=0.018204 hold_slack_ns=0.005049

The worst setup end is ``u_frag_in.wait_q[0]`` from ``frag_x[3]`` (+18.2 ps at SS), and the worst
hold end is a scan input, ``scan_in[16]`` to ``u_store.g_entry[0].data_q[503]`` (+5.0 ps at FF
with 10 ps of uncertainty). The worst data transition is 94.7 ps of the 100 ps limit. A second
run from an empty build folder (``make GRADE=fast THREADS=8 final``) gave the same netlist and
the same DEF at placement, after the tree, after routing and at the end.

Triage. Every group that missed in run F1 meets at every stage of run F2.
``scripts/endpoint_groups.tcl`` finds no missing end at placement or at global route, and two
after the tree on placement estimates (``wait_q[0]`` -4.6 ps, ``ready_q`` -1.3 ps, both from
``frag_y[5]``), which setup repair on the global routes clears. At the sign-off extraction only
the ready group and the rate fill data stand within 35 ps of the limit.

Clock-gate enables. The skew that run F1 found remains. ``u_rate.in_rate`` is clocked at
300.8 ps behind ``u_rate.u_c1_icg`` and the fragment input's gates at 121.4 ps on the
global-route estimate. The enable cone is shorter, 626.6 ps from the register's clock pin to
``u_skid0_icg`` against 738.8 ps in run F1, and its last edge is faster (28 ps), so the gate's
setup falls from 70.1 to 51.5 ps. The enables keep +32.5 ps at global route and +52.9 ps on the
sign-off extraction, so no useful skew, cloning or move of a gate was added.

Placement. Without any new anchoring, global placement put ``u_rate.in_rate`` at y 57.0 to
60.2 um and the C2 slot valids at y 48.9 to 68.3 um, near release 1.1's places (y 67.8 to 71.5
and 57.0 to 68.6 um). The merge's C4 stage lands elsewhere than in release 1.1 (``c4_bank``
median at 32.6, 88.3 um against 69.0, 150.1 um), and its groups keep +46.1 and +53.9 ps on the
sign-off extraction. These stages are still not held in flow/place.tcl, and run F1 shows that
they can move with the netlist.

Overflow. The first global route left 2 tracks (M2 1, M6 1), at the north end of rate memory 1
(51.3, 54.7 um) and in the store strip (137.9, 70.1 um). The last global route has none. The
west edge at mid-height, which overflowed in run F1, is clear.

.. list-table:: Endpoint groups, worst slack at SS (ps)
   :header-rows: 1

   * - Group
     - F1, global route
     - F2, placement
     - F2, after the tree
     - F2, global route
     - F2, sign-off extraction
   * - u_frag_in.u_skid0_icg enable
     - -101.5
     - +224.3
     - +24.1
     - +32.5
     - +52.9
   * - u_frag_in.u_skid1_icg enable
     - -97.2
     - +212.2
     - +26.2
     - +31.9
     - +53.8
   * - u_frag_in.u_c0_icg enable
     - -80.6
     - +252.7
     - +37.0
     - +41.7
     - +62.3
   * - u_frag_in.ready_q
     - -70.6
     - +54.5
     - -1.3
     - +13.3
     - +17.1
   * - u_frag_in.wait_q
     - -60.9
     - +46.2
     - -4.6
     - +8.4
     - +12.5
   * - u_frag_in.c0_q
     - -34.8
     - +58.7
     - +11.4
     - +20.2
     - +24.9
   * - u_merge.c4_pixel_index
     - -63.9
     - +12.9
     - +40.8
     - +32.3
     - +46.1
   * - u_merge.c4_pixel_valid
     - -63.4
     - +14.7
     - +38.1
     - +33.2
     - +53.9
   * - u_expand.c2_slot_valid
     - -54.1
     - +48.7
     - +35.7
     - +38.5
     - +49.5
   * - u_rate.u_c1_icg enable
     - -45.9
     - +244.1
     - +45.8
     - +37.9
     - +62.6
   * - u_rate.ready_q
     - -34.2
     - +54.8
     - +42.4
     - +53.4
     - +55.0
   * - u_rate.fill_data_q
     - +16.0
     - +172.1
     - +37.5
     - +24.7
     - +31.9
   * - Ends missing
     - 296 in 16 groups
     - none
     - 2 in 2 groups
     - none
     - none

The sign-off column is static timing of the final DEF with the sign-off command's SS
extraction and the flow's constraints. It reads the ready group up to 6 ps lower than the command
itself (``wait_q`` +12.5 against +18.2 ps).

.. list-table:: Run F1 against run F2
   :header-rows: 1

   * - Item
     - Run F1
     - Run F2
   * - Synthesis, own estimate
     - 55,848 cells, 33 ps short, 8.95% SLVT
     - 55,662 cells, 8 ps to spare, 9.41% SLVT
   * - Start utilization
     - 46.35%
     - 46.30%
   * - Setup WNS, TNS at placement (ideal clocks)
     - -49.8, -1,980 ps
     - +3.6, 0 ps
   * - Setup WNS, TNS after the tree, before its repair
     - -142.6, -22,746 ps
     - -67.5, -7,110 ps
   * - Setup WNS, TNS at the end of the tree stage
     - -92.5, -10,056 ps
     - +3.1, 0 ps
   * - Setup, hold WNS at global route (estimate)
     - -101.6, +6.9 ps
     - +1.3, +6.1 ps
   * - Setup, hold WNS in the repair stage's own extraction
     - not reached
     - +8.5 ps at SS, +5.0 ps at FF, 2 cells added
   * - Sign-off setup WNS at SS / TT / FF
     - not reached
     - +18.2 / +159.1 / +225.4 ps
   * - Sign-off hold WNS at SS / TT / FF
     - not reached
     - +28.2 / +13.8 / +5.0 ps
   * - Overflow, first and last global route
     - 5 and 8 tracks
     - 2 tracks and none
   * - Cells placed, after the tree, at global route
     - 78,230, 82,898, 84,927
     - 76,226, 81,482, 83,494
   * - Hold buffers after the tree, at global route
     - 3,053, 4,903 (2.58%)
     - 3,171, 4,984 (2.60%)
   * - SLVT share at the end
     - 1.3% (global route)
     - 1.4% (1,179 of 83,496 cells)
   * - Tree latency, skew, largest slew at a register
     - 265 to 281 ps, 15.8 ps, 43.4 ps
     - 271 to 283 ps, 12.1 ps, 40.2 ps
   * - Worst clock pin at SS, global-route estimate
     - 80.1 ps, 7 pins over 60 ps
     - 56.1 ps, none over 60 ps
   * - Worst clock pin, own check on the sign-off extraction, SS / TT / FF
     - not reached
     - 47.5 / 40.1 / 38.4 ps
   * - Least memory clock lead at FF, after the tree
     - 23.4 ps
     - 26.8 ps

The floorplan check passes on the final DEF (pins where doc/pins.csv puts them, 20 chains, the
longest 612), and the memories' DEF lines equal release 1.1's. Both the synthesized and the
routed netlist are proved equal to the RTL with scan_en held at 0 (``make GRADE=fast equiv``,
once with ``EQUIV_NETLIST=build/fast/pnr/final.v``).

No fix was made for a run F3, since nothing misses. The closest margins are the ready group's
port paths (+18.2 ps at sign-off) and the scan input hold (+5.0 ps at FF).

Not checked: the sign-off command's other checks (bench at 0.9 ns, equivalence, routing, DRC,
LVS, antennas, power and IR drop among them), so the static drop expected near 2.2% is not
measured; the base grade and revisions A and B rebuilt from this RTL; and the proof against
release 1.1's RTL, which was not run again here. The route stage's timing after detailed
routing repeats the global-route estimate, because its extraction is not read back into timing;
the repair stage's figures are the first on extracted wires.
