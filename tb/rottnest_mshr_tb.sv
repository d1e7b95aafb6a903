`timescale 1ns/1ps

module rottnest_mshr_tb;
  import mshr_tb_pkg::*;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;

  logic slc_miss_valid;
  logic [3:0] slc_miss_ready;
  logic [43:6] slc_miss_addr;
  logic [1:0] slc_miss_level;
  logic [3:0] slc_miss_req_id;
  logic [9:0] slc_miss_tag;
  logic [3:0] slc_miss_way;
  logic [1:0] slc_miss_kind;
  logic [5:0] slc_miss_offset;
  logic slc_fill_valid;
  logic slc_fill_ready;
  logic slc_fill_replay;
  logic [511:0] slc_fill_data;
  logic [43:6] slc_fill_addr;
  logic [1:0] slc_fill_level;
  logic [3:0] slc_fill_way;
  logic [1:0] slc_fill_error;
  logic [3:0] slc_fill_target_valid;
  logic [15:0] slc_fill_target_req_id;
  logic [39:0] slc_fill_target_tag;
  logic [7:0] slc_fill_target_kind;
  logic [23:0] slc_fill_target_offset;
  logic slc_victim_valid;
  logic [3:0] slc_victim_ready;
  logic [43:6] slc_victim_addr;
  logic [1:0] slc_victim_level;
  logic [3:0] slc_victim_req_id;
  logic [511:0] slc_victim_data;
  logic [63:0] slc_victim_mask;

  logic axi_arvalid;
  logic axi_arready;
  logic [4:0] axi_arid;
  logic [43:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arlock;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic [3:0] axi_arqos;
  logic [3:0] axi_aruser;
  logic axi_rvalid;
  logic axi_rready;
  logic [4:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_awvalid;
  logic axi_awready;
  logic [4:0] axi_awid;
  logic [43:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awlock;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic [3:0] axi_awqos;
  logic [3:0] axi_awuser;
  logic axi_wvalid;
  logic axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [4:0] axi_bid;
  logic [1:0] axi_bresp;

  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  longint cycle;
  longint ring_cycle;
  int core_low_edges;
  int core_high_edges;
  bit core_reset_acted;
  int ring_low_edges;
  int ring_high_edges;
  bit ring_reset_acted;
  logic core_held;
  logic core_first;
  logic core_live;
  logic ring_held;
  logic ring_live;

  string test_name;
  int seed;
  real period_ns;
  int errors;
  longint watchdog_cycles;
  bit finishing;

  rottnest_mshr dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .slc_miss_valid(slc_miss_valid),
    .slc_miss_ready(slc_miss_ready),
    .slc_miss_addr(slc_miss_addr),
    .slc_miss_level(slc_miss_level),
    .slc_miss_req_id(slc_miss_req_id),
    .slc_miss_tag(slc_miss_tag),
    .slc_miss_way(slc_miss_way),
    .slc_miss_kind(slc_miss_kind),
    .slc_miss_offset(slc_miss_offset),
    .slc_fill_valid(slc_fill_valid),
    .slc_fill_ready(slc_fill_ready),
    .slc_fill_replay(slc_fill_replay),
    .slc_fill_data(slc_fill_data),
    .slc_fill_addr(slc_fill_addr),
    .slc_fill_level(slc_fill_level),
    .slc_fill_way(slc_fill_way),
    .slc_fill_error(slc_fill_error),
    .slc_fill_target_valid(slc_fill_target_valid),
    .slc_fill_target_req_id(slc_fill_target_req_id),
    .slc_fill_target_tag(slc_fill_target_tag),
    .slc_fill_target_kind(slc_fill_target_kind),
    .slc_fill_target_offset(slc_fill_target_offset),
    .slc_victim_valid(slc_victim_valid),
    .slc_victim_ready(slc_victim_ready),
    .slc_victim_addr(slc_victim_addr),
    .slc_victim_level(slc_victim_level),
    .slc_victim_req_id(slc_victim_req_id),
    .slc_victim_data(slc_victim_data),
    .slc_victim_mask(slc_victim_mask),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arlock(axi_arlock),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_arqos(axi_arqos),
    .axi_aruser(axi_aruser),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awlock(axi_awlock),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_awqos(axi_awqos),
    .axi_awuser(axi_awuser),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  slice_driver u_slice (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .slc_miss_valid(slc_miss_valid),
    .slc_miss_ready(slc_miss_ready),
    .slc_miss_addr(slc_miss_addr),
    .slc_miss_level(slc_miss_level),
    .slc_miss_req_id(slc_miss_req_id),
    .slc_miss_tag(slc_miss_tag),
    .slc_miss_way(slc_miss_way),
    .slc_miss_kind(slc_miss_kind),
    .slc_miss_offset(slc_miss_offset),
    .slc_fill_valid(slc_fill_valid),
    .slc_fill_ready(slc_fill_ready),
    .slc_fill_replay(slc_fill_replay),
    .slc_fill_addr(slc_fill_addr),
    .slc_fill_target_valid(slc_fill_target_valid),
    .slc_fill_target_tag(slc_fill_target_tag),
    .slc_fill_error(slc_fill_error),
    .slc_victim_valid(slc_victim_valid),
    .slc_victim_ready(slc_victim_ready),
    .slc_victim_addr(slc_victim_addr),
    .slc_victim_level(slc_victim_level),
    .slc_victim_req_id(slc_victim_req_id),
    .slc_victim_data(slc_victim_data),
    .slc_victim_mask(slc_victim_mask)
  );

  axi_memory u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp)
  );

  port_monitor u_monitor (
    .clk(clk),
    .cycle(cycle),
    .core_held(core_held),
    .core_first(core_first),
    .core_live(core_live),
    .ring_clk(ring_clk),
    .ring_held(ring_held),
    .slc_miss_ready(slc_miss_ready),
    .slc_fill_valid(slc_fill_valid),
    .slc_fill_ready(slc_fill_ready),
    .slc_fill_replay(slc_fill_replay),
    .slc_fill_data(slc_fill_data),
    .slc_fill_addr(slc_fill_addr),
    .slc_fill_level(slc_fill_level),
    .slc_fill_way(slc_fill_way),
    .slc_fill_error(slc_fill_error),
    .slc_fill_target_valid(slc_fill_target_valid),
    .slc_fill_target_req_id(slc_fill_target_req_id),
    .slc_fill_target_tag(slc_fill_target_tag),
    .slc_fill_target_kind(slc_fill_target_kind),
    .slc_fill_target_offset(slc_fill_target_offset),
    .slc_victim_ready(slc_victim_ready),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arlock(axi_arlock),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_arqos(axi_arqos),
    .axi_aruser(axi_aruser),
    .axi_rready(axi_rready),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awlock(axi_awlock),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_awqos(axi_awqos),
    .axi_awuser(axi_awuser),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bready(axi_bready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  mshr_ref_model u_model (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .core_live(core_live),
    .slc_miss_valid(slc_miss_valid),
    .slc_miss_ready(slc_miss_ready),
    .slc_miss_addr(slc_miss_addr),
    .slc_miss_level(slc_miss_level),
    .slc_miss_req_id(slc_miss_req_id),
    .slc_miss_tag(slc_miss_tag),
    .slc_miss_way(slc_miss_way),
    .slc_miss_kind(slc_miss_kind),
    .slc_miss_offset(slc_miss_offset),
    .slc_fill_valid(slc_fill_valid),
    .slc_fill_ready(slc_fill_ready),
    .slc_fill_replay(slc_fill_replay),
    .slc_fill_data(slc_fill_data),
    .slc_fill_addr(slc_fill_addr),
    .slc_fill_level(slc_fill_level),
    .slc_fill_way(slc_fill_way),
    .slc_fill_error(slc_fill_error),
    .slc_fill_target_valid(slc_fill_target_valid),
    .slc_fill_target_req_id(slc_fill_target_req_id),
    .slc_fill_target_tag(slc_fill_target_tag),
    .slc_fill_target_kind(slc_fill_target_kind),
    .slc_fill_target_offset(slc_fill_target_offset),
    .slc_victim_valid(slc_victim_valid),
    .slc_victim_ready(slc_victim_ready),
    .slc_victim_addr(slc_victim_addr),
    .slc_victim_level(slc_victim_level),
    .slc_victim_req_id(slc_victim_req_id),
    .slc_victim_data(slc_victim_data),
    .slc_victim_mask(slc_victim_mask),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arqos(axi_arqos),
    .axi_aruser(axi_aruser),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awqos(axi_awqos),
    .axi_awuser(axi_awuser),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp)
  );

  ring_master u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_cycle(ring_cycle),
    .cycle(cycle),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // clocks
  initial begin
    int high_ps;
    int low_ps;
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.901;
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1;
      #(high_ps * 1ps);
      clk = 0;
    end
  end

  // the ring clock starts off the core clock's edges, as the two are unrelated
  initial begin
    ring_clk = 0;
    #1.37ns;
    forever begin
      #2.5ns;
      ring_clk = 1;
      #2.5ns;
      ring_clk = 0;
    end
  end

  // edges counted in each reset phase
  initial begin
    cycle = 0;
    ring_cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_reset_acted = 0;
    ring_low_edges = 0;
    ring_high_edges = 0;
    ring_reset_acted = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
      core_reset_acted <= core_low_edges + 1 >= 4;
    end else begin
      core_high_edges <= core_high_edges + 1;
      core_low_edges <= 0;
    end
    if (watchdog_cycles > 0 && cycle > watchdog_cycles && !finishing) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      finish_run(0);
    end
    if (total_errors() >= 40 && !finishing) begin
      $display("INFO too many failures, run stopped");
      finish_run(0);
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n) begin
      ring_low_edges <= ring_low_edges + 1;
      ring_high_edges <= 0;
      ring_reset_acted <= ring_low_edges + 1 >= 4;
    end else begin
      ring_high_edges <= ring_high_edges + 1;
      ring_low_edges <= 0;
    end
  end

  // outputs are judged only once a reset of at least four edges has acted
  assign core_held = (!rst_n && core_low_edges + 1 >= 5) || (rst_n && core_reset_acted && core_high_edges + 1 <= 4);
  assign core_first = rst_n && core_reset_acted && core_high_edges + 1 == 5;
  assign core_live = rst_n && core_reset_acted && core_high_edges + 1 >= 5;
  assign ring_held = (!ring_rst_n && ring_low_edges + 1 >= 5) || (ring_rst_n && ring_reset_acted && ring_high_edges + 1 <= 4);
  assign ring_live = ring_rst_n && ring_reset_acted && ring_high_edges + 1 >= 5;

  // digest of the transfers at the ports, for telling runs apart
  longint unsigned traffic_digest = 64'hCBF2_9CE4_8422_2325;
  longint transfers = 0;

  function automatic void add_transfer(int channel, logic [511:0] payload, int words);
    traffic_digest = fold(traffic_digest, {32'(channel), 32'(cycle)});
    for (int word = 0; word < words; word++)
      traffic_digest = fold(traffic_digest, payload[64*word +: 64]);
    transfers++;
  endfunction

  always @(posedge clk) begin
    logic [255:0] written;
    if (core_live) begin
      if (slc_miss_valid && slc_miss_ready[slc_miss_level])
        add_transfer(0, {slc_miss_addr, slc_miss_level, slc_miss_tag}, 1);
      if (slc_victim_valid && slc_victim_ready[slc_victim_level]) begin
        add_transfer(1, {slc_victim_mask, slc_victim_addr, slc_victim_level}, 2);
        add_transfer(2, slc_victim_data, 8);
      end
      if (slc_fill_valid && slc_fill_ready)
        add_transfer(3, {slc_fill_target_valid, slc_fill_error, slc_fill_replay, slc_fill_addr}, 1);
      if (axi_arvalid && axi_arready)
        add_transfer(4, {axi_arqos, axi_arid, axi_araddr}, 1);
      if (axi_rvalid && axi_rready)
        add_transfer(5, {axi_rresp, axi_rid, axi_rdata}, 5);
      if (axi_awvalid && axi_awready)
        add_transfer(6, {axi_awqos, axi_awid, axi_awaddr}, 1);
      if (axi_wvalid && axi_wready) begin
        written = 256'(byte_mask_bits({32'd0, axi_wstrb}));
        add_transfer(7, {axi_wstrb, axi_wdata & written}, 5);
      end
      if (axi_bvalid && axi_bready)
        add_transfer(8, {axi_bresp, axi_bid}, 1);
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + u_model.errors + u_monitor.errors + u_ring.errors;
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // waiting ends just after a falling edge, once the driver has chosen the cycle's requests
  task automatic step();
    @(negedge clk);
    #10ps;
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      step();
  endtask

  task automatic wait_core_live();
    while (!core_live)
      step();
  endtask

  task automatic wait_ring_live();
    while (!ring_live)
      @(negedge ring_clk);
  endtask

  function automatic int in_flight();
    return u_slice.queued() + u_model.in_flight;
  endfunction

  task automatic wait_quiet(int limit, string what);
    int waited;
    waited = 0;
    while (in_flight() != 0 && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: %0d requests still in flight after %0d cycles", what, in_flight(), limit));
  endtask

  task automatic wait_accepted(int serial, int limit, string what);
    int waited;
    waited = 0;
    while (u_slice.misses[serial].accepted < 0 && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: miss not taken in %0d cycles", what, limit));
  endtask

  task automatic wait_answered(int serial, int limit, string what);
    int waited;
    waited = 0;
    while (u_slice.misses[serial].answered < 0 && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: miss not answered in %0d cycles", what, limit));
  endtask

  task automatic wait_victim_taken(int serial, int limit, string what);
    int waited;
    waited = 0;
    while (u_slice.victims[serial].accepted < 0 && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: victim not taken in %0d cycles", what, limit));
  endtask

  task automatic wait_read_issued(line_t line, int limit, string what);
    int waited;
    waited = 0;
    while (!u_model.line_mshr.exists(line) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: no AR for line %h in %0d cycles", what, line, limit));
  endtask

  task automatic wait_fill_shown(line_t line, int limit, string what);
    int waited;
    waited = 0;
    while (!(slc_fill_valid === 1'b1 && slc_fill_replay === 1'b0 && slc_fill_addr === line) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: fill of line %h not shown in %0d cycles", what, line, limit));
  endtask

  // lines of a test group, scrambled so that high address bits differ too
  function automatic line_t test_line(int group, int index);
    return line_t'({8'(group), 30'(index)}) ^ 38'h15_A5C3_3C5A;
  endfunction

  // a pool with near neighbours: every fourth line differs from another in one address bit
  function automatic void make_pool(int group, int count);
    u_slice.pool.delete();
    for (int index = 0; index < count; index++)
      if (index % 4 == 3)
        u_slice.pool.push_back(test_line(group, index - 1) ^ (line_t'(1) << ((index * 7) % 38)));
      else
        u_slice.pool.push_back(test_line(group, index));
  endfunction

  // fabric behaviour
  function automatic void hold_reads(line_t line);
    u_memory.read_hold[line] = 1;
  endfunction

  function automatic void release_reads(line_t line);
    u_memory.read_hold.delete(line);
  endfunction

  function automatic void hold_writes(line_t line);
    u_memory.write_hold[line] = 1;
  endfunction

  function automatic void release_writes(line_t line);
    u_memory.write_hold.delete(line);
  endfunction

  function automatic void set_write_error(line_t line, logic [1:0] resp);
    u_memory.write_error[line] = resp;
    u_model.memory_write_error[line] = 1;
  endfunction

  function automatic void set_read_error(line_t line, int beat, logic [1:0] resp);
    u_memory.read_error[line] = resp;
    u_memory.read_error_beat[line] = beat;
  endfunction

  function automatic void fabric_ready(int percent);
    u_memory.ar_ready_percent = percent;
    u_memory.aw_ready_percent = percent;
    u_memory.w_ready_percent = percent;
    u_memory.r_valid_percent = percent;
  endfunction

  // ring registers
  task automatic ring_request(int kind, bit write, logic [7:0] address, logic [15:0] data, logic [15:0] header);
    u_ring.request_kind = kind;
    u_ring.request_write = write;
    u_ring.request_address = address;
    u_ring.request_data = data;
    u_ring.request_header = header;
    u_ring.done = 0;
    u_ring.request = 1;
    while (!u_ring.done)
      @(posedge ring_clk);
    step();
  endtask

  task automatic ring_access(bit write, logic [7:0] address, logic [15:0] data,
                             output logic [1:0] status, output logic [15:0] result);
    ring_request(u_ring.ACCESS, write, address, data, 16'h0);
    status = u_ring.status;
    result = u_ring.result;
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    ring_request(u_ring.ACCESS, 0, address, 16'h0, 16'h0);
    value = u_ring.result;
    check(u_ring.status == 0, $sformatf("read of register %h answered with status %0d", address, u_ring.status));
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] value);
    ring_request(u_ring.ACCESS, 1, address, value, 16'h0);
    check(u_ring.status == 0, $sformatf("write of register %h answered with status %0d", address, u_ring.status));
    check(u_ring.status != 0 || u_ring.result === value,
          $sformatf("write of register %h echoed %h, written %h", address, u_ring.result, value));
  endtask

  function automatic int slot_setting(logic [3:0] field);
    if (field == 0)
      return 1;
    if (field > ENTRIES)
      return ENTRIES;
    return int'(field);
  endfunction

  // the model allows the larger setting while the write crosses into the core
  task automatic set_write_slots(logic [15:0] value);
    logic [1:0] status;
    logic [15:0] echo;
    for (int level = 0; level < 4; level++)
      if (slot_setting(value[4*level +: 4]) > u_model.slots[level])
        u_model.slots[level] = slot_setting(value[4*level +: 4]);
    ring_access(1, 8'h12, value, status, echo);
    check(status == 0, $sformatf("WRITE_SLOTS write answered with status %0d", status));
    for (int level = 0; level < 4; level++)
      u_model.slots[level] = slot_setting(value[4*level +: 4]);
  endtask

  task automatic inject(bit victim, int flips);
    logic [15:0] value;
    value = victim ? 16'(flips << 2) : 16'(flips);
    ring_write(8'h13, value);
    if (victim)
      u_model.victim_inject = flips;
    else
      u_model.fill_inject = flips;
  endtask

  // the sticky error register against the model
  task automatic check_error_register(string what);
    logic [15:0] value;
    line_t line;
    line = u_model.error_line();
    ring_read(8'h14, value);
    check(value === u_model.error_status(), $sformatf("%s: ERR_STATUS %h, expected %h", what, value, u_model.error_status()));
    ring_read(8'h15, value);
    check(value === line[15:0], $sformatf("%s: ERR_ADDR0 %h, expected %h", what, value, line[15:0]));
    ring_read(8'h16, value);
    check(value === line[31:16], $sformatf("%s: ERR_ADDR1 %h, expected %h", what, value, line[31:16]));
    ring_read(8'h17, value);
    check(value === {10'd0, line[37:32]}, $sformatf("%s: ERR_ADDR2 %h, expected %h", what, value, line[37:32]));
    ring_read(8'h11, value);
    check(value[2] === u_model.sticky_valid, $sformatf("%s: STATUS %h, error_valid expected %0d", what, value, u_model.sticky_valid));
  endtask

  task automatic clear_error_register();
    ring_write(8'h14, 16'h0);
    u_model.error_register_cleared();
  endtask

  // the corrected-error report against the model, once every planted word has been read
  task automatic check_corrected(string what);
    logic [15:0] value;
    int waited;
    waited = 0;
    while (!u_model.corrections_settled() && waited < 1000) begin
      step();
      waited++;
    end
    check(waited < 1000, $sformatf("%s: planted flips not read in 1000 cycles", what));
    ring_read(8'h18, value);
    check(value === 16'(u_model.corrected_count[0]),
          $sformatf("%s: CORR_FILL %h, expected %h", what, value, 16'(u_model.corrected_count[0])));
    ring_read(8'h19, value);
    check(value === 16'(u_model.corrected_count[1]),
          $sformatf("%s: CORR_VICTIM %h, expected %h", what, value, 16'(u_model.corrected_count[1])));
    ring_read(8'h1A, value);
    check(u_model.first_matches(value), $sformatf("%s: CORR_FIRST %h, expected %s", what, value, u_model.first_expected()));
  endtask

  task automatic clear_corrected(logic [7:0] address, logic [15:0] data);
    check(u_model.corrections_settled(), $sformatf("bench: register %h cleared while planted flips wait to be read", address));
    ring_write(address, data);
    u_model.corrected_cleared(address);
  endtask

  // one fill read and one drain with a single flip each, one after the other
  task automatic plant_corrections(int group, bit fill, bit drain, string what);
    int serial;
    if (fill) begin
      inject(0, 1);
      serial = u_slice.send_miss(test_line(group, 0), 1);
      wait_answered(serial, 300, what);
    end
    if (drain) begin
      inject(1, 1);
      serial = u_slice.send_victim(test_line(group, 1), 2, 1);
      wait_victim_taken(serial, 50, what);
    end
    wait_quiet(300, what);
    check_corrected(what);
  endtask

  // idle-block latencies of a level-0 read, write, fill and replay
  task automatic calibrate();
    line_t line;
    int first;
    int second;
    u_model.calibrating = 1;
    first = u_slice.send_miss(test_line(60, 0), 0);
    wait_answered(first, 500, "calibration read");
    second = u_slice.send_victim(test_line(60, 1), 0, 1);
    wait_quiet(500, "calibration write");

    line = test_line(60, 2);
    hold_reads(line);
    first = u_slice.send_miss(line, 0);
    wait_read_issued(line, 200, "calibration replay");
    u_slice.fill_ready_hold = 1;
    release_reads(line);
    wait_fill_shown(line, 300, "calibration replay");
    second = u_slice.send_miss(line, 0);
    wait_accepted(second, 50, "calibration replay");
    wait_cycles(6);
    u_slice.fill_ready_hold = 0;
    wait_answered(second, 100, "calibration replay");
    check(u_slice.misses[second].replayed, "calibration: a miss taken after the fill was shown was not replayed");
    wait_quiet(200, "calibration replay");

    // a miss that finds the MSHR full and the park register taken is replayed at once
    line = test_line(60, 3);
    hold_reads(line);
    for (int index = 0; index < 5; index++)
      first = u_slice.send_miss(line, 0);
    wait_accepted(first, 50, "calibration replay at once");
    wait_cycles(5);
    second = u_slice.send_miss(line, 0);
    wait_answered(second, 50, "calibration replay at once");
    release_reads(line);
    wait_quiet(200, "calibration replay at once");

    // a level-3 victim held back by its level's single write slot inherits level 0 from a miss of its line
    set_write_slots(16'h1888);
    line = test_line(60, 4);
    hold_writes(line);
    first = u_slice.send_victim(line, 3, 1);
    wait_victim_taken(first, 50, "calibration inherited write");
    line = test_line(60, 5);
    second = u_slice.send_victim(line, 3, 1);
    wait_victim_taken(second, 50, "calibration inherited write");
    wait_cycles(10);
    first = u_slice.send_miss(line, 0);
    wait_answered(first, 200, "calibration inherited write");
    release_writes(test_line(60, 4));
    wait_quiet(200, "calibration inherited write");
    set_write_slots({4{4'(ENTRIES)}});
    u_model.calibrating = 0;
    $display("INFO idle latencies: read %0d, write %0d, inherited write %0d, fill %0d, replay %0d, replay at once %0d",
             u_model.idle_latency[0], u_model.idle_latency[1], u_model.idle_latency[2], u_model.idle_latency[3],
             u_model.idle_latency[4], u_model.idle_latency[5]);
  endtask

  `include "r1_victim_race.svh"
  `include "r2_merge_window.svh"
  `include "r2_fifth_miss.svh"
  `include "r3_inheritance.svh"
  `include "r4_last_entry.svh"
  `include "r4_last_target.svh"
  `include "r5_writeback_error.svh"
  `include "r6_short_core_reset.svh"
  `include "s1_fill_race.svh"
  `include "s2_stale_after_error.svh"
  `include "s3_park_full.svh"
  `include "s4_replay_latency.svh"
  `include "s5_inherited_slot.svh"
  `include "protocol_error.svh"
  `include "replayed_miss_level.svh"
  `include "model_victim_with_miss.svh"
  `include "model_back_to_back_merge.svh"
  `include "model_merge_in_grant_cycle.svh"
  `include "model_miss_at_fill_transfer.svh"
  `include "model_replay_register_full.svh"
  `include "counter_charges.svh"
  `include "blocked_levels.svh"
  `include "error_kinds.svh"
  `include "counter_high_half.svh"
  `include "marked_replay_level.svh"
  `include "stray_responses.svh"
  `include "corrected_clears.svh"
  `include "beats_before_address.svh"
  `include "beats_in_every_mshr.svh"
  `include "released_level_charge.svh"
`ifdef WHITE_BOX
  `include "corrected_white_box.svh"
  `include "handshake_words.svh"
`endif

  // runs
  real fill_interval;
  real writeback_interval;
  bit workload_measured;

  function automatic real interval(ref longint cycles[$], input int first, input int count);
    if (cycles.size() < first + count || count < 2)
      return -1.0;
    return real'(cycles[first + count - 1] - cycles[first]) / real'(count - 1);
  endfunction

  task automatic run_workload();
    int fills_before;
    int writebacks_before;
    longint start;
    // the read latency at which the idle pipeline holds exactly 4 x N misses at one fill every two cycles
    u_memory.read_latency_min = 2 * MSHRS - (u_model.idle_latency[0] + 1 + u_model.idle_latency[3]);
    u_memory.read_latency_max = u_memory.read_latency_min;
    $display("INFO workload read latency %0d cycles", u_memory.read_latency_min);
    u_memory.write_latency_min = 20;
    u_memory.write_latency_max = 20;
    fills_before = u_model.fill_cycles.size();
    writebacks_before = u_model.aw_cycles.size();
    start = cycle + 4;
    for (int index = 0; index < 1400; index++) begin
      while (cycle + 40 < start + 2 * index)
        step();
      void'(u_slice.send_miss(test_line(1, index), 2'(index % 4), start + 2 * index));
      void'(u_slice.send_victim(test_line(2, index), 2'((index + 1) % 4), 0, start + 2 * index));
    end
    wait_quiet(6000, "workload");
    fill_interval = interval(u_model.fill_cycles, fills_before + 200, 1100);
    writeback_interval = interval(u_model.aw_cycles, writebacks_before + 200, 1100);
    workload_measured = fill_interval > 0 && writeback_interval > 0;
    check(workload_measured, "workload: fewer than 1,300 fills or writebacks");
    $display("INFO workload: at most %0d misses in flight, %0d reads between AR and fill, a ready output low in %0d cycles",
             u_model.misses_in_flight_worst, u_model.mshrs_in_flight_worst, u_model.block_ready_low);
  endtask

  task automatic run_merge();
    r2_merge_window();
    r2_fifth_miss();
    r4_last_entry();
    r4_last_target();
    s1_fill_race();
    s3_park_full();
    model_back_to_back_merge();
    model_merge_in_grant_cycle();
    model_miss_at_fill_transfer();
    model_replay_register_full();
    blocked_for_replay_levels();
    blocked_for_entry_levels();
    marked_replay_level();
    wait_quiet(2000, "merge");
  endtask

  task automatic run_dependency();
    r1_victim_race();
    s5_inherited_slot();
    r3_inheritance();
    model_victim_with_miss();
    protocol_error();
    replayed_miss_level();
    wait_quiet(2000, "dependency");
  endtask

  task automatic run_errors();
    r5_writeback_error();
    s2_stale_after_error();
    error_kinds();
    stray_responses();
    beats_before_address();
    beats_in_every_mshr();
    wait_quiet(2000, "errors");
  endtask

  task automatic random_phase(int group, int cycles);
    make_pool(group, 40);
    u_slice.reissue_replays = 1;
    u_slice.random_traffic = 1;
    wait_cycles(cycles);
    u_slice.random_traffic = 0;
    wait_quiet(4000, "random traffic");
    u_slice.reissue_replays = 0;
  endtask

  // every other level full, with its reads and write responses held, and one level left free
  task automatic isolation_phase(int free);
    line_t line;
    int serial;
    int victim;
    longint taken;
    for (int level = 0; level < 4; level++)
      if (level != free)
        for (int index = 0; index < ENTRIES + 4; index++) begin
          line = test_line(150 + 4 * free + level, index);
          hold_reads(line);
          void'(u_slice.send_miss(line, 2'(level)));
          line = test_line(170 + 4 * free + level, index);
          hold_writes(line);
          void'(u_slice.send_victim(line, 2'(level), 1));
        end
    wait_cycles(100);
    for (int level = 0; level < 4; level++)
      if (level != free) begin
        check(u_slice.miss_queue[level].size() > 0,
              $sformatf("level %0d took %0d misses with %0d MSHRs busy", level, ENTRIES + 4, ENTRIES));
        check(u_slice.victim_queue[level].size() == 4,
              $sformatf("level %0d took %0d victims into %0d entries", level, ENTRIES + 4 - u_slice.victim_queue[level].size(), ENTRIES));
      end
    check(slc_miss_ready[free] === 1'b1 && slc_victim_ready[free] === 1'b1,
          $sformatf("level %0d not ready while the other levels are full", free));
    line = test_line(35, free);
    serial = u_slice.send_miss(line, 2'(free));
    victim = u_slice.send_victim(test_line(36, free), 2'(free), 1);
    taken = cycle + 1;
    wait_answered(serial, 300, "isolation");
    check(u_slice.misses[serial].accepted == taken, $sformatf("level-%0d miss not taken at once beside full levels", free));
    check(u_slice.victims[victim].accepted == taken, $sformatf("level-%0d victim not taken at once beside full levels", free));
    check(u_model.last_ar_at[line] - taken <= u_model.idle_latency[0] + 4,
          $sformatf("level-%0d read issued %0d cycles after its miss beside full levels", free, u_model.last_ar_at[line] - taken));
    wait_cycles(40);
    check(u_model.last_aw_at.exists(test_line(36, free)) &&
          u_model.last_aw_at[test_line(36, free)] - taken <= u_model.idle_latency[1] + 4,
          $sformatf("level-%0d write not issued promptly beside full levels", free));
    u_memory.read_hold.delete();
    u_memory.write_hold.delete();
    wait_quiet(2000, "isolation");
  endtask

  task automatic run_level0();
    int victim;
    isolation_phase(0);
    isolation_phase(3);

    // sparse level-0 requests under saturating lower-level traffic
    u_slice.pool.delete();
    for (int index = 0; index < 400; index++)
      u_slice.pool.push_back(test_line(50, index));
    u_slice.level_weight = '{0, 1, 1, 1};
    u_slice.miss_percent = 100;
    u_slice.victim_percent = 100;
    u_slice.drop_percent = 0;
    u_slice.queue_limit = 2;
    u_memory.read_latency_min = 10;
    u_memory.read_latency_max = 30;
    u_memory.write_latency_min = 5;
    u_memory.write_latency_max = 30;
    u_slice.random_traffic = 1;
    wait_cycles(200);
    for (int index = 0; index < 40; index++) begin
      void'(u_slice.send_miss(test_line(51, index), 0));
      void'(u_slice.send_victim(test_line(52, index), 0, 0));
      wait_cycles(60 + index % 7);
    end

    // level-3 victims held back by a single write slot inherit level 0 from a miss of their line while
    // levels 1 and 2 keep the write channel busy
    u_slice.level_weight = '{0, 1, 1, 0};
    wait_cycles(200);
    set_write_slots(16'h1888);
    hold_writes(test_line(53, 0));
    void'(u_slice.send_victim(test_line(53, 0), 3, 0));
    for (int index = 1; index < 25; index++) begin
      victim = u_slice.send_victim(test_line(53, index), 3, 0);
      wait_victim_taken(victim, 100, "inherited writes");
      wait_cycles(4 + index % 5);
      void'(u_slice.send_miss(test_line(53, index), 0));
      wait_cycles(40 + index % 7);
    end
    u_slice.random_traffic = 0;
    release_writes(test_line(53, 0));
    wait_quiet(4000, "level-0 bound");
    set_write_slots({4{4'(ENTRIES)}});
  endtask

  // every register back to its reset value, and the reset seen
  task automatic check_core_registers_reset();
    logic [15:0] value;
    ring_read(8'h11, value);
    check(value[0] === 1'b1, $sformatf("STATUS %h after a core reset, core_reset_seen expected", value));
    ring_read(8'h10, value);
    check(value === 16'h0, $sformatf("CTRL %h after a core reset", value));
    ring_read(8'h12, value);
    check(value === {4{4'(ENTRIES)}}, $sformatf("WRITE_SLOTS %h after a core reset", value));
    ring_read(8'h14, value);
    check(value === 16'h0, $sformatf("ERR_STATUS %h after a core reset", value));
    for (int address = 8'h18; address <= 8'h1A; address++) begin
      ring_read(8'(address), value);
      check(value === 16'h0, $sformatf("register %h reads %h after a core reset", address, value));
    end
    ring_write(8'h11, 16'h0001);
    ring_read(8'h11, value);
    check(value[0] === 1'b0, $sformatf("STATUS %h after core_reset_seen was cleared", value));
  endtask

  task automatic run_core_reset();
    logic [1:0] status;
    logic [15:0] value;
    longint released;
    int serial;
    int victim;
    int tries;
    plant_corrections(73, 1, 1, "before a core reset");
    set_write_slots(16'h1234);
    ring_write(8'h10, 16'h0001);
    u_memory.any_order = 1;
    u_memory.read_latency_max = 40;
    u_memory.write_latency_max = 40;
    make_pool(70, 40);
    u_slice.reissue_replays = 1;
    u_slice.random_traffic = 1;
    wait_cycles(900);

    // core reset alone, in mid-traffic
    check(in_flight() > 0, "core reset: no traffic in flight when the reset starts");
    @(negedge clk);
    #10ps;
    rst_n = 0;
    u_slice.random_traffic = 0;
    tries = 0;
    do begin
      ring_read(8'h01, value);
      tries++;
    end while (value[0] !== 1'b1 && tries < 4);
    check(value[0] === 1'b1, "RING_STATUS does not show the core reset");
    ring_access(0, 8'h10, 16'h0, status, value);
    check(status == 2'd1, $sformatf("CTRL read during a core reset answered with status %0d", status));
    ring_read(8'h00, value);
    check(value === {8'h4D, 4'h2, 4'(ENTRIES)}, $sformatf("ID %h during a core reset", value));
    @(negedge clk);
    #10ps;
    rst_n = 1;
    released = cycle;
    u_model.shadow = u_memory.image;

    // an access in the first cycle after the reset ends
    serial = u_slice.send_miss(test_line(71, 0), 0, released + 4);
    victim = u_slice.send_victim(test_line(72, 0), 3, 1, released + 4);
    wait_accepted(serial, 20, "first cycle after core reset");
    wait_victim_taken(victim, 20, "first cycle after core reset");
    check(u_slice.misses[serial].accepted == released + 4,
          $sformatf("miss taken %0d cycles after release, expected in the cycle after the 4th edge",
                    u_slice.misses[serial].accepted - released));
    check(u_slice.victims[victim].accepted == released + 4,
          $sformatf("victim taken %0d cycles after release, expected in the cycle after the 4th edge",
                    u_slice.victims[victim].accepted - released));

    // the ring sees the core again within a few of its cycles
    tries = 0;
    do begin
      ring_access(0, 8'h18, 16'h0, status, value);
      tries++;
    end while (status == 2'd1 && tries < 3);
    check(status == 2'd0, "core registers still answer in reset after the core reset ended");
    check(value === 16'h0, $sformatf("CORR_FILL reads %h in the first access after a core reset", value));
    check_core_registers_reset();
    plant_corrections(74, 1, 1, "after a core reset");
    u_slice.random_traffic = 1;
    wait_cycles(900);
    u_slice.random_traffic = 0;
    wait_quiet(4000, "after core reset");
    u_slice.reissue_replays = 0;

    // a core reset that meets a ring write in its handshake
    for (int offset = 0; offset < 12; offset += 2) begin
      fork
        ring_access(1, 8'h12, 16'h2222, status, value);
        begin
          @(negedge ring_in_valid);
          wait_cycles(offset);
          rst_n = 0;
          wait_cycles(6);
          rst_n = 1;
        end
      join
      check(status == 2'd0 || status == 2'd1,
            $sformatf("ring write met by a core reset %0d cycles after its data answered with status %0d", offset, status));
      wait_core_live();
      tries = 0;
      do begin
        ring_access(0, 8'h12, 16'h0, status, value);
        tries++;
      end while (status == 2'd1 && tries < 4);
      check(status == 2'd0 && value === {4{4'(ENTRIES)}},
            $sformatf("WRITE_SLOTS reads %h with status %0d after a core reset that met its write", value, status));
    end
    u_model.shadow = u_memory.image;
    r6_short_core_reset();
  endtask

  task automatic run_ring_reset();
    longint ring_released;
    logic [15:0] saved[16];
    logic [15:0] value;
    logic [1:0] status;
    logic [15:0] corrected[3];
    plant_corrections(81, 1, 1, "before a ring reset");
    for (int index = 0; index < 3; index++)
      ring_read(8'(8'h18 + index), corrected[index]);
    set_write_slots(16'h5678);
    make_pool(80, 40);
    u_slice.reissue_replays = 1;
    u_slice.random_traffic = 1;
    wait_cycles(400);
    ring_write(8'h10, 16'h0001);
    for (int k = 0; k < 16; k++)
      ring_read(8'(8'h40 + 2 * k), saved[k]);

    // ring reset alone, cutting a request frame
    ring_request(u_ring.HEADER, 0, 8'h0, 16'h0, {4'd0, 1'b0, 1'b1, 2'b00, 8'h12});
    #10ps;
    ring_rst_n = 0;
    repeat (6) @(negedge ring_clk);
    #10ps;
    ring_rst_n = 1;
    ring_released = ring_cycle;

    // a frame whose header arrives in the cycle that starts at the 4th edge after release
    while (ring_high_edges < 2)
      @(negedge ring_clk);
    #10ps;
    ring_access(0, 8'h00, 16'h0, status, value);
    check(u_ring.header_sent_at == ring_released + 4,
          $sformatf("bench: first header after ring reset sent %0d ring cycles after release", u_ring.header_sent_at - ring_released));
    check(status == 0 && value === {8'h4D, 4'h2, 4'(ENTRIES)},
          $sformatf("first frame after ring reset: status %0d, ID %h", status, value));
    ring_read(8'h12, value);
    check(value === 16'h5678, $sformatf("WRITE_SLOTS %h after a ring reset, 5678 written before", value));
    ring_read(8'h10, value);
    check(value === 16'h0001, $sformatf("CTRL %h after a ring reset, freeze written before", value));
    for (int k = 0; k < 16; k++) begin
      ring_read(8'(8'h40 + 2 * k), value);
      check(value === saved[k], $sformatf("frozen counter %0d moved from %h to %h over a ring reset", k, saved[k], value));
    end
    ring_read(8'h11, value);
    check(value[0] === 1'b1, $sformatf("STATUS %h after a ring reset, core_reset_seen from the power-on reset expected", value));
    for (int index = 0; index < 3; index++) begin
      ring_read(8'(8'h18 + index), value);
      check(value === corrected[index], $sformatf("register %h moved from %h to %h over a ring reset", 8'h18 + index,
                                                  corrected[index], value));
    end
    ring_write(8'h10, 16'h0000);
    u_slice.random_traffic = 0;
    wait_quiet(4000, "ring reset");
    u_slice.reissue_replays = 0;

    // a core register in the first frame after a ring reset
    ring_rst_n = 0;
    repeat (6) @(negedge ring_clk);
    #10ps;
    ring_rst_n = 1;
    ring_released = ring_cycle;
    while (ring_high_edges < 2)
      @(negedge ring_clk);
    #10ps;
    ring_access(0, 8'h1A, 16'h0, status, value);
    check(u_ring.header_sent_at == ring_released + 4,
          $sformatf("bench: first header after ring reset sent %0d ring cycles after release", u_ring.header_sent_at - ring_released));
    check(status == 0 && value === corrected[2],
          $sformatf("first frame after a ring reset: status %0d, CORR_FIRST %h, expected %h", status, value, corrected[2]));
  endtask

  // counters, read one after another
  task automatic read_counters(output longint value[16]);
    logic [15:0] low;
    for (int k = 0; k < 16; k++) begin
      ring_read(8'(8'h40 + 2 * k), low);
      value[k] = low;
    end
  endtask

  // level 0 holds the AR channel while one miss of each other level waits for it
  task automatic counter_contention(int group, int hold, output longint held_cycles);
    int serial[4];
    longint start;
    u_memory.ar_hold = 1;
    serial[0] = u_slice.send_miss(test_line(group, 0), 0);
    while (axi_arvalid !== 1'b1)
      step();
    for (int level = 1; level < 4; level++)
      serial[level] = u_slice.send_miss(test_line(group, level), 2'(level));
    wait_accepted(serial[3], 50, "counter contention");
    wait_cycles(6);
    start = cycle;
    wait_cycles(hold);
    u_memory.ar_hold = 0;
    held_cycles = cycle - start;
    wait_quiet(500, "counter contention");
  endtask

  task automatic run_ring();
    logic [7:0] absent[7] = '{8'h02, 8'h0F, 8'h1B, 8'h20, 8'h3F, 8'h60, 8'hFF};
    logic [15:0] value;
    logic [1:0] status;
    longint counters[16];
    longint frozen[16];
    longint held;
    int first;
    int second;

    // register map
    ring_read(8'h00, value);
    check(value === {8'h4D, 4'h2, 4'(ENTRIES)}, $sformatf("ID reads %h", value));
    ring_read(8'h01, value);
    check(value === 16'h0, $sformatf("RING_STATUS reads %h out of reset", value));
    ring_read(8'h11, value);
    check(value === 16'h0001, $sformatf("STATUS reads %h after the power-on reset", value));
    ring_write(8'h11, 16'h0001);
    ring_read(8'h11, value);
    check(value === 16'h0, $sformatf("STATUS reads %h after writing 1 to core_reset_seen", value));
    ring_read(8'h10, value);
    check(value === 16'h0, $sformatf("CTRL reads %h", value));
    ring_read(8'h12, value);
    check(value === {4{4'(ENTRIES)}}, $sformatf("WRITE_SLOTS reads %h", value));
    for (int address = 8'h13; address <= 8'h1A; address++) begin
      ring_read(8'(address), value);
      check(value === 16'h0, $sformatf("register %h reads %h", address, value));
    end
    foreach (absent[index]) begin
      logic [7:0] address;
      address = absent[index];
      ring_access(1'(index % 2), address, 16'h1234, status, value);
      check(status == 2'd2 && value === 16'h0, $sformatf("register %h answered status %0d data %h, expected no such register",
                                                        address, status, value));
    end
    ring_access(1, 8'h00, 16'h1234, status, value);
    check(status == 2'd0, $sformatf("write to ID answered with status %0d", status));
    ring_read(8'h00, value);
    check(value === {8'h4D, 4'h2, 4'(ENTRIES)}, $sformatf("ID reads %h after a write", value));
    ring_write(8'h10, 16'h0003);
    ring_read(8'h10, value);
    check(value === 16'h0001, $sformatf("CTRL reads %h after writing freeze and clear", value));
    ring_write(8'h10, 16'h0000);

    // hop count
    for (int hop = 1; hop < 16; hop++) begin
      logic [15:0] header;
      logic [15:0] data;
      longint sent;
      header = {4'(hop), 1'b0, 1'(hop % 2), 2'b00, 8'(hop * 17)};
      data = 16'(hop * 4099);
      ring_request(u_ring.FRAME, 0, 8'h0, data, header);
      sent = u_ring.data_taken_at - 1;
      repeat (3) @(negedge ring_clk);
      if (u_ring.frames.size() != 1) begin
        fail($sformatf("request with hop %0d: %0d frames forwarded", hop, u_ring.frames.size()));
      end else begin
        check(u_ring.frames[0].header === {4'(hop - 1), header[11:0]} && u_ring.frames[0].data === data,
              $sformatf("request with hop %0d forwarded as %h %h", hop, u_ring.frames[0].header, u_ring.frames[0].data));
        check(u_ring.frames[0].header_at == sent + 1,
              $sformatf("request with hop %0d forwarded after %0d ring cycles", hop, u_ring.frames[0].header_at - sent));
      end
    end
    for (int hop = 0; hop < 16; hop += 5) begin
      logic [15:0] header;
      header = {4'(hop), 1'b1, 1'(hop % 2), 2'(hop % 3), 8'h10 + 8'(hop)};
      ring_request(u_ring.FRAME, 0, 8'h0, 16'hBEEF, header);
      repeat (3) @(negedge ring_clk);
      check(u_ring.frames.size() == 1 && u_ring.frames[0].header === header && u_ring.frames[0].data === 16'hBEEF,
            $sformatf("response frame %h not forwarded unchanged", header));
    end

    // write slots: stored within 1 to N, and honoured
    ring_access(1, 8'h12, 16'hF0F0, status, value);
    ring_read(8'h12, value);
    check(value === {4'(ENTRIES), 4'h1, 4'(ENTRIES), 4'h1}, $sformatf("WRITE_SLOTS F0F0 reads back %h", value));
    set_write_slots({4'(ENTRIES), 4'h1, 4'(ENTRIES), 4'(ENTRIES)});
    u_memory.write_latency_min = 30;
    u_memory.write_latency_max = 30;
    first = u_slice.next_victim;
    for (int index = 0; index < 5; index++)
      void'(u_slice.send_victim(test_line(90, index), 2, 0));
    wait_quiet(1000, "one write slot");
    check(u_model.last_b_at[test_line(90, 4)] - u_slice.victims[first].accepted >= 5 * 30,
          "five writes of a level with one slot finished sooner than one after another");
    set_write_slots({4{4'(ENTRIES)}});
    u_memory.write_latency_min = 10;
    u_memory.write_latency_max = 10;

    // single flips are corrected, and each field returns to 0 once used
    ring_write(8'h13, 16'h0005);
    ring_read(8'h13, value);
    check(value === 16'h0005, $sformatf("ERR_INJECT reads %h after writing 0005", value));
    u_model.fill_inject = 1;
    u_model.victim_inject = 1;
    first = u_slice.send_miss(test_line(91, 0), 1);
    second = u_slice.send_victim(test_line(91, 1), 2, 1);
    wait_quiet(500, "single flips");
    ring_read(8'h13, value);
    check(value === 16'h0, $sformatf("ERR_INJECT reads %h after both fields were used", value));
    ring_read(8'h14, value);
    check(value === 16'h0, $sformatf("ERR_STATUS reads %h after corrected flips", value));
    check_corrected("single flips");
    corrected_clears();

    // counters: clear, count, freeze
    ring_write(8'h10, 16'h0002);
    read_counters(counters);
    for (int k = 0; k < 16; k++)
      check(counters[k] == 0, $sformatf("counter %0d reads %0d after a clear in an idle block", k, counters[k]));
    counter_contention(92, 100, held);
    read_counters(counters);
    $display("INFO counters after %0d cycles of AR contention: %p", held, counters);
    for (int k = 0; k < 16; k++) begin
      int waiting;
      int holder;
      waiting = k / 4;
      holder = k % 4;
      if (waiting == 0)
        check(counters[k] == 0, $sformatf("C[0][%0d] reads %0d, level 0 never waited", holder, counters[k]));
      else if (holder == 0)
        check(counters[k] >= held && counters[k] <= held + 12,
              $sformatf("C[%0d][0] reads %0d after level %0d waited about %0d cycles behind level 0",
                        waiting, counters[k], waiting, held));
      else
        check(counters[k] <= 12, $sformatf("C[%0d][%0d] reads %0d, expected a few cycles at most", waiting, holder, counters[k]));
    end
    ring_read(8'h40 + 8'(2 * 4), value);
    ring_read(8'h41 + 8'(2 * 4), value);
    check(value === 16'h0, $sformatf("CNT_HI of C[1][0] reads %h for a count below 65536", value));
    ring_write(8'h10, 16'h0001);
    read_counters(frozen);
    counter_contention(93, 40, held);
    read_counters(counters);
    for (int k = 0; k < 16; k++)
      check(counters[k] == frozen[k], $sformatf("counter %0d moved from %0d to %0d while frozen", k, frozen[k], counters[k]));
    ring_write(8'h10, 16'h0003);
    read_counters(counters);
    for (int k = 0; k < 16; k++)
      check(counters[k] == 0, $sformatf("counter %0d reads %0d after clear", k, counters[k]));
    ring_write(8'h10, 16'h0000);
    counter_contention(94, 30, held);
    read_counters(counters);
    check(counters[12] >= held, $sformatf("C[3][0] reads %0d after counting resumed, at least %0d expected", counters[12], held));
    counter_charges();
    released_level_charge();
    raised_fill_charges();
    counter_high_half();
  endtask

  task automatic run_latency();
    s4_replay_latency();

    // many misses to few lines, so that replays meet fills at the output
    u_slice.pool.delete();
    for (int index = 0; index < 6; index++)
      u_slice.pool.push_back(test_line(100, index));
    u_slice.miss_percent = 100;
    u_slice.victim_percent = 20;
    u_slice.drop_percent = 30;
    u_slice.queue_limit = 3;
    u_memory.read_latency_min = 6;
    u_memory.read_latency_max = 20;
    u_slice.reissue_replays = 1;
    u_slice.random_traffic = 1;
    wait_cycles(2500);
    u_slice.random_traffic = 0;
    wait_quiet(2000, "latency");
    u_slice.reissue_replays = 0;
  endtask

  task automatic run_random();
    logic [15:0] slots;
    slots = 16'(u_slice.random_word());
    set_write_slots(slots);
    $display("INFO write slots %h", slots);
    u_memory.any_order = 1;
    u_memory.read_latency_min = 4;
    u_memory.read_latency_max = 60;
    u_memory.write_latency_min = 2;
    u_memory.write_latency_max = 50;
    u_slice.fill_ready_percent = 90;
    u_slice.miss_percent = 70;
    u_slice.victim_percent = 35;
    random_phase(10 + seed, 5000);
  endtask

  task automatic run_backpressure();
    u_memory.any_order = 1;
    u_memory.read_latency_min = 2;
    u_memory.read_latency_max = 30;
    u_memory.write_latency_min = 1;
    u_memory.write_latency_max = 30;
    fabric_ready(60);
    u_slice.fill_ready_percent = 50;
    u_slice.miss_percent = 80;
    u_slice.victim_percent = 40;
    random_phase(20, 4000);
    fabric_ready(100);
    u_slice.fill_ready_percent = 100;
  endtask


  // main sequence
  initial begin
    errors = 0;
    finishing = 0;
    watchdog_cycles = 40000;
    fill_interval = 0.0;
    writeback_interval = 0.0;
    workload_measured = 0;
    rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // The generators are seeded here alone. Simulators order the initial blocks of time 0
    // differently, so a value set in the driver or the memory could win over the seed.
    u_slice.random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    u_memory.random_state = 64'hC2B2_AE3D_27D4_EB4F ^ longint'(seed);
    $display("INFO test %s seed %0d clock %0.3f ns", test_name, seed, period_ns);

    repeat (6) @(negedge ring_clk);
    #10ps;
    ring_rst_n = 1;
    repeat (2) @(negedge clk);
    #10ps;
    rst_n = 1;
    wait_core_live();
    wait_ring_live();
    calibrate();

    case (test_name)
      "workload": run_workload();
      "merge": run_merge();
      "dependency": run_dependency();
      "level0": run_level0();
      "errors": run_errors();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring": run_ring();
      "latency": run_latency();
      "random": run_random();
`ifdef WHITE_BOX
      "corrected": run_corrected();
      "answer_word": run_answer_word();
`endif
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_corrected($sformatf("end of test %s", test_name));
    finish_run(1);
  end

  function automatic void report_figures();
    int samples;
    $display("INFO misses %0d, fills %0d, replays %0d, victims %0d, writebacks %0d",
             u_model.misses_accepted, u_model.fills, u_model.replays, u_model.victims_accepted, u_model.writebacks);
    $display("INFO traffic digest %016h over %0d transfers", traffic_digest, transfers);
    if (workload_measured) begin
      $display("FIGURE fill_interval_cycles %0.3f", fill_interval);
      $display("FIGURE writeback_interval_cycles %0.3f", writeback_interval);
    end
    if (u_model.fill_latency_samples > 0)
      $display("FIGURE fill_latency_cycles %0d", u_model.fill_latency_worst);
    samples = 0;
    for (int kind = 0; kind < 6; kind++)
      samples += u_model.lost_samples[kind];
    $display("INFO level-0 requests measured against lower-level traffic: read %0d, write %0d, inherited write %0d, fill %0d, replay %0d, replay at once %0d",
             u_model.lost_samples[0], u_model.lost_samples[1], u_model.lost_samples[2], u_model.lost_samples[3],
             u_model.lost_samples[4], u_model.lost_samples[5]);
    if (samples > 0)
      $display("FIGURE level0_lost_cycles %0d", u_model.level0_lost());
    if (u_model.lost_samples[2] > 0)
      $display("FIGURE level0_inherited_lost_cycles %0d", u_model.lost_worst[2]);
  endfunction

  task automatic finish_run(bit complete);
    finishing = 1;
    $display("INFO run ended at cycle %0d", cycle);
    if (complete)
      u_model.final_check();
    report_figures();
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures in test %s", total_errors(), test_name);
    $finish;
  endtask

endmodule
