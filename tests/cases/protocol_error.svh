// a victim of a line that already has a pending victim or an MSHR
task automatic protocol_error();
  line_t line;
  int miss;
  int victim;
  logic [15:0] value;
  line = test_line(133, 0);
  hold_writes(line);
  void'(u_slice.send_victim(line, 2, 0));
  wait_cycles(10);
  void'(u_slice.send_victim(line, 1, 0, 0, 1));
  wait_cycles(10);
  release_writes(line);
  wait_quiet(300, "protocol_error");
  ring_read(8'h11, value);
  check(value[1] === 1'b1, $sformatf("protocol_error: STATUS %h after a victim hit a pending victim", value));
  ring_write(8'h11, 16'h0002);
  ring_read(8'h11, value);
  check(value[1] === 1'b0, $sformatf("protocol_error: STATUS %h after clearing protocol_error", value));

  line = test_line(133, 1);
  hold_reads(line);
  miss = u_slice.send_miss(line, 1);
  wait_read_issued(line, 100, "protocol_error");
  wait_cycles(5);
  void'(u_slice.send_victim(line, 3, 0, 0, 1));
  wait_cycles(10);
  release_reads(line);
  wait_quiet(300, "protocol_error");
  ring_read(8'h11, value);
  check(value[1] === 1'b1, $sformatf("protocol_error: STATUS %h after a victim hit an MSHR", value));
  ring_write(8'h11, 16'h0002);

  // a held failed victim is not pending, so a new victim of its line is legal
  line = test_line(133, 2);
  set_write_error(line, RESP_SLVERR);
  victim = u_slice.send_victim(line, 1, 1);
  wait_victim_taken(victim, 50, "protocol_error");
  wait_quiet(300, "protocol_error");
  line = test_line(133, 3);
  set_write_error(line, RESP_DECERR);
  victim = u_slice.send_victim(line, 2, 1);
  wait_victim_taken(victim, 50, "protocol_error");
  wait_quiet(300, "protocol_error");
  u_memory.write_error.delete(line);
  u_model.memory_write_error.delete(line);
  victim = u_slice.send_victim(line, 2, 1);
  wait_victim_taken(victim, 50, "protocol_error");
  wait_quiet(300, "protocol_error");
  ring_read(8'h11, value);
  check(value[1] === 1'b0, $sformatf("protocol_error: STATUS %h after a victim of a line whose failed victim is held", value));
  for (int failure = 0; failure < 2; failure++) begin
    check_error_register($sformatf("protocol_error: held failure %0d", failure));
    clear_error_register();
  end
  check_error_register("protocol_error: held failures read");
  u_memory.write_error.delete();
  u_model.memory_write_error.delete();
endtask
