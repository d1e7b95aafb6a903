// the shortest allowed core reset is seen by software and clears the counters
task automatic r6_short_core_reset();
  longint held;
  longint counters[16];
  logic [15:0] value;
  logic [1:0] status;
  longint released;
  int serial;
  int victim;
  int tries;
  counter_contention(132, 20, held);
  read_counters(counters);
  check(counters.sum() > 0, "r6_short_core_reset: no count before the reset");
  ring_write(8'h11, 16'h0001);
  ring_read(8'h11, value);
  check(value[0] === 1'b0, "r6_short_core_reset: core_reset_seen not cleared");

  @(negedge clk);
  #10ps;
  rst_n = 0;
  repeat (4) @(negedge clk);
  #10ps;
  rst_n = 1;
  released = cycle;
  u_model.shadow = u_memory.image;
  serial = u_slice.send_miss(test_line(132, 10), 1, released + 4);
  victim = u_slice.send_victim(test_line(132, 11), 2, 1, released + 4);
  wait_accepted(serial, 20, "r6_short_core_reset");
  check(u_slice.misses[serial].accepted == released + 4 && u_slice.victims[victim].accepted == released + 4,
        "r6_short_core_reset: first-cycle requests not taken at the 4th edge after release");
  wait_quiet(300, "r6_short_core_reset");

  tries = 0;
  do begin
    ring_access(0, 8'h11, 16'h0, status, value);
    tries++;
  end while (status == 2'd1 && tries < 3);
  check(status == 2'd0 && value[0] === 1'b1, $sformatf("r6_short_core_reset: STATUS %h, status %0d after a 4-cycle reset", value, status));
  read_counters(counters);
  for (int k = 0; k < 16; k++)
    check(counters[k] <= 4, $sformatf("r6_short_core_reset: counter %0d reads %0d after the reset", k, counters[k]));
endtask
