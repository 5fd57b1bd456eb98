First whole sign-off from make signoff
======================================

``make signoff`` ran on commit ace3ae0, the first state with 20 scan chains, the reset masks
kept out of the registers and the committed clock tree and routing stages. The flow took 4 minutes
23 seconds from synthesis to GDS with eight threads. The sign-off command was stopped after 36
minutes, once drc had reported, because the next flow change (run R2) was ready; mutants, goals,
faults and record and the project's own checks did not run in it.

::

  FAIL  crossings    unlisted/func: 359 crossings with no [[crossing]] entry: gpu_rst_n to u_xbar.u_icg.u_cell.ENA
  FAIL  lvs          shorts: 159 shorts; opens: 1 of 100618 nets open: _057218_
  FAIL  parasitics   1 of 100611 loaded nets have no or partial parasitics: _057218_
  FAIL  electrical   slew/func/SS: 1065 pins over; worst _124830_/D 0.7889 ns (at most 0.15)
                     capacitance/func/SS: 3 pins over; worst load_slew41349/Y 40.2 fF (at most 23.04)
  FAIL  slack        setup/func/SS: -0.25209 ns, u_merge.pending[17] to u_merge.c5_addr[23]; 40 of 28147 endpoints miss
  FAIL  ir           drop/VDD: 3.1813 %, drop/VSS: 3.2053 % (at most 3) at g_bank[5]
  FAIL  routing      opens 1; Corner_Spacing/M4: 222 (VDD and _013117_ at 137.165 41.412 um ...); Lef58EolKeepOut/M2: 171 ...
  FAIL  drc          M4.S.2: 2, M4.W.5: 2, M5.S.2: 2, M6.S.2: 18, V4.S.1-2-3: 1, V5.S.1-2-3: 8, V6.S.1-2-3: 7

Passed: lock, size, design, placement, structure, coverage, bench, grid, equiv, corners, rtl,
macros, power, clocks, constrained, exceptions, sdc and gatesim. The shift-mode reset-to-port
misses of run R1 are gone, and so are the 863 crossings through the handshake masks.

The remaining 359 crossings come from the synthesized test-mode bypass of the gpu reset, a
glitch-free OA222 mux whose consensus term joins gpu_rst_n to rst_core_n. test_mode = 0 masks it
logically, but the search follows the structure; it is listed as a crossing of scheme 'other'
with that reason (commit 0877b5b), and a crossings run then passed, 7 of 7.

The routing markers again cluster at x = 137.2 um, the pin edge of banks 8 to 11, and setup and
slew fail on nets that detour around it. Run R2 found the cause.
