`timescale 1ns/1ps

module reset_x_tb;
  `include "block_ports.svh"
  `include "idle_inputs.svh"

  rottnest_mshr dut (.*);

  localparam int reset_ring_cycles = 16;
  localparam int settle_edges = 6;
  localparam int ready_edge = 4;
  localparam int idle_cycles = 400;
  localparam int ring_idle_cycles = 60;

  bit assert_reset = 1;
  bit core_released;
  bit ring_released;
  int core_edges;
  int core_edges_after_release;
  int ring_edges;
  int ring_edges_after_release;
  int core_samples;
  int ring_samples;
  int unknown_samples;
  int wrong_samples;

  // clocks
  initial begin
    clk = 0;
    forever begin
      #0.450 clk = 1;
      #0.451 clk = 0;
    end
  end

  initial begin
    ring_clk = 0;
    forever begin
      #2.5 ring_clk = ~ring_clk;
    end
  end

  // outputs that must be known from reset on
  function automatic logic [13:0] core_valid_ready();
    return {slc_miss_ready, slc_victim_ready, axi_rready, axi_bready, slc_fill_valid, axi_arvalid,
            axi_awvalid, axi_wvalid};
  endfunction

  function automatic logic [7:0] core_qos();
    return {axi_arqos, axi_awqos};
  endfunction

  function automatic logic [41:0] axi_fixed();
    return {axi_arlen, axi_arsize, axi_arburst, axi_arlock, axi_arcache, axi_arprot,
            axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot};
  endfunction

  localparam logic [20:0] axi_attributes = {8'd1, 3'd5, 2'd1, 1'b0, 4'b0011, 3'd0};

  task automatic fail(ref int count, input string message);
    if (unknown_samples + wrong_samples < 20) begin
      $display("%0.3f ns: %s", $realtime, message);
    end
    count++;
  endtask

  // +unknown_payload leaves every payload input unknown while its valid is low
  task automatic drive_unknown_payload();
    slc_miss_addr = 'x;
    slc_miss_level = 'x;
    slc_miss_req_id = 'x;
    slc_miss_tag = 'x;
    slc_miss_way = 'x;
    slc_miss_kind = 'x;
    slc_miss_offset = 'x;
    slc_victim_addr = 'x;
    slc_victim_level = 'x;
    slc_victim_req_id = 'x;
    slc_victim_data = 'x;
    slc_victim_mask = 'x;
    axi_rid = 'x;
    axi_rdata = 'x;
    axi_rresp = 'x;
    axi_rlast = 'x;
    axi_bid = 'x;
    axi_bresp = 'x;
    ring_in_data = 'x;
  endtask

  initial begin
    if ($test$plusargs("no_reset")) begin
      assert_reset = 0;
    end
    drive_idle_inputs();
    if ($test$plusargs("unknown_payload")) begin
      drive_unknown_payload();
    end
    scan_en = 0;
    scan_in = '0;
    rst_n = !assert_reset;
    ring_rst_n = !assert_reset;

    repeat (reset_ring_cycles) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1;
    core_released = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;
    ring_released = 1;

    wait (core_edges_after_release >= idle_cycles && ring_edges_after_release >= ring_idle_cycles);
    $display("core clock: %0d edges, %0d before release, %0d samples", core_edges,
             core_edges - core_edges_after_release, core_samples);
    $display("ring clock: %0d edges, %0d before release, %0d samples", ring_edges,
             ring_edges - ring_edges_after_release, ring_samples);
    $display("unknown samples %0d, wrong samples %0d", unknown_samples, wrong_samples);
    if (unknown_samples > 0) begin
      $error("%0d samples with an unknown control output", unknown_samples);
    end
    if (wrong_samples > 0) begin
      $error("%0d samples with a control output off its reset or idle value", wrong_samples);
    end
    $display("RESET X %s", unknown_samples == 0 && wrong_samples == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // core domain
  // Outputs are sampled on the falling edge. Edge 1 after release is the first rising edge
  // that samples rst_n high.
  always @(posedge clk) begin
    core_edges++;
    if (core_released) begin
      core_edges_after_release++;
    end
  end

  always @(negedge clk) begin
    if (core_edges >= settle_edges) begin
      core_samples++;
      if ($isunknown({core_valid_ready(), core_qos(), axi_fixed()})) begin
        fail(unknown_samples, $sformatf("unknown core output: ready and valid %b, QoS %b, attributes %b",
                                        core_valid_ready(), core_qos(), axi_fixed()));
      end else if (axi_fixed() != {axi_attributes, axi_attributes}) begin
        fail(wrong_samples, $sformatf("AXI attributes %b", axi_fixed()));
      end else if (!core_released || core_edges_after_release < ready_edge) begin
        if (core_valid_ready() != '0) begin
          fail(wrong_samples, $sformatf("ready and valid %b in reset", core_valid_ready()));
        end
      end else if (core_valid_ready() != 14'b1111_1111_11_0000) begin
        fail(wrong_samples, $sformatf("ready and valid %b when idle", core_valid_ready()));
      end
    end

    // fill status and the last W beat are defined only with their valid
    if (slc_fill_valid === 1
        && $isunknown({slc_fill_replay, slc_fill_level, slc_fill_error, slc_fill_target_valid})) begin
      fail(unknown_samples, $sformatf("fill status %b %b %b %b with the fill valid", slc_fill_replay,
                                      slc_fill_level, slc_fill_error, slc_fill_target_valid));
    end
    if (axi_wvalid === 1 && $isunknown(axi_wlast)) begin
      fail(unknown_samples, "unknown axi_wlast with axi_wvalid");
    end
  end

  // ring domain
  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_released) begin
      ring_edges_after_release++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= settle_edges) begin
      ring_samples++;
      if ($isunknown({ring_out_valid, ring_out_data})) begin
        fail(unknown_samples, $sformatf("unknown ring output: valid %b, data %b", ring_out_valid, ring_out_data));
      end else if (ring_out_valid !== 0) begin
        fail(wrong_samples, "ring output valid with no request");
      end
    end
  end
endmodule
