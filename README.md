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

The picture is revision A's routed layout from the release run C7 (commit 95466df), drawn by flow/picture.tcl: the bank
field in two double columns in the east half, the rate memories near the south edge, the
keep-out in the north-east corner, and the signal wires on M2 to M7.

## Status

Release 1.2. Revisions A and B are signed off again at 1.0 GHz from the RTL of release 1.2, and the fast grade (idrija_cpr_fast, gpu_clk 0.90 ns) is signed off in the same outline, memory positions and pins: `make signoff` on a clean checkout of commit 95466df (run C7; the release commit adds documents and run records only) gave SIGNOFF PASS for revision A (28 checks passed), revision B (29) and the fast grade (28), all of the project's own checks and steps passed (`signoff: 28 passed, 0 failed`), revision B was proved equal to revision A, and the pin lists of all three equal doc/pins.csv. It took 9,546 s (159 minutes) with eight threads for the flow and four for each sign-off run. `signoff run --release` on the same build, each configuration with its own output folder, gave SIGNOFF PASS for revision A (29 checks, the record check among them) and SIGNOFF PASS for revision B (30 checks); and SIGNOFF PASS for the fast grade (29 checks). The figures below come from that run.

What changed against release 1.1.1 (commit d2c8cf4, run C6), and why:

- Fast grade. A new level, idrija_cpr_fast, built by the same scripts with `GRADE=fast` into build/fast: gpu_clk 0.90 ns, revision B's second-stepping constraint copies from the start, each interface's share of the shorter period, a start-utilization window of 45% to 48%, its own hand-off views (build/fast/handoff/fast) whose abstract must equal revision A's. The constraints read the period from GPU_PERIOD, and revision B's patch was rebuilt on the new lines (runs F0 to F2, doc/specification.rst section "Fast grade").
- Ready group. Release 1.1's routed layout missed 0.9 ns by 51.7 ps on the fragment inputs into the registered frag_ready and the wait counter, which spent about 155 ps in adders and a compare after the rate lookup (run F0). The lookup now gives each axis as thermometer bits and the slot-cycle count as boundary terms; the change adds no register, is 43.7 um2 smaller and is proved equal to release 1.1's RTL (`make equiv-release`). At 1.0 GHz revision A's setup rose from +10.8 to +21.4 ps.
- Register transfer under resets. The bench at 0.9 ns failed reset_both because, with both resets together, the gpu side took a request the cfg side still held and applied the old register set; this is a fault of the design at any clock ratio (seen at 1.0 ns with resets of 10 and 12 cycles), as is a second acknowledge of one request after a gpu reset alone. The receiver's request history and acknowledge now follow the synchronized request in reset, and no set is applied in the 64 gpu_clk cycles after a gpu reset. Two new scenarios (reset_both_sweep, reset_gpu_sweep) fail on release 1.1's RTL at both periods and pass now; they run as a second bench of the mutant and coverage checks, since the design description holds at most twelve runs, and in the simulator at both periods in `make signoff` (run X1). The protocol model covers both faults.
- Routing reserve. The new netlist of revision A ended its last global route with one M4 track over at the top edge of rate memory 1; the base grade keeps 20% of M4 and M5 in reserve, the fast grade the stock 25% (run R6).

Release 1.1.1 stays buildable and signed off from commit d2c8cf4 (run C6), release 1.1 from ea6b84f, and release 1.0 from 68998ea.

What stays open, each written down in the records: mutant 20's verdict in the sign-off command rests on its fixed CPU limit, with the project's own proof standing in (signoff/pending, run M1); seven mutants survive that no test kills (tb/README.rst); the two reset sweeps are not among the bench check's runs and do not count at a release, because the design description holds at most twelve runs; the global-route margin is one track in each grade (run R6); the fast grade's setup margin at SS is +16.1 ps and its hold margin at FF +4.3 ps; and the memories' figures rest on their typical-only views and are estimates.

| Target | Limit, revisions A and B | Revision A | Revision B | Limit, fast grade | Fast grade | Run |
|---|---|---|---|---|---|---|
| Sign-off verdict (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | C7 |
| gpu_clk setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 at 1.0 ns | +21.4 ps (TT +184.5 ps, FF +250.8 ps; shift +350.3 ps) | +20.2 ps (TT +183.6 ps, FF +250.3 ps; shift +350.4 ps) | WNS >= 0 at 0.9 ns | +16.1 ps (TT +160.5 ps, FF +216.6 ps; shift +286.7 ps) | C7 |
| Hold at SS and FF, both modes | WNS >= 0 at 5 ps uncertainty (A), 10 ps (B) | SS +30.4 ps, FF +7.0 ps | SS +25.7 ps, FF +5.1 ps | 10 ps uncertainty | SS +19.0 ps, FF +4.3 ps | C7 |
| Max transition, data | 150 ps (A), 100 ps (B) | no pin over, every corner and mode | no pin over 100 ps, every corner and mode | 100 ps | no pin over 100 ps, every corner and mode (worst 93.7 ps at SS) | C7 |
| Clock transition at every clock pin (own check) | 60 ps, every corner and mode (aim 57 ps at SS) | worst 49.8 ps at SS, 45.1 ps at TT, 44.8 ps at FF | worst 49.9 ps at SS | 60 ps (aim 57 ps at SS) | worst 55.2 ps at SS, 49.1 ps at TT, 47.5 ps at FF | C7 |
| Memory clock lead at SS and FF (tree stage) | about 43 ps at SS for 10 ps of hold slack at FF | 48.3 ps or more at SS, 23.8 ps or more at FF | same tree (frozen) | the same | 55.3 ps or more at SS, 28.6 ps or more at FF | C7 |
| Static IR drop per rail | 3% (21 mV) | 1.99% (14.0 mV) | 1.99% (14.0 mV) | 3%, memories at 1.67 and 1.11 mW | 2.22% (15.5 mV) | C7 |
| Global-route overflow before detailed routing | none | none in either global route | (ECO routes incrementally) | none | none in either global route | C7 |
| Router and DRC markers, LVS | none beyond a stock block's | 0 router, 0 DRC, LVS clean | 0 router, 0 DRC, LVS clean | the same | 0 router, 0 DRC, LVS clean | C7 |
| Fill, drain, latency of the workload | 128, 256 and 12 cycles | 128, 256, 12 | same RTL | 128 and 256 cycles | 128, 256, 12 | C7 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 (seven survivors, tb/README.rst) | same RTL | the same | 26 of 30, 17 of 20 (the same survivors) | C7 |
| Coverage | 90% of lines and branches | 100% lines, 98.8% branches | same RTL | the same | same RTL | C7 |
| Cells | about 50,000 (requirements' estimate) | 54,550 after synthesis, 74,064 placed | 74,672 placed | at most 100,000 | 55,821 after synthesis, 84,815 placed | C7 |
| Die | at most 32,230 um2 (release 1.0's outline) | 164.16 x 196.29 um, 32,223 um2, fixed; start utilization 45.93% (45% to 47% allowed) | same outline and pins (frozen, pin list compared) | at most 32,230 um2 | the same outline, 32,223 um2; start utilization 46.37% (45% to 48% allowed) | C7 |
| Pins | bit order on the spans of the specification | 1,183 pins where doc/pins.csv puts them, 15 buses in bit order | the same pins | the same pins | the same 1,183 pins, pin list and abstract pins equal to revision A's | C7 |
| Power, workload at TT | none | 141.0 mW, 120.0 of it in the memories (estimate) | 141.0 mW (estimate) | none | 157.5 mW, 133.2 of it in the memories (estimate) | C7 |
| SLVT share (own check) | at most 35% of cells | 1.3% (932 of 74,064) | 1.2% (932 of 74,672) | at most 35% | 1.2% (1,034 of 84,815) | C7 |
| Hold buffers (own check) | under 10% of cell area | 1.81% (3,102 cells) | 1.88% (3,231 cells) | under 10% | 2.59% (4,987 cells) | C7 |
| Scan chains (own checks) | about 700 flops at most, all shift | 20 chains, the longest 612; shift passes through all | the same chains; shift passes through all | the same | the same 20 chains; shift passes through all | C7 |
| Instances touched by the ECO | at most 3% of A's placed cells | estimate 2.69% | 1,220 (1.65%): 608 added, 563 resized, 49 moved, 0 removed | (no ECO) | (no ECO) | C7 |
| Revision B equal to revision A | proved | (reference) | proved register by register (make equiv-revb), and the command's own equiv passes | (own netlist) | the command's equiv passes | C7 |

The runs are recorded in [runs/README.rst](runs/README.rst); runs/signoff.csv holds the main
figures of all three configurations as the sign-off command recorded them.

## Building and testing

The test command is `make ci`. It runs the reference model's self-test, checks that the
scenario files match their generator, runs the sign-off command's lock, design, bench, mutants
and coverage checks, the fast grade's lock, design and bench checks, takes the design through synthesis, floorplan, scan flop swap, power grid,
global placement and scan stitching, holds the placed design to the floorplan and scan targets,
proves the placed netlist equal to the RTL, and runs the early sign-off on the placed design. It
ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds revision A from a clean checkout to GDS (clock trees, routing, the repair
stage, fill and the stream), runs the sign-off command and the project's own checks on it, builds
revision B from revision A's final database and sign-off extraction (`make revb`), runs the
sign-off command on revision B's configuration, proves revision B's netlist equal to revision
A's (`make equiv-revb`), repeats the own checks on revision B and builds the hand-off views of
both (`make handoff`). It then builds the fast grade (`make GRADE=fast final`), signs it off,
repeats the own checks and builds its hand-off, and compares the pin lists of all three with
doc/pins.csv. Revision A's steps also prove the ready group's change equal to release 1.1's RTL
(`make equiv-release`), play the two reset sweeps in the simulator at each grade's period and run
the own proof of mutant 20 (`make mutant-proof`). Any flow target takes `GRADE=fast` to build the
fast grade in build/fast. The own checks are the floorplan and scan check (with the pin order and the pin list), a scan shift through
every chain, a four-state reset check, the SLVT share, hold-buffer area and outline, the clock
slew at every clock pin in every corner and mode, and the ECO estimate. `make signoff RECORD=1`
also records the main figures in runs/signoff.csv. Other targets: `make bench`, `make sim
T=NAME` (one scenario in the four-state simulator), `make mutant-proof MUTANT=N` (the own sequential proof of mutant 20, or of mutant 33 as its test), `make cases` (regenerates `tests/cases`),
`make model` (the protocol models; needs the Debian package rumur), `make synth`, `make place`,
`make stitch`, `make final`, `make repair`, `make revb`, `make handoff`, `make equiv`, `make
picture`. Every stage writes under `build/`, and reruns only when the content of its inputs
changes.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off:
only SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and equivalence
use the team's tools, which are named with their versions and the steps they run in
[tools/README.rst](tools/README.rst). OpenROAD runs the project's own layout checks and draws the
layout picture, KLayout streams the GDS, Verilator runs the bench inside the sign-off command and
the scan shift simulation, and Python 3 runs the reference model and the scenario generator. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/macros/ holds the memories' behavioural models |
| tb/ | the self-checking scenario testbench, and the scan shift and reset benches |
| tests/ | tests/cases (generated scenarios) and tests/gen (their generator and the model's self-test) |
| model/ | the Python reference model and the Murphi protocol models |
| constraints/ | one SDC for each mode, func and shift |
| eco/ | revision B's changes to the constraints, as a patch |
| flow/ | floorplan, scan, power grid, placement, clock tree, routing, repair and ECO, fill, stream and hand-off scripts |
| scripts/ | the landing and sign-off steps and the project's own checks |
| signoff/ | the sign-off configurations of both revisions, the locked limits and the pending list |
| doc/ | specification, interface, integration notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | the tool include, the synthesis script, the router's own options and the equivalence job |
