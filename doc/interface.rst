Idrija-CPR interface
====================

Idrija-CPR has four links: the fragment link from the shader export, the rate link from L2, the store link to
the tile consumer and a register port. The first three run on gpu_clk, the register port on cfg_clk. This
document gives what is seen at the ports and registers. The internal design is in the Idrija-CPR
specification.

All handshakes are valid/ready. A transfer happens at a rising clock edge at which valid (or reg_req) and ready
(or reg_ack) are both 1. A source holds valid and its data stable from the first cycle of an offer until the
transfer, and the block does the same on the store link. Cycles and edges are those of gpu_clk unless stated.

Ports
-----

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 14 6 6 8 8 58

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - gpu_clk
     - in
     - 1
     -
     - north
     - Datapath clock, 1.0 ns.
   * - gpu_rst_n
     - in
     - 1
     - async
     - north
     - gpu domain reset, active low.
   * - cfg_clk
     - in
     - 1
     -
     - south
     - Register clock, 10 ns, asynchronous to gpu_clk.
   * - cfg_rst_n
     - in
     - 1
     - async
     - south
     - cfg domain reset, active low.
   * - scan_en
     - in
     - 1
     -
     - north
     - Scan shift enable, also the test enable of every clock gate.
   * - test_mode
     - in
     - 1
     -
     - north
     - 1 selects the raw reset pins in place of the synchronized resets.
   * - scan_in
     - in
     - 20
     -
     - north
     - Chain inputs. Bits 18:0 are gpu_clk chains, bit 19 the cfg_clk chain.
   * - scan_out
     - out
     - 20
     -
     - north
     - Chain outputs, in the same order. Tied low in the RTL, since the chains are inserted in the layout.

.. list-table:: Fragment link (lane L is 0 or 1, coarse pixel p is 0 to 3)
   :header-rows: 1
   :widths: 14 6 6 8 8 58

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - frag_valid
     - in
     - 1
     - gpu
     - west
     - A beat is offered.
   * - frag_ready
     - out
     - 1
     - gpu
     - west
     - Registered ready, low while the gpu domain is in reset.
   * - frag_store
     - in
     - 1
     - gpu
     - west
     - The beat ends its tile, after its own quads.
   * - frag_lane_valid
     - in
     - 2
     - gpu
     - west
     - Bit L is 1 when lane L carries a quad.
   * - frag_color
     - in
     - 256
     - gpu
     - west
     - Color of lane L, coarse pixel p in [L*128 + p*32 +: 32], RGBA8 with R in [31:24] and A in [7:0]. The
       value is not interpreted.
   * - frag_coverage
     - in
     - 128
     - gpu
     - west
     - Coverage of lane L, coarse pixel p in [L*64 + p*16 +: 16]. Bit fy*4 + fx enables fine pixel (fx, fy)
       of the coarse pixel's footprint.
   * - frag_x
     - in
     - 12
     - gpu
     - west
     - Quad origin x of lane L in [L*6 +: 6], in fine pixels.
   * - frag_y
     - in
     - 12
     - gpu
     - west
     - Quad origin y of lane L in [L*6 +: 6], in fine pixels.
   * - frag_rate
     - in
     - 8
     - gpu
     - west
     - Draw rate of lane L in [L*4 +: 4].

.. list-table:: Rate link
   :header-rows: 1
   :widths: 14 6 6 8 8 58

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - rate_valid
     - in
     - 1
     - gpu
     - south
     - A rate beat is offered.
   * - rate_ready
     - out
     - 1
     - gpu
     - south
     - Registered ready, low while the gpu domain is in reset.
   * - rate_data
     - in
     - 128
     - gpu
     - south
     - Half a tile record.

.. list-table:: Store link
   :header-rows: 1
   :widths: 14 6 6 8 8 58

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - store_valid
     - out
     - 1
     - gpu
     - east
     - A store beat is offered. Low while the gpu domain is in reset.
   * - store_last
     - out
     - 1
     - gpu
     - east
     - Beat 255 of a tile.
   * - store_data
     - out
     - 512
     - gpu
     - east
     - 16 pixels, pixel i in [32*i +: 32].
   * - store_ready
     - in
     - 1
     - gpu
     - east
     - The sink takes the beat.

.. list-table:: Register port
   :header-rows: 1
   :widths: 14 6 6 8 8 58

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - reg_req
     - in
     - 1
     - cfg
     - south
     - Register request.
   * - reg_we
     - in
     - 1
     - cfg
     - south
     - 1 for a write, 0 for a read.
   * - reg_addr
     - in
     - 4
     - cfg
     - south
     - Word address.
   * - reg_wdata
     - in
     - 32
     - cfg
     - south
     - Write data.
   * - reg_ack
     - out
     - 1
     - cfg
     - south
     - Registered acknowledge, low while the cfg domain is in reset.
   * - reg_rdata
     - out
     - 32
     - cfg
     - south
     - Read data, valid while reg_ack is 1 and 0 otherwise.

The fragment link has 420 inputs. The port timing budgets are listed in the Idrija-CPR integration notes.

Resolution rules
----------------

A tile is 64 x 64 fine pixels, pixel (x, y) with x and y in 0 to 63, and a pixel is a 32-bit value.

A rate code is {w[1:0], h[1:0]}, the log2 of the footprint width and height in fine pixels. A field value of 3
acts as 2. The combined rate of a lane is formed per axis from the draw rate's field a and the image entry's
field b by COMBINE.MODE. When CTRL.RATE_ENABLE is 0 the combined rate is the draw rate, whatever the mode.

.. list-table:: Combiner modes
   :header-rows: 1

   * - MODE
     - Name
     - Field result
   * - 0
     - keep
     - a
   * - 1
     - replace
     - b
   * - 2
     - min
     - min(a, b)
   * - 3
     - max
     - max(a, b)
   * - 4
     - sum
     - min(a + b, 2)
   * - 5 to 7
     -
     - a (as keep)

Revision C (the third stepping, a metal-only change in release 1.4) differs in one rule, as the graphics APIs
treat a missing rate image: while the applied CTRL.RATE_ENABLE is 0, the image entry's field b counts as 0 on
both axes and the combiner runs as COMBINE.MODE says. Replace and min then give 1x1, and the other modes give
the draw rate as in revisions A and B and the fast grade. With RATE_ENABLE at 1 nothing changes. The
specification's section "Revision C" gives the kill term that selects the rule.

Revision D (release 1.5) is a full-layer stepping with revision C's function in its RTL. Its ports, their
timing and their behaviour are revision C's, cycle for cycle, on the same pins. It differs from revision C only
in power, as the specification's section "Revision D" describes.

The combined rate is then reduced in aspect. If w - h = 2 then w becomes 1 (4x1 to 2x1), and if h - w = 2 then
h becomes 1 (1x4 to 1x2). The footprint is W x H = 2^w x 2^h, one of 1x1, 2x1, 1x2, 2x2, 4x2, 2x4 and 4x4.

The image entry of a lane is entry e = y[5:3]*8 + x[5:3] of the current tile record, taken from the origin as
given on the port. The quad covers 2W x 2H fine pixels, with its origin aligned down to that size:
x0 = x & ~(2W-1) and y0 = y & ~(2H-1). The aligned quad never crosses an 8-pixel boundary, so the low origin
bits do not change the entry. Coarse pixel p = py*2 + px covers fine pixels (x0 + px*W + fx, y0 + py*H + fy)
for fx < W and fy < H. Coverage bit fy*4 + fx of that coarse pixel enables the fine pixel, and coverage bits
outside the W x H footprint are ignored. Every enabled fine pixel is written with its coarse pixel's color.

Program order is beat order, and lane 0 before lane 1 within a beat. On one pixel the last write in program
order wins. A beat with lane_valid 00 is legal and writes nothing.

A tile opens when its first beat is accepted (any beat, including an empty beat or a store beat) and closes at the
edge at which its drain reads its last words. The clear write of those words, with the CLEAR already taken,
reaches the memory at the next edge. A tile closes at least three edges before beat 255 of its drain is
transferred, and exactly three with store_ready high. The drained image is the tile's background with the tile's
writes on top. The background is the CLEAR that was applied while the previous tile was drained, or, for the first
tile after the applied CTRL.ENABLE rises, the CLEAR applied with that rise.

Fragment link
-------------

A beat is accepted at an edge with frag_valid and frag_ready both 1. A beat with frag_store set ends its tile,
and the next accepted beat opens the next tile. The number of pieces of a beat is k = max(1, ceil(S/32)), with
S = 4*A0 + 4*A1 over its valid lanes and A = W*H of each lane's footprint, so k is 1 to 4.

frag_ready is a register that is loaded at every edge, and it is 0 while the gpu domain is in reset (the output
is masked, see Resets). Otherwise it is 1 in the cycle after edge t exactly when every condition below holds in
the cycle that ends at t.

- The applied CTRL.ENABLE is 1, and no clear pass runs. A clear pass runs for 128 cycles from the edge that
  applies a set in which CTRL.ENABLE rises.
- The record of the open tile, or with no tile open the record of the tile that the next beat would open, has
  been loaded.
- No changed register set waits while the unit is idle (no tile open and no clear pass), neither before t nor
  after it. frag_ready is therefore 0 from the first idle cycle in which a changed set waits. The set is applied
  at the end of a cycle with frag_ready 0 in which the unit is still idle, and frag_ready is also 0 in the cycle
  after that edge. The applied CTRL.ENABLE is thus 1 whenever a tile is open.
- No store beat accepted at t or before belongs to a tile that closes at t or later. frag_ready is therefore 0
  from the acceptance of a store beat through the cycle after the edge at which its tile closes, and the next
  tile's first beat is accepted two edges after that close at the earliest.
- No beat of k pieces was accepted at an edge A with A <= t <= A+k-2. After such a beat frag_ready is 0 in
  the cycles after A to A+k-2, so the next beat is accepted at A+k at the earliest. These cycles count whether
  or not the pipeline stalls. k is computed from each lane's own combined rate in the cycle of acceptance.
- No bank conflict holds the pipeline.
- The input buffer (two skid entries and the input register) holds at most two beats after t. This condition is
  needed, because after a bank conflict the hold of k-1 cycles can end while C1 to C4 are held.

C0 passes its beat to C1 at an edge without a stall at which C1 is empty or loads its beat's last piece into
C2. An accepted beat goes straight into C0 when the skid is empty and C0 is empty or passes its beat on at that
edge, stall or not, and into the skid otherwise.

No accepted beat is lost or reordered.

In a stream that has had no bank conflict since the pipeline was last empty, every accepted beat is written
into tile memory within 10 cycles of its acceptance. After a conflict a later beat can take longer, until the
pipeline has emptied again, but order and data are kept.

Rate link
---------

A record is the 64 four-bit entries of one tile, entry e in bits [4e+3:4e] of the 256-bit record. Beat 0 of a
record carries entries 0 to 31 (entry e in rate_data[4e+3:4e]) and beat 1 carries entries 32 to 63 (entry e in
rate_data[4(e-32)+3:4(e-32)]). Each entry is a rate code. Records arrive in tile order, and record 0 belongs
to the first tile after a gpu reset.

Every tile consumes exactly one record, whether CTRL.RATE_ENABLE is 1 or 0, so L2 must send one record for every
tile, including tiles drawn with the rate image disabled and tiles that are only a store beat. After a gpu reset
L2 starts again with the record of the next tile that the export will send.

The block stores up to 64 records ahead of the loader. rate_ready is low while that ring is full, and the link
takes at most one beat every four cycles. While no tile runs the block holds at most 66 records, 64 in the ring
and one each in the next and current record registers, so rate_ready is low for the first beat of the 67th. A
tile whose record has not arrived is held off by frag_ready. When a tile waits for its record, frag_ready can
rise at the 16th edge after the edge that accepts the record's second beat. rate_ready is 1 in a cycle exactly
when the ring has room for a beat (fewer than 128 beats held) and the fill buffer is empty or writes its last
word at the edge that ends that cycle.

Store link
----------

A drain sends 256 beats in order. Beat b carries row y = b >> 2, segment s = b & 3, and pixel (16*s + i, y) in
store_data[32*i +: 32] for i = 0 to 15. store_last is 1 on beat 255 and 0 on every other beat. store_valid is
1 only during a drain. Once store_valid is 1 it stays 1, with store_data and store_last unchanged, until the
transfer, unless a gpu reset is asserted. store_ready may be low in any cycle and for any number of cycles.

Register port
-------------

The requester raises reg_req with reg_we, reg_addr and reg_wdata stable and holds them until it sees
reg_ack = 1. The access completes at the edge at which reg_req and reg_ack are both 1. reg_ack is registered, and
its next value is reg_req & ~reg_ack, so a request is acknowledged in the cycle after it is first seen, and a
request held past the completing edge is taken again as a new access every second cycle. A write takes effect
at the completing edge. While reg_ack is 1, reg_rdata holds the addressed register's value from the cycle
before reg_ack rose, for a write as well as a read.

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 10 22 8 8 44

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x0
     - CTRL
     - [0] ENABLE, [1] RATE_ENABLE
     - RW
     - 0
     - Unit enable and rate image enable.
   * - 0x1
     - COMBINE
     - [2:0] MODE
     - RW
     - 0
     - Combiner mode.
   * - 0x2
     - CLEAR
     - [31:0]
     - RW
     - 0
     - Clear color.
   * - 0x3
     - STATUS
     - [0] PENDING
     - RO
     - 1
     - A written value is not yet applied in the gpu domain.
   * - 0x4 to 0xF
     -
     -
     - RO
     - 0
     - Read 0. Writes are acknowledged and ignored.

Unused bits read 0 and ignore writes. A read of CTRL, COMBINE or CLEAR returns the last value written, whether
or not it has been applied. A write to STATUS is acknowledged and ignored and does not set PENDING.

The block applies CTRL, COMBINE and CLEAR as one set in the gpu domain. A write to any of them sets PENDING at
its completing edge. PENDING returns to 0 when every value written so far has been applied, and the block then
resolves every tile that opens with those values. It applies a changed set only while no tile is open and no
drain or clear pass runs, so each tile is resolved and drained under one applied set. With the unit idle,
PENDING returns to 0 within 4 to 9 cfg_clk cycles of the write, or 12 when a synchronizer resolves late. While a
tile is open it stays 1 until that tile has closed. After a gpu reset alone PENDING is not exact, as described
under Resets.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - One pixel written by both lanes of a beat
     - Lane 1's color is kept.
   * - One pixel written by a later beat of the same tile
     - The later beat's color is kept.
   * - Two pixels of different words on one bank in one cycle
     - The older word is written first and the younger is replayed in a later cycle. Only the timing changes.
       Only covered pixels take part.
   * - A beat offered while frag_ready is 0
     - It waits. The block takes it at a later edge with frag_ready 1.
   * - Fill and loader on one rate memory in one cycle
     - The loader reads first and the fill write waits, with rate_ready low while it waits.
       Records and their order are unchanged.
   * - A record that arrives after its tile's first beat is offered
     - frag_ready stays low until the record is loaded. No tile ever uses another tile's record.
   * - A register set against a tile boundary
     - A set captured while a tile is open is applied after that tile closes and before the next tile opens. A
       set that reaches the gpu domain in the cycles around the first beat of a tile is applied either before
       that tile or after it, and the order is free. A set written and seen with PENDING = 0 before the first
       beat of a tile is offered governs that tile.
   * - COMBINE or CTRL.RATE_ENABLE written
     - Applies to every tile that opens after PENDING reads 0. A tile that opens between the write and then
       uses the old or the new value for all of its beats. In revisions C and D this holds for the rule of a
       disabled rate image as well, since it follows the applied set.
   * - CLEAR written
     - A CLEAR applied before tile n opens is written by tile n's drain and is first seen as the background of
       tile n+1. When the same set raises CTRL.ENABLE, the clear pass writes it and tile n already shows it. A
       changed set applied while CTRL.ENABLE stays 1 runs no clear pass, so its CLEAR first shows through the
       next drain.
   * - CTRL.ENABLE written to 0
     - Applied after the open tile closes. No beat is accepted afterwards and no clear pass runs. Records are
       still accepted.
   * - A register read after a write to the same register
     - Returns the written value, whatever PENDING reads.
   * - store_ready low during a drain
     - The drain pauses. No beat is lost or repeated, and the beats leave in order with the same data. With
       store_ready high the 256 beats leave on 256 consecutive edges.
   * - The next tile's beats during a drain
     - Not accepted before the second edge after the tile closes, so a drain never sees the next tile's writes.
   * - A register access during a gpu reset
     - Completes normally. A changed set is applied after the gpu domain leaves reset.
   * - A register access held through a cfg reset
     - The requester keeps reg_req high until it sees reg_ack, so the access completes after the reset ends
       and takes effect then.

Resets
------

Each reset is asserted asynchronously and released inside the block through a synchronizer. It must be held low
for at least 8 cycles of its own clock, with that clock running. Both pins may be asserted and released alone
or together, in any order. They count as asserted together when both are low at the same time.

.. list-table::
   :header-rows: 1
   :widths: 12 10 40 38

   * - Reset
     - Minimum
     - Clears
     - Keeps
   * - gpu_rst_n alone
     - 8 gpu_clk cycles
     - Pipeline, skid, store and output buffer, clear pass, tile state, rate ring and record count, both record
       registers, the applied set (back to reset values, ENABLE 0) and the gpu side of the register transfer. The
       open tile is lost. A running drain stops without store_last.
     - CTRL, COMBINE, CLEAR and STATUS. The tile memory content, which the next clear pass overwrites.
   * - cfg_rst_n alone
     - 8 cfg_clk cycles
     - CTRL, COMBINE and CLEAR to 0, STATUS.PENDING to 1, the cfg side of the register transfer and any access in
       progress.
     - The whole gpu domain, including the applied set and the open tile.
   * - Both together
     - 8 cycles of each clock
     - Everything listed above.
     - The memory contents.

After gpu_rst_n alone, the register transfer applies the held registers again. The gpu domain applies no set
in the first 64 gpu_clk cycles after it leaves reset, so this takes 64 cycles at the 1.0 ns grade and 64 to 70
cycles at the 0.9 ns grade, counted from the 4th or 5th edge after gpu_rst_n rises (up to 84 and 93 cycles
when a synchronizer resolves late). If ENABLE is 1 a clear pass of 128 cycles follows, and frag_ready rises when
it has ended and record 0 has been loaded. PENDING does not report this re-application. It can read 0 before the
set has been applied again, until a transfer loaded after the gpu domain has left reset has been acknowledged.
The applied ENABLE is 0 meanwhile, so no beat is accepted under a wrong set.

The tile memory holds undefined data after a gpu reset until the clear pass. The applied ENABLE resets to 0, so
every gpu reset is followed by a clear pass once a set with ENABLE = 1 arrives. The set applied first after the
reset is loaded after the gpu domain has left reset, so it holds every value written before gpu_rst_n rose, even
when the reset cut the transfer of an older set, and the clear pass writes its CLEAR. A changed set that follows
with ENABLE still 1 is applied without a clear pass. The first tile after the reset therefore has the first set's
CLEAR as its background, even when a later CLEAR is applied before that tile opens, and the later value is first
seen in the background of the second tile.

After cfg_rst_n alone, the transfer carries the all-zero set, which the gpu domain applies once the open tile
has closed, and the unit then accepts no beat until software enables it again. A set written before the reset
that still waits for the open tile to close is not applied. The cfg domain runs for 2 or 3 cfg_clk edges after
cfg_rst_n falls, and a transfer that starts in those edges carries the registers from before the reset, which the
gpu domain can apply before the all-zero set if it is idle. After both resets asserted together, the unit waits
with ENABLE 0. When cfg_rst_n falls only after gpu_rst_n has risen, the two act as a gpu reset followed by a cfg
reset, and the held registers can be applied again between them.

No port accepts or offers a transfer while the logic behind it is in reset. frag_ready, rate_ready and
store_valid are 0 from the fall of gpu_rst_n, and reg_ack and reg_rdata are 0 from the fall of cfg_rst_n, until
the 4th or 5th edge of that domain's clock after the pin rises. At an edge closer to the fall of the pin than the
path delay from the pin to these outputs, a transfer may complete or not, and the order is free. A beat, record
or register write taken at that edge is cleared by the synchronous reset that follows, and a store beat taken
there belongs to the tile that the reset cuts. An offer made from the first cycle after the pin rises is taken
once the outputs are released. A rate beat and a register access are taken at the first edge that allows it, and
a fragment beat when the conditions on frag_ready above allow.

Figures
-------

The workload run measures three figures on one tile. That tile is fully covered at 2x2 rate, sent as 128 beats
of two quads side by side with frag_valid held high, followed by an empty store beat, with its record loaded
ahead and store_ready held high. The sign-off goals bound fill_cycles at 128 and drain_cycles at 256.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Figure
     - Value
     - Measurement
   * - fill_cycles
     - 128
     - Edge of the acceptance of the tile's last beat that carries a quad, less the edge of its first beat's
       acceptance, plus 1.
   * - drain_cycles
     - 256
     - Edge of the transfer of beat 255, less the edge of the transfer of beat 0, plus 1.
   * - latency_cycles
     - at most 12
     - Edge of the transfer of beat 0, less the edge A of the acceptance of the last beat that carries a quad.
       The last beat has one piece, the store beat is accepted at A+1, and the tile has had no bank conflict
       since the pipeline was last empty.
