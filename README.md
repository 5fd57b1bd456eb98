# Idrija-CPR

Idrija-CPR is the variable-rate-shading coarse-pixel resolve unit of a mobile GPU. It accepts up
to two coarse quads a cycle from the shader export, combines each quad's draw rate with the
screen-space rate image, expands every coarse pixel into its 1x1 to 4x4 footprint, merges the
fine pixels into 16 banks of tile memory and streams each finished 64x64 tile out as 256 beats
of 512 bits. It runs on gpu_clk at 1.0 GHz with a register port on cfg_clk at 100 MHz, and is
implemented flat in ASAP7 with 18 memories. Revision A signs off at the base targets; revision B
is a hold and transition ECO on revision A's routed database, in the same outline and pins, and
revision C a metal-only functional change on revision B's, in spare cells. The
fast grade (idrija_cpr_fast) is a second product of the same sources with gpu_clk at 0.90 ns
(1.11 GHz), again in the same outline and pins. The design is described in [doc/specification.rst](doc/specification.rst), its ports and registers
in [doc/interface.rst](doc/interface.rst), and the notes for the GPU top level, with the
hand-off views, in [doc/integration.rst](doc/integration.rst).

<img src="doc/img/layout_final.png" width="300" alt="routed layout of revision A">

The picture is revision A's routed layout from the release run C9 (commit 221dab8), drawn by flow/picture.tcl and reduced to 64 colours: the placed cells coloured by unit (fragment input and rate green, expander blue, crossbar magenta, merge red, bank logic yellow, store dark green, cfg purple, as the legend under the die says), the 144 spare clusters as cyan dots, the memories grey (the bank field in two double columns in the east half, the rate memories near the south edge), the keep-out in the north-east corner, and the signal wires on M2 to M7 faint. Revision C's layout differs from revision B's only in the wiring of 22 spare cells at the west edge and in the south-west corner.

## Status

Release 1.4. Revisions A and B at 1.0 GHz, revision C (the metal-only functional change on revision B) and the fast grade (idrija_cpr_fast, gpu_clk 0.90 ns) are built in the same outline, memory columns and pins: `make signoff RECORD=1` on a clean checkout of commit 221dab8 (run C9; the later commits add a report target, the mask comparison's layer line, documents and run records) gave SIGNOFF PASS for revision A (28 checks passed), revision B (29), revision C (29) and the fast grade (28), and all of the project's own checks and steps passed (`signoff: 42 passed, 0 failed`). Revision B was proved equal to revision A, revision C equal to its patched RTL's netlist (the sign-off command's equivalence) and to revision B wherever its kill term is false (`make equiv-revc`), and the pin lists of all four equal doc/pins.csv. It took 6,102 s (102 minutes), with the fast grade's part beside revision A's, revision C's part beside revision B's, eight threads for each flow and four for each sign-off run, at most two sign-off runs at once. `signoff run --release` on the same build, each configuration with its own output folder, gave SIGNOFF PASS for revision A (29 checks, the record check among them), revision B (30 checks), revision C (30 checks) and the fast grade (29 checks); revision C's ran beside revision B's, and the fast grade's beside revision A's. The figures below come from that run.

What changed against release 1.3 (commit ffea23a, run C8), and why:

- Revision C. The graphics APIs treat a missing rate image as an image of 1x1 entries and still run the combiner, but revisions A and B bypass the combiner when CTRL.RATE_ENABLE is 0, so a draw without a rate image under COMBINE.MODE replace or min is shaded at its draw rate. Revision C shades it at 1x1: a kill term, decoded from the applied RATE_ENABLE and all three MODE bits, forces the eight frag_rate bits to 0 where they enter (Idrija-CPR specification, section "Revision C"). The change is a patch in eco/ to copies of the RTL, the reference model, the generator and the testbench, so the released sources and revisions A and B stay as they were. `make revc` makes it in metal only on revision B's final database: 22 spare cells rewired and 41 nets routed on M2 to M4, with no cell added, removed, moved or resized (runs T1 and E3).
- Own equivalence of revision C. `make equiv-revc` proves revision C's final netlist equal to revision B's wherever the kill term is false, with the draw rate a don't-care in revision B's netlist while the kill term holds; a copy whose decode also takes modes 5 and 6 is found not equivalent, and `make signoff` checks both (run E4).
- Own checks and hand-off of revision C. The floorplan check takes the list of spare cells that the ECO used and fails on any other connected spare; every hand-off's spare list gains a used column; `make handoff-revc` delivers revision C's views with an abstract equal to revision B's (run E4).
- Sign-off steps. `make signoff` runs revision C's part beside revision B's, with at most two sign-off runs at once, and each make call hashes its stamps into a file of its own, since two parts share one build folder. `make ci` also runs the sign-off command's lock, design and bench checks on revision C's configuration.

Release 1.3 stays buildable and signed off from commit ffea23a (run C8), release 1.2 from 7b30f56 (run C7), release 1.1.1 from d2c8cf4, release 1.1 from ea6b84f, and release 1.0 from 68998ea.

Revision C's change in run C9:

| Item | Revision C |
|---|---|
| Spare cells used | 22 of 1,872: cluster 001 (AND2, XOR2, NAND2, BUFx4: the decode), 064 and 070 (AND2, AO21, OA21, AO22 as the eight AND functions, and BUFx2, BUFx4), 059 and 075 (BUFx2, BUFx4 on the ports), 026 and 042 (BUFx4 repeaters on the inverted kill) |
| Cells added, removed, moved or resized | none, fill included (the sign-off command's frozen check: placement and base layers unchanged) |
| Nets routed again | the 41 nets that the change touches, on M2 to M4; 45 nets differ from revision B's in all |
| Layers with a changed wire or via | M1 to M5 and V1 to V4; V5 to M9 are revision B's (frozen check) |
| Setup at SS from frag_rate (`make revc-ready-slack`) | ready_q +197.2 to +109.5 ps, wait_q +179.7 to +92.0 ps, c0_q +216.3 to +128.6 ps (revision B to C) |
| Equivalence | equal to the patched RTL's netlist (sign-off command); equal to revision B where the kill term is false (`make equiv-revc`) |

What stays open, each written down in the records: the centre stages are not held by the floorplan (run P3); the routing margin is 0 points in revision A and under one point in the fast grade against the aim of 5 points, and revision A's first global route, before repair, ends with one track over at the rate record's rows (run R7); the setup margins at SS are +13.5 ps (revision A) and +9.2 ps (fast grade) (run C8, the same in C9); seven mutants survive that no test kills (tb/README.rst); the two reset sweeps and revision C's rate_off are not among the bench check's runs and do not count at a release, because the design description holds at most twelve runs; the memories' figures rest on their typical-only views and are estimates; revision C's routing moved neighbours' wires on M1 to M5, so "every other wire held" holds from V5 up only. Run T1's reading of revision B's frag_rate slack (+491.3 ps or more) overstated the room by about 310 ps: `make revc-ready-slack`, whose session gives the sign-off command's worst path exactly (frag_y[9] to wait_q, +14.6 ps in revision B), reads +179.7 ps or more, and the change still leaves +92.0 ps.

| Target | Limit, revisions A to C | Revision A | Revision B | Revision C | Limit, fast grade | Fast grade | Run |
|---|---|---|---|---|---|---|---|
| Sign-off verdict (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | C9 |
| gpu_clk setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 at 1.0 ns | +13.5 ps (TT +172.8 ps, FF +245.8 ps; shift +336.5 ps) | +14.6 ps (TT +173.9 ps, FF +244.2 ps; shift +337.2 ps) | +16.0 ps (TT +175.7 ps, FF +244.9 ps; shift +336.8 ps) | WNS >= 0 at 0.9 ns | +9.2 ps (TT +142.0 ps, FF +211.5 ps; shift +334.7 ps) | C9 |
| Hold at SS and FF, both modes | WNS >= 0 at 5 ps uncertainty (A), 10 ps (B, C) | SS +30.3 ps, FF +6.7 ps | SS +26.3 ps, FF +4.6 ps | SS +26.3 ps, FF +5.0 ps | 10 ps uncertainty | SS +30.6 ps, FF +5.3 ps | C9 |
| Max transition, data | 150 ps (A), 100 ps (B, C) | no pin over, every corner and mode (worst 128.2 ps at SS) | no pin over 100 ps, every corner and mode (worst 94.7 ps at SS) | no pin over 100 ps, every corner and mode (worst 94.7 ps at SS) | 100 ps | no pin over 100 ps, every corner and mode (worst 93.0 ps at SS) | C9 |
| Clock transition at every clock pin (own check) | 60 ps, every corner and mode (aim 57 ps at SS) | worst 53.6 ps at SS, 48.0 ps at TT, 47.8 ps at FF | worst 53.5 ps at SS, 47.9 ps at TT, 47.9 ps at FF | worst 53.5 ps at SS, 47.9 ps at TT, 47.9 ps at FF | 60 ps (aim 57 ps at SS) | worst 51.2 ps at SS, 42.6 ps at TT, 39.7 ps at FF | C9 |
| Memory clock lead at SS and FF (tree stage) | about 43 ps at SS for 10 ps of hold slack at FF | 46.6 ps or more at SS, 23.2 ps or more at FF | same tree (frozen) | same tree (frozen) | the same | 49.2 ps or more at SS, 30.7 ps or more at FF | C9 |
| Static IR drop per rail | 3% (21 mV) | 2.00% (14.0 mV) | 2.00% (14.0 mV) | 2.00% (14.0 mV) | 3%, memories at 1.67 and 1.11 mW | 2.22% (15.5 mV) | C9 |
| Global-route overflow before detailed routing | none | none in the last global route; the first, before repair, 1 track | (ECO routes incrementally) | (ECO routes its 41 nets incrementally) | none | none in either global route | C9 |
| Routing margin (`make route-margin`) | aim 5 points of extra reserve on M2 to M5 | 0 points (7 tracks at +1 point, rate memory 1) | (A's routes) | (A's routes) | aim 5 points | under 1 point (a second route at the reserve: 2 tracks on M6 over rate memory 1) | C9 |
| Router and DRC markers, LVS | none beyond a stock block's | 0 router, 0 DRC, LVS clean | 0 router, 0 DRC, LVS clean | 0 router, 0 DRC, LVS clean | the same | 0 router, 0 DRC, LVS clean | C9 |
| Fill, drain, latency of the workload | 128, 256 and 12 cycles | 128, 256, 12 | same RTL | 128, 256, 12 (revision C's RTL) | 128 and 256 cycles | 128, 256, 12 | C9 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 (seven survivors, tb/README.rst) | same RTL | 26 of 30, 17 of 20 (revision C's RTL, the same survivors) | the same | 26 of 30, 17 of 20 (the same survivors) | C9 |
| Coverage | 90% of lines and branches | 100% lines, 98.8% branches | same RTL | 100% lines, 98.8% branches (revision C's RTL) | the same | same RTL | C9 |
| Cells | about 50,000 (requirements' estimate) | 54,550 after synthesis, 76,398 placed | 77,059 placed | 54,573 after synthesis of the patched RTL; 77,059 placed (B's) | at most 100,000 | 55,821 after synthesis, 86,593 placed | C9 |
| Spare cells (own check) | about 1.5% of cell area, no flop | 1,872 cells in 144 clusters, 174.3 um2, 1.61% of 10,854.6 um2, all where doc/spares.csv puts them | the same 1,872 cells, untouched, 1.60% | the same 1,872 cells in place; 22 used (run C9 table above), every other on its tie cell | the same | the same 1,872 cells, 1.45% of 11,997.2 um2 | C9 |
| Die and utilization | at most 32,230 um2 (release 1.0's outline) | 164.16 x 196.29 um, 32,223 um2, fixed; start 45.93% (45% to 47% allowed), final 52.90% | same outline and pins (frozen, pin list compared); final 53.06% | B's outline, pins and cells (frozen); final 53.06% | at most 32,230 um2 | the same outline; start 46.37% (45% to 48% allowed), final 56.63% | C9 |
| Pins | bit order on the spans of the specification | 1,183 pins where doc/pins.csv puts them, 15 buses in bit order | the same pins | the same pins | the same pins | the same 1,183 pins, pin list and abstract pins equal to revision A's | C9 |
| Power, workload at TT | none | 141.1 mW, 120.1 of it in the memories (estimate) | 141.1 mW (estimate) | 141.1 mW (estimate) | none | 157.6 mW, 133.2 of it in the memories (estimate) | C9 |
| SLVT share (own check) | at most 35% of cells | 1.2% (918 of 76,398) | 1.2% (918 of 77,059) | 1.2% (918 of 77,059) | at most 35% | 1.3% (1,138 of 86,593) | C9 |
| Hold buffers (own check) | under 10% of cell area | 2.05% (3,564 cells) | 2.09% (3,667 cells) | 2.09% (3,667 cells) | under 10% | 2.61% (5,117 cells) | C9 |
| Scan chains (own checks) | about 700 flops at most, all shift | 20 chains, the longest 612; shift passes through all | the same chains; shift passes through all | the same chains; shift passes through all | the same | the same 20 chains; shift passes through all | C9 |
| Instances touched by the ECO | at most 3% of A's placed cells | estimate 2.56% | 1,327 (1.74%): 661 added, 573 resized, 93 moved, 0 removed; spares untouched | 22 spare cells rewired; 0 added, removed, moved or resized | (no ECO) | (no ECO) | C9 |
| Revision B equal to revision A, C to B where the kill term is false | proved | (reference) | proved register by register (make equiv-revb), and the command's own equiv passes | equal to the patched RTL's netlist (the command's equiv) and to revision B where the kill term is false (make equiv-revc) | (own netlist) | the command's equiv passes | C9 |

The utilization figures are the sign-off command's (cells, taps and memories over the core); the design checks, which leave the taps out, read 52.31% (A), 52.46% (B and C) and 56.03% (fast grade).

The runs are recorded in [runs/README.rst](runs/README.rst); runs/signoff.csv holds the main
figures of all four configurations as the sign-off command recorded them.

## Building and testing

The test command is `make ci`. It runs the reference model's self-test, checks that the
scenario files (and revision C's) match their generator, plays revision C's changed scenarios on revision C's and
revision B's RTL, runs the sign-off command's lock, design, bench, mutants
and coverage checks, the lock, design and bench checks of the fast grade and of revision C, takes the design through synthesis, floorplan, scan flop swap, power grid,
global placement and scan stitching, holds the placed design to the floorplan and scan targets,
proves the placed netlist equal to the RTL, and runs the early sign-off on the placed design. It
ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds revision A from a clean checkout to GDS (synthesis, floorplan, spare cells, clock trees, routing, the repair stage, fill and the stream), runs the sign-off command and the project's own checks on it, builds revision B from revision A's final database and sign-off extraction (`make revb`), runs the sign-off command on revision B's configuration, proves revision B's netlist equal to revision A's (`make equiv-revb`), repeats the own checks on revision B, builds the hand-off views of both (`make handoff`) and measures revision A's routing margin (`make route-margin`). Once revision B's ECO is built, a third process (build/checks/revc_steps.log) builds revision C's patched sources and reference netlist, makes the metal-only ECO (`make revc`), signs it off, proves it equal to revision B where the kill term is false and sees that proof fail on a bad decode (`make equiv-revc`), repeats the own checks with the list of spare cells used, and builds its hand-off (`make handoff-revc`) once revision B's is there. At most two sign-off runs go at once. Beside these, in a second process with its own log (build/checks/fast_steps.log), it builds the fast grade (`make GRADE=fast final`), signs it off, repeats the own checks, builds its hand-off once revision A's is there, measures its margin and runs the own proof of mutant 20 (`make mutant-proof`). It ends by comparing the pin lists of all four layouts with doc/pins.csv. Revision A's steps also prove the ready group's change equal to release 1.1's RTL (`make equiv-release`) and play the two reset sweeps in the simulator at each grade's period. Any flow target takes `GRADE=fast` to build the fast grade in build/fast. The own checks are the floorplan and scan check (with the pin order, the pin list and the spare list), a scan shift through every chain, a four-state reset check, the SLVT share, hold-buffer area, spare cells and outline, the clock slew at every clock pin in every corner and mode, and the ECO estimate. `make signoff RECORD=1` also records the main figures in runs/signoff.csv. Other targets: `make bench`, `make sim
T=NAME` (one scenario in the four-state simulator), `make mutant-proof MUTANT=N` (the own sequential proof of mutant 20, or of mutant 33 as its test), `make cases` (regenerates `tests/cases`),
`make model` (the protocol models; needs the Debian package rumur), `make spare-list` (writes doc/spares.csv from the floorplan), `make route-margin`, `make synth`, `make place`,
`make stitch`, `make final`, `make repair`, `make revb`, `make handoff`, `make equiv`, `make
picture`, and for revision C `make revc`, `make equiv-revc`, `make handoff-revc`, `make revc-ready-slack` and `make revc-sim T=NAME`. Every stage writes under `build/`, and reruns only when the content of its inputs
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
| signoff/ | the sign-off configurations of revisions A, B and C and the fast grade, and the locked limits |
| designs/ | revision C's design description, which names its patched copies |
| doc/ | specification, interface, integration notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | the tool include, the synthesis script, the router's own options and the equivalence jobs |
