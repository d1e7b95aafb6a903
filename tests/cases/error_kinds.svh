// every victim entry of a level fails, and each failure is read back as the register is cleared. Reads
// that wait on no victim stay open meanwhile, and must come back without the writeback error.
task automatic error_kinds();
  line_t line;
  int victim;
  int lane_index;
  int bystanders[4];
  int waited;
  for (int level = 0; level < 4; level++) begin
    for (int index = 0; index < ENTRIES - 1; index++) begin
      line = test_line(144 + level, index);
      hold_reads(line);
      bystanders[level] = u_slice.send_miss(line, 2'(level));
    end
    wait_accepted(bystanders[level], 100, "error_kinds");
  end
  for (int level = 0; level < 4; level++) begin
    lane_index = (3 * level + 2) % ENTRIES;
    for (int index = 0; index < ENTRIES; index++) begin
      line = test_line(140 + level, index);
      hold_writes(line);
      if (index == lane_index)
        inject(1, 2);
      else
        set_write_error(line, index % 2 == 0 ? RESP_SLVERR : RESP_DECERR);
      victim = u_slice.send_victim(line, 2'(level), 1);
      wait_victim_taken(victim, 50, "error_kinds");
    end
    wait_cycles(10);
    for (int index = 0; index < ENTRIES; index++)
      release_writes(test_line(140 + level, index));
    waited = 0;
    while (u_model.victims.size() != 0 && waited < 500) begin
      step();
      waited++;
    end
    check(waited < 500, $sformatf("error_kinds: level-%0d victims not written back in 500 cycles", level));
    for (int index = 0; index < ENTRIES; index++) begin
      check_error_register($sformatf("error_kinds: level %0d, failure %0d", level, index));
      clear_error_register();
    end
    check_error_register($sformatf("error_kinds: level %0d, all failures read", level));
  end
  for (int level = 0; level < 4; level++)
    for (int index = 0; index < ENTRIES - 1; index++)
      release_reads(test_line(144 + level, index));
  wait_quiet(500, "error_kinds");
  for (int level = 0; level < 4; level++)
    check(u_slice.misses[bystanders[level]].error == 2'b00,
          $sformatf("error_kinds: level-%0d read with no dependency carries error %b after other writebacks failed",
                    level, u_slice.misses[bystanders[level]].error));
  u_memory.write_error.delete();
  u_model.memory_write_error.delete();
endtask
