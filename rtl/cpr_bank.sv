module cpr_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_wen,
  input  logic [1:0]   in_pen,
  input  logic [6:0]   in_addr,
  input  logic [5:0]   in_index,
  input  logic [255:0] in_color,

  input  logic         clr_wen,
  input  logic [6:0]   clr_addr,
  input  logic [31:0]  clr_data,

  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [63:0]  rd_data
);

  logic        write;
  logic [63:0] lane_color;
  logic        wen_q;
  logic [1:0]  pen_q;
  logic [6:0]  addr_q;
  logic [63:0] data_q;
  logic [63:0] mask;
  logic        write_gclk;
  logic        read_q;
  logic        read_gclk;
  logic [63:0] sram_rdata;

  // color of each pixel lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [2:0] index;

    assign index = in_index[3*lane +: 3];
    assign lane_color[32*lane +: 32] = in_color[32*index +: 32];
  end

  // C6 write register
  assign write = in_wen | clr_wen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wen_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      wen_q <= write;
      read_q <= rd_en;
    end
  end

  cpr_icg u_write_icg (
    .clk     (clk),
    .en      (write | ~rst_n),
    .test_en (scan_en),
    .gclk    (write_gclk)
  );

  // clear writes take the port over both pixels
  always_ff @(posedge write_gclk) begin
    if (clr_wen) begin
      pen_q <= 2'b11;
      addr_q <= clr_addr;
      data_q <= {clr_data, clr_data};
    end else begin
      pen_q <= in_pen;
      addr_q <= in_addr;
      data_q <= lane_color;
    end
  end

  assign mask = {{32{pen_q[1]}}, {32{pen_q[0]}}};

  // memory
  cpr_sram_tile u_sram (
    .rclk  (clk),
    .wclk  (clk),
    .ren   (rd_en),
    .wen   (wen_q),
    .raddr (rd_addr),
    .waddr (addr_q),
    .wdata (data_q),
    .wmask (mask),
    .rdata (sram_rdata)
  );

  // read register
  cpr_icg u_read_icg (
    .clk     (clk),
    .en      (read_q | ~rst_n),
    .test_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    rd_data <= sram_rdata;
  end

  // the store writes only while the pipeline is idle
  assert property (@(posedge clk) disable iff (!rst_n) !(in_wen & clr_wen));

endmodule
