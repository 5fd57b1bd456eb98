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
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rdata_out (rdata)
  );

endmodule
