module cpr_store (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          live,
  input  logic          scan_en,

  input  logic          accept,
  input  logic          c5_store,
  input  logic          clear_start,
  input  logic [31:0]   clear_color,
  output logic          idle,
  output logic          idle_next,
  output logic          clearing,
  output logic          tile_done,

  output logic [15:0]   rd_en,
  output logic [111:0]  rd_addr,
  input  logic [1023:0] rd_data,
  output logic [15:0]   clr_wen,
  output logic [111:0]  clr_addr,
  output logic [31:0]   clr_data,

  output logic          store_valid,
  output logic          store_last,
  output logic [511:0]  store_data,
  input  logic          store_ready
);

  localparam int DEPTH = 4;

  logic         marker_q;
  logic         open_q;
  logic         open_next;
  logic         drain_q;
  logic [7:0]   beat_q;
  logic [5:0]   row;
  logic [1:0]   segment;
  logic         fetch;
  logic         last_fetch;
  logic         done_q;
  logic         clear_q;
  logic [6:0]   clear_addr_q;
  logic         clear_end;
  logic [15:0]  rd_en_q;
  logic [15:0]  clr_wen_q;
  logic [6:0]   addr_q [16];
  logic [2:0]   read_valid_q;
  logic [3:0]   read_tag_q [3];
  logic [2:0]   outstanding_q;
  logic         depart;
  logic [511:0] rotated;
  logic         head_valid_q;
  logic [512:0] head_q;
  logic         head_gclk;
  logic         head_free;
  logic         head_load;
  logic [1:0]   queue_count_q;
  logic [1:0]   queue_write_q;
  logic [1:0]   queue_read_q;
  logic         queue_empty;
  logic         queue_push;
  logic         queue_pop;
  logic [512:0] queue [DEPTH-1];
  logic [512:0] queue_head;

  // tile state
  assign open_next = (open_q | accept) & ~done_q;
  assign clear_end = clear_q & clear_addr_q == 7'd127;
  assign idle = ~open_q & ~clear_q;
  assign idle_next = ~open_next & ~(clear_start | (clear_q & ~clear_end));
  assign clearing = clear_q;
  assign tile_done = done_q;

  // The drain starts as the store marker leaves C6, after the tile's last write.
  assign row = beat_q[7:2];
  assign segment = beat_q[1:0];
  assign depart = head_valid_q & store_ready;
  assign fetch = (drain_q | marker_q) & (outstanding_q < 3'(DEPTH) | depart);
  assign last_fetch = fetch & beat_q == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_q <= 1'b0;
      open_q <= 1'b0;
      drain_q <= 1'b0;
      beat_q <= 8'h0;
      done_q <= 1'b0;
      clear_q <= 1'b0;
      clear_addr_q <= 7'h0;
      outstanding_q <= 3'd0;
    end else begin
      marker_q <= c5_store;
      open_q <= open_next;
      drain_q <= (drain_q | marker_q) & ~last_fetch;
      beat_q <= beat_q + {7'h0, fetch};
      done_q <= last_fetch;
      clear_q <= clear_start | (clear_q & ~clear_end);
      clear_addr_q <= clear_q ? clear_addr_q + 7'd1 : 7'd0;
      outstanding_q <= outstanding_q + {2'b00, fetch} - {2'b00, depart};
    end
  end

  // bank reads and clear writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en_q <= 16'h0;
      clr_wen_q <= 16'h0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        rd_en_q[b] <= fetch & b[3] == row[1];
        clr_wen_q[b] <= (fetch & b[3] == row[1]) | clear_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (fetch) begin
        addr_q[b] <= {row[5:2], segment, b[2] ^ row[0]};
      end else if (clear_q) begin
        addr_q[b] <= clear_addr_q;
      end
    end
  end

  // The clear write of a word follows its read by one cycle through the bank's
  // write register, and the applied CLEAR cannot change before it is taken.
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      rd_addr[7*b +: 7] = addr_q[b];
      clr_addr[7*b +: 7] = addr_q[b];
    end
  end

  assign rd_en = rd_en_q;
  assign clr_wen = clr_wen_q;
  assign clr_data = clear_color;

  // read tags: address register, memory, bank read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 3'b000;
    end else begin
      read_valid_q <= {read_valid_q[1:0], fetch};
    end
  end

  always_ff @(posedge clk) begin
    read_tag_q[0] <= {beat_q == 8'd255, row[2:0]};
    read_tag_q[1] <= read_tag_q[0];
    read_tag_q[2] <= read_tag_q[1];
  end

  // rotation to lane order
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [3:0] bank;
      bank = {read_tag_q[2][1], 1'(j >> 2) ^ read_tag_q[2][0], 1'(j >> 1) ^ read_tag_q[2][2], 1'(j)};
      rotated[64*j +: 64] = rd_data[64*bank +: 64];
    end
  end

  // output buffer, read against its free entries
  // The head entry drives the store port straight from its flops, with the
  // other entries queued behind it.
  assign head_free = ~head_valid_q | depart;
  assign queue_empty = queue_count_q == 2'd0;
  assign head_load = head_free & (~queue_empty | read_valid_q[2]);
  assign queue_push = read_valid_q[2] & ~(head_free & queue_empty);
  assign queue_pop = head_free & ~queue_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      queue_count_q <= 2'd0;
      queue_write_q <= 2'd0;
      queue_read_q <= 2'd0;
    end else begin
      if (head_free) begin
        head_valid_q <= ~queue_empty | read_valid_q[2];
      end
      queue_count_q <= queue_count_q + {1'b0, queue_push} - {1'b0, queue_pop};
      if (queue_push) begin
        queue_write_q <= (queue_write_q == 2'd2) ? 2'd0 : queue_write_q + 2'd1;
      end
      if (queue_pop) begin
        queue_read_q <= (queue_read_q == 2'd2) ? 2'd0 : queue_read_q + 2'd1;
      end
    end
  end

  for (genvar e = 0; e < DEPTH - 1; e++) begin : g_entry
    logic         entry_gclk;
    logic [512:0] data_q;

    cpr_icg u_icg (
      .clk     (clk),
      .en      ((queue_push & queue_write_q == 2'(e)) | ~rst_n),
      .test_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      data_q <= {read_tag_q[2][3], rotated};
    end

    assign queue[e] = data_q;
  end

  always_comb begin
    case (queue_read_q)
      2'd1: queue_head = queue[1];
      2'd2: queue_head = queue[2];
      default: queue_head = queue[0];
    endcase
  end

  cpr_icg u_head_icg (
    .clk     (clk),
    .en      (head_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head_q <= queue_empty ? {read_tag_q[2][3], rotated} : queue_head;
  end

  assign store_valid = head_valid_q & live;
  assign {store_last, store_data} = head_q;

  buffer_no_overrun: assert property (@(posedge clk) disable iff (!rst_n) queue_push |-> queue_count_q < 2'(DEPTH - 1) | queue_pop);
  drain_after_clear: assert property (@(posedge clk) disable iff (!rst_n) marker_q |-> ~clear_q & ~drain_q);

endmodule
