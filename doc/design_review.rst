Idrija-CPR design review
========================

The architecture was checked against the requirements before design work by working concrete cases through
it, covering normal traffic, limits, mode changes, resets and the budgets. Each row below gives a case that
failed, its severity, the change that fixed it and the test scenario (tests/cases/NAME.scn), run (runs/) or
section of the specification that covers it. A second set of cases, checked against the same architecture
later, follows the first, and a third set comes from the protocol models' counterexamples. Later work that
changes the architecture is checked the same way. The change from 32-bit slot colors to 3-bit color indices,
made after the first routed runs, was checked against the requirements and the measured runs, and its cases
form the fourth table. The pin plan and fixed outline of release 1.1 were checked the same way, and their cases
form the fifth table (rows 24 to 28 are findings 17 to 21 of the Idrija-CPR plan review, section "Review of the
pin plan"). The fast grade of release 1.2 follows (rows 29 to 35 are findings 22 to 28, section "Review of the
fast grade"), then the spare cells of release 1.3 with revision C of release 1.4 (rows 36 to 40 are
findings 29 to 33, section "Review of the spare cells and revision C"), and last revision D of release 1.5
(row 41 is finding 34, section "Review of revision D").

.. list-table:: Architecture cases
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two fully covered 4x4-rate beats are accepted on consecutive edges. Each needs four C2 cycles, the
       registered frag_ready cannot refuse the second, and the second is written 13 cycles after its
       acceptance. A lone 4x4 beat already lands at the tenth edge, so no transport stage is spare.
     - serious
     - The next value of frag_ready counts the beat accepted in the same cycle and stays low for k-1 cycles,
       with k from that beat's own lanes. The pipeline has no spare stage.
     - rates, workload (latency_cycles)
   * - 2
     - At 24 slots a fully covered 2x2-rate tile fills in 181 cycles in raster order and 256 in Morton order,
       because a slot cycle that ends one quad and starts the next can put both on the same eight banks. With
       eight crossbar colors, 25 to 31 slots are no faster, and a lone 4x4 beat lands 12 cycles after
       acceptance.
     - serious
     - SLOTS stays 32, where the tile fills in 128 cycles. The planned size is corrected from synthesis
       instead, and both values are synthesized once to record the difference.
     - workload (fill_cycles), run S1 (synthesis at 32 and 24 slots)
   * - 3
     - Slots 0 and 9 request different words of bank 5. Slot 0 wins, but the stalled C4 keeps its state, so
       slot 0 wins again in every later cycle and slot 9 is never written.
     - serious
     - A per-slot done mask in C4, written every cycle, removes the winners from the next arbitration.
     - conflicts
   * - 4
     - C4 finds a conflict in cycle t while the registered frag_ready is high, so a beat is accepted at the
       next edge, at which C0's clock gate is closed, and the beat is lost.
     - serious
     - The skid entries are written on the handshake outside the stall gate. Only C0's output register obeys
       the stall.
     - conflicts (frag_valid held high through the stall)
   * - 5
     - gpu_rst_n is asserted while C4 replays a conflict. The closed stage gates keep the synchronous reset
       from C0 to C4, and the held quads are written into the memory after the clear pass.
     - serious
     - Every stage clock gate is enabled while the domain's synchronous reset is asserted.
     - reset_gpu (reset in mid-replay)
   * - 6
     - CLEAR holds a non-default color and gpu_rst_n is pulsed alone. The clear pass after the reset uses the
       reset value of CLEAR, because the next register transfer arrives later. A transfer that lands in
       mid-drain also splits a tile's background between two colors.
     - serious
     - The clear pass runs on each rise of the applied ENABLE with the CLEAR of that set. A set is applied only
       while the unit is idle, and the specification states when a CLEAR write first shows.
     - config, reset_gpu (CLEAR changed before the reset)
   * - 7
     - store_ready falls for six cycles after beat 4. Beat 5 has been read and its words cleared, but the
       output buffer is full, so it is lost. Stopping on a registered full flag instead slows the drain to 341
       to 510 cycles.
     - serious
     - Reads are issued against four read credits, counting reads in flight, and the output buffer is as deep
       as that four-cycle loop (four beats).
     - backpressure, workload (drain_cycles)
   * - 8
     - A bank register's clock-to-output at FF is about 52 ps. With the memory clocks 30 ps early at SS (about
       16 ps at FF), hold at the memory inputs keeps about 8 ps in revision A and 3 ps in revision B, or -2 ps
       with OCV. Revision B would then spend most of its 3% on some 1,400 memory inputs.
     - serious
     - The early arrival of the memory clocks is sized for at least 10 ps of hold slack at FF in revision A
       (about 43 ps at SS) and checked in revision A's runs.
     - run R1 (hold at the memory inputs at FF at least 13.95 ps, but five memory clocks short of their early
       arrival), and the ECO estimate of make signoff
   * - 9
     - Each of the 1,024 slot color bits drives 32 bank lanes (25 to 40 fF), which one RVT BUFx4 does in 91 to
       112 ps at SS. That passes 150 ps and fails 100 ps, so revision B would need about 1,280 slew fixes
       before any hold fix.
     - serious
     - No slot carries a color. The bank lanes take their colors from four C5 copies of the eight colors, one
       per bank column, with eight loads each (case 22). Each revision A run counts the nets over 100 ps and
       the hold endpoints under 10 ps at FF.
     - run P1, and the ECO estimate that make signoff runs on every final layout (run C2)
   * - 10
     - A 10 um store strip beside the bank field gets no tap cells, so every cell in it breaks the tap rule.
     - serious
     - The strip is at least 14 um wide, and every channel beside a macro is at least 14 um or fully blocked.
       The field and strip take about 80 um of the width.
     - run P1 and its floorplan check
   * - 11
     - fakeregfile_128x64 has separate rclk and wclk pins, so the tree drives 34 memory clock pins (about
       850 fF), not 18.
     - minor
     - The clock plan counts 34 pins and gives both pins of a bank the same early arrival.
     - run R1 (34 memory clock pins hung on the register tree)
   * - 12
     - (xw 2, y 1) and (xw 4, y 4) share bank 6, so a 4-word x 4-row block that starts on row 1 conflicts.
     - minor
     - The property is stated for blocks aligned to 4 rows (and to 8 rows for 2 words x 8 rows) and proved in
       the specification. Quads never start on other rows, because their origins are aligned.
     - workload, conflicts
   * - 13
     - The rate memory has one 32-bit port, so a 128-bit beat takes four writes and the link runs at one beat
       every four cycles. When the fill is an even number of records ahead, fill and loader want the same
       memory.
     - minor
     - The link rate is stated, and the loader wins while the fill waits with rate_ready low.
     - rate_ring

.. list-table:: Further cases
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - Fragments are backlogged and a set with ENABLE = 0 waits for a drain. In the first cycle after the
       drain, frag_ready and frag_valid are high and no tile is open, so the set is applied at the edge that
       opens the next tile. frag_ready then falls, the store beat never enters and the tile never closes. A
       COMBINE change at that edge would also give the beat a piece count from the old mode.
     - serious
     - A changed set that waits while the unit is idle holds frag_ready low. It is applied after a whole cycle
       with frag_ready low and the unit still idle, and frag_ready stays low for one more cycle.
     - config
   * - 15
     - cfg_rst_n is asserted alone near the cfg_clk edge that loads the held set and raises the request. An
       asynchronous assertion reaches the synchronously reset flops with the spread of the reset tree, so some
       bits load 0 and others their value, and the gpu side may apply a set that no register held. RTL
       simulation and timing analysis both miss it.
     - serious
     - Two plain flops follow each reset synchronizer, and all synchronous resets, clock-gate overrides and
       output masks come from the second, so the assertion is synchronous and timed. The 8-cycle minimum
       length covers the two extra edges.
     - reset_cfg, reset_transfer, reset_both, and the reset paths in sign-off timing and crossings (runs R1, C1)
   * - 16
     - Under COMBINE = sum, one half of a tile has 2x2 entries drawn at 1x1 and the other half 1x1 entries
       drawn at 2x2. Every quad resolves to 2x2, but a bound from the record's largest entry charges the
       second half four pieces a beat, and the tile fills in 320 cycles instead of 128.
     - serious
     - The piece count uses each lane's own image entry, selected by its origin bits x[5:3] and y[5:3] in the
       acceptance cycle.
     - rates
   * - 17
     - CLEAR changes while tile 5 is open. The set waits for tile 5's drain, which still writes the old color,
       so the new color first shows in tile 7, not tile 6. A COMBINE write while idle is acknowledged at once,
       and a tile sent 20 ns later still runs under the old mode, with no register to wait on.
     - serious
     - STATUS.PENDING reports written values that are not yet applied, and the transfer is acknowledged only
       after the set is applied. The specification states that a CLEAR applied before tile n opens is first
       seen in tile n+1.
     - config
   * - 18
     - L2 has sent records 0 to 9 and the rate image is disabled for tiles 4 to 6. If disabled tiles take no
       record, tile 7 takes record 4 and every later tile is off by three. If they take one, an L2 that sends
       none while disabled leaves frag_ready low for good. The link carries no tile number to catch either.
     - serious
     - Every tile consumes exactly one record, whether the rate image is enabled or not, and L2 sends one
       record for every tile.
     - rate_ring

.. list-table:: Cases from the protocol models
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - A transfer runs with req high. gpu_rst_n is pulsed and released while req is still high, so the gpu side
       sees a new rising edge of the synchronized req one edge after its release. In that gpu_clk period cfg_rst_n
       is asserted, and because it also resets the snapshot register, the snapshot changes less than one gpu_clk
       period before it is captured. The gpu side applies a torn set that mixes bits of CLEAR and COMBINE and that
       no register held.
     - serious
     - The snapshot register has no reset and is written only when a transfer loads it. A cfg reset clears
       CTRL, COMBINE, CLEAR, req and the in-flight flag and sets dirty, so PENDING reads 1.
     - reset_transfer, protocol model (make model)
   * - 20
     - A changed set waits for an open tile to close, and cfg_rst_n drops req. After the reset the cfg side
       loads the reset set and raises req again. The tile closes, the gpu side applies the old set and raises
       ack, and the cfg side takes that ack as the answer to its new request. PENDING reads 0 while the set
       from before the reset is applied, and the new request can be lost.
     - serious
     - When the synchronized req falls while a captured, changed set waits, the gpu side drops the set, raises
       no ack and waits for the next request. The cfg side repeats the transfer after its reset.
     - reset_cfg, protocol model (make model)

.. list-table:: Cases from the color path change
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - Replacing the slot colors by indices leaves the C4 to C5 setup miss in place. The routed worst paths
       end at a bank's word address, not at a color (-274 ps from pending[29] to c5_addr[77] in run C2,
       -252 ps from pending[17] to c5_addr[23] in run C1). They run through pending, blocked (31 inputs),
       first, beaten (31 inputs), win and a 32-way selection per bank.
     - serious
     - A bank's write enable and word address come from first, the oldest pending slot on the bank, whose
       word is the winning word. C4 registers, for each slot and pixel parity, the color index and valid bit
       of the youngest valid slot on the same word, so the lane index and pixel enable follow from first as
       well. This equals the result from win because the slots of one word always retire together. The done
       mask still retires the slots in win.
     - run R3 (C4 to C5 worst paths before and after the change); on release 1.1's layout (run C5,
       scripts/review_paths.tcl on the sign-off extraction at SS) the worst C4 to C5 path is
       u_merge.pending[0] to u_merge.c5_wen[15] at +112.1 ps; conflicts and overdraw (joins and replays)
   * - 22
     - The four banks of a column stand 34.56 um apart, so a color copy that drives the column's eight lanes
       carries at least 18 fF of wire and 4 fF of pins, or 31 fF when it sits beside the merge. One RVT
       BUFx4 at SS ends near 100 ps there, and about 512 such nets would fall to revision B, whose limit is
       about 1,350 instances at 45,000 cells. Four copies of the 256 color bits leaving the centre would
       also cross column 0 with 768 bits or more.
     - serious
     - The copies are registered at mid-column in the bank channels, with the C4 to C5 cycle as their
       transport, so about 256 color bits cross the field. The copy nets to the lane selectors are built to
       100 ps of transition in revision A, to keep them out of revision B's ECO.
     - run R3 (transition at SS and length of the color copy nets); on run C5's layout
       (scripts/review_paths.tcl, SS) the 2,721 copy net loads read at most 92.8 ps, and the worst paths
       into the banks beside the keep-out are u_merge.c5_index[94] to g_bank[15].u_bank.data_q[49]
       (+165.7 ps) and u_merge.c5_index[70] to g_bank[11].u_bank.data_q[45] (+162.2 ps)
   * - 23
     - 4096 / 24 is not whole, so a 171-cycle fill at 24 slots needs slot cycles that hold pieces of two
       beats. There an index (lane, coarse pixel) names one color for two quads.
     - minor
     - The index names a color of the slot cycle's beat, and a 24-slot build holds one beat per slot cycle,
       so it does not reach the 171-cycle fill. The design point stays 32 slots, where a slot cycle holds
       one beat.
     - Idrija-CPR specification, section "Slot stream and split beats"

.. list-table:: Pin plan cases (release 1.1)
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - Release 1.1 moves all 1,183 pins of a block whose two revisions were signed off with thin margins
       (setup +17.7 ps, hold +4.6 ps at FF, the ECO at 2.68% of its 3%, and its estimate at 3.09%), so
       revision A is placed, clocked and routed again and revision B's ECO is redone.
     - serious
     - Release 1.1 is a new pin revision in which both revisions share pins and outline and are signed
       off again, and release 1.0 stays buildable from its commit. Port-path setup, cone wire, overflow and
       the ECO estimate are measured against run C4 at placement and global route before detailed routing.
     - runs P2 and R5 (against run C4), run C5 (sign-off of both revisions, ECO touched share)
   * - 25
     - Spans tied to placed logic ("the span of the output buffer", "opposite the fragment input logic")
       would make the pins follow the netlist again, since they do not exist when the pins are placed.
     - minor
     - Spans are computed in um from the fixed outline and the memories' positions, the ready group stands at
       a fixed y at the middle of the west edge, and the pin script reads no placement.
     - flow/pins.tcl; floorplan check (pin order, pin list), seen to fail on a moved row and on two swapped
       bits (run P2)
   * - 26
     - scan_en and test_mode beside gpu_clk would lengthen the two widest trees' root wires, which already
       read over 150 ps (run R3) and 115 to 130 ps under revision B's limit (run E1).
     - minor
     - scan_en and test_mode stand at the middle of the north edge.
     - Idrija-CPR specification, section "Pin plan"; run C5 (transition in revision B's sign-off)
   * - 27
     - The cfg_clk chain's pins on the north edge would be some 300 um of scan wire from its 116 flops in the
       south-west corner, through the capped centre.
     - minor
     - The chain's ends stand on the south edge beside the register port, and the stitcher takes each
       chain's ends from its pins.
     - scan chain report of run C5 (chain 19), scan shift check of both revisions
   * - 28
     - The plan still gave the centre density cap as 60%, which spread the crossbar and merge over the bank
       field and overflowed M6.
     - minor
     - The plan states 80% with that reason.
     - Idrija-CPR specification, section "Floorplan"

.. list-table:: Fast grade cases (release 1.2)
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - The store, rate and register pin spans follow the memories, so a fast layout with moved memories
       would move 720 pins and stop being a drop-in.
     - serious
     - The fast grade keeps release 1.1's memory positions and orientations, which the floorplan computes
       from the fixed outline alone, and its floorplan check compares every pin with doc/pins.csv.
     - runs F1 and F2 (the 18 memories' DEF lines equal run C5's); floorplan check of the fast grade;
       run C7's pin list comparison of all three
   * - 30
     - A change of the ready group's RTL reopens revisions A and B, and constraints with parameterized
       hold and transition lines would break revision B's patch.
     - serious
     - Only the period and the interfaces' shares of it are parameters; the hold and transition lines stay
       literal, and the patch is rebuilt on the new lines. The ready group's change is proved equal to
       release 1.1's RTL; revisions A and B are rebuilt from the shared RTL and signed off again, and
       release 1.1 stays buildable from commit ea6b84f.
     - make equiv-release and make revb in run C7; sign-off of revisions A and B in run C7 (setup +21.4 and +20.2 ps at SS)
   * - 31
     - The fixed outline leaves about 300 um2 of cells under revision A's 47% cap, less than a table of
       every entry's combined rate would take.
     - serious
     - The ready group's change keeps the one-hot lookup and replaces the adders with thermometer bits
       and boundary terms, 43.7 um2 smaller, with no register added. The register transfer's reset fix
       adds six registers and 12.6 um2. The fast grade may start at up to 48%.
     - synthesis reports of the ready group's change; floorplan start utilization in run C7: revision A
       45.93%, the fast grade 46.37%
   * - 32
     - Two port groups' margins at 0.9 ns were ideal-clock placement estimates, and store_ready feeds clock
       gates whose clocks arrive early.
     - serious
     - Release 1.1's routed layout was timed with the fast constraints before any change, listing every
       missing endpoint group, and the list was taken again after the first fast clock tree.
     - run F0 (280 endpoints in 10 groups, store interface met); runs F1 and F2 (groups at placement,
       after the tree and at global route)
   * - 33
     - The grid check would count the memories at their 1.0 GHz power.
     - minor
     - The fast grade's limits count 1.67 mW per bank and 1.11 mW per rate memory.
     - the sign-off command's ir check of the fast grade in run C7 (2.22%)
   * - 34
     - A cross-domain latency was stated in gpu_clk cycles, which change with the period.
     - minor
     - The specification states each cross-domain latency in cfg_clk cycles, or for each grade.
     - Idrija-CPR specification, section "Register transfer"
   * - 35
     - The bench fails reset_both at 0.9 ns on release 1.1's RTL.
     - serious
     - The cause is a fault of the register transfer at any clock ratio: after both resets the gpu side
       took a request that the cfg side still held. A gpu reset alone could also acknowledge a request
       twice. Both are fixed in the shared RTL, with two new scenarios that fail on release 1.1's RTL at
       1.0 and 0.9 ns.
     - run X1; reset_both_sweep and reset_gpu_sweep (mutant and coverage benches, and own steps in the
       simulator at both periods); the protocol model

.. list-table:: Spare cell and revision C cases (releases 1.3 and 1.4)
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 36
     - Revision C's kill term gates each lane's combined rate and the slot-count terms after the 64-entry
       lookup, so the late fragment inputs pass through the new gate. An AND2 at SS takes 21.6 ps (LVT) to
       28.3 ps (RVT) at the library's lightest point and about 34 to 48 ps at 20 ps of slew and 2.9 fF, plus
       the detour to a spare cluster. Revision B's +20.2 ps on the ready group (run C7) would fall to about
       -2 to -30 ps, and a metal-only change cannot resize a neighbour to win it back.
     - serious
     - With RATE_ENABLE at 0 the frozen RTL already runs the combiner as keep, so the kill forces the eight
       frag_rate bits to 0 where they enter, off the lookup. Revision B's slack from frag_rate to ready_q,
       wait_q and c0_q is read first and must leave about 60 ps for the gate and its wire. The RTL patch is
       written the same way, and the spare gates are LVT.
     - Release 1.4's revision C. The patch point is on frag_rate (eco/revc_rtl.patch), revision B's slack
       from frag_rate was read before the ECO (run T1), and the LVT spare gates of doc/spares.csv carry it
       (run E3). Setup at SS from frag_rate falls from +197.2 to +109.5 ps into ready_q, +179.7 to +92.0 ps
       into wait_q and +216.3 to +128.6 ps into c0_q (make revc-ready-slack), and revision C signs off at
       SS with +16.0 ps (run C9).
   * - 37
     - rate_ring runs tiles 70 to 72 with CTRL = 1 under COMBINE = 1. Tile 70's lane 0 at (33, 56), with
       rate 0x2, resolves as 1x2 in revision B and 1x1 in revision C, so drain beat 230 reads 5f9736c0 at
       pixel (32, 57) where the file expects 06388f94. reset_both_sweep fails the same way in tiles 8
       (replace) and 26 (min). The reference model and the scenario generator still encode the old rule, and
       the design description already holds twelve bench runs.
     - serious
     - Revision C's patch covers the RTL, the reference model and the scenario generator. Revision C runs
       regenerated copies of both scenarios, which must fail on revision B's RTL and pass on revision C's,
       and revision B keeps the released files.
     - Release 1.4's revision C. tests/cases_revc holds the regenerated rate_ring and reset_both_sweep and
       the new rate_off. make ci plays each on revision C's RTL, where it passes, and on revision B's, where
       it fails, and the sign-off command's bench runs them in revision C's configuration (run C9).
   * - 38
     - A spare flop held dont_touch stops the clock tree builder. The floorplan and scan check reports a
       plain flop as left out of scan, so some 160 spare flops would fail CI on the placed design, and the
       clock-slew check fails on a clock pin that no clock reaches. Using the flop later would also add a sink
       to a frozen tree.
     - serious
     - The clusters hold no flop. A change that needs a new state bit is a base-layer change.
     - Release 1.3's spare cells: the spare stage (flow/spares.tcl) and its list doc/spares.csv, 144
       clusters of 12 LVT gates and a tie cell with no flop; the floorplan and scan check, which compares the
       placed spares with the list (run S3).
   * - 39
     - From the LEF a cluster with its flop is about 1.44 um2, and the planned grid gives some 160 clusters,
       230 um2 or 2.2% of revision A's cell area, against the plan's 110 um2 and 1%.
     - minor
     - The clusters hold no flop, and the spare area is derived from the grid and the cells' LEF areas.
     - The specification's section "Spare cells" and the spare list (doc/spares.csv): 144 clusters of 13
       LVT cells, each 1.1664 um2 of gates and a tie cell of 0.0437 um2, 174.3 um2 in all, which is 1.6% of
       revision A's 10,623 um2 of cells in run C7.
   * - 40
     - A kill decoded as MODE[1] ^ MODE[0] without ~MODE[2] also kills modes 5 and 6, which act as keep. It
       passes a proof with RATE_ENABLE held at 1, the sign-off command's equivalence (the layout matches the
       patched netlist) and a bench with no RATE_ENABLE 0 tile in modes 5 to 7.
     - minor
     - The own proof of revision C against revision B holds the kill term false (RATE_ENABLE at 1, or MODE
       outside 1 and 2), and revision C's scenarios include a tile with RATE_ENABLE 0 in mode 6.
     - Release 1.4's revision C. make equiv-revc proves revision C equal to revision B wherever the kill
       term is false, and fails on a copy whose decode leaves out MODE[2] (run E4; both run in make
       signoff, run C9). rate_off's first tile runs mode 6 with RATE_ENABLE at 0.

.. list-table:: Revision D cases (release 1.5)
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 41
     - The memory clock gate is an ICGx1, and the first plan put it on the memory clock pin in place of the
       memory clock buffer. At the pin's 25 fF its output transition is about 357 ps at SS (220 ps at TT,
       150 ps at FF) against 60 ps, and the gate cells are on the repair's dont_use list, so all 34 pins
       would fail at sign-off. Its 184 ps of delay would also put the memory pins some 85 ps behind their
       launching registers with release 1.4's tap search, and hold at some 2,400 memory inputs would fall to
       delay cells. The clock tree stage of release 1.4 also moves every memory clock pin onto a new
       ungated buffer, which would remove the gating unseen.
     - serious
     - The gate drives the pin through revision A's memory clock buffer (BUFx16f, SLVT). The clock tree
       stage takes the gate's clock pin, not the memory's, off the clock net, places gate and buffer beside
       the pin, feeds the gate from a tap chosen for the 55 ps lead at SS with the gate and buffer inside
       the lead, and reads the slew at the gate's output and at the pin.
     - Release 1.5's revision D. The clock tree stage (flow/cts.tcl) writes reports/cts_memory_gates.rpt
       with each memory pin, its gate, its arrival at SS and the slew at the gate's output and at the pin,
       and fails when a memory clock pin is reached by no gate (run D1: 41.9 to 44.9 ps at the gates'
       outputs, 20.1 to 22.8 ps at the pins, on placement estimates). The own clock slew check reads every
       clock pin against 60 ps in every corner and mode, the gates and the memory pins included (13,471
       pins, worst 58.8 ps at SS on a tree net), and the sign-off command's electrical check passed (run D2).
