module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic meta_q;
  logic sync_q;
  logic rst_q;

  // No flop here has a reset of its own, so rst is unknown until the third
  // edge with rst_n_in low.
  always_ff @(posedge clk) begin
    meta_q <= rst_n_in;
    sync_q <= meta_q;
    rst_q <= !sync_q;
  end

  assign rst = rst_q;

endmodule
