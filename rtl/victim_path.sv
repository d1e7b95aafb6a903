module victim_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         cap_valid,
  input  logic [4:0]   cap_line,
  input  logic [511:0] cap_data,
  input  logic [63:0]  cap_mask,
  input  logic [1:0]   inject_flips,
  output logic         inject_used,
  input  logic         dr_valid,
  input  logic [4:0]   dr_line,
  output logic         beat_valid,
  output logic         beat_last,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_strb,
  output logic         beat_error
);

  localparam int GROUPS = 8;

  logic [GROUPS-1:0] lane_uncorrectable;
  logic drain_granted_q;
  logic first_beat_q;
  logic second_beat_q;
  logic inject_now;

  // Lanes k (low) and k+8 (high) form group k. Each group has its own clock
  // gate for its capture registers and its own copies of the write and drain
  // controls, so every macro control comes from a register next to the group.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic capture_clk;
    logic [31:0] low_data_q;
    logic [31:0] high_data_q;
    logic [3:0] low_mask_q;
    logic [3:0] high_mask_q;
    logic [4:0] write_line_q;
    logic write_enable_q;
    logic [4:0] drain_line_q;
    logic read_low_q;
    logic read_high_q;
    logic select_high_q;
    logic [42:0] low_code;
    logic [42:0] high_code;
    logic [42:0] low_write;
    logic [45:0] low_word;
    logic [45:0] high_word;
    logic [42:0] read_code;
    logic [3:0] dirty;

    // capture, end of the transfer cycle
    clock_gate u_capture_gate (
      .clk(clk),
      .enable(cap_valid),
      .test_enable(test_enable),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      low_data_q <= cap_data[32*group +: 32];
      high_data_q <= cap_data[32*(group+GROUPS) +: 32];
      low_mask_q <= cap_mask[4*group +: 4];
      high_mask_q <= cap_mask[4*(group+GROUPS) +: 4];
      write_line_q <= cap_line;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_enable_q <= 1'b0;
      end else begin
        write_enable_q <= cap_valid;
      end
    end

    // encode and write, one cycle after capture
    secded_encode #(
      .DATA_WIDTH(36)
    ) u_encode_low (
      .data({low_mask_q, low_data_q}),
      .code(low_code)
    );

    secded_encode #(
      .DATA_WIDTH(36)
    ) u_encode_high (
      .data({high_mask_q, high_data_q}),
      .code(high_code)
    );

    if (group == 0) begin : g_inject
      assign inject_now = write_enable_q;
      assign low_write = low_code ^ {41'd0, inject_now && inject_flips[1], inject_used};
    end else begin : g_plain
      assign low_write = low_code;
    end

    // drain, low lanes in the cycle after the grant and high lanes after that
    always_ff @(posedge clk) begin
      if (rst) begin
        read_low_q <= 1'b0;
        read_high_q <= 1'b0;
        select_high_q <= 1'b0;
      end else begin
        read_low_q <= dr_valid;
        read_high_q <= read_low_q;
        select_high_q <= read_high_q;
      end
    end

    always_ff @(posedge clk) begin
      if (dr_valid) begin
        drain_line_q <= dr_line;
      end
    end

    sram_1r1w_32x46 u_victim_lane_low (
      .clk(clk),
      .ren(read_low_q),
      .raddr(drain_line_q),
      .rdata(low_word),
      .wen(write_enable_q),
      .waddr(write_line_q),
      .wdata({3'd0, low_write})
    );

    sram_1r1w_32x46 u_victim_lane_high (
      .clk(clk),
      .ren(read_high_q),
      .raddr(drain_line_q),
      .rdata(high_word),
      .wen(write_enable_q),
      .waddr(write_line_q),
      .wdata({3'd0, high_code})
    );

    // One decoder serves both lanes of the group, because their beats leave
    // in different cycles. The select is registered, so the multiplexer adds
    // only its data delay to the correction path.
    assign read_code = select_high_q ? high_word[42:0] : low_word[42:0];

    secded_decode #(
      .DATA_WIDTH(36)
    ) u_decode (
      .code(read_code),
      .data({dirty, beat_data[32*group +: 32]}),
      .corrected(),
      .uncorrectable(lane_uncorrectable[group])
    );

    assign beat_strb[4*group +: 4] = lane_uncorrectable[group] ? 4'd0 : dirty;
  end

  assign inject_used = inject_now && (inject_flips != 2'd0);

  // beat timing
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_granted_q <= 1'b0;
      first_beat_q <= 1'b0;
      second_beat_q <= 1'b0;
    end else begin
      drain_granted_q <= dr_valid;
      first_beat_q <= drain_granted_q;
      second_beat_q <= first_beat_q;
    end
  end

  assign beat_valid = first_beat_q || second_beat_q;
  assign beat_last = second_beat_q;
  assign beat_error = beat_valid && (|lane_uncorrectable);

endmodule
