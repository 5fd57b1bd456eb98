# Idrija-CPR

Idrija-CPR is the variable-rate-shading coarse-pixel resolve unit of a mobile GPU. It accepts up
to two coarse quads a cycle from the shader export, combines each quad's draw rate with the
screen-space rate image, expands every coarse pixel into its 1x1 to 4x4 footprint, merges the
fine pixels into 16 banks of tile memory and streams each finished 64x64 tile out as 256 beats
of 512 bits. It runs on gpu_clk at 1.0 GHz with a register port on cfg_clk at 100 MHz, and is
implemented flat in ASAP7 with 18 memories. The design is described in
[doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and the notes for the GPU top level in
[doc/integration.rst](doc/integration.rst).

<img src="doc/img/layout_place.png" width="300" alt="placed layout">

The picture is the placed design of run C2 (commit 5824f69): the bank field in two double
columns in the east half, the rate memories near the south edge and the keep-out in the
north-east corner.

## Status

Revision A is not signed off. It has been taken through the whole flow to GDS, and `make
signoff` has run on it (run C2); every miss stands in `signoff/pending` with its figure. The RTL
is frozen at commit ace3ae0 (declared in the commit "Declare RTL freeze"). Revision B, the hold
and transition ECO, has not started.

| Target | Limit | Measured | Run |
|---|---|---|---|
| gpu_clk setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | -273.9 ps WNS, 156 of 28,147 endpoints (-4.82 ns in all); met at TT (+111 ps) and FF (+237 ps), and in shift | C2 |
| Hold at SS and FF, 5 ps uncertainty | WNS >= 0 | -2.8 ps at FF (2 scan inputs of bank 8); +24.5 ps at SS, +8.5 ps at TT | C2 |
| Max transition, data | 150 ps | 1,089 pins over at SS, worst 686 ps | C2 |
| Clock transition at every clock pin | 60 ps | worst 54.7 ps at SS, 45.9 ps at TT, 43.4 ps at FF, in both modes; none of 14,226 pins over | C2, own check |
| Static IR drop per rail | 3% | 2.35% (16.5 mV) | C2 |
| Router and DRC markers | none | 0 router markers, 0 DRC markers beyond a stock block's (80 of 396 windows), LVS clean | C2 |
| Fill of a fully covered 2x2-rate tile | 128 cycles | 128 cycles | bench, workload |
| Drain of a tile | 256 cycles | 256 cycles | bench, workload |
| Latency, last quad to first store beat | 12 cycles (specification) | 12 cycles | bench, workload |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | CI |
| Coverage | 90% of lines and branches | 100% lines, 98.8% branches | CI |
| Cells | about 50,000 estimated in the requirements, 100,000 ceiling | 72,858 after synthesis; the planned size is corrected to about 73,000 | C2 |
| Start utilization | 46% | 46.0% | C2 |
| Outline height/width | 1.0 to 1.25 (plan 1.15 to 1.25) | 1.19 | C2 |
| SLVT share | at most 35% of cells | 0.7% of cells | C2, own check |
| Hold buffers | under 10% of cell area | 1.86% of cell area (4,117 cells) | C2, own check |
| Scan chains | about 700 flops at most | 20 chains, the longest 671 | C2, own check |

The runs are recorded in [runs/README.rst](runs/README.rst). The bench, mutant and coverage
figures come from the sign-off command's checks on commit 5824f69.

`make signoff` on commit 5824f69 took 4 minutes for the flow and 37 minutes for the sign-off command, which ended with SIGNOFF FAIL (26 checks passed; slack, electrical and record failed, all listed in `signoff/pending`). The project's own checks that followed passed: the floorplan and scan check on the final layout, the scan shift through all 20 chains, the four-state reset check, the SLVT share (0.7%), hold-buffer area (1.86%) and outline, and the clock slew at every clock pin in all three corners and both modes. The ECO estimate for revision B, on placement estimates, counts 883 data nets over 100 ps at SS and 1,837 hold endpoints under 10 ps at FF. The steps ended with `signoff: 6 passed, 1 failed`.

## Building and testing

The test command is `make ci`. It runs the reference model's self-test, checks that the
scenario files match their generator, runs the sign-off command's lock, design, bench, mutants
and coverage checks, takes the design through synthesis, floorplan, scan flop swap, power grid,
global placement and scan stitching, holds the placed design to the floorplan and scan targets,
proves the placed netlist equal to the RTL, and runs the early sign-off on the placed design. It
ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout to GDS (clock trees, routing, fill and
the stream) and then runs the sign-off command and the project's own checks: the floorplan and
scan check on the final layout, a scan shift through every chain, a four-state reset check, the
SLVT share, hold-buffer area and outline, the clock slew at every clock pin in every corner and
mode, and the ECO estimate for revision B. Other targets: `make bench`, `make sim T=NAME` (one
scenario in the four-state simulator), `make cases` (regenerates `tests/cases`), `make model`
(the protocol models; needs the Debian package rumur), `make synth`, `make place`, `make stitch`,
`make final`, `make equiv`, `make picture`. Every stage writes under `build/`, and reruns only
when the content of its inputs changes.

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
| flow/ | floorplan, scan, power grid, placement, clock tree, routing, fill and stream scripts |
| scripts/ | the landing and sign-off steps and the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | the tool include, the synthesis script, the router's own options and the equivalence job |
