module cpr_xbar #(
  parameter int SLOTS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 stall,
  input  logic                 c4_valid,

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
  output logic [3*SLOTS-1:0]   c3_slot_sel,
  output logic [6*SLOTS-1:0]   c3_slot_x,
  output logic [6*SLOTS-1:0]   c3_slot_y,

  output logic [1023:0]        c5_color
);

  logic         gclk;
  logic [255:0] c3_color;
  logic [255:0] c4_color;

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
    c3_color <= c2_color;
    c3_slot_sel <= c2_slot_sel;
    c3_slot_x <= c2_slot_x;
    c3_slot_y <= c2_slot_y;
  end

  // C4 register, on the gate of C3 since both hold in a stall
  always_ff @(posedge gclk) begin
    c4_color <= c3_color;
  end

  // C5 copy per bank column
  // each copy is placed at mid-column in its bank channel, so C4 to C5 is the colors' transport
  // cycle and must stay free of logic.
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic         column_gclk;
    logic [255:0] column_color;

    cpr_icg u_icg (
      .clk     (clk),
      .en      (c4_valid | ~rst_n),
      .test_en (scan_en),
      .gclk    (column_gclk)
    );

    always_ff @(posedge column_gclk) begin
      column_color <= c4_color;
    end

    assign c5_color[256*column +: 256] = column_color;
  end

endmodule
