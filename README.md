# Idrija-CPR

Idrija-CPR is the variable-rate-shading coarse-pixel resolve unit of a mobile GPU. It accepts up
to two coarse quads a cycle from the shader export, combines each quad's draw rate with the
screen-space rate image, expands every coarse pixel into its 1x1 to 4x4 footprint, merges the
fine pixels into 16 banks of tile memory and streams each finished 64x64 tile out as 256 beats
of 512 bits. It runs on gpu_clk at 1.0 GHz with a register port on cfg_clk at 100 MHz, and is
implemented flat in ASAP7 with 18 memories. Revision A signs off at the base targets; revision B
is a hold and transition ECO on revision A's routed database, in the same outline and pins. The
design is described in [doc/specification.rst](doc/specification.rst), its ports and registers
in [doc/interface.rst](doc/interface.rst), and the notes for the GPU top level, with the
hand-off views, in [doc/integration.rst](doc/integration.rst).

<img src="doc/img/layout_final.png" width="300" alt="routed layout of revision A">

The picture is revision A's routed layout from the flow of commit 5e916cf (run R4):
the bank field in two double columns in the east half, the rate memories near the south edge,
the keep-out in the north-east corner, and the signal wires on M2 to M7.

## Status

Release 1.0. Both revisions are signed off: `make signoff` on a clean checkout of commit 5e916cf (run C4; the release commit adds only documents, run records and the recorded figures) gave SIGNOFF PASS for revision A (28 checks passed) and SIGNOFF PASS for revision B (29 checks passed), in the same outline and pins, and all 13 of the project's own checks and steps passed. It took 5,584 s (93 minutes) with eight threads for the flow and four for each sign-off run. `signoff run --release` on the same build then gave SIGNOFF PASS for revision A (29 checks, the record check among them) and SIGNOFF PASS for revision B (30 checks). The figures below come from that run unless the last column names another.

What stays open, each written down in the records: seven mutants survive that no test kills and none is proved equal (tb/README.rst); the global route ends with 2 tracks of overflow at single gcell edges, which detailed routing clears (runs R3, G1); the floorplan places the pins from the netlist alone (run G1); the ECO estimate of each revision A run reads 3.09% against the ECO's actual 2.68% (run C4); the worst clock pin reads 59.0 ps at SS, 1 ps under its limit; and the memories' figures rest on their typical-only views and are estimates. signoff/pending is empty.

| Target | Limit | Revision A | Revision B | Run |
|---|---|---|---|---|
| Sign-off verdict (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | C4 |
| gpu_clk setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | +17.7 ps (TT +164.7 ps, FF +237.4 ps; shift +265.9 ps) | +14.8 ps (TT +164.1 ps, FF +237.3 ps; shift +265.5 ps) | C4 |
| Hold at SS and FF, both modes | WNS >= 0 at 5 ps uncertainty (A), 10 ps (B) | SS +19.2 ps, FF +4.6 ps | SS +19.1 ps, FF +4.6 ps | C4 |
| Max transition, data | 150 ps (A), 100 ps (B) | no pin over, every corner and mode | no pin over 100 ps, every corner and mode | C4 |
| Clock transition at every clock pin (own check) | 60 ps, every corner and mode | worst 59.0 ps at SS, 52.8 ps at TT, 50.8 ps at FF | worst 59.0 ps at SS, 52.8 ps at TT, 50.8 ps at FF | C4 |
| Memory clock lead at SS and FF | about 43 ps at SS for 10 ps of hold slack at FF | 57.2 ps or more at SS, 23.4 ps or more at FF | same tree (frozen) | C4 |
| Static IR drop per rail | 3% (21 mV) | 2.01% (14.0 mV) | 2.01% (14.0 mV) | C4 |
| Router and DRC markers, LVS | none beyond a stock block's | 0 router, 0 DRC, LVS clean | 0 router, 0 DRC, LVS clean | C4 |
| Fill, drain, latency of the workload | 128, 256 and 12 cycles | 128, 256, 12 | same RTL | C4 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 (seven survivors, tb/README.rst) | same RTL | C4 |
| Coverage | 90% of lines and branches | 100% lines, 98.8% branches | same RTL | C4 |
| Cells | about 50,000 (requirements' estimate) | 54,706 after synthesis, 72,468 placed | 73,227 placed | C4 |
| Die | at most 37,820 um2 (outline of 46% start utilization) | 164.16 x 196.29 um, 32,223 um2; start utilization 46.03% | same outline and pins (frozen) | C4 |
| Power, workload at TT | none | 140.9 mW, 120.0 of it in the memories (estimate) | 140.9 mW (estimate) | C4 |
| SLVT share (own check) | at most 35% of cells | 1.5% (1,069 of 72,468) | 1.5% (1,069 of 73,227) | C4 |
| Hold buffers (own check) | under 10% of cell area | 2.05% (3,629 cells) | 2.22% (3,923 cells) | C4 |
| Scan chains (own checks) | about 700 flops at most, all shift | 20 chains, the longest 612; shift passes through all | the same chains; shift passes through all | C4 |
| Instances touched by the ECO | at most 3% of A's placed cells | (base: 72,468 placed cells) | 1,945 (2.68%): 759 added, 998 resized, 188 moved, 0 removed | C4 |
| Revision B equal to revision A | proved | (reference) | proved register by register (make equiv-revb), and the command's own equiv passes | C4 |

The runs are recorded in [runs/README.rst](runs/README.rst); runs/signoff.csv holds the main
figures of both revisions as the sign-off command recorded them.

## Building and testing

The test command is `make ci`. It runs the reference model's self-test, checks that the
scenario files match their generator, runs the sign-off command's lock, design, bench, mutants
and coverage checks, takes the design through synthesis, floorplan, scan flop swap, power grid,
global placement and scan stitching, holds the placed design to the floorplan and scan targets,
proves the placed netlist equal to the RTL, and runs the early sign-off on the placed design. It
ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds revision A from a clean checkout to GDS (clock trees, routing, the repair
stage, fill and the stream), runs the sign-off command and the project's own checks on it, builds
revision B from revision A's final database and sign-off extraction (`make revb`), runs the
sign-off command on revision B's configuration, proves revision B's netlist equal to revision
A's (`make equiv-revb`), repeats the own checks on revision B and builds the hand-off views of
both (`make handoff`). The own checks are the floorplan and scan check, a scan shift through
every chain, a four-state reset check, the SLVT share, hold-buffer area and outline, the clock
slew at every clock pin in every corner and mode, and the ECO estimate. `make signoff RECORD=1`
also records the main figures in runs/signoff.csv. Other targets: `make bench`, `make sim
T=NAME` (one scenario in the four-state simulator), `make cases` (regenerates `tests/cases`),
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
