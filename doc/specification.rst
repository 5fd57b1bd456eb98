Idrija-CPR specification
========================

Idrija-CPR is the coarse-pixel resolve unit for variable-rate shading in a mobile GPU. The GPU carries eight
of them, one per shader core. The unit takes up to two coarse quads per cycle from the shader export, expands
each coarse pixel into its footprint of 1x1 to 4x4 fine pixels, and writes the colors into a 64x64 tile of
RGBA8 pixels held in 16 banks of tile memory. When the export ends the tile, the unit streams it out as 256
beats of 16 pixels and leaves every word of the tile memory at the clear color for the next tile.

The datapath runs on gpu_clk at 1.0 GHz and a small register file runs on cfg_clk at 100 MHz. The block is
implemented flat in ASAP7 as one level, idrija_cpr, with 54,613 standard cells from synthesis (run S2) and 18
SRAM macros. The ports, registers and the exact resolution rules are given in the Idrija-CPR interface
specification, and the notes for the GPU top level in the Idrija-CPR integration notes.

Function
--------

A fragment beat carries one quad in each valid lane. A quad has an origin in fine pixels, a draw rate, four
colors and 16 coverage bits for each of its four coarse pixels. In the cycle that accepts the beat, the
fragment input looks up the rate image entry that covers each quad's 8x8 pixel region in the current tile
record, combines it with the draw rate by the mode in COMBINE, and reduces an aspect ratio of 4 to 2. The
combined rate gives a footprint of W x H fine
pixels per coarse pixel, and the quad covers 2W x 2H fine pixels aligned down to that size.

.. list-table:: Footprints after aspect reduction
   :header-rows: 1

   * - Footprint (W x H)
     - Area A
     - Slots per quad (4A)
     - Quad size in words x rows
   * - 1x1
     - 1
     - 4
     - 1 x 2
   * - 2x1, 1x2
     - 2
     - 8
     - 2 x 2, 1 x 4
   * - 2x2
     - 4
     - 16
     - 2 x 4
   * - 4x2, 2x4
     - 8
     - 32
     - 4 x 4, 2 x 8
   * - 4x4
     - 16
     - 64
     - 4 x 8

Each covered fine pixel is written with its coarse pixel's color, and uncovered ones are left as they are.
Program order is beat order, and lane 0 before lane 1 within a beat. On one pixel the last write in program
order wins. A beat with frag_store set ends the tile after its own quads, and the drain then streams the tile
out through the store link. Rate records come from L2 ahead of the tiles, one record of 64 four-bit entries per
tile, and wait in a ring of two rate memories.

Pipeline
--------

The datapath is eight stages deep. A beat accepted at edge A is in C0 after A, in C1 after A+1, and its first
piece is in C2 after A+2.

.. list-table:: Pipeline stages
   :header-rows: 1

   * - Stage
     - Module
     - Work
   * - C0
     - cpr_frag_in
     - Image entry of each lane from the current tile record, combiner and aspect reduction at the port, in
       the acceptance cycle. Two-entry skid buffer written on the handshake, then the input register, both
       holding the combined rate. frag_ready is a register here.
   * - C1
     - cpr_rate
     - Plain register stage that keeps the stage count. It holds a beat until the beat's last piece has been
       loaded into C2.
   * - C2
     - cpr_expand
     - Footprint, origin alignment, coverage masking, slot allocation by prefix count. A beat of more than
       32 slots is split into pieces over several cycles, in order.
   * - C3
     - cpr_xbar
     - Each of the 32 fine-pixel slots holds its position and a 3-bit color index (lane, coarse pixel). The
       beat's eight coarse colors (256 bits) are registered once beside the slots.
   * - C4
     - cpr_merge, cpr_xbar
     - Bank, address, pixel parity and youngest-of-pixel flag per slot, same-bank and other-word bits per slot
       pair, and per slot and pixel parity the color index and valid bit of the youngest slot on the same word,
       all decoded from C3 and registered. Conflict check, winner per bank, word join, pending mask. The colors
       are registered again in cpr_xbar.
   * - C5
     - cpr_merge, cpr_xbar
     - Per bank a write enable, a 7-bit word address, two pixel enables and two 3-bit lane indices,
       registered near the merge. Four copies of the eight colors, one per bank column, registered at
       mid-column in the bank channels. C4 to C5 is the colors' transport cycle.
   * - C6
     - cpr_bank (x16)
     - Write register beside each memory, which also takes the drain's clear writes. Each of the bank's two
       lanes takes its 32-bit color from its column's copy by its lane index (8:1). Mask expansion from 2
       pixel enables to 64 mask bits. C5 to C6 is the single transport cycle from the merge to the farthest
       bank, about 125 um.
   * - C7
     - cpr_sram_tile
     - Memory write edge.

C4 finds, for each bank, the oldest pending slot's word. All pending slots on that bank and word join it and
win, and within the joined word the youngest slot wins on a shared pixel. While two pending slots on one bank
want different words, C0 to C4 hold and the slots that lost compete again in the next cycle. C5 and later
stages never stall. The stall sets the next value of frag_ready to 0.

The decoding is done in the C3 to C4 cycle, so that the conflict check and the stall settle within the C4
cycle. C4 registers, for each slot, its bank, word address and pixel parity (x[0]) and a flag that marks the
youngest valid slot of its pixel, and, for each pair of slots, a same-bank bit and a same-bank-other-word bit.
The stall is then the OR over all pairs of the other-word bit with both slots pending, and does not wait for
the winners. The flag can be found before arbitration because the slots of one word always win together.
Because the flag is unique per pixel, C4 also registers, for each slot and each pixel parity, the color index
and a valid bit of the flagged slot on the same word with that parity. C4 keeps the done mask as its
complement, the pending mask, which is written at every edge outside the stall gate. It is loaded from the C3
slot valids when C4 loads and loses the winners at every stalled edge.

Stages C0 to C4 are clocked through cpr_icg clock gates. Each gate is enabled when its stage advances or when
the domain's synchronous reset is asserted, so a reset reaches a stalled stage. The skid entries are written
on the handshake outside the stall gate, because the registered frag_ready can already be high in the cycle
in which the stall is found, and a beat accepted at the next edge must be kept. Registers that load only on an
event have gates of their own, also enabled in reset: each skid entry on its write, the address, pixel
enables, lane indices and color copies of C5 while C4 is valid, the write register of each bank on a pipeline
or clear write, the read register of each bank in the cycle after a read, and each entry of the store output
buffer. Every gate takes scan_en as its test enable. The pending mask, the C5 write enables and the store
marker are written at every edge.

An accepted beat goes straight into the C0 register when the skid is empty and C0 loads at that edge.
Otherwise it is written to the tail of the skid. C0 loads from the skid head before it takes a beat from the
port, so beats keep their order. The stall, the hold of k-1 cycles, the store interlock below and a fill-level
term keep the skid from overflowing: frag_ready also falls when C0 and the skid would hold more than two beats
after the edge. This term is needed, because after a bank conflict the hold of k-1 cycles can end while C1 to
C4 are held.

Merge outputs and color path
----------------------------

The broadcast crossbar carries the eight coarse colors of a beat (256 bits) once beside the slots, and a slot
carries only its color index, lane * 4 + coarse pixel. cpr_xbar registers the colors at C3 and C4 in the
centre, in step with the slot registers. The colors need no logic between C4 and C5, so that cycle is their
transport into the bank field. C5 holds four copies, one for each bank column (column k holds banks 4k to
4k+3), and each copy is registered at mid-column beside its column's lane selectors and drives only the
eight bank lanes of that column. Each bit of the C4 register drives one net to its four copies, so about 256 color bits
cross the field, and each net from a copy runs about half a column. The copy nets are the longest of the
crossbar, and they are built to revision B's transition limit already in revision A (see Sizes and margins).

The C5 outputs of each bank are taken from first, the oldest pending slot on the bank, and not from the
winners. The write enable is set when the bank has a pending slot, and the word address is first's address,
because first's word is the winning word. For each pixel parity, the pixel enable and the lane index are the
valid bit and color index that C4 holds for first and that parity. This gives the same write as a selection
over the winners, because the slots of one word always retire together, so the youngest valid slot of each
pixel on first's word is still pending and wins. The path from the pending mask to C5 therefore runs through
blocked, first and one 32-way selection per bank. The beaten and win terms feed only the pending mask, which
still removes the slots in win at every stalled edge.

In C6 each of a bank's two lanes takes its 32-bit color from its column's copy by its lane index, an 8:1
selection beside the memory, into the bank's write register. A clear write of the drain or the clear pass
loads the applied CLEAR into both lanes instead. The two pixel enables are expanded into the 64-bit write mask.

.. list-table:: C5 registers
   :header-rows: 1

   * - Register
     - Bits
     - Source
     - Placement
   * - Write enable
     - 16, one per bank
     - any pending slot on the bank
     - near the merge
   * - Word address
     - 16 x 7
     - address of first
     - near the merge
   * - Pixel enable
     - 32, two per bank
     - valid bit held for first and the parity
     - near the merge
   * - Lane index
     - 32 x 3
     - color index held for first and the parity
     - near the merge
   * - Color copy
     - 4 x 256
     - C4 colors in cpr_xbar
     - mid-column in the bank channel of its column

Slot stream and split beats
---------------------------

A beat's slot stream is lane 0's quad (if valid) followed by lane 1's quad. A quad gives 4A slots, coarse
pixel p = 0 to 3 in turn and, within p, the fine pixels in raster order. Slots are allocated for every
footprint position, covered or not, and the uncovered ones are masked in the merge. With S slots in the beat,
the beat takes k = max(1, ceil(S/32)) slot cycles in C2, and piece j carries stream positions 32j to 32j+31.
A slot cycle therefore holds pieces of at most two quads, both from one beat.

.. list-table:: Pieces k per beat by the footprint area of each lane (0 where the lane is not valid)
   :header-rows: 1
   :stub-columns: 1

   * - A0 \\ A1
     - 0
     - 1
     - 2
     - 4
     - 8
     - 16
   * - 0
     - 1
     - 1
     - 1
     - 1
     - 1
     - 2
   * - 1, 2, 4
     - 1
     - 1
     - 1
     - 1
     - 2
     - 3
   * - 8
     - 1
     - 2
     - 2
     - 2
     - 2
     - 3
   * - 16
     - 2
     - 3
     - 3
     - 3
     - 3
     - 4

SLOTS is a parameter of the fragment input, expander, crossbar and merge, and the design point is 32. A fully
covered 2x2-rate tile has 4096 fine pixels, 128 beats of two quads and 32 slots each, so it fills in 128 cycles
when the beats are conflict-free, which the bank mapping guarantees for two quads side by side or stacked.

A color index names one of the eight colors of the slot cycle's beat, so a slot cycle holds pieces of one beat
only, whatever SLOTS is. With fewer slots each beat of that tile takes at least two slot cycles, and the tile
fills in 256 cycles or more. A 24-slot build therefore does not reach the 171-cycle fill that serpentine quad
order would give, because that figure needs slot cycles that hold pieces of two beats, in which an index
(lane, coarse pixel) would name one color for two quads. At 24 slots a beat of two 4x4 quads also takes six
pieces, and its last piece lands 12 cycles after acceptance, which breaks the ten-cycle bound below. SLOTS
therefore stays 32, where a slot cycle holds one beat. The block was synthesized once at 24 slots to record
the size difference (run S1, with 32-bit slot colors), 58,635 cells against 73,464 at 32.

The ten-cycle bound
-------------------

In a stream that has had no bank conflict since the pipeline was last empty, every accepted beat must be written
into tile memory within 10 cycles of its acceptance. Piece i of a beat accepted at edge A is loaded into C2 at
A+2+i and reaches the memory write edge at A+7+i, provided C2 is free when the beat arrives. The largest beat
has k = 4 (two 4x4 quads), so its last piece lands at A+10 and no stage can be added to the pipeline.

C2 is kept free by the registered frag_ready. In the cycle that ends with the acceptance at A, the next value of
frag_ready is computed from the beat on the port: each lane's draw rate, that lane's own image entry from the
current record (selected by its origin bits x[5:3] and y[5:3]), COMBINE, CTRL.RATE_ENABLE and the aspect
reduction. These give the combined rate that the beat carries into C0 and the real piece count k. frag_ready is
loaded with 0 at A when k > 1 and stays 0 in the cycles ending at A+1 to A+k-1. The next beat is accepted at A' >=
A+k and needs C2 at A'+2 >= A+k+2, one edge after the last piece of the previous beat was loaded at A+k+1. No beat
waits for C2, so the bound holds for every stream that has had no conflict since the pipeline was last empty.

After a conflict the bound holds again only once the pipeline has emptied. The hold of k-1 cycles counts every
cycle, stalled ones included, so a beat accepted in a stall cycle goes into C0 if C0 and the skid are empty and
otherwise waits in the skid, and a later beat can wait in the skid or C0 while a beat of two or more pieces is
split out of C1. Beats still keep their order and data. latency_cycles rests on the
same condition.

A ready that counted the beat only one cycle later would let a second beat in at A+1. With two 4x4 beats accepted
at A and A+1, the second would reach C2 at A+6 and its last piece would land at A+14, 13 cycles after its
acceptance. A bound taken from the largest entry of the record instead of each lane's own entry would keep the
limit but cost fill rate. Under COMBINE = sum, a tile whose left half has 2x2 entries drawn at 1x1 and whose
right half has 1x1 entries drawn at 2x2 resolves to 2x2 everywhere, yet would be charged four pieces per
right-half beat and fill in 320 cycles instead of 128.

The combinational path from the fragment inputs through the entry lookup, the combiner and the piece count
into frag_ready is the longest input path of the block. It has the cycle less the 350 ps input budget and the
30 ps uncertainty, 620 ps.

Tile memory and bank mapping
----------------------------

Tile memory is 16 banks of fakeregfile_128x64 (1R1W with a bit mask, 8.36 x 33.6 um). A word holds the pixel
pair (2*xw, y) in bits [31:0] and (2*xw+1, y) in bits [63:32], with xw = x >> 1 in 0 to 31. The mapping is

.. code-block:: text

   bank    = {y[1], y[0] ^ xw[2], xw[1] ^ y[2], xw[0]}
   address = {y[5:2], xw[4:2]}

The mapping is one to one. The address gives y[5:2] and xw[4:2], the bank gives y[1] and xw[0] directly, and
then y[0] = b2 ^ xw[2] and xw[1] = b1 ^ y[2]. The 2048 words therefore fill the 16 x 128 words of the banks.
A set of words is written in one cycle without conflict when no two of them share a bank.

Aligned 4-word x 4-row block. Take words xw = c to c+3 (any c) on rows 4q to 4q+3. Let two words of the block
share a bank. Then y[1], xw[0] and xw[1] ^ y[2] are equal, and y[2] is constant in the block, so xw[1:0] is
equal. Four consecutive values of xw differ in xw[1:0], so xw is equal, hence xw[2] is equal and y[0] is equal
through bit 2 of the bank. With y[1] and y[5:2] equal, the rows are equal. The 16 words use 16 banks. The proof
needs y[2] constant, so it holds only for blocks that start on a row divisible by 4. The unaligned block at
words 1 to 4 and rows 1 to 4 holds (xw 2, y 1) and (xw 4, y 4), which are both in bank 6.

Aligned 2-word x 8-row block. Take words c and c+1 on rows 8q to 8q+7. The two words differ in xw[0], which
is bank bit 0. Within one word column xw[2] and xw[1] are fixed, so (y[2], y[1], y[0]) maps one to one onto
(b1, b3, b2), and the eight rows use eight banks. The 16 words use 16 banks. The proof needs only that y[2:0]
takes each value once, so it holds for any 8 consecutive rows as well.

8-word row segment. Take words c to c+7 of one row. Bank bit 3 is y[1] for all of them, and (xw[2], xw[1],
xw[0]) maps one to one onto (b2, b1, b0) because y is fixed. Eight consecutive words take each value of
xw[2:0] once, so they use eight banks, banks 0 to 7 on rows with y[1] = 0 and banks 8 to 15 otherwise.

These properties cover the usual beats. A 2x2-rate quad is 2 words x 4 rows aligned to 4 rows, two of them side
by side make an aligned 4 x 4 block, and two stacked make 8 consecutive rows. A 4x2-rate quad is an aligned
4 x 4 block, a 2x4-rate quad an aligned 2 x 8 block, and each piece of a 4x4-rate beat covers coarse pixels
(0, 1) or (2, 3) of one quad, an aligned 4 x 4 block. Smaller quads fit inside these blocks. Two quads far
apart, and pieces that mix rates (a 2x2 quad followed by half of a 4x4 quad, for example), can conflict and are
replayed. The row-segment property lets the drain read one segment of a row per cycle.

Rate records and the combined rate
----------------------------------

The rate image is held in two fakeram7_256x32 (one 32-bit read/write port, 8.36 x 42.0 um). Record n,
counted from 0 after a gpu reset, is written to memory n mod 2 in slot (n/2) mod 32, at words slot*8 to
slot*8+7. Each memory has 32 slots of 8 words, so the ring holds 64 records that the loader has not yet read,
and rate_ready is low while it is full. A 128-bit beat from L2 takes four 32-bit writes, so the link runs at
most one beat every four cycles, 8 cycles a record. At about 390 cycles per tile at full rate the link stays
far ahead of the tiles.

The loader reads the next tile's record (eight reads) into a second 256-bit register while the current tile
runs, and the current record register takes it at the tile boundary. Consecutive records are in different
memories, so the loader and the fill meet on one memory only when the fill is an even number of records ahead.
In that cycle the loader wins and the fill write waits, and rate_ready stays low while the fill buffer is
occupied. frag_ready is low while the record of the tile that is open, or that the next beat would open, has
not been loaded.

The combined rate is formed once, in cpr_frag_in at the fragment port, in the cycle that accepts the beat,
because the registered frag_ready needs the piece count of that beat in that cycle. Each valid lane selects
entry y[5:3]*8 + x[5:3] of the current record by its origin bits on the port, combines it with its draw rate
by COMBINE.MODE (as keep while CTRL.RATE_ENABLE is 0) and reduces the aspect. The 4-bit result replaces the
draw rate in the beat that is written into the skid or the C0 register, and the same values give the piece
count. The record is expanded one-hot per axis, and the combiner runs for each of the three field values in
parallel with the lookup, so the late origin bits only select an entry and then a result. C1 registers the
beat unchanged. The current record changes only at the end of a drain and the applied set only while no tile
is open, so the result is the same as combining in C1.

The link carries no tile number, so the unit and L2 must agree on the count. A tile consumes its record
whether CTRL.RATE_ENABLE is 1 or 0, and L2 sends one record for every tile. If a disabled image skipped
records, the first tile after re-enabling would take a stale record and every later tile would be off by the
skipped count.

Store interlock and drain
-------------------------

frag_store travels down the pipeline as a marker on the last piece of the store beat. The marker moves into C5
with that piece's final winners, at the edge at which C4 holds the piece and does not stall, and then into C6. The
drain starts at the edge D at which the marker leaves C6 (not C5), which is A+6+k for a store beat accepted at A
with k pieces and no conflicts. Replays delay the marker with the writes ahead of it, so the drain always follows
the tile's last write. frag_ready is low from the acceptance of the store beat through the cycle that follows the
edge at which the drain reads its last words, one cycle longer than the tile stays open, because the next tile's
record is taken, or found missing, at that edge.

The drain reads beat b (row b >> 2, segment b & 3, eight words) from eight banks at once. Its read address
registers are loaded at D, the memories read at D+1, the bank read registers load at D+2, the rotated beat
enters the output buffer at D+3, and the first beat is transferred at D+4 when store_ready is high. The
clear write of the words read at edge R is loaded into the C6 write register of each bank at R, with the
applied CLEAR on both pixels, and reaches the memory at R+1. The pipeline writes nothing then. With
store_ready high the reads run at D+1 to D+256 and the clear writes at D+2 to D+257, and beat 255 leaves at
D+259. The tile closes at D+256, the edge of its last read. A waiting register set can be applied at D+257 at
the earliest, after the last clear color has been taken at D+256, and the next tile's first beat is accepted
at D+258 at the earliest.

For a one-piece last beat accepted at A and an empty store beat at A+1, D = A+8 and the first store beat is
transferred at A+12. This is the latency_cycles figure of the interface specification.

Reads are issued against four read credits, each held from the read until its beat is transferred. A read
issued at the edge that transfers a beat enters the buffer three edges later and can leave at the fourth, so
the loop is four cycles long, and four credits keep one beat per cycle with store_ready high. The output
buffer holds four beats of 513 bits: a head register that drives store_data and store_last directly from its
flops, and three entries queued behind it. It has room for every credited beat, so it never overruns whatever
store_ready does.
A destructive read that stopped on a registered full flag would lose a beat on a late stop, and a more careful
stop on that flag would slow the drain to 341 to 510 cycles.

Clear pass
----------

After a gpu reset the tile memory holds unknown data. Each time the applied CTRL.ENABLE rises, cpr_store
writes the applied CLEAR into all 16 x 128 words, one word per bank per cycle, in 128 cycles, and frag_ready is
low until the pass ends. The pass uses the CLEAR of the same register set that raised ENABLE. From then on each
drain leaves the memory at the CLEAR applied during that tile, so the background of a tile is the CLEAR that
was applied when the previous tile was drained, or the pass's CLEAR for the first tile after it.

Register transfer
-----------------

cpr_regs holds CTRL, COMBINE and CLEAR on cfg_clk, and cpr_cfg_rx holds the applied copy on gpu_clk. A
four-phase handshake carries the 37-bit register set, with req and ack each crossing through a two-flop
synchronizer. The cfg side repeats the transfer without end, so the gpu side converges to the register values
after a reset of either domain. In each transfer the cfg side waits for the synchronized ack to be 0, loads the
snapshot register from CTRL, COMBINE and CLEAR and raises req at the same edge, waits for the synchronized ack
to be 1 and drops req. A write to CTRL, COMBINE or CLEAR sets a dirty flag, loading the snapshot moves dirty
into an in-flight flag, and the returning ack clears the in-flight flag. PENDING is dirty or in flight.

The snapshot register has no reset and is written only at the edge at which a transfer loads it, so it holds
still from before req rises until the next load. Its paths into the gpu domain are bounded by a maximum delay
of one gpu_clk period, so the snapshot is stable before the synchronized req is seen. A cfg reset clears CTRL,
COMBINE, CLEAR, req and the in-flight flag and sets dirty, so PENDING reads 1, and it leaves the snapshot as it
is.

A captured set that equals the applied set is acknowledged at once. A changed set is applied only at an idle
point, with no tile open and no drain or clear pass running. When such a set waits and the unit is idle,
frag_ready is held low, and the set is applied at the end of a cycle in which frag_ready was low and the unit
was still idle. This avoids a beat that opens a tile under a set that changes in the same edge, which could
disable the unit in mid-tile (the store beat would never be accepted) or give the beat a piece count from the
old mode. The hold is computed from the state after the edge (no tile open and a changed set waiting), so
frag_ready is already low in the first idle cycle after a drain ends. It is also computed from the state before
the edge, so frag_ready stays low in the cycle after the edge that applies the set, because its register was
loaded at that edge from the old ENABLE and before any clear pass had started. Every tile is therefore resolved
and drained under one applied set, and the applied ENABLE is 1 whenever a tile is open.

The synchronized req falls while a captured, changed set waits only when a cfg reset has dropped req. The gpu
side then drops the captured set, raises no ack and waits for the next rising edge of req. The cfg side
repeats the transfer after its reset with the values that its registers then hold, so nothing is lost.

The gpu side acknowledges after applying, so STATUS.PENDING reads 0 only when every written value is in force. A
gpu reset alone is the exception. The applied set returns to its reset values while the cfg side, which does not
see that reset, can go on reading PENDING = 0 until a transfer loaded after the gpu domain has left reset has been
acknowledged. The applied ENABLE is 0 meanwhile, so no beat is accepted under a wrong set. Software writes its
registers, waits for PENDING = 0 and then starts the tiles that must use them. A CLEAR applied before tile n opens
is written by tile n's drain, so it is first seen as the background of tile n+1, or of tile n when the same set
raised ENABLE and ran a clear pass.

Resets and the transfer
~~~~~~~~~~~~~~~~~~~~~~~

While the gpu domain is in reset, its request edge detector and ack take the synchronized req at every edge. A
transfer that the cfg side raises during a gpu reset is therefore acknowledged without being applied, and a req
that is already high when the domain leaves reset is not taken as a new request. ack never falls and rises again
for one request, so the cfg side cannot take a repeated ack as the answer to its next request. The first set
applied after a gpu reset is loaded after the domain has left reset, and it holds every register value written
before gpu_rst_n rose.

For 64 gpu_clk cycles after its reset ends the gpu side applies no set. A set captured in that time waits, and it
is dropped without an ack if req falls meanwhile. The window is needed when both resets are asserted together. The
cfg side goes on for 2 or 3 cfg_clk edges after cfg_rst_n falls, until its core reset clears req at the 3rd or 4th
edge, and a transfer loaded in those edges carries the registers from before the reset. The gpu domain leaves an
8-cycle reset about 12 gpu_clk cycles after the pins fall, sees that request rise and would otherwise apply it
with the old ENABLE = 1. When cfg_rst_n falls no later than the gpu domain leaves reset, req falls at most 40 ns
after the gpu domain leaves reset, and the gpu side sees the fall at most 4 gpu_clk edges later. 64 cycles cover
this for any gpu_clk period of 0.67 ns or more. At the 1.0 ns grade the window lasts 64 ns against 44 ns, and at
the 0.9 ns grade 57.6 ns against 43.6 ns. The all-zero set that the cfg side sends after its reset equals the
applied reset values and is acknowledged at once, so the unit waits with ENABLE = 0.

.. list-table:: Resets in each phase of a transfer
   :header-rows: 1
   :widths: 20 22 58

   * - Reset
     - Phase
     - Outcome
   * - gpu alone
     - req 0, ack 0
     - A transfer loaded during the reset is acknowledged and not applied. The next one is applied once the window
       has passed.
   * - gpu alone
     - req 1, ack 0
     - A captured set that waits for an idle point is dropped. ack rises in reset, the cfg side ends the transfer
       and sends the registers again.
   * - gpu alone
     - req 1, ack 1
     - ack stays high through the reset, and the cfg side drops req as usual.
   * - gpu alone
     - req 0, ack 1
     - ack falls in reset once req is seen low.
   * - cfg alone
     - req 0, ack 0
     - A transfer loaded between the fall of cfg_rst_n and the core reset carries the old registers, and the gpu
       side can apply it at an idle point before req falls. The all-zero set follows the reset and is applied
       once the open tile has closed.
   * - cfg alone
     - req 1, ack 0
     - A captured set that waits for an idle point is dropped when req falls, with no ack.
   * - cfg alone
     - req 1 or 0, ack 1
     - ack falls 3 gpu_clk edges after req, long before the cfg reset ends.
   * - Both, gpu domain released first
     - Any
     - A req that is high at the release is acknowledged and not applied. A req raised in the cfg side's last
       edges is captured and dropped in the window. The all-zero set follows and the unit waits with ENABLE = 0.
   * - Both, cfg domain released first
     - Any
     - The all-zero set is acknowledged during the gpu reset. The first transfer after the gpu release carries
       the all-zero set, or a set written since, and is applied.
   * - cfg_rst_n falls after the gpu domain has left reset
     - Any
     - A gpu reset alone followed by a cfg reset alone. The held registers can be applied again between them.
   * - Power-up
     - Unknown
     - Both resets together. The cfg core reset clears req, the gpu side's detector and ack follow it within 2
       gpu_clk edges, and every control output is known 4 cycles after each release.

Cross-domain latencies
~~~~~~~~~~~~~~~~~~~~~~

The figures are given for both gpu_clk grades, 1.0 ns and 0.9 ns. A level that crosses into a domain is taken at
the second synchronizer edge, or at the third when the first flop resolves late, which the figures in parentheses
include. The gpu side's answer fits inside one cfg_clk period at both grades, so every figure counted in cfg_clk
cycles holds for both.

.. list-table:: Cross-domain latencies
   :header-rows: 1
   :widths: 46 18 18 18

   * - From, to
     - cfg_clk
     - gpu_clk 1.0 ns
     - gpu_clk 0.9 ns
   * - req rise to ack, same set, or req fall to ack fall
     -
     - 3 (4) edges, 3.0 ns
     - 3 (4) edges, 2.7 ns
   * - req rise to ack, changed set, unit idle
     -
     - 4 (5) edges, 4.0 ns
     - 4 (5) edges, 3.6 ns
   * - ack change to the cfg side's next step (req drop or load)
     - 3 (4) edges
     -
     -
   * - One transfer, load to load, unit idle
     - 6 (8) cycles
     -
     -
   * - Register write to PENDING = 0, unit idle
     - 4 to 9 (12) cycles
     -
     -
   * - gpu domain leaves reset to the registers applied again
     -
     - 64 (84) cycles
     - 64 to 70 (93) cycles
   * - Window after a gpu reset
     -
     - 64 cycles, 64 ns
     - 64 cycles, 57.6 ns
   * - cfg_rst_n falls to req cleared
     - 3 or 4 edges
     -
     -
   * - cfg domain leaves reset to the all-zero set loaded
     - 1 cycle
     -
     -

After a gpu reset alone the registers are applied again once the window has passed and the first transfer loaded
after the release has arrived, which takes up to one transfer and its synchronizer. Counted from the rise of
gpu_rst_n, these figures grow by the 4 or 5 edges that the domain takes to leave reset. A set that waits for an
open tile or a drain to end is applied when the unit is idle again, and PENDING then falls within 4 cfg_clk
cycles.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - gpu_clk
     - 1.0 ns (10 ns in shift mode)
     - Datapath, memories, store, cpr_cfg_rx. Root on the north edge west of the keep-out.
   * - cfg_clk
     - 10 ns
     - cpr_regs only. Asynchronous to gpu_clk. Pin on the south edge with its own small tree.

Each domain has its own active-low reset. cpr_rst_sync has two flops with asynchronous reset (the only ones in
the design), which give rst_async_n, asserted at once and released after two edges. Two plain flops follow and
give rst_core_n, which is asserted and released synchronously. All synchronous resets and clock-gate overrides
use rst_core_n. The handshake outputs (frag_ready, rate_ready, store_valid and reg_ack) are ANDed with
rst_async_n and rst_core_n, so they fall at once on assertion and stay low until the core reset is released.
Because the core reset is asserted through two flops, a reset that falls near a cfg_clk edge at which a register
is written or the snapshot is loaded cannot leave some bits updated and others not. An asynchronous assertion
into the D logic of synchronously reset flops would do that, and neither RTL simulation nor timing analysis
would show it.

.. list-table:: Reset timing, counted in edges of the domain's own clock
   :header-rows: 1

   * - Signal
     - Low from
     - High again at
   * - rst_async_n
     - The fall of the pin
     - Edge 2 or 3 after the pin rises
   * - rst_core_n
     - Edge 2 or 3 after the pin falls
     - Edge 4 or 5 after the pin rises
   * - frag_ready, rate_ready, store_valid, reg_ack
     - The fall of the pin
     - Edge 4 or 5 after the pin rises

A reset pin held low for L cycles therefore gives at least L+1 edges of synchronous reset with every clock gate
open. Every flop of the domain has a synchronous reset, so one such edge clears them all, and the strict need is
three edges after the fall of the pin. The minimum length is 8 cycles of the domain's own clock, with that clock
running, which leaves a margin of five edges for the spread of the reset tree and at least 9 edges of reset. The
handshake needs no help from the other domain. The synchronizer flops have no reset and keep sampling while
their domain is in reset. In a gpu reset the request edge detector and ack take the level of the synchronized req
(see Register transfer), and the cfg side waits for the synchronized ack to reach the level that its phase
expects, so either side can restart from any state of the other. The effect of each reset alone is listed in the
interface specification.

With test_mode = 1, cpr_rst_sync passes the raw pin to both outputs, so scan controls the resets directly.

Fast grade
----------

The fast grade (level idrija_cpr_fast) runs gpu_clk at 0.90 ns (1.11 GHz) at the same slow corner. It is a
second product of the same RTL, testbench and scripts, built with ``make GRADE=fast`` in build/fast, and a
drop-in for revision A: the same outline, memory positions, pins and pin list, ports, modes and scan chains,
and the same port behaviour cycle for cycle within each clock domain. It is a new tapeout after the second
stepping, so it is held from the start to revision B's hold uncertainty (10 ps) and data transition
(100 ps). cfg_clk and shift mode stay at 10 ns.

.. list-table:: Grades
   :header-rows: 1

   * - Item
     - Revisions A and B
     - Fast grade
   * - gpu_clk period, setup uncertainty
     - 1000 ps, 30 ps
     - 900 ps, 30 ps
   * - Hold uncertainty, data transition
     - 5 ps and 150 ps (A), 10 ps and 100 ps (B)
     - 10 ps, 100 ps
   * - Fragment inputs, frag_ready and rate_ready (35%)
     - 350 ps
     - 315 ps
   * - Rate fill inputs (50%)
     - 500 ps
     - 450 ps
   * - Tile store inputs and outputs (45%)
     - 450 ps
     - 405 ps
   * - Register port, shift ports
     - 4 ns
     - 4 ns
   * - Memory power for the grid
     - 1.5 mW per bank, 1.0 mW per rate memory
     - 1.67 mW and 1.11 mW
   * - Start utilization window
     - 45% to 47%
     - 45% to 48%

The constraints are the same files for every grade. They read the gpu_clk period from GPU_PERIOD (1000 ps
unless set) and give each interface its share of it, and the fast grade takes revision B's patched copies
of them at 900 ps. The ready group reaches 0.9 ns through its decode: each axis of the combined rate leaves
the record lookup as two thermometer bits, the 4:1 aspect rule follows the selection, and the slot-cycle
count is a set of boundary terms in place of an add and compare (runs F0 to F2).

Revision C
----------

Revision C is the third stepping of the base product. It changes how the combiner treats a disabled rate
image, as a metal-only change on revision B's routed database that uses the spare cells. Revisions A and B
and the fast grade keep the function described in the sections above. This section gives revision C's rule,
its sources and its layout.

The graphics APIs treat a missing rate image as an image of 1x1 entries, and their combiner still runs. In
revision C, while the applied CTRL.RATE_ENABLE is 0, each lane's image entry counts as field value 0 on both
axes and the combiner runs as COMBINE.MODE says. Replace and min then give 1x1, and the other modes give the
draw rate as before. With RATE_ENABLE at 1 nothing changes.

.. list-table:: Combined rate with CTRL.RATE_ENABLE at 0
   :header-rows: 1

   * - COMBINE.MODE
     - Revisions A and B
     - Revision C
   * - 0 (keep), 3 (max), 4 (sum), 5 to 7
     - draw rate
     - draw rate
   * - 1 (replace)
     - draw rate
     - 1x1
   * - 2 (min)
     - draw rate
     - 1x1

The combined rate is the one that the beat carries into C0, and the piece count k follows it exactly. A beat
of two quads that resolve to 1x1 therefore takes one slot cycle, whatever their draw rates, and frag_ready
is not held after it. Fill (128 cycles), drain (256 cycles), the ten-cycle bound and the register transfer
are unchanged, and a tile consumes its record whether RATE_ENABLE is 1 or 0.

Kill term
~~~~~~~~~

cpr_frag_in decodes a kill term from the applied CTRL and COMBINE that cpr_cfg_rx holds, and forces the
eight frag_rate bits to 0 where they enter the block, ahead of the combiner and the slot-count terms:

::

   rate_kill = ~RATE_ENABLE & ~MODE[2] & (MODE[1] ^ MODE[0])

While RATE_ENABLE is 0 the combiner already runs as keep, so a draw rate of 0 gives 1x1 in the beat's rate
and in its piece count alike. The decode uses all three MODE bits, because modes 5 and 6 also have
MODE[1] ^ MODE[0] set and must keep the draw rate. The change is about ten gates, three for the decode and
one two-input AND for each frag_rate bit.

The kill acts on the draw rate and not on the combined rate, because a gate after the image lookup would
lengthen the ready group's path from the origin bits, the block's longest input path. The draw-rate bits
skip the 64-entry lookup. Revision B's setup slack from frag_rate into ready_q, wait_q and the C0 register
must leave about 60 ps at SS for the gate and its wire to a spare cluster. The applied set changes only at
idle points, so the kill term is constant while a tile is open.

Sources
~~~~~~~

The released RTL, reference model, scenario generator and testbench stay as they are, and revisions A and B
build from them. Revision C is a copy of them in build/revc with three patches, which ``make revc-sources``
applies.

.. list-table:: Revision C sources
   :header-rows: 1

   * - File
     - Content
   * - eco/revc_rtl.patch
     - The kill term in cpr_frag_in.
   * - eco/revc_model.patch
     - The rule in the reference model and its self-test, and the scenario rate_off in the generator.
   * - eco/revc_tb.patch
     - The testbench's count of slot cycles under the rule, and its scenario folder.
   * - tests/cases_revc
     - The scenarios that the patched generator writes differently from tests/cases, and the new one.
       ``make revc-cases`` writes them, and ``make revc-cases-check`` fails when they differ from the
       generator's output or when an unchanged scenario stands among them.
   * - designs/idrija_cpr_revc.json
     - The design description, with the patched copies, revision C's scenario folder (build/revc/cases,
       tests/cases with the files of tests/cases_revc in their place) and the same twelve runs as
       revision B's.

The patched copy is synthesized as revision C's reference netlist. Wherever the kill term is 0 (RATE_ENABLE
at 1, or MODE outside 1 and 2) revision C must be equal to revision B. ``make equiv-revc`` proves this on the
final netlists: its golden is revision B's netlist in which frag_rate is an unknown while the kill term,
decoded from revision B's own applied registers, holds, and the checker takes such an unknown as a
don't-care. ``make equiv-revc EQUIV_REVC_BAD=1`` runs the same job on a copy of revision C whose decode leaves
out MODE[2], so that the kill also takes modes 5 and 6, and passes only when the checker finds it not
equivalent.

Scenarios
~~~~~~~~~

Two released scenarios run RATE_ENABLE 0 under replace or min, so their expected tiles change. The other
twelve are the same as the released files. ``make revc-sim T=NAME`` plays a scenario of revision C's folder
on revision C's RTL and ``make revc-sim-b T=NAME`` on revision B's.

.. list-table:: Scenarios that differ in revision C
   :header-rows: 1

   * - Scenario
     - Content
   * - rate_ring
     - Tiles 70 and 72 run RATE_ENABLE 0 under replace and resolve at 1x1.
   * - reset_both_sweep
     - Tiles 8 (replace) and 26 (min) run RATE_ENABLE 0 and resolve at 1x1.
   * - rate_off (new)
     - A tile in each COMBINE.MODE with RATE_ENABLE at 0, mode 6 first, each with a quad in every entry and
       no draw rate of 1x1. Then a measured tile of 128 beats under replace whose 2x2 to 4x4 draws resolve at 1x1
       and must fill in 128 cycles (305 if paced by the draw rates), and a tile with the image enabled
       again. Each tile is offered after the poll that shows its set applied, so that the testbench checks
       the spacing of every beat.

Each of the three must fail on revision B's RTL and pass on revision C's. The released rate_ring and
reset_both_sweep fail on revision C's RTL, and the other released scenarios pass on it. rate_off, like the
two sweeps, runs outside the twelve runs of the design description.

Layout
~~~~~~

``make revc`` rewires spare cells of revision B's final database (flow/revc_eco.tcl) and writes
build/revc/pnr. No cell is added, removed, moved or resized, fill included, so every base layer is revision
B's. The script finds the cells by query from doc/spares.csv and names the ones it took in
spares_used.txt.

.. list-table:: Spare cells of revision C
   :header-rows: 1

   * - Cluster
     - Cells
     - Function
   * - 001
     - AND2, XOR2, NAND2, BUFx4
     - The decode, from the inverted outputs of the applied RATE_ENABLE and MODE bits (their scan flops
       have only QN), and the driver of the inverted kill.
   * - 064, 070
     - AND2, AO21, OA21, AO22 (each with its spare inputs on the tie cell)
     - The AND of each frag_rate bit with the inverted kill, four bits a cluster.
   * - 059, 064, 070, 075
     - BUFx2, BUFx4
     - A buffer on each frag_rate port, since a port must meet a buffer before any logic.
   * - 026, 042
     - BUFx4
     - Repeaters on the inverted kill, which runs about 95 um to the AND functions.

The 41 nets that the change touches are routed again on M2 to M4 with every other net left in place.
scripts/mask_compare.py fails the stage if a component differs from revision B's, or a wire or via on M6 to
M9; the sign-off command's frozen check holds the base layers and V5 to M9. Revision C keeps revision B's
constraint copies and targets (10 ps of hold uncertainty, 100 ps of data transition).

Revision D
----------

Revision D is the fourth stepping of the base product, a full-layer stepping. It takes revision C's function
into the RTL and gates the clock pin of every memory by that memory's port enable, to bring the block's power
on the workload at TT from revision A's 141.1 mW (run C9) under the goal of 105 mW. It is a new
layout in release 1.4's outline, with the same macro positions, pins, pin list and spare plan, and it is held
from the start to the second stepping's 10 ps of hold uncertainty and 100 ps of data transition. Its ports,
modes and scan ports are revision C's, and so is its behaviour at every port, cycle for cycle. Revisions A to
C and the fast grade keep their sources and layouts.

Memory clock gates
~~~~~~~~~~~~~~~~~~

In revisions A to C the 34 memory clock pins run in every cycle, although a memory acts at an edge only when
its enable is high. In revision D each memory wrapper puts a clock gate (cpr_icg) in front of every clock pin
of its memory, enabled by the signal that the memory samples as the enable of that port. The gate latches its
enable while the clock is low, so the pin rises at an edge exactly when the memory's enable is high at that
edge. The stored words and the read data are therefore revision C's in every cycle, and the memory holds its
read data between reads as before.

.. list-table:: Memory clock gates
   :header-rows: 1
   :widths: 20 22 8 50

   * - Pin
     - Gate
     - Enable
     - Source of the enable
   * - wclk of each bank (16)
     - u_wclk_icg in cpr_sram_tile
     - wen
     - wen_q, the enable of the bank's C6 write register in cpr_bank, high for a write from the pipeline and
       for a clear write of the drain or the clear pass. It is launched beside the memory.
   * - rclk of each bank (16)
     - u_rclk_icg in cpr_sram_tile
     - ren
     - rd_en, the store's registered read enable for that bank (rd_en_q in cpr_store). It is launched in the
       store on the east strip and crosses the bank field.
   * - clk of each rate memory (2)
     - u_clk_icg in cpr_sram_rate
     - ce
     - mem_ce of the rate unit, high for a fill write or a record load on that memory. It is decoded in
       cpr_rate beside the rate memories.

Each memory gate takes scan_en as its test enable, like every stage gate, so all 34 memory clocks run in every
shift cycle as they do in revisions A to C, and follow their enables whenever scan_en is 0. The wrappers gain a
scan_en input for this, which cpr_bank and idrija_cpr connect to the port. A memory gate is not opened while
the domain's reset is asserted, unlike a stage gate, because a memory holds nothing that the reset clears.

Each wrapper asserts, for each of its gates, that in a functional cycle the memory's clock pin rises exactly
when its enable is high. The bank's write-conflict assertion in cpr_bank is judged only once the synchronized
reset is known to be 1 (``disable iff (rst_n !== 1'b1)``), so it no longer fails at the first edges of a
four-state run while that reset is still unknown. Revisions A to C keep the released form, as the testbench
document describes.

Sources
~~~~~~~

``make GRADE=revd revd-sources`` copies the released RTL, reference model, scenario generator and testbench
into build/revd and applies revision C's three patches and then revision D's own. The model, the scenarios and
the testbench are revision C's, so the workload that gives the switching activity for power is revision C's
as well. Every flow target run with ``GRADE=revd`` builds revision D in build/revd, from revision B's
constraint copies.

.. list-table:: Revision D sources
   :header-rows: 1

   * - File
     - Content
   * - eco/revd_rtl.patch
     - The memory clock gates and their assertions in cpr_sram_tile and cpr_sram_rate, scan_en to the wrappers
       in cpr_bank and idrija_cpr, and the disable of the bank's write-conflict assertion.
   * - designs/idrija_cpr_revd.json
     - The design description, with the patched copies, revision C's scenario folder (build/revd/cases) and
       the same twelve runs as revision C's.
   * - signoff/idrija_cpr_revd.toml
     - The sign-off configuration of level idrija_cpr_revd, with the two reset sweeps and rate_off as a second
       bench. It includes the locked signoff/idrija_cpr_revd.limits.toml, which holds release 1.4's limits at
       1.0 GHz with 10 ps of hold uncertainty and 100 ps of data transition, and the goal power_mw of at most
       105.

Clock tree and enable timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gpu_clk tree is built as revision A's (section "Clock tree"), with the memory pins behind their gates. The
clock tree stage (flow/cts.tcl) takes each gate's clock pin, and not the memory's, off the clock net before the
tree is built. After the tree it places each gate beside its memory pin with a memory clock buffer between
them, a BUFx16f in SLVT like revision A's, because an ICGx1 alone would take the pin's 25 fF to about 357 ps of
transition at SS. Both gates of a bank, or the one gate of a rate memory, are fed from a BUFx12f at a tree tap
chosen so that the memory pins lead the registers that launch into them by 55 ps at SS, as in revision A, with
the delay of the gate and the buffer inside that lead. The stage writes reports/cts_memory_gates.rpt with each
memory pin, its gate, its arrival at SS and the slew at the gate's output and at the pin. It fails if a memory
clock pin is reached by no gate, or if a gate is found in a grade without memory clock gates. The first tree
read 42 to 45 ps at the gates' outputs and 20 to 23 ps at the memory pins (placement estimates), against the
clock transition limit of 60 ps. In the released layout six memories lead by 18.9 to 33.9 ps at SS rather than
55 ps, because the tap search leaves room for one buffer and not for the gate as well, and hold at every
memory input still holds 10 ps at FF (run D2).

A gate checks its enable at its own clock pin, which leads the registers by the memory lead and the delay of
the gate and its buffer, so an enable has about 120 ps less of the cycle at SS than a path between registers.
scripts/gate_enable_slack.tcl reads the setup slack of every gate's enable on the placed layout with the
gate's clock taken 120 ps early. At the first placement the worst was +373.4 ps at SS, at the rate
memories, and the banks' enables had +471 ps or more. On the final layout the sign-off command times every
enable against the gate cell's own checks in every mode and corner.

Power
~~~~~

The memories' views charge 1.345 pJ at each edge of a memory clock pin, rising or falling, whatever the
enables do. These views are typical-only, so every figure below is an estimate.

.. list-table:: Memory clock power on the workload at TT (estimate)
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - One free-running memory clock pin
     - 2.69 mW
     - 2 edges x 1.345 pJ at 1.0 GHz
   * - 34 free-running pins, revisions A to C
     - 91.5 mW
     - 34 x 2.69 mW, of revision A's 141.1 mW (120.1 mW of it in the memories, run C9)
   * - Bank write clock
     - 256 of 393 cycles
     - 128 fill writes and 128 clear writes of the drain in a tile period at full rate
   * - Bank read clock
     - 128 of 393 cycles
     - 256 drain beats, each reading 8 of the 16 banks
   * - Rate memory clock
     - about 2% of cycles
     - one record in every second tile period, 8 fill writes and 8 reads, 16 of 786 cycles
   * - Saved in steady full-rate tiles
     - about 49 mW
     - 15.0 mW on wclk (16 x 2.69 mW x 137/393), 29.0 mW on rclk (16 x 2.69 mW x 265/393) and 5.3 mW on the
       rate memories (2 x 2.69 mW x 0.98)
   * - Saved on the workload
     - about 53 mW
     - the same duties, with every memory clock stopped in the workload's idle cycles
   * - Block power on the workload
     - 88 to 92 mW
     - 141.1 mW less 49 to 53 mW, against the goal of 105 mW

The figures leave out the gates themselves, whose clock pins still run in every cycle. The sign-off command's
power check on revision D's final layout gives 87.4 mW, 65.2 mW of it in the memories (26 mW specified and
36.6 mW at the clock pins), against 141.1 mW in revision A; on the workload a bank's wclk runs in 57.7% of
the cycles and its rclk in 27.1% (run D2).

Equivalence
~~~~~~~~~~~

The sign-off command proves revision D's netlist equal to its RTL. The project's own check proves revision
D's changed wrappers, cpr_sram_tile and cpr_sram_rate, equal to revision C's with the memories' behavioural
models inside, so that the gated clock pins are shown to change no stored word and no read data. The check is
seen to fail on a copy in which a gate's enable is taken one cycle early.

Modes and scan
--------------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Clocks
   * - func
     - 0
     - 0
     - gpu_clk 1.0 ns, cfg_clk 10 ns
   * - shift
     - 1
     - 1
     - both 10 ns

Every flop except the two asynchronous-reset flops of each cpr_rst_sync is a scan flop. The chains hold one
clock domain each, so no lockup latches are needed. The chain count was set from the first synthesis, whose
12,736 gpu_clk flops (run S1) needed 19 chains of at most about 700. The block has 20 chains, 19 of gpu_clk
flops on scan_in[18:0] and scan_out[18:0] and one of the cfg_clk flops on bit 19. With the color index there
are 11,617 gpu_clk scan flops (run R3), 611 or 612 a chain, and 116 cfg_clk scan flops, and the ports stay as
they are. The chains are stitched by location after the first global placement, and a load takes at most about 7 us at 100 MHz. cpr_icg
wraps ICGx1_ASAP7_75t_R with its test enable on scan_en, which opens every gate during shift. In the RTL the
scan ports exist and scan_out is tied low.

Floorplan
---------

The outline is fixed at release 1.0's, which came from a starting utilization of 46% at height/width 1.20,
counting standard cells at the size of their scan twins and the macros over the core area. The macros take
16 x 8.36 x 33.6 + 2 x 8.36 x 42.0 = 4,494 + 702 = 5,197 um2. The core is taller than wide because the east
edge carries 515 pins and four stacked banks below the keep-out. Since the pins stand on the outline, a
netlist change no longer moves it: the floorplan reports the start utilization and stops when a netlist
fills the fixed core to less than 45% or more than 47%.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Die
     - 164.16 x 196.29 um, 32,223 um2
     - fixed, release 1.0's outline
   * - Core
     - 159.84 x 191.97 um, 30,685 um2
     - die less a margin of 2.16 um on each side
   * - Start utilization
     - 46.0%
     - (8,918 + 5,197) / 30,685, cells at scan-twin size after synthesis (run P2)

The floorplan follows the data flow from west to east.

- Fragment input, skid and rate lookup sit along the west edge, and the expander, the C3 and C4 registers of
  the crossbar and the merge in the centre. The centre's density is capped at 80% so that the buffers of
  later hold and slew fixes fit there (at 60% the crossbar and merge spread over the bank field).
- Tile memory fills the east half as two double columns. Each double column is two columns of four banks
  facing a shared logic channel of 15.12 um, with the west column in MY (pins east) and the east column in R0
  (pins west). Column k from the west holds banks 4k to 4k+3. The write registers with their lane selectors,
  the read registers and hold cells sit in the channels as far as they fit. The channels are full, so column
  0's write registers and selectors are placed in the centre west of the column, and column 3's in the store
  strip. The C5 color copies of a column stand at mid-height beside its selectors: those of columns 1, 2
  and 3 in the half of the channel that faces the column, and those of column 0 west of it. They go two to
  a row with free rows every 2.7 um and over the gaps between banks, under a density cap of 40%, so that
  horizontal wires can cross them. A double column is 2 x 8.36 + 15.12 = 31.84 um wide, and the two stand back to back
  with a blocked gap of 1.08 um. The field is four banks high at a pitch of 34.56 um,
  3 x 34.56 + 33.6 = 137.28 um, and ends at 163.20 um, below the keep-out's lower edge at 166.29 um.
- A strip of 15.12 um along the east edge holds the store output buffer. The field and the strip take
  2 x 31.84 + 1.08 + 15.12 = 79.9 um of the width.
- The rate memories stand upright near the south edge, west of centre, facing each other across the rate
  logic, with the rate pins below them. The register port and cfg logic sit in the south-west corner. The
  memories obstruct M1 to M4, and the centre's east-west nets cross their top edge, so that edge lies on a
  boundary of the global router's gcells (0.57 um from the die's origin). The memories therefore stand at
  y = 17.28 um, the first place at or above a south gap of 10.8 um on the 2.16 um macro grid whose top edge
  (59.28 um) is a multiple of 0.57 um. Until release 1.2 they stood at 12.96 um, and their top edge took
  part of a gcell row's tracks (run R7).
- The keep-out is the 30 x 30 um north-east corner, held clear of cells, pins and M1 to M7 routing for the
  GPU's clock PLL. It is a hard placement blockage and a routing blockage on M1 to M7.
- Macros are placed only in R0 or MY, on the placement grid. Every channel beside a macro is at least 14 um
  wide or fully blocked, because narrower rows get no tap cells.

Spare cells
~~~~~~~~~~~

Every layout carries spare gates, so that a later functional fix can be made in metal alone. A cluster holds
the gates that a patch of the control logic needs and no flop, since a held flop stops the clock tree
builder, fails the scan and clock-slew checks, and would add a sink to a frozen tree. A change that needs a
new state bit is therefore a base-layer change. The gates are LVT, because a metal patch cannot resize them
and the likeliest patch lies on the ready group.

.. list-table:: One spare cluster
   :header-rows: 1

   * - Cells
     - Width (um)
   * - INVx2, INVx4
     - 0.216, 0.324
   * - BUFx2, BUFx4
     - 0.270, 0.378
   * - NAND2x1, NOR2x1, AND2x2, OR2x2, AO21x1
     - 0.324 each
   * - OA21x2, AO22x1, XOR2x1
     - 0.378, 0.486, 0.648
   * - TIELOx1, for the inputs
     - 0.162
   * - Cluster, one row 0.27 um high
     - 4.482 (1.210 um2, of which the gates take 1.166 um2)

The clusters stand on a square grid of 15 um over the standard-cell area. Over the west band (fragment
input, rate lookup and ready logic, west of the centre region) and over the centre region (expander,
crossbar and merge) a second row of points lies midway between the grid's rows, so these areas hold twice as
many. No cluster stands within 4 um of the core's edge, where the pins' nets enter, in the keep-out, on a
memory, in a channel between two bank columns (the color copies and write registers fill them) or on a tap.
Each cluster takes the nearest free place within 5 um of its point. The floorplan of release 1.3 gives 144
clusters, 98 of them in the dense areas, which is 144 x 1.210 = 174.3 um2 of cells, about 1.6% of revision
A's 10,623 um2 of cells in run C7, or two to three patches of some 20 gates each.

Each cluster's inputs are tied to its own tie cell and its outputs are left open. The cells are named
spare_NNN_ROLE (spare_042_nand2, for example). They are placed after global placement on their planned
sites, held there and marked dont_touch, so that no repair sizes, moves or removes them and revision B's ECO
leaves them where revision A placed them. The planned list (instance, master, cluster, and the lower-left
corner in um) is the generated file doc/spares.csv. The placement stage stops when the floorplan plans a
different list, the floorplan check compares every layout's spares with it, and the hand-off carries each
layout's own list.

Pin plan
~~~~~~~~

Every pin position is computed from the port list, the fixed outline and the macro positions
(flow/pins.tcl), and none from a placement, so the pins hold still when the netlist changes. Pins lie on M4
on the west and east edges and on M5 on the south and north edges, on the layer's tracks. Each interface has
a span on its edge, and its pins stand at one pitch, a whole number of tracks, centred in the span. Each bus
runs in bit order, bit 0 at the south end on the west and east edges and at the west end on the south and
north edges. No pin lies in the keep-out or within 2 um of it. The floorplan writes the pin list (port,
edge, layer, centre x and y) as build/pnr/pins.csv, and its copy doc/pins.csv, generated by the same
script, is the list that the floorplan check holds every layout to.

.. list-table:: Pin spans, in order along the edge (positions are pin centres from the south-west corner)
   :header-rows: 1

   * - Edge
     - Pins in order
     - Count
     - Span (um)
     - Pitch (um)
   * - West
     - frag_color[0:127], frag_coverage[0:63] (lane 0); frag_x[0:11], frag_y[0:11], frag_valid, frag_ready,
       frag_store, frag_lane_valid[0:1], frag_rate[0:7] (the ready group, centred at y = 98.1);
       frag_coverage[64:127], frag_color[128:255] (lane 1)
     - 421
     - y 7.40 to 188.84
     - 0.432
   * - East
     - store_data[0:255], store_valid, store_last, store_ready, store_data[256:511], centred on the bank
       field (y 25.92 to 163.20)
     - 515
     - y 32.89 to 156.25
     - 0.240
   * - South
     - rate_data[0:63], rate_valid, rate_ready, rate_data[64:127], over the rate memories
     - 130
     - x 23.34 to 60.49
     - 0.288
   * - South
     - scan_in[19], cfg_clk, cfg_rst_n, reg_req, reg_we, reg_addr[0:3], reg_wdata[0:31], reg_ack,
       reg_rdata[0:31], scan_out[19], from 4 um to 2 um short of the rate memories
     - 75
     - x 5.53 to 19.74
     - 0.192
   * - North
     - scan_in[k], scan_out[k] for chains k = 0 to 11
     - 24
     - x 4.04 to 78.01
     - 3.216
   * - North
     - gpu_rst_n, scan_en, test_mode, centred on the edge
     - 3
     - x 80.89 to 83.29
     - 1.200
   * - North
     - scan_in[k], scan_out[k] for chains k = 12 to 18
     - 14
     - x 86.36 to 126.92
     - 3.120
   * - North
     - gpu_clk, 3 um west of the keep-out
     - 1
     - x 131.15
     -

The fields that decide the registered frag_ready stand at the middle of the west edge, since their paths
are the block's tightest, and the current rate record is held beside them through global placement so
that the rate lookup is placed at those pins. scan_en and test_mode are near the middle of the north edge
because they feed trees over every flop. The gpu_clk chains are split between the two north spans in
proportion to their lengths, and the scan stitcher cuts the flops into strips from west to east, one
chain a strip in the order of the chains' pins, with both ends of each chain at its north end. The cfg_clk
chain runs from and back to the south edge beside the register port. The gpu_clk reset synchronizer is held
at mid-height, 8 um west of the bank field, through global placement, because its input comes from the north
edge within the reset's 1 ns bound, which covers the wire from the pin to the synchronizer, and its live
output gates the handshake outputs on three edges.


Clock tree
----------

The gpu_clk tree is built from the north pin for 50 ps of sink transition at the slow corner, with clock wires
estimated on M5, so that every clock pin stays under the clock transition limit of 60 ps. It drives the clock pins of about 11,620 flops (run S2), many of them behind clock gates, and 34 memory
clock pins, the rclk and wclk of each bank and the clk of each rate memory (about 850 fF). The memory pins hang on
the register tree rather than on a separate macro tree, and both pins of a bank get the same early arrival.

Hold at the memory inputs sets that early arrival. The figures below rest on the memories' typical-only
Liberty and are estimates.

.. list-table:: Hold at the memory inputs at FF (estimate)
   :header-rows: 1

   * - Term
     - Figure
   * - Memory hold requirement, 50 ps typical, derated 10%
     - 55 ps
   * - Bank register clock-to-output at FF
     - 52 ps
   * - Revision A uncertainty
     - 5 ps
   * - OCV on the non-common clock path
     - about 5 ps
   * - Required slack in revision A
     - 10 ps
   * - Early arrival needed at FF, 10 + 55 + 5 + 5 - 52
     - 23 ps
   * - Early arrival at SS, at an SS/FF delay ratio of about 1.9
     - about 43 ps

Revision B keeps revision A's clock tree and checks hold with 10 ps of uncertainty, so the 10 ps of slack in
revision A leaves 5 ps there without a fix at any of the 2,388 memory inputs (16 x 144 + 2 x 42). An arrival of
30 ps at SS would leave about 3 ps before OCV in revision B, and the ECO would then spend most of its budget on
memory inputs. The setup paths into the memories lose the same early arrival, which the short C6 hop and the
store's address registers can afford. Revision A's runs check the slack at every memory input. The clock
tree stage aims at 55 ps at SS rather than 43 ps, since the later repairs move the arrivals by up to about
10 ps. The 50 ps build target leaves room for the memories' feeds, which are taken from the tree's nets, to
keep every clock pin under 60 ps on the extracted wires (run R4).

Power grid
----------

Standard-cell rows take their supply from rails on M1 and M2. Straps run sparsely on M5 to M7 and wide on M8
and M9, and the block's supply pins are its M9 straps. Each memory has horizontal M4 supply pins, which M5
straps cross. Signals use M1 to M7.

The static drop limit is 3% of 0.7 V, 21 mV on each rail, counted from the M9 pins. The memories are counted at
their specified power, 16 x 1.5 mW + 2 x 1.0 mW = 26 mW or 37 mA at 0.7 V. Of that, 24 mW (34 mA) is drawn in
the bank field, so the M5 to M7 straps are closer together over the field than over the logic.

Sizes and margins
-----------------

.. list-table:: Main sizes
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Fill of a 2x2-rate tile
     - 128 cycles
     - 4096 fine pixels / 32 slots, one conflict-free piece per beat
   * - Drain
     - 256 cycles
     - 2048 words / 8 words per beat, one beat per cycle
   * - Clear pass
     - 128 cycles
     - 128 words per bank, 16 banks in parallel
   * - First store beat after the last quad
     - 12 cycles
     - D = A+8, first transfer at D+4
   * - Tile period at full rate
     - 393 cycles
     - 128 edges from the first beat to the store beat, 7 more to D, 258 from D to the next acceptance
   * - Rate link
     - 4 cycles a beat, 8 a record
     - one 32-bit write per cycle into one rate memory
   * - Rate ring
     - 64 records
     - 2 memories x 32 slots of 8 words
   * - Cells
     - 54,613 from synthesis, against 40,000 to 50,000 expected
     - run S2 at 32 slots
   * - Flops
     - 11,737
     - run S2, mainly stage registers C0 to C6 with the skid, bank read registers (1,024),
       output buffer (4 x 513), two records and the fill buffer (640)
   * - Port budget inside the cycle
     - 620 ps in, 620 ps out
     - fragment link, 1000 - 350 - 30 ps
   * - Setup
     - 970 ps
     - 1000 ps less 30 ps uncertainty, with 5% derate on cells and nets and 10% on the memories
   * - Color copy net transition
     - 100 ps at SS
     - revision B's data limit, met in revision A
   * - ECO limit for revision B
     - 1,200 to 1,500 instances
     - 3% of the final instance count, 40,000 to 50,000 cells expected

Revision B is an ECO on revision A's routed database that tightens data transition from 150 ps to 100 ps and
hold uncertainty from 5 ps to 10 ps, touching at most 3% of instances. Its expected size is the number of
nets over 100 ps at SS plus the hold endpoints under 10 ps at FF in revision A, and every revision A run
reports both. The likeliest nets are the crossbar's longest, from the C5 color copies to the lane selectors.
The four banks of a column stand 34.56 um apart, so a copy bit that drives the column's eight lanes carries at
least 18 fF of wire and 4 fF of pins even from mid-column. One RVT BUFx4 at SS then ends near 100 ps
(estimate), and about 512 of these nets would fall to revision B, whose limit is about 1,350 instances at
45,000 cells. The color copy nets are therefore built to 100 ps in revision A, and every other net keeps
ordinary repair margins rather than revision B's figures.

The ECO (make revb) starts from revision A's final database and the sign-off extraction of each corner, with
revision B's constraints. It keeps the clock tree, the macros, the pins and every unchanged cell in place,
repairs transition 10% under 100 ps and hold 5 ps over its limit at SS and FF, legalizes only the new and
resized cells, routes again only the nets whose pins changed, and repeats once on the rerouted wires. In the
release run of release 1.1 (C5) it added 452 cells, resized 712 and moved 78 to legalize, 1,242 of revision A's
73,834 placed cells (1.68%). The estimate that each revision A run reports counts one instance for each data net
over 100 ps at SS and each hold end under 10 ps at FF, and read 1,992 (2.70%) for the same layout, since one
repair often serves several of them. A memory pin that a hold delay cell drives takes a BUFx2 after the delay
cell in revision A's route stage, because an HB1 cell at a memory pin ends near 130 ps at SS, and 223 pins took
one in run C5.

Verification
------------

A Python reference model of this specification (model/cpr_ref.py) gives the expected tiles. A generator in
tests/gen writes fourteen fixed scenario files into tests/cases/ with those tiles, and the SystemVerilog testbench
(tb/cpr_tb.sv), written from the interface specification, plays them with nothing random inside it. A failure
therefore replays cycle for cycle. The split between the scenario writer and the player follows *VHDLで作る
AXI Bus Function Model「Dummy_Plug」の紹介* (an introduction to Dummy_Plug, an AXI bus function model written
in VHDL), section "Dummy_Plug の設計方針" (design policy of Dummy_Plug).

.. list-table:: Scenarios
   :header-rows: 1

   * - Scenario
     - Content
   * - workload
     - Full 2x2-rate tiles in raster and Morton order and mixed-rate tiles, with the figures.
   * - rates
     - Every rate from 1x1 to 4x4, streams of split beats and every combiner mode, with a measured tile under sum
       whose quads all resolve to 2x2 through their own image entries.
   * - conflicts
     - Mixed-rate bank conflicts and replays with frag_valid held through the stall, conflicts and joins
       between every pair of slots, and store beats whose words replay.
   * - overdraw
     - One pixel written by both lanes and by later beats, partial coverage at tile edges, and a measured tile of
       joined words.
   * - rate_ring
     - Late rate records, a full record ring, fill against loader on one memory, and tiles with the rate image
       disabled between enabled ones, each with its own record.
   * - backpressure
     - store_ready low at every position of the drain, and long stalls.
   * - config
     - Register writes during a tile and at its boundary, CLEAR changes, and ENABLE cleared during a drain
       while the next tile's beats wait.
   * - reset_gpu, reset_cfg, reset_both
     - Each reset alone and both together, in traffic, during a replay and during a drain.
   * - reset_transfer
     - Resets of the minimum length in each cycle of a configuration transfer.
   * - first_access
     - An access in the first cycle after each reset ends.
   * - reset_both_sweep
     - Both resets, 10 and 12 cycles long, in 14 phases of the transfer loop, each with the last set enabled in the
       registers and the next tile waiting at the port.
   * - reset_gpu_sweep
     - 16 gpu resets from 23 to 38 cycles after a CLEAR write, each followed by a tile that must show the new
       CLEAR.

The sign-off command runs at most twelve runs of one bench, so reset_both_sweep and reset_gpu_sweep are played
outside it, as the testbench document describes under Runs.

The testbench compares every drained tile with its expected rows, and checks that store_last is 1 on beat 255
alone, that store_valid is 0 outside a drain and that a store beat is held stable until it is taken. On the
register port it checks the acknowledge rule with a limit of 32 cfg_clk cycles, reg_rdata at 0 without reg_ack,
the read values, PENDING at 1 in a STATUS read two cfg_clk cycles after a write, and PENDING reaching 0 within 200
cfg_clk cycles of a poll. It checks that the handshake outputs are 0 in reset and never unknown after it, and that
frag_ready is low for 128 cycles after a gpu reset, at edges A+1 to A+k-1 after a beat of k pieces, and from a
store beat until beat 240 of its drain. In workload, rates and overdraw it prints fill_cycles, drain_cycles and
latency_cycles for one tile and fails above 128, 256 and 12; the workload's figures are the design's. Every tile that a reset did not drop must have drained by the end, and a watchdog
limits each run. The workload run also gives the switching activity for power.

Decisions from the protocol models
----------------------------------

The configuration handshake under independent resets and the pipeline from C0 to C7 with the registered
frag_ready, the skid, split beats, the done mask, the stall and the store marker are model-checked. The models
settled the following rules, which are stated above. Each is given with the case that fails without it.

- The snapshot register has no reset and is written only when a transfer loads it. With an edge detector that
  reset to 0, a cfg reset asserted one gpu_clk edge after a gpu reset ended with req high cleared the snapshot
  less than one gpu_clk period before the gpu side captured it, and a torn set that no register had held was
  applied. The current gpu reset rule takes no such req, and the model also passes with a cleared snapshot, so
  the rule now keeps a margin.
- When the synchronized req falls while a changed set waits, the gpu side drops the set and raises no ack.
  Applying it and raising ack let the cfg side take that ack as the answer to the request that it raised after
  its reset, so PENDING read 0 with the pre-reset set applied.
- The hold of frag_ready for a waiting set is computed from the next state as well as the current one.
  Computed from the current state alone it leaves frag_ready high in the first idle cycle after a drain, and a
  backlogged fragment stream then opens a tile at that edge every time, so the set can wait for ever.
- In a gpu reset the request edge detector and ack both take the synchronized req. With both reset to 0, a gpu
  reset that fell after ack rose and before the cfg side dropped req gave a second ack for the same request, and
  the cfg side took it as the answer to its next request, so PENDING read 0 with that set dropped. A detector
  that took the level of req while ack went to 0 would leave the cfg side waiting for its ack for ever.
- No set is applied in the 64 gpu_clk cycles after a gpu reset. Without the window, a transfer that the cfg side
  loads between the fall of cfg_rst_n and its core reset, with both resets asserted together, is applied with
  the old ENABLE = 1 after the gpu domain has left reset. The model also fails with a window one cfg_clk edge or
  one gpu_clk edge shorter than the bound above.
- After a gpu reset alone PENDING can read 0 before the set is applied again, also from transfers that the gpu
  side acknowledges in reset. The cfg side does not see the reset, and the case is harmless because the applied
  ENABLE is 0 until the set arrives.
- An accepted beat enters the C0 register directly when the skid is empty and C0 loads. A beat that always
  passed through the skid would take one more cycle, and a four-piece beat would miss the ten-cycle bound.
- The model leaves out the fill-level term of frag_ready and asserts that the skid never overflows, and its
  short streams do not reach the overflow. The term is needed, because after a bank conflict the hold of k-1
  cycles can end while C1 to C4 are held.
- The store marker moves into C5 with the final winners of the last piece, and the drain starts as it leaves
  C6. A drain started as the marker left C5 read the tile while its last writes were still in C6.
- The ten-cycle bound and latency_cycles are stated for streams without a conflict since the pipeline was last
  empty. After a conflict the hold of k-1 cycles has also counted stalled cycles, and a later beat waits in the
  skid, C0 or C1.

The document Protocol models, kept with the models in model/, describes what they cover, what they leave out and
the mutants that each check was seen to reject.
