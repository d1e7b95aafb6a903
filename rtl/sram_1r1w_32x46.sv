module sram_1r1w_32x46 (
  input  logic        clk,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata
);

  fakeregfile_32x46 u_macro (
    .rdata_out(rdata),
    .raddr_in(raddr),
    .ren_in(ren),
    .wdata_in(wdata),
    .waddr_in(waddr),
    .wen_in(wen),
    .wmask_in({46{1'b1}}),
    .rclk(clk),
    .wclk(clk)
  );

endmodule
