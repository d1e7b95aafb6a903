// two misses of one line in consecutive cycles, then two lines with one MSHR left
task automatic model_back_to_back_merge();
  int serial[2];
  int busy[ENTRIES];
  line_t line;
  line = test_line(135, 0);
  hold_reads(line);
  serial[0] = u_slice.send_miss(line, 0, cycle + 2);
  serial[1] = u_slice.send_miss(line, 0, cycle + 3);
  wait_accepted(serial[1], 20, "model_back_to_back_merge");
  check(u_slice.misses[serial[1]].accepted == u_slice.misses[serial[0]].accepted + 1,
        "model_back_to_back_merge: misses not in consecutive cycles");
  wait_cycles(10);
  release_reads(line);
  wait_quiet(200, "model_back_to_back_merge");
  check(u_slice.misses[serial[0]].target == 0 && u_slice.misses[serial[1]].target == 1 && !u_slice.misses[serial[1]].replayed,
        "model_back_to_back_merge: back-to-back misses of one line not delivered as targets 0 and 1 of one fill");

  for (int index = 0; index < ENTRIES - 1; index++) begin
    hold_reads(test_line(135, 10 + index));
    busy[index] = u_slice.send_miss(test_line(135, 10 + index), 0);
  end
  wait_read_issued(test_line(135, 10 + ENTRIES - 2), 100, "model_back_to_back_merge");
  hold_reads(test_line(135, 1));
  hold_reads(test_line(135, 2));
  serial[0] = u_slice.send_miss(test_line(135, 1), 0, cycle + 2);
  serial[1] = u_slice.send_miss(test_line(135, 2), 0, cycle + 3);
  wait_accepted(serial[1], 20, "model_back_to_back_merge");
  wait_cycles(20);
  check(u_model.line_mshr.exists(test_line(135, 1)) && !u_model.line_mshr.exists(test_line(135, 2)),
        "model_back_to_back_merge: with one MSHR left, the second line was read or the first was not");
  release_reads(test_line(135, 10));
  wait_answered(busy[0], 100, "model_back_to_back_merge");
  wait_read_issued(test_line(135, 2), 50, "model_back_to_back_merge");
  u_memory.read_hold.delete();
  wait_quiet(300, "model_back_to_back_merge");
endtask
