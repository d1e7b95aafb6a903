// misses of a line around the transfer of its fill
task automatic s1_fill_race();
  line_t line;
  int busy[ENTRIES];
  int extra;
  int late;
  int first;
  int second;
  int third;

  // level 3 full, its miss to the filled line is withdrawn while ready is low
  for (int index = 0; index < ENTRIES; index++) begin
    line = test_line(124, index);
    hold_reads(line);
    busy[index] = u_slice.send_miss(line, 3);
  end
  wait_read_issued(test_line(124, ENTRIES - 1), 100, "s1_fill_race");
  extra = 0;
  while (extra < 8 && slc_miss_ready[3] === 1'b1) begin
    void'(u_slice.send_miss(test_line(124, 20 + extra), 3));
    extra++;
    wait_cycles(8);
  end
  check(slc_miss_ready[3] === 1'b0, "s1_fill_race: level 3 still ready with every MSHR busy and 8 more misses taken");
  $display("INFO s1_fill_race: level 3 took %0d misses beyond its MSHRs before its ready fell",
           extra - u_slice.miss_queue[3].size());
  late = u_slice.send_miss_first(test_line(124, 0), 3);
  wait_cycles(5);
  release_reads(test_line(124, 0));
  wait_answered(busy[0], 100, "s1_fill_race");
  wait_cycles(5);
  check(u_slice.misses[late].withdrawn && u_slice.misses[late].accepted < 0,
        "s1_fill_race: bench did not withdraw the miss of a filled line");
  u_memory.read_hold.delete();
  wait_quiet(500, "s1_fill_race");

  // a miss that transfers in the fill's own cycle is replayed, not fetched again
  line = test_line(124, 30);
  hold_reads(line);
  first = u_slice.send_miss(line, 2);
  wait_read_issued(line, 100, "s1_fill_race");
  u_slice.fill_ready_hold = 1;
  release_reads(line);
  wait_fill_shown(line, 100, "s1_fill_race");
  #10ps;
  second = u_slice.send_miss(line, 2, cycle + 1);
  u_slice.fill_ready_hold = 0;
  wait_answered(second, 100, "s1_fill_race");
  check(u_slice.misses[second].accepted == u_slice.misses[first].answered,
        "s1_fill_race: the miss did not transfer in the fill's cycle");
  check(u_slice.misses[second].replayed, "s1_fill_race: a miss taken in the fill's cycle was not replayed");

  // a slice that breaks the rule gets a new MSHR for a miss after the fill
  third = u_slice.send_miss(line, 2, 0, 1);
  wait_answered(third, 200, "s1_fill_race");
  check(!u_slice.misses[third].replayed && u_model.last_ar_at[line] > u_slice.misses[first].answered,
        "s1_fill_race: a miss taken after the fill was not read again");
  wait_quiet(300, "s1_fill_race");
endtask
