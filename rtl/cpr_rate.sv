module cpr_rate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         live,
  input  logic         scan_en,

  input  logic         rate_valid,
  output logic         rate_ready,
  input  logic [127:0] rate_data,

  output logic [1:0]   mem_ce,
  output logic [1:0]   mem_we,
  output logic [15:0]  mem_addr,
  output logic [31:0]  mem_wdata,
  input  logic [63:0]  mem_rdata,

  input  logic         tile_done,
  output logic [255:0] record,
  output logic         record_valid,

  input  logic         stall,
  input  logic         c0_valid,
  input  logic         c0_store,
  input  logic [1:0]   c0_lane_valid,
  input  logic [255:0] c0_color,
  input  logic [127:0] c0_coverage,
  input  logic [11:0]  c0_x,
  input  logic [11:0]  c0_y,
  input  logic [7:0]   c0_rate,
  output logic         c0_take,

  output logic         in_valid,
  output logic         in_store,
  output logic [1:0]   in_lane_valid,
  output logic [255:0] in_color,
  output logic [127:0] in_coverage,
  output logic [11:0]  in_x,
  output logic [11:0]  in_y,
  output logic [7:0]   in_rate,
  input  logic         in_take
);

  logic         ready_q;
  logic         accept;
  logic [7:0]   accepted_q;
  logic [7:0]   written_q;
  logic [6:0]   loaded_q;
  logic         fill_valid_q;
  logic [127:0] fill_data_q;
  logic [6:0]   fill_beat_q;
  logic [1:0]   fill_word_q;
  logic         fill_mem;
  logic [7:0]   fill_addr;
  logic         fill_write;
  logic         fill_last;
  logic         fill_valid_next;
  logic [1:0]   fill_word_next;
  logic         fill_last_next;
  logic [7:0]   accepted_next;
  logic [7:0]   ring_used_next;
  logic         load_busy_q;
  logic [2:0]   load_word_q;
  logic         load_mem;
  logic [7:0]   load_addr;
  logic [7:0]   ring_written;
  logic         load_start;
  logic         load_busy_next;
  logic         read_valid_q;
  logic [2:0]   read_word_q;
  logic         read_mem_q;
  logic [31:0]  read_data;
  logic         next_valid_q;
  logic [255:0] next_q;
  logic         swap;
  logic         c1_valid_q;
  logic         c1_store_q;
  logic         c1_advance;
  logic         c1_data_en;
  logic         c1_gclk;

  // rate link
  assign rate_ready = ready_q & live;
  assign accept = rate_valid & ready_q;

  assign fill_mem = fill_beat_q[1];
  assign fill_addr = {fill_beat_q[6:2], fill_beat_q[0], fill_word_q};
  assign fill_write = fill_valid_q & ~(load_busy_q & load_mem == fill_mem);
  assign fill_last = fill_write & fill_word_q == 2'd3;

  // the loader wins a memory that both want, so the fill waits
  assign fill_valid_next = accept | (fill_valid_q & ~fill_last);
  assign fill_word_next = accept ? 2'd0 : fill_word_q + {1'b0, fill_write};
  assign fill_last_next = fill_valid_next & fill_word_next == 2'd3 & ~(load_busy_next & load_mem == fill_mem);
  assign accepted_next = accepted_q + {7'h0, accept};
  assign ring_used_next = accepted_next - {loaded_q, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      accepted_q <= 8'h0;
      written_q <= 8'h0;
      fill_valid_q <= 1'b0;
      fill_beat_q <= 7'h0;
      fill_word_q <= 2'd0;
    end else begin
      ready_q <= (~fill_valid_next | fill_last_next) & ring_used_next < 8'd128;
      accepted_q <= accepted_next;
      written_q <= written_q + {7'h0, fill_last};
      fill_valid_q <= fill_valid_next;
      fill_word_q <= fill_word_next;
      if (accept) begin
        fill_beat_q <= accepted_q[6:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fill_data_q <= rate_data;
    end
  end

  // record loader
  assign load_mem = loaded_q[0];
  assign load_addr = {loaded_q[5:1], load_word_q};
  assign ring_written = written_q - {loaded_q, 1'b0};
  assign load_start = ~load_busy_q & ~read_valid_q & ~next_valid_q & ring_written >= 8'd2;
  assign load_busy_next = load_start | (load_busy_q & load_word_q != 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_busy_q <= 1'b0;
      load_word_q <= 3'd0;
      read_valid_q <= 1'b0;
      read_word_q <= 3'd0;
      read_mem_q <= 1'b0;
      loaded_q <= 7'h0;
    end else begin
      load_busy_q <= load_busy_next;
      load_word_q <= load_busy_q ? load_word_q + 3'd1 : 3'd0;
      read_valid_q <= load_busy_q;
      read_word_q <= load_word_q;
      read_mem_q <= load_mem;
      loaded_q <= loaded_q + {6'h0, read_valid_q & read_word_q == 3'd7};
    end
  end

  // memory ports
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      mem_ce[m] = (fill_write & fill_mem == m[0]) | (load_busy_q & load_mem == m[0]);
      mem_we[m] = fill_write & fill_mem == m[0];
      mem_addr[8*m +: 8] = (load_busy_q & load_mem == m[0]) ? load_addr : fill_addr;
    end
  end

  assign mem_wdata = fill_data_q[32*fill_word_q +: 32];
  assign read_data = read_mem_q ? mem_rdata[63:32] : mem_rdata[31:0];

  // next and current record
  assign swap = next_valid_q & (~record_valid | tile_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      if (read_valid_q & read_word_q == 3'd7) begin
        next_valid_q <= 1'b1;
      end else if (swap) begin
        next_valid_q <= 1'b0;
      end
      if (swap) begin
        record_valid <= 1'b1;
      end else if (tile_done) begin
        record_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 8; w++) begin
      if (read_valid_q & read_word_q == w[2:0]) begin
        next_q[32*w +: 32] <= read_data;
      end
    end
    if (swap) begin
      record <= next_q;
    end
  end

  // C1 stage
  assign c1_advance = ~stall & (~c1_valid_q | in_take);
  assign c1_data_en = (c1_advance & c0_valid) | ~rst_n;
  assign c0_take = c1_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid_q <= 1'b0;
      c1_store_q <= 1'b0;
    end else if (c1_advance) begin
      c1_valid_q <= c0_valid;
      c1_store_q <= c0_valid & c0_store;
    end
  end

  cpr_icg u_c1_icg (
    .clk     (clk),
    .en      (c1_data_en),
    .test_en (scan_en),
    .gclk    (c1_gclk)
  );

  always_ff @(posedge c1_gclk) begin
    in_lane_valid <= c0_lane_valid;
    in_color <= c0_color;
    in_coverage <= c0_coverage;
    in_x <= c0_x;
    in_y <= c0_y;
    in_rate <= c0_rate;
  end

  assign in_valid = c1_valid_q;
  assign in_store = c1_store_q;

endmodule
