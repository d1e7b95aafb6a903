// back-to-back merges with one target left: the first merges, the second parks
task automatic r4_last_target();
  line_t line;
  int serial[5];
  line = test_line(123, 0);
  hold_reads(line);
  for (int index = 0; index < 3; index++)
    serial[index] = u_slice.send_miss(line, 2);
  wait_accepted(serial[2], 50, "r4_last_target");
  wait_cycles(8);
  serial[3] = u_slice.send_miss(line, 2);
  serial[4] = u_slice.send_miss(line, 2);
  wait_accepted(serial[4], 50, "r4_last_target");
  check(u_slice.misses[serial[4]].accepted == u_slice.misses[serial[3]].accepted + 1,
        "r4_last_target: the last two misses were not back to back");
  wait_cycles(10);
  release_reads(line);
  wait_quiet(300, "r4_last_target");
  check(u_slice.misses[serial[3]].target == 3 && !u_slice.misses[serial[3]].replayed,
        "r4_last_target: the miss that found one target free did not merge");
  check(u_slice.misses[serial[4]].replayed, "r4_last_target: the miss that found no target free was not replayed");
endtask
