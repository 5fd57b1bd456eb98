Idrija-CPR integration notes
============================

Idrija-CPR is delivered as a flat hard block, idrija_cpr, placed once per shader core (eight times in the GPU).
Its die is 177.98 x 212.49 um (core 173.66 x 208.17 um), taller than wide. The fragment link enters
on the west edge, the store link leaves on the east edge, the rate link and register port are on the south
edge, and clock, reset and scan pins are on the north edge. The 30 x 30 um north-east corner is left free for
the GPU's clock PLL. Ports, registers and their behaviour are specified in the Idrija-CPR interface
specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - func
     - shift
     - Uncertainty (setup, hold)
   * - gpu_clk
     - north edge, west of the keep-out
     - 1.0 ns
     - 10 ns
     - 30 ps, 5 ps (10 ps in revision B)
   * - cfg_clk
     - south edge
     - 10 ns
     - 10 ns
     - 30 ps, 5 ps (10 ps in revision B)

The two clocks are asynchronous. Every crossing is inside the block, through two-flop synchronizers and a
held register set bounded to one gpu_clk period, so the top times no path between them. The gpu_clk tree is
built for 60 ps of transition at the slow corner and drives 34 memory clock pins ahead of the registers. The
insertion delay is in the block's timing views.

Resets
------

gpu_rst_n and cfg_rst_n are active low and may be asserted at any time. The block synchronizes them itself.
Each must be held low for at least 8 cycles of its own clock while that clock runs, because the block resets
synchronously. No order between the two is required, and either may be pulsed alone.

A usual start is as follows.

1. Run both clocks, assert both resets for at least 8 cycles of each clock, and release them.
2. Write CLEAR, COMBINE and CTRL (ENABLE = 1), then read STATUS until PENDING is 0.
3. Let L2 send records from the first tile on, and let the export send fragments. frag_ready stays low during the
   clear pass of 128 cycles and until the first record has been loaded.

After gpu_rst_n alone the open tile is lost, a drain in progress stops without store_last, and the block
applies the held registers again by itself. STATUS.PENDING can read 0 before that has happened, but frag_ready
stays low until it has. After cfg_rst_n alone the registers return to 0, so the unit stops
accepting fragments once the open tile has closed, until software writes them again.

test_mode must be 0 in functional operation, because it makes the resets bypass their synchronizers.

Port budgets
------------

The budgets below are those of the locked limits file, signoff/idrija_cpr.limits.toml. An input delay is the
share of the cycle that the top may use before the block's pin, and an output delay the share that the top
needs after it. Both are counted from the mean arrival of the clock at the block's registers. Every minimum
delay is 0. Inputs are modelled as driven by BUFx2_ASAP7_75t_R and outputs as loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Clock
     - Input delay
     - Output delay
   * - ``frag_*``
     - func
     - gpu_clk
     - 350 ps
     - 350 ps (frag_ready)
   * - ``rate_*``
     - func
     - gpu_clk
     - 500 ps
     - 350 ps (rate_ready)
   * - ``reg_*``
     - func
     - cfg_clk
     - 4.0 ns
     - 4.0 ns
   * - ``store_*``
     - func
     - gpu_clk
     - 450 ps (store_ready)
     - 450 ps
   * - ``frag_*``, ``rate_*``, ``reg_*``, ``store_*``, ``scan_*``
     - shift
     - both at 10 ns
     - 4.0 ns
     - 4.0 ns

The register port's output delay and store_ready's input delay have no figure of their own and take the
budget of their interface. gpu_rst_n and cfg_rst_n are asynchronous and carry no budget. test_mode is
constant in each mode, and scan_en is 0 in func.

Pins, keep-out and layers
-------------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - frag_valid, frag_ready, frag_store, frag_lane_valid, frag_color, frag_coverage, frag_x, frag_y, frag_rate
   * - East
     - store_valid, store_last, store_data, store_ready (below the keep-out)
   * - South
     - cfg_clk, cfg_rst_n, rate_valid, rate_ready, rate_data, reg_req, reg_we, reg_addr, reg_wdata, reg_ack,
       reg_rdata
   * - North
     - gpu_clk, gpu_rst_n, scan_en, test_mode, scan_in, scan_out (west of the keep-out)

The keep-out is the 30 x 30 um north-east corner of the block. It holds no cells, no pins and no routing on M1
to M7. Signals use M1 to M7, and M8 and M9 carry the block's power grid, so the top routes no signals across the
block.

Power
-----

The supply pins VDD and VSS are the block's M9 straps, at 0.7 V. The block holds its static drop within 21 mV
per rail (3% of 0.7 V) from its M9 pins, counting each 128x64 memory at 1.5 mW and each 256x32 memory at
1.0 mW. The top's drop to those pins adds to the block's, so it must come out of the top's own share of the
chip's limit.

Scan and modes
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Use
   * - func
     - 0
     - 0
     - Normal operation.
   * - shift
     - 1
     - 1
     - Scan shift at 100 MHz on both clocks. All clock gates are open and the resets come straight from the pins.

There are 20 chains. scan_in[18:0] and scan_out[18:0] are 19 gpu_clk chains of 670 or 671 flops each, and
scan_in[19] and scan_out[19] the cfg_clk chain of 114. Each chain holds flops of one clock only, so the two
clocks need no phase relation during shift. The chain order is fixed by the layout and delivered with the netlist.

Hand-off views
--------------

Two revisions are delivered in the same outline and pins. Revision A signs off at the base targets. Revision B is
an ECO on revision A's routed database for 10 ps of hold uncertainty and 100 ps of data transition, proved
equivalent to revision A. The number of instances that the ECO touched (at most 3% of the instances, about 2,200)
comes with it.

.. list-table::
   :header-rows: 1

   * - View
     - Format
     - Notes
   * - Layout
     - GDS
     - Memory macros merged.
   * - Abstract
     - LEF
     - Outline, pins, keep-out and routing blockages.
   * - Timing
     - Liberty at SS, TT and FF
     - Paths through the memories rest on their typical-only models, derated 10%, and are estimates.
   * - Netlist
     - Verilog
     - With the scan chains.
   * - Parasitics
     - SPEF
     -
   * - Constraints
     - SDC for func and shift
     -

Duties of the top level
-----------------------

- Hold each reset low for at least 8 cycles of its own clock with the clock running, and keep test_mode and
  scan_en at 0 in functional operation.
- Hold frag_valid and the beat stable until it is accepted, and end every tile with a frag_store beat.
- Send one rate record for every tile, in tile order, whether the rate image is enabled or not. After a gpu
  reset, start again with the record of the next tile that the export will send, and let the export drop the
  rest of a tile that the reset cut.
- Write the registers before the tiles that must use them, and wait for STATUS.PENDING = 0 before sending those
  tiles.
- Let the store sink discard a tile that ends without store_last because of a gpu reset. It may hold store_ready
  low at any time.
- Keep the north-east corner for the PLL, route no signals across the block, and budget the top's own drop to
  the block's supply pins.
