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

The picture is the placed design of run P1 (commit 560d341): the bank field in two double
columns in the east half, the rate memories near the south edge and the keep-out in the
north-east corner.

## Status

The design is not signed off. Revision A has reached global placement; clock tree, routing,
GDS and the full sign-off are the next work, and revision B (the hold and transition ECO) has
not started. Open items stand in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| gpu_clk setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | -31.5 ps WNS, -56.9 ps TNS after global placement (ideal clocks) | P1 |
| Fill of a fully covered 2x2-rate tile | 128 cycles | 128 cycles | bench, workload |
| Drain of a tile | 256 cycles | 256 cycles | bench, workload |
| Latency, last quad to first store beat | 12 cycles (specification) | 12 cycles | bench, workload |
| Cells | about 50,000 estimated in the requirements, 100,000 ceiling | 73,464 after synthesis (58,635 at 24 slots); the planned size is corrected to about 73,500 | S1 |
| Start utilization | 46% | 46.0% | P1 |
| Outline height/width | 1.0 to 1.25 (plan 1.15 to 1.25) | 212.49 / 177.98 = 1.19 | P1 |
| SLVT share | at most 35% of cells | 5.3% after synthesis | S1 |
| Hold, SS and FF | 5 ps uncertainty | not yet measured (no clock tree) | |
| Max transition | 150 ps data, 60 ps clock | not yet measured | |
| Hold buffers | under 10% of cell area | not yet measured | |
| Static IR drop | 3% per rail | not yet measured | |

Run S1 is the first synthesis and P1 the first placement, both recorded in
[runs/README.rst](runs/README.rst). The bench figures come from the sign-off command's bench
check on commit 560d341.

## Building and testing

The test command is `make ci`. It runs the reference model's self-test, checks that the
scenario files match their generator, runs the sign-off command's lock, design and bench checks,
takes the design through synthesis, floorplan, scan flop swap, power grid and global placement,
holds the placed design to the floorplan and scan targets, proves the placed netlist equal to the
RTL, and runs the early sign-off on the placed design. It ends with a line `ci: N passed, N
failed`.

Other targets: `make bench`, `make sim T=NAME` (one scenario in the four-state simulator),
`make cases` (regenerates `tests/cases`), `make model` (the protocol models; needs the Debian
package rumur), `make synth`, `make place`, `make equiv`, `make picture`. Every stage writes
under `build/`, and reruns only when the content of its inputs changes.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off:
only SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and equivalence
use the team's tools, which are named with their versions and the steps they run in
[tools/README.rst](tools/README.rst). OpenROAD draws the layout picture, Verilator runs the bench
inside the sign-off command, and Python 3 runs the reference model and the scenario generator.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/macros/ holds the memories' behavioural models |
| tb/ | the self-checking scenario testbench |
| tests/ | tests/cases (generated scenarios) and tests/gen (their generator and the model's self-test) |
| model/ | the Python reference model and the Murphi protocol models |
| constraints/ | one SDC for each mode, func and shift |
| flow/ | floorplan, scan, power grid and placement scripts |
| scripts/ | the landing check and the floorplan check |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | the tool include, the synthesis script and the equivalence job |
