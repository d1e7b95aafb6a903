// level-3 merges fill a level-0 MSHR, two more level-0 misses arrive, and level 0 must not stall
task automatic s3_park_full();
  line_t line;
  line_t other;
  int first;
  int parked;
  int replayed;
  int next;
  line = test_line(125, 0);
  other = test_line(125, 1);
  hold_reads(line);
  first = u_slice.send_miss(line, 0);
  wait_read_issued(line, 100, "s3_park_full");
  for (int index = 0; index < 3; index++)
    void'(u_slice.send_miss(line, 3));
  wait_cycles(10);
  parked = u_slice.send_miss(line, 0);
  replayed = u_slice.send_miss(line, 0);
  next = u_slice.send_miss(other, 0);
  wait_read_issued(other, 100, "s3_park_full");
  check(u_model.last_ar_at[other] - u_slice.misses[next].accepted <= u_model.idle_latency[0] + 4,
        $sformatf("s3_park_full: level-0 read of another line waited %0d cycles behind the parked misses",
                  u_model.last_ar_at[other] - u_slice.misses[next].accepted));
  wait_answered(replayed, 50, "s3_park_full");
  check(u_slice.misses[replayed].replayed && u_slice.misses[first].answered < 0,
        "s3_park_full: the miss that found the park register taken was not replayed at once");
  release_reads(line);
  wait_quiet(300, "s3_park_full");
  check(u_slice.misses[parked].replayed && u_slice.misses[parked].answered > u_slice.misses[first].answered,
        "s3_park_full: the parked miss was not replayed after the fill");
endtask
