module cpr_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        live,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        xfer_req,
  output logic [36:0] xfer_set,
  input  logic        xfer_ack
);

  localparam logic [3:0] ADDR_CTRL = 4'h0;
  localparam logic [3:0] ADDR_COMBINE = 4'h1;
  localparam logic [3:0] ADDR_CLEAR = 4'h2;
  localparam logic [3:0] ADDR_STATUS = 4'h3;

  logic        ack_q;
  logic [31:0] rdata_q;
  logic [1:0]  ctrl_q;
  logic [2:0]  mode_q;
  logic [31:0] clear_q;
  logic        dirty_q;
  logic        in_flight_q;
  logic        req_q;
  logic        ack_seen;
  logic        complete;
  logic        write;
  logic        set_write;
  logic        load;
  logic        done;
  logic [31:0] read_value;

  // access protocol
  assign reg_ack = ack_q & live;
  assign reg_rdata = reg_ack ? rdata_q : 32'h0;
  assign complete = reg_req & ack_q;
  assign write = complete & reg_we;
  assign set_write = write & (reg_addr == ADDR_CTRL || reg_addr == ADDR_COMBINE || reg_addr == ADDR_CLEAR);

  always_comb begin
    case (reg_addr)
      ADDR_CTRL: read_value = {30'h0, ctrl_q};
      ADDR_COMBINE: read_value = {29'h0, mode_q};
      ADDR_CLEAR: read_value = clear_q;
      ADDR_STATUS: read_value = {31'h0, dirty_q | in_flight_q};
      default: read_value = 32'h0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      rdata_q <= 32'h0;
    end else begin
      ack_q <= reg_req & ~ack_q;
      rdata_q <= (reg_req & ~ack_q) ? read_value : 32'h0;
    end
  end

  // register file
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q <= 2'b00;
      mode_q <= 3'b000;
      clear_q <= 32'h0;
    end else if (write) begin
      case (reg_addr)
        ADDR_CTRL: ctrl_q <= reg_wdata[1:0];
        ADDR_COMBINE: mode_q <= reg_wdata[2:0];
        ADDR_CLEAR: clear_q <= reg_wdata;
        default: ;
      endcase
    end
  end

  // transfer to the gpu domain
  cpr_sync u_ack_sync (
    .clk (clk),
    .d   (xfer_ack),
    .q   (ack_seen)
  );

  assign load = ~req_q & ~ack_seen;
  assign done = req_q & ack_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else if (load) begin
      req_q <= 1'b1;
    end else if (done) begin
      req_q <= 1'b0;
    end
  end

  // The held set has no reset. Clearing it in a cfg reset could change it
  // under a capture that a gpu reset release has just started.
  always_ff @(posedge clk) begin
    if (rst_n & load) begin
      xfer_set <= {clear_q, mode_q, ctrl_q};
    end
  end

  assign xfer_req = req_q;

  // acknowledge only of an open request
  ack_rise_with_request: assert property (@(posedge clk) disable iff (!rst_n) $rose(ack_seen) |-> req_q);

  // pending status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty_q <= 1'b1;
      in_flight_q <= 1'b0;
    end else begin
      dirty_q <= set_write | (dirty_q & ~load);
      if (load) begin
        in_flight_q <= dirty_q;
      end else if (done) begin
        in_flight_q <= 1'b0;
      end
    end
  end

endmodule
