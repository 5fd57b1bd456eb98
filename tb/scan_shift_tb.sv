`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 20;
  localparam int PERIOD = 10;
  localparam int LEAD = 16;

  logic gpu_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) gpu_clk = ~gpu_clk;
  always #(PERIOD / 2) cfg_clk = ~cfg_clk;

  idrija_cpr dut (
    .gpu_clk         (gpu_clk),
    .gpu_rst_n       (1'b1),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (1'b1),
    .frag_valid      (1'b0),
    .frag_ready      (),
    .frag_store      (1'b0),
    .frag_lane_valid (2'b0),
    .frag_color      (256'b0),
    .frag_coverage   (128'b0),
    .frag_x          (12'b0),
    .frag_y          (12'b0),
    .frag_rate       (8'b0),
    .rate_valid      (1'b0),
    .rate_ready      (),
    .rate_data       (128'b0),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        (4'b0),
    .reg_wdata       (32'b0),
    .reg_ack         (),
    .reg_rdata       (),
    .store_valid     (),
    .store_last      (),
    .store_data      (),
    .store_ready     (1'b0),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int length [CHAINS];
  int parity [CHAINS];
  int longest;

  // a lone one at a chain's own offset, then an alternating run, then zeros
  function automatic logic pattern(int chain, int bit_index, int pattern_length);
    if (bit_index < 0 || bit_index >= pattern_length) begin
      return 1'b0;
    end
    if (bit_index < LEAD + CHAINS) begin
      return bit_index == LEAD + chain;
    end
    return 1'((bit_index + chain) % 2);
  endfunction

  initial begin
    string chain_file;
    int file;
    int index;
    int chain_length;
    int chain_parity;
    int found;
    int pattern_length;
    int errors;
    int checked;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", chain_file);
    end
    found = 0;
    longest = 0;
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_parity) == 3) begin
      if (index < 0 || index >= CHAINS) begin
        $fatal(1, "chain %0d in %s is out of range", index, chain_file);
      end
      length[index] = chain_length;
      parity[index] = chain_parity;
      longest = chain_length > longest ? chain_length : longest;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "%s lists %0d chains, not %0d", chain_file, found, CHAINS);
    end

    // shift a pattern longer than any chain, then flush it out
    pattern_length = longest + LEAD + CHAINS + 64;
    errors = 0;
    checked = 0;
    for (int cycle = 0; cycle < pattern_length + longest; cycle++) begin
      @(negedge gpu_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int shifted;
        shifted = cycle - length[chain];
        if (shifted >= 0 && shifted < pattern_length) begin
          logic expected;
          expected = pattern(chain, shifted, pattern_length) ^ 1'(parity[chain]);
          checked++;
          if (scan_out[chain] !== expected) begin
            if (errors < 10) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors++;
          end
        end
        scan_in[chain] = pattern(chain, cycle, pattern_length);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, parity %0d", chain, length[chain], parity[chain]);
    end
    if (errors > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, checked);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS: %0d bits through %0d chains", checked, CHAINS);
    $finish;
  end

endmodule

// clock gate, which the Liberty import leaves out
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule
