module victim_table
  import mshr_pkg::*;
#(
  parameter int ENTRIES_PER_LEVEL = 8,
  localparam int ENTRIES = LEVELS * ENTRIES_PER_LEVEL
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_enable,

  input  logic                                  slc_victim_valid,
  output logic [LEVELS-1:0]                     slc_victim_ready,
  input  logic [43:6]                           slc_victim_addr,
  input  logic [1:0]                            slc_victim_level,
  input  logic [3:0]                            slc_victim_req_id,
  output logic                                  capture_take,
  output logic [ENTRY_BITS-1:0]                 capture_take_entry,

  output logic                                  capture_valid,
  output logic [ENTRY_BITS-1:0]                 capture_entry,
  output logic [LINE_BITS-1:0]                  capture_line,
  output logic [ENTRIES-1:0][LINE_BITS-1:0]     entry_line,
  output logic [ENTRIES-1:0]                    pending_match,
  output logic [ENTRIES-1:0]                    failed_match,

  input  logic [ENTRIES-1:0]                    mshr_valid,
  input  logic [ENTRIES-1:0][LINE_BITS-1:0]     mshr_line,
  input  logic [ENTRIES-1:0]                    mshr_dependency_valid,
  input  logic [ENTRIES-1:0][ENTRY_BITS-1:0]    mshr_dependency,
  input  logic [ENTRIES-1:0][1:0]               mshr_effective_level,

  output logic [ENTRIES-1:0]                    drain_ready,
  output logic [ENTRIES-1:0][1:0]               own_level,
  output logic [ENTRIES-1:0][1:0]               effective_level,
  output logic [ENTRIES-1:0]                    inheriting,
  output logic [ENTRIES-1:0][ENTRIES-1:0]       older,
  input  logic [ENTRIES-1:0]                    drain_grant,
  input  logic [ENTRIES-1:0]                    drain_issue,
  output logic [LINE_BITS-1:0]                  drain_line,
  output logic [3:0]                            drain_user,
  input  logic                                  lane_error_valid,
  input  logic [ENTRY_BITS-1:0]                 lane_error_entry,

  input  logic                                  b_valid,
  input  logic [ENTRY_BITS-1:0]                 b_id,
  input  logic                                  b_error,
  output logic                                  release_valid,
  output logic [ENTRY_BITS-1:0]                 release_entry,
  output logic                                  release_error,
  output logic [1:0]                            release_level,

  input  logic                                  error_register_free,
  output logic                                  error_report_valid,
  output logic [1:0]                            error_report_kind,
  output logic [1:0]                            error_report_level,
  output logic [43:6]                           error_report_addr,
  output logic                                  error_held_more,
  output logic                                  protocol_error_event
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] CAPTURE = 3'd1;
  localparam logic [2:0] READY = 3'd2;
  localparam logic [2:0] ISSUED = 3'd3;
  localparam logic [2:0] FAILED = 3'd4;

  logic [ENTRIES-1:0] taking;
  logic [ENTRIES-1:0] free_now;
  logic [ENTRIES-1:0] freeing;
  logic [ENTRIES-1:0] issued;
  logic [ENTRIES-1:0] held;
  logic [ENTRIES-1:0] b_hit;
  logic [ENTRIES-1:0] lane_failed;
  logic [ENTRIES-1:0] bresp_failed;
  logic [ENTRIES-1:0][3:0] requester;
  logic [LEVELS-1:0][ENTRY_BITS-1:0] offered;
  logic [LEVELS-1:0][ENTRIES_PER_LEVEL-1:0] offered_onehot;
  logic [LEVELS-1:0] offer_valid;
  logic [LEVELS-1:0] take_level;
  logic b_accept;
  logic b_failing;
  logic report_held;
  logic report_response;
  logic [ENTRIES-1:0] held_first;
  logic [ENTRIES-1:0] report_select;

  logic [LEVELS-2:0][ENTRIES-1:0] mshr_at_level;

  function automatic logic [ENTRY_BITS-1:0] encode_offer(input logic [ENTRIES_PER_LEVEL-1:0] onehot,
                                                        input int level);
    logic [ENTRY_BITS-1:0] value;
    value = '0;
    for (int index = 0; index < ENTRIES_PER_LEVEL; index++) begin
      value = value | ({ENTRY_BITS{onehot[index]}} & ENTRY_BITS'(level * ENTRIES_PER_LEVEL + index));
    end
    return value;
  endfunction

  for (genvar level = 0; level < LEVELS - 1; level++) begin : mshr_levels
    for (genvar mshr = 0; mshr < ENTRIES; mshr++) begin : mshrs
      assign mshr_at_level[level][mshr] = mshr_effective_level[mshr] == 2'(level);
    end
  end

  // transfer at the port into the entry offered for its level
  for (genvar level = 0; level < LEVELS; level++) begin : takes
    assign take_level[level] = slc_victim_valid && slc_victim_level == 2'(level) && offer_valid[level];
  end

  assign capture_take = |take_level;
  assign capture_take_entry = offered[slc_victim_level];

  // capture register, written to its entry one cycle later
  logic [1:0] capture_level;
  logic [3:0] capture_requester;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= capture_take;
    end
  end

  clock_gate capture_gate (
    .clk(clk),
    .enable(capture_take),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_entry <= capture_take_entry;
    capture_line <= slc_victim_addr;
    capture_level <= slc_victim_level;
    capture_requester <= slc_victim_req_id;
  end

  // responses, with a failed victim held while the error register is busy
  assign b_accept = b_valid && |(b_hit & issued);
  assign b_failing = b_error || |(b_hit & lane_failed);
  assign report_held = error_register_free && |held;
  assign report_response = error_register_free && !report_held && b_accept && b_failing;

  always_comb begin
    held_first = held & ~(held - 1'b1);
  end

  assign report_select = report_held ? held_first : b_hit;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : entries
    logic [2:0] status;
    logic written;
    logic entry_clk;
    logic [LINE_BITS-1:0] line;
    logic [1:0] level;
    logic [3:0] user;
    logic [1:0] effective;
    logic raised;
    logic [1:0] level_next;
    logic [1:0] inherited;
    logic lane_error;
    logic bresp_error;
    logic b_here;

    assign taking[entry] = take_level[entry/ENTRIES_PER_LEVEL] && offered_onehot[entry/ENTRIES_PER_LEVEL][entry%ENTRIES_PER_LEVEL];
    assign written = capture_valid && capture_entry == ENTRY_BITS'(entry);
    assign b_hit[entry] = b_id == ENTRY_BITS'(entry);
    assign b_here = b_accept && b_hit[entry];
    assign freeing[entry] = (b_here && (!b_failing || report_response)) || (report_held && held_first[entry]);

    always_ff @(posedge clk) begin
      if (rst) begin
        status <= FREE;
      end else if (taking[entry]) begin
        status <= CAPTURE;
      end else if (written) begin
        status <= READY;
      end else if (drain_grant[entry]) begin
        status <= ISSUED;
      end else if (freeing[entry]) begin
        status <= FREE;
      end else if (b_here) begin
        status <= FAILED;
      end
    end

    always_ff @(posedge clk) begin
      if (written) begin
        lane_error <= 1'b0;
        bresp_error <= 1'b0;
      end else begin
        if (lane_error_valid && lane_error_entry == ENTRY_BITS'(entry)) begin
          lane_error <= 1'b1;
        end
        if (b_here && b_error) begin
          bresp_error <= 1'b1;
        end
      end
    end

    clock_gate entry_gate (
      .clk(clk),
      .enable(written),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line <= capture_line;
      level <= capture_level;
      user <= capture_requester;
    end

    // inherited level from the misses waiting on this entry, one cycle late
    logic [ENTRIES-1:0] waiter;
    logic [LEVELS-2:0] waiter_level;

    for (genvar mshr = 0; mshr < ENTRIES; mshr++) begin : waiters
      assign waiter[mshr] = mshr_dependency_valid[mshr] && mshr_dependency[mshr] == ENTRY_BITS'(entry);
    end

    for (genvar waiting_level = 0; waiting_level < LEVELS - 1; waiting_level++) begin : waiter_levels
      assign waiter_level[waiting_level] = |(waiter & mshr_at_level[waiting_level]);
    end

    assign inherited = waiter_level[0] ? 2'd0 : waiter_level[1] ? 2'd1 : waiter_level[2] ? 2'd2 : 2'd3;

    assign level_next = written ? capture_level : level;

    always_ff @(posedge clk) begin
      effective <= (inherited < level_next) ? inherited : level_next;
      raised <= inherited < level_next;
    end

    assign free_now[entry] = status == FREE;
    assign issued[entry] = status == ISSUED;
    assign held[entry] = status == FAILED;
    assign lane_failed[entry] = lane_error;
    assign bresp_failed[entry] = bresp_error;
    assign entry_line[entry] = line;
    assign own_level[entry] = level;
    assign effective_level[entry] = effective;
    assign inheriting[entry] = raised;
    assign requester[entry] = user;
    assign drain_ready[entry] = status == READY;
    assign pending_match[entry] = (status == READY || status == ISSUED) && !b_here;
    assign failed_match[entry] = status == FAILED || (b_here && b_failing);
  end

  // entry offered to each level from the next state. Both outcomes of the port are
  // prepared down to the registers, so that the late inputs only pick one.
  for (genvar level = 0; level < LEVELS; level++) begin : offers
    logic [ENTRIES_PER_LEVEL-1:0] owned_free;
    logic [ENTRIES_PER_LEVEL-1:0] owned_freeing;
    logic [ENTRIES_PER_LEVEL-1:0] free_if_taken;
    logic [ENTRIES_PER_LEVEL-1:0] free_if_idle;
    logic [ENTRIES_PER_LEVEL-1:0] first_if_taken;
    logic [ENTRIES_PER_LEVEL-1:0] first_if_idle;
    logic [ENTRIES_PER_LEVEL-1:0] first;

    assign owned_free = free_now[level*ENTRIES_PER_LEVEL+:ENTRIES_PER_LEVEL];
    assign owned_freeing = freeing[level*ENTRIES_PER_LEVEL+:ENTRIES_PER_LEVEL];
    assign free_if_taken = (owned_free & ~offered_onehot[level]) | owned_freeing;
    assign free_if_idle = owned_free | owned_freeing;
    assign first_if_taken = free_if_taken & ~(free_if_taken - 1'b1);
    assign first_if_idle = free_if_idle & ~(free_if_idle - 1'b1);
    assign first = take_level[level] ? first_if_taken : first_if_idle;

    always_ff @(posedge clk) begin
      if (rst) begin
        slc_victim_ready[level] <= 1'b0;
        offer_valid[level] <= 1'b0;
      end else if (take_level[level]) begin
        slc_victim_ready[level] <= free_if_taken != '0;
        offer_valid[level] <= free_if_taken != '0;
      end else begin
        slc_victim_ready[level] <= free_if_idle != '0;
        offer_valid[level] <= free_if_idle != '0;
      end
    end

    always_ff @(posedge clk) begin
      offered_onehot[level] <= first;
      offered[level] <= take_level[level] ? encode_offer(first_if_taken, level) : encode_offer(first_if_idle, level);
    end
  end

  // drain fields, the cycle after the grant
  always_comb begin
    drain_line = '0;
    drain_user = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      drain_line = drain_line | ({LINE_BITS{drain_issue[index]}} & entry_line[index]);
      drain_user = drain_user | ({4{drain_issue[index]}} & requester[index]);
    end
  end

  // release of the misses waiting on a response, and the write slot
  assign release_valid = b_accept;
  assign release_entry = b_id;
  assign release_error = b_failing;

  always_comb begin
    release_level = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      release_level = release_level | ({2{b_hit[index]}} & own_level[index]);
    end
  end

  // report to the sticky error register
  assign error_report_valid = report_held || report_response;
  assign error_held_more = |held;

  always_comb begin
    error_report_kind = '0;
    error_report_level = '0;
    error_report_addr = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (report_select[index]) begin
        error_report_kind = error_report_kind | {lane_failed[index], bresp_failed[index] || (!report_held && b_error)};
        error_report_level = error_report_level | own_level[index];
        error_report_addr = error_report_addr | entry_line[index];
      end
    end
  end

  // a victim of a line that is still pending breaks the slice protocol. A held failed
  // victim is no longer pending, because its B has come. The flag is
  // status only, so the compares are reduced over two cycles.
  localparam int CONFLICT_GROUPS = 2 * ENTRIES / 8;

  logic [ENTRIES-1:0] mshr_conflict;
  logic [ENTRIES-1:0] victim_conflict;
  logic [2*ENTRIES-1:0] conflicts;
  logic [CONFLICT_GROUPS-1:0] conflict_group;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : conflicts_at
    assign mshr_conflict[entry] = mshr_valid[entry] && mshr_line[entry] == capture_line;
    assign victim_conflict[entry] = (drain_ready[entry] || issued[entry]) && entry_line[entry] == capture_line;
  end

  assign conflicts = {mshr_conflict, victim_conflict};

  always_ff @(posedge clk) begin
    if (rst) begin
      conflict_group <= '0;
      protocol_error_event <= 1'b0;
    end else begin
      for (int group = 0; group < CONFLICT_GROUPS; group++) begin
        conflict_group[group] <= capture_valid && |conflicts[8*group+:8];
      end
      protocol_error_event <= |conflict_group;
    end
  end

  // capture order, recorded as the capture register is written
  logic [ENTRIES-1:0] writing;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : writes
    assign writing[entry] = capture_valid && capture_entry == ENTRY_BITS'(entry);
  end

  for (genvar row = 0; row < ENTRIES; row++) begin : age_rows
    assign older[row][row] = 1'b0;
    for (genvar column = row + 1; column < ENTRIES; column++) begin : age_columns
      logic row_older;

      always_ff @(posedge clk) begin
        if (writing[column]) begin
          row_older <= 1'b1;
        end else if (writing[row]) begin
          row_older <= 1'b0;
        end
      end

      assign older[row][column] = row_older;
      assign older[column][row] = !row_older;
    end
  end

endmodule
