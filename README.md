# Idrija-CPR

Idrija-CPR is the variable-rate-shading coarse-pixel resolve unit of a mobile GPU. It accepts up
to two coarse quads a cycle from the shader export, combines each quad's draw rate with the
screen-space rate image, expands every coarse pixel into its 1x1 to 4x4 footprint, merges the
fine pixels into 16 banks of tile memory and streams each finished 64x64 tile out as 256 beats
of 512 bits. It runs on gpu_clk at 1.0 GHz with a register port on cfg_clk at 100 MHz, and is
implemented flat in ASAP7 with 18 memories. Revision A signs off at the base targets; revision B
is a hold and transition ECO on revision A's routed database, in the same outline and pins,
revision C a metal-only functional change on revision B's, in spare cells, and revision D a
full-layer stepping with revision C's function and every memory clock gated by its memory's own
enable, which brings the power on the workload from 141.1 mW to 87.4 mW. The
fast grade (idrija_cpr_fast) is a second product of the same sources with gpu_clk at 0.90 ns
(1.11 GHz), again in the same outline and pins. The design is described in [doc/specification.rst](doc/specification.rst), its ports and registers
in [doc/interface.rst](doc/interface.rst), and the notes for the GPU top level, with the
hand-off views, in [doc/integration.rst](doc/integration.rst).

<img src="doc/img/layout_final.png" width="300" alt="routed layout of revision A"> <img src="doc/img/layout_revd.png" width="300" alt="routed layout of revision D">

The pictures are revision A's routed layout from the release run C9 (commit 221dab8; run C10 rebuilt it byte for byte) and revision D's from the release run C10 (commit 027b5c1, `make GRADE=revd final-picture`), drawn by flow/picture.tcl and reduced to 64 colours: the placed cells coloured by unit (fragment input and rate green, expander blue, crossbar magenta, merge red, bank logic yellow, store dark green, cfg purple, as the legend under the die says), the 144 spare clusters as cyan dots, the memories grey (the bank field in two double columns in the east half, the rate memories near the south edge), the keep-out in the north-east corner, and the signal wires on M2 to M7 faint. Revision C's layout differs from revision B's only in the wiring of 22 spare cells at the west edge and in the south-west corner. In revision D the merge's logic spreads over the whole west half and the crossbar's C3 stage sits in the centre, as in the fast grade.

## Status

Release 1.5. Revisions A and B at 1.0 GHz, revision C (the metal-only functional change on revision B), revision D (the full-layer stepping with gated memory clocks) and the fast grade (idrija_cpr_fast, gpu_clk 0.90 ns) are built in the same outline, memory columns and pins: `make signoff RECORD=1` on a clean checkout of commit 027b5c1 (run C10; the later commits add run records, the README and revision D's picture) gave SIGNOFF PASS for revision A (28 checks passed), revision B (29), revision C (29), revision D (28) and the fast grade (28), and all of the project's own checks and steps passed (`signoff: 57 passed, 0 failed`). Revision B was proved equal to revision A, revision C to its patched RTL's netlist and to revision B wherever its kill term is false, revision D to its RTL (the sign-off command's equivalence) and its memory wrappers to revision C's (`make equiv-revd-wrappers`), and the pin lists of all five equal doc/pins.csv. It took 9,174 s (153 minutes), with the fast grade's and revision D's parts beside revision A's, revision C's beside revision B's, eight threads for each flow and four for each sign-off run, at most two sign-off runs at once. `signoff run --release` on the same build, each configuration with its own output folder and in one of the same two sign-off slots, gave SIGNOFF PASS for revision A (29 checks, the record check among them), revision B (30 checks), revision C (30 checks), revision D (29 checks) and the fast grade (29 checks). The figures below come from that run; revisions A, B and C and the fast grade are byte for byte release 1.4's layouts, and revision D's is run D2's.

What changed against release 1.4 (commit 6e910fd, run C9), and why:

- Revision D. Every memory clock pin ran in every cycle, and the memories' views charge 1.345 pJ at each edge whatever the enables do, so the 34 pins drew 91.5 of revision A's 141.1 mW on the workload. Revision D takes revision C's kill term into the RTL and gates each pin by the enable that its memory samples at the same edge: a bank's wclk by the C6 write register's enable (wen_q), its rclk by the store's read enable for that bank (rd_en), a rate memory's clk by its ce, each through the project's clock gate with scan_en as test enable, inside the memory wrappers (Idrija-CPR specification, section "Revision D"). Assertions in the wrappers hold each pin to its enable in every functional cycle of every bench run. The change is eco/revd_rtl.patch on copies of the RTL after revision C's patches; the model, scenarios and testbench are revision C's. The bank's write-conflict assertion no longer fails at the first edges of a four-state run (revision D's sources only). `make GRADE=revd` builds it in build/revd from revision B's constraint copies.
- Revision D's layout. An ICGx1 alone cannot drive a memory pin's 25 fF (about 357 ps at SS against 60 ps), so the clock tree stage takes each gate's clock pin off the clock net before the tree, puts the gate and a BUFx16f beside the memory pin, feeds both gates of a bank from a tap chosen for the 55 ps lead at SS, reports the slew at the gate's output and at the pin, and fails where a memory pin is reached by no gate. Its placement caps the density in the store strip's middle and east of rate memory 1, where its last global route overflowed by a track (run D1). Revision A's layout is unchanged.
- Power. 87.4 mW at TT on the workload against the goal of 105 mW, with the memory clock pins at 36.6 mW (41.8%) instead of 91.5 mW (64.8%), an estimate on the memories' typical-only views (runs D2 and C10). The next causes were read from the instance list and no fix was taken: the flip-flops on stage clocks that run every cycle (9.5 mW) need clock gates in the stages' RTL, the tree (4.6 mW) would give up insertion delay, the repair buffers (4.9 mW) build every net to 100 ps, and the one free change (smaller memory pin buffers) is worth about 0.2 mW (run D2).
- Own checks. `make equiv-revd-wrappers` proves revision D's bank (with its memory wrapper) and rate memory wrapper equal to revision C's with the memories' models inside, and is seen to fail on a write clock gate enabled one cycle early; `make GRADE=revd gate-enable-slack` reads every gate's enable at placement (+373.4 ps at SS or more, with the gate clocked 120 ps early); the simulator's own exit status now fails a revision D run, so a failed assertion is not hidden behind BENCH PASS. `make signoff` runs revision D's part as a fourth process and `make ci` adds revision D's lock, design and bench, the wrapper equivalence and its flow to global placement with the floorplan check, the placed netlist's equivalence and the early sign-off (about 11 minutes in all).

Release 1.4 stays buildable and signed off from commit 6e910fd (run C9), release 1.3 from ffea23a (run C8), release 1.2 from 7b30f56 (run C7), release 1.1.1 from d2c8cf4, release 1.1 from ea6b84f, and release 1.0 from 68998ea.

Revision D in run C10, against revision A (scripts/power_groups.py on both sign-off folders, the same workload):

| Power at TT on the workload (estimate) | Revision A | Revision D |
|---|---|---|
| Clock | 5.4 mW | 5.3 mW |
| Sequential | 9.6 mW | 9.5 mW |
| Combinational | 6.0 mW | 7.4 mW |
| Memories (26 mW specified among them) | 120.1 mW | 65.2 mW |
| Leakage | 2.4 mW | 2.4 mW |
| Total | 141.1 mW | 87.4 mW |
| Memory clock pins (share of total) | 91.5 mW (64.8%) | 36.6 mW (41.8%) |

| Item | Revision D |
|---|---|
| Memory clock gates | 34 ICGx1, each driving its pin through a BUFx16f beside the memory; 41.9 to 44.9 ps at the gates' outputs and 20.1 to 22.8 ps at the pins on placement estimates (run D1) |
| Duty on the workload | a bank's wclk in 57.7% of the cycles, its rclk in 27.1%, against every cycle before |
| Worst setup path at SS | rate_valid to u_rate.fill_data_q, +13.7 ps: the port's 500 ps budget, with 174 ps of hold delay cells on the same path for the port's 0 ns minimum input delay (run D2); revision A's is frag_y[9] to wait_q[0], +13.5 ps, the fragment port's 350 ps budget and fourteen cells of the ready group |
| Equivalence | the netlist equal to its RTL (sign-off command); the bank and rate memory wrappers equal to revision C's (`make equiv-revd-wrappers`) |

What stays open, each written down in the records: the centre stages are not held by the floorplan (run P3); the routing margin is 0 points in revisions A and D and under one point in the fast grade against the aim of 5 points (runs R7, D1), and in revision D a change of a few cells moves a track of overflow somewhere else; revision A's first global route, before repair, ends with one track over at the rate record's rows (run R7); the setup margins at SS are +13.5 ps (revision A), +13.7 ps (revision D) and +9.2 ps (fast grade), and revision D's hold margin at FF is +2.8 ps at 10 ps of uncertainty; revision D's worst clock pin reads 58.8 ps at SS, under the 60 ps limit but over the aim of 57 ps (a tree net of 158 um); in revision D six of the 18 memories lead their registers by 18.9 to 33.9 ps at SS instead of the aimed 55 ps, because the tree stage's tap search tries taps from 60 ps ahead of the aim down, room for a feed and one buffer as in revision A, and the gate adds to that (hold at their inputs is met at sign-off, run D2); seven mutants survive that no test kills, the same in revision D (tb/README.rst); the two reset sweeps and rate_off are not among the bench check's runs and do not count at a release, because the design description holds at most twelve runs; the memories' figures, power above all, rest on their typical-only views and are estimates; no power fix beyond the gates was taken (run D2); revision C's routing moved neighbours' wires on M1 to M5, so "every other wire held" holds from V5 up only. Weaknesses found along the way: with random or all-ones start values in Verilator, runs stop at the first edge on existing assertions of the store (cpr_store.sv lines 232 and 233), the bank and the register block (cpr_regs.sv line 111), which the sign-off command's bench, starting from zeros, does not meet; in revisions A to C `make sim` judges only the last line, since the released bank assertion fails at the first edge of every four-state run, so a failed assertion there is not seen by it; a memory gate held open is equivalent, so only the wrappers' assertions catch it; the C7 layout is not kept, so why revision A lost 7.9 ps between runs C7 and C8 was not traced.

| Target | Limit, revisions A to D | Revision A | Revision B | Revision C | Revision D | Limit, fast grade | Fast grade | Run |
|---|---|---|---|---| --- |---|---|---|
| Sign-off verdict (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | C10 |
| gpu_clk setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 at 1.0 ns | +13.5 ps (TT +172.8 ps, FF +245.8 ps; shift +336.5 ps) | +14.6 ps (TT +173.9 ps, FF +244.2 ps; shift +337.2 ps) | +16.0 ps (TT +175.7 ps, FF +244.9 ps; shift +336.8 ps) | +13.7 ps (TT +164.5 ps, FF +240.6 ps; shift +227.7 ps) | WNS >= 0 at 0.9 ns | +9.2 ps (TT +142.0 ps, FF +211.5 ps; shift +334.7 ps) | C10 |
| Hold at SS and FF, both modes | WNS >= 0 at 5 ps uncertainty (A), 10 ps (B to D) | SS +30.3 ps, FF +6.7 ps | SS +26.3 ps, FF +4.6 ps | SS +26.3 ps, FF +5.0 ps | SS +20.5 ps, FF +2.8 ps | 10 ps uncertainty | SS +30.6 ps, FF +5.3 ps | C10 |
| Max transition, data | 150 ps (A), 100 ps (B to D) | no pin over, every corner and mode (worst 128.2 ps at SS) | no pin over 100 ps, every corner and mode (worst 94.7 ps at SS) | no pin over 100 ps, every corner and mode (worst 94.7 ps at SS) | no pin over 100 ps, every corner and mode (worst 92.2 ps at SS) | 100 ps | no pin over 100 ps, every corner and mode (worst 93.0 ps at SS) | C10 |
| Clock transition at every clock pin (own check) | 60 ps, every corner and mode (aim 57 ps at SS) | worst 53.6 ps at SS, 48.0 ps at TT, 47.8 ps at FF | worst 53.5 ps at SS, 47.9 ps at TT, 47.9 ps at FF | worst 53.5 ps at SS, 47.9 ps at TT, 47.9 ps at FF | worst 58.8 ps at SS, 52.2 ps at TT, 50.1 ps at FF, the 34 memory gates and pins among them | 60 ps (aim 57 ps at SS) | worst 51.2 ps at SS, 42.6 ps at TT, 39.7 ps at FF | C10 |
| Memory clock lead at SS and FF (tree stage) | about 43 ps at SS for 10 ps of hold slack at FF | 46.6 ps or more at SS, 23.2 ps or more at FF | same tree (frozen) | same tree (frozen) | 18.9 ps or more at SS, 10.7 ps or more at FF, through gate and buffer (six memories under the aim, see above) | the same | 49.2 ps or more at SS, 30.7 ps or more at FF | C10 |
| Static IR drop per rail | 3% (21 mV) | 2.00% (14.0 mV) | 2.00% (14.0 mV) | 2.00% (14.0 mV) | 1.13% (7.9 mV) | 3%, memories at 1.67 and 1.11 mW | 2.22% (15.5 mV) | C10 |
| Global-route overflow before detailed routing | none | none in the last global route; the first, before repair, 1 track | (ECO routes incrementally) | (ECO routes its 41 nets incrementally) | none in the last global route, with the density caps of run D1; the first, before repair, 2 tracks | none | none in either global route | C10 |
| Routing margin (`make route-margin`) | aim 5 points of extra reserve on M2 to M5 | 0 points (7 tracks at +1 point, rate memory 1) | (A's routes) | (A's routes) | 0 points (4 tracks at +1 point, near the north edge and in the store strip) | aim 5 points | under 1 point (a second route at the reserve: 2 tracks on M6 over rate memory 1) | C10 |
| Router and DRC markers, LVS | none beyond a stock block's | 0 router, 0 DRC, LVS clean | 0 router, 0 DRC, LVS clean | 0 router, 0 DRC, LVS clean | 0 router, 0 DRC, LVS clean | the same | 0 router, 0 DRC, LVS clean | C10 |
| Fill, drain, latency of the workload | 128, 256 and 12 cycles | 128, 256, 12 | same RTL | 128, 256, 12 (revision C's RTL) | 128, 256, 12 (revision C's RTL and testbench) | 128 and 256 cycles | 128, 256, 12 | C10 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 (seven survivors, tb/README.rst) | same RTL | 26 of 30, 17 of 20 (revision C's RTL, the same survivors) | 26 of 30, 17 of 20 (the same seven survivors) | the same | 26 of 30, 17 of 20 (the same survivors) | C10 |
| Coverage | 90% of lines and branches | 100% lines, 98.8% branches | same RTL | 100% lines, 98.8% branches (revision C's RTL) | 100% lines, 98.8% branches | the same | same RTL | C10 |
| Cells | about 50,000 (requirements' estimate) | 54,550 after synthesis, 76,398 placed | 77,059 placed | 54,573 after synthesis of the patched RTL; 77,059 placed (B's) | 55,690 after synthesis, 88,779 placed | at most 100,000 | 55,821 after synthesis, 86,593 placed | C10 |
| Spare cells (own check) | about 1.5% of cell area, no flop | 1,872 cells in 144 clusters, 174.3 um2, 1.61% of 10,854.6 um2, all where doc/spares.csv puts them | the same 1,872 cells, untouched, 1.60% | the same 1,872 cells in place; 22 used (run C9 table above), every other on its tie cell | the same 1,872 cells, 1.43% of 12,188.7 um2, none used | the same | the same 1,872 cells, 1.45% of 11,997.2 um2 | C10 |
| Die and utilization | at most 32,230 um2 (release 1.0's outline) | 164.16 x 196.29 um, 32,223 um2, fixed; start 45.93% (45% to 47% allowed), final 52.90% | same outline and pins (frozen, pin list compared); final 53.06% | B's outline, pins and cells (frozen); final 53.06% | the same outline; start 46.32% (45% to 47% allowed), final 57.25% | at most 32,230 um2 | the same outline; start 46.37% (45% to 48% allowed), final 56.63% | C10 |
| Pins | bit order on the spans of the specification | 1,183 pins where doc/pins.csv puts them, 15 buses in bit order | the same pins | the same pins | the same 1,183 pins, pin list and abstract pins equal to revision A's | the same pins | the same 1,183 pins, pin list and abstract pins equal to revision A's | C10 |
| Power, workload at TT | none (A to C), at most 105 mW (D) | 141.1 mW, 120.1 of it in the memories (estimate) | 141.1 mW (estimate) | 141.1 mW (estimate) | 87.4 mW against the goal of 105 mW, 65.2 of it in the memories, 36.6 at their clock pins (estimate) | none | 157.6 mW, 133.2 of it in the memories (estimate) | C10 |
| SLVT share (own check) | at most 35% of cells | 1.2% (918 of 76,398) | 1.2% (918 of 77,059) | 1.2% (918 of 77,059) | 1.1% (933 of 88,779) | at most 35% | 1.3% (1,138 of 86,593) | C10 |
| Hold buffers (own check) | under 10% of cell area | 2.05% (3,564 cells) | 2.09% (3,667 cells) | 2.09% (3,667 cells) | 2.97% (5,700 cells) | under 10% | 2.61% (5,117 cells) | C10 |
| Scan chains (own checks) | about 700 flops at most, all shift | 20 chains, the longest 612; shift passes through all | the same chains; shift passes through all | the same chains; shift passes through all | the same 20 chains; shift passes through all | the same | the same 20 chains; shift passes through all | C10 |
| Instances touched by the ECO | at most 3% of A's placed cells | estimate 2.56% | 1,327 (1.74%): 661 added, 573 resized, 93 moved, 0 removed; spares untouched | 22 spare cells rewired; 0 added, removed, moved or resized | (new layout) | (no ECO) | (no ECO) | C10 |
| Revision B equal to revision A, C to B where the kill term is false, D's wrappers to C's | proved | (reference) | proved register by register (make equiv-revb), and the command's own equiv passes | equal to the patched RTL's netlist (the command's equiv) and to revision B where the kill term is false (make equiv-revc) | the command's equiv passes; its memory wrappers equal to revision C's (make equiv-revd-wrappers) | (own netlist) | the command's equiv passes | C10 |

The utilization figures are the sign-off command's (cells, taps and memories over the core); the design checks, which leave the taps out, read 52.31% (A), 52.46% (B and C), 56.66% (D) and 56.03% (fast grade).

The runs are recorded in [runs/README.rst](runs/README.rst); runs/signoff.csv holds the main
figures of all five configurations as the sign-off command recorded them.

## Building and testing

The test command is `make ci`. It runs the reference model's self-test, checks that the
scenario files (and revision C's) match their generator, plays revision C's changed scenarios on revision C's and
revision B's RTL, runs the sign-off command's lock, design, bench, mutants
and coverage checks, the lock, design and bench checks of the fast grade and of revision C, takes the design through synthesis, floorplan, scan flop swap, power grid,
global placement and scan stitching, holds the placed design to the floorplan and scan targets,
proves the placed netlist equal to the RTL, and runs the early sign-off on the placed design. For
revision D it then runs the lock, design and bench checks, proves its memory wrappers equal to
revision C's, takes it to global placement and scan stitching, holds it to the floorplan and scan
targets, reads its gate enables' slack, proves its placed netlist equal to its RTL and runs its
early sign-off. It ends with a line `ci: N passed, N failed` (18 steps, about 11 minutes).

`make signoff` rebuilds revision A from a clean checkout to GDS (synthesis, floorplan, spare cells, clock trees, routing, the repair stage, fill and the stream), runs the sign-off command and the project's own checks on it, builds revision B from revision A's final database and sign-off extraction (`make revb`), runs the sign-off command on revision B's configuration, proves revision B's netlist equal to revision A's (`make equiv-revb`), repeats the own checks on revision B, builds the hand-off views of both (`make handoff`) and measures revision A's routing margin (`make route-margin`). Once revision B's ECO is built, a third process (build/checks/revc_steps.log) builds revision C's patched sources and reference netlist, makes the metal-only ECO (`make revc`), signs it off, proves it equal to revision B where the kill term is false and sees that proof fail on a bad decode (`make equiv-revc`), repeats the own checks with the list of spare cells used, and builds its hand-off (`make handoff-revc`) once revision B's is there. At most two sign-off runs go at once. Beside these, in a second process with its own log (build/checks/fast_steps.log), it builds the fast grade (`make GRADE=fast final`), signs it off, repeats the own checks, builds its hand-off once revision A's is there, measures its margin and runs the own proof of mutant 20 (`make mutant-proof`). A fourth process (build/checks/revd_steps.log) builds revision D's patched sources and its layout (`make GRADE=revd final`), reads its gate enables' slack at placement, signs it off, proves its memory wrappers equal to revision C's and sees that proof fail on a gate enabled one cycle early (`make equiv-revd-wrappers`), repeats the own checks, plays the reset sweeps and rate_off in the simulator, prints the power by group against revision A (scripts/power_groups.py), builds its hand-off once revision A's is there and measures its margin. It ends by comparing the pin lists of all five layouts with doc/pins.csv. Revision A's steps also prove the ready group's change equal to release 1.1's RTL (`make equiv-release`) and play the two reset sweeps in the simulator at each grade's period. Any flow target takes `GRADE=fast` to build the fast grade in build/fast, or `GRADE=revd` to build revision D in build/revd. The own checks are the floorplan and scan check (with the pin order, the pin list and the spare list), a scan shift through every chain, a four-state reset check, the SLVT share, hold-buffer area, spare cells and outline, the clock slew at every clock pin in every corner and mode, and the ECO estimate. `make signoff RECORD=1` also records the main figures in runs/signoff.csv. Other targets: `make bench`, `make sim
T=NAME` (one scenario in the four-state simulator), `make mutant-proof MUTANT=N` (the own sequential proof of mutant 20, or of mutant 33 as its test), `make cases` (regenerates `tests/cases`),
`make model` (the protocol models; needs the Debian package rumur), `make spare-list` (writes doc/spares.csv from the floorplan), `make route-margin`, `make synth`, `make place`,
`make stitch`, `make final`, `make repair`, `make revb`, `make handoff`, `make equiv`, `make
picture`, for revision C `make revc`, `make equiv-revc`, `make handoff-revc`, `make revc-ready-slack` and `make revc-sim T=NAME`, for revision D `make GRADE=revd revd-sources`, `make GRADE=revd gate-enable-slack`, `make equiv-revd-wrappers` and `make GRADE=revd handoff`, and `make worst-paths` (any grade). Every stage writes under `build/`, and reruns only when the content of its inputs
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
| eco/ | revision B's changes to the constraints, revision C's changes to copies of the RTL, model, generator and testbench, and revision D's to the RTL copy, as patches |
| flow/ | floorplan, scan, power grid, placement, clock tree, routing, repair and ECO, fill, stream and hand-off scripts |
| scripts/ | the landing and sign-off steps and the project's own checks |
| signoff/ | the sign-off configurations of revisions A to D and the fast grade, and the locked limits |
| designs/ | the design descriptions of revisions C and D, which name their patched copies, and of the fast grade |
| doc/ | specification, interface, integration notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | the tool include, the synthesis script, the router's own options and the equivalence jobs |
