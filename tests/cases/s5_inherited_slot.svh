// victims that inherit level 0 issue on their own level's slots and leave level 0's slot free
task automatic s5_inherited_slot();
  line_t holder;
  line_t first;
  line_t second;
  line_t own;
  int miss[2];
  int victim;
  set_write_slots(16'h1881);
  holder = test_line(127, 0);
  first = test_line(127, 1);
  second = test_line(127, 2);
  own = test_line(127, 3);
  hold_writes(holder);
  hold_writes(first);
  void'(u_slice.send_victim(holder, 3, 0));
  void'(u_slice.send_victim(first, 3, 0));
  void'(u_slice.send_victim(second, 3, 0));
  wait_cycles(30);
  check(u_model.last_aw_at.exists(holder) && !u_model.last_aw_at.exists(first) && !u_model.last_aw_at.exists(second),
        "s5_inherited_slot: level 3 with one slot did not issue exactly its first write");

  // the first inheritance in a quiet block is the idle latency of an inherited write
  u_model.calibrating = 1;
  miss[0] = u_slice.send_miss(first, 0);
  wait_accepted(miss[0], 20, "s5_inherited_slot");
  wait_cycles(30);
  u_model.calibrating = 0;
  check(u_model.last_aw_at.exists(first) && u_model.last_aw_qos[first] == 3,
        "s5_inherited_slot: victim that a level-0 miss waits on did not issue at AWQOS 3");

  miss[1] = u_slice.send_miss(second, 0);
  wait_accepted(miss[1], 20, "s5_inherited_slot");
  wait_cycles(30);
  check(u_model.last_aw_at.exists(second) &&
        u_model.last_aw_at[second] - u_slice.misses[miss[1]].accepted <= u_model.idle_latency[2] + 4,
        "s5_inherited_slot: second inherited victim waited for the first one's B");
  victim = u_slice.send_victim(own, 0, 0);
  wait_victim_taken(victim, 20, "s5_inherited_slot");
  wait_cycles(30);
  check(u_model.last_aw_at.exists(own) && u_model.last_aw_at[own] - u_slice.victims[victim].accepted <= u_model.idle_latency[1] + 4,
        "s5_inherited_slot: level-0 victim waited while inherited writes were outstanding");

  u_memory.write_hold.delete();
  wait_quiet(500, "s5_inherited_slot");
  set_write_slots({4{4'(ENTRIES)}});
  $display("INFO idle latency of an inherited write %0d", u_model.idle_latency[2]);
endtask
