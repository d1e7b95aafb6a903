module rottnest_mshr
  import mshr_pkg::*;
#(
  parameter int ENTRIES_PER_LEVEL = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         slc_miss_valid,
  output logic [3:0]   slc_miss_ready,
  input  logic [43:6]  slc_miss_addr,
  input  logic [1:0]   slc_miss_level,
  input  logic [3:0]   slc_miss_req_id,
  input  logic [9:0]   slc_miss_tag,
  input  logic [3:0]   slc_miss_way,
  input  logic [1:0]   slc_miss_kind,
  input  logic [5:0]   slc_miss_offset,

  output logic         slc_fill_valid,
  input  logic         slc_fill_ready,
  output logic         slc_fill_replay,
  output logic [511:0] slc_fill_data,
  output logic [43:6]  slc_fill_addr,
  output logic [1:0]   slc_fill_level,
  output logic [3:0]   slc_fill_way,
  output logic [1:0]   slc_fill_error,
  output logic [3:0]   slc_fill_target_valid,
  output logic [15:0]  slc_fill_target_req_id,
  output logic [39:0]  slc_fill_target_tag,
  output logic [7:0]   slc_fill_target_kind,
  output logic [23:0]  slc_fill_target_offset,

  input  logic         slc_victim_valid,
  output logic [3:0]   slc_victim_ready,
  input  logic [43:6]  slc_victim_addr,
  input  logic [1:0]   slc_victim_level,
  input  logic [3:0]   slc_victim_req_id,
  input  logic [511:0] slc_victim_data,
  input  logic [63:0]  slc_victim_mask,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [4:0]   axi_arid,
  output logic [43:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,
  output logic [3:0]   axi_aruser,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [4:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [4:0]   axi_awid,
  output logic [43:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,
  output logic [3:0]   axi_awuser,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [4:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int ENTRIES = LEVELS * ENTRIES_PER_LEVEL;

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic rst;
  logic ring_rst;

  reset_sync core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst(rst)
  );

  reset_sync ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .rst(ring_rst)
  );

  // miss allocation
  logic [ENTRIES-1:0] mshr_valid;
  logic [ENTRIES-1:0] mshr_open;
  logic [ENTRIES-1:0] mshr_full;
  logic [ENTRIES-1:0][LINE_BITS-1:0] mshr_line;
  logic [ENTRIES-1:0][1:0] mshr_effective_level;
  logic [ENTRIES-1:0] mshr_ar_eligible;
  logic [ENTRIES-1:0] mshr_complete;
  logic [ENTRIES-1:0] mshr_dependency_valid;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] mshr_dependency;
  logic [ENTRIES-1:0][ENTRIES-1:0] mshr_older;
  logic [ENTRIES-1:0][LINE_BITS-1:0] victim_line;
  logic [ENTRIES-1:0] victim_pending;
  logic [ENTRIES-1:0] victim_failed;
  logic capture_valid;
  logic [ENTRY_BITS-1:0] capture_entry;
  logic [LINE_BITS-1:0] capture_line;
  logic sticky_valid;
  logic [LINE_BITS-1:0] sticky_line;
  logic fill_transferred;
  logic [ENTRY_BITS-1:0] transferred_entry;
  logic [LINE_BITS-1:0] transferred_line;
  logic fill_grant_valid;
  logic fill_grant_replay;
  logic [ENTRY_BITS-1:0] fill_grant_entry;
  logic [1:0] fill_grant_level;
  logic transfer;
  logic transfer_fill;
  logic transfer_replay;
  logic presented_fill;
  logic presented_replay;
  logic [ENTRY_BITS-1:0] presented_entry;
  logic [1:0] presented_level;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [MISS_BITS-1:0] replay_read_miss;
  logic [LEVELS-1:0] park_ready;
  logic [LEVELS-1:0] replay_valid;
  logic alloc_valid;
  logic [ENTRIES-1:0] alloc_select;
  logic alloc_dependency_valid;
  logic [ENTRY_BITS-1:0] alloc_dependency;
  logic alloc_writeback_error;
  logic merge_valid;
  logic raise_valid;
  logic [ENTRIES-1:0] hit_select;
  logic [MISS_BITS-1:0] stage_miss;
  logic stage_valid;
  logic [LEVELS-1:0] alloc_waiting;

  miss_alloc #(
    .ENTRIES_PER_LEVEL(ENTRIES_PER_LEVEL)
  ) allocation (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .slc_miss_valid(slc_miss_valid),
    .slc_miss_ready(slc_miss_ready),
    .slc_miss_addr(slc_miss_addr),
    .slc_miss_level(slc_miss_level),
    .slc_miss_req_id(slc_miss_req_id),
    .slc_miss_tag(slc_miss_tag),
    .slc_miss_way(slc_miss_way),
    .slc_miss_kind(slc_miss_kind),
    .slc_miss_offset(slc_miss_offset),
    .mshr_valid(mshr_valid),
    .mshr_open(mshr_open),
    .mshr_full(mshr_full),
    .mshr_line(mshr_line),
    .victim_pending(victim_pending),
    .victim_failed(victim_failed),
    .victim_line(victim_line),
    .capture_valid(capture_valid),
    .capture_entry(capture_entry),
    .capture_line(capture_line),
    .sticky_valid(sticky_valid),
    .sticky_line(sticky_line),
    .fill_transferred(fill_transferred),
    .transferred_entry(transferred_entry),
    .transferred_line(transferred_line),
    .transfer_replay(transfer_replay),
    .presented_fill(presented_fill),
    .presented_replay(presented_replay),
    .presented_entry(presented_entry),
    .presented_level(presented_level),
    .replay_grant_valid(fill_grant_valid && fill_grant_replay),
    .replay_grant_register(fill_grant_entry[2:0]),
    .replay_read_register(read_entry[2:0]),
    .replay_read_miss(replay_read_miss),
    .park_ready(park_ready),
    .replay_valid(replay_valid),
    .alloc_valid(alloc_valid),
    .alloc_select(alloc_select),
    .alloc_dependency_valid(alloc_dependency_valid),
    .alloc_dependency(alloc_dependency),
    .alloc_writeback_error(alloc_writeback_error),
    .merge_valid(merge_valid),
    .raise_valid(raise_valid),
    .hit_select(hit_select),
    .stage_valid(stage_valid),
    .stage_miss(stage_miss),
    .level_waiting(alloc_waiting)
  );

  // miss status table
  logic release_valid;
  logic [ENTRY_BITS-1:0] release_entry;
  logic release_error;
  logic [1:0] release_level;
  logic ar_issue_valid;
  logic [ENTRIES-1:0] ar_issue;
  logic [ENTRY_BITS-1:0] ar_issue_entry;
  logic [1:0] ar_issue_level;
  logic [LINE_BITS-1:0] ar_line;
  logic [3:0] ar_user;
  logic ar_sent;
  logic [ENTRY_BITS-1:0] ar_sent_id;
  logic r_valid;
  logic [ENTRY_BITS-1:0] r_id;
  logic [255:0] r_data;
  logic r_error;
  logic r_last;
  logic r_accept;
  logic complete_valid;
  logic [LINE_BITS-1:0] read_line;
  logic [1:0] read_level;
  logic [3:0] read_way;
  logic [TARGETS-1:0] read_target_valid;
  logic [TARGETS*TARGET_BITS-1:0] read_targets;
  logic [1:0] read_error;

  mshr_table #(
    .ENTRIES_PER_LEVEL(ENTRIES_PER_LEVEL)
  ) mshrs (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .stage_miss(stage_miss),
    .alloc_valid(alloc_valid),
    .alloc_select(alloc_select),
    .alloc_dependency_valid(alloc_dependency_valid),
    .alloc_dependency(alloc_dependency),
    .alloc_writeback_error(alloc_writeback_error),
    .merge_valid(merge_valid),
    .raise_valid(raise_valid),
    .hit_select(hit_select),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .release_error(release_error),
    .ar_issue(ar_issue),
    .ar_line(ar_line),
    .ar_user(ar_user),
    .ar_sent(ar_sent),
    .ar_sent_id(ar_sent_id),
    .r_valid(r_valid),
    .r_id(r_id),
    .r_last(r_last),
    .r_error(r_error),
    .r_accept(r_accept),
    .complete_valid(complete_valid),
    .fill_grant_valid(fill_grant_valid && !fill_grant_replay),
    .fill_grant_entry(fill_grant_entry),
    .read_entry(read_entry),
    .read_line(read_line),
    .read_level(read_level),
    .read_way(read_way),
    .read_target_valid(read_target_valid),
    .read_targets(read_targets),
    .read_error(read_error),
    .transfer_fill(transfer_fill),
    .transfer_entry(presented_entry),
    .entry_valid(mshr_valid),
    .entry_open(mshr_open),
    .entry_full(mshr_full),
    .entry_line(mshr_line),
    .effective_level(mshr_effective_level),
    .ar_eligible(mshr_ar_eligible),
    .complete(mshr_complete),
    .dependency_valid(mshr_dependency_valid),
    .dependency(mshr_dependency),
    .older(mshr_older)
  );

  // victim table
  logic capture_take;
  logic [ENTRY_BITS-1:0] capture_take_entry;
  logic [ENTRIES-1:0] drain_ready;
  logic [ENTRIES-1:0][1:0] victim_own_level;
  logic [ENTRIES-1:0][1:0] victim_effective_level;
  logic [ENTRIES-1:0] victim_inheriting;
  logic [ENTRIES-1:0][ENTRIES-1:0] victim_older;
  logic [ENTRIES-1:0] drain_grant;
  logic drain_grant_valid;
  logic [ENTRY_BITS-1:0] drain_grant_entry;
  logic drain_issue_valid;
  logic [ENTRIES-1:0] drain_issue;
  logic [ENTRY_BITS-1:0] drain_issue_entry;
  logic [1:0] drain_issue_level;
  logic [LINE_BITS-1:0] drain_line;
  logic [3:0] drain_user;
  logic lane_error_valid;
  logic [ENTRY_BITS-1:0] lane_error_entry;
  logic b_valid;
  logic [ENTRY_BITS-1:0] b_id;
  logic b_error;
  logic error_register_free;
  logic error_report_valid;
  logic [1:0] error_report_kind;
  logic [1:0] error_report_level;
  logic [43:6] error_report_addr;
  logic error_held_more;
  logic protocol_error_event;

  victim_table #(
    .ENTRIES_PER_LEVEL(ENTRIES_PER_LEVEL)
  ) victims (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .slc_victim_valid(slc_victim_valid),
    .slc_victim_ready(slc_victim_ready),
    .slc_victim_addr(slc_victim_addr),
    .slc_victim_level(slc_victim_level),
    .slc_victim_req_id(slc_victim_req_id),
    .capture_take(capture_take),
    .capture_take_entry(capture_take_entry),
    .capture_valid(capture_valid),
    .capture_entry(capture_entry),
    .capture_line(capture_line),
    .entry_line(victim_line),
    .pending_match(victim_pending),
    .failed_match(victim_failed),
    .mshr_valid(mshr_valid),
    .mshr_line(mshr_line),
    .mshr_dependency_valid(mshr_dependency_valid),
    .mshr_dependency(mshr_dependency),
    .mshr_effective_level(mshr_effective_level),
    .drain_ready(drain_ready),
    .own_level(victim_own_level),
    .effective_level(victim_effective_level),
    .inheriting(victim_inheriting),
    .older(victim_older),
    .drain_grant(drain_grant),
    .drain_issue(drain_issue),
    .drain_line(drain_line),
    .drain_user(drain_user),
    .lane_error_valid(lane_error_valid),
    .lane_error_entry(lane_error_entry),
    .b_valid(b_valid),
    .b_id(b_id),
    .b_error(b_error),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .release_error(release_error),
    .release_level(release_level),
    .error_register_free(error_register_free),
    .error_report_valid(error_report_valid),
    .error_report_kind(error_report_kind),
    .error_report_level(error_report_level),
    .error_report_addr(error_report_addr),
    .error_held_more(error_held_more),
    .protocol_error_event(protocol_error_event)
  );

  // arbitration of the fabric and the fill output
  logic [LEVELS-1:0][3:0] write_slots;
  logic ar_accept;
  logic w_accept;
  logic ar_holder_valid;
  logic [1:0] ar_holder_level;
  logic w_holder_valid;
  logic [1:0] w_holder_level;
  logic fill_holder_valid;
  logic [1:0] fill_holder_level;
  logic [LEVELS-1:0] ar_queued_levels;
  logic [LEVELS-1:0] w_queued_levels;
  logic [LEVELS-1:0] fill_queued_levels;
  logic [3:0][LEVELS-1:0] waiting;
  logic [3:0] holder_valid;
  logic [3:0][1:0] holder_level;

  fabric_arbiter #(
    .ENTRIES_PER_LEVEL(ENTRIES_PER_LEVEL)
  ) arbiter (
    .clk(clk),
    .rst(rst),
    .ar_eligible(mshr_ar_eligible),
    .mshr_effective_level(mshr_effective_level),
    .mshr_older(mshr_older),
    .ar_accept(ar_accept),
    .ar_issue_valid(ar_issue_valid),
    .ar_issue(ar_issue),
    .ar_issue_entry(ar_issue_entry),
    .ar_issue_level(ar_issue_level),
    .drain_ready(drain_ready),
    .victim_own_level(victim_own_level),
    .victim_effective_level(victim_effective_level),
    .victim_inheriting(victim_inheriting),
    .victim_older(victim_older),
    .write_slots(write_slots),
    .slot_release_valid(release_valid),
    .slot_release_level(release_level),
    .w_accept(w_accept),
    .drain_grant(drain_grant),
    .drain_grant_valid(drain_grant_valid),
    .drain_grant_entry(drain_grant_entry),
    .drain_issue_valid(drain_issue_valid),
    .drain_issue(drain_issue),
    .drain_issue_entry(drain_issue_entry),
    .drain_issue_level(drain_issue_level),
    .complete_valid(complete_valid),
    .complete_entry(r_id),
    .complete(mshr_complete),
    .park_ready(park_ready),
    .replay_valid(replay_valid),
    .fill_transfer(transfer),
    .fill_grant_valid(fill_grant_valid),
    .fill_grant_replay(fill_grant_replay),
    .fill_grant_entry(fill_grant_entry),
    .fill_grant_level(fill_grant_level),
    .alloc_waiting(alloc_waiting),
    .stage_valid(stage_valid),
    .stage_level(stage_miss[MISS_LEVEL_LSB+:2]),
    .ar_holder_valid(ar_holder_valid),
    .ar_holder_level(ar_holder_level),
    .w_holder_valid(w_holder_valid),
    .w_holder_level(w_holder_level),
    .fill_holder_valid(fill_holder_valid),
    .fill_holder_level(fill_holder_level),
    .ar_queued(ar_queued_levels),
    .w_queued(w_queued_levels),
    .fill_queued(fill_queued_levels),
    .waiting(waiting),
    .holder_valid(holder_valid),
    .holder_level(holder_level)
  );

  // fabric port
  logic beat_valid;
  logic beat_last;
  logic [255:0] beat_data;
  logic [31:0] beat_strb;
  logic beat_error;

  axi_manager fabric (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .ar_push(ar_issue_valid),
    .ar_push_entry(ar_issue_entry),
    .ar_push_line(ar_line),
    .ar_push_level(ar_issue_level),
    .ar_push_user(ar_user),
    .ar_accept(ar_accept),
    .ar_sent(ar_sent),
    .ar_sent_id(ar_sent_id),
    .ar_holder_valid(ar_holder_valid),
    .ar_holder_level(ar_holder_level),
    .ar_queued_levels(ar_queued_levels),
    .r_valid(r_valid),
    .r_id(r_id),
    .r_data(r_data),
    .r_error(r_error),
    .r_last(r_last),
    .drain_valid(drain_issue_valid),
    .drain_entry(drain_issue_entry),
    .drain_line(drain_line),
    .drain_level(drain_issue_level),
    .drain_user(drain_user),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .beat_data(beat_data),
    .beat_strb(beat_strb),
    .beat_error(beat_error),
    .lane_error_valid(lane_error_valid),
    .lane_error_entry(lane_error_entry),
    .w_accept(w_accept),
    .w_holder_valid(w_holder_valid),
    .w_holder_level(w_holder_level),
    .w_queued_levels(w_queued_levels),
    .b_valid(b_valid),
    .b_id(b_id),
    .b_error(b_error),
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
    .axi_bresp(axi_bresp)
  );

  // fill and victim buffers
  logic [1:0] fill_inject;
  logic fill_inject_used;
  logic [511:0] line_data;
  logic line_error;
  logic unused_line_valid;
  logic unused_line_corrected;
  logic [15:0] fill_corrected_lanes;
  logic [4:0] fill_corrected_line;
  logic [15:0] victim_corrected_lanes;
  logic [4:0] victim_corrected_line;
  logic [1:0] victim_inject;
  logic victim_inject_used;

  fill_path fill_buffer (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .wr_valid(r_accept),
    .wr_line(r_id),
    .wr_beat(r_last),
    .wr_data(r_data),
    .inject_flips(fill_inject),
    .inject_used(fill_inject_used),
    .rd_valid(fill_grant_valid && !fill_grant_replay),
    .rd_line(fill_grant_entry),
    .line_valid(unused_line_valid),
    .line_data(line_data),
    .line_error(line_error),
    .line_corrected(unused_line_corrected),
    .corrected_lanes(fill_corrected_lanes),
    .corrected_line(fill_corrected_line)
  );

  victim_path victim_buffer (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .cap_valid(capture_take),
    .cap_line(capture_take_entry),
    .cap_data(slc_victim_data),
    .cap_mask(slc_victim_mask),
    .inject_flips(victim_inject),
    .inject_used(victim_inject_used),
    .dr_valid(drain_grant_valid),
    .dr_line(drain_grant_entry),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .beat_data(beat_data),
    .beat_strb(beat_strb),
    .beat_error(beat_error),
    .corrected_lanes(victim_corrected_lanes),
    .corrected_line(victim_corrected_line)
  );

  // fill output
  fill_output fill_port (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .grant_valid(fill_grant_valid),
    .grant_replay(fill_grant_replay),
    .grant_entry(fill_grant_entry),
    .grant_level(fill_grant_level),
    .read_entry(read_entry),
    .read_line(read_line),
    .read_level(read_level),
    .read_way(read_way),
    .read_target_valid(read_target_valid),
    .read_targets(read_targets),
    .read_error(read_error),
    .read_replay(replay_read_miss),
    .line_data(line_data),
    .line_error(line_error),
    .slc_fill_ready(slc_fill_ready),
    .slc_fill_valid(slc_fill_valid),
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
    .transfer(transfer),
    .transfer_fill(transfer_fill),
    .transfer_replay(transfer_replay),
    .presented_fill(presented_fill),
    .presented_replay(presented_replay),
    .presented_entry(presented_entry),
    .presented_level(presented_level),
    .fill_transferred(fill_transferred),
    .transferred_entry(transferred_entry),
    .transferred_line(transferred_line),
    .holder_valid(fill_holder_valid),
    .holder_level(fill_holder_level),
    .queued_levels(fill_queued_levels)
  );

  // interference counters and the register ring
  logic counters_freeze;
  logic counters_clear;
  logic [3:0] counter_index;
  logic [31:0] counter_value;
  logic request;
  logic request_write;
  logic [7:0] request_address;
  logic [15:0] request_data;
  logic acknowledge;
  logic [15:0] acknowledge_data;
  logic [1:0] acknowledge_status;

  interference_counters counters (
    .clk(clk),
    .rst(rst),
    .waiting(waiting),
    .holder_valid(holder_valid),
    .holder_level(holder_level),
    .freeze(counters_freeze),
    .clear(counters_clear),
    .rd_index(counter_index),
    .rd_value(counter_value)
  );

  ring_node #(
    .ENTRIES_PER_LEVEL(ENTRIES_PER_LEVEL)
  ) node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .core_in_reset_async(rst),
    .req(request),
    .req_write(request_write),
    .req_addr(request_address),
    .req_wdata(request_data),
    .ack(acknowledge),
    .ack_rdata(acknowledge_data),
    .ack_status(acknowledge_status)
  );

  ring_regs #(
    .ENTRIES_PER_LEVEL(ENTRIES_PER_LEVEL)
  ) registers (
    .clk(clk),
    .rst(rst),
    .req(request),
    .req_write(request_write),
    .req_addr(request_address),
    .req_wdata(request_data),
    .ack(acknowledge),
    .ack_rdata(acknowledge_data),
    .ack_status(acknowledge_status),
    .counter_index(counter_index),
    .counter_value(counter_value),
    .counters_freeze(counters_freeze),
    .counters_clear(counters_clear),
    .write_slots(write_slots),
    .fill_inject(fill_inject),
    .victim_inject(victim_inject),
    .fill_inject_used(fill_inject_used),
    .victim_inject_used(victim_inject_used),
    .error_report_valid(error_report_valid),
    .error_report_kind(error_report_kind),
    .error_report_level(error_report_level),
    .error_report_addr(error_report_addr),
    .error_register_free(error_register_free),
    .sticky_valid(sticky_valid),
    .sticky_addr(sticky_line),
    .error_held_more(error_held_more),
    .protocol_error_event(protocol_error_event),
    .fill_corrected_lanes(fill_corrected_lanes),
    .fill_corrected_line(fill_corrected_line),
    .victim_corrected_lanes(victim_corrected_lanes),
    .victim_corrected_line(victim_corrected_line)
  );

endmodule
