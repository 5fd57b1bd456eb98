Holding the centre stages by regions
====================================

Run P3 is the set of trials that tried to hold the expander's C2 registers, the crossbar's C3 and
C4 registers and the merge's C4 and C5 registers in the centre by placement regions, found by
query in flow/place.tcl. Each trial ran revision A's flow at 8 threads from placement to the route
stage's last global route, on the layout of runs S3 and R7 (spares in, most trials with the rate
memories on the gcell boundary). The stage medians come from scripts/stage_positions.tcl.

OpenROAD's placement regions are fences. Global placement and legalization keep every other cell
out of a region's boxes: with a fence of 15 x 80 um for the 257 C5 registers, 250 other cells
stayed in a box that holds 3,987 without it, and a fence around the natural place of the 1,602
merge C4 registers, applied at legalization only, moved 65,941 cells by up to 123 um and left 2,756
in a box that held 25,979. The placer has no soft guide. Only the registers keep their units'
names (the logic cells are numbered), so a fence can hold a stage's registers but not its logic.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Placement WNS (ps)
     - Last global route
     - Stage medians
   * - No fence (kept)
     - +26.6
     - none
     - C2 25.4, 167.0; C3 28.8, 157.5; merge C4 40.2, 120.2; C5 75.9, 58.5
   * - Bands across the centre in data-flow order, registers at half density, held to the end
     - -1.3
     - 32 tracks (M2 10, M4 18, M6 4) along the merge C4 band's east edge
     - in the bands
   * - The same bands for the first global placement only, then an incremental one without them
     - +33.4 (memories at 12.96 um)
     - 3 tracks at the rate record's rows (x 10.3 um)
     - C2 35.4, 104.6; merge C4 64.4, 135.0; C5 back at 75.0, 56.0
   * - The same with the memories on the gcell boundary
     - not read
     - 5 tracks (M2 1, M3 3, M4 1) at rate memory 1's top edge
     - C5 again at the memory's top edge
   * - Bands for the first placement, C4 colors and C5 registers held in rows at mid-height
     - +54.1
     - 6 tracks (M2 3, M4 3) at the rate record's rows and at column 0's color copies
     - C5 61.2, 94.6
   * - All the stages' registers fenced in the centre region for the first placement
     - +6.4
     - 7 tracks (M2 4, M4 1, M6 2)
     - C5 67.6, 56.8
   * - C4 colors and C5 registers fenced at the field's west edge, held to the end
     - -5.6
     - 2 tracks on M4
     - not read
   * - Boxes around the natural flow for the first placement, then incremental
     - -1.4
     - 2 tracks (M2 1, M5 1)
     - not read

Every fence cost setup at placement, overflow at the route stage, or both, against the layout
without one, and where the fences were lifted for an incremental placement the C5 registers went
back to rate memory 1's top edge. None is kept: the stages are not held in release 1.3. The place
stage writes each stage's median (reports/stage_positions.rpt), and the runs table records them for
each grade, so that a netlist change that moves a stage is seen. The timing of the trials past the
route stage's global routes was not read.
