// clock gate cell
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable;

  always_latch if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule

// memories, macros cut out
// Each macro pin is forced to 0 while the macro ignores it, so that the two copies are compared
// only on the pins that change what the macro stores or returns.
module cpr_sram_tile (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren,
  input  logic        wen,
  input  logic [6:0]  raddr,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .rclk      (rclk),
    .wclk      (wclk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (ren ? raddr : 7'd0),
    .waddr_in  (wen ? waddr : 7'd0),
    .wdata_in  (wen ? wdata & wmask : 64'd0),
    .wmask_in  (wen ? wmask : 64'd0),
    .rdata_out (rdata)
  );

endmodule

module cpr_sram_rate (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (ce & we),
    .addr_in (ce ? addr : 8'd0),
    .wd_in   (ce & we ? wdata : 32'd0),
    .rd_out  (rdata)
  );

endmodule
