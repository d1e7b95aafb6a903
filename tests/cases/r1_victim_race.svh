// a miss to a line in the cycle its victim transfers and one and two cycles later, for every pair of levels
task automatic r1_victim_race();
  int misses[48];
  int victims[48];
  line_t line;
  longint base;
  int pair;
  u_memory.write_latency_min = 8;
  u_memory.write_latency_max = 24;
  base = cycle + 10;
  pair = 0;
  for (int victim_level = 0; victim_level < 4; victim_level++)
    for (int miss_level = 0; miss_level < 4; miss_level++)
      for (int offset = 0; offset < 3; offset++) begin
        line = test_line(110, pair);
        victims[pair] = u_slice.send_victim(line, 2'(victim_level), 0,
                                            base + 6 * pair, 1);
        misses[pair] = u_slice.send_miss(line, 2'(miss_level), base + 6 * pair + offset);
        pair++;
      end
  wait_quiet(3000, "r1_victim_race");

  for (pair = 0; pair < 48; pair++) begin
    line = test_line(110, pair);
    check(u_slice.misses[misses[pair]].accepted - u_slice.victims[victims[pair]].accepted == pair % 3,
          $sformatf("r1_victim_race pair %0d: miss taken %0d cycles after its victim, %0d intended", pair,
                    u_slice.misses[misses[pair]].accepted - u_slice.victims[victims[pair]].accepted, pair % 3));
    check(!u_slice.misses[misses[pair]].replayed, $sformatf("r1_victim_race pair %0d: miss replayed", pair));
    check(u_model.last_ar_at.exists(line) && u_model.last_b_at.exists(line) && u_model.last_ar_at[line] > u_model.last_b_at[line],
          $sformatf("r1_victim_race pair %0d: line read before its writeback was answered", pair));
  end
  u_memory.write_latency_min = 10;
  u_memory.write_latency_max = 10;
endtask
