// a level-0 miss replayed at once from a full MSHR still raises that MSHR, and so the victim it waits on
task automatic replayed_miss_level();
  line_t holder;
  line_t parked;
  line_t line;
  int victim;
  int miss;
  holder = test_line(240, 0);
  parked = test_line(240, 1);
  line = test_line(240, 2);

  // level 1 keeps its one write slot, so the victim of the line waits at its own level
  set_write_slots(16'h8818);
  hold_writes(holder);
  void'(u_slice.send_victim(holder, 1, 0));
  wait_cycles(20);
  victim = u_slice.send_victim(line, 1, 0);
  wait_victim_taken(victim, 50, "replayed_miss_level");

  // level 0's park register is taken by a fifth miss of a line whose read is held
  hold_reads(parked);
  for (int index = 0; index < 5; index++)
    miss = u_slice.send_miss(parked, 0);
  wait_accepted(miss, 50, "replayed_miss_level");

  // four level-3 targets fill the MSHR that waits on the victim
  for (int index = 0; index < 4; index++)
    miss = u_slice.send_miss(line, 3);
  wait_accepted(miss, 50, "replayed_miss_level");
  wait_cycles(10);
  check(!u_model.last_aw_at.exists(line), "replayed_miss_level: level-1 victim issued with its only slot in use");

  miss = u_slice.send_miss(line, 0);
  wait_answered(miss, 50, "replayed_miss_level");
  check(u_slice.misses[miss].replayed, "replayed_miss_level: level-0 miss not replayed at once");
  wait_cycles(40);
  check(u_model.last_aw_at.exists(line) && u_model.last_aw_at[line] > u_slice.misses[miss].answered &&
        u_model.last_aw_qos[line] == 3, "replayed_miss_level: victim did not issue at AWQOS 3 after the replay");
  check(u_model.last_ar_at.exists(line) && u_model.last_ar_qos[line] == 3,
        "replayed_miss_level: read did not issue at ARQOS 3 after the replay");

  release_writes(holder);
  release_reads(parked);
  wait_quiet(500, "replayed_miss_level");
  set_write_slots({4{4'(ENTRIES)}});
endtask
