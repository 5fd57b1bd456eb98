module cpr_merge #(
  parameter int SLOTS = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                c3_valid,
  input  logic                c3_store,
  input  logic [SLOTS-1:0]    c3_slot_valid,
  input  logic [3*SLOTS-1:0]  c3_slot_sel,
  input  logic [6*SLOTS-1:0]  c3_slot_x,
  input  logic [6*SLOTS-1:0]  c3_slot_y,

  output logic                stall,
  output logic                c4_valid,
  output logic                c5_store,
  output logic [15:0]         c5_wen,
  output logic [31:0]         c5_pen,
  output logic [111:0]        c5_addr,
  output logic [95:0]         c5_index
);

  // pair (older, younger) sits at bit younger*(younger-1)/2 + older
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  logic [3:0]          bank [SLOTS];
  logic [6:0]          addr [SLOTS];
  logic [SLOTS-1:0]    parity;
  logic [PAIRS-1:0]    same_bank;
  logic [PAIRS-1:0]    other_word;
  logic [SLOTS-1:0]    overwrite_row [SLOTS];
  logic [SLOTS-1:0]    word_row [SLOTS];
  logic [SLOTS-1:0]    last;
  logic [SLOTS-1:0]    pixel_valid [2];
  logic [2:0]          pixel_index [2][SLOTS];

  logic                c4_gclk;
  logic                c4_store;
  logic [3:0]          c4_bank [SLOTS];
  logic [6:0]          c4_addr [SLOTS];
  logic [SLOTS-1:0]    c4_pixel_valid [2];
  logic [2:0]          c4_pixel_index [2][SLOTS];
  logic [PAIRS-1:0]    c4_same_bank;
  logic [PAIRS-1:0]    c4_other_word;
  logic [SLOTS-1:0]    pending;

  logic [SLOTS-1:0]    bank_row [SLOTS];
  logic [SLOTS-1:0]    other_row [SLOTS];
  logic [PAIRS-1:0]    conflict;
  logic [SLOTS-1:0]    blocked;
  logic [SLOTS-1:0]    first;
  logic [SLOTS-1:0]    beaten;
  logic [SLOTS-1:0]    win;
  logic [SLOTS-1:0]    bank_column [16];
  logic [SLOTS-1:0]    bank_first [16];

  logic [15:0]         wen_next;
  logic [31:0]         pen_next;
  logic [111:0]        addr_next;
  logic [95:0]         index_next;
  logic                c5_gclk;

  // bank decode by the mapping
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [5:0] x;
    logic [5:0] y;

    assign x = c3_slot_x[6*slot +: 6];
    assign y = c3_slot_y[6*slot +: 6];
    assign bank[slot] = {y[1], y[0] ^ x[3], x[2] ^ y[2], x[1]};
    assign addr[slot] = {y[5:2], x[5:3]};
    assign parity[slot] = x[0];
  end

  // pairwise bank, word and pixel matches
  for (genvar younger = 0; younger < SLOTS; younger++) begin : g_younger
    for (genvar older = 0; older < SLOTS; older++) begin : g_older
      if (older < younger) begin : g_pair
        localparam int PAIR = younger * (younger - 1) / 2 + older;
        logic bank_match;
        logic word_match;

        assign bank_match = bank[older] == bank[younger];
        assign word_match = c3_slot_x[6*older+1 +: 5] == c3_slot_x[6*younger+1 +: 5] & c3_slot_y[6*older +: 6] == c3_slot_y[6*younger +: 6];
        assign same_bank[PAIR] = bank_match;
        assign other_word[PAIR] = bank_match & ~word_match;
        assign overwrite_row[older][younger] = word_match & parity[older] == parity[younger];
        assign word_row[older][younger] = word_match;
        assign word_row[younger][older] = word_match;
      end else if (older == younger) begin : g_self
        assign overwrite_row[older][younger] = 1'b0;
        assign word_row[older][younger] = 1'b1;
      end else begin : g_none
        assign overwrite_row[older][younger] = 1'b0;
      end
    end
  end

  // slots of one word always retire together, so the youngest valid slot of a pixel is also its youngest
  // pending one and can be found before the done mask is known
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_last
    assign last[slot] = c3_slot_valid[slot] & ~|(overwrite_row[slot] & c3_slot_valid);
  end

  // color index of the youngest slot on each pixel of a slot's word
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_pixel
    for (genvar side = 0; side < 2; side++) begin : g_side
      logic [SLOTS-1:0] hit;

      assign hit = word_row[slot] & last & (side == 1 ? parity : ~parity);
      assign pixel_valid[side][slot] = |hit;

      always_comb begin
        pixel_index[side][slot] = '0;
        for (int other = 0; other < SLOTS; other++) begin
          pixel_index[side][slot] = pixel_index[side][slot] | (c3_slot_sel[3*other +: 3] & {3{hit[other]}});
        end
      end
    end
  end

  // C4 register
  cpr_icg u_c4_icg (
    .clk     (clk),
    .en      (~stall | ~rst_n),
    .test_en (scan_en),
    .gclk    (c4_gclk)
  );

  always_ff @(posedge c4_gclk) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
      c4_store <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
      c4_store <= c3_store;
    end
  end

  always_ff @(posedge c4_gclk) begin
    c4_bank <= bank;
    c4_addr <= addr;
    c4_pixel_valid <= pixel_valid;
    c4_pixel_index <= pixel_index;
    c4_same_bank <= same_bank;
    c4_other_word <= other_word;
  end

  // the done mask is kept as its complement, the pending slots, and is written on every edge outside the
  // stall gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (stall) begin
      pending <= pending & ~win;
    end else begin
      pending <= c3_slot_valid;
    end
  end

  // conflict check
  for (genvar younger = 0; younger < SLOTS; younger++) begin : g_row
    for (genvar older = 0; older < SLOTS; older++) begin : g_column
      if (older < younger) begin : g_pair
        localparam int PAIR = younger * (younger - 1) / 2 + older;

        assign bank_row[younger][older] = c4_same_bank[PAIR];
        assign other_row[younger][older] = c4_other_word[PAIR];
        assign conflict[PAIR] = pending[older] & pending[younger] & c4_other_word[PAIR];
      end else begin : g_none
        assign bank_row[younger][older] = 1'b0;
        assign other_row[younger][older] = 1'b0;
      end
    end
  end

  // oldest pending word per bank wins
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_arbitrate
    assign blocked[slot] = |(bank_row[slot] & pending);
    assign beaten[slot] = |(other_row[slot] & first);
  end

  // a bank with two pending words stalls, so the stall does not wait for the winners
  assign stall = |conflict;

  assign first = pending & ~blocked;
  assign win = pending & ~beaten;

  // write enable, word address and pixel lanes per bank
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_column_bank
    for (genvar b = 0; b < 16; b++) begin : g_bank
      assign bank_column[b][slot] = c4_bank[slot] == b;
    end
  end

  // slots of one word retire together, so the oldest pending slot of a bank holds the winning word
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      bank_first[b] = first & bank_column[b];
      wen_next[b] = |bank_first[b];
      pen_next[2*b] = |(bank_first[b] & c4_pixel_valid[0]);
      pen_next[2*b+1] = |(bank_first[b] & c4_pixel_valid[1]);
      addr_next[7*b +: 7] = '0;
      index_next[6*b +: 6] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        addr_next[7*b +: 7] = addr_next[7*b +: 7] | (c4_addr[slot] & {7{bank_first[b][slot]}});
        index_next[6*b +: 6] = index_next[6*b +: 6] | ({c4_pixel_index[1][slot], c4_pixel_index[0][slot]} & {6{bank_first[b][slot]}});
      end
    end
  end

  // C5 register
  cpr_icg u_c5_icg (
    .clk     (clk),
    .en      (c4_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (c5_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c5_wen <= '0;
      c5_store <= 1'b0;
    end else begin
      c5_wen <= wen_next;
      c5_store <= c4_valid & c4_store & ~stall;
    end
  end

  always_ff @(posedge c5_gclk) begin
    c5_pen <= pen_next;
    c5_addr <= addr_next;
    c5_index <= index_next;
  end

  // a stalled edge retires at least one slot
  assert property (@(posedge clk) disable iff (!rst_n) stall |-> |win);

endmodule
