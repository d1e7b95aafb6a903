// error responses on B and R, and double flips in both buffers
task automatic r5_writeback_error();
  line_t line;
  int victim;
  int miss;
  logic [15:0] value;

  // B errors release the waiting MSHR with the writeback error and fill the sticky register
  for (int kind = 0; kind < 2; kind++) begin
    line = test_line(130, kind);
    set_write_error(line, kind == 0 ? RESP_SLVERR : RESP_DECERR);
    hold_writes(line);
    victim = u_slice.send_victim(line, 2'(3 - kind), 0);
    wait_victim_taken(victim, 50, "r5_writeback_error");
    miss = u_slice.send_miss(line, 0);
    wait_accepted(miss, 50, "r5_writeback_error");
    wait_cycles(20);
    check(!u_model.line_mshr.exists(line), "r5_writeback_error: line read before its failed writeback was answered");
    release_writes(line);
    wait_answered(miss, 200, "r5_writeback_error");
    check(u_slice.misses[miss].error == 2'b10,
          $sformatf("r5_writeback_error: fill after a B error carries error %b", u_slice.misses[miss].error));
    wait_quiet(200, "r5_writeback_error");
    check_error_register("r5_writeback_error after a B error");
    clear_error_register();
    check_error_register("r5_writeback_error after clearing");
  end

  // R errors flag the fill, whichever beat carries them
  for (int kind = 0; kind < 2; kind++) begin
    line = test_line(130, 2 + kind);
    set_read_error(line, kind, kind == 0 ? RESP_SLVERR : RESP_DECERR);
    miss = u_slice.send_miss(line, 2'(kind + 1));
    wait_answered(miss, 200, "r5_writeback_error");
    check(u_slice.misses[miss].error == 2'b01,
          $sformatf("r5_writeback_error: fill after an R error on beat %0d carries error %b", kind, u_slice.misses[miss].error));
  end

  // a double flip in the fill buffer makes lane 0 uncorrectable
  inject(0, 2);
  line = test_line(130, 4);
  miss = u_slice.send_miss(line, 1);
  wait_answered(miss, 200, "r5_writeback_error");
  check(u_slice.misses[miss].error == 2'b01,
        $sformatf("r5_writeback_error: fill with a double flip carries error %b", u_slice.misses[miss].error));
  ring_read(8'h13, value);
  check(value === 16'h0, $sformatf("r5_writeback_error: ERR_INJECT reads %h after its fill field was used", value));

  // a double flip in the victim buffer clears lane 0's strobes and fails the writeback
  inject(1, 3);
  line = test_line(130, 5);
  hold_writes(line);
  victim = u_slice.send_victim(line, 2, 1);
  wait_victim_taken(victim, 50, "r5_writeback_error");
  miss = u_slice.send_miss(line, 1);
  wait_accepted(miss, 50, "r5_writeback_error");
  wait_cycles(20);
  release_writes(line);
  wait_answered(miss, 200, "r5_writeback_error");
  check(u_slice.misses[miss].error == 2'b10,
        $sformatf("r5_writeback_error: fill after an uncorrectable victim lane carries error %b", u_slice.misses[miss].error));
  ring_read(8'h13, value);
  check(value === 16'h0, $sformatf("r5_writeback_error: ERR_INJECT reads %h after its victim field was used", value));
  wait_quiet(200, "r5_writeback_error");
  check_error_register("r5_writeback_error after an uncorrectable victim lane");
  clear_error_register();
endtask
