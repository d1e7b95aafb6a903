// a level-0 miss marked for replay by its line's fill hits the line's next MSHR, a level-3 one, and must not
// raise it, whichever level-3 MSHR it is
task automatic marked_replay_level();
  line_t line;
  int first;
  int blocker;
  int marked;
  int renewed;
  int queued[3];
  for (int entry = 0; entry < ENTRIES; entry++) begin
    line = test_line(54, entry);

    // every level-0 MSHR and the level-3 MSHRs below the one under test wait for their data
    for (int index = 0; index < ENTRIES; index++) begin
      hold_reads(test_line(55, ENTRIES * entry + index));
      void'(u_slice.send_miss(test_line(55, ENTRIES * entry + index), 0));
    end
    for (int index = 0; index < entry; index++) begin
      hold_reads(test_line(56, ENTRIES * entry + index));
      void'(u_slice.send_miss(test_line(56, ENTRIES * entry + index), 3));
    end
    wait_read_issued(test_line(55, ENTRIES * entry + ENTRIES - 1), 100, "marked_replay_level");
    if (entry > 0)
      wait_read_issued(test_line(56, ENTRIES * entry + entry - 1), 100, "marked_replay_level");

    // the line's fill waits at the port while a level-0 miss of the line queues behind a blocked head
    u_slice.fill_ready_hold = 1;
    first = u_slice.send_miss(line, 3);
    wait_fill_shown(line, 200, "marked_replay_level");
    check(u_model.last_ar_id[line] == 3 * ENTRIES + entry,
          $sformatf("marked_replay_level: first read of the line with ARID %0d, MSHR %0d is the lowest free",
                    u_model.last_ar_id[line], 3 * ENTRIES + entry));
    blocker = u_slice.send_miss(test_line(57, entry), 0);
    marked = u_slice.send_miss(line, 0);
    wait_accepted(marked, 50, "marked_replay_level");

    // three level-2 reads fill the AR places, so the line's next read waits for its grant
    u_memory.ar_hold = 1;
    for (int index = 0; index < 3; index++)
      queued[index] = u_slice.send_miss(test_line(58, 3 * entry + index), 2);
    wait_accepted(queued[2], 50, "marked_replay_level");
    wait_cycles(6);

    // the fill transfers and marks the queued miss, then the slice drops the line and misses on it again
    u_slice.fill_ready_hold = 0;
    wait_answered(first, 50, "marked_replay_level");
    u_slice.drop_line(line);
    wait_cycles(2);
    renewed = u_slice.send_miss(line, 3);
    wait_accepted(renewed, 50, "marked_replay_level");
    wait_cycles(4);

    // an MSHR of level 0 frees, the head allocates, and the marked miss hits the new MSHR and is replayed
    release_reads(test_line(55, ENTRIES * entry));
    wait_answered(marked, 200, "marked_replay_level");
    check(u_slice.misses[marked].replayed, "marked_replay_level: the marked miss was not replayed");
    wait_cycles(4);
    u_memory.ar_hold = 0;
    while (!(u_model.last_ar_at.exists(line) && u_model.last_ar_at[line] > u_slice.misses[renewed].accepted) &&
           cycle < u_slice.misses[renewed].accepted + 200)
      step();
    check(u_model.last_ar_id[line] == 3 * ENTRIES + entry && u_model.last_ar_qos[line] == 0,
          $sformatf("marked_replay_level: second read of the line with ARID %0d and ARQOS %0d, expected MSHR %0d at ARQOS 0",
                    u_model.last_ar_id[line], u_model.last_ar_qos[line], 3 * ENTRIES + entry));

    u_memory.read_hold.delete();
    wait_quiet(500, "marked_replay_level");
  end
endtask
