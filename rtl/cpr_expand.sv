module cpr_expand #(
  parameter int SLOTS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 stall,

  input  logic                 in_valid,
  input  logic                 in_store,
  input  logic [1:0]           in_lane_valid,
  input  logic [255:0]         in_color,
  input  logic [127:0]         in_coverage,
  input  logic [11:0]          in_x,
  input  logic [11:0]          in_y,
  input  logic [7:0]           in_rate,
  output logic                 in_take,

  output logic                 c2_valid,
  output logic                 c2_store,
  output logic [255:0]         c2_color,
  output logic [SLOTS-1:0]     c2_slot_valid,
  output logic [3*SLOTS-1:0]   c2_slot_sel,
  output logic [6*SLOTS-1:0]   c2_slot_x,
  output logic [6*SLOTS-1:0]   c2_slot_y
);

  localparam int PIECES = (128 + SLOTS - 1) / SLOTS;
  localparam int PIECE_BITS = $clog2(PIECES);

  logic [1:0]            width_log [2];
  logic [1:0]            height_log [2];
  logic [2:0]            area_log [2];
  logic [7:0]            lane_slots [2];
  logic [7:0]            beat_slots;
  logic [PIECE_BITS-1:0] piece_q;
  logic [8:0]            piece_base;
  logic [8:0]            piece_end;
  logic                  piece_last;
  logic                  advance;
  logic                  gclk;
  logic [SLOTS-1:0]      slot_valid;
  logic [3*SLOTS-1:0]    slot_sel;
  logic [6*SLOTS-1:0]    slot_x;
  logic [6*SLOTS-1:0]    slot_y;

  // footprint of each lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [1:0] width_code;
    logic [1:0] height_code;

    assign width_code = in_rate[4*lane+2 +: 2];
    assign height_code = in_rate[4*lane +: 2];
    assign width_log[lane] = width_code[1] ? 2'd2 : width_code;
    assign height_log[lane] = height_code[1] ? 2'd2 : height_code;
    assign area_log[lane] = {1'b0, width_log[lane]} + {1'b0, height_log[lane]};
    assign lane_slots[lane] = in_lane_valid[lane] ? 8'd4 << area_log[lane] : 8'd0;
  end

  // pieces of the beat
  assign beat_slots = lane_slots[0] + lane_slots[1];
  assign piece_base = 9'(piece_q * SLOTS);
  assign piece_end = 9'(piece_base + SLOTS);
  assign piece_last = {1'b0, beat_slots} <= piece_end;

  assign advance = ~stall;
  assign in_take = advance & (~in_valid | piece_last);

  // slot stream
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [8:0] position;
    logic       lane;
    logic [5:0] offset;
    logic       in_range;
    logic [1:0] width;
    logic [1:0] height;
    logic [2:0] area;
    logic [1:0] pixel;
    logic [3:0] fine;
    logic [3:0] fine_mask;
    logic [1:0] fine_x;
    logic [1:0] fine_y;
    logic [5:0] origin_x;
    logic [5:0] origin_y;
    logic [6:0] cover_index;

    assign position = 9'(piece_base + slot);
    assign lane = position >= {1'b0, lane_slots[0]};
    assign offset = 6'(lane ? position - {1'b0, lane_slots[0]} : position);
    assign in_range = position < {1'b0, beat_slots};

    assign width = lane ? width_log[1] : width_log[0];
    assign height = lane ? height_log[1] : height_log[0];
    assign area = lane ? area_log[1] : area_log[0];

    assign pixel = 2'(offset >> area);
    assign fine_mask = 4'((5'd1 << area) - 5'd1);
    assign fine = offset[3:0] & fine_mask;
    assign fine_x = fine[1:0] & 2'((3'd1 << width) - 3'd1);
    assign fine_y = 2'(fine >> width);

    assign origin_x = lane ? in_x[11:6] : in_x[5:0];
    assign origin_y = lane ? in_y[11:6] : in_y[5:0];
    assign cover_index = {lane, pixel, fine_y, fine_x};

    assign slot_valid[slot] = in_valid & in_range & in_coverage[cover_index];
    assign slot_sel[3*slot +: 3] = {lane, pixel};
    assign slot_x[6*slot +: 6] = (origin_x & (6'h3e << width)) | ({5'd0, pixel[0]} << width) | {4'd0, fine_x};
    assign slot_y[6*slot +: 6] = (origin_y & (6'h3e << height)) | ({5'd0, pixel[1]} << height) | {4'd0, fine_y};
  end

  // C2 register
  cpr_icg u_icg (
    .clk     (clk),
    .en      (advance | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      piece_q <= '0;
      c2_valid <= 1'b0;
      c2_store <= 1'b0;
      c2_slot_valid <= '0;
    end else begin
      piece_q <= (in_valid & ~piece_last) ? piece_q + 1'b1 : '0;
      c2_valid <= in_valid;
      c2_store <= in_valid & in_store & piece_last;
      c2_slot_valid <= slot_valid;
    end
  end

  always_ff @(posedge gclk) begin
    c2_color <= in_color;
    c2_slot_sel <= slot_sel;
    c2_slot_x <= slot_x;
    c2_slot_y <= slot_y;
  end

endmodule
