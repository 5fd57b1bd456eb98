Idrija-CPR integration notes
============================

Idrija-CPR is delivered as a flat hard block, idrija_cpr, placed once per shader core (eight times in the GPU).
Its die is 164.16 x 196.29 um (core 159.84 x 191.97 um), taller than wide. The fragment link enters
on the west edge, the store link leaves on the east edge, the rate link and register port are on the south
edge, and clock, reset and scan pins are on the north edge. The 30 x 30 um north-east corner is left free for
the GPU's clock PLL. Ports, registers and their behaviour are specified in the Idrija-CPR interface
specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - func
     - shift
     - Uncertainty (setup, hold)
   * - gpu_clk
     - north edge, west of the keep-out
     - 1.0 ns
     - 10 ns
     - 30 ps, 5 ps (10 ps in revision B)
   * - cfg_clk
     - south edge
     - 10 ns
     - 10 ns
     - 30 ps, 5 ps (10 ps in revision B)

The two clocks are asynchronous. Every crossing is inside the block, through two-flop synchronizers and a
held register set bounded to one gpu_clk period, so the top times no path between them. The gpu_clk tree is
built for 50 ps of sink transition at the slow corner, under the clock transition limit of 60 ps, and drives
34 memory clock pins ahead of the registers. The
insertion delay is in the block's timing views.

Resets
------

gpu_rst_n and cfg_rst_n are active low and may be asserted at any time. The block synchronizes them itself.
Each must be held low for at least 8 cycles of its own clock while that clock runs, because the block resets
synchronously. No order between the two is required, and either may be pulsed alone. When both are low at the
same time, the unit comes out of them disabled, whatever set its registers held before.

A usual start is as follows.

1. Run both clocks, assert both resets for at least 8 cycles of each clock, and release them.
2. Write CLEAR, COMBINE and CTRL (ENABLE = 1), then read STATUS until PENDING is 0.
3. Let L2 send records from the first tile on, and let the export send fragments. frag_ready stays low during the
   clear pass of 128 cycles and until the first record has been loaded.

After gpu_rst_n alone the open tile is lost, a drain in progress stops without store_last, and the block
applies the held registers again by itself. STATUS.PENDING can read 0 before that has happened, but frag_ready
stays low until it has. After cfg_rst_n alone the registers return to 0, so the unit stops
accepting fragments once the open tile has closed, until software writes them again.

test_mode must be 0 in functional operation, because it makes the resets bypass their synchronizers.

Port budgets
------------

The budgets below are those of the locked limits file, signoff/idrija_cpr.limits.toml. An input delay is the
share of the cycle that the top may use before the block's pin, and an output delay the share that the top
needs after it. Both are counted from the mean arrival of the clock at the block's registers. Every minimum
delay is 0. Inputs are modelled as driven by BUFx2_ASAP7_75t_R and outputs as loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Clock
     - Input delay
     - Output delay
   * - ``frag_*``
     - func
     - gpu_clk
     - 350 ps
     - 350 ps (frag_ready)
   * - ``rate_*``
     - func
     - gpu_clk
     - 500 ps
     - 350 ps (rate_ready)
   * - ``reg_*``
     - func
     - cfg_clk
     - 4.0 ns
     - 4.0 ns
   * - ``store_*``
     - func
     - gpu_clk
     - 450 ps (store_ready)
     - 450 ps
   * - ``frag_*``, ``rate_*``, ``reg_*``, ``store_*``, ``scan_*``
     - shift
     - both at 10 ns
     - 4.0 ns
     - 4.0 ns

The register port's output delay and store_ready's input delay have no figure of their own and take the
budget of their interface. gpu_rst_n and cfg_rst_n are asynchronous and carry no budget. test_mode is
constant in each mode, and scan_en is 0 in func.

Pins, keep-out and layers
-------------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - lane 0's frag_color and frag_coverage, then frag_x, frag_y, frag_valid, frag_ready, frag_store,
       frag_lane_valid and frag_rate at the middle of the edge, then lane 1's frag_coverage and frag_color
   * - East
     - store_data[255:0], store_valid, store_last, store_ready, store_data[511:256], beside the bank field and
       below the keep-out
   * - South
     - scan_in[19], cfg_clk, cfg_rst_n, reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata, scan_out[19] in
       the south-west, then rate_data[63:0], rate_valid, rate_ready, rate_data[127:64]
   * - North
     - scan_in and scan_out of chains 0 to 11, gpu_rst_n, scan_en and test_mode at the middle, chains 12 to 18,
       gpu_clk beside the keep-out

The keep-out is the 30 x 30 um north-east corner of the block. It holds no cells, no pins and no routing on M1
to M7. Signals use M1 to M7, and M8 and M9 carry the block's power grid, so the top routes no signals across the
block.

Power
-----

The supply pins VDD and VSS are the block's M9 straps, at 0.7 V. The block holds its static drop within 21 mV
per rail (3% of 0.7 V) from its M9 pins, counting each 128x64 memory at 1.5 mW and each 256x32 memory at
1.0 mW. The top's drop to those pins adds to the block's, so it must come out of the top's own share of the
chip's limit.

Scan and modes
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Use
   * - func
     - 0
     - 0
     - Normal operation.
   * - shift
     - 1
     - 1
     - Scan shift at 100 MHz on both clocks. All clock gates are open and the resets come straight from the pins.

There are 20 chains. scan_in[18:0] and scan_out[18:0] are 19 gpu_clk chains of 611 or 612 flops each, and
scan_in[19] and scan_out[19] the cfg_clk chain of 116. Each chain holds flops of one clock only, so the two
clocks need no phase relation during shift. The chain order is fixed by the layout and delivered with the netlist.

Hand-off
--------

Four revisions are delivered in the same outline and pins. Revision A signs off at the base targets. Revision B is
an ECO on revision A's routed database for 10 ps of hold uncertainty and 100 ps of data transition, proved
equivalent to revision A. Revision C is a metal-only functional change on revision B's routed database (section
"Revision C" below), and revision D a full-layer stepping with revision C's function and gated memory clocks
(section "Revision D" below). The ECO touched 1,327 of revision A's 76,398 placed cells (1.74%), against a limit of
3%: it added 661 cells, resized 573 and moved 93 to legalize, and removed none, and left every spare cell in place (run C8).

``make handoff`` writes the views of revision A to ``build/handoff/reva/`` and those of revision B to
``build/handoff/revb/``, and ``make handoff-reva`` or ``make handoff-revb`` builds one of them. ``make
handoff-revc`` writes revision C's to ``build/handoff/revc/``. The views are
taken from the routed layout as it stands and from the sign-off extraction of that layout. The target fails when
the extraction is missing, when its design name, nets, ports or cell pins differ from the layout's, or when the
timer warns of a net, pin or node of the extraction that the layout lacks. File dates are not compared. Revision B's layout, extraction and patched constraints are
written by the ECO, and until they exist its target lists them as missing and fails. The checks on each
revision's views are written to ``reports/`` in its folder.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - Layout
     - ``reva.gds``, ``revb.gds``, ``revc.gds``
     - The final layout with fill. The PDK has no layout of the memories. fakeregfile_128x64 and fakeram7_256x32
       are empty cells of those names, to be replaced by the memories' own layouts.
   * - Abstract
     - ``idrija_cpr.lef``
     - Outline, pins and obstructions.
   * - Timing, functional mode
     - ``idrija_cpr_func_SS.lib``, ``idrija_cpr_func_TT.lib``, ``idrija_cpr_func_FF.lib``
     - Each corner is written in a session of its own with only that corner and its extraction loaded. The
       library names are idrija_cpr_func_SS and so on, and the cell is idrija_cpr in every view. These names
       replace release 1.0's idrija_cpr_SS.lib, idrija_cpr_TT.lib and idrija_cpr_FF.lib.
   * - Timing, scan shift
     - ``idrija_cpr_shift_SS.lib``, ``idrija_cpr_shift_TT.lib``, ``idrija_cpr_shift_FF.lib``
     - Scan shift mode, both clocks at 100 MHz, written like the functional views.
   * - Pin list
     - ``pins.csv``
     - The pin of every signal port, with its edge, layer and centre. Both revisions deliver the same file.
   * - Spare list
     - ``spares.csv``
     - Every spare cell of the layout, with its master, cluster, lower-left corner and whether a metal-only
       change uses it.
   * - Netlist
     - ``idrija_cpr.v``
     - The routed netlist with the scan chains, without fill and tap cells.
   * - Parasitics
     - ``idrija_cpr_SS.spef``, ``idrija_cpr_TT.spef``, ``idrija_cpr_FF.spef``
     - The sign-off extraction. The three files are the same, because ASAP7 has one set of extraction rules.
   * - Constraints
     - ``func.sdc``, ``shift.sdc``
     - The block's constraints for each mode, with every figure resolved.

Outline and pins
~~~~~~~~~~~~~~~~

The abstract is 164.16 x 196.29 um. Its 1,183 signal pins lie on the die edges given in the pin table above, on
M4 on the west and east edges (421 and 515 pins) and on M5 on the south and north edges (205 and 42 pins). VDD and
VSS are eleven M9 straps each. Every layer that the block uses (M1 to M9 and the threshold-voltage layers) is
blocked over the whole die except the keep-out, which runs from (134.16, 166.29) to the north-east corner and holds
no pin and no obstruction on any layer. The macro's size is the full rectangle, and the top must allow the PLL to
overlap that corner. The abstracts of the two revisions must be the same, and make compares them when it builds
revision B.

Release 1.1 moved every pin against release 1.0, whose pins followed the netlist. From release 1.1 the pins are
computed from the port list, the outline and the memories' positions, each bus in bit order on a span of its edge,
and they stay where they are when the netlist changes. The Idrija-CPR specification, section "Pin plan", gives the
spans and their order. ``pins.csv`` is written by the floorplan and committed as ``doc/pins.csv``. After a comment
line that names its generator and the header ``port,edge,layer,x_um,y_um``, it has one row per signal port. The
edge is west, east, south or north, the layer is M4 or M5, and the centre is given in um to three decimals. make
compares each revision's copy with that revision's final layout and fails if a port is missing, listed twice,
unknown to the layout, on another edge or layer, or more than 1 nm from its centre. The result is written to
``reports/pins.rpt``.

Spare cells
~~~~~~~~~~~

From release 1.3 every layout holds 144 clusters of spare cells for later metal-only changes. A cluster has 12
LVT gates (two inverters, two buffers, NAND2, NOR2, AND2, OR2, AO21, OA21, AO22 and XOR2) and a tie cell that
holds their inputs, and no flop. The outputs are open. ``spares.csv`` is written from each hand-off's own final
layout. After a comment line that names its generator and the header ``instance,master,cluster,x,y,used``, it
has one row per spare cell with the lower-left corner in um to three decimals, in the order of the committed
``doc/spares.csv``. The used column is yes for a cell that a metal-only change has connected (22 cells in
revision C) and no for every other. make fails the hand-off if the layout holds no spare cell, lacks a cell of
``doc/spares.csv`` or holds it as another master, or if the cells marked used are not exactly those with an
input off their tie cell. The result, with the number of cells that stand elsewhere than
the committed list says, is written to ``reports/spares.rpt``.

Clock latency and port timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers. The top must therefore clock the
block's pins earlier than its own registers by that arrival, so that registers on both sides of a port see the
same edge. The timing views carry each clock's insertion (the earliest and latest clock path inside the block), and
their port arcs count from the clock pin and include it.

The figures below are those of revision A in runs C8 and C9, whose layouts are the same. They are taken with an ideal edge at the clock pin, inputs
driven by BUFx2_ASAP7_75t_R and outputs loaded with 4 fF. make writes each revision's own figures to
``reports/views.rpt``, and ``scripts/handoff_slacks.sh BUILD reva`` (or ``revb``, ``revc``, or ``fast`` for the fast
grade's build) prints them from there as they are given here.

.. list-table:: Functional mode
   :header-rows: 1

   * - Corner
     - gpu_clk mean register arrival
     - gpu_clk insertion
     - cfg_clk mean register arrival
     - cfg_clk insertion
     - store_data clock-to-output
     - frag_valid setup, hold
   * - SS
     - 261.6 ps
     - 164.3 to 283.7 ps
     - 39.5 ps
     - 37.3 to 41.4 ps
     - 391.0 to 635.0 ps
     - 192.3 ps, 150.4 ps
   * - TT
     - 204.2 ps
     - 118.9 to 220.7 ps
     - 31.2 ps
     - 29.4 to 32.8 ps
     - 291.1 to 454.0 ps
     - 105.5 ps, 134.3 ps
   * - FF
     - 174.7 ps
     - 91.5 to 190.4 ps
     - 26.9 ps
     - 25.3 to 28.3 ps
     - 237.3 to 354.2 ps
     - 57.6 ps, 125.8 ps

.. list-table:: Scan shift mode (same clock arrivals and insertion)
   :header-rows: 1

   * - Corner
     - scan_out clock-to-output
     - scan_in setup, hold
   * - SS
     - 225.9 to 532.0 ps
     - 53.7 ps, 204.1 ps
   * - TT
     - 154.5 to 384.0 ps
     - 31.2 ps, 166.1 ps
   * - FF
     - 114.3 to 305.0 ps
     - 16.4 ps, 143.2 ps

Revision B's clock arrivals and insertion, its scan_out clock-to-output and its scan_in hold are within 0.3 ps
of revision A's. Its views differ in the figures below, which the top level must take from them.

.. list-table:: Revision B where it differs from revision A (runs C8 and C9)
   :header-rows: 1

   * - Corner
     - store_data clock-to-output
     - frag_valid setup, hold
     - scan_in setup
   * - SS
     - 391.0 to 634.5 ps
     - 151.8 ps, 189.0 ps
     - 80.9 ps
   * - TT
     - 291.1 to 453.6 ps
     - 79.4 ps, 157.0 ps
     - 49.3 ps
   * - FF
     - 237.3 to 353.9 ps
     - 41.1 ps, 140.2 ps
     - 29.3 ps

The hold times at the pin are long because the input registers see the clock only after the insertion. Data
launched by top registers that are clocked at the mean arrival, with the budgets' minimum input delay of 0, meets
them.

No port arc passes through a memory, and the port figures do not depend on the memories' models. The earliest
gpu_clk insertion is at the bank memories' clock pins, which are hung early on the tree, and every internal path
into or out of a memory is timed on the memories' typical-only models derated by 10%. Those figures are estimates,
and the views include them in each clock's minimum period. In the view sessions of functional mode the worst setup slack is
+21.9 ps at SS, +176.9 ps at TT and +247.0 ps at FF in revision A, and +23.5, +177.8 and +247.6 ps in revision B.
Revision C's views are revision B's within 0.1 ps in every figure above (run C9): frag_valid's hold at SS is
188.9 ps, its setup at TT 79.5 ps, and the worst setup slack +23.4, +177.9 and +247.6 ps.

Every data input that the block reads has a setup and a hold arc, and gpu_rst_n and cfg_rst_n have a setup arc
only. frag_x[0], frag_x[6], frag_y[0] and frag_y[6] have no arc because the block never reads them, and scan_en and
test_mode have none because they are constant in functional mode. The views also carry combinational arcs from
gpu_rst_n to frag_ready, rate_ready and store_valid, and from cfg_rst_n to reg_ack and reg_rdata. They run
through the test-mode bypass of each reset synchronizer, which test_mode = 0 blocks logically but not for a timer.
In functional mode these five outputs fall when their reset pin falls, asynchronously to every clock, through
the asynchronous clear of the synchronizer's first flops, its live output and the AND gate at each port. The
views do not carry that delay, so the top level must treat that fall as asynchronous to the neighbours' clocks.
The shift views carry the same kinds of arcs. In them the functional inputs also have setup and hold arcs, because the
scan flops keep a check on their data pin that does not depend on the scan enable.

Constraints
~~~~~~~~~~~

func.sdc and shift.sdc hold the block's own constraints with every figure resolved, and can be read without the
sign-off command's port budget procedures. Each port delay refers to one register clock pin whose arrival stands for the mean
register arrival at SS, TT and FF, and the first lines of each file name that pin and its distance from the mean.
In shift mode OpenSTA passes no rising edge through a clock gate whose test enable is held at 1. shift.sdc
therefore refers to a register that no clock gate drives (within 1.1 ps of the mean in every revision, runs C8 and C9). For the same reason OpenSTA leaves the endpoints behind the clock gates untimed in shift mode,
with these files as with the project's own. The timing views of each mode were written from a copy of that mode's file that leaves
the clock ports without a driving cell.

make reads each file into the final netlist with OpenROAD, and requires that every object matches and that
check_setup leaves the same items open as it does with the project's own constraints. Those items are gpu_rst_n and
cfg_rst_n, which are bounded by set_max_delay rather than by an input delay, and in shift mode the endpoints
behind the clock gates.

Fast grade
~~~~~~~~~~

The fast grade (idrija_cpr_fast) runs gpu_clk at 0.90 ns and drops into the same place as revision A: the same
outline, memory positions, pins and pin list, the same ports, modes and scan chains, and the same behaviour
at the ports cycle for cycle within each clock domain. It is held to the second stepping's 10 ps of hold
uncertainty and 100 ps of data transition. Its port budgets are each interface's share of the shorter period:
315 ps for the fragment inputs, frag_ready and rate_ready, 450 ps for the rate fill inputs and 405 ps for the
tile store, while the register port and the shift ports keep 4 ns. The top level must therefore hold the same
shares of 0.9 ns on its side.

``make handoff`` run with ``GRADE=fast`` (and ``make signoff``, after revisions A and B) writes the fast grade's
views to ``build/fast/handoff/fast/`` under the same names as revision A's: the GDS, the abstract, the functional
and shift Liberty at SS, TT and FF (each corner in a session of its own), the netlist, the extraction of each
corner, the two constraint files at 0.9 ns, the pin list and the spare list. The abstract's outline and pins must equal revision
A's, and the pin list doc/pins.csv, or the target fails. The top level swaps the grade's views for revision A's
(or B's) without moving the block or its wires. A set written through the register port reaches the gpu side in
the same number of cfg_clk cycles at either grade, and the reset rules of this document hold for both.

Revision C
~~~~~~~~~~

Revision C (release 1.4) is the third stepping of the base product, a metal-only change on revision B's routed
database. It changes one rule of the function: while the applied CTRL.RATE_ENABLE is 0, COMBINE.MODE 1
(replace) and 2 (min) resolve every coarse pixel at 1x1, as the graphics APIs do without a rate image, where
revisions A and B shade at the draw rate. The Idrija-CPR specification, section "Revision C", gives the rule.
Nothing else changes for the top level: the outline, pins, pin list, ports, modes, scan chains, clock tree,
constraints and port budgets are revision B's, and so are the duties below. A driver that wants revision B's
behaviour with the rate image disabled selects keep (mode 0) instead.

``make handoff-revc``, which ``make signoff`` runs after revision C's sign-off, writes its views to
``build/handoff/revc/`` under the names of revision B's, and fails unless its abstract is the same as revision
B's. Its spare list marks the 22 cells that the change uses. The timing views differ from revision B's only on
the frag_rate inputs, which now pass a buffer and an AND function of the spare cells on their way to the same
registers.

Revision D
~~~~~~~~~~

Revision D (release 1.5) is the fourth stepping of the base product, a full-layer stepping that drops into the
place of revisions A to C. It has the same outline, keep-out, pins and pin list, the same ports, scan ports and
modes, and the same port budgets and supply pins. Its function is revision C's, with the kill term in the RTL,
so a driver that wants revision B's behaviour with the rate image disabled selects keep (mode 0), as for
revision C. It is held to the second stepping's 10 ps of hold uncertainty and 100 ps of data
transition.

Power is what changes for the top level. Every memory clock pin runs only in the cycles in which its memory is
written or read (Idrija-CPR specification, section "Revision D"), and the block draws 87.4 mW at TT on the
workload (an estimate on the memories' typical-only views, run D2), against 141.1 mW for revisions A to C (run
C9) and the specification's goal of at most 105 mW. The grid's drop is counted as before, with each memory at
its specified power, and falls from 2.00% to 1.13% of the supply. Revision D is a new layout, so its scan chain order, clock insertion and port arcs are its own, and the
top level must take them from its views. ``scripts/handoff_slacks.sh build/revd revd`` prints them. In func mode
gpu_clk's mean register arrival is 271.9 ps at SS, 211.7 ps at TT and 180.7 ps at FF (insertion 180.7 to
296.1 ps at SS), and the view sessions' worst setup slack is +21.3, +166.7 and +243.4 ps (run D2's layout).

``make GRADE=revd handoff``, after revision D's sign-off and once revision A's views are there, writes its
views to ``build/revd/handoff/revd/`` with the file names of the table above: the layout ``revd.gds``, the
abstract, the functional and shift Liberty at SS, TT and FF (each corner in a session of its own), the netlist,
the extraction of each corner, the two constraint files with revision B's figures, the pin list and the spare
list.
The target fails unless the abstract's outline and pins equal revision A's and the pin list equals
doc/pins.csv. The spare list marks no cell as used, because the change that revision C made in spare cells is
part of revision D's RTL.

Duties of the top level
-----------------------

- Hold each reset low for at least 8 cycles of its own clock with the clock running, and keep test_mode and
  scan_en at 0 in functional operation.
- Hold frag_valid and the beat stable until it is accepted, and end every tile with a frag_store beat.
- Send one rate record for every tile, in tile order, whether the rate image is enabled or not. After a gpu
  reset, start again with the record of the next tile that the export will send, and let the export drop the
  rest of a tile that the reset cut.
- Write the registers before the tiles that must use them, and wait for STATUS.PENDING = 0 before sending those
  tiles.
- Let the store sink discard a tile that ends without store_last because of a gpu reset. It may hold store_ready
  low at any time.
- Keep the north-east corner for the PLL, route no signals across the block, and budget the top's own drop to
  the block's supply pins.
