Synthesis of the color index path
=================================

The color path change (specification, section "Merge outputs and color path") was synthesized
with the same script, libraries and func constraints as run S1, at SLOTS = 32, four threads, on
commit 48a4ef2.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen RTL (ace3ae0)
     - Color index RTL (48a4ef2)
   * - Cells
     - 72,858
     - 54,613
   * - Registers
     - 12,858
     - 11,737
   * - Cell area (um2)
     - 15,592
     - 13,134
   * - Slack on the layout estimate
     - +3 ps
     - +16 ps

Registers by unit, counted from their names in the flat netlist:

.. list-table::
   :header-rows: 1

   * - Unit
     - Frozen RTL
     - Color index RTL
   * - u_merge
     - 3,620
     - 1,891
   * - u_xbar
     - 1,442
     - 2,050
   * - g_bank (16)
     - 2,224
     - 2,224

A scratch synthesis that kept the module boundaries (not part of the flow) gave cpr_merge 25,483
cells against 44,431, cpr_xbar 4,136 against 10,109 and the 16 cpr_bank 8,512 against 4,489,
since each bank lane now holds its own 8:1 selection. The rest is unchanged within 140 cells.
The count is still about 9% over the requirements' estimate of 50,000. Nothing was padded or
cut, and SLOTS stays 32.

On the layout estimate the C4-to-C5 endpoints gained 75 to 160 ps (c5_addr +139 ps, c5_pen
+128 ps, c5_wen +107 ps, c5_index +147 ps, against +64, +43, +20 and -15.5 ps for c5_data
before). The tightest merge path is now C3 to C4, from the slot positions to the youngest-slot
index (c4_pixel_index, +22 ps), which stays in the centre. The synthesized netlist is proved
equal to the RTL, and the bench passes all twelve scenarios unchanged.

Outline at 46% start utilization, by the same method as before (cells at their scan twins' size
plus the memories, measured on the scan netlist before placement):

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen RTL
     - Color index RTL
   * - Cells with scan twins (um2)
     - 11,438
     - 8,899
   * - Die (um)
     - 177.98 x 212.49
     - 164.16 x 196.02
   * - Core (um)
     - 173.66 x 208.17
     - 159.84 x 191.70
   * - Die area (um2)
     - 37,819
     - 32,178
