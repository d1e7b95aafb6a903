module sram_1r1w_32x46 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata
);

  // Each clock pin of the macro is gated by its own enable, so that the macro sees an
  // edge only in a cycle that reads or writes it. The macro reads and writes only with
  // its enable high and holds its read data otherwise, so the gates change no stored
  // or read value. Scan shift opens both gates through test_enable.
  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(ren),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  clock_gate u_write_gate (
    .clk(clk),
    .enable(wen),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  fakeregfile_32x46 u_macro (
    .rdata_out(rdata),
    .raddr_in(raddr),
    .ren_in(ren),
    .wdata_in(wdata),
    .waddr_in(waddr),
    .wen_in(wen),
    .wmask_in({46{1'b1}}),
    .rclk(read_clk),
    .wclk(write_clk)
  );

endmodule
