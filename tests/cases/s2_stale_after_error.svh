// a failed writeback that no MSHR waits on still flags later misses of its line until software clears it
task automatic s2_stale_after_error();
  line_t first;
  line_t second;
  int victim;
  int miss;
  first = test_line(131, 0);
  second = test_line(131, 1);

  inject(1, 2);
  victim = u_slice.send_victim(first, 1, 1);
  wait_quiet(200, "s2_stale_after_error");
  check_error_register("s2_stale_after_error after an uncorrectable victim lane");
  miss = u_slice.send_miss(first, 0);
  wait_answered(miss, 200, "s2_stale_after_error");
  check(u_slice.misses[miss].error == 2'b10,
        $sformatf("s2_stale_after_error: miss after the failed writeback got error %b", u_slice.misses[miss].error));

  // a second failure while the register is taken is held, and still flags its line
  set_write_error(second, RESP_SLVERR);
  victim = u_slice.send_victim(second, 2, 0);
  wait_quiet(200, "s2_stale_after_error");
  check_error_register("s2_stale_after_error with a failed victim held");
  miss = u_slice.send_miss(second, 1);
  wait_answered(miss, 200, "s2_stale_after_error");
  check(u_slice.misses[miss].error == 2'b10,
        $sformatf("s2_stale_after_error: miss to a held failed victim got error %b", u_slice.misses[miss].error));

  // clearing moves the held victim in, and the first line is clean again
  clear_error_register();
  check_error_register("s2_stale_after_error after the first clear");
  u_slice.drop_line(first);
  miss = u_slice.send_miss(first, 0);
  wait_answered(miss, 200, "s2_stale_after_error");
  check(u_slice.misses[miss].error == 2'b00,
        $sformatf("s2_stale_after_error: miss after clearing got error %b", u_slice.misses[miss].error));
  clear_error_register();
  check_error_register("s2_stale_after_error after the second clear");
  u_slice.drop_line(second);
  miss = u_slice.send_miss(second, 0);
  wait_answered(miss, 200, "s2_stale_after_error");
  check(u_slice.misses[miss].error == 2'b00,
        $sformatf("s2_stale_after_error: miss after the second clear got error %b", u_slice.misses[miss].error));
  u_memory.write_error.delete();
  u_model.memory_write_error.delete();
endtask
