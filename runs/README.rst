Runs
====

Each row is one run of the flow on a committed state. A record (linked in the last column) says
what the run decided, with lines from its reports. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 30 ps setup uncertainty; before the clock tree the clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S1
     - 560d341
     - synthesis, SLOTS 32 and 24
     - +5 (estimate)
     - 0 (estimate)
     - not timed
     - none
     - none
     - 10,505 (32), 8,535 (24)
     - `First synthesis and slot count <s1_first_synthesis.rst>`_
   * - P1
     - 560d341
     - global placement
     - -31.5
     - -56.9
     - not timed
     - 0.098 density; trial route 2,932 on M6
     - none
     - 18,447 with memories
     - `First placement <p1_first_placement.rst>`_
   * - R1
     - 23731e5 (placement cap 80% from a scratch run)
     - GDS, whole sign-off
     - +8.7 (sign-off)
     - 0
     - +3.1 at FF
     - 9 tracks (global route)
     - 2,186 router, 7 rules in drc
     - 13,728 (cells)
     - `First clock tree and route <r1_first_route.rst>`_
   * - C1
     - ace3ae0
     - GDS, sign-off stopped after drc
     - -252 (sign-off)
     - -1,643
     - met
     - not read
     - 2,670 router, 40 in drc
     - 13,670 (cells)
     - `First whole sign-off from make signoff <c1_first_signoff.rst>`_
   * - R2
     - 5824f69 (work tree before the commit)
     - GDS, sign-off routing, ir, clocks, electrical
     - -274 (sign-off)
     - not read
     - -2.8 at FF
     - 105 to 194 tracks
     - 0 router
     - not read
     - `Bank pin edge and the top grid <r2_bank_pin_edge.rst>`_
   * - C2
     - 5824f69
     - GDS, whole sign-off and own checks
     - -273.9 (sign-off)
     - -4,821
     - -2.8 at FF
     - 194 tracks (global route)
     - 0 router, 0 in drc
     - 13,629 (cells)
     - `Sign-off of the frozen RTL <c2_signoff.rst>`_
   * - S2
     - 48a4ef2
     - synthesis, color index path
     - +16 (estimate)
     - 0 (estimate)
     - not timed
     - none
     - none
     - 13,134 (cells)
     - `Synthesis of the color index path <s2_color_index.rst>`_
   * - R3
     - 48f26b5
     - GDS, sign-off slack and electrical
     - +10.7 (sign-off)
     - 0
     - +8.8 at FF
     - 26 tracks (global route)
     - 0 router
     - 10,667 (cells, after the tree)
     - `Color index path on the layout <r3_color_path.rst>`_
   * - G1
     - 5824f69 (netlist of ace3ae0), work tree
     - global route only, trials on run C2's layout
     - -484 to -26.6 (global-route estimate)
     - not read
     - not timed
     - 105 to 213 tracks before, 33 to 208 after the trial fix
     - not routed
     - not read
     - `Pin drift and the first bank column <g1_pin_drift.rst>`_
   * - C3
     - 913763e
     - GDS, whole sign-off of revision A (recorded)
     - +9.4 (sign-off)
     - 0
     - +4.8 at FF
     - 2 tracks (global route)
     - 0 router, 0 in drc
     - 10,607 (cells)
     - `Whole sign-off of revision A <c3_revision_a_signoff.rst>`_
   * - E1
     - ff231b1
     - revision B ECO on C3's layout, whole sign-off of revision B (recorded)
     - +11.3 (sign-off)
     - 0
     - +1.4 at FF (10 ps uncertainty)
     - not read
     - 0 router
     - 10,637 (cells)
     - `Revision B ECO on run C3's layout <e1_eco_tries.rst>`_
   * - R4
     - e8a8168
     - GDS, sign-off slack and electrical, own clock slew check
     - +17.7 (sign-off)
     - 0
     - +4.6 at FF
     - 2 tracks (global route)
     - 0 router
     - not read
     - `Clock slew of the memory feeds and the fragment input paths <r4_clock_slew_and_port_paths.rst>`_
   * - E2
     - f9f5bf8
     - revision B ECO on R4's layout, stage reports only
     - +8.2 (stage extraction)
     - 0
     - +5.1 at FF (10 ps uncertainty)
     - not read
     - 0 router
     - not read
     - `Revision B ECO on run R4's layout <e2_eco_on_r4.rst>`_
   * - C4
     - 5e916cf
     - GDS of both revisions, whole sign-off of both, own checks, hand-off (make signoff, recorded)
     - +17.7 (A), +14.8 (B)
     - 0
     - +4.6 at FF (A, 5 ps; B, 10 ps)
     - 2 tracks (global route)
     - 0 router, 0 in drc
     - 10,656 (A), 10,713 (B)
     - `Release run <c4_release.rst>`_
   * - P2
     - dfc68c2
     - GDS of revision A, the sign-off command's timing checks
     - +16.1 (sign-off)
     - 0
     - +1.8 at FF
     - 9 tracks (global route)
     - 0 router
     - not read
     - `Pin plan at placement and global route <p2_pin_plan.rst>`_
   * - R5
     - 3055a59 to e77cb81
     - trials to the route stage and GDS of revision A, stage reports
     - +1.9 (global-route estimate)
     - 0
     - +8.5 (global-route estimate)
     - 27 tracks to none (global route)
     - 0 router
     - not read
     - `Global-route overflow, clock slew and the memory inputs on the new pins <r5_overflow_and_clock_slew.rst>`_
   * - C5
     - bac60ea
     - GDS of both revisions, whole sign-off of both, own checks, hand-off (make signoff, recorded)
     - +10.8 (A), +9.0 (B)
     - 0
     - +7.7 at FF (A, 5 ps), +5.0 at FF (B, 10 ps)
     - none (global route)
     - 0 router, 0 in drc
     - 10,716 (A), 10,752 (B)
     - `Release run of release 1.1 <c5_release.rst>`_
   * - M1
     - 1650a0e (release 1.1's RTL and bench)
     - the sign-off command's mutant check alone, loaded, with patience 10, and inside a whole sign-off
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - `Mutant verdicts against the sign-off command's time limits <m1_mutant_time_limits.rst>`_
   * - C6
     - c2ca8aa
     - GDS of both revisions, whole sign-off of both, own checks, hand-off (make signoff, recorded)
     - +10.8 (A), +9.0 (B)
     - 0
     - +7.7 at FF (A, 5 ps), +5.0 at FF (B, 10 ps)
     - none (global route)
     - 0 router, 0 in drc
     - 10,716 (A), 10,752 (B)
     - `Release run of release 1.1.1 <c6_release.rst>`_
   * - F0
     - bac60ea (run C5's layout), fast constraints from 9d5d0b7
     - sign-off timing of release 1.1's routed layout at 0.9 ns
     - -54.8 (sign-off, 0.9 ns)
     - -5,123
     - +2.7 at FF (10 ps)
     - not routed again
     - not read
     - 10,716
     - `Release 1.1's layout timed at 0.9 ns <f0_fast_triage.rst>`_
   * - F1
     - branch fast at 9d5d0b7, grade parameter uncommitted
     - fast grade to global route, stopped on overflow
     - -101.6 (global-route estimate, 0.9 ns)
     - -14,695
     - not timed
     - 8 tracks (global route)
     - not routed
     - not read
     - `First fast-grade layout from release 1.1's RTL <f1_first_fast_run.rst>`_
   * - F2
     - 5bc905b
     - fast grade to GDS with the new ready group, sign-off timing and electrical
     - +18.2 (sign-off, 0.9 ns)
     - 0
     - +5.0 at FF (10 ps)
     - none (global route)
     - 0 router
     - 11,704
     - `Fast-grade layout with the new ready group <f2_new_ready_group.rst>`_
   * - X1
     - 9d5d0b7 and fastbench
     - bench at 0.9 ns, traces of the register transfer, reset fix with its scenarios and model
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - `Register transfer under resets at 0.9 ns <x1_register_transfer_resets.rst>`_
   * - R6
     - 5d62444 to 95466df
     - trials to the route stage's last global route, both grades
     - +10.6 (A), +3.6 (fast), global-route estimate
     - 0
     - not timed
     - 1 track to none (global route)
     - not routed
     - not read
     - `One track of overflow at rate memory 1 with the RTL of release 1.2 <r6_overflow_release12.rst>`_
   * - C7
     - 95466df
     - GDS of revisions A and B and the fast grade, whole sign-off of all three, own checks, hand-offs (make signoff, recorded)
     - +21.4 (A), +20.2 (B), +16.1 (fast, 0.9 ns)
     - 0
     - +7.0 at FF (A, 5 ps), +5.1 (B, 10 ps), +4.3 (fast, 10 ps)
     - none (global route)
     - 0 router, 0 in drc
     - 10,623 (A), 10,666 (B), 11,832 (fast)
     - `Release run of release 1.2 <c7_release.rst>`_
   * - M2
     - 95466df
     - the sign-off command's mutant check alone, signoff 1.6d
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - `Mutant check tried again <m2_mutants_again.rst>`_
   * - S3
     - 1cb2c0d
     - GDS of revision A and the fast grade with spare cells, timing checks of the sign-off command
     - +5.9 (A), +3.7 (fast), repair stage's extraction
     - 0
     - +6.1 (A), +5.9 (fast) at FF, repair stage's extraction
     - none (last global route)
     - not read
     - not read
     - `Spare cells in every layout <s3_spare_cells.rst>`_
   * - R7
     - 1cb2c0d to 9e01763
     - trials to the route stage's last global route and margin routes, both grades
     - not read
     - not read
     - not read
     - none (A), none (fast); margin 0 and under 1 point
     - not routed
     - not read
     - `Routing margin at rate memory 1 <r7_routing_margin.rst>`_
   * - P3
     - 1cb2c0d (trials not committed)
     - placement regions for the centre stages, to the route stage's last global route
     - -5.6 to +54.1 at placement
     - not read
     - not read
     - 2 to 32 tracks
     - not routed
     - not read
     - `Holding the centre stages by regions <p3_centre_stages.rst>`_

   * - C8
     - 7593633
     - GDS of revisions A and B and the fast grade with spare cells, whole sign-off of all three, own checks, hand-offs (make signoff, recorded)
     - +13.5 (A), +14.6 (B), +9.2 (fast, 0.9 ns)
     - 0
     - +6.7 at FF (A, 5 ps), +4.6 (B, 10 ps), +5.3 (fast, 10 ps)
     - none in the last global route; margin 0 (A), under 1 point (fast)
     - 0 router, 0 in drc
     - 10,855 (A), 10,902 (B), 11,997 (fast)
     - `Release run of release 1.3 <c8_release.rst>`_

   * - T1
     - ffea23a (run C8's revision B)
     - static timing of revision B at SS for revision C's patch points, and the spare clusters near them
     - +491.3 from frag_rate (worst bit)
     - 0
     - not read
     - not routed
     - not routed
     - not read
     - `Timing ahead of revision C's patch <t1_revc_timing_first.rst>`_

   * - E3
     - ce12969 and the revision C stage of the next commit (run C8's revision B)
     - revision C's metal-only ECO on revision B's final database, mask comparison, sign-off of revision C (all but the record)
     - +16.0 (sign-off)
     - 0
     - +5.0 at FF (10 ps)
     - (incremental)
     - 0 router, 0 in drc
     - 10,902 (unchanged)
     - `First metal-only ECO of revision C <e3_revc_first_eco.rst>`_

   * - E4
     - 9bcc5e7 (run E3's revision C, rebuilt)
     - revision C's own equivalence to revision B where the kill term is false, own checks, hand-off
     - +23.4 (view session, func SS)
     - 0
     - +5.0 at FF (view session)
     - (incremental)
     - (run E3)
     - 10,902 (unchanged)
     - `Own equivalence and checks of revision C <e4_revc_equivalence_checks.rst>`_

   * - C9
     - 221dab8
     - GDS of revisions A, B and C and the fast grade, whole sign-off of all four, own checks, hand-offs (make signoff, recorded)
     - +13.5 (A), +14.6 (B), +16.0 (C), +9.2 (fast, 0.9 ns)
     - 0
     - +6.7 at FF (A, 5 ps), +4.6 (B), +5.0 (C), +5.3 (fast, 10 ps)
     - none in the last global route; margin 0 (A), under 1 point (fast)
     - 0 router, 0 in drc
     - 10,855 (A), 10,902 (B and C), 11,997 (fast)
     - `Release run of release 1.4 <c9_release.rst>`_
   * - D1
     - e715152 (work tree before the commit)
     - revision D, global route of the route stage, with placement trials
     - -13.9 at placement; +7.2 after the tree (kept trial)
     - 0 after the tree
     - +5.6 after the tree
     - 4 tracks first (store strip); none with the kept density caps
     - not routed
     - 12,064 after the tree
     - `Revision D's first layout and its routing caps <d1_revd_first_layout.rst>`_
   * - D2
     - e715152 (work tree before the commit)
     - revision D, GDS and whole sign-off (not recorded)
     - +13.7 (sign-off)
     - 0
     - +2.8 at FF (10 ps)
     - none in the last global route
     - 0 router, 0 in drc
     - 12,189
     - `Revision D's first sign-off and its power <d2_revd_first_signoff.rst>`_
   * - C10
     - 027b5c1
     - GDS of revisions A to D and the fast grade, whole sign-off of all five, own checks, hand-offs (make signoff, recorded)
     - +13.5 (A), +14.6 (B), +16.0 (C), +13.7 (D), +9.2 (fast, 0.9 ns)
     - 0
     - +6.7 at FF (A, 5 ps), +4.6 (B), +5.0 (C), +2.8 (D), +5.3 (fast, 10 ps)
     - none in the last global route; margin 0 (A, D), under 1 point (fast)
     - 0 router, 0 in drc
     - 10,855 (A), 10,902 (B and C), 12,189 (D), 11,997 (fast)
     - `Release run of release 1.5 <c10_release.rst>`_

Stage positions
---------------

The median position (x, y in um) of each pipeline stage's registers in the placed layout, from
scripts/stage_positions.tcl (the place stage writes it to reports/stage_positions.rpt). The stages
are not held by the floorplan (run P3), so a netlist change can move them. Run C9's layouts are
those of run C8, so their positions are the C8 columns. Revision D's placement (run D2, with its
density caps) puts its stages where the fast grade's are, with the crossbar's C3 stage in the
centre of the core rather than beside the fragment input.

.. list-table::
   :header-rows: 1

   * - Stage
     - C7, revision A
     - C7, fast grade
     - C8, revision A
     - C8, fast grade
     - D2, revision D
   * - Fragment input, C0
     - 10.1, 169.4
     - 11.1, 171.0
     - 10.4, 169.7
     - 10.9, 156.5
     - 10.5, 157.8
   * - Rate record (held)
     - 21.2, 97.6
     - 24.7, 97.6
     - 21.2, 97.6
     - 21.2, 97.6
     - 21.2, 97.6
   * - Expander, C2
     - 22.9, 166.6
     - 32.9, 168.3
     - 25.4, 167.0
     - 36.9, 149.4
     - 36.5, 149.4
   * - Crossbar, C3
     - 28.5, 158.4
     - 22.1, 160.4
     - 28.8, 157.5
     - 47.0, 124.1
     - 54.3, 126.8
   * - Crossbar, C4 colors
     - 73.9, 61.8
     - 68.7, 51.7
     - 72.0, 62.1
     - 67.6, 53.2
     - 72.8, 59.5
   * - Merge, C4
     - 40.0, 119.7
     - 39.4, 117.3
     - 40.2, 120.2
     - 42.0, 136.5
     - 42.0, 138.1
   * - Merge, C5
     - 76.8, 56.8
     - 77.5, 54.9
     - 75.9, 58.5
     - 68.1, 49.3
     - 64.5, 59.5

Between C7 and C8 the netlists are the same, and the spare cells and the rate memories' new place
moved the fast grade's crossbar C3 stage by 44 um and its merge C4 stage by 19 um, which the
floorplan does not prevent (run P3).
