`timescale 1ns/1ps

module slice_driver
  import mshr_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  longint cycle,

  output logic slc_miss_valid,
  input  logic [3:0] slc_miss_ready,
  output logic [43:6] slc_miss_addr,
  output logic [1:0] slc_miss_level,
  output logic [3:0] slc_miss_req_id,
  output logic [9:0] slc_miss_tag,
  output logic [3:0] slc_miss_way,
  output logic [1:0] slc_miss_kind,
  output logic [5:0] slc_miss_offset,

  input  logic slc_fill_valid,
  output logic slc_fill_ready,
  input  logic slc_fill_replay,
  input  logic [43:6] slc_fill_addr,
  input  logic [3:0] slc_fill_target_valid,
  input  logic [39:0] slc_fill_target_tag,
  input  logic [1:0] slc_fill_error,

  output logic slc_victim_valid,
  input  logic [3:0] slc_victim_ready,
  output logic [43:6] slc_victim_addr,
  output logic [1:0] slc_victim_level,
  output logic [3:0] slc_victim_req_id,
  output logic [511:0] slc_victim_data,
  output logic [63:0] slc_victim_mask
);

  typedef enum logic [1:0] {ABSENT, HELD, EVICTING} line_state_t;

  typedef struct {
    miss_item_t item;
    bit forced;
    longint accepted;
    longint answered;
    bit replayed;
    bit withdrawn;
    logic [1:0] error;
    int target;
  } miss_record_t;

  typedef struct {
    victim_item_t item;
    bit filled;
    longint accepted;
  } victim_record_t;

  // records, read by the tests
  miss_record_t misses[int];
  victim_record_t victims[int];
  int miss_queue[4][$];
  int victim_queue[4][$];
  int tag_owner[1024];
  line_state_t line_state[line_t];
  int unanswered[line_t];
  int next_miss;
  int next_victim;
  logic [9:0] next_tag;
  int presented_miss;
  int presented_victim;
  longint misses_accepted;
  longint victims_accepted;
  longint fills_accepted;
  longint replays_accepted;
  longint last_fill_cycle;

  // settings
  int fill_ready_percent;
  bit fill_ready_hold;
  bit reissue_replays;
  bit random_traffic;
  int miss_percent;
  int victim_percent;
  int drop_percent;
  int level_weight[4];
  int queue_limit;
  line_t pool[$];
  longint unsigned random_state;

  initial begin
    clear();
    fill_ready_percent = 100;
    fill_ready_hold = 0;
    reissue_replays = 0;
    random_traffic = 0;
    miss_percent = 50;
    victim_percent = 20;
    drop_percent = 5;
    level_weight = '{1, 1, 1, 1};
    queue_limit = 3;
    next_miss = 0;
    next_victim = 0;
    next_tag = 0;
    misses_accepted = 0;
    victims_accepted = 0;
    fills_accepted = 0;
    replays_accepted = 0;
    last_fill_cycle = -1;
    slc_miss_valid = 0;
    slc_miss_addr = 0;
    slc_miss_level = 0;
    slc_miss_req_id = 0;
    slc_miss_tag = 0;
    slc_miss_way = 0;
    slc_miss_kind = 0;
    slc_miss_offset = 0;
    slc_fill_ready = 0;
    slc_victim_valid = 0;
    slc_victim_addr = 0;
    slc_victim_level = 0;
    slc_victim_req_id = 0;
    slc_victim_data = 0;
    slc_victim_mask = 0;
  end

  function automatic void clear();
    for (int level = 0; level < 4; level++) begin
      miss_queue[level].delete();
      victim_queue[level].delete();
    end
    for (int tag = 0; tag < 1024; tag++)
      tag_owner[tag] = -1;
    line_state.delete();
    unanswered.delete();
    presented_miss = -1;
    presented_victim = -1;
  endfunction

  function automatic line_state_t state_of(line_t line);
    if (line_state.exists(line))
      return line_state[line];
    return ABSENT;
  endfunction

  function automatic int pending_misses(line_t line);
    if (unanswered.exists(line))
      return unanswered[line];
    return 0;
  endfunction

  // a miss goes to its level's queue with a tag that no unanswered miss holds
  function automatic int send_miss(line_t line, logic [1:0] level, longint not_before = 0, bit forced = 0);
    miss_record_t record;
    int serial;
    int guard;
    guard = 0;
    while (tag_owner[next_tag] >= 0 && guard < 1024) begin
      next_tag++;
      guard++;
    end
    if (guard == 1024)
      return -1;
    serial = next_miss++;
    record.item.line = line;
    record.item.level = level;
    record.item.req_id = 4'(serial * 5 + 3);
    record.item.tag = next_tag;
    record.item.way = 4'(serial * 11 + 1);
    record.item.kind = 2'(serial * 3 + serial / 4);
    record.item.offset = 6'(serial * 13 + 7);
    record.item.not_before = not_before;
    record.forced = forced;
    record.accepted = -1;
    record.answered = -1;
    record.replayed = 0;
    record.withdrawn = 0;
    record.error = 0;
    record.target = -1;
    misses[serial] = record;
    tag_owner[next_tag] = serial;
    next_tag++;
    miss_queue[level].push_back(serial);
    unanswered[line] = pending_misses(line) + 1;
    return serial;
  endfunction

  // the slice drops a clean line without a victim
  function automatic void drop_line(line_t line);
    if (state_of(line) == HELD)
      line_state[line] = ABSENT;
  endfunction

  // a miss that replaces the one shown at its level
  function automatic int send_miss_first(line_t line, logic [1:0] level);
    int serial;
    serial = send_miss(line, level);
    void'(miss_queue[level].pop_back());
    miss_queue[level].push_front(serial);
    return serial;
  endfunction

  // the driver fills in the data when the victim first reaches the head of its queue
  function automatic int send_victim(line_t line, logic [1:0] level, bit full_mask = 0, longint not_before = 0,
                                     bit illegal = 0);
    victim_record_t record;
    int serial;
    serial = next_victim++;
    record.item.line = line;
    record.item.level = level;
    record.item.req_id = 4'(serial * 7 + 5);
    record.item.data = 0;
    record.item.mask = full_mask ? '1 : '0;
    record.item.not_before = not_before;
    record.item.illegal = illegal;
    record.filled = 0;
    record.accepted = -1;
    victims[serial] = record;
    victim_queue[level].push_back(serial);
    line_state[line] = EVICTING;
    return serial;
  endfunction

  function automatic longint unsigned random_word();
    return next_random(random_state);
  endfunction

  function automatic logic [511:0] random_line_data();
    logic [511:0] data;
    for (int word = 0; word < 8; word++)
      data[64*word +: 64] = next_random(random_state);
    return data;
  endfunction

  function automatic logic [63:0] random_mask();
    case (random_below(random_state, 4))
      0: return '1;
      1: return next_random(random_state) & next_random(random_state);
      default: return next_random(random_state) | 64'h1;
    endcase
  endfunction

  function automatic logic [1:0] random_level();
    int total;
    int pick;
    total = level_weight[0] + level_weight[1] + level_weight[2] + level_weight[3];
    pick = int'(random_below(random_state, total));
    for (int level = 0; level < 4; level++) begin
      if (pick < level_weight[level])
        return 2'(level);
      pick -= level_weight[level];
    end
    return 2'd3;
  endfunction

  function automatic int queued();
    return miss_queue[0].size() + miss_queue[1].size() + miss_queue[2].size() + miss_queue[3].size() +
           victim_queue[0].size() + victim_queue[1].size() + victim_queue[2].size() + victim_queue[3].size();
  endfunction

  function automatic void mark_answered(int serial, bit replay, logic [1:0] error, int target);
    line_t line;
    line = misses[serial].item.line;
    misses[serial].answered = cycle;
    misses[serial].replayed = replay;
    misses[serial].error = error;
    misses[serial].target = target;
    tag_owner[misses[serial].item.tag] = -1;
    unanswered[line] = pending_misses(line) - 1;
  endfunction

  // random slice traffic over the pool of lines
  function automatic void generate_traffic();
    line_t line;
    logic [1:0] level;
    int serial;
    if (pool.size() == 0)
      return;
    if (random_below(random_state, 100) < miss_percent) begin
      line = pool[random_below(random_state, pool.size())];
      level = random_level();
      if (state_of(line) == ABSENT && miss_queue[level].size() < queue_limit)
        serial = send_miss(line, level);
    end
    if (random_below(random_state, 100) < victim_percent) begin
      line = pool[random_below(random_state, pool.size())];
      level = random_level();
      if (state_of(line) == HELD && victim_queue[level].size() < queue_limit)
        serial = send_victim(line, level);
    end
    if (random_below(random_state, 100) < drop_percent) begin
      line = pool[random_below(random_state, pool.size())];
      if (state_of(line) == HELD)
        line_state[line] = ABSENT;
    end
  endfunction

  // transfers
  always @(posedge clk) begin
    int serial;
    if (rst_n) begin
      if (slc_miss_valid && slc_miss_ready[slc_miss_level] && presented_miss >= 0) begin
        misses[presented_miss].accepted = cycle;
        void'(miss_queue[slc_miss_level].pop_front());
        misses_accepted++;
      end
      if (slc_victim_valid && slc_victim_ready[slc_victim_level] && presented_victim >= 0) begin
        victims[presented_victim].accepted = cycle;
        void'(victim_queue[slc_victim_level].pop_front());
        line_state[victims[presented_victim].item.line] = ABSENT;
        victims_accepted++;
      end
      if (slc_fill_valid && slc_fill_ready) begin
        last_fill_cycle = cycle;
        if (slc_fill_replay) begin
          replays_accepted++;
          serial = tag_owner[slc_fill_target_tag[9:0]];
          if (serial >= 0) begin
            mark_answered(serial, 1, slc_fill_error, 0);
            if (reissue_replays && state_of(misses[serial].item.line) == ABSENT)
              void'(send_miss(misses[serial].item.line, misses[serial].item.level));
          end
        end else begin
          fills_accepted++;
          line_state[slc_fill_addr] = HELD;
          for (int target = 0; target < 4; target++)
            if (slc_fill_target_valid[target]) begin
              serial = tag_owner[slc_fill_target_tag[10*target +: 10]];
              if (serial >= 0)
                mark_answered(serial, 0, slc_fill_error, target);
            end
        end
      end
    end
  end

  // requests for the next cycle
  always @(negedge clk) begin
    int serial;
    int chosen;
    int waiting;
    bit legal;
    if (!rst_n) begin
      clear();
      slc_miss_valid <= 0;
      slc_victim_valid <= 0;
      slc_fill_ready <= 0;
    end else begin
      if (random_traffic)
        generate_traffic();

      // withdraw misses of lines that the slice now holds
      for (int level = 0; level < 4; level++)
        while (miss_queue[level].size() > 0) begin
          serial = miss_queue[level][0];
          if (misses[serial].forced || state_of(misses[serial].item.line) != HELD)
            break;
          misses[serial].withdrawn = 1;
          mark_answered(serial, 0, 0, -1);
          void'(miss_queue[level].pop_front());
        end

      // the most critical ready level goes first, else the most critical waiting one is shown
      chosen = -1;
      waiting = -1;
      for (int level = 3; level >= 0; level--)
        if (miss_queue[level].size() > 0) begin
          serial = miss_queue[level][0];
          if (misses[serial].item.not_before <= cycle) begin
            waiting = serial;
            if (slc_miss_ready[level])
              chosen = serial;
          end
        end
      if (chosen < 0)
        chosen = waiting;
      presented_miss = chosen;
      if (chosen >= 0) begin
        slc_miss_valid <= 1;
        slc_miss_addr <= misses[chosen].item.line;
        slc_miss_level <= misses[chosen].item.level;
        slc_miss_req_id <= misses[chosen].item.req_id;
        slc_miss_tag <= misses[chosen].item.tag;
        slc_miss_way <= misses[chosen].item.way;
        slc_miss_kind <= misses[chosen].item.kind;
        slc_miss_offset <= misses[chosen].item.offset;
      end else begin
        slc_miss_valid <= 0;
      end

      // a victim waits while a miss of its line is unanswered
      chosen = -1;
      waiting = -1;
      for (int level = 3; level >= 0; level--)
        if (victim_queue[level].size() > 0) begin
          serial = victim_queue[level][0];
          if (!victims[serial].filled) begin
            victims[serial].item.data = random_line_data();
            if (victims[serial].item.mask != '1)
              victims[serial].item.mask = random_mask();
            victims[serial].filled = 1;
          end
          legal = victims[serial].item.illegal || pending_misses(victims[serial].item.line) == 0;
          if (victims[serial].item.not_before <= cycle && legal) begin
            waiting = serial;
            if (slc_victim_ready[level])
              chosen = serial;
          end
        end
      if (chosen < 0)
        chosen = waiting;
      presented_victim = chosen;
      if (chosen >= 0) begin
        slc_victim_valid <= 1;
        slc_victim_addr <= victims[chosen].item.line;
        slc_victim_level <= victims[chosen].item.level;
        slc_victim_req_id <= victims[chosen].item.req_id;
        slc_victim_data <= victims[chosen].item.data;
        slc_victim_mask <= victims[chosen].item.mask;
      end else begin
        slc_victim_valid <= 0;
      end

      slc_fill_ready <= !fill_ready_hold && (fill_ready_percent >= 100 || random_below(random_state, 100) < fill_ready_percent);
    end
  end

endmodule
