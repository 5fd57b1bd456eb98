Sign-off of the frozen RTL
==========================

``make signoff`` ran on commit 5824f69, whose RTL is the frozen one (ace3ae0), with the bank
columns on the M5 tracks and the thicker top grid of run R2. The flow took 4 minutes 21 seconds
from synthesis to GDS with eight threads, and the sign-off command 37 minutes with four cores.

::

  SIGNOFF FAIL idrija_cpr (not signed off): 26 passed; failed: slack, electrical, record;
  not applicable: frozen, antenna, rebuilt, levels, faults
  fail setup/func/SS: -0.2739 ns (at least 0), u_merge.pending[29]$_DFF_P_/QN to
       u_merge.c5_addr[77]$_DFF_P_/D; 156 of 28147 endpoints miss, by 4.821 ns in all
  fail hold/func/FF: -0.002786 ns (at least 0), g_bank[8].u_bank.wen_q$_DFF_P_/QN to
       g_bank[8].u_bank.data_q[58]$_DFF_P_/SI; 2 of 28140 endpoints miss
  fail slew/func/SS: 1089 pins over; worst _131957_/B 0.6862 ns (at most 0.15)
  fail listed: 9 figures are not in runs/signoff.csv

.. list-table:: Main figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - -273.9 / +111.0 / +237.0 ps
   * - Setup slack, shift, SS
     - +336.7 ps
   * - Hold slack, SS / TT / FF
     - +24.5 / +8.5 / -2.8 ps
   * - Clock latency and skew, gpu_clk, SS
     - 268.8 ps, 47.4 ps
   * - Port skew
     - 29.5 ps
   * - Clock pin slew (the command's reading)
     - 39.2 ps
   * - Power on the workload
     - 145.7 mW, of which 120.0 mW in the memories
   * - Static IR drop
     - 2.35% (16.5 mV)
   * - Router markers, DRC markers beyond a stock block's
     - 0, 0
   * - Placed cells, cell area, utilisation
     - 98,700, 13,629 um2, 52.6%
   * - Mutants, all and control
     - 26 of 30, 17 of 20
   * - Coverage, lines and branches
     - 100%, 98.8%

Passed: lock, size, design, structure, placement, bench, coverage, equiv, crossings, grid, lvs,
rtl, parasitics, corners, macros, power, ir, clocks, constrained, exceptions, sdc, gatesim,
routing, drc, mutants and goals. Routing, drc, lvs, ir and crossings, which failed in runs R1
and C1, now pass.

The setup misses are all C4 to C5 paths of cpr_merge, and the slew misses lie on the same kind of
net: nets that the router sends on long detours between the rate memories, the centre and the bank
field, with 194 tracks of global route overflow left after repair. The flow runs no repair after
detailed routing. The two hold misses are scan inputs of bank 8's write register, 2.8 ps short at
FF after routing. These stand in signoff/pending; the congestion is the next work, by placement
(the crossbar and merge spread, and the channels at the mouth of the field) and by a repair of
setup, slew and hold on the routed database as a scripted stage.

The project's own checks ran after the command on the same layout; their lines are in the
README's table. The DRC deck ran on 80 of the die's 396 windows, as it does on a die of this
size.
