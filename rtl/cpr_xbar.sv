module cpr_xbar #(
  parameter int SLOTS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 stall,

  input  logic                 c2_valid,
  input  logic                 c2_store,
  input  logic [255:0]         c2_color,
  input  logic [SLOTS-1:0]     c2_slot_valid,
  input  logic [3*SLOTS-1:0]   c2_slot_sel,
  input  logic [6*SLOTS-1:0]   c2_slot_x,
  input  logic [6*SLOTS-1:0]   c2_slot_y,

  output logic                 c3_valid,
  output logic                 c3_store,
  output logic [SLOTS-1:0]     c3_slot_valid,
  output logic [32*SLOTS-1:0]  c3_slot_color,
  output logic [6*SLOTS-1:0]   c3_slot_x,
  output logic [6*SLOTS-1:0]   c3_slot_y
);

  logic                 gclk;
  logic [32*SLOTS-1:0]  slot_color;

  // color of each slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [2:0] sel;

    assign sel = c2_slot_sel[3*slot +: 3];
    assign slot_color[32*slot +: 32] = c2_color[32*sel +: 32];
  end

  // C3 register
  cpr_icg u_icg (
    .clk     (clk),
    .en      (~stall | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
      c3_store <= 1'b0;
      c3_slot_valid <= '0;
    end else begin
      c3_valid <= c2_valid;
      c3_store <= c2_store;
      c3_slot_valid <= c2_slot_valid;
    end
  end

  always_ff @(posedge gclk) begin
    c3_slot_color <= slot_color;
    c3_slot_x <= c2_slot_x;
    c3_slot_y <= c2_slot_y;
  end

endmodule
