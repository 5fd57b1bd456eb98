module cpr_frag_in #(
  parameter int SLOTS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         live,
  input  logic         scan_en,

  input  logic         frag_valid,
  output logic         frag_ready,
  output logic         ready_reg,
  input  logic         frag_store,
  input  logic [1:0]   frag_lane_valid,
  input  logic [255:0] frag_color,
  input  logic [127:0] frag_coverage,
  input  logic [11:0]  frag_x,
  input  logic [11:0]  frag_y,
  input  logic [7:0]   frag_rate,

  input  logic         enable,
  input  logic         rate_enable,
  input  logic [2:0]   mode,
  input  logic         hold,
  input  logic         clearing,
  input  logic         tile_done,
  input  logic [255:0] record,
  input  logic         record_valid,
  input  logic         stall,
  output logic         accept,

  output logic         c0_valid,
  output logic         c0_store,
  output logic [1:0]   c0_lane_valid,
  output logic [255:0] c0_color,
  output logic [127:0] c0_coverage,
  output logic [11:0]  c0_x,
  output logic [11:0]  c0_y,
  output logic [7:0]   c0_rate,
  input  logic         c0_take
);

  localparam int BEAT = 419;

  logic             ready_q;
  logic [7:0]       rate;
  logic [383:0]     record_hot;
  logic [4:0]       need [2];
  logic [7:1]       over;
  logic [2:0]       extra;
  logic [2:0]       wait_q;
  logic [2:0]       wait_next;
  logic             wait_done;
  logic             locked_q;
  logic             locked_next;
  logic [BEAT-1:0]  beat;
  logic [BEAT-1:0]  skid0_q;
  logic [BEAT-1:0]  skid1_q;
  logic [BEAT-1:0]  c0_q;
  logic [1:0]       skid_count_q;
  logic             skid_write_q;
  logic             skid_read_q;
  logic             skid_empty;
  logic             c0_free;
  logic             c0_load;
  logic             to_skid;
  logic             c0_valid_next;
  logic [1:0]       skid_count_next;
  logic [1:0]       skid_en;
  logic [1:0]       skid_gclk;
  logic             c0_gclk;

  // rate of each lane from the draw rate and its own image entry
  function automatic logic [1:0] clamp(input logic [1:0] value);
    clamp = (value == 2'd3) ? 2'd2 : value;
  endfunction

  function automatic logic [1:0] combine(input logic [1:0] draw, input logic [1:0] image, input logic [2:0] how);
    logic [2:0] sum;
    sum = {1'b0, draw} + {1'b0, image};
    case (how)
      3'd1: combine = image;
      3'd2: combine = (draw < image) ? draw : image;
      3'd3: combine = (draw > image) ? draw : image;
      3'd4: combine = (sum > 3'd2) ? 2'd2 : sum[1:0];
      default: combine = draw;
    endcase
  endfunction

  function automatic logic [2:0] one_hot(input logic [1:0] value);
    one_hot = {value[1], value == 2'd1, value == 2'd0};
  endfunction

  // whether a lane needs more than limit slots, from its need bits below
  function automatic logic exceeds(input logic [4:0] lane_need, input int limit);
    exceeds = limit < 0;
    for (int k = 4; k >= 0; k--) begin
      if (limit >= 0 && (4 << k) > limit) begin
        exceeds = lane_need[k];
      end
    end
  endfunction

  // The record is kept one-hot per axis so that the late port bits only pick
  // an entry and then a combined value worked out beside the lookup. The
  // entry is picked by decoded origin bits, not a mux tree, which would put
  // the port bits on select nets of some 128 loads.
  always_comb begin
    for (int e = 0; e < 64; e++) begin
      record_hot[6*e +: 6] = {one_hot(record[4*e+2 +: 2]), one_hot(record[4*e +: 2])};
    end
  end

  // Each axis leaves the lookup as a thermometer (at least 1, exactly 2) rather
  // than a binary rate, so the aspect rule and each need bit below take a gate
  // or two where an adder stood.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [7:0] column;
      logic [7:0] line;
      logic [5:0] image;
      logic [2:0] how;
      logic [1:0] pick_wide;
      logic [1:0] pick_high;
      logic [1:0] wide;
      logic [1:0] high;
      column = 8'b1 << frag_x[6*l+3 +: 3];
      line = 8'b1 << frag_y[6*l+3 +: 3];
      image = 6'h0;
      for (int e = 0; e < 64; e++) begin
        image = image | (record_hot[6*e +: 6] & {6{line[e / 8] & column[e % 8]}});
      end
      how = rate_enable ? mode : 3'd0;
      wide = 2'b00;
      high = 2'b00;
      for (int v = 0; v < 3; v++) begin
        pick_wide = combine(clamp(frag_rate[4*l+2 +: 2]), 2'(v), how);
        pick_high = combine(clamp(frag_rate[4*l +: 2]), 2'(v), how);
        wide = wide | ({pick_wide[1], pick_wide != 2'd0} & {2{image[3+v]}});
        high = high | ({pick_high[1], pick_high != 2'd0} & {2{image[v]}});
      end

      // aspect rule, 4x1 and 1x4 become 2x1 and 1x2
      rate[4*l+2 +: 2] = {wide[1] & high[0], wide[0] & ~(wide[1] & high[0])};
      rate[4*l +: 2] = {high[1] & wide[0], high[0] & ~(high[1] & wide[0])};

      // slot need of a valid lane is 4 << log area, so need[k] is log area >= k
      need[l][0] = frag_lane_valid[l];
      need[l][1] = frag_lane_valid[l] & (wide[0] | high[0]);
      need[l][2] = frag_lane_valid[l] & wide[0] & high[0];
      need[l][3] = frag_lane_valid[l] & ((wide[1] & high[0]) | (wide[0] & high[1]));
      need[l][4] = frag_lane_valid[l] & wide[1] & high[1];
    end
  end

  // slot cycles of the beat being offered, less one
  // The beat needs more than p slot cycles exactly when lane 0 needs at least
  // some power of two and lane 1 more than the rest, so each boundary is an
  // OR of a few need bits, in place of an adder and comparators.
  always_comb begin
    over = '0;
    for (int p = 1; p < 8 && p * SLOTS < 128; p++) begin
      over[p] = exceeds(need[1], p * SLOTS);
      for (int k = 0; k < 5; k++) begin
        over[p] = over[p] | (need[0][k] & exceeds(need[1], p * SLOTS - (4 << k)));
      end
    end
    extra = 3'd0;
    for (int p = 1; p < 8 && p * SLOTS < 128; p++) begin
      if (over[p]) begin
        extra = 3'(p);
      end
    end
  end

  assign beat = {frag_store, frag_lane_valid, frag_color, frag_coverage, frag_x, frag_y, rate};

  // skid and C0 register
  // The port mask follows the reset's asynchronous assertion; everything
  // inside takes the registered ready, so no register sees that edge.
  assign frag_ready = ready_q & live;
  assign ready_reg = ready_q;
  assign accept = frag_valid & ready_q;
  assign skid_empty = skid_count_q == 2'd0;
  assign c0_free = ~c0_valid | c0_take;
  assign c0_load = c0_free & (~skid_empty | accept);
  assign to_skid = accept & ~(c0_free & skid_empty);
  assign c0_valid_next = c0_free ? (~skid_empty | accept) : 1'b1;
  assign skid_count_next = skid_count_q + {1'b0, to_skid} - {1'b0, c0_free & ~skid_empty};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
      skid_count_q <= 2'd0;
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
    end else begin
      c0_valid <= c0_valid_next;
      skid_count_q <= skid_count_next;
      skid_write_q <= skid_write_q ^ to_skid;
      skid_read_q <= skid_read_q ^ (c0_free & ~skid_empty);
    end
  end

  // Skid entries are written on the handshake, outside the stall, so a beat
  // accepted under the registered frag_ready in a stall cycle is kept.
  assign skid_en[0] = (to_skid & ~skid_write_q) | ~rst_n;
  assign skid_en[1] = (to_skid & skid_write_q) | ~rst_n;

  cpr_icg u_skid0_icg (
    .clk     (clk),
    .en      (skid_en[0]),
    .test_en (scan_en),
    .gclk    (skid_gclk[0])
  );

  cpr_icg u_skid1_icg (
    .clk     (clk),
    .en      (skid_en[1]),
    .test_en (scan_en),
    .gclk    (skid_gclk[1])
  );

  always_ff @(posedge skid_gclk[0]) begin
    skid0_q <= beat;
  end

  always_ff @(posedge skid_gclk[1]) begin
    skid1_q <= beat;
  end

  cpr_icg u_c0_icg (
    .clk     (clk),
    .en      (c0_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (c0_gclk)
  );

  always_ff @(posedge c0_gclk) begin
    c0_q <= skid_empty ? beat : (skid_read_q ? skid1_q : skid0_q);
  end

  assign {c0_store, c0_lane_valid, c0_color, c0_coverage, c0_x, c0_y, c0_rate} = c0_q;

  // registered frag_ready
  assign wait_next = accept ? extra : wait_q - {2'b00, wait_q != 3'd0};
  // wait_next is zero, read from over[1] rather than through the encoding of extra
  assign wait_done = accept ? ~over[1] : wait_q <= 3'd1;
  assign locked_next = (locked_q | (accept & frag_store)) & ~tile_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      wait_q <= 3'd0;
      locked_q <= 1'b0;
    end else begin
      ready_q <= enable & ~clearing & ~hold & ~locked_next & ~tile_done & record_valid & ~stall
                 & wait_done & {1'b0, c0_valid_next} + {1'b0, skid_count_next} <= 3'd2;
      wait_q <= wait_next;
      locked_q <= locked_next;
    end
  end

endmodule
