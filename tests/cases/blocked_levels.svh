// a level with every MSHR busy is skipped by the stage, and charges and holds nothing there
task automatic blocked_for_entry_levels();
  line_t line;
  int serial;
  int others[3];
  int count;
  longint value;
  for (int full = 0; full < 4; full++) begin
    for (int index = 0; index <= ENTRIES; index++) begin
      line = test_line(190 + full, index);
      hold_reads(line);
      serial = u_slice.send_miss(line, 2'(full));
    end
    wait_accepted(serial, 100, "blocked_for_entry_levels");
    wait_cycles(20);
    ring_write(8'h10, 16'h0002);

    // one miss of every other level, each alone in the block but for the full level
    count = 0;
    for (int level = 0; level < 4; level++)
      if (level != full) begin
        line = test_line(194 + full, level);
        others[count] = u_slice.send_miss(line, 2'(level));
        wait_read_issued(line, 100, "blocked_for_entry_levels");
        check(u_model.last_ar_at[line] - u_slice.misses[others[count]].accepted == u_model.idle_latency[0],
              $sformatf("blocked_for_entry_levels: level-%0d read issued %0d cycles after its miss beside full level %0d, %0d when idle",
                        level, u_model.last_ar_at[line] - u_slice.misses[others[count]].accepted, full,
                        u_model.idle_latency[0]));
        count++;
      end
    wait_cycles(40);
    for (int level = 0; level < 4; level++) begin
      read_counter(full, level, value);
      check(value == 0, $sformatf("blocked_for_entry_levels: C[%0d][%0d] reads %0d while level %0d was blocked",
                                  full, level, value, full));
      read_counter(level, full, value);
      check(value == 0, $sformatf("blocked_for_entry_levels: C[%0d][%0d] reads %0d while level %0d was blocked",
                                  level, full, value, full));
    end
    for (int index = 0; index <= ENTRIES; index++)
      release_reads(test_line(190 + full, index));
    wait_quiet(500, "blocked_for_entry_levels");
  end
endtask

// a level whose park and replay registers are taken waits for its replay to leave, in the same number of
// cycles at every level. The head miss is offered to the stage every other cycle while the replay is shown,
// so ready rises at two phases.
task automatic blocked_for_replay_levels();
  line_t line;
  line_t other;
  int replayed;
  int blocked;
  int behind;
  int serial;
  longint released;
  longint answered[2][4];
  longint read_at[2][4];
  for (int phase = 0; phase < 2; phase++)
    for (int level = 0; level < 4; level++) begin
      line = test_line(198, 4 * phase + level);
      other = test_line(199, 4 * phase + level);
      hold_reads(line);
      serial = u_slice.send_miss(line, 2'(level));
      wait_read_issued(line, 100, "blocked_for_replay_levels");
      for (int index = 0; index < 4; index++)
        serial = u_slice.send_miss(line, 2'(level));
      wait_accepted(serial, 50, "blocked_for_replay_levels");
      wait_cycles(4);
      u_slice.fill_ready_hold = 1;
      replayed = u_slice.send_miss(line, 2'(level));
      wait_accepted(replayed, 50, "blocked_for_replay_levels");
      wait_cycles(4);
      blocked = u_slice.send_miss(line, 2'(level));
      behind = u_slice.send_miss(other, 2'(level));
      wait_accepted(behind, 50, "blocked_for_replay_levels");
      wait_cycles(20 + phase);
      check(u_slice.misses[replayed].answered < 0 && u_slice.misses[blocked].answered < 0,
            $sformatf("blocked_for_replay_levels: level %0d replayed with slc_fill_ready low", level));
      check(!u_model.line_mshr.exists(other),
            $sformatf("blocked_for_replay_levels: level-%0d miss read past a head blocked on its replay register", level));
      u_slice.fill_ready_hold = 0;
      released = cycle;
      wait_answered(blocked, 50, "blocked_for_replay_levels");
      wait_read_issued(other, 50, "blocked_for_replay_levels");
      answered[phase][level] = u_slice.misses[blocked].answered - released;
      read_at[phase][level] = u_model.last_ar_at[other] - released;
      release_reads(line);
      wait_quiet(300, "blocked_for_replay_levels");
    end
  $display("INFO blocked on the replay register: second replay %p and next read %p cycles after ready rose",
           answered, read_at);
  for (int phase = 0; phase < 2; phase++)
    for (int level = 1; level < 4; level++)
      check(answered[phase][level] == answered[phase][0] && read_at[phase][level] == read_at[phase][0],
            $sformatf("blocked_for_replay_levels: level %0d replayed after %0d and read after %0d cycles, level 0 after %0d and %0d",
                      level, answered[phase][level], read_at[phase][level], answered[phase][0], read_at[phase][0]));
endtask
