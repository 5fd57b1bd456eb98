module cpr_cfg_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        xfer_req,
  input  logic [36:0] xfer_set,
  output logic        xfer_ack,
  input  logic        idle,
  input  logic        idle_next,
  input  logic        frag_ready,
  output logic        hold,
  output logic        clear_start,
  output logic        enable,
  output logic        rate_enable,
  output logic [2:0]  mode,
  output logic [31:0] clear_color
);

  logic        req_seen;
  logic        req_last_q;
  logic        rise;
  logic        fall;
  logic        waiting_q;
  logic        waiting_next;
  logic        ack_q;
  logic [36:0] captured_q;
  logic [36:0] applied_q;
  logic        same;
  logic        apply;
  logic [5:0]  settle_q;
  logic        settled;

  cpr_sync u_req_sync (
    .clk (clk),
    .d   (xfer_req),
    .q   (req_seen)
  );

  // The held set has been stable for at least one gpu period when the
  // synchronized request rises, so it is captured without a synchronizer.
  assign rise = req_seen & ~req_last_q;
  assign fall = ~req_seen & req_last_q;
  assign same = xfer_set == applied_q;

  // A request that falls while its set waits comes from a cfg reset. The set
  // is dropped without an ack, because the cfg side sends its own set again.
  // No set is applied in the 64 cycles after a gpu reset. With both resets
  // together, a request that the cfg side raised in its last edges before its
  // own reset falls in that time and is dropped.
  assign settled = settle_q == 6'd0;
  assign apply = waiting_q & idle & ~frag_ready & ~fall & settled;
  assign waiting_next = rise ? ~same : waiting_q & ~apply & ~fall;
  assign clear_start = apply & captured_q[0] & ~applied_q[0];

  // frag_ready low in the first idle cycle and in the cycle after the apply
  assign hold = (waiting_q & idle) | (waiting_next & idle_next);

  // In reset the edge detector and ack follow the synchronized request, so a
  // request that is already high at release is acknowledged and not applied.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_last_q <= req_seen;
      waiting_q <= 1'b0;
      ack_q <= req_seen;
      applied_q <= 37'h0;
      settle_q <= 6'd63;
    end else begin
      req_last_q <= req_seen;
      waiting_q <= waiting_next;
      if (apply) begin
        applied_q <= captured_q;
      end
      ack_q <= req_seen & (ack_q | (rise & same) | apply);
      if (!settled) begin
        settle_q <= settle_q - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rise) begin
      captured_q <= xfer_set;
    end
  end

  // request edges against the receiver state
  rise_when_idle: assert property (@(posedge clk) disable iff (!rst_n) rise |-> ~waiting_q & ~ack_q);
  fall_when_busy: assert property (@(posedge clk) disable iff (!rst_n) fall |-> waiting_q | ack_q);

  assign xfer_ack = ack_q;
  assign enable = applied_q[0];
  assign rate_enable = applied_q[1];
  assign mode = applied_q[4:2];
  assign clear_color = applied_q[36:5];

endmodule
