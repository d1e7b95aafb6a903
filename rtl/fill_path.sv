module fill_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         wr_valid,
  input  logic [4:0]   wr_line,
  input  logic         wr_beat,
  input  logic [255:0] wr_data,
  input  logic [1:0]   inject_flips,
  output logic         inject_used,
  input  logic         rd_valid,
  input  logic [4:0]   rd_line,
  output logic         line_valid,
  output logic [511:0] line_data,
  output logic         line_error,
  output logic         line_corrected
);

  localparam int GROUPS = 8;
  localparam int LANES = 16;

  logic [LANES-1:0] lane_corrected;
  logic [LANES-1:0] lane_uncorrectable;
  logic read_issued_q;
  logic line_valid_q;
  logic inject_now;

  // error injection on lane 0, first beat only
  assign inject_now = wr_valid && !wr_beat;
  assign inject_used = inject_now && (inject_flips != 2'd0);

  // Lanes k (low) and k+8 (high) form group k and share its encoder and its
  // read control copy, so every macro control comes from a register next to
  // the group.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [38:0] code;
    logic [38:0] write_code;
    logic [45:0] low_word;
    logic [45:0] high_word;
    logic read_enable_q;
    logic [4:0] read_line_q;

    secded_encode #(
      .DATA_WIDTH(32)
    ) u_encode (
      .data(wr_data[32*group +: 32]),
      .code(code)
    );

    if (group == 0) begin : g_inject
      assign write_code = code ^ {37'd0, inject_now && inject_flips[1], inject_used};
    end else begin : g_plain
      assign write_code = code;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_enable_q <= 1'b0;
      end else begin
        read_enable_q <= rd_valid;
      end
    end

    always_ff @(posedge clk) begin
      read_line_q <= rd_line;
    end

    sram_1r1w_32x46 u_fill_lane_low (
      .clk(clk),
      .ren(read_enable_q),
      .raddr(read_line_q),
      .rdata(low_word),
      .wen(wr_valid && !wr_beat),
      .waddr(wr_line),
      .wdata({7'd0, write_code})
    );

    sram_1r1w_32x46 u_fill_lane_high (
      .clk(clk),
      .ren(read_enable_q),
      .raddr(read_line_q),
      .rdata(high_word),
      .wen(wr_valid && wr_beat),
      .waddr(wr_line),
      .wdata({7'd0, write_code})
    );

    secded_decode #(
      .DATA_WIDTH(32)
    ) u_decode_low (
      .code(low_word[38:0]),
      .data(line_data[32*group +: 32]),
      .corrected(lane_corrected[group]),
      .uncorrectable(lane_uncorrectable[group])
    );

    secded_decode #(
      .DATA_WIDTH(32)
    ) u_decode_high (
      .code(high_word[38:0]),
      .data(line_data[32*(group+GROUPS) +: 32]),
      .corrected(lane_corrected[group+GROUPS]),
      .uncorrectable(lane_uncorrectable[group+GROUPS])
    );
  end

  // line timing, two cycles after the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued_q <= 1'b0;
      line_valid_q <= 1'b0;
    end else begin
      read_issued_q <= rd_valid;
      line_valid_q <= read_issued_q;
    end
  end

  assign line_valid = line_valid_q;
  assign line_error = line_valid_q && (|lane_uncorrectable);
  assign line_corrected = line_valid_q && (|lane_corrected);

endmodule
