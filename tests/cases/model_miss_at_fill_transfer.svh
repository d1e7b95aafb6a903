// a miss of a line transfers in the cycle in which the line's fill transfers
task automatic model_miss_at_fill_transfer();
  line_t line;
  int first;
  int second;
  for (int level = 0; level < 4; level += 3) begin
    line = test_line(137, level);
    first = u_slice.send_miss(line, 2'(level));
    wait_read_issued(line, 100, "model_miss_at_fill_transfer");
    u_slice.fill_ready_hold = 1;
    wait_fill_shown(line, 100, "model_miss_at_fill_transfer");
    wait_cycles(3);
    second = u_slice.send_miss(line, 2'(3 - level), cycle + 1);
    u_slice.fill_ready_hold = 0;
    wait_answered(second, 100, "model_miss_at_fill_transfer");
    check(u_slice.misses[second].accepted == u_slice.misses[first].answered,
          "model_miss_at_fill_transfer: miss did not transfer in the fill's cycle");
    check(u_slice.misses[second].replayed, "model_miss_at_fill_transfer: miss taken with the fill was not replayed");
    wait_quiet(200, "model_miss_at_fill_transfer");
  end
endtask
