module fill_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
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
  output logic         line_corrected,
  output logic [15:0]  corrected_lanes,
  output logic [4:0]   corrected_line
);

  localparam int GROUPS = 8;
  localparam int LANES = 16;

  logic [GROUPS-1:0][38:0] group_code;
  logic [GROUPS-1:0] group_read_enable;
  logic [GROUPS-1:0][4:0] group_read_line;
  logic [LANES-1:0] lane_corrected;
  logic [LANES-1:0] lane_uncorrectable;
  logic read_issued_q;
  logic line_valid_q;
  logic inject_now;
  logic [GROUPS-1:0] group_read_done;
  logic [4:0] done_line_q;
  logic [4:0] corrected_line_q;
  logic [LANES-1:0] corrected_q;

  // error injection on lane 0, first beat only
  assign inject_now = wr_valid && !wr_beat;
  assign inject_used = inject_now && (inject_flips != 2'd0);

  // Lanes k and k+8 form group k and share its encoder and its read control
  // copy, so every macro control comes from a register next to the group.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [38:0] code;
    logic read_enable_q;
    logic [4:0] read_line_q;
    logic read_done_q;

    secded_encode #(
      .DATA_WIDTH(32)
    ) u_encode (
      .data(wr_data[32*group +: 32]),
      .code(code)
    );

    if (group == 0) begin : g_inject
      assign group_code[group] = code ^ {37'd0, inject_now && inject_flips[1], inject_used};
    end else begin : g_plain
      assign group_code[group] = code;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_enable_q <= 1'b0;
        read_done_q <= 1'b0;
      end else begin
        read_enable_q <= rd_valid;
        read_done_q <= read_enable_q;
      end
    end

    always_ff @(posedge clk) begin
      read_line_q <= rd_line;
    end

    assign group_read_enable[group] = read_enable_q;
    assign group_read_line[group] = read_line_q;
    assign group_read_done[group] = read_done_q;
  end

  // lane j is in group j mod 8 and is written by beat j / 8
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int GROUP = lane % GROUPS;
    localparam logic BEAT = lane >= GROUPS;

    logic [45:0] word;

    sram_1r1w_32x46 u_fill_lane (
      .clk(clk),
      .test_enable(test_enable),
      .ren(group_read_enable[GROUP]),
      .raddr(group_read_line[GROUP]),
      .rdata(word),
      .wen(wr_valid && wr_beat == BEAT),
      .waddr(wr_line),
      .wdata({7'd0, group_code[GROUP]})
    );

    secded_decode #(
      .DATA_WIDTH(32)
    ) u_decode (
      .code(word[38:0]),
      .data(line_data[32*lane +: 32]),
      .corrected(lane_corrected[lane]),
      .uncorrectable(lane_uncorrectable[lane])
    );

    // corrected flag, registered next to the lane
    always_ff @(posedge clk) begin
      if (rst) begin
        corrected_q[lane] <= 1'b0;
      end else begin
        corrected_q[lane] <= group_read_done[GROUP] && lane_corrected[lane];
      end
    end
  end

  // buffer line of the flags
  always_ff @(posedge clk) begin
    done_line_q <= group_read_line[0];
    corrected_line_q <= done_line_q;
  end

  assign corrected_lanes = corrected_q;
  assign corrected_line = corrected_line_q;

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
