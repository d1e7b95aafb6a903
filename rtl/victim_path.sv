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
  output logic         beat_error,
  output logic [15:0]  corrected_lanes,
  output logic [4:0]   corrected_line
);

  localparam int GROUPS = 8;
  localparam int LANES = 16;

  logic [LANES-1:0][42:0] lane_code;
  logic [LANES-1:0][45:0] lane_word;
  logic [GROUPS-1:0] group_write_enable;
  logic [GROUPS-1:0][4:0] group_write_line;
  logic [1:0][GROUPS-1:0] group_read;
  logic [GROUPS-1:0][4:0] group_drain_line;
  logic [GROUPS-1:0] group_uncorrectable;
  logic [GROUPS-1:0] group_corrected;
  logic low_lanes_out;
  logic high_lanes_out;
  logic [1:0][GROUPS-1:0] corrected_q;
  logic [4:0] high_line_q;
  logic [4:0] corrected_line_q;
  logic drain_granted_q;
  logic first_beat_q;
  logic second_beat_q;
  logic inject_now;

  // Lanes k and k+8 form group k. Each group has its own clock gate for its
  // capture registers and its own copies of the write and drain controls, so
  // every macro control comes from a register next to the group.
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

    assign group_write_enable[group] = write_enable_q;
    assign group_write_line[group] = write_line_q;

    // encode {dirty, data}, one cycle after capture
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
      .code(lane_code[group+GROUPS])
    );

    if (group == 0) begin : g_inject
      assign inject_now = write_enable_q;
      assign lane_code[group] = low_code ^ {41'd0, inject_now && inject_flips[1], inject_used};
    end else begin : g_plain
      assign lane_code[group] = low_code;
    end

    // drain, low lane in the cycle after the grant and high lane after that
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

    assign group_read[0][group] = read_low_q;
    assign group_read[1][group] = read_high_q;
    assign group_drain_line[group] = drain_line_q;

    // One decoder serves both lanes of the group, because their beats leave
    // in different cycles. The select is registered, so the multiplexer adds
    // only its data delay to the correction path.
    assign read_code = select_high_q ? lane_word[group+GROUPS][42:0] : lane_word[group][42:0];

    secded_decode #(
      .DATA_WIDTH(36)
    ) u_decode (
      .code(read_code),
      .data({dirty, beat_data[32*group +: 32]}),
      .corrected(group_corrected[group]),
      .uncorrectable(group_uncorrectable[group])
    );

    // corrected flags, registered next to the group under the lane they came from
    if (group == 0) begin : g_line_timing
      assign low_lanes_out = read_high_q;
      assign high_lanes_out = select_high_q;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        corrected_q[0][group] <= 1'b0;
        corrected_q[1][group] <= 1'b0;
      end else begin
        corrected_q[0][group] <= read_high_q && group_corrected[group];
        corrected_q[1][group] <= select_high_q && group_corrected[group];
      end
    end

    assign beat_strb[4*group +: 4] = group_uncorrectable[group] ? 4'd0 : dirty;
  end

  // lane j is in group j mod 8 and leaves in beat j / 8
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int GROUP = lane % GROUPS;
    localparam int BEAT = lane / GROUPS;

    sram_1r1w_32x46 u_victim_lane (
      .clk(clk),
      .test_enable(test_enable),
      .ren(group_read[BEAT][GROUP]),
      .raddr(group_drain_line[GROUP]),
      .rdata(lane_word[lane]),
      .wen(group_write_enable[GROUP]),
      .waddr(group_write_line[GROUP]),
      .wdata({3'd0, lane_code[lane]})
    );
  end

  assign inject_used = inject_now && (inject_flips != 2'd0);

  // buffer line of the flags
  // A drain granted while the low lanes are read out loads the next line, so the line is
  // kept for the high lanes.
  always_ff @(posedge clk) begin
    if (low_lanes_out) begin
      high_line_q <= group_drain_line[0];
    end
  end

  always_ff @(posedge clk) begin
    corrected_line_q <= high_lanes_out ? high_line_q : group_drain_line[0];
  end

  assign corrected_lanes = {corrected_q[1], corrected_q[0]};
  assign corrected_line = corrected_line_q;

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
  assign beat_error = beat_valid && (|group_uncorrectable);

endmodule
