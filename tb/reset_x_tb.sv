`timescale 1ns / 1ps

module reset_x_tb;

  localparam real GPU_PERIOD = 1.0;
  localparam real CFG_PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int SYNC_CYCLES = 4;
  localparam int CHECK_CFG_CYCLES = 40;

  logic gpu_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic gpu_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic frag_ready;
  logic rate_ready;
  logic store_valid;
  logic store_last;
  logic [511:0] store_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [16:0] scan_out;

  always #(GPU_PERIOD / 2) gpu_clk = ~gpu_clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  idrija_cpr dut (
    .gpu_clk         (gpu_clk),
    .gpu_rst_n       (gpu_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .frag_valid      (1'b0),
    .frag_ready      (frag_ready),
    .frag_store      (1'b0),
    .frag_lane_valid (2'b0),
    .frag_color      (256'b0),
    .frag_coverage   (128'b0),
    .frag_x          (12'b0),
    .frag_y          (12'b0),
    .frag_rate       (8'b0),
    .rate_valid      (1'b0),
    .rate_ready      (rate_ready),
    .rate_data       (128'b0),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        (4'b0),
    .reg_wdata       (32'b0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .store_valid     (store_valid),
    .store_last      (store_last),
    .store_data      (store_data),
    .store_ready     (1'b1),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (17'b0),
    .scan_out        (scan_out)
  );

  // both resets start together and last their minimum length, then the synchronizers release them
  logic gpu_checking = 1'b0;
  logic cfg_checking = 1'b0;
  int errors = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge gpu_clk);
    gpu_rst_n = 1'b1;
    repeat (SYNC_CYCLES) @(posedge gpu_clk);
    gpu_checking = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (SYNC_CYCLES) @(posedge cfg_clk);
    cfg_checking = 1'b1;
  end

  always @(negedge gpu_clk) begin
    if (gpu_checking && $isunknown({frag_ready, rate_ready, store_valid, store_last})) begin
      if (errors < 10) begin
        $display("%t: frag_ready %b rate_ready %b store_valid %b store_last %b", $realtime,
                 frag_ready, rate_ready, store_valid, store_last);
      end
      errors++;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checking && ($isunknown(reg_ack) || reg_ack !== 1'b1 && $isunknown(reg_rdata))) begin
      if (errors < 10) begin
        $display("%t: reg_ack %b reg_rdata %h", $realtime, reg_ack, reg_rdata);
      end
      errors++;
    end
  end

  initial begin
    wait (gpu_checking && cfg_checking);
    repeat (CHECK_CFG_CYCLES) @(posedge cfg_clk);
    if (errors > 0) begin
      $error("RESET X FAIL: %0d samples with an unknown control output", errors);
    end else begin
      $display("RESET X PASS: control outputs known from %0d cycles after each reset's release", SYNC_CYCLES);
    end
    $finish;
  end

endmodule
