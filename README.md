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

The picture is revision A's routed layout from the release run C5 (commit bac60ea), which run C6 rebuilt byte for byte: the bank
field in two double columns in the east half, the rate memories near the south edge, the
keep-out in the north-east corner, and the signal wires on M2 to M7.

## Status

Release 1.1.1. Both revisions are signed off with the same design, pins and figures as release 1.1: `make signoff` on a clean checkout of commit c2ca8aa (run C6; the release commit adds documents, run records and the project's own mutant proof, which the run does not use) gave SIGNOFF PASS for revision A (28 checks passed) and SIGNOFF PASS for revision B (29 checks passed), and all of the project's own checks and steps passed (`signoff: 15 passed, 0 failed`). It took 5,153 s (86 minutes) with eight threads for the flow and four for each sign-off run. `signoff run --release` on the same build then gave SIGNOFF PASS for revision A (29 checks, the record check among them) and SIGNOFF PASS for revision B (30 checks); a first attempt of both ran out of disk space and memory beside the next release's run, and was run again. Every recorded figure equals release 1.1's, so the table below is run C6's and run C5's alike.

What changed against release 1.1 (commit ea6b84f, run C5), and why:

- Mutant verdict. A clean-checkout sign-off of release 1.1 missed revision A's mutant bar at 25 of 30, because the sign-off command's proof of mutant 20 did not end within its fixed 22 s CPU limit. That proof takes 6 to 17 s of CPU time as the machine's load varies, and the command's `patience` setting does not raise the limit (run M1). No survivor can be shown at the ports to the locked bench, so no test gives the bar a margin (tb/README.rst). The item stands in signoff/pending under a 'tool:' reason, and the project's own sequential proof (`make mutant-proof`, Yosys and ABC's pdr with no CPU limit) proves mutant 20 equivalent in about 8 minutes and finds mutant 33's difference. In run C6 and in three more mutant checks on its checkout, both bars were met with mutant 20 proved by the command (run C6).
- Hand-off guard. The views are made only from a SPEF whose design name, nets and each net's ports and cell pins are those of the layout, and a step fails on any read_spef warning of a net, pin or node that the layout lacks; file dates are no longer compared.
- Route report. The route stage writes the extraction of its routed wires and times on it, so the second half of route_timing.rpt is the extracted figure (+7.4 ps for +1.9 ps at global route), under its own heading.

Release 1.1 stays buildable from commit ea6b84f: run C6 rebuilt its layouts byte for byte. Release 1.0 stays buildable from commit 68998ea (run C4), though its sign-off was not run again.

What stays open, each written down in the records: mutant 20's verdict in the command rests on its CPU limit (signoff/pending); seven mutants survive that no test kills (tb/README.rst); two faults of the register transfer under resets, found while preparing the fast grade, are open in this release and listed in signoff/pending (with both resets asserted together, a request that the cfg side still holds can apply the old register set; a gpu reset alone can acknowledge a request twice; run X1 on the fast grade's branch); the store output cones carry twice the wire of release 1.0's, with over 200 ps of slack (run P2); setup at SS is +10.8 ps on the fragment input paths into the registered ready; hold at FF is +5.0 ps in revision B; and the memories' figures rest on their typical-only views and are estimates.

| Target | Limit | Revision A | Revision B | Run |
|---|---|---|---|---|
| Sign-off verdict (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | C5, C6 |
| gpu_clk setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | +10.8 ps (TT +174.3 ps, FF +241.4 ps; shift +275.4 ps) | +9.0 ps (TT +174.5 ps, FF +241.3 ps; shift +275.5 ps) | C5, C6 |
| Hold at SS and FF, both modes | WNS >= 0 at 5 ps uncertainty (A), 10 ps (B) | SS +26.7 ps, FF +7.7 ps | SS +27.4 ps, FF +5.0 ps | C5, C6 |
| Max transition, data | 150 ps (A), 100 ps (B) | no pin over, every corner and mode | no pin over 100 ps, every corner and mode | C5, C6 |
| Clock transition at every clock pin (own check) | 60 ps, every corner and mode (aim 57 ps at SS) | worst 52.2 ps at SS, 40.6 ps at TT, 38.5 ps at FF | worst 52.1 ps at SS | C5, C6 |
| Memory clock lead at SS and FF | about 43 ps at SS for 10 ps of hold slack at FF | 56.5 ps or more at SS, 30.2 ps or more at FF | same tree (frozen) | C5, C6 |
| Static IR drop per rail | 3% (21 mV) | 2.00% (14.0 mV) | 2.00% (14.0 mV) | C5, C6 |
| Global-route overflow before detailed routing | none | none in either global route | (ECO routes incrementally) | C5, C6 |
| Router and DRC markers, LVS | none beyond a stock block's | 0 router, 0 DRC, LVS clean | 0 router, 0 DRC, LVS clean | C5, C6 |
| Fill, drain, latency of the workload | 128, 256 and 12 cycles | 128, 256, 12 | same RTL | C5, C6 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 (seven survivors, tb/README.rst); mutant 20 proved by the command within its limit, and by the own proof | same RTL | C5, C6 |
| Coverage | 90% of lines and branches | 100% lines, 98.8% branches | same RTL | C5, C6 |
| Cells | about 50,000 (requirements' estimate) | 54,688 after synthesis, 73,834 placed | 74,286 placed | C5, C6 |
| Die | at most 32,230 um2 (release 1.0's outline) | 164.16 x 196.29 um, 32,223 um2, fixed; start utilization 46.03% (45% to 47% allowed) | same outline and pins (frozen, pin list compared) | C5, C6 |
| Pins | bit order on the spans of the specification | 1,183 pins where doc/pins.csv puts them, 15 buses in bit order | the same pins | C5, C6 |
| Power, workload at TT | none | 141.0 mW, 120.0 of it in the memories (estimate) | 141.0 mW (estimate) | C5, C6 |
| SLVT share (own check) | at most 35% of cells | 1.2% (893 of 73,834) | 1.2% (893 of 74,286) | C5, C6 |
| Hold buffers (own check) | under 10% of cell area | 1.73% (3,015 cells) | 1.74% (3,042 cells) | C5, C6 |
| Scan chains (own checks) | about 700 flops at most, all shift | 20 chains, the longest 612; shift passes through all | the same chains; shift passes through all | C5, C6 |
| Instances touched by the ECO | at most 3% of A's placed cells | estimate 2.70% (341 nets, 1,651 hold ends) | 1,242 (1.68%): 452 added, 712 resized, 78 moved, 0 removed | C5, C6 |
| Revision B equal to revision A | proved | (reference) | proved register by register (make equiv-revb), and the command's own equiv passes | C5, C6 |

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
both (`make handoff`). The own checks are the floorplan and scan check (with the pin order and the pin list), a scan shift through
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
