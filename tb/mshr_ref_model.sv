`timescale 1ns/1ps

module mshr_ref_model
  import mshr_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  longint cycle,
  input  logic core_live,

  input  logic slc_miss_valid,
  input  logic [3:0] slc_miss_ready,
  input  logic [43:6] slc_miss_addr,
  input  logic [1:0] slc_miss_level,
  input  logic [3:0] slc_miss_req_id,
  input  logic [9:0] slc_miss_tag,
  input  logic [3:0] slc_miss_way,
  input  logic [1:0] slc_miss_kind,
  input  logic [5:0] slc_miss_offset,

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

  input  logic slc_victim_valid,
  input  logic [3:0] slc_victim_ready,
  input  logic [43:6] slc_victim_addr,
  input  logic [1:0] slc_victim_level,
  input  logic [3:0] slc_victim_req_id,
  input  logic [511:0] slc_victim_data,
  input  logic [63:0] slc_victim_mask,

  input  logic axi_arvalid,
  input  logic axi_arready,
  input  logic [4:0] axi_arid,
  input  logic [43:0] axi_araddr,
  input  logic [3:0] axi_arqos,
  input  logic [3:0] axi_aruser,
  input  logic axi_rvalid,
  input  logic axi_rready,
  input  logic [4:0] axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,
  input  logic axi_awvalid,
  input  logic axi_awready,
  input  logic [4:0] axi_awid,
  input  logic [43:0] axi_awaddr,
  input  logic [3:0] axi_awqos,
  input  logic [3:0] axi_awuser,
  input  logic axi_wvalid,
  input  logic axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0] axi_wstrb,
  input  logic axi_wlast,
  input  logic axi_bvalid,
  input  logic axi_bready,
  input  logic [4:0] axi_bid,
  input  logic [1:0] axi_bresp
);

  localparam int HISTORY = 65536;
  localparam int KIND_AR = 0;
  localparam int KIND_AW = 1;
  localparam int KIND_INHERITED = 2;
  localparam int KIND_FILL = 3;
  localparam int KIND_REPLAY = 4;
  localparam int KIND_REPLAY_AT_ONCE = 5;
  localparam int KINDS = 6;

  typedef struct {
    line_t line;
    logic [1:0] level;
    logic [3:0] req_id;
    logic [3:0] way;
    logic [1:0] kind;
    logic [5:0] offset;
    longint accepted;
    bit alone;
  } miss_t;

  typedef struct {
    bit active;
    line_t line;
    int level;
    logic [3:0] user;
    longint issued;
    bit alone;
    int beats;
    bit beat_error[2];
    logic [511:0] data;
    bit complete;
    longint last_beat;
    int inject;
    logic [15:0] planted;
    bit shown;
  } mshr_t;

  typedef struct {
    line_t line;
    logic [1:0] level;
    logic [3:0] req_id;
    logic [511:0] data;
    logic [63:0] mask;
    longint accepted;
    bit issued;
    int awid;
    int qos;
    int raised;
    bit handshake;
    int beats;
    int inject;
    bit bresp_error;
    bit violation;
    longint first_level0_miss;
    bit first_level0_alone;
    logic [15:0] planted;
    bit shown[2];
    int first_correction;
  } victim_t;

  typedef struct {
    int awid;
    line_t line;
    logic [1:0] level;
    bit bresp;
    bit uncorrectable;
  } failure_t;

  typedef struct {
    int kind;
    int lanes;
    int lane;
    int line;
    longint earliest;
    longint latest;
    int after;
  } correction_t;

  int errors;

  // misses, keyed by tag, and lines
  miss_t misses[int];
  longint last_fill[line_t];
  int raised_level[line_t];
  longint victim_accepted[line_t];
  longint victim_retired[line_t];
  bit unknown_data[line_t];
  logic [511:0] shadow[line_t];
  longint error_since[line_t];
  longint error_until[line_t];
  longint level_event[4];

  // MSHRs by ARID, victims by serial
  mshr_t mshrs[MSHRS];
  int line_mshr[line_t];
  victim_t victims[int];
  int next_victim;
  int aw_order[$];
  bit aw_showing;
  int write_outstanding[4];
  int slots[4];
  longint retired[4][$];

  // sticky error register
  bit sticky_valid;
  failure_t sticky;
  failure_t held[$];
  bit protocol_error_expected;

  // last AR, AW and B of each line, for the directed cases
  longint last_ar_at[line_t];
  int last_ar_qos[line_t];
  int last_ar_id[line_t];
  longint last_aw_at[line_t];
  int last_aw_qos[line_t];
  longint last_b_at[line_t];

  // lines whose writes the memory answers with an error, and injection, set by the tests
  bit memory_write_error[line_t];
  int fill_inject;
  int victim_inject;

  // corrected-error report: counts by kind (0 fill read, 1 drain) and every correction since CORR_FIRST was cleared
  int corrected_count[2];
  correction_t corrections[$];

  // R beats and B responses that the tests send for IDs with nothing outstanding
  int stray_beats;
  int stray_responses;

  // figures
  longint sums[9][HISTORY];
  bit lower_now[3];
  bit level0_now[3];
  bit level0_freed;
  int idle_latency[KINDS];
  int lost_worst[KINDS];
  int lost_samples[KINDS];
  bit calibrating;
  int fill_latency_worst;
  int fill_latency_samples;
  longint fill_cycles[$];
  longint aw_cycles[$];
  int in_flight;
  int mshrs_in_flight_worst;
  int misses_in_flight_worst;
  longint block_ready_low;
  longint fills;
  longint replays;
  longint writebacks;
  longint misses_accepted;
  longint victims_accepted;

  initial begin
    errors = 0;
    next_victim = 0;
    stray_beats = 0;
    stray_responses = 0;
    for (int level = 0; level < 4; level++)
      level_event[level] = 0;
    clear();
    for (int kind = 0; kind < KINDS; kind++) begin
      idle_latency[kind] = -1;
      lost_worst[kind] = -1;
      lost_samples[kind] = 0;
    end
    for (int series = 0; series < 9; series++)
      for (int index = 0; index < HISTORY; index++)
        sums[series][index] = 0;
    calibrating = 0;
    fill_latency_worst = -1;
    fill_latency_samples = 0;
    in_flight = 0;
    mshrs_in_flight_worst = 0;
    misses_in_flight_worst = 0;
    block_ready_low = 0;
    fills = 0;
    replays = 0;
    writebacks = 0;
    misses_accepted = 0;
    victims_accepted = 0;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // everything that a core reset takes away
  function automatic void clear();
    misses.delete();
    last_fill.delete();
    raised_level.delete();
    victim_accepted.delete();
    victim_retired.delete();
    error_since.delete();
    error_until.delete();
    for (int id = 0; id < MSHRS; id++)
      mshrs[id].active = 0;
    line_mshr.delete();
    victims.delete();
    aw_order.delete();
    aw_showing = 0;
    for (int level = 0; level < 4; level++)
      retired[level].delete();
    for (int level = 0; level < 4; level++) begin
      write_outstanding[level] = 0;
      slots[level] = ENTRIES;
    end
    sticky_valid = 0;
    held.delete();
    protocol_error_expected = 0;
    fill_inject = 0;
    victim_inject = 0;
    corrected_count = '{0, 0};
    corrections.delete();
  endfunction

  function automatic logic [511:0] expected_line(line_t line);
    if (shadow.exists(line))
      return shadow[line];
    return initial_line(line);
  endfunction

  function automatic bit victim_pending(line_t line);
    foreach (victims[serial])
      if (victims[serial].line == line && !victims[serial].violation)
        return 1;
    return 0;
  endfunction

  function automatic int unanswered_of_level(int level);
    int count;
    count = 0;
    foreach (misses[tag])
      if (misses[tag].level == level)
        count++;
    return count;
  endfunction

  function automatic int busy_victims(int level);
    int count;
    count = 0;
    foreach (victims[serial])
      if (victims[serial].level == level)
        count++;
    while (retired[level].size() > 0 && retired[level][0] < cycle - 3)
      void'(retired[level].pop_front());
    count += retired[level].size();
    foreach (held[index])
      if (held[index].level == level)
        count++;
    return count;
  endfunction

  // cycles in [first, last] with a lower-level transfer on a channel (0 AR, 1 AW and W, 2 fill output),
  // with some ready input low (3), with slc_fill_ready low (4), with a level-0 transfer on a channel (5 to 7),
  // or with a fill or B that frees a level-0 entry (8)
  function automatic longint window_sum(int series, longint first, longint last);
    if (first < 1)
      first = 1;
    if (last < first)
      return 0;
    return sums[series][last % HISTORY] - sums[series][(first + HISTORY - 1) % HISTORY];
  endfunction

  function automatic void measure_level0(int kind, int channel, longint start, string what);
    int latency;
    int lost;
    latency = int'(cycle - start);
    if (calibrating) begin
      if (idle_latency[kind] < 0 || latency < idle_latency[kind])
        idle_latency[kind] = latency;
      return;
    end
    if (idle_latency[kind] < 0 || cycle - start >= HISTORY)
      return;
    if (window_sum(3, start, cycle) != 0)
      return;
    if (window_sum(channel, start, cycle) == 0)
      return;

    // a request with another level-0 transfer ahead of it on the channel was not alone at level 0,
    // and a read or write may have waited for an entry or slot of its own level
    if (window_sum(5 + channel, start + 1, cycle - 1) != 0)
      return;
    if (kind != KIND_FILL && kind != KIND_REPLAY && kind != KIND_REPLAY_AT_ONCE && window_sum(8, start + 1, cycle - 1) != 0)
      return;
    lost = latency - idle_latency[kind];
    lost_samples[kind]++;
    if (lost > lost_worst[kind]) begin
      lost_worst[kind] = lost;
      if (lost > 4)
        $display("INFO cycle %0d: level-0 %s waited %0d cycles, %0d beyond idle", cycle, what, latency, lost);
    end
  endfunction

  // the sticky error register as software sees it
  function automatic logic [15:0] error_status();
    logic [15:0] value;
    value = 0;
    if (sticky_valid)
      value = {10'd0, held.size() > 0, sticky.level, sticky.uncorrectable, sticky.bresp, 1'b1};
    return value;
  endfunction

  function automatic line_t error_line();
    return sticky_valid ? sticky.line : '0;
  endfunction

  // software cleared ERR_STATUS: the lowest-numbered held entry moves in
  function automatic void error_register_cleared();
    int lowest;
    if (sticky_valid && error_since.exists(sticky.line))
      error_until[sticky.line] = cycle;
    sticky_valid = 0;
    if (held.size() > 0) begin
      lowest = 0;
      foreach (held[index])
        if (held[index].awid < held[lowest].awid)
          lowest = index;
      sticky = held[lowest];
      sticky_valid = 1;
      held.delete(lowest);
    end
  endfunction

  function automatic void record_failure(victim_t victim);
    failure_t failure;
    failure.awid = victim.awid;
    failure.line = victim.line;
    failure.level = victim.level;
    failure.bresp = victim.bresp_error;
    failure.uncorrectable = victim.inject >= 2;
    if (!sticky_valid) begin
      sticky = failure;
      sticky_valid = 1;
    end else begin
      held.push_back(failure);
    end
  endfunction

  // a level-0 miss is alone when every other level-0 miss in the block waits on an MSHR whose AR is out
  function automatic bit level0_alone();
    foreach (misses[tag])
      if (misses[tag].level == 0) begin
        if (!line_mshr.exists(misses[tag].line) || misses[tag].accepted >= cycle - 2)
          return 0;
        if (last_fill.exists(misses[tag].line) && misses[tag].accepted <= last_fill[misses[tag].line])
          return 0;
      end
    return 1;
  endfunction

  // miss transfer
  function automatic void take_miss();
    miss_t miss;
    int tag;
    tag = int'(slc_miss_tag);
    if (misses.exists(tag))
      fail($sformatf("bench reused tag %0d while it is unanswered", tag));
    miss.line = slc_miss_addr;
    miss.level = slc_miss_level;
    miss.req_id = slc_miss_req_id;
    miss.way = slc_miss_way;
    miss.kind = slc_miss_kind;
    miss.offset = slc_miss_offset;
    miss.accepted = cycle;
    miss.alone = level0_alone();
    misses[tag] = miss;
    level_event[miss.level] = cycle;
    misses_accepted++;

    // A miss raises the MSHR of its line until the MSHR frees, also once it has been replayed
    // (interface, "Effective levels"). A miss taken in the cycle of the line's fill is marked and raises nothing.
    if (!(last_fill.exists(miss.line) && last_fill[miss.line] == cycle))
      if (!raised_level.exists(miss.line) || miss.level < raised_level[miss.line])
        raised_level[miss.line] = miss.level;
    foreach (victims[serial])
      if (victims[serial].line == miss.line) begin
        if (miss.level < victims[serial].raised)
          victims[serial].raised = miss.level;
        if (miss.level == 0 && victims[serial].first_level0_miss < 0) begin
          victims[serial].first_level0_miss = cycle;
          victims[serial].first_level0_alone = miss.alone;
        end
      end
  endfunction

  // victim transfer
  function automatic void take_victim();
    victim_t victim;
    int serial;
    logic [63:0] written;
    victim.line = slc_victim_addr;
    victim.level = slc_victim_level;
    victim.req_id = slc_victim_req_id;
    victim.data = slc_victim_data;
    victim.mask = slc_victim_mask;
    victim.accepted = cycle;
    victim.issued = 0;
    victim.awid = -1;
    victim.qos = -1;
    victim.raised = victim.level;
    victim.handshake = 0;
    victim.beats = 0;
    victim.inject = victim_inject;
    victim_inject = 0;
    victim.planted = victim.inject == 1 ? 16'h0001 : 16'h0000;
    victim.shown = '{0, 0};
    victim.first_correction = -1;
    victim.bresp_error = memory_write_error.exists(victim.line);
    victim.first_level0_miss = -1;
    victim.first_level0_alone = 0;
    victim.violation = victim_pending(victim.line);
    foreach (misses[tag])
      if (misses[tag].line == victim.line)
        victim.violation = 1;
    if (victim.violation) begin
      unknown_data[victim.line] = 1;
      protocol_error_expected = 1;
    end
    written = victim.mask;
    if (victim.inject >= 2)
      written[3:0] = 4'b0;
    if (!victim.bresp_error)
      shadow[victim.line] = merge_line(expected_line(victim.line), victim.data, written);
    if ((victim.bresp_error || victim.inject >= 2) && !error_since.exists(victim.line)) begin
      error_since[victim.line] = cycle;
      error_until[victim.line] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    victim_accepted[victim.line] = cycle;
    serial = next_victim++;
    victims[serial] = victim;
    victims_accepted++;
  endfunction

  function automatic void take_ar();
    mshr_t mshr;
    int id;
    int level;
    line_t line;
    int most_critical;
    int allocator;
    bit found;
    id = int'(axi_arid);
    line = axi_araddr[43:6];
    level = id / ENTRIES;
    if (id >= MSHRS) begin
      fail($sformatf("ARID %0d out of range", id));
      return;
    end
    if (mshrs[id].active)
      fail($sformatf("ARID %0d issued again before its fill", id));
    if (line_mshr.exists(line))
      fail($sformatf("line %h fetched again while MSHR %0d holds it", line, line_mshr[line]));
    if (victim_pending(line))
      fail($sformatf("AR for line %h while its victim waits for B", line));
    found = 0;
    most_critical = 4;
    allocator = -1;
    // misses taken before the line's last fill are replayed and never allocate
    foreach (misses[tag])
      if (misses[tag].line == line) begin
        if (misses[tag].level == level && !(last_fill.exists(line) && misses[tag].accepted <= last_fill[line])) begin
          found = 1;
          if (allocator < 0)
            allocator = tag;
          else if (misses[tag].accepted < misses[allocator].accepted)
            allocator = tag;
        end
      end
    // every miss since the line's last fill, replayed ones too, and no marked one (interface, "Effective levels")
    if (raised_level.exists(line))
      most_critical = raised_level[line];
    if (!found)
      fail($sformatf("AR for line %h at level %0d (ARID %0d) with no miss of that level taken since the line's last fill",
                     line, level, id));
    else begin
      if (axi_arqos < 3 - level || axi_arqos > 3 - most_critical)
        fail($sformatf("ARQOS %0d for line %h, own level %0d, most critical level of its misses %0d",
                       axi_arqos, line, level, most_critical));
    end
    mshr.active = 1;
    mshr.line = line;
    mshr.level = level;
    mshr.user = axi_aruser;
    mshr.issued = cycle;
    mshr.beats = 0;
    mshr.beat_error = '{0, 0};
    mshr.data = 0;
    mshr.complete = 0;
    mshr.alone = 0;
    mshr.last_beat = -1;
    mshr.inject = 0;
    mshr.planted = 0;
    mshr.shown = 0;
    mshrs[id] = mshr;
    line_mshr[line] = id;
    last_ar_at[line] = cycle;
    last_ar_qos[line] = int'(axi_arqos);
    last_ar_id[line] = id;

    // level-0 read from its miss, or from the B that released it
    if (level == 0 && allocator >= 0 && misses[allocator].alone) begin
      longint start;
      start = misses[allocator].accepted;
      if (victim_retired.exists(line) && victim_accepted[line] <= start && victim_retired[line] > start)
        start = victim_retired[line];
      measure_level0(KIND_AR, 0, start, "read");
    end
  endfunction

  function automatic void take_r();
    int id;
    int beat;
    id = int'(axi_rid);
    if (!mshrs[id].active || mshrs[id].beats > 1) begin
      if (stray_beats > 0)
        stray_beats--;
      else if (!mshrs[id].active)
        fail($sformatf("R beat for ARID %0d with no read outstanding", id));
      else
        fail($sformatf("third R beat for ARID %0d", id));
      return;
    end
    beat = mshrs[id].beats;
    mshrs[id].data[256*beat +: 256] = axi_rdata;
    mshrs[id].beat_error[beat] = axi_rresp != RESP_OKAY;
    if (beat == 0 && fill_inject != 0) begin
      mshrs[id].inject = fill_inject;
      if (fill_inject == 1)
        mshrs[id].planted[0] = 1;
      fill_inject = 0;
    end
    mshrs[id].beats = beat + 1;
    if (beat == 1) begin
      mshrs[id].complete = 1;
      mshrs[id].last_beat = cycle;
      mshrs[id].alone = completed_waiting(id) == 0;
    end
  endfunction

  function automatic int completed_waiting(int except);
    int count;
    count = 0;
    for (int id = 0; id < MSHRS; id++)
      if (id != except && mshrs[id].active && mshrs[id].complete)
        count++;
    return count;
  endfunction

  function automatic void take_replay();
    int tag;
    miss_t miss;
    bit legal;
    line_t line;
    longint start;
    line = slc_fill_addr;
    if (slc_fill_target_valid !== 4'b0001 || slc_fill_error !== 2'b00 || slc_fill_data !== '0)
      fail($sformatf("replay with targets %b, error %b, data not zero %b",
                     slc_fill_target_valid, slc_fill_error, slc_fill_data !== '0));
    tag = int'(slc_fill_target_tag[9:0]);
    if (!misses.exists(tag)) begin
      fail($sformatf("replay of tag %0d, which no unanswered miss holds", tag));
      return;
    end
    miss = misses[tag];
    if (miss.line != line || miss.req_id != slc_fill_target_req_id[3:0] || miss.kind != slc_fill_target_kind[1:0] ||
        miss.offset != slc_fill_target_offset[5:0] || miss.level != slc_fill_level || miss.way != slc_fill_way)
      fail($sformatf("replay of tag %0d: line %h level %0d way %0d id %0d kind %0d offset %0d, expected %h %0d %0d %0d %0d %0d",
                     tag, line, slc_fill_level, slc_fill_way, slc_fill_target_req_id[3:0],
                     slc_fill_target_kind[1:0], slc_fill_target_offset[5:0],
                     miss.line, miss.level, miss.way, miss.req_id, miss.kind, miss.offset));

    // a replay needs an MSHR of its line, now or filled since the miss arrived
    legal = last_fill.exists(line) && last_fill[line] >= miss.accepted;
    foreach (misses[other])
      if (other != tag && misses[other].line == line)
        legal = 1;
    if (line_mshr.exists(line))
      legal = 1;
    if (!legal)
      fail($sformatf("replay of tag %0d for line %h, which has no MSHR and no fill since the miss", tag, line));

    // completed fills go ahead of replays
    for (int id = 0; id < MSHRS; id++)
      if (mshrs[id].active && mshrs[id].complete && cycle - mshrs[id].last_beat >= 6 &&
          window_sum(4, mshrs[id].last_beat, cycle) == 0)
        fail($sformatf("replay of tag %0d taken while the fill of line %h waits since cycle %0d",
                       tag, mshrs[id].line, mshrs[id].last_beat));

    if (miss.level == 0) begin
      if (last_fill.exists(line) && last_fill[line] >= miss.accepted)
        measure_level0(KIND_REPLAY, 2, last_fill[line], "replay");
      else if (miss.alone)
        measure_level0(KIND_REPLAY_AT_ONCE, 2, miss.accepted, "replay at once");
    end
    misses.delete(tag);
    level_event[miss.level] = cycle;
    replays++;
  endfunction

  function automatic void take_fill();
    int id;
    line_t line;
    miss_t target_miss[4];
    int targets;
    bit level0;
    bit required_error;
    logic [1:0] expected_error;
    logic [511:0] expected;
    logic [15:0] lanes;
    line = slc_fill_addr;
    if (!line_mshr.exists(line)) begin
      fail($sformatf("fill of line %h, which no AR fetched", line));
      return;
    end
    id = line_mshr[line];
    if (!mshrs[id].complete) begin
      fail($sformatf("fill of line %h before its second R beat", line));
      return;
    end

    // oldest completion first
    for (int other = 0; other < MSHRS; other++)
      if (other != id && mshrs[other].active && mshrs[other].complete && mshrs[other].last_beat < mshrs[id].last_beat)
        fail($sformatf("fill of line %h (last beat %0d) ahead of line %h (last beat %0d)",
                       line, mshrs[id].last_beat, mshrs[other].line, mshrs[other].last_beat));

    // targets packed from 0, each an unanswered miss of this line taken before the fill
    targets = 0;
    case (slc_fill_target_valid)
      4'b0001: targets = 1;
      4'b0011: targets = 2;
      4'b0111: targets = 3;
      4'b1111: targets = 4;
      default: fail($sformatf("fill of line %h with targets %b", line, slc_fill_target_valid));
    endcase
    level0 = slc_fill_level == 0;
    for (int target = 0; target < targets; target++) begin
      int tag;
      tag = int'(slc_fill_target_tag[10*target +: 10]);
      if (!misses.exists(tag)) begin
        fail($sformatf("fill of line %h names tag %0d as target %0d, which no unanswered miss holds", line, tag, target));
        return;
      end
      target_miss[target] = misses[tag];
      if (target_miss[target].line != line || target_miss[target].req_id != slc_fill_target_req_id[4*target +: 4] ||
          target_miss[target].kind != slc_fill_target_kind[2*target +: 2] ||
          target_miss[target].offset != slc_fill_target_offset[6*target +: 6])
        fail($sformatf("fill of line %h target %0d (tag %0d) carries id %0d kind %0d offset %0d, the miss was line %h id %0d kind %0d offset %0d",
                       line, target, tag, slc_fill_target_req_id[4*target +: 4], slc_fill_target_kind[2*target +: 2],
                       slc_fill_target_offset[6*target +: 6], target_miss[target].line, target_miss[target].req_id,
                       target_miss[target].kind, target_miss[target].offset));
      if (target_miss[target].accepted >= cycle)
        fail($sformatf("fill of line %h names tag %0d, which arrived in the fill's own cycle", line, tag));
      if (last_fill.exists(line) && target_miss[target].accepted <= last_fill[line])
        fail($sformatf("fill of line %h names tag %0d, which arrived before the line's previous fill and must be replayed",
                       line, tag));
      if (target_miss[target].level == 0)
        level0 = 1;
      for (int earlier = 0; earlier < target; earlier++)
        if (target_miss[earlier].level == target_miss[target].level &&
            target_miss[earlier].accepted > target_miss[target].accepted)
          fail($sformatf("fill of line %h: target %0d arrived before target %0d of the same level", line, target, earlier));
    end
    if (slc_fill_level != target_miss[0].level || slc_fill_level != mshrs[id].level ||
        slc_fill_way != target_miss[0].way || mshrs[id].user != target_miss[0].req_id)
      fail($sformatf("fill of line %h: level %0d way %0d, ARID level %0d, ARUSER %0d, allocating miss level %0d way %0d id %0d",
                     line, slc_fill_level, slc_fill_way, mshrs[id].level, mshrs[id].user,
                     target_miss[0].level, target_miss[0].way, target_miss[0].req_id));

    // error bits
    expected_error[0] = mshrs[id].beat_error[0] || mshrs[id].beat_error[1] || mshrs[id].inject >= 2;
    required_error = error_since.exists(line) && target_miss[0].accepted >= error_since[line] &&
                     target_miss[0].accepted < error_until[line];
    expected_error[1] = required_error;
    if (slc_fill_error !== expected_error)
      fail($sformatf("fill of line %h: error %b, expected %b", line, slc_fill_error, expected_error));

    // data, except for lanes that an error leaves undefined
    expected = expected_line(line);
    lanes = '1;
    if (mshrs[id].beat_error[0])
      lanes[7:0] = 8'h00;
    if (mshrs[id].beat_error[1])
      lanes[15:8] = 8'h00;
    if (mshrs[id].inject >= 2)
      lanes[0] = 0;
    if (!unknown_data.exists(line))
      for (int lane = 0; lane < 16; lane++)
        if (lanes[lane] && slc_fill_data[32*lane +: 32] !== expected[32*lane +: 32]) begin
          fail($sformatf("fill of line %h lane %0d is %h, memory holds %h", line, lane,
                         slc_fill_data[32*lane +: 32], expected[32*lane +: 32]));
          break;
        end

    // latency from the last beat
    if (window_sum(4, mshrs[id].last_beat, cycle) == 0 && mshrs[id].alone) begin
      fill_latency_samples++;
      if (int'(cycle - mshrs[id].last_beat) > fill_latency_worst)
        fill_latency_worst = int'(cycle - mshrs[id].last_beat);
    end
    if (level0)
      measure_level0(KIND_FILL, 2, mshrs[id].last_beat, "fill");

    for (int target = 0; target < targets; target++) begin
      misses.delete(int'(slc_fill_target_tag[10*target +: 10]));
      level_event[target_miss[target].level] = cycle;
    end
    mshrs[id].active = 0;
    line_mshr.delete(line);
    last_fill[line] = cycle;
    raised_level.delete(line);
    fill_cycles.push_back(cycle);
    fills++;
  endfunction

  function automatic int victim_of_aw(line_t line, int level);
    int chosen;
    chosen = -1;
    foreach (victims[serial])
      if (!victims[serial].issued && victims[serial].line == line && victims[serial].level == level)
        if (chosen < 0)
          chosen = serial;
    return chosen;
  endfunction

  // an AW first shown: it comes with its first W beat, after every earlier beat
  function automatic void show_aw();
    int serial;
    line_t line;
    int level;
    line = axi_awaddr[43:6];
    level = int'(axi_awid) / ENTRIES;
    if (int'(axi_awid) >= MSHRS) begin
      fail($sformatf("AWID %0d out of range", axi_awid));
      return;
    end
    serial = victim_of_aw(line, level);
    if (serial < 0) begin
      fail($sformatf("AW for line %h, AWID %0d, with no victim of level %0d waiting", line, axi_awid, level));
      return;
    end
    foreach (victims[other])
      if (victims[other].issued && victims[other].awid == int'(axi_awid))
        fail($sformatf("AWID %0d shown again before its B", axi_awid));
    if (aw_order.size() > 0)
      fail($sformatf("AW for line %h shown while an earlier write still has W beats to send", line));
    else if (axi_wvalid !== 1'b1)
      fail($sformatf("AW for line %h shown without its first W beat", line));
    victims[serial].issued = 1;
    victims[serial].awid = int'(axi_awid);
    victims[serial].qos = int'(axi_awqos);
    aw_order.push_back(serial);
  endfunction

  function automatic void take_aw();
    int serial;
    int level;
    int most_critical;
    serial = -1;
    foreach (victims[other])
      if (victims[other].issued && !victims[other].handshake && victims[other].awid == int'(axi_awid))
        serial = other;
    if (serial < 0)
      return;
    level = victims[serial].level;
    victims[serial].handshake = 1;
    victims[serial].qos = int'(axi_awqos);
    if (axi_awuser != victims[serial].req_id)
      fail($sformatf("AWUSER %0d for line %h, requester %0d", axi_awuser, victims[serial].line, victims[serial].req_id));
    // every miss of the line since the victim arrived, replayed ones too (interface, "Effective levels")
    most_critical = victims[serial].raised;
    if (axi_awqos < 3 - level || axi_awqos > 3 - most_critical)
      fail($sformatf("AWQOS %0d for line %h, own level %0d, most critical level of its line's misses %0d",
                     axi_awqos, victims[serial].line, level, most_critical));
    if (write_outstanding[level] >= slots[level] && axi_awqos <= 3 - level)
      fail($sformatf("AW of level %0d with %0d writes outstanding and %0d slots, not inherited",
                     level, write_outstanding[level], slots[level]));
    write_outstanding[level]++;
    last_aw_at[victims[serial].line] = cycle;
    last_aw_qos[victims[serial].line] = int'(axi_awqos);
    aw_cycles.push_back(cycle);
    writebacks++;
    if (axi_awqos == 3) begin
      if (level == 0)
        measure_level0(KIND_AW, 1, victims[serial].accepted, "write");
      else if (victims[serial].first_level0_miss >= 0 && (victims[serial].first_level0_alone || calibrating))
        measure_level0(KIND_INHERITED, 1, victims[serial].first_level0_miss > victims[serial].accepted ?
                       victims[serial].first_level0_miss : victims[serial].accepted, "inherited write");
    end
  endfunction

  function automatic void take_w();
    int serial;
    int beat;
    logic [31:0] strobe;
    logic [255:0] data;
    if (aw_order.size() == 0) begin
      fail("W beat with no AW shown");
      return;
    end
    serial = aw_order[0];
    beat = victims[serial].beats;
    strobe = victims[serial].mask[32*beat +: 32];
    if (beat == 0 && victims[serial].inject >= 2)
      strobe[3:0] = 4'b0;
    data = victims[serial].data[256*beat +: 256];
    if (axi_wstrb !== strobe)
      fail($sformatf("W beat %0d of line %h: strobe %h, expected %h", beat, victims[serial].line, axi_wstrb, strobe));
    for (int b = 0; b < 32; b++)
      if (strobe[b] && axi_wdata[8*b +: 8] !== data[8*b +: 8]) begin
        fail($sformatf("W beat %0d of line %h: byte %0d is %h, expected %h", beat, victims[serial].line, b,
                       axi_wdata[8*b +: 8], data[8*b +: 8]));
        break;
      end
    if (axi_wlast !== (beat == 1))
      fail($sformatf("W beat %0d of line %h with wlast %b", beat, victims[serial].line, axi_wlast));
    victims[serial].beats = beat + 1;
    if (beat == 1)
      void'(aw_order.pop_front());
  endfunction

  function automatic void take_b();
    int serial;
    victim_t victim;
    serial = -1;
    foreach (victims[other])
      if (victims[other].handshake && victims[other].awid == int'(axi_bid))
        serial = other;
    if (serial < 0) begin
      if (stray_responses > 0)
        stray_responses--;
      else
        fail($sformatf("B for AWID %0d with no write outstanding", axi_bid));
      return;
    end
    victim = victims[serial];
    if (victim.beats != 2)
      fail($sformatf("B for line %h before both W beats", victim.line));
    write_outstanding[victim.level]--;
    victim_retired[victim.line] = cycle;
    last_b_at[victim.line] = cycle;
    if (victim.bresp_error || victim.inject >= 2)
      record_failure(victim);
    if (!held.size() || held[held.size() - 1].awid != victim.awid)
      retired[victim.level].push_back(cycle);
    victims.delete(serial);
  endfunction

  // A corrected word is counted after its last R beat or its victim transfers, and at the latest in the cycle
  // after its fill or W beat is first shown. Corrections whose windows overlap may come in either order.
  function automatic void count_correction(int kind, logic [15:0] lanes, int line, longint earliest, int after);
    correction_t correction;
    int total;
    if (lanes == 0)
      return;
    total = corrected_count[kind] + $countones(lanes);
    corrected_count[kind] = total > 65535 ? 65535 : total;
    correction.kind = kind;
    correction.lanes = $countones(lanes);
    correction.lane = 0;
    while (!lanes[correction.lane])
      correction.lane++;
    correction.line = line;
    correction.earliest = earliest;
    correction.latest = cycle + 1;
    correction.after = after;
    corrections.push_back(correction);
  endfunction

  function automatic void show_fill();
    int id;
    if (!line_mshr.exists(slc_fill_addr))
      return;
    id = line_mshr[slc_fill_addr];
    if (!mshrs[id].complete || mshrs[id].shown)
      return;
    mshrs[id].shown = 1;
    count_correction(0, mshrs[id].planted, id, mshrs[id].last_beat, -1);
  endfunction

  // a W beat shown: the low lanes leave in the first beat, the high lanes in the second
  function automatic void show_w();
    int serial;
    int beat;
    logic [15:0] planted;
    serial = aw_order[0];
    beat = victims[serial].beats;
    if (beat > 1 || victims[serial].shown[beat])
      return;
    victims[serial].shown[beat] = 1;
    planted = victims[serial].planted;
    if (beat == 0) begin
      if (planted[7:0] != 0)
        victims[serial].first_correction = corrections.size();
      count_correction(1, {8'd0, planted[7:0]}, victims[serial].awid, victims[serial].accepted, -1);
    end else begin
      count_correction(1, {planted[15:8], 8'd0}, victims[serial].awid, victims[serial].accepted,
                       victims[serial].first_correction);
    end
  endfunction

  // every planted word read and counted
  function automatic bit corrections_settled();
    for (int id = 0; id < MSHRS; id++)
      if (mshrs[id].active && mshrs[id].planted != 0 && !mshrs[id].shown)
        return 0;
    foreach (victims[serial])
      if (victims[serial].planted != 0 && !victims[serial].shown[1])
        return 0;
    return 1;
  endfunction

  // flips that the bench planted in the macros itself, in the stored line of a fill or a victim
  function automatic void plant_fill(line_t line, logic [15:0] lanes);
    if (line_mshr.exists(line))
      mshrs[line_mshr[line]].planted |= lanes;
    else
      fail($sformatf("bench: flips planted in line %h, which no MSHR holds", line));
  endfunction

  function automatic void plant_victim(line_t line, logic [15:0] lanes);
    foreach (victims[serial])
      if (victims[serial].line == line && !victims[serial].shown[0]) begin
        victims[serial].planted |= lanes;
        return;
      end
    fail($sformatf("bench: flips planted in victim %h, which is not waiting to drain", line));
  endfunction

  function automatic void corrected_cleared(logic [7:0] address);
    if (address == 8'h18)
      corrected_count[0] = 0;
    if (address == 8'h19)
      corrected_count[1] = 0;
    if (address == 8'h1A)
      corrections.delete();
  endfunction

  function automatic logic [15:0] first_value(correction_t correction);
    return {5'd0, 5'(correction.line), 4'(correction.lane), 1'(correction.kind), 1'b1};
  endfunction

  // CORR_FIRST may hold any correction that can have come no later than the one known to be counted first,
  // taking a fill's whole read, or a drain's first beat before its second
  function automatic bit first_candidate(int index);
    longint counted_by;
    if (corrections[index].after >= 0)
      return 0;
    counted_by = corrections[0].latest;
    foreach (corrections[other])
      if (corrections[other].latest < counted_by)
        counted_by = corrections[other].latest;
    return corrections[index].earliest < counted_by;
  endfunction

  function automatic bit first_matches(logic [15:0] value);
    if (corrections.size() == 0)
      return value === 16'h0;
    foreach (corrections[index])
      if (first_candidate(index) && value === first_value(corrections[index]))
        return 1;
    return 0;
  endfunction

  function automatic string first_expected();
    string text;
    if (corrections.size() == 0)
      return "0000";
    text = "";
    foreach (corrections[index])
      if (first_candidate(index))
        text = {text, text == "" ? "" : " or ", $sformatf("%h", first_value(corrections[index]))};
    return text;
  endfunction

  // handshakes, in the order the tables need them
  always @(posedge clk) begin
    bit ready_low;
    if (!rst_n) begin
      clear();
    end
    lower_now = '{0, 0, 0};
    level0_now = '{0, 0, 0};
    level0_freed = 0;
    ready_low = 1;
    if (core_live) begin
      ready_low = !(axi_arready && axi_awready && axi_wready && slc_fill_ready);
      if (axi_arvalid && axi_arready) begin
        lower_now[0] = axi_arqos != 3;
        level0_now[0] = axi_arqos == 3;
      end
      if (axi_awvalid && axi_awready) begin
        lower_now[1] = axi_awqos != 3;
        level0_now[1] = axi_awqos == 3;
      end
      if (axi_wvalid && axi_wready && aw_order.size() > 0)
        if (victims[aw_order[0]].qos >= 0) begin
          if (victims[aw_order[0]].qos != 3)
            lower_now[1] = 1;
          else
            level0_now[1] = 1;
        end
      if (slc_fill_valid && slc_fill_ready) begin
        level0_now[2] = slc_fill_level == 0;
        for (int target = 0; target < 4; target++)
          if (slc_fill_target_valid[target] && misses.exists(int'(slc_fill_target_tag[10*target +: 10])))
            if (misses[int'(slc_fill_target_tag[10*target +: 10])].level == 0)
              level0_now[2] = 1;
        lower_now[2] = !level0_now[2];
        level0_freed = !slc_fill_replay && slc_fill_level == 0;
      end
      if (axi_bvalid && axi_bready && int'(axi_bid) < ENTRIES)
        level0_freed = 1;
    end
    for (int channel = 0; channel < 3; channel++) begin
      sums[channel][cycle % HISTORY] = sums[channel][(cycle + HISTORY - 1) % HISTORY] + longint'(lower_now[channel]);
      sums[5 + channel][cycle % HISTORY] = sums[5 + channel][(cycle + HISTORY - 1) % HISTORY] + longint'(level0_now[channel]);
    end
    sums[3][cycle % HISTORY] = sums[3][(cycle + HISTORY - 1) % HISTORY] + longint'(ready_low);
    sums[8][cycle % HISTORY] = sums[8][(cycle + HISTORY - 1) % HISTORY] + longint'(level0_freed);
    sums[4][cycle % HISTORY] = sums[4][(cycle + HISTORY - 1) % HISTORY] + longint'(!(core_live && slc_fill_ready));

    if (rst_n && core_live) begin
      isolation();
      if (slc_miss_ready !== 4'hF || slc_victim_ready !== 4'hF)
        block_ready_low++;
      if (active_mshrs() > mshrs_in_flight_worst)
        mshrs_in_flight_worst = active_mshrs();
      if (misses.size() > misses_in_flight_worst)
        misses_in_flight_worst = misses.size();

      if (axi_arvalid && axi_arready)
        take_ar();
      if (axi_bvalid && axi_bready)
        take_b();
      if (axi_rvalid && axi_rready)
        take_r();
      if (slc_fill_valid && !slc_fill_replay)
        show_fill();
      if (slc_fill_valid && slc_fill_ready) begin
        if (slc_fill_replay)
          take_replay();
        else
          take_fill();
      end
      if (axi_awvalid && !aw_showing)
        show_aw();
      if (axi_wvalid && aw_order.size() > 0)
        show_w();
      if (axi_wvalid && axi_wready)
        take_w();
      if (axi_awvalid && axi_awready)
        take_aw();
      aw_showing = axi_awvalid && !axi_awready;
      if (slc_victim_valid && slc_victim_ready[slc_victim_level])
        take_victim();
      if (slc_miss_valid && slc_miss_ready[slc_miss_level])
        take_miss();
    end
    in_flight = outstanding();
  end

  // a level with nothing of its own in the block takes requests whatever the other levels do
  function automatic void isolation();
    for (int level = 0; level < 4; level++) begin
      if (slc_miss_ready[level] !== 1'b1 && unanswered_of_level(level) == 0 && cycle - level_event[level] >= 3)
        fail($sformatf("miss ready of level %0d low with no miss of that level in the block", level));
      if (slc_victim_ready[level] !== 1'b1 && busy_victims(level) < ENTRIES)
        fail($sformatf("victim ready of level %0d low with %0d of %0d entries busy", level, busy_victims(level), ENTRIES));
    end
  endfunction

  // at the end of a run
  function automatic void final_check();
    int shown;
    shown = 0;
    foreach (misses[tag]) begin
      if (shown < 8)
        fail($sformatf("miss tag %0d of line %h, level %0d, taken at cycle %0d, never answered",
                       tag, misses[tag].line, misses[tag].level, misses[tag].accepted));
      shown++;
    end
    foreach (victims[serial]) begin
      if (shown < 16)
        fail($sformatf("victim of line %h, level %0d, taken at cycle %0d, never written back",
                       victims[serial].line, victims[serial].level, victims[serial].accepted));
      shown++;
    end
    for (int id = 0; id < MSHRS; id++)
      if (mshrs[id].active)
        fail($sformatf("ARID %0d for line %h never filled", id, mshrs[id].line));
  endfunction

  function automatic int active_mshrs();
    int count;
    count = 0;
    for (int id = 0; id < MSHRS; id++)
      if (mshrs[id].active)
        count++;
    return count;
  endfunction

  function automatic int outstanding();
    int count;
    count = misses.size() + victims.size();
    for (int id = 0; id < MSHRS; id++)
      if (mshrs[id].active)
        count++;
    return count;
  endfunction

  function automatic int level0_lost();
    int worst;
    worst = -1;
    for (int kind = 0; kind < KINDS; kind++)
      if (lost_worst[kind] > worst)
        worst = lost_worst[kind];
    return worst;
  endfunction

endmodule
