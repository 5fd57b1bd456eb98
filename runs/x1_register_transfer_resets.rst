Register transfer under resets at 0.9 ns
==========================================

Run X1 is the bench with the fast grade's design description (gpu_clk 0.9 ns) on release 1.1's
RTL, and the search for the cause of its one failure. The sign-off command's bench passed 15 of
its 16 items and failed reset_both:

::

  signoff run signoff/idrija_cpr_fast.toml --only design,bench
  FAIL  bench        15 of 16 items passed
        tile 4, drain beat 0, pixel (0, 0) reads 05060708 where 090a0b0c is expected

Cause
-----

The scenario asserts both resets together while a tile is open and the next tile's first beat
waits at the port; the interface specification says that after both resets the unit waits with
ENABLE 0 until a new set arrives. The gpu side leaves its reset about 12 ns after the pins fall,
while the cfg side's synchronous core reset reaches ``u_regs.req_q`` only two or three cfg_clk
edges later. Where req is still high at that moment, ``u_cfg_rx`` sees a rise (its request
history was reset to 0), captures the held set from before the reset (ENABLE 1, CLEAR 05060708)
and applies it, and the waiting tile opens under it. A trace of the locked scenario at 0.9 ns,
from probes of the design's signals:

::

  1672.2 ns  gpu_rst_n and cfg_rst_n fall (gpu edge 1858)
  1682.5     gpu rst_core_n rises
  1683.5     gpu edge 1871: req_seen 1, rise 1, set {clear 05060708, mode 4, ctrl 3}, applied 0
  1684.3     gpu edge 1872: apply 1, clear_start 1       the old set, clear pass with 05060708
  1688.7     cfg rst_core_n falls (cfg edge 169)          the cfg reset reaches req only now
  1700.5     gpu edge 1890: fall 1                       req dropped by the cfg reset
  1798.7     cfg edge 180: snapshot {clear 00000000, mode 0, ctrl 0}
  1800.5     gpu edge 2001: clear pass ends
  1801.3     gpu edge 2002: rise (zero set) and the waiting beat accepted under ctrl 3: tile 4 opens
  1828.7     cfg writes CLEAR 090a0b0c, then CTRL 1       tile 4 is already open

At 1.0 ns the reset of the locked scenario came while req was low, so the old set was never
taken. The expectation is the specification's and does not depend on the period; the design
breaks it at 1.0 ns too. A scratch copy of the scenario with its reset moved over 21 positions
(store beats 600 to 660) failed as follows, each time with 05060708 in place of 090a0b0c:

.. list-table::
   :header-rows: 1

   * - Reset length (own clock cycles)
     - Fails at 1.0 ns
     - Fails at 0.9 ns
   * - 8 (the minimum)
     - 0 of 21
     - 6 of 21
   * - 10
     - 9 of 21
     - 14 of 21
   * - 12
     - 11 of 21
     - 15 of 21

A second fault of the same handshake showed in the traces. A gpu reset alone that falls after
the gpu side's acknowledge and before the cfg side drops req resets the acknowledge to 0, and
the reset request history then gives the same request a second rise and a second acknowledge.
The cfg side takes that one as the answer to its next request, and the handshake stays one
phase out of step: in the locked reset_transfer run at 1.0 ns a changed COMBINE was dropped and
PENDING read 0 about 94 ns before the set was applied. No locked run observes it.

Fix
---

Both faults are faults of the design at any clock ratio, so the fix is in the shared RTL
(``rtl/cpr_cfg_rx.sv``) for every revision. In reset, the receiver's request history and
acknowledge follow the synchronized request, so a request that is high at the release is
acknowledged without a capture and no request is acknowledged twice. That alone still let a
transfer that the cfg side loaded in its last two or three edges before its own reset be
applied after both resets (seen at both periods in the new sweep), so no set is applied in the
64 gpu_clk cycles after a gpu reset. The window covers the cfg side's 40 ns to its core reset
plus four gpu_clk edges at any period of 0.67 ns or more (64 against 44 ns at 1.0 ns, 57.6
against 43.6 ns at 0.9 ns). It adds six registers and 12.6 um2 of cells.

The protocol model (``model/cfg_handshake.m``) now has two-flop synchronizers, the cfg reset's
two or three edges of delay and checks for both faults. With release 1.1's rule it fails on
"ack taken for an earlier request" and on "set from before a reset of both applied after it";
with either half of the fix alone, or with a window one cfg edge or one gpu edge shorter, it
finds a counterexample; with the fix it passes (6,994,406 states, 73 s). Its liveness part,
split into ``model/cfg_progress.m``, passes (263,710 states).

Tests
-----

The generator writes two new scenarios. reset_both_sweep gives 14 rounds of both resets, of 10
and 12 cycles, after different beats of the tile that they cut, with ENABLE 1 held and the next
tile waiting at the port. reset_gpu_sweep gives 16 gpu resets 23 to 38 cycles after a CLEAR
write. The design description holds at most twelve bench runs, which the twelve locked scenarios
fill, so the sweeps run as a second bench of the mutant and coverage checks and as own steps in
the simulator.

.. list-table::
   :header-rows: 1

   * - RTL
     - 1.0 ns
     - 0.9 ns
   * - Release 1.1
     - both sweeps fail (tile 2: 0d000000 for 0d010001; 0e000100 for 0e000200)
     - both sweeps and locked reset_both fail
   * - Request history and acknowledge only
     - reset_both_sweep fails (tile 26)
     - reset_both_sweep fails (tile 28)
   * - Both parts of the fix
     - 12 locked runs and both sweeps pass
     - 12 locked runs and both sweeps pass

The twelve locked scenario files are regenerated byte for byte by the generator. The mutant
check on the fixed RTL met 26 of 30 and 17 of 20, with the same seven survivors; coverage reached
100% of lines and 98.85% of branches; the four-state reset check passed on a synthesized netlist.
Not run here: the layout and sign-off of the fixed RTL, which the release run covers.
