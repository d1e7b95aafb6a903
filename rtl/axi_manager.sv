module axi_manager
  import mshr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  input  logic                  ar_push,
  input  logic [ENTRY_BITS-1:0] ar_push_entry,
  input  logic [LINE_BITS-1:0]  ar_push_line,
  input  logic [1:0]            ar_push_level,
  input  logic [3:0]            ar_push_user,
  output logic                  ar_accept,
  output logic                  ar_sent,
  output logic [ENTRY_BITS-1:0] ar_sent_id,
  output logic                  ar_holder_valid,
  output logic [1:0]            ar_holder_level,
  output logic [LEVELS-1:0]     ar_queued_levels,

  output logic                  r_valid,
  output logic [ENTRY_BITS-1:0] r_id,
  output logic [255:0]          r_data,
  output logic                  r_error,
  output logic                  r_last,

  input  logic                  drain_valid,
  input  logic [ENTRY_BITS-1:0] drain_entry,
  input  logic [LINE_BITS-1:0]  drain_line,
  input  logic [1:0]            drain_level,
  input  logic [3:0]            drain_user,
  input  logic                  beat_valid,
  input  logic                  beat_last,
  input  logic [255:0]          beat_data,
  input  logic [31:0]           beat_strb,
  input  logic                  beat_error,
  output logic                  lane_error_valid,
  output logic [ENTRY_BITS-1:0] lane_error_entry,
  output logic                  w_accept,
  output logic                  w_holder_valid,
  output logic [1:0]            w_holder_level,
  output logic [LEVELS-1:0]     w_queued_levels,

  output logic                  b_valid,
  output logic [ENTRY_BITS-1:0] b_id,
  output logic                  b_error,

  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  output logic [4:0]            axi_arid,
  output logic [43:0]           axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  output logic                  axi_arlock,
  output logic [3:0]            axi_arcache,
  output logic [2:0]            axi_arprot,
  output logic [3:0]            axi_arqos,
  output logic [3:0]            axi_aruser,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,
  input  logic [4:0]            axi_rid,
  input  logic [255:0]          axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,
  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [4:0]            axi_awid,
  output logic [43:0]           axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,
  output logic                  axi_awlock,
  output logic [3:0]            axi_awcache,
  output logic [2:0]            axi_awprot,
  output logic [3:0]            axi_awqos,
  output logic [3:0]            axi_awuser,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  output logic [255:0]          axi_wdata,
  output logic [31:0]           axi_wstrb,
  output logic                  axi_wlast,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,
  input  logic [4:0]            axi_bid,
  input  logic [1:0]            axi_bresp
);

  localparam int REQUEST_BITS = LINE_BITS + ENTRY_BITS + 4 + 2;
  localparam int BEAT_BITS = 256 + 32 + 2 + 1;

  // both response channels are always drained once out of reset
  logic fabric_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fabric_ready <= 1'b0;
    end else begin
      fabric_ready <= 1'b1;
    end
  end

  assign axi_rready = fabric_ready;
  assign axi_bready = fabric_ready;

  // fixed burst fields
  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;
  assign axi_awlen = 8'd1;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_awlock = 1'b0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;

  // read address
  logic [REQUEST_BITS-1:0] ar_out;
  logic [LINE_BITS-1:0] ar_line;
  logic [1:0] ar_qos;
  logic unused_ar_next_valid;
  logic [REQUEST_BITS-1:0] unused_ar_next_data;
  logic unused_ar_load;
  logic ar_held;
  logic [1:0] ar_stored_valid;
  logic [1:0][REQUEST_BITS-1:0] ar_stored;

  output_queue #(
    .WIDTH(REQUEST_BITS),
    .DEPTH(2),
    .CONTROL_BITS(2)
  ) ar_queue (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .push_valid(ar_push),
    .push_data({ar_push_line, ar_push_entry, ar_push_user, ~ar_push_level}),
    .load_allow(1'b1),
    .next_valid(unused_ar_next_valid),
    .next_data(unused_ar_next_data),
    .load(unused_ar_load),
    .out_ready(axi_arready),
    .out_valid(axi_arvalid),
    .out_held(ar_held),
    .out_data(ar_out),
    .stored_valid(ar_stored_valid),
    .stored_data(ar_stored)
  );

  assign {ar_line, axi_arid, axi_aruser, ar_qos} = ar_out;
  assign axi_araddr = {ar_line, 6'b0};
  assign axi_arqos = {2'b00, ar_qos};
  assign ar_accept = ar_held && axi_arready;
  assign ar_holder_valid = ar_held;
  assign ar_holder_level = ~ar_qos;

  // read address transfers, registered for the MSHR table
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_sent <= 1'b0;
    end else begin
      ar_sent <= ar_accept;
    end
  end

  always_ff @(posedge clk) begin
    ar_sent_id <= axi_arid;
  end

  // requests held in the queue behind the one at the port still wait for the channel
  always_comb begin
    ar_queued_levels = '0;
    for (int index = 0; index < 2; index++) begin
      if (ar_stored_valid[index]) begin
        ar_queued_levels[~ar_stored[index][1:0]] = 1'b1;
      end
    end
  end

  // read data register
  logic r_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= axi_rvalid && fabric_ready;
    end
  end

  clock_gate r_gate (
    .clk(clk),
    .enable(axi_rvalid),
    .test_enable(test_enable),
    .gated_clk(r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_id <= axi_rid;
    r_data <= axi_rdata;
    r_error <= axi_rresp != 2'b00;
    r_last <= axi_rlast;
  end

  // drain pipeline from the cycle after the grant, aligned with the victim path's beats
  logic [1:0] drain_stage_valid;
  logic [1:0][ENTRY_BITS-1:0] drain_stage_entry;
  logic [1:0][1:0] drain_stage_level;
  logic [ENTRY_BITS-1:0] beat_entry;
  logic [1:0] beat_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_stage_valid <= '0;
    end else begin
      drain_stage_valid <= {drain_stage_valid[0], drain_valid};
    end
  end

  always_ff @(posedge clk) begin
    drain_stage_entry <= {drain_stage_entry[0], drain_entry};
    drain_stage_level <= {drain_stage_level[0], drain_level};
  end

  assign beat_entry = beat_last ? drain_stage_entry[1] : drain_stage_entry[0];
  assign beat_level = beat_last ? drain_stage_level[1] : drain_stage_level[0];
  // the flag is needed only at the response, so the late decode is registered first
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_error_valid <= 1'b0;
    end else begin
      lane_error_valid <= beat_valid && beat_error;
    end
  end

  always_ff @(posedge clk) begin
    lane_error_entry <= beat_entry;
  end

  always_ff @(posedge clk) begin
    assert (rst !== 1'b0 || !beat_valid || (beat_last ? drain_stage_valid[1] : drain_stage_valid[0]));
  end

  // write address and data, with a first beat leaving only together with its address
  logic [REQUEST_BITS-1:0] aw_out;
  logic [LINE_BITS-1:0] aw_line;
  logic [1:0] aw_qos;
  logic aw_next_valid;
  logic [REQUEST_BITS-1:0] unused_aw_next_data;
  logic unused_aw_load;
  logic [BEAT_BITS-1:0] w_out;
  logic w_next_valid;
  logic [BEAT_BITS-1:0] w_next_data;
  logic [BEAT_BITS-2:0] unused_w_next_beat;
  logic w_next_last;
  logic w_next_first;
  logic w_load;
  logic aw_free;
  logic aw_held;
  logic w_held;
  logic [1:0] aw_stored_valid;
  logic [1:0][REQUEST_BITS-1:0] aw_stored;
  logic [3:0] w_stored_valid;
  logic [3:0][BEAT_BITS-1:0] w_stored;

  assign {unused_w_next_beat, w_next_last} = w_next_data;
  assign w_next_first = !w_next_last;
  assign aw_free = !aw_held || axi_awready;

  output_queue #(
    .WIDTH(REQUEST_BITS),
    .DEPTH(2),
    .CONTROL_BITS(2)
  ) aw_queue (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .push_valid(drain_valid),
    .push_data({drain_line, drain_entry, drain_user, ~drain_level}),
    .load_allow(w_load && w_next_first),
    .next_valid(aw_next_valid),
    .next_data(unused_aw_next_data),
    .load(unused_aw_load),
    .out_ready(axi_awready),
    .out_valid(axi_awvalid),
    .out_held(aw_held),
    .out_data(aw_out),
    .stored_valid(aw_stored_valid),
    .stored_data(aw_stored)
  );

  output_queue #(
    .WIDTH(BEAT_BITS),
    .DEPTH(4),
    .CONTROL_BITS(1)
  ) w_queue (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .push_valid(beat_valid),
    .push_data({beat_data, beat_strb, beat_level, beat_last}),
    .load_allow(!w_next_first || aw_free),
    .next_valid(w_next_valid),
    .next_data(w_next_data),
    .load(w_load),
    .out_ready(axi_wready),
    .out_valid(axi_wvalid),
    .out_held(w_held),
    .out_data(w_out),
    .stored_valid(w_stored_valid),
    .stored_data(w_stored)
  );

  always_ff @(posedge clk) begin
    assert (rst !== 1'b0 || !w_next_valid || !w_next_first || aw_next_valid);
  end

  assign {aw_line, axi_awid, axi_awuser, aw_qos} = aw_out;
  assign axi_awaddr = {aw_line, 6'b0};
  assign axi_awqos = {2'b00, aw_qos};
  assign {axi_wdata, axi_wstrb, w_holder_level, axi_wlast} = w_out;
  assign w_accept = w_held && axi_wready;
  assign w_holder_valid = w_held;

  always_comb begin
    w_queued_levels = '0;
    for (int index = 0; index < 2; index++) begin
      if (aw_stored_valid[index]) begin
        w_queued_levels[~aw_stored[index][1:0]] = 1'b1;
      end
    end
    for (int index = 0; index < 4; index++) begin
      if (w_stored_valid[index]) begin
        w_queued_levels[w_stored[index][2:1]] = 1'b1;
      end
    end
  end

  // write response register
  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= axi_bvalid && fabric_ready;
    end
  end

  always_ff @(posedge clk) begin
    b_id <= axi_bid;
    b_error <= axi_bresp != 2'b00;
  end

endmodule
