# Idrija-CPR

Idrija-CPR is the variable-rate-shading coarse-pixel resolve unit of a mobile GPU. It accepts up
to two coarse quads a cycle from the shader export, combines each quad's draw rate with the
screen-space rate image, expands every coarse pixel into its 1x1 to 4x4 footprint, merges the
fine pixels into 16 banks of tile memory and streams each finished 64x64 tile out as 256 beats
of 512 bits. It runs on gpu_clk at 1.0 GHz with a register port on cfg_clk at 100 MHz, and is
implemented flat in ASAP7 with 18 memories. Revision A signs off at the base targets; revision B
is a hold and transition ECO on revision A's routed database, in the same outline and pins. The
fast grade (idrija_cpr_fast) is a second product of the same sources with gpu_clk at 0.90 ns
(1.11 GHz), again in the same outline and pins. The design is described in [doc/specification.rst](doc/specification.rst), its ports and registers
in [doc/interface.rst](doc/interface.rst), and the notes for the GPU top level, with the
hand-off views, in [doc/integration.rst](doc/integration.rst).

<img src="doc/img/layout_final.png" width="300" alt="routed layout of revision A">

The picture is revision A's routed layout from the release run C8 (commit 7593633), drawn by flow/picture.tcl and reduced to 64 colours: the placed cells coloured by unit (fragment input and rate green, expander blue, crossbar magenta, merge red, bank logic yellow, store dark green, cfg purple, as the legend under the die says), the 144 spare clusters as cyan dots, the memories grey (the bank field in two double columns in the east half, the rate memories near the south edge), the keep-out in the north-east corner, and the signal wires on M2 to M7 faint.

## Status

Release 1.3. Revisions A and B at 1.0 GHz and the fast grade (idrija_cpr_fast, gpu_clk 0.90 ns) are built again with spare cells in every layout, in the same outline, memory columns and pins: `make signoff RECORD=1` on a clean checkout of commit 7593633 (run C8; the release commit adds documents and run records only) gave SIGNOFF PASS for revision A (28 checks passed), revision B (29) and the fast grade (28), all of the project's own checks and steps passed (`signoff: 31 passed, 0 failed`), revision B was proved equal to revision A and left every spare cell where revision A placed it, and the pin lists of all three equal doc/pins.csv. It took 6,303 s (105 minutes), with the fast grade's part beside revision A's and B's, eight threads for each flow and four for each sign-off run. `signoff run --release` on the same build, each configuration with its own output folder, gave SIGNOFF PASS for revision A (29 checks, the record check among them), revision B (30 checks) and the fast grade (29 checks). The figures below come from that run.

What changed against release 1.2 (commit 7b30f56, run C7), and why:

- Spare cells. A taped-out block changes later in metal only, so every layout now carries 144 clusters of spare gates (two inverters, two buffers, NAND2, NOR2, AND2, OR2, AO21, OA21, AO22, XOR2, all LVT, and a tie cell; no flop). A stage after global placement places them where the planned list doc/spares.csv puts them, on a 15 um grid that is twice as dense over the west band and the centre, holds them and marks them dont_touch; revision B's ECO and every repair leave them in place. The floorplan and scan check compares every layout's spares with the list (seen to fail with one spare removed or moved), and the hand-off carries each layout's own list (run S3, doc/specification.rst section "Spare cells").
- Rate memories on a gcell boundary. Release 1.2's last global routes ended one track from overflow, and with the spare cells in, the fast grade's overflowed by two tracks at rate memory 1's top edge, which lay inside a row of the global router's 0.57 um gcells and took part of its tracks. The rate memories now stand 4.32 um higher, with their top edge on a gcell boundary, and no pin moves. Both grades keep one reserve (25% on M2 to M5, 10% on M6 and M7), and `make route-margin` measures how much more the last global route takes (run R7).
- Centre stages. Holding the expander, the crossbar's C3 and C4 registers and the merge by placement regions cost setup and overflow in every form tried, since the placer's regions are fences that keep all other cells out (run P3). The stages are not held; the place stage reports each stage's median position and the runs table records them for each grade.
- Smaller faults. Revision B's stamp hashes the sign-off SPEFs without their date line, so a later `signoff run --release` no longer makes `make revb` redo the ECO. The integration notes give the release run's view-session figures. The layout picture shows the cells coloured by unit with the spare clusters marked. The design checks report the spare cells and the final utilization. `make signoff` runs the fast grade's part beside revision A's and B's.
- Mutant check. The sign-off command now proves mutant 20 within its CPU limit (5.2 and 5.8 s, run M2) and says that nothing fails under the pending row, so signoff/pending is removed; the project's own proof of mutant 20 stays in `make signoff`.

Release 1.2 stays buildable and signed off from commit 7b30f56 (run C7), release 1.1.1 from d2c8cf4, release 1.1 from ea6b84f, and release 1.0 from 68998ea.

Spare cells and routing margin in run C8:

| Layout | Spare cells | Spare area, share of cell area | Final utilization | Routing margin |
|---|---|---|---|---|
| Revision A | 1,872 in 144 clusters, all at their planned places | 174.3 um2, 1.61% of 10,854.6 um2 | 52.90% | 0 points: the last global route ends clean at the reserve and overflows by 7 tracks at one point more, at rate memory 1's top corners and just east of it |
| Revision B | the same 1,872, untouched by the ECO | 174.3 um2, 1.60% of 10,901.8 um2 | 53.06% | (revision A's routes) |
| Fast grade | the same 1,872 at the same places | 174.3 um2, 1.45% of 11,997.2 um2 | 56.63% | under one point: the stage's route ends clean, and a second route at the same reserve overflows by 2 tracks on M6 over rate memory 1 |

What stays open, each written down in the records: the centre stages are not held by the floorplan (run P3); the routing margin is 0 points in revision A and under one point in the fast grade against the aim of 5 points, and revision A's first global route, before repair, ends with one track over at the rate record's rows (run R7); the setup margins at SS are +13.5 ps (revision A) and +9.2 ps (fast grade), 7 to 8 ps less than in release 1.2 with the same netlists (run C8); seven mutants survive that no test kills (tb/README.rst); the two reset sweeps are not among the bench check's runs and do not count at a release, because the design description holds at most twelve runs; the memories' figures rest on their typical-only views and are estimates; and revision C (the metal-only functional change) has only its function sources: after the release commit, eco/ holds its patches to copies of the RTL, the reference model, the generator and the testbench, and tests/cases_revc its changed and new scenarios, which `make revc-sim T=NAME` plays on revision C's RTL and `make revc-sim-b T=NAME` on revision B's (rate_ring, reset_both_sweep and rate_off fail on B and pass on C; `make ci` checks both and that the scenarios match their generator). A first metal-only ECO (`make revc`, flow/revc_eco.tcl) rewires 22 spare cells on revision B's final database in under 30 s, routes the 41 touched nets on M2 to M4 with no router marker, and changes no component and no wire or via on M6 to M9 (scripts/mask_compare.py, run E3). `signoff run signoff/idrija_cpr_revc.toml` on it passed 29 checks (frozen with the base layers and V5 to M9, equivalence with the patched RTL's netlist, LVS, DRC, electrical, bench, mutants, gate simulation) and failed only the record check, since runs/signoff.csv has no row for revision C yet; the own proof of C against B, the own checks, the hand-off and the release are not started.

| Target | Limit, revisions A and B | Revision A | Revision B | Limit, fast grade | Fast grade | Run |
|---|---|---|---|---|---|---|
| Sign-off verdict (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | C8 |
| gpu_clk setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 at 1.0 ns | +13.5 ps (TT +172.8 ps, FF +245.8 ps; shift +336.5 ps) | +14.6 ps (TT +173.9 ps, FF +244.2 ps; shift +337.2 ps) | WNS >= 0 at 0.9 ns | +9.2 ps (TT +142.0 ps, FF +211.5 ps; shift +334.7 ps) | C8 |
| Hold at SS and FF, both modes | WNS >= 0 at 5 ps uncertainty (A), 10 ps (B) | SS +30.3 ps, FF +6.7 ps | SS +26.3 ps, FF +4.6 ps | 10 ps uncertainty | SS +30.6 ps, FF +5.3 ps | C8 |
| Max transition, data | 150 ps (A), 100 ps (B) | no pin over, every corner and mode (worst 128.2 ps at SS) | no pin over 100 ps, every corner and mode (worst 94.7 ps at SS) | 100 ps | no pin over 100 ps, every corner and mode (worst 93.0 ps at SS) | C8 |
| Clock transition at every clock pin (own check) | 60 ps, every corner and mode (aim 57 ps at SS) | worst 53.6 ps at SS, 48.0 ps at TT, 47.8 ps at FF | worst 53.5 ps at SS, 47.9 ps at TT, 47.9 ps at FF | 60 ps (aim 57 ps at SS) | worst 51.2 ps at SS, 42.6 ps at TT, 39.7 ps at FF | C8 |
| Memory clock lead at SS and FF (tree stage) | about 43 ps at SS for 10 ps of hold slack at FF | 46.6 ps or more at SS, 23.2 ps or more at FF | same tree (frozen) | the same | 49.2 ps or more at SS, 30.7 ps or more at FF | C8 |
| Static IR drop per rail | 3% (21 mV) | 2.00% (14.0 mV) | 2.00% (14.0 mV) | 3%, memories at 1.67 and 1.11 mW | 2.22% (15.5 mV) | C8 |
| Global-route overflow before detailed routing | none | none in the last global route; the first, before repair, 1 track | (ECO routes incrementally) | none | none in either global route | C8 |
| Routing margin (`make route-margin`) | aim 5 points of extra reserve on M2 to M5 | 0 points (7 tracks at +1 point, rate memory 1) | (A's routes) | aim 5 points | under 1 point (a second route at the reserve: 2 tracks on M6 over rate memory 1) | C8 |
| Router and DRC markers, LVS | none beyond a stock block's | 0 router, 0 DRC, LVS clean | 0 router, 0 DRC, LVS clean | the same | 0 router, 0 DRC, LVS clean | C8 |
| Fill, drain, latency of the workload | 128, 256 and 12 cycles | 128, 256, 12 | same RTL | 128 and 256 cycles | 128, 256, 12 | C8 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 (seven survivors, tb/README.rst) | same RTL | the same | 26 of 30, 17 of 20 (the same survivors) | C8 |
| Coverage | 90% of lines and branches | 100% lines, 98.8% branches | same RTL | the same | same RTL | C8 |
| Cells | about 50,000 (requirements' estimate) | 54,550 after synthesis, 76,398 placed | 77,059 placed | at most 100,000 | 55,821 after synthesis, 86,593 placed | C8 |
| Spare cells (own check) | about 1.5% of cell area, no flop | 1,872 cells in 144 clusters, 174.3 um2, 1.61% of 10,854.6 um2, all where doc/spares.csv puts them | the same 1,872 cells, untouched, 1.60% | the same | the same 1,872 cells, 1.45% of 11,997.2 um2 | C8 |
| Die and utilization | at most 32,230 um2 (release 1.0's outline) | 164.16 x 196.29 um, 32,223 um2, fixed; start 45.93% (45% to 47% allowed), final 52.90% | same outline and pins (frozen, pin list compared); final 53.06% | at most 32,230 um2 | the same outline; start 46.37% (45% to 48% allowed), final 56.63% | C8 |
| Pins | bit order on the spans of the specification | 1,183 pins where doc/pins.csv puts them, 15 buses in bit order | the same pins | the same pins | the same 1,183 pins, pin list and abstract pins equal to revision A's | C8 |
| Power, workload at TT | none | 141.1 mW, 120.1 of it in the memories (estimate) | 141.1 mW (estimate) | none | 157.6 mW, 133.2 of it in the memories (estimate) | C8 |
| SLVT share (own check) | at most 35% of cells | 1.2% (918 of 76,398) | 1.2% (918 of 77,059) | at most 35% | 1.3% (1,138 of 86,593) | C8 |
| Hold buffers (own check) | under 10% of cell area | 2.05% (3,564 cells) | 2.09% (3,667 cells) | under 10% | 2.61% (5,117 cells) | C8 |
| Scan chains (own checks) | about 700 flops at most, all shift | 20 chains, the longest 612; shift passes through all | the same chains; shift passes through all | the same | the same 20 chains; shift passes through all | C8 |
| Instances touched by the ECO | at most 3% of A's placed cells | estimate 2.56% | 1,327 (1.74%): 661 added, 573 resized, 93 moved, 0 removed; spares untouched | (no ECO) | (no ECO) | C8 |
| Revision B equal to revision A | proved | (reference) | proved register by register (make equiv-revb), and the command's own equiv passes | (own netlist) | the command's equiv passes | C8 |

The utilization figures are the sign-off command's (cells, taps and memories over the core); the design checks, which leave the taps out, read 52.31%, 52.46% and 56.03%.

The runs are recorded in [runs/README.rst](runs/README.rst); runs/signoff.csv holds the main
figures of all three configurations as the sign-off command recorded them.

## Building and testing

The test command is `make ci`. It runs the reference model's self-test, checks that the
scenario files (and revision C's) match their generator, plays revision C's changed scenarios on revision C's and
revision B's RTL, runs the sign-off command's lock, design, bench, mutants
and coverage checks, the fast grade's lock, design and bench checks, takes the design through synthesis, floorplan, scan flop swap, power grid,
global placement and scan stitching, holds the placed design to the floorplan and scan targets,
proves the placed netlist equal to the RTL, and runs the early sign-off on the placed design. It
ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds revision A from a clean checkout to GDS (synthesis, floorplan, spare cells, clock trees, routing, the repair stage, fill and the stream), runs the sign-off command and the project's own checks on it, builds revision B from revision A's final database and sign-off extraction (`make revb`), runs the sign-off command on revision B's configuration, proves revision B's netlist equal to revision A's (`make equiv-revb`), repeats the own checks on revision B, builds the hand-off views of both (`make handoff`) and measures revision A's routing margin (`make route-margin`). Beside these, in a second process with its own log (build/checks/fast_steps.log), it builds the fast grade (`make GRADE=fast final`), signs it off, repeats the own checks, builds its hand-off once revision A's is there, measures its margin and runs the own proof of mutant 20 (`make mutant-proof`). It ends by comparing the pin lists of all three with doc/pins.csv. Revision A's steps also prove the ready group's change equal to release 1.1's RTL (`make equiv-release`) and play the two reset sweeps in the simulator at each grade's period. Any flow target takes `GRADE=fast` to build the fast grade in build/fast. The own checks are the floorplan and scan check (with the pin order, the pin list and the spare list), a scan shift through every chain, a four-state reset check, the SLVT share, hold-buffer area, spare cells and outline, the clock slew at every clock pin in every corner and mode, and the ECO estimate. `make signoff RECORD=1` also records the main figures in runs/signoff.csv. Other targets: `make bench`, `make sim
T=NAME` (one scenario in the four-state simulator), `make mutant-proof MUTANT=N` (the own sequential proof of mutant 20, or of mutant 33 as its test), `make cases` (regenerates `tests/cases`),
`make model` (the protocol models; needs the Debian package rumur), `make spare-list` (writes doc/spares.csv from the floorplan), `make route-margin`, `make synth`, `make place`,
`make stitch`, `make final`, `make repair`, `make revb`, `make handoff`, `make equiv`, `make
picture`. Every stage writes under `build/`, and reruns only when the content of its inputs
changes.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off:
only SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and equivalence
use the team's tools, which are named with their versions and the steps they run in
[tools/README.rst](tools/README.rst). OpenROAD runs the project's own layout checks and draws the
layout picture, which ImageMagick (`magick`) reduces to 64 colours, KLayout streams the GDS, Verilator runs the bench inside the sign-off command and
the scan shift simulation, and Python 3 runs the reference model and the scenario generator. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/macros/ holds the memories' behavioural models |
| tb/ | the self-checking scenario testbench, and the scan shift and reset benches |
| tests/ | tests/cases (generated scenarios), tests/cases_revc (revision C's changed and new scenarios) and tests/gen (the generator and the model's self-test) |
| model/ | the Python reference model and the Murphi protocol models |
| constraints/ | one SDC for each mode, func and shift |
| eco/ | revision B's changes to the constraints, and revision C's changes to copies of the RTL, model, generator and testbench, as patches |
| flow/ | floorplan, scan, power grid, placement, clock tree, routing, repair and ECO, fill, stream and hand-off scripts |
| scripts/ | the landing and sign-off steps and the project's own checks |
| signoff/ | the sign-off configurations of both revisions and the fast grade, and the locked limits |
| doc/ | specification, interface, integration notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | the tool include, the synthesis script, the router's own options and the equivalence job |
