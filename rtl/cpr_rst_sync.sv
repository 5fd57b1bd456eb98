module cpr_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic live,
  output logic rst_core_n
);

  logic [1:0] async_stage;
  logic [1:0] core_stage;
  logic [1:0] live_stage;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      async_stage <= 2'b00;
    end else begin
      async_stage <= {async_stage[0], 1'b1};
    end
  end

  // Plain flops retime the assertion as well, so every synchronous reset
  // driven from rst_core_n switches on a timed clock edge.
  always_ff @(posedge clk) begin
    core_stage <= {core_stage[0], async_stage[1]};
  end

  // The port masks take their own copy of the plain stages, because
  // rst_core_n drives every register of the domain through a deep tree.
  always_ff @(posedge clk) begin
    live_stage <= {live_stage[0], async_stage[1]};
  end

  // masks drop at once on assertion and rise with the core reset's release
  assign live = test_mode ? rst_n : async_stage[1] & live_stage[1];
  assign rst_core_n = test_mode ? rst_n : core_stage[1];

endmodule
