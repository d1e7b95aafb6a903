// a level-0 miss merges into a level-3 MSHR that waits on a level-3 victim while levels 1 and 2 fill the W channel
task automatic r3_inheritance();
  line_t line;
  int victim;
  int low;
  int high;
  line = test_line(128, 0);
  u_memory.write_latency_min = 20;
  u_memory.write_latency_max = 20;
  for (int index = 0; index < 40; index++)
    void'(u_slice.send_victim(test_line(129, index), 2'(1 + index % 2), 0));
  wait_cycles(20);
  victim = u_slice.send_victim(line, 3, 0);
  wait_victim_taken(victim, 100, "r3_inheritance");
  wait_cycles(10);
  for (int index = 40; index < 80; index++)
    void'(u_slice.send_victim(test_line(129, index), 2'(1 + index % 2), 0));
  low = u_slice.send_miss(line, 3);
  wait_accepted(low, 50, "r3_inheritance");
  wait_cycles(10);
  check(!u_model.last_aw_at.exists(line), "r3_inheritance: level-3 victim issued while levels 1 and 2 kept the W channel busy");
  high = u_slice.send_miss(line, 0);
  wait_accepted(high, 50, "r3_inheritance");
  wait_answered(high, 400, "r3_inheritance");
  check(u_model.last_aw_at.exists(line) && u_model.last_aw_qos[line] == 3,
        "r3_inheritance: victim did not inherit level 0");
  if (u_model.idle_latency[2] >= 0 && u_model.last_aw_at.exists(line))
    check(u_model.last_aw_at[line] - u_slice.misses[high].accepted <= u_model.idle_latency[2] + 4,
          $sformatf("r3_inheritance: inherited victim issued %0d cycles after the level-0 miss, idle %0d",
                    u_model.last_aw_at[line] - u_slice.misses[high].accepted, u_model.idle_latency[2]));
  check(u_model.last_ar_qos[line] == 3, $sformatf("r3_inheritance: ARQOS %0d after a level-0 merge", u_model.last_ar_qos[line]));
  check(u_slice.misses[low].target == 0 && u_slice.misses[high].target == 1,
        "r3_inheritance: fill targets not in merge order");
  wait_quiet(1000, "r3_inheritance");
  u_memory.write_latency_min = 10;
  u_memory.write_latency_max = 10;
endtask
