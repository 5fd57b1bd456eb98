module idrija_cpr #(
  parameter int SLOTS = 32
) (
  input  logic         gpu_clk,
  input  logic         gpu_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic         frag_store,
  input  logic [1:0]   frag_lane_valid,
  input  logic [255:0] frag_color,
  input  logic [127:0] frag_coverage,
  input  logic [11:0]  frag_x,
  input  logic [11:0]  frag_y,
  input  logic [7:0]   frag_rate,

  input  logic         rate_valid,
  output logic         rate_ready,
  input  logic [127:0] rate_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [3:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         store_valid,
  output logic         store_last,
  output logic [511:0] store_data,
  input  logic         store_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // resets
  logic gpu_rst_core_n;
  logic gpu_live;
  logic frag_ready_reg;
  logic cfg_rst_core_n;
  logic cfg_live;

  // configuration
  logic        xfer_req;
  logic [36:0] xfer_set;
  logic        xfer_ack;
  logic        enable;
  logic        rate_enable;
  logic [2:0]  mode;
  logic [31:0] clear_color;
  logic        hold;
  logic        clear_start;

  // tile state
  logic         idle;
  logic         idle_next;
  logic         clearing;
  logic         tile_done;
  logic         accept;
  logic [255:0] record;
  logic         record_valid;

  // rate memories
  logic [1:0]  rate_mem_ce;
  logic [1:0]  rate_mem_we;
  logic [15:0] rate_mem_addr;
  logic [31:0] rate_mem_wdata;
  logic [63:0] rate_mem_rdata;

  // C0 and C1
  logic         c0_valid;
  logic         c0_store;
  logic [1:0]   c0_lane_valid;
  logic [255:0] c0_color;
  logic [127:0] c0_coverage;
  logic [11:0]  c0_x;
  logic [11:0]  c0_y;
  logic [7:0]   c0_rate;
  logic         c0_take;
  logic         in_valid;
  logic         in_store;
  logic [1:0]   in_lane_valid;
  logic [255:0] in_color;
  logic [127:0] in_coverage;
  logic [11:0]  in_x;
  logic [11:0]  in_y;
  logic [7:0]   in_rate;
  logic         in_take;

  // C2 to C5
  logic                 stall;
  logic                 c2_valid;
  logic                 c2_store;
  logic [255:0]         c2_color;
  logic [SLOTS-1:0]     c2_slot_valid;
  logic [3*SLOTS-1:0]   c2_slot_sel;
  logic [6*SLOTS-1:0]   c2_slot_x;
  logic [6*SLOTS-1:0]   c2_slot_y;
  logic                 c3_valid;
  logic                 c3_store;
  logic [SLOTS-1:0]     c3_slot_valid;
  logic [3*SLOTS-1:0]   c3_slot_sel;
  logic [6*SLOTS-1:0]   c3_slot_x;
  logic [6*SLOTS-1:0]   c3_slot_y;
  logic                 c4_valid;
  logic                 c5_store;
  logic [15:0]          c5_wen;
  logic [31:0]          c5_pen;
  logic [111:0]         c5_addr;
  logic [95:0]          c5_index;
  logic [1023:0]        c5_color;

  // bank reads and clears
  logic [15:0]   bank_rd_en;
  logic [111:0]  bank_rd_addr;
  logic [1023:0] bank_rd_data;
  logic [15:0]   bank_clr_wen;
  logic [111:0]  bank_clr_addr;
  logic [31:0]   bank_clr_data;

  cpr_rst_sync u_gpu_rst_sync (
    .clk         (gpu_clk),
    .rst_n       (gpu_rst_n),
    .test_mode   (test_mode),
    .live        (gpu_live),
    .rst_core_n  (gpu_rst_core_n)
  );

  cpr_rst_sync u_cfg_rst_sync (
    .clk         (cfg_clk),
    .rst_n       (cfg_rst_n),
    .test_mode   (test_mode),
    .live        (cfg_live),
    .rst_core_n  (cfg_rst_core_n)
  );

  // register port
  cpr_regs u_regs (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_core_n),
    .live      (cfg_live),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .xfer_req  (xfer_req),
    .xfer_set  (xfer_set),
    .xfer_ack  (xfer_ack)
  );

  cpr_cfg_rx u_cfg_rx (
    .clk         (gpu_clk),
    .rst_n       (gpu_rst_core_n),
    .xfer_req    (xfer_req),
    .xfer_set    (xfer_set),
    .xfer_ack    (xfer_ack),
    .idle        (idle),
    .idle_next   (idle_next),
    .frag_ready  (frag_ready_reg),
    .hold        (hold),
    .clear_start (clear_start),
    .enable      (enable),
    .rate_enable (rate_enable),
    .mode        (mode),
    .clear_color (clear_color)
  );

  // C0
  cpr_frag_in #(
    .SLOTS (SLOTS)
  ) u_frag_in (
    .clk             (gpu_clk),
    .rst_n           (gpu_rst_core_n),
    .live            (gpu_live),
    .scan_en         (scan_en),
    .frag_valid      (frag_valid),
    .frag_ready      (frag_ready),
    .ready_reg       (frag_ready_reg),
    .frag_store      (frag_store),
    .frag_lane_valid (frag_lane_valid),
    .frag_color      (frag_color),
    .frag_coverage   (frag_coverage),
    .frag_x          (frag_x),
    .frag_y          (frag_y),
    .frag_rate       (frag_rate),
    .enable          (enable),
    .rate_enable     (rate_enable),
    .mode            (mode),
    .hold            (hold),
    .clearing        (clearing),
    .tile_done       (tile_done),
    .record          (record),
    .record_valid    (record_valid),
    .stall           (stall),
    .accept          (accept),
    .c0_valid        (c0_valid),
    .c0_store        (c0_store),
    .c0_lane_valid   (c0_lane_valid),
    .c0_color        (c0_color),
    .c0_coverage     (c0_coverage),
    .c0_x            (c0_x),
    .c0_y            (c0_y),
    .c0_rate         (c0_rate),
    .c0_take         (c0_take)
  );

  // C1 and rate records
  cpr_rate u_rate (
    .clk           (gpu_clk),
    .rst_n         (gpu_rst_core_n),
    .live          (gpu_live),
    .scan_en       (scan_en),
    .rate_valid    (rate_valid),
    .rate_ready    (rate_ready),
    .rate_data     (rate_data),
    .mem_ce        (rate_mem_ce),
    .mem_we        (rate_mem_we),
    .mem_addr      (rate_mem_addr),
    .mem_wdata     (rate_mem_wdata),
    .mem_rdata     (rate_mem_rdata),
    .tile_done     (tile_done),
    .record        (record),
    .record_valid  (record_valid),
    .stall         (stall),
    .c0_valid      (c0_valid),
    .c0_store      (c0_store),
    .c0_lane_valid (c0_lane_valid),
    .c0_color      (c0_color),
    .c0_coverage   (c0_coverage),
    .c0_x          (c0_x),
    .c0_y          (c0_y),
    .c0_rate       (c0_rate),
    .c0_take       (c0_take),
    .in_valid      (in_valid),
    .in_store      (in_store),
    .in_lane_valid (in_lane_valid),
    .in_color      (in_color),
    .in_coverage   (in_coverage),
    .in_x          (in_x),
    .in_y          (in_y),
    .in_rate       (in_rate),
    .in_take       (in_take)
  );

  for (genvar m = 0; m < 2; m++) begin : g_rate_mem
    cpr_sram_rate u_mem (
      .clk   (gpu_clk),
      .ce    (rate_mem_ce[m]),
      .we    (rate_mem_we[m]),
      .addr  (rate_mem_addr[8*m +: 8]),
      .wdata (rate_mem_wdata),
      .rdata (rate_mem_rdata[32*m +: 32])
    );
  end

  // C2 to C5
  cpr_expand #(
    .SLOTS (SLOTS)
  ) u_expand (
    .clk           (gpu_clk),
    .rst_n         (gpu_rst_core_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_store      (in_store),
    .in_lane_valid (in_lane_valid),
    .in_color      (in_color),
    .in_coverage   (in_coverage),
    .in_x          (in_x),
    .in_y          (in_y),
    .in_rate       (in_rate),
    .stall         (stall),
    .in_take       (in_take),
    .c2_valid      (c2_valid),
    .c2_store      (c2_store),
    .c2_color      (c2_color),
    .c2_slot_valid (c2_slot_valid),
    .c2_slot_sel   (c2_slot_sel),
    .c2_slot_x     (c2_slot_x),
    .c2_slot_y     (c2_slot_y)
  );

  cpr_xbar #(
    .SLOTS (SLOTS)
  ) u_xbar (
    .clk           (gpu_clk),
    .rst_n         (gpu_rst_core_n),
    .scan_en       (scan_en),
    .c2_valid      (c2_valid),
    .c2_store      (c2_store),
    .c2_color      (c2_color),
    .c2_slot_valid (c2_slot_valid),
    .c2_slot_sel   (c2_slot_sel),
    .c2_slot_x     (c2_slot_x),
    .c2_slot_y     (c2_slot_y),
    .stall         (stall),
    .c4_valid      (c4_valid),
    .c3_valid      (c3_valid),
    .c3_store      (c3_store),
    .c3_slot_valid (c3_slot_valid),
    .c3_slot_sel   (c3_slot_sel),
    .c3_slot_x     (c3_slot_x),
    .c3_slot_y     (c3_slot_y),
    .c5_color      (c5_color)
  );

  cpr_merge #(
    .SLOTS (SLOTS)
  ) u_merge (
    .clk           (gpu_clk),
    .rst_n         (gpu_rst_core_n),
    .scan_en       (scan_en),
    .c3_valid      (c3_valid),
    .c3_store      (c3_store),
    .c3_slot_valid (c3_slot_valid),
    .c3_slot_sel   (c3_slot_sel),
    .c3_slot_x     (c3_slot_x),
    .c3_slot_y     (c3_slot_y),
    .stall         (stall),
    .c4_valid      (c4_valid),
    .c5_store      (c5_store),
    .c5_wen        (c5_wen),
    .c5_pen        (c5_pen),
    .c5_addr       (c5_addr),
    .c5_index      (c5_index)
  );

  // C6 and tile memory
  for (genvar b = 0; b < 16; b++) begin : g_bank
    cpr_bank u_bank (
      .clk      (gpu_clk),
      .rst_n    (gpu_rst_core_n),
      .scan_en  (scan_en),
      .in_wen   (c5_wen[b]),
      .in_pen   (c5_pen[2*b +: 2]),
      .in_addr  (c5_addr[7*b +: 7]),
      .in_index (c5_index[6*b +: 6]),
      .in_color (c5_color[256*(b/4) +: 256]),
      .clr_wen  (bank_clr_wen[b]),
      .clr_addr (bank_clr_addr[7*b +: 7]),
      .clr_data (bank_clr_data),
      .rd_en    (bank_rd_en[b]),
      .rd_addr  (bank_rd_addr[7*b +: 7]),
      .rd_data  (bank_rd_data[64*b +: 64])
    );
  end

  // drain, clear pass and tile state
  cpr_store u_store (
    .clk         (gpu_clk),
    .rst_n       (gpu_rst_core_n),
    .live        (gpu_live),
    .scan_en     (scan_en),
    .accept      (accept),
    .c5_store    (c5_store),
    .clear_start (clear_start),
    .clear_color (clear_color),
    .idle        (idle),
    .idle_next   (idle_next),
    .clearing    (clearing),
    .tile_done   (tile_done),
    .rd_en       (bank_rd_en),
    .rd_addr     (bank_rd_addr),
    .rd_data     (bank_rd_data),
    .clr_wen     (bank_clr_wen),
    .clr_addr    (bank_clr_addr),
    .clr_data    (bank_clr_data),
    .store_valid (store_valid),
    .store_last  (store_last),
    .store_data  (store_data),
    .store_ready (store_ready)
  );

  // chains are stitched in the layout
  assign scan_out = 20'h0;

endmodule
