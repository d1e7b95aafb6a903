// a second miss of a line transfers in the cycle of the line's last R beat and so meets the fill grant
task automatic model_merge_in_grant_cycle();
  line_t line;
  line_t other;
  int first;
  int second;
  int third;
  longint start;
  line = test_line(136, 0);
  other = test_line(136, 1);
  hold_reads(line);
  first = u_slice.send_miss(line, 0);
  third = u_slice.send_miss(other, 1);
  wait_read_issued(line, 100, "model_merge_in_grant_cycle");
  wait_read_issued(other, 100, "model_merge_in_grant_cycle");
  wait_cycles(30);

  // beats of the line in start + 4 and start + 5
  start = cycle;
  second = u_slice.send_miss(line, 0, start + 5);
  wait_cycles(3);
  release_reads(line);
  wait_quiet(200, "model_merge_in_grant_cycle");
  check(u_slice.misses[second].accepted == start + 5, "model_merge_in_grant_cycle: second miss not taken with the last beat");
  check(!u_slice.misses[second].replayed && u_slice.misses[second].target == 1,
        "model_merge_in_grant_cycle: a miss compared in the grant cycle was not delivered with the fill");
endtask
