First fast-grade layout from release 1.1's RTL
==============================================

Run F1 is the first layout built for gpu_clk at 900 ps, from release 1.1's RTL with the flow's
scripts and the second stepping's constraint copies. It ran on branch fast at 9d5d0b7 with the
grade parameter still uncommitted (it was committed afterwards as 8c8d256 and 6c4c30a):

::

  make GRADE=fast THREADS=8 synth place cts
  make GRADE=fast THREADS=8 route

The route stage stopped before detailed routing. The last global route ended with 8 tracks of
overflow, and setup on its estimate was -101.6 ps with a TNS of -14,695 ps. The global routes
and their parasitics were then written by a copy of the route stage that stops ahead of its
overflow check, and the missing endpoints were grouped by ``scripts/endpoint_groups.tcl`` at
placement (ideal clocks), after the clock tree (placement estimates) and at global route.

::

  the last global route ends with 8 tracks of overflow (M2 3, M3 1, M4 1, M5 2, M6 1), listed in build/fast/probe/reports/route_congestion.rpt; detailed routing is not started
  u_frag_in.u_skid0_icg.u_cell        1   -101.5  u_rate.in_rate[6]$_DFF_P_/QN -> u_frag_in.u_skid0_icg.u_cell/ENA
  u_frag_in.ready_q                   1    -70.6  frag_y[4] -> u_frag_in.ready_q$_DFF_P_/D
  u_merge.c4_pixel_index[*][*][*]   192    -63.9  u_xbar.c3_slot_y[115]$_DFF_P_/QN -> u_merge.c4_pixel_index[1][25][2]$_DFF_P_/D

Synthesis gave 55,848 cells, 33 ps short of the period on its own estimate, with 8.95% SLVT. The
floorplan started at 46.35%, the pins are where doc/pins.csv puts them, the memories stand where
release 1.1 has them, and the synthesized netlist is proved equal to the RTL.

Clock-gate enables. The worst group is the enables of the fragment input's clock gates
(u_skid0_icg, u_skid1_icg, u_c0_icg), all from ``u_rate.in_rate``. That register is clocked
behind ``u_rate.u_c1_icg`` and its tree, at 316.7 ps on the global-route estimate, while the
three gates hang on the ungated tree at 130.5 ps. The enable cone then takes 738.8 ps from the
register's clock pin, and its slow last edge (46 ps) gives the gate 70.1 ps of setup. The rate
stage's own gate ``u_rate.u_c1_icg`` misses from the same register by 45.9 ps.

Placement. Global placement put ``u_rate.in_rate`` in the north-west corner (median at
14.7, 173.1 um) and the expander's C2 slot valids at y 179 to 192 um, where release 1.1 has them
at y 68 to 72 and 57 to 69 um. The merge's C4 bank and address registers moved south beside
rate memory 1 (``c4_bank`` y 29 to 77 um, against 128 to 182 um in release 1.1). None of these
stages is held in flow/place.tcl, so they follow the netlist.

Other misses. The ready group (``ready_q`` -70.6 ps, ``wait_q`` -60.9 ps, from ``frag_y``), the
merge's C4 results from the crossbar's C3 slot coordinates (``c4_pixel_index`` 192 ends at
-63.9 ps, ``c4_pixel_valid`` 63 ends at -63.4 ps), the C2 slot valids (25 ends at -54.1 ps, from
``u_rate.in_rate``) and the rate link's ``ready_q`` (-34.2 ps, from ``rate_valid``). Setup repair
on the global routes resized two cells and stopped at -100.7 ps, since its worst end misses by
more than 10% of the period.

Overflow. The last global route overflowed at the north end of rate memory 1 (x 51 to 60 um,
y 44 to 56 um) and on the west edge at mid-height (x 10 to 20 um, y 89 to 95 um). The clock slew
check on the global-route estimate read 80.1 ps at ``clkbuf_4_7__f_gpu_clk/A``, with 7 trunk pins
over 60 ps. The tree itself was built to 43.4 ps at the registers.

.. list-table:: Endpoint groups, release 1.1's layout at 0.9 ns (run F0) and run F1 (ps)
   :header-rows: 1

   * - Group
     - F0, sign-off extraction
     - F1, placement
     - F1, after the tree
     - F1, global route
   * - u_frag_in.u_skid0_icg enable
     - -2.7
     - +105.4
     - -99.8
     - -101.5
   * - u_frag_in.u_skid1_icg enable
     - -23.8
     - +99.5
     - -96.1
     - -97.2
   * - u_frag_in.u_c0_icg enable
     - -9.3
     - +124.4
     - -72.5
     - -80.6
   * - u_frag_in.ready_q
     - -51.7
     - -49.9
     - -63.0
     - -70.6
   * - u_frag_in.wait_q
     - -49.9
     - -45.7
     - -53.5
     - -60.9
   * - u_merge.c4_pixel_index
     - -37.4
     - -27.4
     - -52.2
     - -63.9
   * - u_merge.c4_pixel_valid
     - -38.0
     - -2.5
     - -60.6
     - -63.4
   * - u_expand.c2_slot_valid
     - -54.8
     - +4.4
     - -44.2
     - -54.1
   * - u_rate.ready_q
     - -2.7
     - -5.3
     - -31.8
     - -34.2
   * - u_store.addr_q and rd_en_q
     - met
     - -39.3, -47.7
     - met
     - met
   * - Ends missing, groups
     - 280, 10
     - 96, 7
     - 289, 15
     - 296, 16

.. list-table:: Stage figures of run F1
   :header-rows: 1

   * - Item
     - Placement
     - After the tree
     - Global route
   * - Setup WNS, TNS (ps)
     - -49.8, -1,980
     - -92.5, -10,056
     - -101.6, -14,695
   * - Cells
     - 78,230
     - 82,898
     - 84,927
   * - SLVT share
     - 0.7%
     - 1.3%
     - 1.3%
   * - Hold buffers
     - none
     - 3,053
     - 4,903 (2.58% of cell area)
   * - Overflow
     -
     -
     - 5 tracks first, 8 last

The least memory clock lead at FF was 23.4 ps after the tree. The 1.0 GHz netlist placed under
the fast constraints kept release 1.1's arrangement but started at -101.8 ps at placement.

Not checked: detailed routing, extraction and every sign-off check, since the route stage
stopped. No change was made to the RTL or the scripts in this run.
