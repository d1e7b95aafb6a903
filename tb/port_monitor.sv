`timescale 1ns/1ps

module port_monitor
  import mshr_tb_pkg::*;
(
  input  logic clk,
  input  longint cycle,
  input  logic core_held,
  input  logic core_first,
  input  logic core_live,
  input  logic ring_clk,
  input  logic ring_held,

  input  logic [3:0] slc_miss_ready,
  input  logic slc_fill_valid,
  input  logic slc_fill_ready,
  input  logic slc_fill_replay,
  input  logic [511:0] slc_fill_data,
  input  logic [43:6] slc_fill_addr,
  input  logic [1:0] slc_fill_level,
  input  logic [3:0] slc_fill_way,
  input  logic [1:0] slc_fill_error,
  input  logic [3:0] slc_fill_target_valid,
  input  logic [15:0] slc_fill_target_req_id,
  input  logic [39:0] slc_fill_target_tag,
  input  logic [7:0] slc_fill_target_kind,
  input  logic [23:0] slc_fill_target_offset,
  input  logic [3:0] slc_victim_ready,

  input  logic axi_arvalid,
  input  logic axi_arready,
  input  logic [4:0] axi_arid,
  input  logic [43:0] axi_araddr,
  input  logic [7:0] axi_arlen,
  input  logic [2:0] axi_arsize,
  input  logic [1:0] axi_arburst,
  input  logic axi_arlock,
  input  logic [3:0] axi_arcache,
  input  logic [2:0] axi_arprot,
  input  logic [3:0] axi_arqos,
  input  logic [3:0] axi_aruser,
  input  logic axi_rready,
  input  logic axi_awvalid,
  input  logic axi_awready,
  input  logic [4:0] axi_awid,
  input  logic [43:0] axi_awaddr,
  input  logic [7:0] axi_awlen,
  input  logic [2:0] axi_awsize,
  input  logic [1:0] axi_awburst,
  input  logic axi_awlock,
  input  logic [3:0] axi_awcache,
  input  logic [2:0] axi_awprot,
  input  logic [3:0] axi_awqos,
  input  logic [3:0] axi_awuser,
  input  logic axi_wvalid,
  input  logic axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0] axi_wstrb,
  input  logic axi_wlast,
  input  logic axi_bready,
  input  logic ring_out_valid,
  input  logic [15:0] ring_out_data
);

  int errors;
  bit fill_waiting;
  bit ar_waiting;
  bit aw_waiting;
  bit w_waiting;
  logic [698:0] fill_payload;
  logic [63:0] ar_payload;
  logic [63:0] aw_payload;
  logic [288:0] w_payload;

  initial begin
    errors = 0;
    fill_waiting = 0;
    ar_waiting = 0;
    aw_waiting = 0;
    w_waiting = 0;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [698:0] fill_fields();
    return {slc_fill_replay, slc_fill_data, slc_fill_addr, slc_fill_level, slc_fill_way, slc_fill_error,
            slc_fill_target_valid, slc_fill_target_req_id, slc_fill_target_tag, slc_fill_target_kind,
            slc_fill_target_offset};
  endfunction

  function automatic logic [63:0] ar_fields();
    return {axi_arid, axi_araddr, axi_arqos, axi_aruser, axi_arlen[0], axi_arsize[0], axi_arburst[0],
            axi_arcache[1:0], axi_arprot[0], axi_arlock};
  endfunction

  function automatic logic [63:0] aw_fields();
    return {axi_awid, axi_awaddr, axi_awqos, axi_awuser, axi_awlen[0], axi_awsize[0], axi_awburst[0],
            axi_awcache[1:0], axi_awprot[0], axi_awlock};
  endfunction

  always @(posedge clk) begin
    if (core_held) begin
      if (slc_miss_ready !== 4'b0 || slc_victim_ready !== 4'b0)
        fail($sformatf("ready high in reset (miss %b, victim %b)", slc_miss_ready, slc_victim_ready));
      if (slc_fill_valid !== 1'b0 || axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0)
        fail($sformatf("valid high in reset (fill %b, ar %b, aw %b, w %b)",
                       slc_fill_valid, axi_arvalid, axi_awvalid, axi_wvalid));
      if (axi_rready !== 1'b0 || axi_bready !== 1'b0)
        fail($sformatf("rready %b or bready %b high in reset", axi_rready, axi_bready));
    end

    if (core_first)
      if (slc_miss_ready !== 4'hF || slc_victim_ready !== 4'hF || axi_rready !== 1'b1 || axi_bready !== 1'b1)
        fail($sformatf("ready not high at the 4th edge after reset (miss %b, victim %b, r %b, b %b)",
                       slc_miss_ready, slc_victim_ready, axi_rready, axi_bready));

    if (core_live) begin
      if ($isunknown({slc_miss_ready, slc_victim_ready, slc_fill_valid, axi_arvalid, axi_awvalid, axi_wvalid,
                      axi_rready, axi_bready}))
        fail("unknown control output");
      if (axi_rready !== 1'b1 || axi_bready !== 1'b1)
        fail($sformatf("rready %b or bready %b low out of reset", axi_rready, axi_bready));
      if (slc_fill_valid === 1'b1 && $isunknown({slc_fill_replay, slc_fill_addr, slc_fill_level, slc_fill_way,
                                                 slc_fill_error, slc_fill_target_valid}))
        fail("unknown fill control field");
      if (axi_arvalid === 1'b1 && $isunknown(ar_fields()))
        fail("unknown AR field");
      if (axi_awvalid === 1'b1 && $isunknown(aw_fields()))
        fail("unknown AW field");
      if (axi_wvalid === 1'b1 && $isunknown({axi_wstrb, axi_wlast}))
        fail("unknown W control field");

      // held payloads
      if (fill_waiting && (slc_fill_valid !== 1'b1 || fill_fields() !== fill_payload))
        fail("fill valid or payload changed before ready");
      if (ar_waiting && (axi_arvalid !== 1'b1 || ar_fields() !== ar_payload))
        fail("AR valid or payload changed before arready");
      if (aw_waiting && (axi_awvalid !== 1'b1 || aw_fields() !== aw_payload))
        fail("AW valid or payload changed before awready");
      if (w_waiting && (axi_wvalid !== 1'b1 || {axi_wdata, axi_wstrb, axi_wlast} !== w_payload))
        fail("W valid or payload changed before wready");
      fill_waiting = slc_fill_valid === 1'b1 && slc_fill_ready !== 1'b1;
      fill_payload = fill_fields();
      ar_waiting = axi_arvalid === 1'b1 && axi_arready !== 1'b1;
      ar_payload = ar_fields();
      aw_waiting = axi_awvalid === 1'b1 && axi_awready !== 1'b1;
      aw_payload = aw_fields();
      w_waiting = axi_wvalid === 1'b1 && axi_wready !== 1'b1;
      w_payload = {axi_wdata, axi_wstrb, axi_wlast};

      // fixed burst fields
      if (axi_arvalid === 1'b1)
        if (axi_arlen !== 8'd1 || axi_arsize !== 3'd5 || axi_arburst !== 2'd1 || axi_arlock !== 1'b0 ||
            axi_arcache !== 4'b0011 || axi_arprot !== 3'd0 || axi_araddr[5:0] !== 6'd0)
          fail($sformatf("AR burst fields len %0d size %0d burst %0d lock %0d cache %b prot %0d addr %h",
                         axi_arlen, axi_arsize, axi_arburst, axi_arlock, axi_arcache, axi_arprot, axi_araddr));
      if (axi_awvalid === 1'b1)
        if (axi_awlen !== 8'd1 || axi_awsize !== 3'd5 || axi_awburst !== 2'd1 || axi_awlock !== 1'b0 ||
            axi_awcache !== 4'b0011 || axi_awprot !== 3'd0 || axi_awaddr[5:0] !== 6'd0)
          fail($sformatf("AW burst fields len %0d size %0d burst %0d lock %0d cache %b prot %0d addr %h",
                         axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot, axi_awaddr));
    end else begin
      fill_waiting = 0;
      ar_waiting = 0;
      aw_waiting = 0;
      w_waiting = 0;
    end
  end

  always @(posedge ring_clk)
    if (ring_held && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid %b during ring reset", ring_out_valid));

endmodule
