module fabric_arbiter
  import mshr_pkg::*;
#(
  parameter int ENTRIES_PER_LEVEL = 8,
  localparam int ENTRIES = LEVELS * ENTRIES_PER_LEVEL
) (
  input  logic                               clk,
  input  logic                               rst,

  input  logic [ENTRIES-1:0]                 ar_eligible,
  input  logic [ENTRIES-1:0][1:0]            mshr_effective_level,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]    mshr_older,
  input  logic                               ar_accept,
  output logic                               ar_issue_valid,
  output logic [ENTRIES-1:0]                 ar_issue,
  output logic [ENTRY_BITS-1:0]              ar_issue_entry,
  output logic [1:0]                         ar_issue_level,

  input  logic [ENTRIES-1:0]                 drain_ready,
  input  logic [ENTRIES-1:0][1:0]            victim_own_level,
  input  logic [ENTRIES-1:0][1:0]            victim_effective_level,
  input  logic [ENTRIES-1:0]                 victim_inheriting,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]    victim_older,
  input  logic [LEVELS-1:0][3:0]             write_slots,
  input  logic                               slot_release_valid,
  input  logic [1:0]                         slot_release_level,
  input  logic                               w_accept,
  output logic [ENTRIES-1:0]                 drain_grant,
  output logic                               drain_grant_valid,
  output logic [ENTRY_BITS-1:0]              drain_grant_entry,
  output logic                               drain_issue_valid,
  output logic [ENTRIES-1:0]                 drain_issue,
  output logic [ENTRY_BITS-1:0]              drain_issue_entry,
  output logic [1:0]                         drain_issue_level,

  input  logic                               complete_valid,
  input  logic [ENTRY_BITS-1:0]              complete_entry,
  input  logic [ENTRIES-1:0]                 complete,
  input  logic [LEVELS-1:0]                  park_ready,
  input  logic [LEVELS-1:0]                  replay_valid,
  input  logic                               fill_transfer,
  output logic                               fill_grant_valid,
  output logic                               fill_grant_replay,
  output logic [ENTRY_BITS-1:0]              fill_grant_entry,
  output logic [1:0]                         fill_grant_level,

  input  logic [LEVELS-1:0]                  alloc_waiting,
  input  logic                               stage_valid,
  input  logic [1:0]                         stage_level,
  input  logic                               ar_holder_valid,
  input  logic [1:0]                         ar_holder_level,
  input  logic                               w_holder_valid,
  input  logic [1:0]                         w_holder_level,
  input  logic                               fill_holder_valid,
  input  logic [1:0]                         fill_holder_level,
  input  logic [LEVELS-1:0]                  ar_queued,
  input  logic [LEVELS-1:0]                  w_queued,
  input  logic [LEVELS-1:0]                  fill_queued,
  output logic [3:0][LEVELS-1:0]             waiting,
  output logic [3:0]                         holder_valid,
  output logic [3:0][1:0]                    holder_level
);

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [ENTRY_BITS-1:0] value;
    value = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      value = value | ({ENTRY_BITS{onehot[index]}} & ENTRY_BITS'(index));
    end
    return value;
  endfunction

  function automatic logic [LEVELS-1:0] levels_of(input logic [ENTRIES-1:0] requests,
                                                 input logic [ENTRIES-1:0][1:0] levels);
    logic [LEVELS-1:0] present;
    present = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      present = present | ({LEVELS{requests[index]}} & (LEVELS'(1) << levels[index]));
    end
    return present;
  endfunction

  // read addresses. The winner is registered and its fields are read in the
  // next cycle, so three places behind the AR output keep one issue per cycle.
  logic [1:0] ar_used;
  logic [ENTRIES-1:0] ar_grant;
  logic [ENTRIES-1:0] ar_winner;
  logic ar_winner_valid;
  logic ar_grant_valid;
  logic [1:0] ar_grant_level;
  logic ar_room;
  logic [LEVELS-1:0] ar_present;
  logic [LEVELS-1:0] ar_others;

  age_arbiter #(
    .COUNT(ENTRIES)
  ) ar_arbiter (
    .request(ar_eligible),
    .level(mshr_effective_level),
    .older(mshr_older),
    .grant(ar_winner),
    .grant_valid(ar_winner_valid),
    .grant_level(ar_grant_level),
    .present(ar_present),
    .others(ar_others)
  );

  assign ar_room = ar_used != 2'd3;
  assign ar_grant_valid = ar_winner_valid && ar_room;
  assign ar_grant = ar_room ? ar_winner : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_used <= '0;
      ar_issue_valid <= 1'b0;
    end else begin
      ar_used <= ar_used + 2'(ar_grant_valid) - 2'(ar_accept);
      ar_issue_valid <= ar_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    ar_issue <= ar_grant;
    ar_issue_level <= ar_grant_level;
  end

  assign ar_issue_entry = encode(ar_issue);

  // writebacks. A victim uses a slot of its own level, and one that inherited a
  // more critical level goes ahead even when those slots are all taken.
  logic [LEVELS-1:0][3:0] slots_used;
  logic [LEVELS-1:0] slot_free;
  logic [ENTRIES-1:0] drain_eligible;
  logic [ENTRIES-1:0] drain_winner;
  logic drain_winner_valid;
  logic [1:0] drain_grant_level;
  logic [LEVELS-1:0] drain_present;
  logic [LEVELS-1:0] drain_others;
  logic [2:0] w_used;
  logic w_room;
  logic [1:0] drain_own_level;

  // the count follows the registered issue, which is safe as drains are never
  // granted in consecutive cycles. The free flag is registered from the next count,
  // so the eligibility of a drain starts from a flop. Both outcomes of the late B
  // response are prepared, and the response only picks one.
  logic [1:0] issue_own_level;

  for (genvar level = 0; level < LEVELS; level++) begin : slots
    logic [3:0] used_issued;
    logic released;

    assign used_issued = slots_used[level] + 4'(drain_issue_valid && issue_own_level == 2'(level));
    assign released = slot_release_valid && slot_release_level == 2'(level);

    always_ff @(posedge clk) begin
      if (rst) begin
        slots_used[level] <= '0;
        slot_free[level] <= 1'b1;
      end else if (released) begin
        slots_used[level] <= used_issued - 1'b1;
        slot_free[level] <= used_issued <= write_slots[level];
      end else begin
        slots_used[level] <= used_issued;
        slot_free[level] <= used_issued < write_slots[level];
      end
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : victims
    assign drain_eligible[index] = drain_ready[index]
                                && (slot_free[victim_own_level[index]]
                                    || victim_inheriting[index]);
  end

  age_arbiter #(
    .COUNT(ENTRIES)
  ) drain_arbiter (
    .request(drain_eligible),
    .level(victim_effective_level),
    .older(victim_older),
    .grant(drain_winner),
    .grant_valid(drain_winner_valid),
    .grant_level(drain_grant_level),
    .present(drain_present),
    .others(drain_others)
  );

  // five beats of room cover the three cycles from grant to the port, and the
  // victim buffers take a drain every other cycle
  logic drain_previous;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_previous <= 1'b0;
    end else begin
      drain_previous <= drain_grant_valid;
    end
  end

  assign w_room = w_used <= 3'd3 && !drain_previous;
  assign drain_grant_valid = drain_winner_valid && w_room;
  assign drain_grant = w_room ? drain_winner : '0;
  assign drain_grant_entry = encode(drain_winner);

  always_comb begin
    drain_own_level = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      drain_own_level = drain_own_level | ({2{drain_winner[index]}} & victim_own_level[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_used <= '0;
      drain_issue_valid <= 1'b0;
    end else begin
      w_used <= w_used + (drain_grant_valid ? 3'd2 : 3'd0) - 3'(w_accept);
      drain_issue_valid <= drain_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_issue <= drain_grant;
    drain_issue_entry <= drain_grant_entry;
    drain_issue_level <= drain_grant_level;
    issue_own_level <= drain_own_level;
  end

  // fill output, completed fills in arrival order ahead of replays
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] arrivals;
  logic [ENTRY_BITS-1:0] arrival_head;
  logic [ENTRY_BITS-1:0] arrival_tail;
  logic [ENTRY_BITS:0] arrival_count;
  logic arrivals_waiting;
  logic fill_candidate;
  logic [ENTRY_BITS-1:0] fill_candidate_entry;
  logic [2:0] fill_used;
  logic fill_room;
  logic grant_fill;
  logic [2*LEVELS-1:0] replay_requests;
  logic [2*LEVELS-1:0] replay_winner;
  logic [1:0] replay_level;
  logic replay_park;
  logic arrival_push;
  logic arrival_pop;
  logic [ENTRY_BITS-1:0] arrival_next;
  logic [ENTRY_BITS-1:0] head_entry;

  assign arrivals_waiting = arrival_count != '0;
  assign fill_candidate = arrivals_waiting || complete_valid;
  assign fill_room = fill_used != 3'd4;
  assign grant_fill = fill_candidate && fill_room;
  assign fill_candidate_entry = arrivals_waiting ? head_entry : complete_entry;
  assign fill_grant_entry = fill_candidate ? fill_candidate_entry : ENTRY_BITS'({replay_park, replay_level});
  assign arrival_pop = grant_fill && arrivals_waiting;
  assign arrival_push = complete_valid && !(grant_fill && !arrivals_waiting);

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_head <= '0;
      arrival_tail <= '0;
      arrival_count <= '0;
    end else begin
      if (arrival_pop) begin
        arrival_head <= arrival_next;
      end
      if (arrival_push) begin
        arrival_tail <= (arrival_tail == ENTRY_BITS'(ENTRIES - 1)) ? '0 : arrival_tail + 1'b1;
      end
      arrival_count <= arrival_count + (ENTRY_BITS+1)'(arrival_push) - (ENTRY_BITS+1)'(arrival_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_push) begin
      arrivals[arrival_tail] <= complete_entry;
    end
  end

  // the head of the arrival order has a register of its own, to keep the read of the
  // list off the grant
  assign arrival_next = (arrival_head == ENTRY_BITS'(ENTRIES - 1)) ? '0 : arrival_head + 1'b1;

  always_ff @(posedge clk) begin
    if (arrival_push && arrival_count == (ENTRY_BITS+1)'(arrival_pop)) begin
      head_entry <= complete_entry;
    end else if (arrival_pop) begin
      head_entry <= arrivals[arrival_next];
    end
  end

  for (genvar level = 0; level < LEVELS; level++) begin : replays
    assign replay_requests[2*level] = park_ready[level];
    assign replay_requests[2*level+1] = replay_valid[level];
  end

  assign replay_winner = replay_requests & ~(replay_requests - 1'b1);
  assign replay_level = (replay_winner[1:0] != 0) ? 2'd0 : (replay_winner[3:2] != 0) ? 2'd1
                      : (replay_winner[5:4] != 0) ? 2'd2 : 2'd3;
  assign replay_park = |(replay_winner & {LEVELS{2'b01}});
  assign fill_grant_valid = fill_room && (fill_candidate || replay_requests != '0);
  assign fill_grant_replay = !fill_candidate;

  always_comb begin
    fill_grant_level = replay_level;
    if (fill_candidate) begin
      fill_grant_level = mshr_effective_level[fill_candidate_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_used <= '0;
    end else begin
      fill_used <= fill_used + 3'(fill_grant_valid) - 3'(fill_transfer);
    end
  end

  // waiting and holding levels per resource
  logic [ENTRIES-1:0] fill_granted;
  logic [LEVELS-1:0] fill_waiting;
  logic [LEVELS-1:0] replay_waiting;
  logic [LEVELS-1:0] complete_now;

  assign complete_now = complete_valid ? (LEVELS'(1) << mshr_effective_level[complete_entry]) : '0;

  for (genvar index = 0; index < ENTRIES; index++) begin : granted
    assign fill_granted[index] = grant_fill && fill_candidate_entry == ENTRY_BITS'(index);
  end

  logic [2*LEVELS-1:0] replay_granted;
  logic complete_granted;

  assign replay_granted = (fill_grant_valid && fill_grant_replay) ? replay_winner : '0;
  assign complete_granted = grant_fill && !arrivals_waiting;

  for (genvar level = 0; level < LEVELS; level++) begin : replay_levels
    assign replay_waiting[level] = |(replay_requests[2*level+:2] & ~replay_granted[2*level+:2]);
  end

  assign fill_waiting = levels_of(complete & ~fill_granted, mshr_effective_level)
                      | (complete_granted ? '0 : complete_now)
                      | replay_waiting;

  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      waiting[0][level] = alloc_waiting[level] && !(stage_valid && stage_level == 2'(level));
    end
    waiting[1] = (ar_room ? ar_others : ar_present) | ar_queued;
    waiting[2] = (w_room ? drain_others : drain_present) | w_queued;
    waiting[3] = fill_waiting | fill_queued;
  end

  assign holder_valid[0] = stage_valid;
  assign holder_level[0] = stage_level;
  // the request presented at the port holds the resource, else the one granted
  assign holder_valid[1] = ar_holder_valid || ar_grant_valid;
  assign holder_level[1] = ar_holder_valid ? ar_holder_level : ar_grant_level;
  assign holder_valid[2] = w_holder_valid || drain_grant_valid;
  assign holder_level[2] = w_holder_valid ? w_holder_level : drain_grant_level;
  assign holder_valid[3] = fill_holder_valid || fill_grant_valid;
  assign holder_level[3] = fill_holder_valid ? fill_holder_level : fill_grant_level;

endmodule
