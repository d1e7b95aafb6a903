module miss_alloc
  import mshr_pkg::*;
#(
  parameter int ENTRIES_PER_LEVEL = 8,
  localparam int ENTRIES = LEVELS * ENTRIES_PER_LEVEL
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_enable,

  input  logic                                  slc_miss_valid,
  output logic [LEVELS-1:0]                     slc_miss_ready,
  input  logic [43:6]                           slc_miss_addr,
  input  logic [1:0]                            slc_miss_level,
  input  logic [3:0]                            slc_miss_req_id,
  input  logic [9:0]                            slc_miss_tag,
  input  logic [3:0]                            slc_miss_way,
  input  logic [1:0]                            slc_miss_kind,
  input  logic [5:0]                            slc_miss_offset,

  input  logic [ENTRIES-1:0]                    mshr_valid,
  input  logic [ENTRIES-1:0]                    mshr_open,
  input  logic [ENTRIES-1:0]                    mshr_full,
  input  logic [ENTRIES-1:0][LINE_BITS-1:0]     mshr_line,
  input  logic [ENTRIES-1:0]                    victim_pending,
  input  logic [ENTRIES-1:0]                    victim_failed,
  input  logic [ENTRIES-1:0][LINE_BITS-1:0]     victim_line,
  input  logic                                  capture_valid,
  input  logic [ENTRY_BITS-1:0]                 capture_entry,
  input  logic [LINE_BITS-1:0]                  capture_line,
  input  logic                                  sticky_valid,
  input  logic [LINE_BITS-1:0]                  sticky_line,

  input  logic                                  fill_transferred,
  input  logic [ENTRY_BITS-1:0]                 transferred_entry,
  input  logic [LINE_BITS-1:0]                  transferred_line,
  input  logic                                  transfer_replay,
  input  logic                                  presented_fill,
  input  logic                                  presented_replay,
  input  logic [ENTRY_BITS-1:0]                 presented_entry,
  input  logic [1:0]                            presented_level,
  input  logic                                  replay_grant_valid,
  input  logic [2:0]                            replay_grant_register,
  input  logic [2:0]                            replay_read_register,
  output logic [MISS_BITS-1:0]                  replay_read_miss,
  output logic [LEVELS-1:0]                     park_ready,
  output logic [LEVELS-1:0]                     replay_valid,

  output logic                                  alloc_valid,
  output logic [ENTRIES-1:0]                    alloc_select,
  output logic                                  alloc_dependency_valid,
  output logic [ENTRY_BITS-1:0]                 alloc_dependency,
  output logic                                  alloc_writeback_error,
  output logic                                  merge_valid,
  output logic                                  raise_valid,
  output logic [ENTRIES-1:0]                    hit_select,

  output logic                                  stage_valid,
  output logic [MISS_BITS-1:0]                  stage_miss,
  output logic [LEVELS-1:0]                     level_waiting
);

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] vector);
    return vector & ~(vector - 1'b1);
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [ENTRY_BITS-1:0] value;
    value = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      value = value | ({ENTRY_BITS{onehot[index]}} & ENTRY_BITS'(index));
    end
    return value;
  endfunction

  logic [MISS_BITS-1:0] port_miss;
  logic [LINE_BITS-1:0] stage_line;
  logic [1:0] stage_level;
  logic stage_marked;
  logic [LEVELS-1:0] stage_at;
  logic consumed;
  logic stay_for_entry;
  logic stay_for_replay;
  logic to_park;
  logic to_replay;
  logic [LEVELS-1:0] park_taken;
  logic [LEVELS-1:0] replay_taken;
  logic [LEVELS-1:0] blocked_for_entry;
  logic [LEVELS-1:0] blocked_for_replay;
  logic [LEVELS-1:0][ENTRIES_PER_LEVEL-1:0] owned_valid;
  logic [LEVELS-1:0] candidate_early;
  logic [LEVELS-1:0] candidate_late;
  logic [LEVELS-1:0][MISS_BITS-1:0] candidate;
  logic [LEVELS-1:0] candidate_marked;
  logic [LEVELS-1:0][MISS_BITS-1:0] park_miss;
  logic [LEVELS-1:0][MISS_BITS-1:0] replay_miss;

  assign port_miss = {slc_miss_addr, slc_miss_level, slc_miss_way,
                      slc_miss_req_id, slc_miss_tag, slc_miss_kind, slc_miss_offset};
  assign stage_line = stage_miss[MISS_LINE_LSB+:LINE_BITS];
  assign stage_level = stage_miss[MISS_LEVEL_LSB+:2];

  // match against every table entry, the victim in capture and the error address
  logic [ENTRIES-1:0] mshr_hit;
  logic [ENTRIES-1:0] pending_hit;
  logic [ENTRIES-1:0] failed_hit;
  logic [ENTRIES-1:0] free_select;
  logic hit;
  logic hit_open;
  logic hit_full;
  logic hit_sent;
  logic free_found;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : compares
    assign mshr_hit[entry] = mshr_valid[entry] && mshr_line[entry] == stage_line;
    assign pending_hit[entry] = victim_pending[entry] && victim_line[entry] == stage_line;
    assign failed_hit[entry] = victim_failed[entry] && victim_line[entry] == stage_line;
  end

  assign hit = |mshr_hit;
  assign hit_open = |(mshr_hit & mshr_open);
  assign hit_full = |(mshr_hit & mshr_full);

  // the MSHR of a fill that transferred last cycle is already free, so a miss of its line
  // is caught by the registered line of that transfer.
  assign hit_sent = fill_transferred && stage_line == transferred_line;

  for (genvar level = 0; level < LEVELS; level++) begin : owned
    assign owned_valid[level] = mshr_valid[level*ENTRIES_PER_LEVEL+:ENTRIES_PER_LEVEL];
  end

  assign free_select = lowest(~mshr_valid & (ENTRIES'({ENTRIES_PER_LEVEL{1'b1}}) << (stage_level * ENTRIES_PER_LEVEL)));
  assign free_found = ~&owned_valid[stage_level];

  always_ff @(posedge clk) begin
    assert (rst !== 1'b0 || !stage_valid || (mshr_hit & (mshr_hit - 1'b1)) == '0);
  end

  // outcome, with the park and replay registers free only if empty at the start of the cycle
  logic park_free;
  logic replay_free;

  assign park_free = !park_taken[stage_level];
  assign replay_free = !replay_taken[stage_level];

  always_comb begin
    merge_valid = 1'b0;
    raise_valid = 1'b0;
    alloc_valid = 1'b0;
    to_park = 1'b0;
    to_replay = 1'b0;
    stay_for_entry = 1'b0;
    stay_for_replay = 1'b0;
    if (stage_valid) begin
      if (stage_marked || hit_sent) begin
        to_replay = replay_free;
        stay_for_replay = !replay_free;
      end else if (hit && hit_open && !hit_full) begin
        merge_valid = 1'b1;
        raise_valid = 1'b1;
      end else if (hit) begin
        raise_valid = 1'b1;
        to_park = park_free;
        to_replay = replay_free && !park_free;
        stay_for_replay = !replay_free && !park_free;
      end else begin
        alloc_valid = free_found;
        stay_for_entry = !free_found;
      end
    end
  end

  assign consumed = stage_valid && !stay_for_entry && !stay_for_replay;
  assign alloc_select = stage_valid ? free_select : '0;
  assign hit_select = stage_valid ? mshr_hit : '0;

  // a pending victim of the line holds the read back, while the sticky address
  // and a held failed victim only flag the fill
  logic [ENTRIES-1:0] first_pending;
  logic capture_hit;

  assign capture_hit = capture_valid && capture_line == stage_line;
  assign first_pending = lowest(pending_hit);
  assign alloc_dependency_valid = capture_hit || pending_hit != '0;
  assign alloc_dependency = (pending_hit != '0) ? encode(first_pending) : capture_entry;
  assign alloc_writeback_error = (sticky_valid && sticky_line == stage_line) || failed_hit != '0;

  // per-level queues of two, park and replay registers
  for (genvar level = 0; level < LEVELS; level++) begin : levels
    logic ready_held;
    logic push;
    logic pop;
    logic head;
    logic [1:0] slot_valid;
    logic [1:0] slot_marked;
    logic [1:0] slot_filled;
    logic [1:0][MISS_BITS-1:0] slot_miss;
    logic [1:0] count;
    logic write_slot;
    logic at_stage;

    assign push = slc_miss_valid && slc_miss_level == 2'(level) && ready_held;
    assign at_stage = stage_at[level];
    assign pop = consumed && stage_level == 2'(level);
    assign count = 2'(slot_valid[0]) + 2'(slot_valid[1]);
    assign write_slot = slot_valid[head] ? !head : head;

    // ready promises room in the next occupancy, and the pin register has a twin
    always_ff @(posedge clk) begin
      if (rst) begin
        slc_miss_ready[level] <= 1'b0;
        ready_held <= 1'b0;
      end else begin
        slc_miss_ready[level] <= count == 2'd0 || pop || (count == 2'd1 && !push);
        ready_held <= count == 2'd0 || pop || (count == 2'd1 && !push);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        head <= 1'b0;
        slot_valid <= '0;
      end else begin
        if (pop) begin
          head <= !head;
        end
        for (int index = 0; index < 2; index++) begin
          if (push && write_slot == 1'(index)) begin
            slot_valid[index] <= 1'b1;
          end else if (pop && head == 1'(index)) begin
            slot_valid[index] <= 1'b0;
          end
        end
      end
    end

    for (genvar index = 0; index < 2; index++) begin : slots
      logic write;
      logic slot_clk;
      logic [MISS_BITS-1:0] data;

      assign write = push && write_slot == 1'(index);

      clock_gate slot_gate (
        .clk(clk),
        .enable(write),
        .test_enable(test_enable),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data <= port_miss;
      end

      assign slot_miss[index] = data;
      assign slot_filled[index] = fill_transferred && data[MISS_LINE_LSB+:LINE_BITS] == transferred_line;

      // a miss written in the cycle of its line's fill transfer is marked one cycle later
      always_ff @(posedge clk) begin
        if (write) begin
          slot_marked[index] <= 1'b0;
        end else if (slot_filled[index]) begin
          slot_marked[index] <= 1'b1;
        end
      end
    end

    // head after this cycle, offered to the stage with only its valid bit waiting for the outcome
    logic head_valid;
    logic second_valid;
    logic [MISS_BITS-1:0] head_miss;
    logic [MISS_BITS-1:0] second_miss;
    logic head_marked;
    logic second_marked;
    logic from_slot;

    assign head_valid = slot_valid[head];
    assign second_valid = slot_valid[!head];
    assign head_miss = slot_miss[head];
    assign second_miss = slot_miss[!head];
    assign head_marked = slot_marked[head] || slot_filled[head];
    assign second_marked = slot_marked[!head] || slot_filled[!head];
    assign from_slot = at_stage ? second_valid : head_valid;
    assign candidate_early[level] = !at_stage && (head_valid || push);
    assign candidate_late[level] = at_stage && (second_valid || push);
    assign candidate[level] = !from_slot ? port_miss : at_stage ? second_miss : head_miss;
    assign candidate_marked[level] = from_slot && (at_stage ? second_marked : head_marked);

    // blocked levels wait for an MSHR of their own, or for their replay register to empty
    logic replay_leaving;

    assign replay_leaving = transfer_replay && presented_entry[2:0] == {1'b0, 2'(level)};

    always_ff @(posedge clk) begin
      if (rst) begin
        blocked_for_entry[level] <= 1'b0;
        blocked_for_replay[level] <= 1'b0;
      end else begin
        blocked_for_entry[level] <= (blocked_for_entry[level] || (at_stage && stay_for_entry))
                                 && &owned_valid[level];
        blocked_for_replay[level] <= (blocked_for_replay[level] || (at_stage && stay_for_replay))
                                  && replay_taken[level] && !replay_leaving;
      end
    end

    // a level blocked for an MSHR is released, and charged, from the cycle after one frees,
    // while its flag clears a cycle later
    assign level_waiting[level] = slot_valid[head] && !(blocked_for_entry[level] && &owned_valid[level])
                               && !blocked_for_replay[level];

    // park register, replayed after the fill of the MSHR it hit
    logic park_filled;
    logic park_clk;
    logic park_done;
    logic park_granted;
    logic park_released;
    logic [ENTRY_BITS-1:0] park_entry;
    logic [MISS_BITS-1:0] park_data;

    assign park_filled = at_stage && to_park;
    assign park_released = fill_transferred && transferred_entry == park_entry;

    always_ff @(posedge clk) begin
      if (rst) begin
        park_taken[level] <= 1'b0;
      end else if (park_filled) begin
        park_taken[level] <= 1'b1;
      end else if (transfer_replay && presented_entry[2:0] == {1'b1, 2'(level)}) begin
        park_taken[level] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (park_filled) begin
        park_done <= 1'b0;
        park_granted <= 1'b0;
      end else begin
        if (park_released) begin
          park_done <= 1'b1;
        end
        if (replay_grant_valid && replay_grant_register == {1'b1, 2'(level)}) begin
          park_granted <= 1'b1;
        end
      end
    end

    clock_gate park_gate (
      .clk(clk),
      .enable(park_filled),
      .test_enable(test_enable),
      .gated_clk(park_clk)
    );

    always_ff @(posedge park_clk) begin
      park_data <= stage_miss;
      park_entry <= encode(mshr_hit);
    end

    assign park_miss[level] = park_data;

    assign park_ready[level] = park_taken[level] && (park_done || park_released) && !park_granted;

    // replay register, replayed at once
    logic replay_filled;
    logic replay_clk;
    logic replay_granted;
    logic [MISS_BITS-1:0] replay_data;

    assign replay_filled = at_stage && to_replay;

    always_ff @(posedge clk) begin
      if (rst) begin
        replay_taken[level] <= 1'b0;
      end else if (replay_filled) begin
        replay_taken[level] <= 1'b1;
      end else if (replay_leaving) begin
        replay_taken[level] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (replay_filled) begin
        replay_granted <= 1'b0;
      end else if (replay_grant_valid && replay_grant_register == {1'b0, 2'(level)}) begin
        replay_granted <= 1'b1;
      end
    end

    clock_gate replay_gate (
      .clk(clk),
      .enable(replay_filled),
      .test_enable(test_enable),
      .gated_clk(replay_clk)
    );

    always_ff @(posedge replay_clk) begin
      replay_data <= stage_miss;
    end

    assign replay_miss[level] = replay_data;

    assign replay_valid[level] = replay_taken[level] && !replay_granted;
  end

  // stage register, chosen from the queues' next state, most critical level first.
  // Both choices are prepared, and the outcome of this cycle only picks one.
  logic [LEVELS-1:0] open_level;
  logic [LEVELS-1:0] eligible_if_consumed;
  logic [LEVELS-1:0] eligible_if_kept;
  logic [LEVELS-1:0] chosen_if_consumed;
  logic [LEVELS-1:0] chosen_if_kept;
  logic [MISS_BITS-1:0] miss_if_consumed;
  logic [MISS_BITS-1:0] miss_if_kept;
  logic marked_if_consumed;
  logic marked_if_kept;
  logic stage_clk;

  for (genvar level = 0; level < LEVELS; level++) begin : selection
    logic stays_blocked_for_entry;
    logic stays_blocked_for_replay;

    // a blocked level is offered again while the port presents what it waits for, a fill
    // of its own level or its replay, because slc_fill_ready may not reach the stage. If
    // the slice does not take it, the miss stays and the level is blocked once more.
    assign stays_blocked_for_entry = blocked_for_entry[level] && &owned_valid[level]
                                  && !(presented_fill && presented_level == 2'(level));
    assign stays_blocked_for_replay = blocked_for_replay[level]
                                   && !(presented_replay && presented_entry[2:0] == {1'b0, 2'(level)});
    assign open_level[level] = !stays_blocked_for_entry && !stays_blocked_for_replay;
  end

  assign eligible_if_kept = candidate_early & open_level;
  assign eligible_if_consumed = (candidate_early | candidate_late) & open_level;
  assign chosen_if_kept = eligible_if_kept & ~(eligible_if_kept - 1'b1);
  assign chosen_if_consumed = eligible_if_consumed & ~(eligible_if_consumed - 1'b1);

  always_comb begin
    miss_if_consumed = '0;
    miss_if_kept = '0;
    marked_if_consumed = 1'b0;
    marked_if_kept = 1'b0;
    for (int level = 0; level < LEVELS; level++) begin
      miss_if_consumed = miss_if_consumed | ({MISS_BITS{chosen_if_consumed[level]}} & candidate[level]);
      miss_if_kept = miss_if_kept | ({MISS_BITS{chosen_if_kept[level]}} & candidate[level]);
      marked_if_consumed = marked_if_consumed | (chosen_if_consumed[level] && candidate_marked[level]);
      marked_if_kept = marked_if_kept | (chosen_if_kept[level] && candidate_marked[level]);
    end
  end

  // the level is also kept one-hot, as it selects much of the queue logic
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_at <= '0;
    end else begin
      stage_valid <= consumed ? eligible_if_consumed != '0 : eligible_if_kept != '0;
      stage_at <= consumed ? chosen_if_consumed : chosen_if_kept;
    end
  end

  // the gate opens whenever either choice has a miss, which keeps its enable early
  clock_gate stage_gate (
    .clk(clk),
    .enable(eligible_if_consumed != '0),
    .test_enable(test_enable),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_miss <= consumed ? miss_if_consumed : miss_if_kept;
    stage_marked <= consumed ? marked_if_consumed : marked_if_kept;
  end

  // replay payload, read in the fill output's third cycle
  assign replay_read_miss = replay_read_register[2] ? park_miss[replay_read_register[1:0]]
                                                    : replay_miss[replay_read_register[1:0]];

endmodule
