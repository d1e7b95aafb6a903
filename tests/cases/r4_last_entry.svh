// back-to-back allocations with one MSHR of the level left
task automatic r4_last_entry();
  line_t line;
  int busy[ENTRIES];
  int first;
  int second;
  int freed;
  for (int index = 0; index < ENTRIES - 1; index++) begin
    line = test_line(122, index);
    hold_reads(line);
    busy[index] = u_slice.send_miss(line, 1);
  end
  wait_read_issued(test_line(122, ENTRIES - 2), 100, "r4_last_entry");
  check(u_model.last_ar_id[test_line(122, 0)] == ENTRIES,
        $sformatf("r4_last_entry: first miss of an idle level 1 got ARID %0d, lowest is %0d",
                  u_model.last_ar_id[test_line(122, 0)], ENTRIES));

  // two lines: the second waits for an MSHR to free
  hold_reads(test_line(122, 10));
  hold_reads(test_line(122, 11));
  first = u_slice.send_miss(test_line(122, 10), 1);
  second = u_slice.send_miss(test_line(122, 11), 1);
  wait_accepted(second, 50, "r4_last_entry");
  wait_cycles(20);
  check(u_model.line_mshr.exists(test_line(122, 10)), "r4_last_entry: the last free MSHR was not used");
  check(!u_model.line_mshr.exists(test_line(122, 11)), "r4_last_entry: a second line read with every MSHR of the level busy");
  freed = u_model.last_ar_id[test_line(122, 0)];
  release_reads(test_line(122, 0));
  wait_read_issued(test_line(122, 11), 100, "r4_last_entry");
  check(u_model.last_ar_id[test_line(122, 11)] == freed,
        $sformatf("r4_last_entry: waiting miss got ARID %0d, the freed MSHR was %0d", u_model.last_ar_id[test_line(122, 11)], freed));

  // one line: the second merges into the MSHR that the first takes
  release_reads(test_line(122, 1));
  wait_answered(busy[1], 100, "r4_last_entry");
  wait_cycles(10);
  hold_reads(test_line(122, 12));
  first = u_slice.send_miss(test_line(122, 12), 1);
  second = u_slice.send_miss(test_line(122, 12), 1);
  wait_accepted(second, 50, "r4_last_entry");
  wait_cycles(10);
  u_memory.read_hold.delete();
  wait_quiet(500, "r4_last_entry");
  check(u_slice.misses[first].target == 0 && u_slice.misses[second].target == 1 && !u_slice.misses[second].replayed,
        "r4_last_entry: two misses to one line with one MSHR left were not merged");
endtask
