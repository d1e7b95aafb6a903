// replays of every level meet a completed fill at the output, which still leaves within 6 cycles
task automatic s4_replay_latency();
  line_t line;
  line_t other;
  int fill;
  int parked[3];
  longint released;
  line = test_line(126, 0);
  other = test_line(126, 1);
  hold_reads(line);
  hold_reads(other);
  for (int index = 0; index < 4; index++)
    void'(u_slice.send_miss(line, 3));
  fill = u_slice.send_miss(other, 3);
  wait_read_issued(other, 100, "s4_replay_latency");
  wait_cycles(10);
  for (int level = 0; level < 3; level++)
    parked[level] = u_slice.send_miss(line, 2'(level));
  wait_accepted(parked[2], 50, "s4_replay_latency");
  wait_cycles(30);

  // the fill of line goes out 4 cycles after its last beat, as the other line's last beat arrives
  released = cycle;
  #10ps;
  release_reads(line);
  wait_cycles(4);
  #10ps;
  release_reads(other);
  for (int level = 0; level < 3; level++)
    void'(u_slice.send_miss(line, 2'(level), released + 4 + level));
  wait_answered(fill, 100, "s4_replay_latency");
  wait_quiet(300, "s4_replay_latency");
  for (int level = 0; level < 3; level++)
    check(u_slice.misses[parked[level]].replayed, $sformatf("s4_replay_latency: parked miss of level %0d not replayed", level));
  check(u_slice.misses[fill].answered - (released + 6) <= 6,
        $sformatf("s4_replay_latency: fill of the other line transferred %0d cycles after its last beat",
                  u_slice.misses[fill].answered - (released + 6)));
endtask
