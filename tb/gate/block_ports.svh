// clocks, resets and scan
logic clk;
logic rst_n;
logic ring_clk;
logic ring_rst_n;
logic scan_en;
logic [15:0] scan_in;
logic [15:0] scan_out;

// miss request
logic slc_miss_valid;
logic [3:0] slc_miss_ready;
logic [43:6] slc_miss_addr;
logic [1:0] slc_miss_level;
logic [3:0] slc_miss_req_id;
logic [9:0] slc_miss_tag;
logic [3:0] slc_miss_way;
logic [1:0] slc_miss_kind;
logic [5:0] slc_miss_offset;

// fill output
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

// victim input
logic slc_victim_valid;
logic [3:0] slc_victim_ready;
logic [43:6] slc_victim_addr;
logic [1:0] slc_victim_level;
logic [3:0] slc_victim_req_id;
logic [511:0] slc_victim_data;
logic [63:0] slc_victim_mask;

// AXI read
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

// AXI write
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

// register ring
logic ring_in_valid;
logic [15:0] ring_in_data;
logic ring_out_valid;
logic [15:0] ring_out_data;
