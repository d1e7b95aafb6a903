// These cases reach into the block: they read the ring registers' clear strobes and corrected flags, force
// the counts, and flip bits in the macro models. A netlist has none of these names, so the bench takes this
// file only with WHITE_BOX defined, and the runs that sign-off repeats on netlists never include it.

// cycles of the last clearing write, of the last corrected flags as the ring registers see them, and of
// the last change of each register
longint clear_at[3];
longint fill_flagged_at;
longint drain_flagged_at;
longint changed_at[3];
logic [15:0] register_seen[3];

initial begin
  clear_at = '{-1, -1, -1};
  fill_flagged_at = -1;
  drain_flagged_at = -1;
  changed_at = '{-1, -1, -1};
  register_seen = '{16'h0, 16'h0, 16'h0};
end

always @(posedge clk) begin
  if (dut.registers.corr_fill_count !== register_seen[0])
    changed_at[0] = cycle - 1;
  if (dut.registers.corr_victim_count !== register_seen[1])
    changed_at[1] = cycle - 1;
  if ({15'd0, dut.registers.corr_first_valid} !== register_seen[2])
    changed_at[2] = cycle - 1;
  register_seen = '{dut.registers.corr_fill_count, dut.registers.corr_victim_count, {15'd0, dut.registers.corr_first_valid}};
  if (dut.registers.clear_corr_fill === 1'b1)
    clear_at[0] = cycle;
  if (dut.registers.clear_corr_victim === 1'b1)
    clear_at[1] = cycle;
  if (dut.registers.clear_corr_first === 1'b1)
    clear_at[2] = cycle;
  if ((|dut.registers.fill_corrected_lanes) === 1'b1)
    fill_flagged_at = cycle;
  if ((|dut.registers.victim_corrected_lanes) === 1'b1)
    drain_flagged_at = cycle;
end

// single flips in chosen lanes of one stored line, a different code bit in each lane
logic [15:0] plant_lanes;
logic [4:0] plant_line;
event plant_fill_event;
event plant_victim_event;

for (genvar lane = 0; lane < 16; lane++) begin : g_plant
  always @(plant_fill_event)
    if (plant_lanes[lane])
      dut.fill_buffer.g_lane[lane].u_fill_lane.u_macro.memory[plant_line][(5 * lane) % 39] ^= 1'b1;

  always @(plant_victim_event)
    if (plant_lanes[lane])
      dut.victim_buffer.g_lane[lane].u_victim_lane.u_macro.memory[plant_line][(5 * lane) % 43] ^= 1'b1;
end

// flips in a fill's stored line, just after its second beat is written and before the line is read
task automatic plant_fill_lanes(line_t line, logic [15:0] lanes);
  int id;
  wait_read_issued(line, 200, "plant_fill_lanes");
  id = u_model.line_mshr[line];
  do
    @(posedge clk);
  while (!(dut.fill_buffer.wr_valid === 1'b1 && dut.fill_buffer.wr_beat === 1'b1 && dut.fill_buffer.wr_line === 5'(id)));
  #10ps;
  plant_line = 5'(id);
  plant_lanes = lanes;
  ->plant_fill_event;
  #1ps;
  u_model.plant_fill(line, lanes);
endtask

// flips in the next victim's stored line, just after it is written and before it drains
task automatic plant_victim_lanes(line_t line, logic [15:0] lanes);
  do
    @(posedge clk);
  while (dut.victim_buffer.g_lane[0].u_victim_lane.wen !== 1'b1);
  plant_line = dut.victim_buffer.g_lane[0].u_victim_lane.waddr;
  #10ps;
  plant_lanes = lanes;
  ->plant_victim_event;
  #1ps;
  u_model.plant_victim(line, lanes);
endtask

// the last correction counted within its window
task automatic check_counted_in_time(int kind, string what);
  longint counted;
  while (u_model.corrections.size() > 0 && cycle <= u_model.corrections[$].latest + 1)
    step();
  counted = changed_at[kind];
  if (u_model.corrections.size() == 0 || u_model.corrections[$].kind != kind) begin
    fail($sformatf("bench: %s: no correction of kind %0d recorded by the model", what, kind));
    return;
  end
  check(counted > u_model.corrections[$].earliest && counted <= u_model.corrections[$].latest,
        $sformatf("%s: count last changed at the end of cycle %0d, window %0d to %0d", what, counted,
                  u_model.corrections[$].earliest + 1, u_model.corrections[$].latest));
endtask

task automatic clear_all_corrected();
  clear_corrected(8'h18, 16'h0);
  clear_corrected(8'h19, 16'h0);
  clear_corrected(8'h1A, 16'h0);
endtask

// one read with flips in several lanes: every lane is counted, and the record takes the lowest
task automatic corrected_lanes();
  line_t line;
  int serial;
  clear_all_corrected();

  line = test_line(200, 0);
  serial = u_slice.send_miss(line, 1);
  plant_fill_lanes(line, 16'hA028);
  wait_answered(serial, 300, "corrected_lanes");
  check_counted_in_time(0, "corrected_lanes");
  check_corrected("corrected_lanes: fill read, lanes 3, 5, 13 and 15");
  clear_corrected(8'h1A, 16'h0);

  line = test_line(200, 1);
  serial = u_slice.send_miss(line, 2);
  plant_fill_lanes(line, 16'hFFFF);
  wait_answered(serial, 300, "corrected_lanes");
  check_counted_in_time(0, "corrected_lanes");
  check_corrected("corrected_lanes: fill read, every lane");
  clear_corrected(8'h1A, 16'h0);

  line = test_line(200, 2);
  serial = u_slice.send_miss(line, 3);
  plant_fill_lanes(line, 16'h4400);
  wait_answered(serial, 300, "corrected_lanes");
  check_counted_in_time(0, "corrected_lanes");
  check_corrected("corrected_lanes: fill read, lanes 10 and 14");
  clear_corrected(8'h1A, 16'h0);

  line = test_line(200, 3);
  serial = u_slice.send_victim(line, 1, 1);
  plant_victim_lanes(line, 16'h4840);
  wait_quiet(300, "corrected_lanes");
  check_counted_in_time(1, "corrected_lanes");
  check_corrected("corrected_lanes: drain, lanes 6, 11 and 14 in both beats");
  clear_corrected(8'h1A, 16'h0);

  line = test_line(200, 4);
  serial = u_slice.send_victim(line, 2, 1);
  plant_victim_lanes(line, 16'h1200);
  wait_quiet(300, "corrected_lanes");
  check_counted_in_time(1, "corrected_lanes");
  check_corrected("corrected_lanes: drain, lanes 9 and 12 in the second beat");
  clear_corrected(8'h1A, 16'h0);

  line = test_line(200, 5);
  serial = u_slice.send_victim(line, 0, 1);
  plant_victim_lanes(line, 16'hFFFF);
  wait_quiet(300, "corrected_lanes");
  check_counted_in_time(1, "corrected_lanes");
  check_corrected("corrected_lanes: drain, every lane");
endtask

// Counting to 0xFFFF through the ports takes too long, so the count register is forced near its top for
// one cycle (a deposit into dut.registers.corr_fill_count or corr_victim_count), and corrections then run
// into the limit.
task automatic deposit_count(int kind, logic [15:0] value);
  step();
  if (kind == 0)
    force dut.registers.corr_fill_count = value;
  else
    force dut.registers.corr_victim_count = value;
  #100ps;
  if (kind == 0)
    release dut.registers.corr_fill_count;
  else
    release dut.registers.corr_victim_count;
  u_model.corrected_count[kind] = value;
endtask

task automatic corrected_saturation();
  line_t line;
  int serial;
  deposit_count(0, 16'hFFF4);
  line = test_line(201, 0);
  serial = u_slice.send_miss(line, 0);
  plant_fill_lanes(line, 16'hFFFF);
  wait_answered(serial, 300, "corrected_saturation");
  check_corrected("corrected_saturation: 16 corrections from FFF4");
  plant_corrections(202, 1, 0, "corrected_saturation: one more fill correction at FFFF");

  deposit_count(0, 16'hFFFE);
  plant_corrections(203, 1, 0, "corrected_saturation: one fill correction from FFFE");
  plant_corrections(204, 1, 0, "corrected_saturation: one more fill correction at FFFF");

  deposit_count(1, 16'hFFF9);
  line = test_line(205, 0);
  serial = u_slice.send_victim(line, 3, 1);
  plant_victim_lanes(line, 16'hFFFF);
  wait_quiet(300, "corrected_saturation");
  check_corrected("corrected_saturation: 16 drain corrections from FFF9");

  deposit_count(1, 16'hFFFE);
  plant_corrections(206, 0, 1, "corrected_saturation: one drain correction from FFFE");
  plant_corrections(207, 0, 1, "corrected_saturation: one more drain correction at FFFF");

  clear_corrected(8'h18, 16'h0);
  clear_corrected(8'h19, 16'h0);
  plant_corrections(208, 1, 1, "corrected_saturation: counting again after clearing a full count");
endtask

// cycles from sending a fill (kind 0) or a victim (kind 1) with a corrected word to its flags
task automatic corrected_word(int kind, line_t line, output longint latency, output longint flagged);
  int serial;
  longint not_before;
  inject(1'(kind), 1);
  fill_flagged_at = -1;
  drain_flagged_at = -1;
  not_before = cycle + 2;
  if (kind == 0) begin
    serial = u_slice.send_miss(line, 1, not_before);
    wait_answered(serial, 300, "corrected_word");
  end else begin
    serial = u_slice.send_victim(line, 2, 1, not_before);
  end
  wait_quiet(300, "corrected_word");
  check_counted_in_time(kind, "corrected_word");
  flagged = kind == 0 ? fill_flagged_at : drain_flagged_at;
  latency = flagged - not_before;
endtask

// the clearing write reaches the core a fixed number of cycles after a ring clock edge, within one
task automatic timed_clear(logic [7:0] address, int target, output longint start, output longint cleared);
  @(negedge ring_clk);
  #10ps;
  start = cycle;
  clear_at[target] = -1;
  clear_corrected(address, 16'h0);
  cleared = clear_at[target];
endtask

// A clearing write swept across a correction: a correction in the write's cycle or later is counted or
// recorded after the clear, and one before it is cleared. target 0 is CORR_FILL, 1 CORR_VICTIM, 2 CORR_FIRST.
task automatic corrected_clear_sweep(int target);
  logic [7:0] address;
  int kind;
  longint start;
  longint cleared;
  longint flagged;
  longint counted;
  longint clear_latency;
  longint word_latency;
  longint count_delay;
  longint send_at;
  int hits;
  int runs;
  int read_latency;
  string offsets;
  bit after;
  logic [15:0] value;
  logic [15:0] expected;
  address = 8'(8'h18 + target);
  kind = target == 1 ? 1 : 0;
  read_latency = u_memory.read_latency_min;
  u_memory.read_latency_min = 8;
  u_memory.read_latency_max = 8;

  // latencies from a ring clock edge to the clear, and from the send to the flags
  timed_clear(address, target, start, cleared);
  clear_latency = cleared - start;
  corrected_word(kind, test_line(210 + target, 0), word_latency, flagged);
  count_delay = changed_at[target] - flagged;
  $display("INFO register %h cleared %0d cycles after a ring clock edge, corrected word flagged %0d cycles after it was sent and taken %0d cycles later",
           address, clear_latency, word_latency, count_delay);
  check(clear_latency > 0 && word_latency > 0 && count_delay >= 0,
        $sformatf("corrected_clear_sweep: register %h cleared after %0d cycles, word flagged after %0d",
                  address, clear_latency, word_latency));

  hits = 0;
  runs = 0;
  offsets = "";
  for (int delta = -3; delta <= 3; delta++) begin
    plant_corrections(230 + 10 * target + runs, target == 0, target != 0, "corrected_clear_sweep, earlier correction");
    clear_at[target] = -1;
    fill_flagged_at = -1;
    drain_flagged_at = -1;
    inject(1'(kind), 1);

    // the word is sent so that its flags come delta cycles after the clear
    @(negedge ring_clk);
    #10ps;
    start = cycle;
    send_at = start + clear_latency - word_latency - count_delay + delta;
    if (kind == 0)
      void'(u_slice.send_miss(test_line(213 + target, runs), 1, send_at));
    else
      void'(u_slice.send_victim(test_line(213 + target, runs), 2, 1, send_at));
    check(send_at > cycle, $sformatf("corrected_clear_sweep: word sent %0d cycles late", cycle - send_at));
    ring_write(address, 16'h0);
    wait_quiet(300, "corrected_clear_sweep");
    cleared = clear_at[target];
    counted = (kind == 0 ? fill_flagged_at : drain_flagged_at) + count_delay;
    after = counted >= cleared;
    if (counted == cleared)
      hits++;
    runs++;
    offsets = {offsets, $sformatf(" %0d", counted - cleared)};

    // the model learns the cycle order from the probes
    if (target < 2)
      u_model.corrected_count[target] = after ? 1 : 0;
    else if (after)
      u_model.corrections = {u_model.corrections[$]};
    else
      u_model.corrections.delete();
    ring_read(address, value);
    expected = target < 2 ? 16'(u_model.corrected_count[target]) :
               after ? u_model.first_value(u_model.corrections[0]) : 16'h0;
    check(value === expected,
          $sformatf("corrected_clear_sweep: register %h reads %h, expected %h, correction %0d cycles after the clear",
                    address, value, expected, counted - cleared));
    check_corrected($sformatf("corrected_clear_sweep, register %h, correction %0d cycles after the clear",
                              address, counted - cleared));
  end
  $display("INFO clear of register %h swept across a correction: %0d of %0d runs cleared in the correction's cycle (offsets%s)",
           address, hits, runs, offsets);
  u_memory.read_latency_min = read_latency;
  u_memory.read_latency_max = read_latency;
  check(hits > 0, $sformatf("corrected_clear_sweep: no clear of register %h met its correction", address));
endtask

// a fill read and a drain corrected in one cycle: the record takes the fill
task automatic corrected_same_cycle();
  longint start;
  longint fill_latency;
  longint drain_latency;
  int hits;
  int runs;
  logic [15:0] value;
  logic [15:0] expected;
  int id;
  int entry;
  string offsets;
  clear_all_corrected();
  corrected_word(0, test_line(220, 0), fill_latency, start);
  corrected_word(1, test_line(220, 1), drain_latency, start);
  clear_corrected(8'h1A, 16'h0);

  hits = 0;
  runs = 0;
  offsets = "";
  for (int delta = -3; delta <= 3; delta++) begin
    ring_write(8'h13, 16'h0005);
    u_model.fill_inject = 1;
    u_model.victim_inject = 1;
    fill_flagged_at = -1;
    drain_flagged_at = -1;
    start = cycle + 4;
    void'(u_slice.send_miss(test_line(221, runs), 0, start));
    void'(u_slice.send_victim(test_line(222, runs), 3, 1, start + fill_latency - drain_latency + delta));
    wait_quiet(300, "corrected_same_cycle");
    if (fill_flagged_at == drain_flagged_at)
      hits++;
    runs++;
    offsets = {offsets, $sformatf(" %0d", drain_flagged_at - fill_flagged_at)};
    id = u_model.last_ar_id[test_line(221, runs - 1)];
    entry = -1;
    foreach (u_model.corrections[index])
      if (u_model.corrections[index].kind == 1)
        entry = u_model.corrections[index].line;
    expected = fill_flagged_at <= drain_flagged_at ? {5'd0, 5'(id), 4'd0, 1'b0, 1'b1} : {5'd0, 5'(entry), 4'd0, 1'b1, 1'b1};
    ring_read(8'h1A, value);
    check(value === expected,
          $sformatf("corrected_same_cycle: CORR_FIRST %h, expected %h, drain flagged %0d cycles after the fill",
                    value, expected, drain_flagged_at - fill_flagged_at));
    check_corrected("corrected_same_cycle");
    clear_corrected(8'h1A, 16'h0);
  end
  $display("INFO fill and drain corrections swept across each other: %0d of %0d runs flagged both in one cycle (offsets%s)",
           hits, runs, offsets);
  check(hits > 0, "corrected_same_cycle: no run flagged a fill and a drain in one cycle");
endtask

// a correction that lands while the ring is in reset is counted, and the registers keep their values
task automatic corrected_ring_reset();
  line_t line;
  int serial;
  longint flagged;
  logic [15:0] value;
  logic [1:0] status;
  line = test_line(225, 0);
  serial = u_slice.send_miss(line, 2);
  #10ps;
  ring_rst_n = 0;
  plant_fill_lanes(line, 16'h0180);
  fill_flagged_at = -1;
  wait_answered(serial, 300, "corrected_ring_reset");
  flagged = fill_flagged_at;
  repeat (2) @(negedge ring_clk);
  check(ring_rst_n === 1'b0 && flagged > 0, "corrected_ring_reset: bench: the correction did not land in the ring reset");
  #10ps;
  ring_rst_n = 1;
  while (ring_high_edges < 2)
    @(negedge ring_clk);
  #10ps;
  ring_access(0, 8'h18, 16'h0, status, value);
  check(status == 0 && value === 16'(u_model.corrected_count[0]),
        $sformatf("first frame after a ring reset: status %0d, CORR_FILL %h, expected %h", status, value,
                  16'(u_model.corrected_count[0])));
  check_corrected("corrected_ring_reset");
endtask

// registers read as soon as a core reset ends, and corrections counted right after it
task automatic corrected_core_reset();
  longint released;
  int miss;
  int victim;
  int tries;
  logic [15:0] value;
  logic [1:0] status;
  plant_corrections(226, 1, 1, "corrected_core_reset, before the reset");
  @(negedge clk);
  #10ps;
  rst_n = 0;
  repeat (4) @(negedge clk);
  #10ps;
  rst_n = 1;
  released = cycle;
  u_model.shadow = u_memory.image;
  miss = u_slice.send_miss(test_line(227, 0), 1, released + 4);
  victim = u_slice.send_victim(test_line(227, 1), 2, 1, released + 4);
  fork
    plant_victim_lanes(test_line(227, 1), 16'h0201);
    plant_fill_lanes(test_line(227, 0), 16'h0004);
    begin
      tries = 0;
      do begin
        ring_access(0, 8'h19, 16'h0, status, value);
        tries++;
      end while (status == 2'd1 && tries < 4);
    end
  join
  check(status == 2'd0, "corrected_core_reset: core registers still answer in reset");
  check(value === 16'h0 || value === 16'h2,
        $sformatf("corrected_core_reset: CORR_VICTIM reads %h in the first access after the reset, 0 or 2 expected", value));
  check(u_slice.victims[victim].accepted == released + 4,
        $sformatf("corrected_core_reset: victim taken %0d cycles after release", u_slice.victims[victim].accepted - released));
  check(drain_flagged_at > released && drain_flagged_at <= released + 12,
        $sformatf("corrected_core_reset: drain flagged %0d cycles after release", drain_flagged_at - released));
  wait_answered(miss, 300, "corrected_core_reset");
  check_corrected("corrected_core_reset, after the reset");
endtask

task automatic run_corrected();
  logic [15:0] value;
  ring_read(8'h00, value);
  check(value === {8'h4D, 4'h2, 4'(ENTRIES)}, $sformatf("ID reads %h", value));
  corrected_lanes();
  corrected_saturation();
  for (int target = 0; target < 3; target++)
    corrected_clear_sweep(target);
  corrected_same_cycle();
  corrected_ring_reset();
  corrected_core_reset();
  wait_quiet(2000, "corrected");
endtask
